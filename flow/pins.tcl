# sides: a list of {side patterns} or {side patterns from to}, with from and to in microns along the edge
proc place_block_pins {sides hor_layer ver_layer} {
  set regions {south bottom north top west left east right}
  set used {}
  foreach entry $sides {
    lassign $entry side patterns from to
    set region [dict get $regions $side]
    set span [expr {$from eq "" ? "*" : [format "%.3f-%.3f" $from $to]}]
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $region:$span
    lappend used $region
  }
  set excluded {}
  foreach region {bottom top left right} {
    if {$region ni $used} {
      lappend excluded -exclude $region:*
    }
  }
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer {*}$excluded -min_distance 0.192
}
