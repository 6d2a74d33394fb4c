proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set lane_sdc [setting LANE_SDC [file join [file dirname [info script]] .. constraints cts_lane_$mode.sdc]]
set report_dir [setting REPORT_DIR .]

# The top's SDC sees each lane as its timing view, so it holds none of the lane's
# own crossings or derates. Those lines of the lane's SDC are read again inside
# every lane instance, all but the ones on lane ports, which the top bounds at its
# own ports. The lane's rx_clk is rx_clkN in the flat design.
proc lane_constraints {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set commands {}
  set pending ""
  foreach line [split $text \n] {
    append pending $line \n
    if {![info complete $pending]} {
      continue
    }
    set command [string trim $pending]
    set pending ""
    if {$command eq "" || [string match #* $command] || [string match *get_ports* $command]} {
      continue
    }
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $command]
        || [regexp {^set_timing_derate\s.*[$\[]} $command]
        || [regexp {^set \w+ \[get_(cells|pins|lib_cells)\s} $command]} {
      lappend commands $command
    }
  }
  return $commands
}

# an exception whose objects match nothing would widen to every path, so an empty match stops the run
namespace eval lane_scope {
  proc matched {command arguments} {
    set found [$command {*}$arguments]
    if {![llength $found]} {
      variable instance
      error "lane constraint matches nothing in $instance: [namespace tail $command] $arguments"
    }
    return $found
  }
  proc get_cells {args} { matched ::get_cells $args }
  proc get_pins {args} { matched ::get_pins $args }
  proc get_lib_cells {args} { matched ::get_lib_cells $args }
}

set commands [lane_constraints $lane_sdc]
puts "lane constraints: [llength $commands] lines of $lane_sdc in each lane"
for {set lane 0} {$lane < 8} {incr lane} {
  current_instance u_lane$lane
  set lane_scope::instance u_lane$lane
  foreach command $commands {
    regsub -all {(get_clocks\s+\{?)rx_clk\M} $command "\\1rx_clk$lane" command
    namespace eval lane_scope $command
  }
  current_instance
}

# setup and hold
set lane_pins [get_pins -of_objects [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}]]
set table [open [file join $report_dir flat.tsv] a]
set failed 0

proc summarize {label side args} {
  global table failed mode corner
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $worst]} {
    puts $table [join [list $mode $corner $label - - - - "FAIL (no paths)"] \t]
    incr failed
    return
  }
  set violators [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args]
  set tns 0.0
  foreach end $violators {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set end [lindex $worst 0]
  set wns [get_property $end slack]
  set result [expr {$wns < 0 ? "FAIL" : "pass"}]
  if {$wns < 0} {
    incr failed
  }
  puts $table [join [list $mode $corner $label [format %.1f $wns] [format %.1f $tns] [llength $violators] \
    [get_full_name [get_property $end endpoint]] $result] \t]
}

# the whole design, then only the paths through lane pins
summarize setup max
summarize hold min
summarize "setup across" max -through $lane_pins
summarize "hold across" min -through $lane_pins
close $table

# worst paths
set paths [file join $report_dir flat_${mode}_$corner.paths]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths

if {$failed} {
  lappend ::timing_failures flat
}
