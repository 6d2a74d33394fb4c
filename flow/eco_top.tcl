source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
set corners {slow fast typ}
source flow/corners.tcl
source flow/summary.tcl
set_thread_count $::env(THREADS)

# the top of 1.2, timed around the changed lane's views
read_db $::env(ECO_TOP_FROM)/9_eco.odb
set_mode func
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl
read_spef $::env(ECO_TOP_FROM)/9_eco_slow.spef
set reports $::env(BUILD_DIR)/reports
write_summary $reports/eco_top_summary.txt [lmap clock [all_clocks] {get_name $clock}]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_top_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_top_hold.txt

# The lane keeps its ports, so the top needs no change unless the lane's new
# views move a path into a miss. Such a miss stops here, since the top's
# configuration holds every cell of the top.
set misses {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    foreach side {max min} {
      set scene [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
      lassign [corner_slack $scene $side] worst total count
      puts [format "eco_top: %s %s %s worst %.1f ps, %d failing ends" $mode $corner $side $worst $count]
      if {$worst < 0} {
        lappend misses "$mode $corner $side [format %.1f $worst] ps"
      }
    }
  }
}
set_mode func
if {[llength $misses] > 0} {
  puts "eco_top: the top needs a timing ECO around the new lane: [join $misses {, }]"
  exit 1
}

write_db $::env(BUILD_DIR)/9_eco.odb
write_def $::env(BUILD_DIR)/9_eco.def
write_verilog $::env(BUILD_DIR)/9_eco.v
