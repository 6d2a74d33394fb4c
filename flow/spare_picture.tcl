foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the spare clusters highlighted over the placed cells, wiring hidden
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
  gui::fit
  set block [ord::get_db_block]
  set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE)
}
gui::show draw_layout false
