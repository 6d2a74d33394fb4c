source flow/query.tcl

# mean late arrival of a clock's own rising edge at its registers in one scene,
# the blocks' and memories' pins left out. The arrival is read by clock, since
# a register can see another clock (scan_clk while shifting) later than its own
proc mean_insertion {clock {scene slow}} {
  set head "($clock ^) r "
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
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
# insertion within half a stage of the reference clock's, at the worst corner.
# Stages are added after the tree, and at the ECO, with extracted wires, the
# last stages are taken out again where the tree came out faster than estimated
# (stages are only added where placement estimates serve). Returns the nets
# whose wires the change touched.
proc balance_clock {clock reference root_pin delay_cell {may_add 1}} {
  set block [ord::get_db_block]
  sta::find_timing
  set target [mean_insertion $reference]
  set insertion [mean_insertion $clock]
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
    set insertion [mean_insertion $clock]
  }

  # early: a stage at a time beside the clock's pin
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set added 0
  while {$may_add && $target - $insertion > $stage_delay / 2} {
    set root [get_nets -of_objects [get_pins $root_pin]]
    lappend touched [get_full_name $root]
    set before $insertion
    set buffer [insert_buffer -buffer_cell $delay_cell -net $root -location $location \
      -buffer_name ${clock}_delay_[llength $stages] -net_name ${clock}_delay_[llength $stages]]
    set stages [delay_stages $clock]
    estimate_parasitics -placement
    sta::find_timing
    set insertion [mean_insertion $clock]
    set stage_delay [expr {max($insertion - $before, 5.0)}]
    incr added
  }
  puts [format "clock balance: %s has %d stages (%d added), mean insertion %.1f ps against %.1f ps of %s" \
    $clock [llength $stages] $added $insertion $target $reference]
  return [lsort -unique $touched]
}
