set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)

# lane alone, top against the lane's views, or flat
if {$::env(LEVEL) eq "cts_lane"} {
  set scope lane
} elseif {$::env(FORM) eq "views"} {
  set scope top
} else {
  set scope flat
  source [file join [file dirname [info script]] flat_design.tcl]
}

# setup at the slow corner, hold at the fast one, each against the grade's floor
if {$corner eq "slow"} {
  set side setup
  set delay max
  set floor $::env(FLAT_SETUP_FLOOR_PS)
} else {
  set side hold
  set delay min
  set floor $::env(FLAT_HOLD_FLOOR_PS)
}

proc clock_name {clock} {
  expr {[llength $clock] ? [get_name $clock] : "-"}
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [$pin instance] ref_name
}

# Arrival of the launching clock edge at the start register's clock pin: the
# latest edge of the start clock that still comes before the register's output.
proc launch_arrival {clock_pin clock delay limit} {
  set vertex [lindex [$clock_pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $delay]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {![regexp {(\S+) [\^v] \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$arrival <= $limit + 0.001 && ($found eq "" || $arrival > $found)} {
      set found $arrival
    }
  }
  return $found
}

# every endpoint under the floor
sta::find_timing
set endpoints {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -slack_max $floor] {
  if {[get_property $end slack] < $floor} {
    dict set endpoints [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
  }
}

proc worst_path {pin delay} {
  lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

proc path_points {end} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  return $points
}

# The timer can't read back the points of the path ends it numbered from
# about 1,000 to 2,000 in a session, and a new search can free the path ends
# of the last one. So each endpoint's worst path is found again just before
# it is read, and once more until its points can be read. Arrival queries at
# the clock pins come after all of them.
set rows {}
dict for {name endpoint} $endpoints {
  set attempts 0
  while {[catch {path_points [set end [worst_path $endpoint $delay]]} points]} {
    if {[incr attempts] > 2000} {
      error "the path to $name can't be read: $points"
    }
  }
  set pins {}
  set arrivals {}
  foreach {pin arrival} $points {
    lappend pins $pin
    lappend arrivals $arrival
  }

  # Cell arcs end on a driver of the same cell, and every other step is wire.
  # The hold repair's buffers are marked, since they cost setup at a shorter period.
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set arcs {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set previous [lindex $pins [expr {$index - 1}]]
    set pin [lindex $pins $index]
    set step [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    if {[$pin is_driver] && ![$pin is_top_level_port] && ![$previous is_top_level_port]
        && [$pin instance] eq [$previous instance]} {
      incr depth
      set cell_delay [expr {$cell_delay + $step}]
      set arc [regsub {_ASAP7_75t} [cell_name $pin] {}]:[format %.1f $step]
      if {[regexp {(^|/)hold\d+$} [get_full_name [$pin instance]]]} {
        set arc hold/$arc
      }
      lappend arcs $arc
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
  }

  # the start register's clock pin comes right before its output in the full path
  set start [lindex $pins 0]
  set clock_pin ""
  if {![$start is_top_level_port]} {
    set full [sta::Path_pins [$end path]]
    set position [lsearch -exact $full $start]
    set candidate [lindex $full [expr {$position + 1}]]
    if {$position >= 0 && $candidate ne "" && [$candidate instance] eq [$start instance]} {
      set clock_pin $candidate
    }
  }

  lappend rows [dict create slack [get_property $end slack] start $start endpoint $name \
    launch_clock [clock_name [get_property $end startpoint_clock]] \
    capture_clock [clock_name [get_property $end endpoint_clock]] depth $depth cell_delay $cell_delay \
    wire_delay $wire_delay arcs $arcs end_cell [cell_name [lindex $pins end]] \
    first [lindex $arrivals 0] last [lindex $arrivals end] clock_pin $clock_pin]
}

# arrivals at the clock pins
sta::find_timing
set table [open [file join $report_dir paths_${scope}_${mode}_$corner.tsv] w]
puts $table [join {level mode corner side floor_ps slack_ps startpoint endpoint launch_clock capture_clock depth
  data_delay_ps clock_to_output_ps cell_delay_ps wire_delay_ps start_cell end_cell arcs} \t]
foreach row $rows {
  dict with row {
    set data_start $first
    set clock_to_output -
    if {$clock_pin ne ""} {
      set edge [launch_arrival $clock_pin $launch_clock $delay $first]
      if {$edge ne ""} {
        set clock_to_output [format %.1f [expr {$first - $edge}]]
        set data_start $edge
      }
    }
    puts $table [join [list $scope $mode $corner $side $floor [format %.1f $slack] [get_full_name $start] $endpoint \
      $launch_clock $capture_clock $depth [format %.1f [expr {$last - $data_start}]] $clock_to_output \
      [format %.1f $cell_delay] [format %.1f $wire_delay] [cell_name $start] $end_cell [join $arcs " "]] \t]
  }
}
close $table

# the session's worst endpoint, under the floor or not
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set summary [open [file join $report_dir paths.tsv] a]
if {[llength $worst]} {
  puts $summary [join [list $scope $mode $corner $side $floor [llength $rows] [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst endpoint]] listed] \t]
} else {
  puts $summary [join [list $scope $mode $corner $side $floor [llength $rows] - - "FAIL (no paths)"] \t]
}
close $summary

# the worst paths in full
set report [file join $report_dir paths_${scope}_${mode}_$corner.paths]
report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $report
