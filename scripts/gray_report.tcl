proc fail {message} {
  puts "error: $message"
  exit 2
}

proc tool_report {command} {
  with_output_to_variable text {uplevel 1 $command}
  return $text
}

# one corner of the routed lane with its own parasitics
if {[catch {
  set_thread_count 1
  foreach library $::env(GRAY_LIBRARIES) {
    read_liberty $library
  }
  read_db $::env(GRAY_ODB)
  foreach sdc $::env(GRAY_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(GRAY_SPEF)
} message]} {
  fail $message
}

if {![regexp -line {^\s*time\s+1ps\s*$} [tool_report report_units]]} {
  fail "the timing tool does not report time in ps"
}

# drivers without parasitics, none of which may lie on a pointer path
set annotation [tool_report {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set unannotated $line 1
  }
}

# launching registers and first synchronizer stages, by bit
proc bits_of {objects pattern kind pointer} {
  set bits {}
  foreach object $objects {
    set name [get_full_name $object]
    if {![regexp $pattern $name -> bit]} {
      fail "$pointer: no bit index in $kind $name"
    }
    if {[dict exists $bits $bit]} {
      fail "$pointer: bit $bit has two ${kind}s, [get_full_name [dict get $bits $bit]] and $name"
    }
    dict set bits $bit $object
  }
  return $bits
}

proc expect_width {bits kind pointer width} {
  set expected {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend expected $bit
  }
  set found [lsort -integer [dict keys $bits]]
  if {$found ne $expected} {
    fail "$pointer: ${kind}s found for bits {$found}, expected bits 0 to [expr {$width - 1}]"
  }
}

set corner $::env(GRAY_CORNER)
set table [open $::env(GRAY_TABLE) w]
puts $table [join {corner pointer bit launch_clock capture_clock clock_arrival_ps data_arrival_ps delay_ps} \t]

dict for {pointer width} $::env(GRAY_POINTERS) {
  set launch [list]
  foreach cell [get_cells -quiet "*?${pointer}\[*"] {
    if {[get_property $cell is_sequential]} {
      lappend launch $cell
    }
  }
  set launch [bits_of $launch "${pointer}\\\[(\\d+)\\\]" register $pointer]
  set stages [bits_of [get_pins -quiet "*u_${pointer}_sync?stage1\[*/D"] {stage1\[(\d+)\]} "first stage" $pointer]
  expect_width $launch register $pointer $width
  expect_width $stages "first stage" $pointer $width

  for {set bit 0} {$bit < $width} {incr bit} {
    set cell [dict get $launch $bit]
    set d_pin [dict get $stages $bit]
    set cell_name [get_full_name $cell]
    set d_name [get_full_name $d_pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      fail "$cell_name: [llength $clock_pins] clock pins"
    }
    set clock_name [get_full_name [lindex $clock_pins 0]]

    # The pointer's max_delay ignores clock latency, so the printed path starts
    # at 0 on the clock pin and the latency is read from the pin's own arrival.
    # Each data edge is reported alone because the worst slack can belong to
    # the earlier edge when the two setup times differ.
    set clock_arrival ""
    set data_arrival ""
    set delay ""
    foreach transition {rise fall} {
      set text [tool_report {report_checks -from $cell -${transition}_to $d_pin -path_delay max -format full -digits 3}]
      set start ""
      set edge ""
      set launch_clock ""
      set capture_clock ""
      set clock_time ""
      set d_time ""
      set d_direction ""
      set path_pins {}
      foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
          continue
        }
        if {$launch_clock eq "" && [regexp {\((rising|falling) edge-triggered flip-flop clocked by (\S+)\)} $line -> edge launch_clock]} {
          continue
        }
        if {$capture_clock eq "" && [regexp {edge-triggered flip-flop clocked by (\S+)\)} $line -> capture_clock]} {
          continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> increment time direction pin]} {
          lappend path_pins $pin
          if {$pin eq $clock_name} {
            set clock_time $time
          }
          if {$pin eq $d_name} {
            set d_time $time
            set d_direction $direction
          }
        }
      }
      if {$start ne $cell_name || $clock_time eq "" || $d_time eq "" || $capture_clock eq ""
          || $d_direction ne [dict get {rise ^ fall v} $transition]} {
        fail "$pointer bit $bit: $transition path from $cell_name to $d_name not found or not understood:\n$text"
      }
      foreach pin $path_pins {
        if {[dict exists $unannotated $pin]} {
          fail "$pointer bit $bit: $pin drives a net without parasitics"
        }
      }

      set launch_edge [dict get {rising rise falling fall} $edge]
      set clock_arrival [get_property [lindex $clock_pins 0] arrival_max_$launch_edge]
      set edge_arrival [get_property $d_pin arrival_max_$transition]
      set edge_delay [expr {$d_time - $clock_time}]
      if {abs($edge_arrival - $clock_arrival - $edge_delay) > 0.01} {
        fail "$pointer bit $bit: D $transition arrival $edge_arrival ps is not the clock arrival $clock_arrival ps plus the path's $edge_delay ps"
      }
      if {$delay eq "" || $edge_delay > $delay} {
        set delay $edge_delay
        set data_arrival $edge_arrival
      }
    }
    puts $table [join [list $corner $pointer $bit $launch_clock $capture_clock \
      [format %.3f $clock_arrival] [format %.3f $data_arrival] [format %.3f $delay]] \t]
  }
}

close $table
exit 0
