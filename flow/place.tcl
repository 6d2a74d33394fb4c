source $::env(SETTINGS)
source flow/platform.tcl
source flow/query.tcl
source flow/pins.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/4_scan.odb
source flow/timing.tcl
set reports $::env(BUILD_DIR)/reports

# a first placement orders the pins, the second the scan chains
global_placement -skip_io -density $place_density
place_block_pins [pin_sides] $pin_hor_layer $pin_ver_layer
set placement_aims -timing_driven
if {[info exists place_routability] && $place_routability} {
  lappend placement_aims -routability_driven
}
global_placement {*}$placement_aims -density $place_density
source flow/scan_stitch.tcl

# every switching port gets its own buffer
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
if {[info exists place_setup_margin]} {
  repair_timing -setup -setup_margin $place_setup_margin
}
source flow/spares.tcl
set spares [spare_state]
detailed_placement
check_placement -verbose
spare_reach_check

# reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_count 0
set spare_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set handle [open $reports/place_summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $handle [format "%-22s %.1f" wns_${name}_ps [get_property [lindex $paths 0] slack]]
  }
}
puts $handle [format "%-22s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-22s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-22s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-22s %d" cells $cell_count]
puts $handle [format "%-22s %d" spare_cells $spare_count]
puts $handle [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt_count / $cell_count}]]
puts $handle [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-22s %.1f" core_area_um2 $core_area]
puts $handle [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

spare_check $spares place
write_db $::env(BUILD_DIR)/5_place.odb
write_def $::env(BUILD_DIR)/5_place.def
write_verilog $::env(BUILD_DIR)/5_place.v
