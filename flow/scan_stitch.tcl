set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the cell that roots a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
    }]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return [$inst getName]
    }
  }
  error "scan: clock of [[$iterm getInst] getName] not traced"
}

# a latch open on the low phase of the launching clock holds the shifted bit
# across a change of clock tree
proc lockup_latch {source clock_net location} {
  global block lockup_latch latch_count
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$latch_count]
  set net [odb::dbNet_create $block scan_lockup_${latch_count}_q]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  incr latch_count
  return $net
}

# a point as {along across}: along the scan bands, and across them
proc band_position {x y} {
  global scan_bands
  expr {$scan_bands eq "columns" ? [list $y $x] : [list $x $y]}
}

proc port_position {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  band_position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# flops band by band, moving away from a reference across the bands, or with
# approach set, towards it. each band runs the other way from the one before, and
# forward is the direction of the first band, or with finish set, of the last
proc band_order {members reference approach forward {finish 0}} {
  global band
  set bands {}
  foreach member $members {
    dict lappend bands [expr {[lindex $member 3] / $band}] $member
  }
  set keys [lsort -real -index 1 [lmap key [dict keys $bands] {
    list $key [expr {abs(($key + 0.5) * $band - $reference)}]
  }]]
  set keys [lmap key $keys {lindex $key 0}]
  if {$approach} {
    set keys [lreverse $keys]
  }
  if {$finish} {
    set forward [expr {$forward ^ (([llength $keys] - 1) % 2)}]
  }
  set ordered {}
  foreach key $keys {
    set row [lsort -integer -index 2 [dict get $bands $key]]
    lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# flops of every clock root, as {root flop along across}
set band [expr {round($scan_band_width * $dbu)}]
set flops {}
set domain_sizes {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lappend flops [list $root $inst {*}[band_position {*}[$inst getLocation]]]
  dict incr domain_sizes $root
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]

# each chain takes an equal share of the flops in order along the bands, so that
# chains and the blocks that close them follow each other across the level
set flop_count [llength $flops]
set flops [lsort -integer -index 2 $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
set latch_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set main [lmap member $members {expr {[lindex $member 0] eq $main_domain ? $member : [continue]}}]
  set others [lmap member $members {expr {[lindex $member 0] ne $main_domain ? $member : [continue]}}]
  set centre [mean [lmap member $members {lindex $member 3}]]
  lassign [port_position "$scan_in_port\[$chain\]"] entry_along entry_across
  set hard_block ""
  if {[info procs chain_block] ne ""} {
    lassign [chain_block $chain] block_name scan_in_pin scan_out_pin
    set hard_block [$block findInst $block_name]
    lassign [[$hard_block findITerm $scan_in_pin] getAvgXY] found x y
    lassign [band_position $x $y] exit_along exit_across
  } else {
    lassign [port_position "$scan_out_port\[$chain\]"] exit_along exit_across
  }

  # a chain that returns to the edge it entered from runs out on one half of its
  # main clock's flops and back on the other, with the other clocks at the turn.
  # any other chain closes in on its exit from the farthest band. either way it
  # ends on the main clock, beside its exit
  if {$hard_block eq "" && ($entry_across > $centre) == ($exit_across > $centre)} {
    set main [lsort -integer -index 2 $main]
    set half [expr {[llength $main] / 2}]
    set legs [list [lrange $main 0 [expr {$half - 1}]] [lrange $main $half end]]
    if {$exit_along < [lindex $main $half 2]} {
      set legs [lreverse $legs]
    }
    lassign $legs out back
    set ordered [concat \
      [band_order $out $entry_across 0 [expr {$entry_along < [mean [lmap member $out {lindex $member 2}]]}]] \
      [band_order $others $entry_across 0 1] \
      [band_order $back $exit_across 1 [expr {$exit_along > [mean [lmap member $back {lindex $member 2}]]}] 1]]
  } else {
    set ordered [concat \
      [band_order $others $exit_across 1 [expr {$entry_along < [mean [lmap member $others {lindex $member 2}]]}]] \
      [band_order $main $exit_across 1 [expr {$exit_along > [mean [lmap member $main {lindex $member 2}]]}] 1]]
  }

  # a chain never ends on the first stage of a synchronizer
  set last [lindex $ordered end 1]
  if {[string match $sync_first_stage [$last getName]] && [llength $ordered] > 1} {
    set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
  }

  set source [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set previous_domain ""
  foreach member $ordered {
    lassign $member domain flop
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      lassign [$previous_flop getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set source [lockup_latch $source [[$previous_flop findITerm CLK] getNet] \
        [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $source
    }
    set previous_domain $domain
    set previous_flop $flop
  }

  # the latch into a block stands at the block's pin, because it passes the bit
  # on the falling edge and leaves only half a cycle for the wire beyond it
  if {$hard_block ne ""} {
    set block_in [$hard_block findITerm $scan_in_pin]
    lassign [$block_in getAvgXY] found x y
    set source [lockup_latch $source [[$previous_flop findITerm CLK] getNet] [list [expr {round($x)}] [expr {round($y)}]]]
    $block_in disconnect
    $block_in connect $source
    set block_out [$hard_block findITerm $scan_out_pin]
    set source [$block_out getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "${block_name}_$scan_out_pin"]
      $block_out connect $source
    }
  }

  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  $port disconnect
  $port connect $source
  puts "scan: chain $chain holds [llength $ordered] flops"
}

# tie cells, and the buffers that synthesis put between them and the scan
# outputs, left without loads. A dangling net keeps its port's name and would
# join the port again when the DEF is read.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $tie_cell_pattern $master] && ![string match BUF* $master]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
global_connect
puts "scan: $flop_count flops in $scan_chains chains, $latch_count lockup latches, [dict size $domain_sizes] clock roots"
