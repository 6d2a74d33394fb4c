# complete commands of an SDC file, with their first line
proc sdc_commands {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set commands {}
  set pending ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      set first $number
    }
    append pending $line \n
    if {![info complete $pending]} {
      continue
    }
    set command [string trim $pending]
    set pending ""
    if {$command ne "" && ![string match #* $command]} {
      lappend commands [list $first $command]
    }
  }
  if {[string trim $pending] ne ""} {
    error "[file tail $sdc]:$first is not a complete command"
  }
  return $commands
}

# The lane's exceptions are carried into every lane instance, its boundary
# (clocks, port delays, loads, global derates) is the top's to describe, the
# grade's values and the checks on them run again in the lane's scope, and a
# line of any other kind stops the run.
proc lane_commands {sdc} {
  set commands {}
  foreach entry [sdc_commands $sdc] {
    lassign $entry first command
    regexp {^\S+} $command name
    if {$name in $lane_scope::exceptions && ($name ne "set_timing_derate" || [regexp {[$\[]} $command])} {
      set kind exception
    } elseif {[regexp {^set \w+ \[get_(cells|pins|nets|ports|lib_cells|clocks)\s} $command]} {
      set kind query
    } elseif {[regexp {^set \w+ \[grade_value \w+\]$} $command]} {
      set kind value
    } elseif {[regexp {^if \{[^\n]*\} \{\s*error [^\n]*\s*\}$} $command]} {
      set kind guard
    } elseif {$name in $lane_scope::boundary || [regexp {^set \w+ \[at_mean_arrival\s} $command]} {
      set kind boundary
    } else {
      error "[file tail $sdc]:$first has no rule for the flat design: $name"
    }
    lappend commands [list $first $kind $command]
  }
  return $commands
}

# Every query and exception command of a lane line is run in this namespace.
# Alone (instance "") the queries are the timer's own; in the flat design they
# are scoped to one lane instance, a lane port becomes the instance's pin, and
# a lane clock becomes the clock that reaches the instance's clock pin.
namespace eval lane_scope {
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_clock_groups set_disable_timing set_timing_derate set_sense set_clock_sense set_data_check
    set_logic_zero set_logic_one set_logic_dc set_max_time_borrow group_path}
  variable boundary {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_input_delay set_output_delay set_load set_driving_cell set_input_transition
    set_timing_derate source}
  variable valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -group -name -comment -clock}
  variable instance ""
  variable apply 0
  variable clocks {}
  variable line 0
  variable found {}

  proc patterns {command arguments} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -quiet {}
        -filter {
          lappend options -filter [lindex $arguments [incr i]]
        }
        default {
          if {[string match -* $word]} {
            error "$command $word is not carried into a lane instance"
          }
          lappend patterns {*}$word
        }
      }
    }
    return [list $options $patterns]
  }

  # an exception whose objects match nothing would widen to every path
  proc matched {command arguments found} {
    variable instance
    if {![llength $found]} {
      error "lane line matches nothing in [expr {$instance eq "" ? "the lane" : $instance}]: $command $arguments"
    }
    return $found
  }

  proc scoped {command arguments} {
    variable instance
    if {$instance eq ""} {
      return [matched $command $arguments [::$command {*}$arguments]]
    }
    lassign [patterns $command $arguments] options patterns
    set found [::$command -quiet {*}$options [lmap pattern $patterns { string cat $instance / $pattern }]]
    return [matched $command $arguments $found]
  }

  proc get_cells {args} { scoped get_cells $args }
  proc get_pins {args} { scoped get_pins $args }
  proc get_nets {args} { scoped get_nets $args }

  proc get_lib_cells {args} {
    matched get_lib_cells $args [::get_lib_cells {*}$args]
  }

  proc get_ports {args} {
    variable instance
    if {$instance eq ""} {
      return [matched get_ports $args [::get_ports {*}$args]]
    }
    lassign [patterns get_ports $args] options patterns
    set found [::get_pins -quiet {*}$options [lmap pattern $patterns { string cat $instance / $pattern }]]
    foreach pin $found {
      if {![get_property $pin is_hierarchical]} {
        error "get_ports $args found [get_full_name $pin], which is no port of $instance"
      }
    }
    return [matched get_ports $args $found]
  }

  proc get_clocks {args} {
    variable instance
    variable clocks
    if {$instance eq ""} {
      return [matched get_clocks $args [::get_clocks {*}$args]]
    }
    lassign [patterns get_clocks $args] options patterns
    set names {}
    dict for {name flat} $clocks {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $flat
        }
      }
    }
    return [matched get_clocks $args [::get_clocks -quiet {*}$options [lsort -unique $names]]]
  }

  foreach command {all_inputs all_outputs all_registers all_clocks current_instance} {
    proc $command {args} "
      variable instance
      if {\$instance ne {}} {
        error {$command is not carried into a lane instance}
      }
      return \[::$command {*}\$args\]
    "
  }

  # lane names of the objects, as {kind name}
  proc keys {objects} {
    variable instance
    variable clocks
    set keys {}
    foreach object $objects {
      set type [sta::object_type $object]
      switch -- $type {
        Clock {
          set name [get_name $object]
          if {$instance ne ""} {
            set lane_names [lmap {lane_name flat} $clocks { if {$flat ne $name} continue; set lane_name }]
            set name [expr {[llength $lane_names] == 1 ? [lindex $lane_names 0] : "(flat) $name"}]
          }
          lappend keys [list clock $name]
        }
        LibertyCell {
          lappend keys [list lib_cell [get_full_name $object]]
        }
        Port {
          lappend keys [list port [get_full_name $object]]
        }
        Pin - Instance - Net {
          set name [get_full_name $object]
          set kind [dict get {Pin pin Instance cell Net net} $type]
          if {$instance ne ""} {
            if {![string match $instance/* $name]} {
              set name "(outside) $name"
            } else {
              set name [string range $name [string length $instance/] end]
              if {$type eq "Pin" && [get_property $object is_hierarchical] && [get_full_name [::get_cells -of_objects $object]] eq $instance} {
                set kind port
              }
            }
          }
          lappend keys [list $kind $name]
        }
        default {
          error "no lane name for a $type object"
        }
      }
    }
    return [lsort -unique $keys]
  }

  proc is_objects {word} {
    if {![llength $word]} {
      return 0
    }
    foreach element $word {
      if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $element]} {
        return 0
      }
    }
    return 1
  }

  proc hierarchical {objects} {
    set count 0
    foreach object $objects {
      if {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]} {
        incr count
      }
    }
    if {$count && $count != [llength $objects]} {
      error "a lane exception mixes lane ports and other objects in one list"
    }
    return [expr {$count > 0}]
  }

  # The objects of every list are recorded under their option. A lane port in
  # -from or -to is no start or end point in the flat design, so it is passed
  # as the first or last -through, which covers exactly the paths that start
  # or end at that port in the lane.
  proc carry {command arguments} {
    variable instance
    variable apply
    variable line
    variable found
    variable valued
    set kept {}
    set values {}
    set starts {}
    set throughs {}
    set ends {}
    set option objects
    foreach word $arguments {
      if {$option eq "objects" && [string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued} {
          set option $word
        } else {
          lappend kept $word
          lappend values [list value $word]
        }
        continue
      }
      if {[is_objects $word]} {
        dict lappend found $line [list $option [keys $word]]
        set port [expr {$instance ne "" && [hierarchical $word]}]
        if {$port && $option eq "-from"} {
          lappend starts -through $word
        } elseif {$port && $option eq "-to"} {
          lappend ends -through $word
        } elseif {$port && $option ni {-through objects}} {
          error "$command $option is not carried for a lane port"
        } elseif {$option eq "-through"} {
          lappend throughs -through $word
        } elseif {$option eq "objects"} {
          lappend kept $word
        } else {
          lappend kept $option $word
        }
      } elseif {$option eq "objects"} {
        lappend kept $word
        lappend values [list value $word]
      } else {
        lappend kept $option $word
        lappend values [list value $option] [list value $word]
      }
      set option objects
    }
    dict lappend found $line [list values $values]
    if {$apply} {
      ::$command {*}$kept {*}$starts {*}$throughs {*}$ends
    }
  }

  foreach command $exceptions {
    proc $command {args} "carry $command \$args"
  }

  # the lane's own lines run one level below, so that their variables stay apart
  namespace eval sdc {}
}

# runs the lane's exception and query lines in one scope and returns what each matched
proc run_lane_lines {commands instance clocks apply} {
  set lane_scope::instance $instance
  set lane_scope::clocks $clocks
  set lane_scope::apply $apply
  set lane_scope::found {}
  namespace delete lane_scope::sdc
  namespace eval lane_scope::sdc {
    namespace path ::lane_scope
  }
  foreach entry $commands {
    lassign $entry number kind command
    if {$kind eq "boundary"} {
      continue
    }
    set lane_scope::line $number
    if {[catch {namespace eval lane_scope::sdc $command} message]} {
      error "lane line $number: $message"
    }
  }
  return $lane_scope::found
}
