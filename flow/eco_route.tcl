source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/platform.tcl
set_thread_count $::env(THREADS)

# The router also rips up and moves wires of nets next to the ones that it
# routes, clock trunks included. In this scratch session every other net is
# turned into special wiring, which it leaves alone, and the wires of the
# changed nets are then spliced into the patched DEF. The session reads the
# DEF, because the router crashes on nets made special after a database is read.
read_def $::env(BUILD_DIR)/9_1_patch.def
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set handle [open $::env(BUILD_DIR)/9_1_patch_nets.txt]
set changed {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

# held nets: each wire shape and via becomes a special shape
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# a held net that the new wires cannot pass, or whose wire runs against a new
# cell's pin, is let go and routed again, a few rounds at most
proc blocking_nets {report changed} {
  set found {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.*)$} $source -> name] && ![dict exists $changed $name]} {
        dict set found $name 1
      }
    }
  }
  close $handle
  dict keys $found
}

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# held nets with shapes in the low layers at the places that the router could
# not close, where new pins need the tracks
proc crowding_nets {report changed margin} {
  global block
  set dbu [$block getDefUnits]
  set windows {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend windows [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        expr {round($value * $dbu)}
      }]
    }
  }
  close $handle
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > 3} {
          continue
        }
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict set found [$net getName] 1
          }
        }
      }
    }
  }
  dict keys $found
}

set guides_current 0
for {set round 1} {1} {incr round} {
  if {!$guides_current} {
    global_route -verbose
    set guides_current 1
  }
  # a further call goes on from the wires of the last one
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set violations [violation_count $reports/eco_route_drc.rpt]
  if {$violations == 0} {
    break
  }
  if {$round == 5} {
    error "eco: $violations routing violations left after $round rounds, see $reports/eco_route_drc.rpt"
  }
  set blocking [blocking_nets $reports/eco_route_drc.rpt $changed]
  if {[llength $blocking] == 0 && $round > 1} {
    set blocking [crowding_nets $reports/eco_route_drc.rpt $changed 0.3]
  }
  foreach name $blocking {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "eco: $name stands in the way of the new wires and cannot be routed again"
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set changed $name 1
    set guides_current 0
  }
  puts "eco: round $round left $violations violations, [llength $blocking] held nets let go: [join $blocking {, }]"
}

set handle [open $::env(BUILD_DIR)/9_2_route_nets.txt w]
puts $handle [join [dict keys $changed] \n]
close $handle
write_def $::env(BUILD_DIR)/9_2_scratch.def
