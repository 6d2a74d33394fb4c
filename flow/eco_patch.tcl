source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(ECO_BASE)/8_finish.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
source $::env(ECO_CONES)

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

# every cell as it stands in the released layout
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the layout keeps the brackets of names escaped, as the netlist reader left them
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

# new registers, each the scan twin of its flop
set added {}
foreach register $eco_registers {
  lassign $register name master source output
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "eco: no scan twin of $master for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
  dict set registers $name $inst
  dict set added [$inst getName] $inst
}

# nets of the new netlist as nets of the layout. boundary nets are the released
# registers', macros' and ports' own, the others are made new
set nets {}
foreach entry $eco_boundary {
  lassign $entry net kind owner pin
  switch $kind {
    port {
      # behind the port's own buffer, where it has one, so that the port's load stays
      set found [[$block findBTerm $owner] getNet]
      set loads [lmap iterm [$found getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set found [$iterm getNet]
          }
        }
      }
    }
    pin {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "eco: no instance $owner in the released layout"
      }
      set found [[$inst findITerm $pin] getNet]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block eco_$net]
        [$inst findITerm $pin] connect $found
      }
    }
    new {
      set found [odb::dbNet_create $block eco_$net]
      [[dict get $registers $owner] findITerm $pin] connect $found
    }
  }
  dict set nets $net $found
}
foreach register $eco_registers {
  lassign $register name master source output
  if {$output ne "" && ![dict exists $nets $output]} {
    set net [odb::dbNet_create $block eco_$output]
    [[dict get $registers $name] findITerm QN] connect $net
    dict set nets $output $net
  }
}

proc layout_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block eco_$name]
  }
  dict get $nets $name
}

# the cones' gates
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name eco_$name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  dict set added [$inst getName] $inst
}

# the changed and new registers take their next state from the cones
set released_drivers {}
foreach sink $eco_sinks {
  lassign $sink owner pin net source
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    error "eco: no register $owner for $source"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released_drivers $old
    $iterm disconnect
  }
  $iterm connect [layout_net $net]
}

# gates whose loads are all gone, back through their inputs
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set removed_nets {}
set pending [lmap net $released_drivers {$net getName}]
set touched_names $pending
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0 || ![signal_net $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && [net_loads $other] > 0} {
        set used 1
      }
      if {[$iterm isInputSignal] && [signal_net $other]} {
        lappend inputs [$other getName]
      }
    }
    if {$used} {
      continue
    }
    lappend pending {*}$inputs
    lappend touched_names {*}$inputs
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [dict size $added] cells added, [llength $removed] cells swept"

# each new cell starts at the mean of the cells that it connects to, and the
# new cells settle among themselves over a few rounds
set neighbours {}
foreach {name inst} $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    set pins [$net getITerms]
    # a wide net says little about where the cell belongs
    if {[llength $pins] > 24} {
      continue
    }
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $name $others
}
set positions {}
foreach {name inst} $added {
  set xs {}
  set ys {}
  foreach other [dict get $neighbours $name] {
    if {![dict exists $added [$other getName]]} {
      lassign [location_of $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    set die [$block getCoreArea]
    lappend xs [expr {([$die xMin] + [$die xMax]) / 2}]
    lappend ys [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  dict set positions $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  foreach {name inst} $added {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $name] {
      set other_name [$other getName]
      if {[dict exists $positions $other_name]} {
        lassign [dict get $positions $other_name] x y
      } else {
        lassign [location_of $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      dict set next $name [dict get $positions $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set positions $next
}

# new flops: clock from the leaf net of the nearest flop on the same clock, and
# into the scan chain right behind it, where that flop drives the next scan input
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set scan_inserted {}
set leaf_loads {}
foreach register $eco_registers {
  lassign $register name master source output clock
  set peers [dict get $eco_clock_peers $clock]
  set inst [dict get $registers $name]
  lassign [dict get $positions [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach peer $peers {
    set candidate [$block findInst $peer]
    if {$candidate eq "NULL" || [$candidate findITerm SI] eq "NULL"} {
      continue
    }
    set chain_net [[$candidate findITerm QN] getNet]
    if {$chain_net eq "NULL" || [scan_successor $chain_net] eq ""} {
      continue
    }
    lassign [location_of $candidate] px py
    # each flop that a leaf net already took counts as 2 um further, to spread the load
    set leaf [[[$candidate findITerm CLK] getNet] getName]
    set taken [expr {[dict exists $leaf_loads $leaf] ? [dict get $leaf_loads $leaf] : 0}]
    set distance [expr {abs($px - $x) + abs($py - $y) + 2 * $taken * [$block getDefUnits]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop on the clock of $name to take its clock and scan chain from"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict incr leaf_loads [[[$best findITerm CLK] getNet] getName]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm QN] getNet]
  set next [scan_successor $chain_net]
  $next disconnect
  [$inst findITerm SI] connect $chain_net
  $next connect [[$inst findITerm QN] getNet]
  lappend scan_inserted [list $name [$best getName] [[$next getInst] getName]]
  puts "eco: $name clocked by [[[$best findITerm CLK] getNet] getName], scan after [$best getName]"
}

# room for the new cells: fill cells under and beside each target are taken out
set fill_removed {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {name inst} $added {
  lassign [dict get $positions $name] x y
  set width [[$inst getMaster] getWidth]
  set x0 [expr {$x - 3 * $width - 4 * $site_width}]
  set x1 [expr {$x + 3 * $width + 4 * $site_width}]
  set y0 [expr {$y - 1.5 * $row_height}]
  set y1 [expr {$y + 1.5 * $row_height}]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
  dict set fill_windows $name [list $x0 $y0 $x1 $y1]
}
foreach fill [$block getInsts] {
  if {![[$fill getMaster] isFiller]} {
    continue
  }
  lassign [location_of $fill] fx fy
  foreach {name window} $fill_windows {
    lassign $window x0 y0 x1 y1
    if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
      dict set fill_removed [$fill getName] [list [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
      odb::dbInst_destroy $fill
      break
    }
  }
}

# only the new cells move while the rows are legalized
set unchanged {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# fill cells that no new cell took come back as they were, the rest of the gaps
# get new ones
set restored 0
foreach {name fill} $fill_removed {
  lassign $fill master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set clear 1
  foreach {added_name cell} $added {
    set other [$cell getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    odb::dbInst_destroy $inst
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# what changed, for the routing stage and the record
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_cells $name
  }
}
set gone {}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
# nets whose pins changed: those of the new cells, and those that lost a load
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_names [$net getName]
    }
  }
}
set touched_nets {}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched_nets $name
  }
}
set handle [open $::env(BUILD_DIR)/9_1_patch_nets.txt w]
puts $handle [join $touched_nets \n]
close $handle

set handle [open $reports/eco_patch.txt w]
puts $handle "registers added: [llength $eco_registers]"
puts $handle "gates added: [llength $eco_gates]"
puts $handle "cells swept: [llength $removed]"
puts $handle "fill cells taken out: [expr {[dict size $fill_removed] - $restored}]"
puts $handle "cells new or changed: [llength $changed_cells]"
puts $handle "cells gone: [llength $gone]"
puts $handle "nets to route: [llength $touched_nets]"
foreach insertion $scan_inserted {
  puts $handle "scan: [lindex $insertion 0] between [lindex $insertion 1] and [lindex $insertion 2]"
}
foreach name $removed {
  puts $handle "swept: $name"
}
foreach name $removed_nets {
  puts $handle "net swept: $name"
}
close $handle
puts "eco: [llength $changed_cells] cells new or changed, [llength $gone] gone, [expr {[dict size $fill_removed] - $restored}] fill cells taken"

# the changed nets lose their wires here, so that the router's session sees
# only the wires that stay
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(BUILD_DIR)/9_1_patch.odb
write_def $::env(BUILD_DIR)/9_1_patch.def
