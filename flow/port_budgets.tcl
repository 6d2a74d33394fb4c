# Port budgets after the tree, with a reference register per corner. The
# constraints name the register nearest the clock's mean arrival, and with
# several corners loaded that is one register for all of them, which sat
# 6.1 ps from sign-off's choice at the slow corner on the top. Sign-off loads
# one corner at a time, so here each side of a budget takes the register
# nearest the mean at the corner where that side binds: setup at the slow
# corner, hold at the fast one.

proc budget_scene {side} {
  global budget_scenes
  set loaded [lmap scene [sta::scenes] {$scene name}]
  set wanted [dict get $budget_scenes $side]
  if {$wanted in $loaded} {
    return $wanted
  }
  if {[llength $loaded] == 1} {
    return [lindex $loaded 0]
  }
  error "port budgets: scene $wanted is not loaded ($loaded)"
}

proc budget_reference {clock side} {
  global budget_references
  set scene [budget_scene $side]
  if {![dict exists $budget_references $clock $scene]} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $scene]} {
      error "port budgets: no arrivals of $clock at $scene"
    }
    set pins [dict get $sinks $scene]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
    puts [format "port budgets: %s at %s from %s, %.1f ps from the mean" $clock $scene $name $gap]
    dict set budget_references $clock $scene $pin
  }
  dict get $budget_references $clock $scene
}

# set_input_delay and set_output_delay with a reference pin are given the
# reference of each side they set
proc budget_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::budget_original_$command {*}$args]
  }
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set words [lreplace $args $at [expr {$at + 1}]]
  set sides [lmap side {max min} {expr {"-$side" in $words ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  foreach side $sides {
    ::budget_original_$command -$side -reference_pin [budget_reference $clock $side] {*}$words
  }
}

proc budget_begin {scenes} {
  global budget_scenes budget_references
  if {[info commands ::clock_arrival::sinks] eq ""} {
    source $::env(SDC_HELPER_DIR)/sdc.tcl
  }
  set budget_scenes $scenes
  set budget_references {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::budget_original_$command
    interp alias {} ::$command {} budget_delay $command
  }
}

proc budget_end {} {
  foreach command {set_input_delay set_output_delay} {
    interp alias {} ::$command {}
    rename ::budget_original_$command ::$command
  }
}
