source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/platform.tcl
set_thread_count $::env(THREADS)

# The router rips up and moves wires next to the ones that it routes, clock
# trunks included, and reads nets made special only from a DEF. In this
# scratch session every other net is made special, the new wires are routed
# on M2 and M3 alone, and scripts/eco_splice.py puts them into the patched DEF.
read_def $::env(BUILD_DIR)/9_1_spares.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal M2-M3 -clock M2-M3

set routed {}
set dropped {}
set tapped {}
set handle [open $::env(BUILD_DIR)/9_1_spares_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line kind name
  if {$kind eq "route"} {
    dict set routed $name 1
  } elseif {$kind eq "drop"} {
    dict set dropped $name 1
  } elseif {$kind eq "tap"} {
    dict set tapped $name [lrange $line 2 end]
  } else {
    error "eco: cannot read '$line'"
  }
}
close $handle

proc hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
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
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# a tapped net's nearest M2 or M3 wire to its new pins, as a box to route to
proc tap_box {net pins} {
  global tech
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set best {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3}} {
      continue
    }
    set near_x [expr {max([$shape xMin], min($x, [$shape xMax]))}]
    set near_y [expr {max([$shape yMin], min($y, [$shape yMax]))}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $near_x $near_y]
    }
  }
  if {$best eq {}} {
    error "eco: [$net getName] has no wire on M2 or M3 to tap"
  }
  lassign $best distance layer_name x0 y0 x1 y1 near_x near_y
  # a few tracks of the wire either way, so that the router finds access on it
  set layer [$tech findLayer $layer_name]
  set reach [expr {6 * [$layer getPitch]}]
  if {$layer_name eq "M2"} {
    return [list $layer_name [expr {max($x0, $near_x - $reach)}] $y0 [expr {min($x1, $near_x + $reach)}] $y1 $distance]
  }
  return [list $layer_name $x0 [expr {max($y0, $near_y - $reach)}] $x1 [expr {min($y1, $near_y + $reach)}] $distance]
}

# The branch to a tapped net is routed as a net of its own from a pin on the
# tapped net's wire, and joins it in the splice. Its overlap with the tapped
# net is the one violation that the scratch session may leave.
set taps {}
foreach name [dict keys $tapped] {
  set net [$block findNet $name]
  set pins {}
  foreach pin [dict get $tapped $name] {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      error "eco: $pin is not on $name"
    }
    lappend pins $iterm
  }
  lassign [tap_box $net $pins] layer_name x0 y0 x1 y1 distance
  set branch [odb::dbNet_create $block eco_branch_[dict size $taps]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set taps [$branch getName] $name
  puts [format "eco: %s tapped on %s at %.3f %.3f, %.3f um from its pins" $name $layer_name \
    [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] [expr {$distance / 1000.0}]]
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name] || [dict exists $taps $name]} {
    continue
  }
  hold $net
  incr held
}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco: $name cannot be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# a net left with one pin loses its wires
foreach name [dict keys $dropped] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: $name still joins pins"
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
puts "eco: $held nets held, [dict size $routed] routed again, [dict size $dropped] without wires, [dict size $taps] branches"

global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# what is left must be a branch against its own tapped net
set handle [open $reports/eco_route_drc.rpt]
set text [read $handle]
close $handle
set left 0
set expected 0
foreach {all type sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs:([^\n]*)} $text] {
  set names [lsort -unique [regexp -all -inline {net:\S+} $sources]]
  set names [lmap item $names {string range $item 4 end}]
  if {[llength $names] == 2 && [dict exists $taps [lindex $names 0]] && [dict get $taps [lindex $names 0]] eq [lindex $names 1]} {
    incr expected
  } elseif {[llength $names] == 2 && [dict exists $taps [lindex $names 1]] && [dict get $taps [lindex $names 1]] eq [lindex $names 0]} {
    incr expected
  } else {
    incr left
    puts "eco: violation $type between$sources"
  }
}
if {$left > 0} {
  error "eco: $left routing violations, see $reports/eco_route_drc.rpt"
}
puts "eco: routed with $expected overlaps of branches with their own nets and no other violation"

set handle [open $::env(BUILD_DIR)/9_2_route_nets.txt w]
foreach name [lsort [dict keys $routed]] {
  puts $handle "route $name"
}
foreach name [lsort [dict keys $dropped]] {
  puts $handle "drop $name"
}
foreach branch [lsort [dict keys $taps]] {
  puts $handle "branch $branch [dict get $taps $branch]"
}
close $handle
write_def $::env(BUILD_DIR)/9_2_scratch.def
