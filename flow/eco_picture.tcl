foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the spares used and the nets with new wires, highlighted over the placed
# cells with the other wiring hidden; PICTURE_AREA zooms to a box in microns
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 1
  }
  set block [ord::get_db_block]
  gui::fit
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set height [expr {[lindex $::env(PICTURE_AREA) 3] - [lindex $::env(PICTURE_AREA) 1]}]
    save_image -area $::env(PICTURE_AREA) -resolution [expr {$height / 800.0}] $::env(PICTURE)
  } else {
    set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
    save_image -resolution [expr {$height / 500.0}] $::env(PICTURE)
  }
}
gui::show draw_layout false
