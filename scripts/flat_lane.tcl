source [file join [file dirname [info script]] flat_exceptions.tcl]

set mode $::env(MODE)
set lane_sdc $::env(LANE_SDC)

# what each exception of the lane matches in the lane alone
set commands [lane_commands $lane_sdc]
set found [run_lane_lines $commands "" {} 0]
set channel [open [file join $::env(REPORT_DIR) lane_exceptions_$mode.tcl] w]
puts $channel [list sdc $lane_sdc commands $commands found $found]
close $channel
puts "lane exceptions: [dict size $found] lines of [file tail $lane_sdc] matched in the lane alone"
