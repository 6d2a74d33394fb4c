foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/5_place.def

# cells are drawn as a density map, since single cells vanish at this scale
proc draw_layout {} {
  set block [ord::get_db_block]
  set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Placement GridX [expr {$height / 80}]
  gui::set_heatmap Placement GridY [expr {$height / 80}]
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE)
}
gui::show draw_layout false
