source $::env(SETTINGS)
source flow/platform.tcl
source flow/query.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
set block [ord::get_db_block]
set core [$block getCoreArea]
define_pdn_grid -name core -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach strap $straps {
  lassign $strap layer width spacing pitch offset

  # straps placed by the level's own rule, for example over a block's supply pins
  set first {}
  if {[info procs $offset] ne ""} {
    lassign [$offset $layer $width $spacing] pitch offset first_net
    set first [list -starts_with $first_net]
  }

  # a centred set of straps crosses the macros on both long edges alike
  if {$offset eq "centred"} {
    set span [expr {[$core dx] / double([$block getDefUnits]) - 2 * $width - $spacing}]
    set offset [expr {round(fmod($span, $pitch) / 2 * 1000) / 1000.0}]
  }

  # only the supply pin layer reaches the die edge, where its straps become the pins
  set extend [expr {$layer eq $supply_pin_layer ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$first {*}$extend
}
proc connect_options {cut_pitch dont_use} {
  set options {}
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  if {$dont_use ne ""} {
    lappend options -dont_use_vias $dont_use
  }
  return $options
}

foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch dont_use
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[connect_options $cut_pitch $dont_use]
}

# macros reach the straps above them
foreach macro_grid $macro_grids {
  lassign $macro_grid name masters macro_straps connects
  define_pdn_grid -name $name -macro -cells $masters -halo [lrepeat 4 $macro_halo]
  foreach strap $macro_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch dont_use
    add_pdn_connect -grid $name -layers [list $lower $upper] {*}[connect_options $cut_pitch $dont_use]
  }
}

pdngen

write_db $::env(BUILD_DIR)/3_power_grid.odb
write_def $::env(BUILD_DIR)/3_power_grid.def
