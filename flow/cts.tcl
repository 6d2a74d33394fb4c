source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/corners.tcl
source flow/query.tcl
source flow/summary.tcl
set_thread_count $::env(THREADS)
set clock_tree_options {}
if {![info exists clock_balance]} {
  set clock_balance {}
}
if {$::env(BACK_HOOK) ne ""} {
  source $::env(BACK_HOOK)
}
if {[info exists clock_sink_cluster_size]} {
  lappend clock_tree_options -sink_clustering_size $clock_sink_cluster_size
}

read_db $::env(BUILD_DIR)/5_place.odb
set spares [spare_state]
set_mode func
source flow/timing.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# clock roots beside their pins, each behind one port buffer. the two short nets
# get no tree of their own
foreach entry $clock_root_cells {
  lassign $entry pattern port
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  foreach inst [get_cells $pattern] {
    set db_inst [$block findInst [get_full_name $inst]]
    $db_inst setLocation [$box xMin] [$box yMin]
    $db_inst setPlacementStatus PLACED
  }
  set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_cts_config -skip_nets [list $port [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]]
}

# registers far from the rest of their tree, behind a buffer of their own
if {[info exists clock_far_sinks]} {
  foreach entry $clock_far_sinks {
    lassign $entry name pins place
    set buffer [insert_buffer -buffer_cell $clock_far_buffer -load_pins [get_pins $pins] -location [$place] \
      -buffer_name ${name}_buffer -net_name $name]
    set_dont_touch $buffer
  }
}
detailed_placement

# tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# fixed delay at a clock's root, beside its pin
if {[info exists clock_root_pads]} {
  foreach pad $clock_root_pads {
    lassign $pad clock root_pin cell count
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set pads {}
    for {set stage 0} {$stage < $count} {incr stage} {
      lappend pads [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $root_pin]] -location $location \
        -buffer_name ${clock}_pad_$stage -net_name ${clock}_pad_$stage]
    }
    foreach buffer $pads {
      set_dont_touch $buffer
    }
  }
}

# a clock whose arrival the chip is timed to is delayed at its root to a set
# mean insertion, whatever form the tree took; a clock that must arrive with
# another is then delayed at its root to that clock's
source flow/clock_balance.tcl
estimate_parasitics -placement
if {![info exists clock_root_targets]} {
  set clock_root_targets {}
}
foreach target $clock_root_targets {
  balance_clock {*}$target
}
foreach balance $clock_balance {
  balance_clock {*}$balance
}
if {[llength $clock_root_targets] + [llength $clock_balance] > 0} {
  detailed_placement
}

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl

# repair
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 10 -digits 1 > $reports/cts_before_repair.txt
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_clock_latency -digits 1 > $reports/cts_clocks.txt
report_clock_skew -digits 1 >> $reports/cts_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_summary $reports/cts_summary.txt [lmap clock [all_clocks] {get_name $clock}]

spare_check $spares cts
write_db $::env(BUILD_DIR)/6_cts.odb
write_def $::env(BUILD_DIR)/6_cts.def
