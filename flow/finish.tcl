source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
set corners {slow fast typ}
source flow/corners.tcl
source flow/summary.tcl
source flow/query.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/7_route.odb
set spares [spare_state]
set_mode func
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl
set reports $::env(BUILD_DIR)/reports

# fill every gap in the rows, taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose

# checks
drt::check_drc -output_file $reports/finish_drc.rpt
check_antennas -report_file $reports/finish_antenna.txt

# the database and DEF go out before extraction, which drops the router's patches
spare_check $spares finish
write_db $::env(BUILD_DIR)/8_finish.odb
write_def $::env(BUILD_DIR)/8_finish.def
write_verilog $::env(BUILD_DIR)/8_finish.v

# the kit has one set of extraction rules, so the corners' SPEF files differ only in name
set_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(BUILD_DIR)/8_finish_$corner.spef
}
read_spef $::env(BUILD_DIR)/8_finish_slow.spef

# reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/finish_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/finish_hold.txt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 > $reports/finish_clocks_$corner.txt
  report_clock_skew -scenes $corner -digits 1 >> $reports/finish_clocks_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
write_summary $reports/finish_summary.txt [lmap clock [all_clocks] {get_name $clock}]
