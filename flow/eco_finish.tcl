source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
set corners {slow fast typ}
source flow/corners.tcl
source flow/summary.tcl
set_thread_count $::env(THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/9_2_route.def
set block [ord::get_db_block]
set_mode func
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/modes.tcl
set reports $::env(BUILD_DIR)/reports

# A DEF keeps neither FIRM nor dont_touch. Every spare goes back to FIRM, and
# the pool left to dont_touch as in 1.2: its gates, ties and tie nets, flops
# free. The spares used stay free of it.
set used {}
set handle [open $::env(ECO_MAP)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(spare_[^,]+),} $line -> name]} {
    dict set used $name 1
  }
}
close $handle
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  $inst setPlacementStatus FIRM
  if {![dict exists $used $name] && ![string match spare_*_flop_* $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# checks
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.txt
set handle [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers routing violations in the changed lane, see $reports/eco_drc.rpt"
}

write_db $::env(BUILD_DIR)/9_eco.odb
write_def $::env(BUILD_DIR)/9_eco.def
write_verilog $::env(BUILD_DIR)/9_eco.v

# the kit has one set of extraction rules, so the corners' SPEF files differ only in name
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(BUILD_DIR)/9_eco_$corner.spef
}
read_spef $::env(BUILD_DIR)/9_eco_slow.spef

# reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.txt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 > $reports/eco_clocks_$corner.txt
  report_clock_skew -scenes $corner -digits 1 >> $reports/eco_clocks_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

# the worst paths through each used spare, at each corner
set handle [open $reports/eco_spare_slack.txt w]
foreach name [lsort [dict keys $used]] {
  set pin [get_pins $name/Y]
  foreach corner $corners {
    foreach side {max min} {
      set path [lindex [find_timing_paths -scenes $corner -path_delay $side -through $pin -sort_by_slack] 0]
      if {$path eq ""} {
        error "eco: no timed path through $name/Y at $corner"
      }
      puts $handle [format "%-18s %-5s %-5s %7.1f ps  %s" $name $corner [dict get {max setup min hold} $side] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $handle
write_summary $reports/eco_summary.txt [lmap clock [all_clocks] {get_name $clock}]
