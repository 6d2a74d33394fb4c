source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/corners.tcl
source flow/summary.tcl
source flow/query.tcl
source flow/spare_ties.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/6_cts.odb
set spares [spare_state]
set_mode func
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl
set reports $::env(BUILD_DIR)/reports

# global route; the router writes the congestion report only where edges overflow
file delete -force $reports/route_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
write_summary $reports/route_global_summary.txt

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental route reroutes only the nets that repair changed. Where that
# leaves overflow, every net is routed again, as the first route was. The
# router keeps its markers in the database and writes them into the next
# report, so the old ones are removed first.
if {[file exists $reports/route_congestion.rpt]} {
  file delete $reports/route_congestion.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -verbose -congestion_report_file $reports/route_congestion.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_global_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_global_hold.txt
write_summary $reports/route_repaired_summary.txt [lmap clock [all_clocks] {get_name $clock}]
write_db $::env(BUILD_DIR)/7_global_route.odb

# a layout with overflow, or far from timing, is not worth a detailed route
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
set handle [open $reports/route_repaired_summary.txt a]
puts $handle [format "%-28s %d" overflow_edges $overflow]
close $handle
if {$overflow > 0} {
  error "route: $overflow gcell edges overflow at global route"
}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  set setup [lindex [corner_slack $corner max] 0]
  set hold [lindex [corner_slack $corner min] 0]
  if {$setup < $route_slack_floor || $hold < $route_slack_floor} {
    error [format "route: at global route the %s corner has setup slack %.1f ps and hold slack %.1f ps, below %s ps" \
      $corner $setup $hold $route_slack_floor]
  }
}

# detailed route; the kit states no antenna rules, so the antenna check can only confirm
route_spare_ties M3
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.txt
spare_tie_check M3 route

spare_check $spares route
write_db $::env(BUILD_DIR)/7_route.odb
write_def $::env(BUILD_DIR)/7_route.def
