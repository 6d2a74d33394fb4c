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

# checks
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.txt

# scan chain lengths, in the stitch step's words, for the scan shift test
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list latch $inst]
    }
  }
  # hold buffers on the chain
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_next [$output getNet]]
          if {[lindex $found 0] ne "none"} {
            return $found
          }
        }
      }
    }
  }
  return none
}

set stitch [open $::env(BUILD_DIR)/logs/5_place.log w]
set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops 0
  while {1} {
    lassign [scan_next $net] kind item
    if {$kind eq "flop"} {
      incr flops
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$item findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$kind ne "port" || $item ne "$scan_out_port\[$chain\]"} {
    error "eco: scan chain $chain ends at $kind $item after $flops flops"
  }
  puts $stitch "scan: chain $chain holds $flops flops"
  puts "scan: chain $chain holds $flops flops"
}
close $stitch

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

# the paths into the new and changed registers, at each corner
source $::env(ECO_CONES)
set ends {}
foreach sink $eco_sinks {
  lassign $sink owner pin
  lappend ends {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $owner]/$pin"]
}
if {[llength $ends] != [llength $eco_sinks]} {
  error "eco: [llength $ends] of [llength $eco_sinks] changed registers found for timing"
}
set handle [open $reports/eco_changed_slack.txt w]
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $side -to $ends -sort_by_slack] 0]
    puts $handle [format "%-5s %-5s %7.1f ps  %s" $corner [dict get {max setup min hold} $side] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
write_summary $reports/eco_summary.txt [lmap clock [all_clocks] {get_name $clock}]
