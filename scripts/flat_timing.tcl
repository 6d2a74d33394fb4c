source [file join [file dirname [info script]] flat_design.tcl]

set failed $::flat_design_failed

# setup and hold
set lane_pins [get_pins -of_objects [get_cells $lanes]]
set table [open [file join $report_dir flat.tsv] a]
set endpoints [open [file join $report_dir flat_${mode}_$corner.endpoints] w]

# margins may be spent on power down to the grade's floors, in ps
set setup_floor $::env(FLAT_SETUP_FLOOR_PS)
set hold_floor $::env(FLAT_HOLD_FLOOR_PS)

proc clock_name {clock} {
  expr {[llength $clock] ? [get_name $clock] : "-"}
}

proc summarize {label side args} {
  global table endpoints failed mode corner setup_floor hold_floor
  set floor [expr {$side eq "max" ? $setup_floor : $hold_floor}]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $worst]} {
    puts $table [join [list $mode $corner $label - - - $floor - "FAIL (no paths)"] \t]
    incr failed
    return
  }
  set violators [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args]
  set tns 0.0
  foreach end $violators {
    set slack [get_property $end slack]
    set tns [expr {$tns + $slack}]
    if {![llength $args]} {
      puts $endpoints [join [list $label [format %.1f $slack] [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]]] \t]
    }
  }
  set end [lindex $worst 0]
  set wns [get_property $end slack]
  set result [expr {$wns < $floor ? "FAIL (floor $floor)" : "pass"}]
  if {$wns < $floor} {
    incr failed
  }
  puts $table [join [list $mode $corner $label [format %.1f $wns] [format %.1f $tns] [llength $violators] \
    $floor [get_full_name [get_property $end endpoint]] $result] \t]
}

# the whole design, then only the paths through lane pins
summarize setup max
summarize hold min
summarize "setup across" max -through $lane_pins
summarize "hold across" min -through $lane_pins
close $table
close $endpoints

# worst paths
set paths [file join $report_dir flat_${mode}_$corner.paths]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths

if {$failed} {
  lappend ::timing_failures flat
}
