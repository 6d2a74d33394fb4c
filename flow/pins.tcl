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

  # no pin faces a macro that stands against the core edge, since its wires
  # could only pass along the edge or over the macro
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set near [expr {round(2.0 * [$block getDefUnits])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_span [format "%.3f-%.3f" [microns [$box xMin]] [microns [$box xMax]]]
    set y_span [format "%.3f-%.3f" [microns [$box yMin]] [microns [$box yMax]]]
    if {[$core yMax] - [$box yMax] < $near} {
      lappend excluded -exclude top:$x_span
    }
    if {[$box yMin] - [$core yMin] < $near} {
      lappend excluded -exclude bottom:$x_span
    }
    if {[$box xMin] - [$core xMin] < $near} {
      lappend excluded -exclude left:$y_span
    }
    if {[$core xMax] - [$box xMax] < $near} {
      lappend excluded -exclude right:$y_span
    }
  }
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer {*}$excluded -min_distance 0.192
}
