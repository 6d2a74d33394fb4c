proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_named {pattern} {
  set found [macros_named $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# each spare's cell, place, orientation and status, and the nets on its pins
proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [lsort $pins]]
  }
  return $state
}

# a stage leaves the spares as it found them
proc spare_check {before stage} {
  set after [spare_state]
  set changed [lmap name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    expr {[dict exists $before $name] && [dict exists $after $name]
      && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}
  }]
  if {[llength $changed] > 0} {
    error "$stage: [llength $changed] spare cells changed, such as [lindex $changed 0]"
  }
  puts "$stage: [dict size $after] spare cells as they were"
}
