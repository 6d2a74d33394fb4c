source [file join [file dirname [info script]] flat_design.tcl]

set margin $::env(WINDOW_MARGIN_PS)
set window_failed $::flat_design_failed

# A test offset of the axi_clk port, in ps, late when positive. It is only set
# to see the check fail, and moves every later figure of the session.
if {[info exists ::env(WINDOW_AXI_OFFSET_PS)] && $::env(WINDOW_AXI_OFFSET_PS) ne ""} {
  puts "window: axi_clk offset by $::env(WINDOW_AXI_OFFSET_PS) ps for a test"
  set_clock_latency -source $::env(WINDOW_AXI_OFFSET_PS) [get_clocks axi_clk]
}

set table [open [file join $report_dir window.tsv] a]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $table [join [list $mode $corner $from $to $side 0 - - - - "FAIL (no paths)"] \t]
      incr window_failed
      continue
    }
    set under 0
    foreach path $paths {
      if {[get_property $path slack] < $margin} {
        incr under
      }
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set result [expr {$slack < $margin ? "FAIL (under $margin ps)" : "pass"}]
    if {$slack < $margin} {
      incr window_failed
    }
    puts $table [join [list $mode $corner $from $to $side [llength $paths] [format %.1f $slack] $under \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $result] \t]
  }
}
close $table

set report [file join $report_dir window_$corner.paths]
report_checks -path_delay min_max -from [get_clocks core_clk] -to [get_clocks axi_clk] -format full_clock_expanded > $report
report_checks -path_delay min_max -from [get_clocks axi_clk] -to [get_clocks core_clk] -format full_clock_expanded >> $report

if {$window_failed} {
  lappend ::timing_failures window
}
