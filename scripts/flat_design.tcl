# The flat design is prepared once a session, whichever check asks first
if {[info exists ::flat_design_failed]} {
  return
}

source [file join [file dirname [info script]] flat_exceptions.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set lane_sdc $::env(LANE_SDC)
set top_sdc $::env(TOP_SDC)
set report_dir $::env(REPORT_DIR)
set design_failed 0

# the lane alone, from its own session
set record_file [file join $report_dir lane_exceptions_$mode.tcl]
if {![file exists $record_file]} {
  error "no record of the lane's exceptions in $mode mode"
}
set channel [open $record_file]
set lane_record [read $channel]
close $channel
if {[dict get $lane_record sdc] ne $lane_sdc} {
  error "the lane's exceptions were recorded from [dict get $lane_record sdc], not $lane_sdc"
}
set lane_found [dict get $lane_record found]

# lane instances
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cts_lane" *] { get_full_name $cell }]]
if {![llength $lanes]} {
  error "no instance of cts_lane in the flat design"
}

# Each lane clock becomes the flat clock that reaches the instance's clock pin.
# A clock held by case analysis reaches none and keeps its name.
set clock_ports {}
set commands [lane_commands $lane_sdc]
foreach entry $commands {
  if {[regexp {^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}\s]+)} [lindex $entry 2] -> name port]} {
    dict set clock_ports $name $port
  }
}

set flat_found {}
foreach lane $lanes {
  set clocks {}
  dict for {name port} $clock_ports {
    set reaching [lsort -unique [lmap clock [get_property [get_pins $lane/$port] clocks] { get_name $clock }]]
    if {[llength $reaching] == 1} {
      dict set clocks $name [lindex $reaching 0]
    } elseif {![llength $reaching] && [llength [get_clocks -quiet $name]]} {
      dict set clocks $name $name
    }
  }
  dict set flat_found $lane [run_lane_lines $commands $lane $clocks 1]
}

# every exception matches in each lane instance what it matches in the lane alone
set table [open [file join $report_dir flat_exceptions.tsv] a]
set rows 0
set lines [lsort -integer -unique [concat [dict keys $lane_found] {*}[lmap lane $lanes { dict keys [dict get $flat_found $lane] }]]]
foreach line $lines {
  set command [lindex [lsearch -inline -index 0 $commands $line] 2]
  set alone [expr {[dict exists $lane_found $line] ? [dict get $lane_found $line] : {}}]
  set count [llength $alone]
  foreach lane $lanes {
    if {[dict exists $flat_found $lane $line]} {
      set count [expr {max($count, [llength [dict get $flat_found $lane $line]])}]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $alone $index] option keys
    set flat 0
    set equal 0
    foreach lane $lanes {
      set carried [expr {[dict exists $flat_found $lane $line] ? [lindex [dict get $flat_found $lane $line] $index] : {}}]
      incr flat [llength [lindex $carried 1]]
      if {[llength $carried] && [lindex $carried 0] eq $option && [lindex $carried 1] eq $keys} {
        incr equal
      }
    }
    foreach lane $lanes {
      if {$option eq "" && [dict exists $flat_found $lane $line]} {
        set option [lindex [lindex [dict get $flat_found $lane $line] $index] 0]
      }
    }
    set result [expr {$equal == [llength $lanes] && ([llength $keys] || $option eq "values") ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
      incr design_failed
    } elseif {![llength $keys]} {
      continue
    }
    set kinds [lsort -unique [lmap key $keys { lindex $key 0 }]]
    regexp {^\S+} $command name
    puts $table [join [list $mode $corner [file tail $lane_sdc]:$line $name $option [join $kinds ,] \
      [llength $keys] $flat "$equal/[llength $lanes]" $result] \t]
    incr rows
  }
}
close $table
if {!$rows} {
  error "the lane's SDC has no exception to carry"
}

# scan enables in every lane
set enables {}
foreach pin [get_pins -quiet [lmap lane $lanes { string cat $lane /*/SE }]] {
  dict set enables [string range [get_full_name $pin] 0 end-3] [sta::pin_sim_logic_value $pin]
}
set held [expr {$mode eq "func" ? 0 : 1}]
set unused_pin [expr {$mode eq "func" ? "SI" : "D"}]
set exempt {}
set timed 0
foreach pin [get_pins -quiet [lmap lane $lanes { string cat $lane /*/$unused_pin }]] {
  set cell [string range [get_full_name $pin] 0 end-[string length /$unused_pin]]
  if {[dict exists $enables $cell] && [dict get $enables $cell] eq $held} {
    lappend exempt $pin
  } elseif {[dict exists $enables $cell]} {
    incr timed
  }
}

# Inside the lanes, a scan flop whose SE is held at 0 by case analysis (scan_en
# low in func mode) never samples SI, and one whose SE is held at 1 (scan_en
# high in shift mode) never samples D. Those pins are not timed in that mode.
# The chains are timed in shift mode and the functional paths in func mode.
# The exemption is taken only where the timer itself finds SE constant, and
# the top's own registers are left as the top's sign-off times them.
if {[llength $exempt]} {
  set_false_path -to $exempt
}
set scan_table [open [file join $report_dir flat_scan.tsv] a]
puts $scan_table [join [list $mode $corner [dict size $enables] "SE = $held" [llength $exempt] $unused_pin $timed \
  [expr {[llength $exempt] ? "pass" : "FAIL"}]] \t]
close $scan_table
if {![llength $exempt]} {
  incr design_failed
}

# The top's SDC, read in the flat design, takes its port references from the
# mean clock arrival at every register, and the lanes' registers sit deeper
# than the top's. Its port delays are given again against the references of
# the top alone, so that the top's ports are timed as its sign-off times them.
set reference_file [file join $report_dir top_references_${mode}_$corner.tcl]
if {![file exists $reference_file]} {
  error "no port references of the top alone in $mode mode at the $corner corner"
}
set channel [open $reference_file]
set references [read $channel]
close $channel
namespace eval top_ports {}
set names {}
dict for {variable words} $references {
  set value {}
  foreach {option word} $words {
    if {$option eq "-reference_pin"} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $word]]
      if {[llength $pin] != 1} {
        error "no pin $word in the flat design"
      }
      set word $pin
    }
    lappend value $option $word
  }
  set top_ports::$variable $value
  set flat [set ::$variable]
  dict set names $variable [list [dict get $words -clock] \
    [expr {[dict exists $words -reference_pin] ? [dict get $words -reference_pin] : "-"}] \
    [expr {[dict exists $flat -reference_pin] ? [get_full_name [dict get $flat -reference_pin]] : "-"}]]
}
set given {}
foreach variable [dict keys $references] {
  dict set given $variable 0
}
foreach entry [sdc_commands $top_sdc] {
  lassign $entry number command
  set uses [lmap variable [dict keys $references] {
    if {![regexp "\\\$$variable\\M" $command]} continue
    set variable
  }]
  if {[regexp {^set \w+ \[get_(cells|pins|nets|ports|lib_cells|clocks)\s} $command]} {
    namespace eval top_ports $command
  } elseif {[llength $uses] && [regexp {^set_(input|output)_delay\s} $command]} {
    namespace eval top_ports $command
    foreach variable $uses {
      dict incr given $variable
    }
  } elseif {[llength $uses] && ![regexp {^set \w+ \[at_mean_arrival\s} $command]} {
    error "[file tail $top_sdc]:$number uses a port reference in a command that is not given again"
  }
}
set reference_table [open [file join $report_dir flat_references.tsv] a]
dict for {variable count} $given {
  lassign [dict get $names $variable] clock alone flat
  set result [expr {$count ? "pass" : "FAIL"}]
  if {!$count} {
    incr design_failed
  }
  puts $reference_table [join [list $mode $corner $clock $alone $flat $count $result] \t]
}
close $reference_table

set ::flat_design_failed $design_failed
