source $::env(SETTINGS)
source flow/platform.tcl
source flow/query.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/5_place.odb

set results {}
proc judge {item failures} {
  global results
  if {[llength $failures] == 0} {
    lappend results "PASS $item"
  } else {
    lappend results "FAIL $item: [llength $failures], such as [lrange $failures 0 4]"
  }
}

# every pattern of the constraints finds something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc $command {args} [string map [list @ $command] {
    set result [::sta::@ {*}$args]
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" in $options} {
      return $result
    }
    if {[llength $patterns] == 0 && [llength $result] == 0} {
      lappend ::unmatched "@ $args"
    }
    foreach pattern $patterns {
      if {[llength [::sta::@ {*}$options -quiet $pattern]] == 0} {
        lappend ::unmatched "@ $pattern"
      }
    }
    return $result
  }]
}
source flow/timing.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  namespace import -force ::sta::$command
}
judge "constraints match" $unmatched

# every endpoint is timed, by a clock or at least by a set_max_delay bound. Spare
# flops have no clock, so their pins are passed over
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name] || [string match spare_* $name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
judge "constrained endpoints" $unconstrained

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# macros fixed, inside the core, apart and on the grid, and none with its pins against the core edge
set grid [expr {round($manufacturing_grid * $dbu)}]
set near [expr {round(0.1 * $dbu)}]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name off the grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {([$box xMin] == [$core xMin] && $x - [$box xMin] < $near) || ([$box xMax] == [$core xMax] && [$box xMax] - $x < $near)
        || ([$box yMin] == [$core yMin] && $y - [$box yMin] < $near) || ([$box yMax] == [$core yMax] && [$box yMax] - $y < $near)} {
      lappend macro_faults "$name has pins on the core edge"
      break
    }
  }
}
judge "macros legal" $macro_faults

# rows beside macros long enough for taps
set short_rows {}
set shortest [expr {round(14.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $shortest} {
    lappend short_rows [$row getName]
  }
}
judge "rows of 14 um or more" $short_rows

# cells legal
set illegal [catch {check_placement} message]
judge "cells legal" [expr {$illegal ? [list $message] : {}}]

# supplies
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend unpowered "$net grid"
  }
}
judge "supplies connected" $unpowered

# pins on their edges, spans and layers
set die [$block getDieArea]
set misplaced {}
foreach entry [pin_sides] {
  lassign $entry side patterns from to
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    }
    set along [microns [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]]
    set in_span [expr {$from eq "" || ($along >= $from - 0.001 && $along <= $to + 0.001)}]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {!$on_edge || !$in_span || [$layer getName] ni [list $pin_hor_layer $pin_ver_layer]} {
      lappend misplaced [get_name $port]
    }
  }
}
judge "pins on their edges" $misplaced

# slvt share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    incr slvt [string match *_SL [[$inst getMaster] getName]]
  }
}
set share [expr {100.0 * $slvt / $cells}]
judge [format "slvt share %.1f%% of at most %.0f%%" $share $slvt_limit_pct] \
  [expr {$share > $slvt_limit_pct ? [list $share] : {}}]

set handle [open $::env(BUILD_DIR)/reports/check_place.txt w]
puts $handle [join $results \n]
close $handle
if {[lsearch -glob $results FAIL*] >= 0} {
  puts [join $results \n]
  exit 1
}
