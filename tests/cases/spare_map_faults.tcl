# Writes a copy of the lane with a few spares wired by hand and its spare map,
# or one bad copy of either, for the spare report's map items. SPARE_FAULT
# names the case, SPARE_FAULT_DB the level's final database and SPARE_FAULT_DIR
# the folder of the copies. A case that only spoils the map writes the map
# alone, to be read with wired.odb.
set fault $::env(SPARE_FAULT)
set folder $::env(SPARE_FAULT_DIR)
file mkdir $folder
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
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "spare_map_faults: no pin $name/$pin"
  }
  return [$inst findITerm $pin]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the design pins nearest a spare on a net of the type, of cells that match and are not taken yet
proc nearest_design_pins {spare pattern pin count {taken {}} {type SIGNAL}} {
  lassign [centre [[ord::get_db_block] findInst $spare]] x y
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]
        || [$inst getName] in $taken} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      continue
    }
    lassign [centre $inst] cx cy
    lappend found [list [expr {hypot($cx - $x, $cy - $y)}] $iterm]
  }
  if {[llength $found] < $count} {
    error "spare_map_faults: fewer than $count $pattern cells with $pin on a [string tolower $type] net"
  }
  lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}
}

proc write_map {path} {
  global used
  set handle [open $path w]
  puts $handle "# the spares of the hand-wired test change"
  puts $handle spare,cell,cluster,pin,net
  foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    regexp {^spare_(\d+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      puts $handle [join [list $name [[$inst getMaster] getName] $cluster [[$iterm getMTerm] getName] $net] ,]
    }
  }
  close $handle
}

proc edit_map {from to script} {
  set handle [open $from]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set lines [apply [list lines $script] $lines]
  set handle [open $to w]
  puts $handle [join $lines \n]
  close $handle
}

# The hand-wired change. Cluster 07 puts a NAND2 with one input left high and
# an inverter in front of a design pin, and clocks a spare flop from that
# pin's new net into a NOR2 that drives a second design pin. Cluster 08's
# hold buffer goes in front of a third design pin.
proc wire_change {} {
  global block used
  foreach name {spare_07_nand2_0 spare_07_inv_0 spare_07_flop_0 spare_07_nor2_0 spare_08_hold} {
    [$block findInst $name] setDoNotTouch 0
  }
  lassign [nearest_design_pins spare_07_inv_0 INVx* A 2] first second
  set third [lindex [nearest_design_pins spare_08_hold INVx* A 1 [lmap iterm [list $first $second] {[$iterm getInst] getName}]] 0]
  set clock [[lindex [nearest_design_pins spare_07_flop_0 SDFH* CLK 1 {} CLOCK] 0] getNet]
  foreach index {1 2 3 4 5} {
    set eco($index) [odb::dbNet_create $block eco_spare_n$index]
  }

  set originals [lmap iterm [list $first $second $third] {$iterm getNet}]
  rewire [spare_pin spare_07_nand2_0 A] [lindex $originals 0]
  rewire [spare_pin spare_07_nand2_0 Y] $eco(1)
  rewire [spare_pin spare_07_inv_0 A] $eco(1)
  rewire [spare_pin spare_07_inv_0 Y] $eco(2)
  rewire $first $eco(2)

  rewire [spare_pin spare_07_flop_0 CLK] $clock
  rewire [spare_pin spare_07_flop_0 D] $eco(2)
  rewire [spare_pin spare_07_flop_0 QN] $eco(3)
  rewire [spare_pin spare_07_nor2_0 A] $eco(3)
  rewire [spare_pin spare_07_nor2_0 Y] $eco(4)
  rewire $second $eco(4)

  rewire [spare_pin spare_08_hold A] [lindex $originals 2]
  rewire [spare_pin spare_08_hold Y] $eco(5)
  rewire $third $eco(5)

  set used {spare_07_flop_0 spare_07_inv_0 spare_07_nand2_0 spare_07_nor2_0 spare_08_hold}
  return [list [list $first $second $third] $originals]
}

set map $folder/wired_map.csv
set database $folder/wired.odb
switch $fault {
  wired {
    lassign [wire_change] pins originals
    write_map $map
    set handle [open $folder/wired_pins.txt w]
    foreach iterm $pins original $originals {
      puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$original getName] to [[$iterm getNet] getName]"
    }
    close $handle
  }
  map_other_net {
    edit_map $map $folder/$fault.csv {
      lmap line $lines {regsub {^(spare_07_inv_0,[^,]*,[^,]*,A),.*$} $line {\1,eco_spare_n2}}
    }
    set database ""
  }
  map_unused {
    edit_map $map $folder/$fault.csv {
      concat $lines [list spare_09_xor2,XOR2x1_ASAP7_75t_R,09,A,spare_09_high \
        spare_09_xor2,XOR2x1_ASAP7_75t_R,09,B,spare_09_high spare_09_xor2,XOR2x1_ASAP7_75t_R,09,Y,eco_spare_n9]
    }
    set database ""
  }
  map_missing {
    edit_map $map $folder/$fault.csv {
      lmap line $lines {expr {[string match spare_08_hold,* $line] ? [continue] : $line}}
    }
    set database ""
  }
  map_unparsed {
    edit_map $map $folder/$fault.csv {
      lmap line $lines {regsub {^(spare_07_nor2_0,[^,]*,[^,]*,B),.*$} $line {\1}}
    }
    set database ""
  }
  map_header {
    edit_map $map $folder/$fault.csv {
      lreplace $lines 1 1 spare,cell,pin,net
    }
    set database ""
  }
  pool_tie_swap {
    wire_change
    rewire [spare_pin spare_12_nand2_1 A] [$block findNet spare_12_low]
  }
  used_moved {
    wire_change
    set inst [$block findInst spare_07_inv_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
  }
  used_dont_touch {
    wire_change
    [$block findInst spare_07_nand2_0] setDoNotTouch 1
  }
  used_no_load {
    lassign [wire_change] pins originals
    rewire [lindex $pins 1] [lindex $originals 1]
  }
  default {
    error "spare_map_faults: no fault $fault"
  }
}

if {$fault eq "wired"} {
  write_db $database
} elseif {$database ne ""} {
  write_db $folder/$fault.odb
}
