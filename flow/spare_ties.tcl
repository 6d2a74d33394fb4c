# spare tie nets, by name and by what the spare tie cells drive
proc spare_tie_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# a via's two metal layers and its cut, the cut at the level of the upper one
proc add_via_layers {found_name via} {
  upvar $found_name found
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    dict set found [$layer getName] [$layer getRoutingLevel]
  }
  dict set found [[[$via getBottomLayer] getUpperLayer] getName] [[$via getTopLayer] getRoutingLevel]
}

# layers of a net's wires and vias, special wiring included, each with the
# routing level that it reaches
proc net_wire_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        add_via_layers found [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      } else {
        dict set found [[$shape getTechLayer] getName] [[$shape getTechLayer] getRoutingLevel]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        add_via_layers found [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      } else {
        dict set found [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  return $found
}

# layers of a net above top, wires and vias
proc wire_layers_above {net top} {
  set level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set above {}
  dict for {name reach} [net_wire_layers $net] {
    if {$reach > $level} {
      lappend above $name
    }
  }
  return [lsort $above]
}

# The tie nets are routed alone, up to top, before every other signal net. The
# other nets are marked special for that pass, since the router leaves special
# nets as they are, and they then route around the tie wires. In one pass with
# all nets, the router took every tie-low net of the lane over its cluster's
# flops on M4, where a change in M1 to M3 alone can't cut it.
proc route_spare_ties {top} {
  global signal_layers clock_layers
  set block [ord::get_db_block]
  set ties {}
  foreach net [spare_tie_nets] {
    dict set ties [$net getName] $net
  }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $ties [$net getName]]} {
      lappend others $net
    }
  }

  foreach net $others {
    $net setSpecial
  }
  set status [catch {detailed_route -top_routing_layer $top -verbose 0} message]
  foreach net $others {
    $net clearSpecial
  }

  # the top layer stays set in the design and caps the clocks' layers too, so
  # the level's layer ranges are set again
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$status} {
    error "spare ties: $message"
  }
  spare_tie_check $top "spare ties"
  puts "spare ties: [dict size $ties] tie nets routed up to $top, ahead of [llength $others] other nets"
}

# every tie net stays on the layers up to top
proc spare_tie_check {top stage} {
  set faults {}
  foreach net [spare_tie_nets] {
    set above [wire_layers_above $net $top]
    if {[llength $above]} {
      lappend faults "[$net getName] on [join $above {, }]"
    }
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] spare tie nets wired above $top, such as [lindex $faults 0]"
  }
}
