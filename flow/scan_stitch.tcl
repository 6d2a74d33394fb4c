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
  set net [odb::dbNet_create $block scan_lockup_$latch_count]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  incr latch_count
  return $net
}

# flops by clock root, then along bands that alternate in direction
set band [expr {round($scan_band_width * $dbu)}]
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$scan_bands eq "columns"} {
    lassign [list $y $x] x y
  }
  set index [expr {$y / $band}]
  set key [expr {$index % 2 ? -$x : $x}]
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $index $key $inst]
}
set ordered_domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
# each domain after the first runs from the end nearer to where the last one stopped
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
set flops {}
foreach domain $ordered_domains {
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
    lindex $entry 2
  }]
  if {[llength $flops] > 0} {
    set last [lindex $flops end 1]
    if {[distance $last [lindex $sorted end]] < [distance $last [lindex $sorted 0]]} {
      set sorted [lreverse $sorted]
    }
  }
  lappend flops {*}[lmap flop $sorted {list $domain $flop}]
}

# chains of equal length, each closed by a block's own chain where the level has one.
# The largest clock domain comes first, so that a chain enters a block on its main clock.
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
set latch_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # a chain never ends on the first stage of a synchronizer
  set last [lindex $members end 1]
  if {[string match $sync_first_stage [$last getName]] && [llength $members] > 1} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set source [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set previous_domain ""
  foreach member $members {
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

  if {[info procs chain_block] ne ""} {
    lassign [chain_block $chain] block_name scan_in_pin scan_out_pin
    set hard_block [$block findInst $block_name]
    set source [lockup_latch $source [[$previous_flop findITerm CLK] getNet] [$previous_flop getLocation]]
    set block_in [$hard_block findITerm $scan_in_pin]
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
  puts "scan: chain $chain holds [llength $members] flops"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match $tie_cell_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "scan: $flop_count flops in $scan_chains chains, $latch_count lockup latches, [dict size $domains] clock roots"
