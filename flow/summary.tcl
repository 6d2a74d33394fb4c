# worst slack of one corner, and the sum of the failing ends' slack
proc corner_slack {corner side} {
  set ends [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack]
    return [list [get_property [lindex $ends 0] slack] 0.0 0]
  }
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  list [get_property [lindex $ends 0] slack] $total [llength $ends]
}

# latency of each register clock pin of a clock at one corner, midway between early
# and late; clock gates and macros are no registers here
proc register_latencies {clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1 && direction==output"]] > 0} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc write_summary {path {clocks {}}} {
  set handle [open $path w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lassign [corner_slack $corner max] worst total count
    puts $handle [format "%-28s %.1f" setup_wns_${corner}_ps $worst]
    puts $handle [format "%-28s %.1f" setup_tns_${corner}_ps $total]
    puts $handle [format "%-28s %d" setup_ends_${corner} $count]
    lassign [corner_slack $corner min] worst total count
    puts $handle [format "%-28s %.1f" hold_wns_${corner}_ps $worst]
    puts $handle [format "%-28s %.1f" hold_tns_${corner}_ps $total]
    puts $handle [format "%-28s %d" hold_ends_${corner} $count]
    foreach clock $clocks {
      set latencies [register_latencies $clock $corner]
      if {[llength $latencies] == 0} {
        continue
      }
      set early [tcl::mathfunc::min {*}$latencies]
      set late [tcl::mathfunc::max {*}$latencies]
      puts $handle [format "%-28s %.1f" ${clock}_latency_${corner}_ps $late]
      puts $handle [format "%-28s %.1f" ${clock}_skew_${corner}_ps [expr {$late - $early}]]
    }
  }
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  puts $handle [format "%-28s %.1f" clock_pin_slew_ps $slowest]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      incr cells
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts $handle [format "%-28s %d" cells $cells]
  puts $handle [format "%-28s %.1f" cell_area_um2 $cell_area]
  close $handle
}
