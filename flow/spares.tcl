# spare cells in clusters on a grid over the rows, held FIRM so that detailed
# placement moves the design's cells around them

# kind, master, count and the tie of every input; flops go in the lower row
set spare_kinds {
  {flop  SDFHx1_ASAP7_75t_R  2 low  lower}
  {tielo TIELOx1_ASAP7_75t_R 1 -    lower}
  {tiehi TIEHIx1_ASAP7_75t_R 1 -    lower}
  {inv   INVx1_ASAP7_75t_R   2 low  lower}
  {nand2 NAND2x1_ASAP7_75t_R 2 high upper}
  {nor2  NOR2x1_ASAP7_75t_R  2 low  upper}
  {aoi22 AOI22x1_ASAP7_75t_R 1 high upper}
  {oai22 OAI22x1_ASAP7_75t_R 1 high upper}
  {xor2  XOR2x1_ASAP7_75t_R  1 high upper}
  {buf   BUFx8_ASAP7_75t_R   1 low  upper}
  {hold  HB1xp67_ASAP7_75t_R 1 low  upper}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# free stretches of a row after taking out the intervals in used
proc free_stretches {segments used} {
  set free {}
  foreach segment $segments {
    lassign $segment x0 x1
    set cuts [lsort -integer -index 0 [lmap interval $used {
      expr {[overlaps {*}$interval $x0 $x1] ? $interval : [continue]}
    }]]
    set start $x0
    foreach cut $cuts {
      lassign $cut c0 c1
      if {$c0 > $start} {
        lappend free [list $start $c0]
      }
      set start [expr {max($start, $c1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}

proc intersect_stretches {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x0 < $x1} {
        lappend both [list $x0 $x1]
      }
    }
  }
  return $both
}

# rows by height: segments {x0 x1}, orientation and site grid origin
set site_width 0
set row_height 0
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_segments $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_origin [$core xMin]

# taps, end caps and other fixed cells, fences and blockages
set row_used {}
proc mark_used {x0 y0 x1 y1} {
  global row_used row_segments row_height core
  set first [expr {int(floor(($y0 - [$core yMin]) / double($row_height)))}]
  set last [expr {int(ceil(($y1 - [$core yMin]) / double($row_height))) - 1}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $row_height}]
    if {[dict exists $row_segments $y]} {
      dict lappend row_used $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the cluster's footprint: two rows as wide as the wider of its two rows
set widths {lower 0 upper 0}
foreach kind $spare_kinds {
  lassign $kind name master_name count tie row
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  dict set masters $name $master
  dict incr widths $row [expr {$count * [$master getWidth]}]
}
set footprint [expr {max([dict get $widths lower], [dict get $widths upper])}]
set footprint [expr {int(ceil($footprint / double($site_width))) * $site_width}]

# the legal footprint nearest a grid point, on two adjacent rows, or none
# within the search distance
proc footprint_near {x y search} {
  global row_segments row_used row_height footprint site_width row_origin
  set best ""
  set best_distance $search
  foreach lower [lsort -integer [dict keys $row_segments]] {
    set upper [expr {$lower + $row_height}]
    if {![dict exists $row_segments $upper]} {
      continue
    }
    set centre_y $upper
    if {abs($centre_y - $y) >= $best_distance} {
      continue
    }
    set stretches {}
    foreach height [list $lower $upper] {
      set used [expr {[dict exists $row_used $height] ? [dict get $row_used $height] : {}}]
      set free [free_stretches [dict get $row_segments $height] $used]
      set stretches [expr {$height == $lower ? $free : [intersect_stretches $stretches $free]}]
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1
      set first [expr {$row_origin + int(ceil(($x0 - $row_origin) / double($site_width))) * $site_width}]
      set last [expr {$row_origin + int(floor(($x1 - $footprint - $row_origin) / double($site_width))) * $site_width}]
      if {$last < $first} {
        continue
      }
      set left [expr {$row_origin + round(($x - $footprint / 2.0 - $row_origin) / double($site_width)) * $site_width}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {hypot($left + $footprint / 2.0 - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $lower]
      }
    }
  }
  return $best
}

# grid points of each region, as shares of the core
set points {}
foreach region $spare_regions {
  lassign $region name share_x0 share_y0 share_x1 share_y1 columns rows
  set x0 [expr {[$core xMin] + $share_x0 * [$core dx]}]
  set x1 [expr {[$core xMin] + $share_x1 * [$core dx]}]
  set y0 [expr {[$core yMin] + $share_y0 * [$core dy]}]
  set y1 [expr {[$core yMin] + $share_y1 * [$core dy]}]
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}] \
        [expr {max($pitch_x, $pitch_y) / 2.0}]]
    }
  }
}

# clusters
set clusters {}
set dropped {}
foreach point $points {
  lassign $point region x y search
  set place [footprint_near $x $y $search]
  if {$place eq ""} {
    lappend dropped [format "%s (%.1f, %.1f)" $region [microns $x] [microns $y]]
    continue
  }
  lassign $place left lower
  set index [format %02d [llength $clusters]]
  set upper [expr {$lower + $row_height}]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  set ties [dict create low $low high $high]
  set cursor [dict create lower $left upper $left]
  foreach kind $spare_kinds {
    lassign $kind name master_name count tie row
    set master [dict get $masters $name]
    set height [expr {$row eq "lower" ? $lower : $upper}]
    for {set copy 0} {$copy < $count} {incr copy} {
      set instance_name [expr {$count > 1 ? "spare_${index}_${name}_$copy" : "spare_${index}_$name"}]
      set inst [odb::dbInst_create $block $master $instance_name]
      $inst setOrient [dict get $row_orient $height]
      $inst setLocation [dict get $cursor $row] $height
      $inst setPlacementStatus FIRM
      dict incr cursor $row [$master getWidth]
      if {$name eq "tielo"} {
        [$inst findITerm L] connect $low
      } elseif {$name eq "tiehi"} {
        [$inst findITerm H] connect $high
      }
      if {$tie ne "-"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      if {$name ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  dict lappend row_used $lower [list $left [expr {$left + $footprint}]]
  dict lappend row_used $upper [list $left [expr {$left + $footprint}]]
  lappend clusters [list $index $region [expr {$left + $footprint / 2.0}] [expr {double($upper)}]]
}
global_connect

set spare_cells [expr {[llength $clusters] * [tcl::mathop::+ {*}[lmap kind $spare_kinds {lindex $kind 2}]]}]
foreach region $spare_regions {
  set name [lindex $region 0]
  puts [format "spares: %d clusters in %s" [llength [lsearch -all -index 1 $clusters $name]] $name]
}
foreach point $dropped {
  puts "spares: no room near $point"
}
puts [format "spares: %d clusters, %d cells" [llength $clusters] $spare_cells]

# every standard cell of the design against the nearest cluster centre, once
# the cells are legal
proc spare_reach_check {} {
  global clusters spare_reach spare_cells
  set block [ord::get_db_block]
  set farthest 0.0
  set farthest_cell ""
  set design_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
        || [string match spare_* [$inst getName]]} {
      continue
    }
    incr design_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach cluster $clusters {
      set nearest [expr {min($nearest, hypot($x - [lindex $cluster 2], $y - [lindex $cluster 3]))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  puts [format "spares: %d cells, %.2f%% of %d design cells; farthest cell %.1f um from a cluster (%s)" \
    $spare_cells [expr {100.0 * $spare_cells / $design_cells}] $design_cells [microns $farthest] $farthest_cell]
  if {[microns $farthest] > $spare_reach} {
    error [format "spares: %s is %.1f um from the nearest cluster, more than %.1f um" $farthest_cell [microns $farthest] $spare_reach]
  }
}
