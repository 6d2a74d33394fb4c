proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL cts_lane]
set mode [setting MODE func]
set corner [setting CORNER slow]

# targets, in ps
set lane_skew_limit [setting LANE_SKEW_LIMIT_PS 60]
set block_skew_limit [setting BLOCK_SKEW_LIMIT_PS 100]
set rx_skew_limit [setting RX_SKEW_LIMIT_PS 80]
set insertion_limit [setting INSERTION_LIMIT_PS 600]
set balance_limit [setting BALANCE_LIMIT_PS 30]

# The path tag names the clock and its source edge, so an inverted branch is
# still measured from the rising edge.
proc edge_latency {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {[regexp {(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      return [expr {[$path arrival] * 1e12}]
    }
  }
  return ""
}

# Skew and insertion are both taken from the late arrivals. Early and late differ
# by more than the derates, because the timer bounds the state-dependent arcs of
# the clock muxes both ways, and a skew from one against the other would count that.
proc sink_latencies {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set late [edge_latency $pin $clock max]
    if {$late ne ""} {
      dict set found [get_full_name $pin] $late
    }
  }
  return $found
}

# arrivals are read vertex by vertex, which sta does not bring up to date itself
sta::find_timing

set table [open [file join [setting REPORT_DIR .] clock.tsv] a]
set failed 0

# one row of the table
proc report_scope {clock scope latencies skew_limit insertion_limit} {
  global table failed level mode corner
  set count [dict size $latencies]
  if {![get_property [get_clocks $clock] is_propagated]} {
    puts $table [join [list $level $mode $corner $clock $scope $count - - - $skew_limit $insertion_limit "FAIL (ideal clock)"] \t]
    incr failed
    return
  }
  if {$count == 0} {
    puts $table [join [list $level $mode $corner $clock $scope 0 - - - $skew_limit $insertion_limit "FAIL (no sinks)"] \t]
    incr failed
    return
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set result [expr {$skew_limit eq "-" && $insertion_limit eq "-" ? "listed" : "pass"}]
  if {$skew_limit ne "-" && $skew > $skew_limit} {
    set result FAIL
  }
  if {$insertion_limit ne "-" && $high > $insertion_limit} {
    set result FAIL
  }
  if {$result eq "FAIL"} {
    incr failed
  }
  puts $table [join [list $level $mode $corner $clock $scope $count \
    [format %.1f $low] [format %.1f $high] [format %.1f $skew] $skew_limit $insertion_limit $result] \t]
}

# axi_clk against the top's own core_clk registers: the difference of the mean
# insertions is judged, and the two ranges are listed beside it
proc report_balance {clock reference clock_latencies reference_latencies limit} {
  global table failed level mode corner
  if {[dict size $clock_latencies] == 0 || [dict size $reference_latencies] == 0} {
    puts $table [join [list $level $mode $corner $clock "against $reference" 0 - - - $limit - "FAIL (no sinks)"] \t]
    incr failed
    return
  }
  set mean [tcl::mathfunc::double [expr [join [dict values $clock_latencies] +]]]
  set mean [expr {$mean / [dict size $clock_latencies]}]
  set reference_mean [tcl::mathfunc::double [expr [join [dict values $reference_latencies] +]]]
  set reference_mean [expr {$reference_mean / [dict size $reference_latencies]}]
  set difference [expr {$mean - $reference_mean}]
  set result [expr {abs($difference) > $limit ? "FAIL" : "pass"}]
  if {$result eq "FAIL"} {
    incr failed
  }
  puts $table [join [list $level $mode $corner $clock "against $reference" [dict size $clock_latencies] \
    [format %.1f $reference_mean] [format %.1f $mean] [format %.1f $difference] $limit - $result] \t]
}

proc in_scope {latencies prefix} {
  dict filter $latencies key $prefix*
}

# In shift mode the lane's test mux puts scan_clk on the rx_clk tree, so the lane
# holds scan_clk to the rx_clk targets. At the top every tree carries scan_clk
# while shifting, at 100 MHz and without a target of its own, so it is only listed.
if {$level eq "cts_lane"} {
  # lane alone
  set core [sink_latencies core_clk]
  report_scope core_clk lane $core $lane_skew_limit $insertion_limit
  set rx_clock [expr {$mode eq "shift" ? "scan_clk" : "rx_clk"}]
  report_scope $rx_clock lane [sink_latencies $rx_clock] $rx_skew_limit $insertion_limit
} elseif {$mode eq "func"} {
  # flat design, each lane and the whole block
  set core [sink_latencies core_clk]
  for {set lane 0} {$lane < 8} {incr lane} {
    report_scope core_clk u_lane$lane [in_scope $core u_lane$lane/] $lane_skew_limit $insertion_limit
  }
  report_scope core_clk block $core $block_skew_limit $insertion_limit
  for {set lane 0} {$lane < 8} {incr lane} {
    report_scope rx_clk$lane u_lane$lane [sink_latencies rx_clk$lane] $rx_skew_limit $insertion_limit
  }
  set top_core [dict filter $core script {name latency} {expr {![string match u_lane* $name]}}]
  report_balance axi_clk core_clk [sink_latencies axi_clk] $top_core $balance_limit
} else {
  # flat design while shifting
  set scan [sink_latencies scan_clk]
  for {set lane 0} {$lane < 8} {incr lane} {
    report_scope scan_clk u_lane$lane [in_scope $scan u_lane$lane/] - -
  }
  report_scope scan_clk block $scan - -
}

close $table
if {$failed} {
  lappend ::timing_failures clock
}
