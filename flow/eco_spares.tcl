source $::env(SETTINGS)
source $::env(BACK_SETTINGS)
source flow/platform.tcl
source flow/query.tcl
set_thread_count $::env(THREADS)

read_db $::env(ECO_BASE)/$::env(ECO_BASE_STAGE).odb
set block [ord::get_db_block]

proc read_rows {path columns} {
  set handle [open $path]
  set rows {}
  set header {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line ,]
    if {$header eq {}} {
      if {$fields ne $columns} {
        error "eco: $path starts with [join $fields ,], not [join $columns ,]"
      }
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      error "eco: cannot read '$line' in $path"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" && [string match eco_* $name]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set spares_before [spare_state]
set cells_before [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}]

# nets whose pins change are routed again or tapped: a net that loses a pin
# is routed again whole, one that only gains spare inputs is tapped
set map [read_rows $::env(ECO_MAP) {spare cell cluster pin net}]
set moves [read_rows $::env(ECO_MOVES) {instance pin old_net new_net}]
set losing {}
set gaining {}
set used {}

foreach row $map {
  lassign $row name cell cluster pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "eco: the map's $name is not a $cell in the layout"
  }
  if {![string match "spare_${cluster}_*" $name]} {
    error "eco: $name is not in cluster $cluster"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $cell has no pin $pin"
  }
  dict set used $name 1
  set old [$iterm getNet]
  set net [find_net $net_name]
  if {$old ne "NULL" && $old eq $net} {
    continue
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set dont_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $dont_touch
    dict set losing [$old getName] 1
  }
  $iterm connect $net
  if {[$iterm isInputSignal] && ![string match eco_* $net_name]} {
    dict lappend gaining $net_name "$name/$pin"
  }
}

foreach row $moves {
  lassign $row name pin old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match spare_* $name]} {
    error "eco: no design cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
    error "eco: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  dict set losing $old_name 1
}

# every used spare keeps its place and status; the rest are as they were
foreach name [dict keys $used] {
  set state [dict get $spares_before $name]
  dict set spares_before $name [lreplace $state end end [lindex [dict get [spare_state] $name] end]]
}
spare_check $spares_before eco
set cells_after [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}]
if {$cells_after ne $cells_before} {
  error "eco: cells were added, removed, resized or moved"
}

# a net that gains a spare input and loses nothing keeps its wires
set routed {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend routed [$net getName]
  }
}
lappend routed {*}[dict keys $losing]
set handle [open $::env(BUILD_DIR)/9_1_spares_nets.txt w]
foreach name [lsort -unique $routed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $handle "drop $name"
  } else {
    puts $handle "route $name"
  }
}
foreach name [lsort [dict keys $gaining]] {
  if {[dict exists $losing $name]} {
    continue
  }
  puts $handle "tap $name [join [dict get $gaining $name]]"
}
close $handle
puts "eco: [dict size $used] spares used, [llength [lsort -unique $routed]] nets to route, \
  [llength [lmap name [dict keys $gaining] {expr {[dict exists $losing $name] ? [continue] : $name}}]] nets tapped"

write_db $::env(BUILD_DIR)/9_1_spares.odb
write_def $::env(BUILD_DIR)/9_1_spares.def
