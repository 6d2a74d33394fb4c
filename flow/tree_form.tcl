namespace eval tree_form {
  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }

  variable table [setting TREE_FORM_TABLE ""]
  variable clocks [setting TREE_FORM_CLOCKS core_clk]
  variable register [setting TREE_FORM_MOVE ""]
  variable sites [setting TREE_FORM_SITES 2]
  variable placement unmoved
  variable placed 0
  variable built 0
  variable others_moved 0
  variable displacement 0.0
  variable shift -
  variable tree_cells

  if {$table eq ""} {
    error "tree form: TREE_FORM_TABLE names no table"
  }
  if {![string is integer -strict $sites]} {
    error "tree form: TREE_FORM_SITES is not a whole number of sites ($sites)"
  }
  if {$register ne ""} {
    set placement [format "%s %+d" $register $sites]
  }
  set placement [setting TREE_FORM_PLACEMENT $placement]
}

# move a register along its row by a number of sites (east if positive) and
# legalize, noting every other cell that legalizing moves
proc tree_form::move_register {name sites} {
  variable others_moved
  variable displacement
  variable shift
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "tree form: register $name matches [llength $found] cells"
  }
  set register [lindex $found 0]
  if {[[$register getMaster] isBlock] || [$register getPlacementStatus] ne "PLACED"} {
    error "tree form: [$register getName] is not a placed cell ([$register getPlacementStatus])"
  }

  lassign [$register getLocation] x y
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[lindex [$row getOrigin] 1] == $y && $x >= [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      break
    }
  }
  if {$site_width == 0} {
    error "tree form: no row under [$register getName]"
  }

  set cells [$block getInsts]
  set before [lmap inst $cells {$inst getLocation}]
  $register setLocation [expr {$x + $sites * $site_width}] $y
  detailed_placement

  set largest 0
  foreach inst $cells place $before {
    if {$inst eq $register} {
      continue
    }
    lassign $place old_x old_y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
    if {$distance > 0} {
      incr others_moved
      set largest [expr {max($largest, $distance)}]
    }
  }
  set displacement [microns $largest]
  lassign [$register getLocation] new_x new_y
  set shift [format "%+.3f,%+.3f" [microns [expr {$new_x - $x}]] [microns [expr {$new_y - $y}]]]
  puts [format "tree form: %s moved from (%.3f %.3f) to (%.3f %.3f) um; %d other cells moved, at most %.3f um" \
    [$register getName] [microns $x] [microns $y] [microns $new_x] [microns $new_y] $others_moved $displacement]
  if {$new_x == $x && $new_y == $y} {
    error "tree form: legalizing put [$register getName] back where it was, so the placement is not moved"
  }
}

proc tree_form::instance_names {} {
  lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}

proc tree_form::late_arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# cells from the clock's port to a sink, in order, along the path of the
# clock's rising edge; empty when the clock does not reach the pin
proc tree_form::path_cells {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set sink [get_full_name [$pin instance]]
    set cells {}
    foreach step [$path pins] {
      if {[$step is_top_level_port]} {
        continue
      }
      set cell [get_full_name [$step instance]]
      if {$cell ne $sink && [lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
    return [lreverse $cells]
  }
  return {}
}

proc tree_form::range {values} {
  if {[llength $values] == 0} {
    return -
  }
  set sorted [lsort -integer $values]
  return "[lindex $sorted 0]-[lindex $sorted end]"
}

# how many sinks lie at each depth, shallowest first (11:1650 12:44)
proc tree_form::counts {values} {
  if {[llength $values] == 0} {
    return -
  }
  foreach value $values {
    dict incr count $value
  }
  join [lmap value [lsort -integer [dict keys $count]] {expr {"$value:[dict get $count $value]"}}]
}

proc tree_form::spread {values} {
  if {[llength $values] == 0} {
    return {- - -}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [format %.1f [expr {$total / [llength $values]}]] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]
}

# one row of the table for a clock: the tree's root, its size, and the depth
# and late arrival at SS of the hardened blocks' pins and the flops
proc tree_form::clock_row {clock} {
  variable tree_cells
  variable placement
  variable others_moved
  variable displacement
  variable shift
  set blocks [split $::env(BLACK_BOXES)]
  set depth {block {} flop {}}
  set arrival {block {} flop {}}
  set roots {}
  set tree {}
  set lost 0

  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $blocks} {
      set group block
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set group memory
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1 && direction==output"]] > 0} {
      set group gate
    } else {
      set group flop
    }
    set cells [path_cells $pin $clock]
    if {[llength $cells] == 0} {
      incr lost
      continue
    }
    set root ""
    foreach name $cells {
      if {[info exists tree_cells($name)]} {
        if {$root eq ""} {
          set root $name
        }
        dict set tree $name 1
      }
    }
    dict set roots [expr {$root eq "" ? "none" : $root}] 1
    if {$group ni {block flop}} {
      continue
    }
    set late [late_arrival $pin $clock]
    if {$late eq ""} {
      incr lost
      continue
    }
    dict lappend depth $group [llength $cells]
    dict lappend arrival $group $late
  }
  if {$lost > 0} {
    error "tree form: $clock reaches $lost of its register pins by no path of its rising edge at SS"
  }
  if {[llength [dict get $depth flop]] == 0} {
    error "tree form: $clock has no flops"
  }

  set root_cells {}
  set root_fanouts {}
  foreach root [dict keys $roots] {
    if {$root eq "none"} {
      lappend root_cells none
      lappend root_fanouts 0
      continue
    }
    lappend root_cells [get_property [get_cells $root] ref_name]
    set output [get_pins -of_objects [get_cells $root] -filter "direction==output"]
    lappend root_fanouts [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
  }

  concat [list $::env(LEVEL) $placement $clock [join $root_cells |] [join $root_fanouts |] [dict size $tree]] \
    [llength [dict get $depth block]] [range [dict get $depth block]] [spread [dict get $arrival block]] \
    [llength [dict get $depth flop]] [range [dict get $depth flop]] [spread [dict get $arrival flop]] \
    [list $shift $others_moved [format %.3f $displacement] [counts [dict get $depth flop]]]
}

proc tree_form::write_table {} {
  variable table
  variable clocks
  estimate_parasitics -placement
  sta::find_timing
  set rows [lmap clock $clocks {clock_row $clock}]
  set handle [open $table.new w]
  puts $handle [join {level placement clock root_cell root_fanout tree_cells blocks block_cells block_mean_ps
    block_min_ps block_max_ps flops flop_cells flop_mean_ps flop_min_ps flop_max_ps register_move_um
    other_cells_moved other_largest_move_um flop_depths} \t]
  foreach row $rows {
    puts $handle [join $row \t]
    puts "tree form: [join $row { }]"
  }
  close $handle
  file rename -force $table.new $table
}

# The tree step is flow/cts.tcl as it stands. Its read of the placement is
# followed by the move, the tree builder's cells are noted as it adds them, and
# the step is stopped where it turns to the clock balance, which comes after the
# tree, the far sinks' buffer and the root pads.
rename read_db tree_form_read_db
proc read_db {args} {
  tree_form_read_db {*}$args
  if {$tree_form::register ne ""} {
    tree_form::move_register $tree_form::register $tree_form::sites
  }
  set tree_form::placed 1
}

rename clock_tree_synthesis tree_form_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  set before [tree_form::instance_names]
  tree_form_clock_tree_synthesis {*}$args
  foreach name $before {
    set known($name) 1
  }
  foreach name [tree_form::instance_names] {
    if {![info exists known($name)]} {
      set tree_form::tree_cells($name) 1
    }
  }
  set tree_form::built 1
}

rename source tree_form_source
proc source {args} {
  if {[file normalize [lindex $args end]] ne [file normalize flow/clock_balance.tcl]} {
    return [uplevel 1 [list tree_form_source {*}$args]]
  }
  if {!$tree_form::placed || !$tree_form::built} {
    error "tree form: the tree step reached the clock balance without reading the placement or building the tree"
  }
  tree_form::write_table
  exit
}

tree_form_source flow/cts.tcl
error "tree form: flow/cts.tcl ran to its end without sourcing flow/clock_balance.tcl"
