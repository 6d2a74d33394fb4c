source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
set corners {slow fast typ}
source flow/corners.tcl
source flow/summary.tcl
source flow/query.tcl
source flow/spare_ties.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/8_finish.odb
set spares [spare_state]
set_mode func
# the extracted wires come first, since the port budgets' reference register
# is taken from the clock arrivals when the constraints are read
read_spef $::env(BUILD_DIR)/8_finish_slow.spef
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
write_summary $reports/eco_before_summary.txt

# every cell as it stands before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# the delayed clocks balanced again on the extracted wires, where the routed
# tree came out faster than its estimate
source flow/clock_balance.tcl
if {![info exists clock_balance]} {
  set clock_balance {}
}
set rebalanced {}
foreach balance $clock_balance {
  lappend rebalanced {*}[balance_clock {*}$balance 0]
}

# paths between core_clk and axi_clk must keep 20 ps of setup and hold slack in
# sign-off's extraction at both grades, which reads the top a few picoseconds
# below this one, so the repair gives them a margin of their own through the
# uncertainty between the two clocks, and the constraints' values come back after it
proc window_uncertainty {extra} {
  foreach {launch capture setup} [list core_clk axi_clk [grade_value axi_setup_unc] \
                                       axi_clk core_clk [grade_value core_setup_unc]] {
    set from [get_clocks $launch]
    set to [get_clocks $capture]
    set_clock_uncertainty -from $from -to $to -setup [expr {$setup + $extra}]
    set_clock_uncertainty -from $from -to $to -hold [expr {[grade_value hold_unc] + $extra}]
  }
}
if {[info exists clock_window_margin]} {
  window_uncertainty $clock_window_margin
}
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
if {[info exists clock_window_margin]} {
  window_uncertainty 0
}

# hold repair in the functional mode leaves shift-mode misses on input paths
# whose scan clock arrives late, so shift mode gets a hold pass of its own
set_mode shift
repair_timing -hold -hold_margin $eco_hold_margin
set_mode func

# only new and resized cells move while the rows are legalized
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# the wires of every net whose pins were added, resized or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $rebalanced {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# fill, checks and hand-off as in the finish stage
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_check_drc.rpt
check_antennas -report_file $reports/eco_antenna.txt
spare_tie_check M3 eco

spare_check $spares eco
write_db $::env(BUILD_DIR)/9_eco.odb
write_def $::env(BUILD_DIR)/9_eco.def
write_verilog $::env(BUILD_DIR)/9_eco.v

set_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(BUILD_DIR)/9_eco_$corner.spef
}
read_spef $::env(BUILD_DIR)/9_eco_slow.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
write_summary $reports/eco_summary.txt [lmap clock [all_clocks] {get_name $clock}]
