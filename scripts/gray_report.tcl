proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL cts_lane]
set corner [setting CORNER slow]

# targets, in ps
set spread_limit [setting GRAY_SPREAD_LIMIT_PS 120]
set delay_limit [setting GRAY_DELAY_LIMIT_PS 700]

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

# Late path from any bit of the pointer to one first-stage D pin. The delay is
# read from the printed path, from the clock pin to the D pin, because the
# pointer's max_delay ignores clock latency, and the timers differ in whether the
# arrivals of such a path still hold it.
proc bit_timing {sources d_pin} {
  set ends [find_timing_paths -from $sources -to $d_pin -path_delay max]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_property [get_property $end startpoint_clock] name]
  set start [get_cells -of_objects [get_property $end startpoint]]
  set clock_pin {}
  foreach pin [get_pins -of_objects $start] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    return {}
  }

  # sta frees the path ends on the next search, so nothing of them is read after this
  set file [file join [setting REPORT_DIR .] gray_path.txt]
  report_checks -from $sources -to $d_pin -path_delay max -format full -digits 3 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set clock_arrival ""
  set d_arrival ""
  foreach line [split $text \n] {
    if {$clock_arrival eq "" && [string first " [get_full_name $clock_pin] (" $line] >= 0} {
      scan $line "%f %f" increment clock_arrival
    }
    if {[string first " [get_full_name $d_pin] (" $line] >= 0} {
      scan $line "%f %f" increment d_arrival
      break
    }
  }

  set latency [edge_latency $clock_pin $clock max]
  if {$clock_arrival eq "" || $d_arrival eq "" || $latency eq ""} {
    return {}
  }
  set delay [expr {$d_arrival - $clock_arrival}]
  list [get_full_name $start] $latency $delay
}

# arrivals are read vertex by vertex, which sta does not bring up to date itself
sta::find_timing

# the lane alone, or each lane of the flat design
set lanes {{}}
if {$level eq "bissau_cts"} {
  set lanes {u_lane0/ u_lane1/ u_lane2/ u_lane3/ u_lane4/ u_lane5/ u_lane6/ u_lane7/}
}

set table [open [file join [setting REPORT_DIR .] gray.tsv] a]
set failed 0

foreach lane $lanes {
  foreach pointer {write_gray read_gray} {
    set sources [get_cells -quiet ${lane}u_link?u_elastic_buffer?$pointer\[*]
    set d_pins [get_pins -quiet ${lane}u_link?u_elastic_buffer?u_${pointer}_sync/stage1*/D]
    # each bit from its own register to its own first stage
    set arrivals {}
    set delays {}
    foreach d_pin $d_pins {
      set timing [bit_timing $sources $d_pin]
      if {![llength $timing]} {
        continue
      }
      lassign $timing start latency delay
      regexp {\[(\d+)\][^/]*/D$} [get_full_name $d_pin] -> d_bit
      regexp {\[(\d+)\]} $start -> start_bit
      if {$d_bit != $start_bit} {
        continue
      }
      lappend arrivals [expr {$latency + $delay}]
      lappend delays $delay
    }

    set name [expr {$lane eq "" ? $level : [string trimright $lane /]}]
    set bits [llength $delays]
    if {$bits != 6 || [llength $sources] != 6} {
      puts $table [join [list $corner $name $pointer "$bits of 6" - $spread_limit - $delay_limit "FAIL (bits unmatched)"] \t]
      incr failed
      continue
    }
    # spread of launch latency plus delay, and the longest delay alone
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set delay [tcl::mathfunc::max {*}$delays]
    set result pass
    if {$spread > $spread_limit || $delay > $delay_limit} {
      set result FAIL
      incr failed
    }
    puts $table [join [list $corner $name $pointer $bits [format %.1f $spread] $spread_limit \
      [format %.1f $delay] $delay_limit $result] \t]
  }
}

close $table
if {$failed} {
  lappend ::timing_failures gray
}
