source flow/query.tcl

# mean late arrival of a clock's own rising edge at its registers in one scene,
# the blocks' and memories' pins left out, or at the registers that face the
# ports where scope is ports. The arrival is read by clock, since a register
# can see another clock (scan_clk while shifting) later than its own
proc mean_insertion {clock {scene slow} {scope all}} {
  set head "($clock ^) r "
  set total 0.0
  set count 0
  if {$scope eq "ports"} {
    set pins [port_register_pins $clock]
  } else {
    set pins [all_registers -clock $clock -clock_pins]
  }
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] is_memory] || [string match u_lane*/* [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set total [expr {$total + $late * [clock_time_scale]}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no arrivals of $clock at its registers in scene $scene"
  }
  expr {$total / $count}
}

# clock pins of the registers at the inner end of every path from an input
# port or to an output port, which the clock reaches: those that the chip's
# own registers are timed against
proc port_register_pins {clock} {
  global port_register_cache
  if {[info exists port_register_cache($clock)]} {
    return $port_register_cache($clock)
  }
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100000 -unique_paths_to_endpoint]
      set side startpoint
    } else {
      continue
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $cell]} {
        dict set found $cell [dict get $clock_pins $cell]
      }
    }
  }
  if {[dict size $found] == 0} {
    error "clock balance: no register of $clock faces a port"
  }
  puts "clock balance: [dict size $found] registers of $clock face the ports"
  set port_register_cache($clock) [dict values $found]
}

# report_arrival prints in the units of the SDC (ps here)
proc clock_time_scale {} {
  return 1.0
}

proc delay_stages {clock} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match *${clock}_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]
}

# A chain of buffers on the net into root_pin brings the clock's mean register
# insertion within half a stage of the reference, at the worst corner: another
# clock's mean insertion, or a time in ps where the reference is a number.
# Stages are added after the tree, each only where it brings the mean nearer
# the reference, and at the ECO, with extracted wires, the
# last stages are taken out again where the tree came out faster than estimated
# (stages are only added where placement estimates serve). Returns the nets
# whose wires the change touched.
proc balance_clock {clock reference root_pin delay_cell {may_add 1} {scope all}} {
  set block [ord::get_db_block]
  sta::find_timing
  if {[string is double -strict $reference]} {
    set target $reference
    set reference_name "the target"
  } else {
    set target [mean_insertion $reference]
    set reference_name $reference
  }
  set insertion [mean_insertion $clock slow $scope]
  set stages [delay_stages $clock]
  set stage_delay 20.0
  set touched {}

  # late: the stages nearest the mux go first
  while {[llength $stages] > 0 && $insertion - $target > $stage_delay / 2} {
    set last [$block findInst [lindex $stages end]]
    foreach iterm [$last getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    remove_buffers [list [lindex $stages end]]
    set stages [lrange $stages 0 end-1]
    sta::find_timing
    set insertion [mean_insertion $clock slow $scope]
  }

  # early: a stage at a time beside the clock's pin, as long as each stage
  # brings the mean nearer the target; one that overshoots by more than it
  # gains is taken out again
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set added 0
  while {$may_add && $target > $insertion} {
    set root [get_nets -of_objects [get_pins $root_pin]]
    set before $insertion
    set buffer [insert_buffer -buffer_cell $delay_cell -net $root -location $location \
      -buffer_name ${clock}_delay_[llength $stages] -net_name ${clock}_delay_[llength $stages]]
    estimate_parasitics -placement
    sta::find_timing
    set insertion [mean_insertion $clock slow $scope]
    if {abs($target - $insertion) >= abs($target - $before)} {
      remove_buffers [list [get_full_name $buffer]]
      estimate_parasitics -placement
      sta::find_timing
      set insertion [mean_insertion $clock slow $scope]
      break
    }
    lappend touched [get_full_name $root]
    set stages [delay_stages $clock]
    incr added
  }
  puts [format "clock balance: %s has %d stages (%d added), mean insertion at %s registers %.1f ps against %.1f ps of %s" \
    $clock [llength $stages] $added [expr {$scope eq "ports" ? "its port" : "all its"}] $insertion $target $reference_name]
  return [lsort -unique $touched]
}
