set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set check $::env(HANDOFF_CHECK)
set corner_tags {slow {_SS_ _slow.lib} typ {_TT_ _typ.lib} fast {_FF_ _fast.lib}}
set lines {}

proc fail {message} {
  error "handoff: $message"
}

proc note {text} {
  global lines
  lappend lines $text
  puts "handoff: $text"
}

# the kit's and the blocks' libraries go by their slow names, as in the flow
proc corner_library {path corner} {
  global corner_tags
  lassign [dict get $corner_tags $corner] kit_tag block_tag
  string map [list _SS_ $kit_tag _slow.lib $block_tag] $path
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getClass] eq "CORE"} {
        return [$site getName]
      }
    }
  }
  fail "the cell LEFs have no core site"
}

# drivers without a load, which have no wire and so no parasitics
proc dangling_drivers {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      switch [$iterm getIoType] {
        OUTPUT {incr drivers}
        INPUT {incr loads}
        INOUT {incr drivers; incr loads}
      }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT {incr drivers}
        OUTPUT {incr loads}
        INOUT {incr drivers; incr loads}
      }
    }
    if {$loads == 0} {
      incr count $drivers
    }
  }

  # outputs left open in the netlist, such as those of the spare cells
  foreach iterm [[ord::get_db_block] getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getIoType] in {OUTPUT INOUT}
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc read_view {command path args} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  $command {*}$args $path
}

# a wrapper whose ports meet the block's pins one to one, buses kept whole
proc write_wrapper {master path} {
  set buses {}
  set order {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $buses $name]} {
      lappend order $name
      dict set buses $name [list [string tolower [$mterm getIoType]] {}]
    }
    if {$bit ne ""} {
      dict set buses $name [list [lindex [dict get $buses $name] 0] [concat [lindex [dict get $buses $name] 1] $bit]]
    }
  }
  set ports {}
  set connections {}
  foreach name $order {
    lassign [dict get $buses $name] direction bits
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $path w]
  puts $handle "module [$master getName]_wrapper ([join $order {, }]);"
  puts $handle "[join $ports ";\n"];"
  puts $handle "  [$master getName] u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}

if {$check eq "views"} {
  # abstract
  set lef $folder/$level.lef
  read_view read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$lef holds no block named $level"
  }
  set signal_pins {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {[$box getTechLayer] getName}}]]]
    if {[llength $layers] == 0} {
      fail "pin [$mterm getName] of $lef has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_layers [$mterm getName] $layers
    } else {
      dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
      fail "$lef has no supply pin $supply"
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  note [format "abstract %s: %.3f x %.3f um, %d signal pins, VDD on %s, VSS on %s" [file tail $lef] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [dict size $signal_pins] [dict get $supply_layers VDD] [dict get $supply_layers VSS]]

  # timing views, each against the abstract's pins
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    set lib $folder/${level}_$corner.lib
    read_view read_liberty $lib -corner $corner
    set cells [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cells] != 1} {
      fail "$lib holds no cell $level in a library ${level}_$corner"
    }
    set lib_pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    foreach name [dict keys $signal_pins] {
      if {![dict exists $lib_pins $name]} {
        fail "$lib lacks the abstract's pin $name"
      }
      if {[dict get $lib_pins $name] ne [dict get $signal_pins $name]} {
        fail "$name is [dict get $lib_pins $name] in $lib and [dict get $signal_pins $name] in the abstract"
      }
    }
    foreach name [dict keys $lib_pins] {
      if {![dict exists $signal_pins $name]} {
        fail "$lib has a pin $name that the abstract lacks"
      }
    }
  }

  # the block placed in a small design of its own
  set wrapper $::env(HANDOFF_SCRATCH)/${level}_wrapper.v
  write_wrapper $master $wrapper
  read_verilog $wrapper
  link_design ${level}_wrapper
  set margin 10.0
  set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
  set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]] -site [core_site]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
  set inst [[ord::get_db_block] findInst u_block]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "u_block is not placed"
  }
  puts "handoff: every view read"

  # The latest output arrival must fall from the slow view to the fast one,
  # because a view written with the slow corner loaded as well would hide hold
  # misses at the next level.
  foreach pin [get_ports -filter "direction == input"] {
    if {[get_property [get_lib_pins ${level}_slow/$level/[get_name $pin]] is_clock]} {
      create_clock -name [get_name $pin] -period 1000 $pin
    }
  }
  if {[llength [all_clocks]] == 0} {
    fail "the timing views have no clock pin"
  }
  set outputs [get_ports -filter "direction == output"]
  foreach corner $corners {
    set paths [find_timing_paths -scenes $corner -path_delay max -unconstrained \
      -to $outputs -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "the $corner view has no arc to an output"
    }
    set latest [tcl::mathfunc::max {*}[lmap path $paths {get_property $path arrival}]]
    dict set clock_to_output $corner $latest
    note [format "liberty %s: %d pins, %d clocks, latest output arrival %.1f ps over %d outputs" \
      ${level}_$corner.lib [llength [get_lib_pins ${level}_$corner/$level/*]] [llength [all_clocks]] \
      $latest [llength $paths]]
  }
  if {!([dict get $clock_to_output fast] < [dict get $clock_to_output typ]
        && [dict get $clock_to_output typ] < [dict get $clock_to_output slow])} {
    fail "the latest output arrival does not fall from slow through typ to fast: $clock_to_output"
  }
  note "abstract and timing views agree, u_block placed in a [format %.1f $width] x [format %.1f $height] um design"
} elseif {$check in {constraints timing}} {
  set corner [expr {$check eq "timing" ? $::env(HANDOFF_CORNER) : "slow"}]
  # constraints are named by grade and mode, such as fast_func
  set constraints $::env(HANDOFF_CONSTRAINTS)
  set mode [lindex [split $constraints _] end]
  set sdc $folder/${level}_$constraints.sdc
  foreach lef $::env(HANDOFF_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty [corner_library $lib $corner]
  }

  # netlist, in which only fill and tap cells may lack a timing view
  read_view read_verilog $folder/$level.v
  suppress_message ORD 2011
  link_design $level
  unsuppress_message ORD 2011
  set block [ord::get_db_block]
  set timed {}
  set empty {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$master getName]
    if {![dict exists $timed $name]} {
      dict set timed $name [expr {[get_lib_cells -quiet */$name] ne ""}]
    }
    if {![dict get $timed $name]} {
      lappend empty [$inst getName]
    }
  }
  if {[llength $empty] > 0} {
    fail "[llength $empty] instances have no timing view, [lindex $empty 0] among them"
  }
  note "netlist $level.v: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
} elseif {$check eq "spares"} {
  # spares of a DEF's components: units, and name to cell, x, y, orientation and status
  proc def_spares {path} {
    if {![file isfile $path] || [catch {open $path} handle]} {
      fail "$path is missing or can't be read"
    }
    set units ""
    set spares {}
    set statement ""
    set section before
    while {[gets $handle line] >= 0} {
      if {$section eq "before"} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
        if {[regexp {^\s*COMPONENTS\s+[0-9]+} $line]} {
          set section inside
        }
        continue
      }
      if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set section after
        break
      }
      append statement " " [string trim $line]
      if {![string match "*;" $statement]} {
        continue
      }
      if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)} \
          $statement -> name cell status x y orient]} {
        dict set spares $name [list $cell $x $y $orient $status]
      }
      set statement ""
    }
    close $handle
    if {$section ne "after" || $units eq ""} {
      fail "$path has no units or no complete COMPONENTS section"
    }
    list $units $spares
  }

  foreach lef $::env(HANDOFF_MACRO_LEFS) {
    read_lef $lef
  }
  set lef $folder/$level.lef
  read_view read_lef $lef
  set outline [[ord::get_db] findMaster $level]
  if {$outline eq "NULL"} {
    fail "$lef holds no block named $level"
  }

  # the netlist without timing views, which the list does not need
  read_view read_verilog $folder/$level.v
  suppress_message ORD 2011
  link_design $level
  unsuppress_message ORD 2011
  set block [ord::get_db_block]

  set list_path $folder/${level}_spares.csv
  if {![file isfile $list_path] || [file size $list_path] == 0} {
    fail "$list_path is missing or empty"
  }
  set handle [open $list_path]
  set rows [split [string trimright [read $handle] \n] \n]
  close $handle
  puts "handoff: every view read"

  set header instance,cell,x_um,y_um,orientation,inputs
  if {[lindex $rows 0] ne $header} {
    fail "[file tail $list_path] starts with '[lindex $rows 0]', not the header $header"
  }
  if {[llength $rows] < 2} {
    fail "[file tail $list_path] lists no spare"
  }

  # where the layout places each spare, since the netlist has no locations
  set def_path $::env(HANDOFF_DEF)
  lassign [def_spares $def_path] units placed

  # the spare map of a metal-only change: its spares are left out of the list
  set used {}
  set map_name ""
  if {[info exists ::env(HANDOFF_SPARE_MAP)] && $::env(HANDOFF_SPARE_MAP) ne ""} {
    set map_path $::env(HANDOFF_SPARE_MAP)
    set map_name [file tail $map_path]
    if {![file isfile $map_path] || [catch {open $map_path} handle]} {
      fail "$map_path is missing or can't be read"
    }
    set map_rows [split [read $handle] \n]
    close $handle
    set header ""
    set line_number 0
    foreach row $map_rows {
      incr line_number
      if {[string trim $row] eq "" || [string match #* $row]} {
        continue
      }
      if {$header eq ""} {
        set header $row
        if {$header ne "spare,cell,cluster,pin,net"} {
          fail "$map_name starts with '$header', not the header spare,cell,cluster,pin,net"
        }
        continue
      }
      set fields [split $row ,]
      lassign $fields name cell cluster pin net
      if {[llength $fields] != 5 || ![regexp {^spare_([0-9]+)_} $name -> name_cluster] || $name_cluster ne $cluster
          || [lsearch -exact [list $cell $pin $net] ""] >= 0 || [dict exists $used $name pins $pin]} {
        fail "line $line_number of $map_name can't be read: $row"
      }
      dict set used $name cell $cell
      dict set used $name pins $pin $net
    }
    if {[dict size $used] == 0} {
      fail "$map_name lists no spare"
    }
  }

  # rows
  set dbu [$block getDefUnits]
  set width [expr {[$outline getWidth] / double($dbu)}]
  set height [expr {[$outline getHeight] / double($dbu)}]
  set faults {}
  set spares {}
  set tie_nets {}
  set output_count 0
  set line_number 1
  foreach row [lrange $rows 1 end] {
    incr line_number
    set fields [split $row ,]
    lassign $fields name cell x y orientation inputs
    set pins {}
    if {[llength $fields] != 6 || ![regexp {^spare_([0-9]+)_} $name -> cluster]
        || ![string is double -strict $x] || ![string is double -strict $y]
        || $orientation ni {N S W E FN FS FW FE}
        || [catch {
          foreach token [split $inputs " "] {
            if {![regexp {^([^=]+)=([^=]+)$} $token -> pin net] || [dict exists $pins $pin]} {
              error $token
            }
            dict set pins $pin $net
          }
        }]} {
      fail "line $line_number of [file tail $list_path] can't be read: $row"
    }
    if {[dict exists $spares $name]} {
      fail "line $line_number of [file tail $list_path] lists $name again"
    }
    dict set spares $name [list $cell $cluster $pins]
    if {[dict exists $used $name]} {
      lappend faults "$name is listed, but $map_name uses it"
    }

    # the listed place against the layout's, name by name
    if {![dict exists $placed $name]} {
      lappend faults "$name is no component of [file tail $def_path]"
    } else {
      lassign [dict get $placed $name] placed_cell placed_x placed_y placed_orientation status
      if {$placed_cell ne $cell || round($x * $units) != $placed_x || round($y * $units) != $placed_y
          || $placed_orientation ne $orientation} {
        lappend faults [format "%s is listed as %s at %s %s %s, placed as %s at %.3f %.3f %s in %s" $name $cell $x $y \
          $orientation $placed_cell [expr {$placed_x / double($units)}] [expr {$placed_y / double($units)}] \
          $placed_orientation [file tail $def_path]]
      }
      if {$status ne "FIXED"} {
        lappend faults "$name is $status in [file tail $def_path], not FIXED"
      }
    }

    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is not in $level.v"
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $cell} {
      lappend faults "$name is [$master getName] in $level.v, $cell in the list"
    }

    # placed outline of the listed cell inside the abstract's
    set listed [[ord::get_db] findMaster $cell]
    if {$listed eq "NULL"} {
      lappend faults "$name is listed as $cell, which no cell LEF holds"
    } else {
      set cell_width [expr {[$listed getWidth] / double($dbu)}]
      set cell_height [expr {[$listed getHeight] / double($dbu)}]
      if {$orientation in {W E FW FE}} {
        lassign [list $cell_height $cell_width] cell_width cell_height
      }
      if {$x < 0 || $y < 0 || $x + $cell_width > $width + 1e-6 || $y + $cell_height > $height + 1e-6} {
        lappend faults [format "%s at %s %s falls outside the %.3f x %.3f um of %s.lef" $name $x $y $width $height $level]
      }
    }

    # pins, inputs against the list and outputs open
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $pin
        if {![dict exists $pins $pin]} {
          lappend faults "$name/$pin is not listed"
        } elseif {$net eq "NULL"} {
          lappend faults "$name/$pin is open, [dict get $pins $pin] in the list"
        } elseif {[$net getName] ne [dict get $pins $pin]} {
          lappend faults "$name/$pin is on [$net getName], [dict get $pins $pin] in the list"
        } else {
          dict lappend tie_nets [$net getName] [list $cluster $name/$pin]
        }
      } elseif {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
        incr output_count
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "output $name/$pin drives [$net getName]"
        }
      }
    }
    foreach pin [dict keys $pins] {
      if {$pin ni $inputs} {
        lappend faults "$name has no input $pin"
      }
    }
  }

  # the map's spares, each on its nets of the map and still placed
  set mapped_ties {}
  set mapped_pins 0
  dict for {name entry} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name of $map_name is not in $level.v"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $entry cell]} {
      lappend faults "$name is [[$inst getMaster] getName] in $level.v, [dict get $entry cell] in $map_name"
    }
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 4] ne "FIXED"} {
      lappend faults "$name of $map_name is not a FIXED component of [file tail $def_path]"
    }
    set cell_pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      lappend cell_pins $pin
      # the netlist reader escapes the hierarchy divider in flat names, which the map gives plain
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [string map {\\ ""} [[$iterm getNet] getName]]}]
      if {![dict exists $entry pins $pin]} {
        lappend faults "$name/$pin is not in $map_name"
      } elseif {$net ne [dict get $entry pins $pin]} {
        lappend faults "$name/$pin is on [expr {$net eq {} ? {no net} : $net}] in $level.v, [dict get $entry pins $pin] in $map_name"
      } else {
        incr mapped_pins
        if {[regexp {^spare_[0-9]+_(low|high)$} $net]} {
          dict lappend mapped_ties $net $name/$pin
        }
      }
    }
    foreach pin [dict keys [dict get $entry pins]] {
      if {$pin ni $cell_pins} {
        lappend faults "$name has no pin $pin of $map_name"
      }
    }
  }

  # each tie net driven by its own cluster's tie cell alone, and reaching listed or mapped pins only
  set input_count 0
  dict for {net_name users} $tie_nets {
    set net [$block findNet $net_name]
    set clusters [lsort -unique [lmap user $users {lindex $user 0}]]
    set listed_pins [lmap user $users {lindex $user 1}]
    incr input_count [llength $listed_pins]
    set drivers {}
    foreach iterm [$net getITerms] {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
        lappend drivers $iterm
      } elseif {$pin_name ni $listed_pins
                && !([dict exists $mapped_ties $net_name] && $pin_name in [dict get $mapped_ties $net_name])} {
        lappend faults "$net_name reaches $pin_name, which the list does not tie to it"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend faults "$net_name reaches port [$bterm getName]"
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || [llength $clusters] != 1
        || ![string match spare_[lindex $clusters 0]_* [[$driver getInst] getName]]
        || ![dict exists $spares [[$driver getInst] getName]]
        || [[[$driver getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      set names [lmap iterm $drivers {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      lappend faults "$net_name, a tie net of cluster [join $clusters { and }], is driven by [expr {[llength $names] ? [join $names { and }] : {nothing}}]"
    }
  }

  # every spare of the netlist listed or in the map
  set netlist_spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr netlist_spares
      if {![dict exists $spares [$inst getName]] && ![dict exists $used [$inst getName]]} {
        lappend faults "[$inst getName] of $level.v is not listed"
      }
    }
  }

  if {[llength $faults] > 0} {
    set more [expr {[llength $faults] > 8 ? " and [expr {[llength $faults] - 8}] more" : ""}]
    fail "$level.v, [file tail $def_path] and [file tail $list_path] differ, [llength $faults] in all: [join [lrange $faults 0 7] {; }]$more"
  }
  set clusters [lsort -unique [lmap {name spare} $spares {lindex $spare 1}]]
  note "spare list [file tail $list_path]: [dict size $spares] spares in [llength $clusters] clusters, $netlist_spares instances named spare_* in $level.v"
  note "cells: [dict size $spares] as listed, each placed outline inside the [format {%.3f x %.3f} $width $height] um of $level.lef"
  note "places: [dict size $spares] listed spares at their location and orientation in [file tail $def_path], each FIXED there"
  note "inputs: $input_count on their listed tie nets, [dict size $tie_nets] tie nets each driven by its own cluster's tie cell alone"
  note "outputs: $output_count outputs of spare gates and flops, every one open"
  if {[dict size $used]} {
    note "map $map_name: [dict size $used] used spares, none listed, $mapped_pins pins on their nets of the map, each spare FIXED in [file tail $def_path]"
  }
} else {
  fail "no read-back named $check"
}

# The constraints are read alone with ideal clocks, so that a fault in them shows
# apart from the messages of the analysis that their port budgets start.
if {$check eq "constraints"} {
  read_view read_sdc $sdc
  puts "handoff: every view read"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    fail "[file tail $sdc] defines no clock"
  }
  note "constraints [file tail $sdc]: clocks [join $clocks {, }]"
} elseif {$check eq "timing"} {
  read_view read_spef $folder/${level}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count of unannotated drivers in: $annotation"
  }
  set dangling [dangling_drivers]
  if {$unannotated > $dangling || $partial > 0} {
    fail "${level}_$corner.spef leaves $unannotated drivers without parasitics and $partial in part, where $dangling drive no load"
  }
  note "parasitics ${level}_$corner.spef: $unannotated drivers without parasitics, against $dangling that drive no load"
  puts "handoff: every view read"

  # the mode timed with the clock tree built, which the port budgets count from
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no constrained $side path in $constraints (grade and mode)"
    }
    dict set worst $side [get_property [lindex $paths 0] slack]
  }
  note [format "%s at the %s corner: %d clocks, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $constraints $corner [llength [all_clocks]] [dict get $worst max] [dict get $worst min]]

  # worst slack between each pair of clocks, which bounds their phase offset at the ports
  set pairs {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set slacks {}
      foreach side {max min} {
        set paths [find_timing_paths -from $launch -to $capture -path_delay $side -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
      }
      if {$slacks ne {- -}} {
        lappend pairs [format "  %-10s %-10s %10s %10s" [get_name $launch] [get_name $capture] {*}$slacks]
      }
    }
  }
  lappend lines "" [format "  %-10s %-10s %10s %10s" launch capture setup hold] {*}$pairs
  with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
  }
  lappend lines "" $summary
}

set handle [open $::env(HANDOFF_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
