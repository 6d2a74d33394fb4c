# writes corrupted copies of a layout for the spare report's failure test, one fault a session:
# SPARE_FAULT names the fault, SPARE_FAULT_DB the layout and SPARE_FAULT_DIR the folder of the copy
set fault $::env(SPARE_FAULT)
read_db $::env(SPARE_FAULT_DB)
set block [ord::get_db_block]

# odb refuses to rewire a dont_touch cell or net, so the mark is lifted for the change and set again
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set nets [lmap old [list [$iterm getNet] $net] {expr {$old eq "NULL" ? [continue] : $old}}]
  set kept_nets [lmap old $nets {$old isDoNotTouch}]
  $inst setDoNotTouch 0
  foreach old $nets {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach old $nets mark $kept_nets {
    $old setDoNotTouch $mark
  }
  $inst setDoNotTouch $kept
}

proc spare_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_faults: no instance $name"
  }
  return [$inst findITerm $pin]
}

# a design cell of the given type with its first input on a net
proc design_input {pattern pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "spare_faults: no $pattern with $pin on a net"
}

switch $fault {
  untied {
    rewire [spare_pin spare_05_nand2_1 B] NULL
  }
  placed {
    [$block findInst spare_10_xor2] setPlacementStatus PLACED
  }
  missing_kind {
    set inst [$block findInst spare_20_aoi22]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        rewire $iterm NULL
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  clock {
    set design_clock [[design_input SDFH* CLK] getNet]
    rewire [spare_pin spare_30_flop_0 CLK] $design_clock
  }
  loaded {
    set load [design_input INV* A]
    set net [odb::dbNet_create $block spare_40_eco]
    rewire [spare_pin spare_40_inv_0 Y] $net
    $load disconnect
    $load connect $net
  }
  slvt {
    set inst [$block findInst spare_01_inv_0]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
    $inst setDoNotTouch 1
  }
  touchable {
    [$block findInst spare_02_nor2_0] setDoNotTouch 0
  }
  tie_leak {
    set load [design_input NAND2* A]
    $load disconnect
    set tie [$block findNet spare_03_high]
    $tie setDoNotTouch 0
    $load connect $tie
    $tie setDoNotTouch 1
  }
  scan {
    set chain [[design_input SDFH* SI] getNet]
    rewire [spare_pin spare_04_flop_1 SI] $chain
  }
  tie_swap {
    rewire [spare_pin spare_12_nand2_1 A] [$block findNet spare_12_low]
  }
  moved {
    set inst [$block findInst spare_15_buf]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
  }
  tie_m4 {
    set net [$block findNet spare_08_high]
    set tech [ord::get_db_tech]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "spare_faults: spare_08_high has no wire"
    }

    # a via from the middle of one of its M3 wires up to a short M4 wire
    set point {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3"} {
        set point [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        break
      }
    }
    if {$point eq ""} {
      error "spare_faults: spare_08_high has no M3 wire"
    }
    lassign $point x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia VIA34]
    $encoder addPoint [expr {$x + 4 * [[$tech findLayer M4] getPitch]}] $y
    $encoder end
  }
  no_spares {
    set tie_nets [lmap net [$block getNets] {expr {[string match spare_* [$net getName]] ? $net : [continue]}}]
    foreach net $tie_nets {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach net $tie_nets {
      odb::dbNet_destroy $net
    }
  }
  default {
    error "spare_faults: no fault $fault"
  }
}

file mkdir $::env(SPARE_FAULT_DIR)
write_db $::env(SPARE_FAULT_DIR)/$fault.odb
