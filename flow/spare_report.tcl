set database [expr {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne "" ? $::env(SPARE_DB) : "$::env(BUILD_DIR)/$::env(FINAL_STAGE).odb"}]
set reports [expr {[info exists ::env(SPARE_REPORTS)] && $::env(SPARE_REPORTS) ne "" ? $::env(SPARE_REPORTS) : "$::env(BUILD_DIR)/reports"}]
file mkdir $reports
file delete $reports/spare_report.txt $reports/spare_list.csv

set body {}
set results {}
proc judge {item figure faults} {
  global results spare_count
  if {[info exists spare_count] && $spare_count == 0 && $item ne "clusters"} {
    set faults [list "no spare cells to check"]
  }
  if {[llength $faults] == 0} {
    lappend results "PASS $item: $figure"
    return
  }
  set more [expr {[llength $faults] > 8 ? " and [expr {[llength $faults] - 8}] more" : ""}]
  lappend results "FAIL $item: $figure; [join [lrange $faults 0 7] {, }]$more"
}

# the report is written on every way out, so that a check which cannot run still fails
proc finish {} {
  global body results reports database
  set verdict [expr {[llength $results] == 0 || [lsearch -glob $results FAIL*] >= 0 ? "SPARES FAIL" : "SPARES PASS"}]
  set handle [open $reports/spare_report.txt w]
  puts $handle "spare cells of $::env(LEVEL) in $database\n"
  if {[llength $body]} {
    puts $handle [join $body \n]\n
  }
  puts $handle summary
  puts $handle [join $results \n]
  puts $handle $verdict
  close $handle
  puts [join $results \n]
  puts $verdict
  exit [expr {$verdict eq "SPARES PASS" ? 0 : 1}]
}

if {[catch {source $::env(SETTINGS)} message]} {
  judge settings "not read" [list $message]
  finish
}
set missing [lmap name {spare_reach spare_regions} {expr {[info exists $name] ? [continue] : $name}}]
if {[llength $missing]} {
  judge settings "[llength $missing] not set" [lmap name $missing {string cat "$name is not set in $::env(SETTINGS)"}]
  finish
}
source flow/platform.tcl
source flow/query.tcl
source flow/spare_ties.tcl
set_thread_count $::env(THREADS)

set message ""
if {![file readable $database] || [catch {read_db $database} message]} {
  judge database "not read" [list "$database is not a readable database ([string trim $message])"]
  finish
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# planned cells of a cluster: kind, cell, count, tie net of every input and row,
# in the order that the placement lays them from the footprint's left edge
set plan {
  flop  SDFHx1_ASAP7_75t_R  2 low  lower
  tielo TIELOx1_ASAP7_75t_R 1 -    lower
  tiehi TIEHIx1_ASAP7_75t_R 1 -    lower
  inv   INVx1_ASAP7_75t_R   2 low  lower
  nand2 NAND2x1_ASAP7_75t_R 2 high upper
  nor2  NOR2x1_ASAP7_75t_R  2 low  upper
  aoi22 AOI22x1_ASAP7_75t_R 1 high upper
  oai22 OAI22x1_ASAP7_75t_R 1 high upper
  xor2  XOR2x1_ASAP7_75t_R  1 high upper
  buf   BUFx8_ASAP7_75t_R   1 low  upper
  hold  HB1xp67_ASAP7_75t_R 1 low  upper
}
set kinds [lmap {kind master count tie row} $plan {set kind}]
set cluster_size [tcl::mathop::+ {*}[lmap {kind master count tie row} $plan {set count}]]
foreach {kind master count tie row} $plan {
  dict set planned_master $kind $master
  dict set planned_tie $kind $tie
}

# the spare map of a metal-only change: spare, cell, cluster, pin and net
set map_path [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
set mapped [expr {$map_path ne ""}]
set used {}
set map_faults {}
set map_rows 0
if {$mapped} {
  if {![file isfile $map_path] || [catch {open $map_path} handle]} {
    judge "spare map" "not read" [list "$map_path is missing or can't be read"]
    finish
  }
  set map_lines [split [read $handle] \n]
  close $handle

  # comment lines and blank lines are passed over, the first other line is the header
  set map_header spare,cell,cluster,pin,net
  set header ""
  set number 0
  foreach line $map_lines {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne $map_header} {
        lappend map_faults "[file tail $map_path] starts with '$header', not the header $map_header"
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields name cell cluster pin net
    if {[llength $fields] != 5 || ![regexp {^spare_(\d{2,})_[a-z]+[0-9]*(_\d+)?$} $name -> name_cluster]
        || ![regexp {^\d+$} $cluster] || ![regexp {^\S+$} $cell] || ![regexp {^[A-Za-z][A-Za-z0-9_]*$} $pin]
        || ![regexp {^\S+$} $net]} {
      lappend map_faults "line $number can't be read: '$line'"
      continue
    }
    incr map_rows
    if {$cluster ne $name_cluster} {
      lappend map_faults "line $number gives $name the cluster $cluster"
    }
    if {[dict exists $used $name pins $pin]} {
      lappend map_faults "line $number lists $name/$pin again"
      continue
    }
    if {[dict exists $used $name cell] && [dict get $used $name cell] ne $cell} {
      lappend map_faults "line $number gives $name the cell $cell, an earlier line [dict get $used $name cell]"
    }
    dict set used $name cell $cell
    dict set used $name pins $pin $net
  }
  if {[dict size $used] == 0} {
    lappend map_faults "[file tail $map_path] lists no spare"
  }
}

# spares by cluster and kind
set spare_count 0
set spares {}
set clusters {}
set kind_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  if {![regexp {^spare_(\d{2,})_([a-z]+[0-9]*)(_\d+)?$} $name -> cluster kind copy] || $kind ni $kinds} {
    lappend kind_faults "$name is no planned kind"
    dict set spares $name [list $inst "" ""]
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $planned_master $kind]} {
    lappend kind_faults "$name is $master, planned [dict get $planned_master $kind]"
  }
  dict set spares $name [list $inst $cluster $kind]
  dict update clusters $cluster entry {
    dict incr entry $kind
    dict lappend entry insts $inst
  }
}

# the pool left is every spare that the map does not name
set pool [dict filter $spares script {name spare} {expr {![dict exists $used $name]}}]
set pool_clusters [lsort -unique [lmap {name spare} $pool {lindex $spare 1}]]
set of_pool [expr {$mapped ? " of the pool left" : ""}]

# a figure of the pool left, beside one of the pool as planned
proc left_note {text} {
  expr {$::mapped ? "; $text" : ""}
}

# cluster centres, the middle of the two rows they take, and their regions
set region_boxes {}
foreach region $spare_regions {
  lassign $region name share_x0 share_y0 share_x1 share_y1
  dict set region_boxes $name [list \
    [expr {[$core xMin] + $share_x0 * [$core dx]}] [expr {[$core yMin] + $share_y0 * [$core dy]}] \
    [expr {[$core xMin] + $share_x1 * [$core dx]}] [expr {[$core yMin] + $share_y1 * [$core dy]}]]
}
set centres {}
foreach cluster [lsort [dict keys $clusters]] {
  set boxes [lmap inst [dict get $clusters $cluster insts] {$inst getBBox}]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
  set region ""
  set region_distance inf
  dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
    if {$distance < $region_distance} {
      set region $name
      set region_distance $distance
    }
  }
  dict set centres $cluster [list $x $y $region]
  foreach {kind master count tie row} $plan {
    set found [expr {[dict exists $clusters $cluster $kind] ? [dict get $clusters $cluster $kind] : 0}]
    if {$found != $count} {
      lappend kind_faults "cluster $cluster has $found $kind, planned $count"
    }
  }
}

# cluster table
set columns [format "%-8s %-8s %8s %8s" cluster region x_um y_um]
foreach kind $kinds {
  append columns [format " %5s" $kind]
}
lappend body "$columns  cells"
set totals {}
foreach cluster [lsort [dict keys $centres]] {
  lassign [dict get $centres $cluster] x y region
  set line [format "%-8s %-8s %8.3f %8.3f" $cluster $region [microns $x] [microns $y]]
  set cells 0
  foreach kind $kinds {
    set found [expr {[dict exists $clusters $cluster $kind] ? [dict get $clusters $cluster $kind] : 0}]
    append line [format " %5d" $found]
    dict incr totals $kind $found
    incr cells $found
  }
  lappend body [format "%s %6d" $line $cells]
}
set line [format "%-8s %-8s %8s %8s" all "" "" ""]
foreach kind $kinds {
  append line [format " %5d" [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
}
lappend body [format "%s %6d" $line $spare_count]

judge clusters [format "%d spare cells in %d clusters of %d planned cells%s" $spare_count [dict size $centres] $cluster_size \
  [left_note "[dict size $pool] left in [llength $pool_clusters] clusters"]] \
  [expr {$spare_count == 0 ? [list "no spare cells"] : $kind_faults}]

# design cells and their distance to the nearest cluster centre
set design_cells 0
set farthest -1.0
set farthest_cell ""
set farthest_cluster ""
set farthest_left -1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [string match spare_* [$inst getName]]} {
    continue
  }
  incr design_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  set nearest_cluster ""
  set nearest_left inf
  dict for {cluster centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
    if {$cluster in $pool_clusters} {
      set nearest_left [expr {min($nearest_left, $distance)}]
    }
  }
  set farthest_left [expr {max($farthest_left, $nearest_left)}]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
    set farthest_cluster $nearest_cluster
  }
}

set share [expr {$design_cells ? 100.0 * $spare_count / $design_cells : 0.0}]
judge share [format "%d spare cells, %.2f%% of %d design cells, at least 1%%%s" $spare_count $share $design_cells \
  [left_note [format "%d left, %.2f%%" [dict size $pool] [expr {$design_cells ? 100.0 * [dict size $pool] / $design_cells : 0.0}]]]] \
  [expr {$share >= 1.0 ? {} : [list [format "%.2f%% is below 1%%" $share]]}]

if {[dict size $centres] == 0 || $design_cells == 0} {
  judge reach "not measured" [list "no clusters or no design cells"]
} else {
  set reach [microns $farthest]
  judge reach [format "farthest design cell %s is %.1f um from cluster %s, at most %g um%s" $farthest_cell $reach $farthest_cluster \
    $spare_reach [left_note [format "%.1f um from a cluster with spares left" [microns $farthest_left]]]] \
    [expr {$reach <= $spare_reach ? {} : [list [format "%s at %.1f um" $farthest_cell $reach]]}]
}

# the link and elastic buffer region of the lane
if {$::env(LEVEL) eq "cts_lane"} {
  set link_flops 0
  set link_gates 0
  dict for {cluster centre} $centres {
    if {[lindex $centre 2] ne "link"} {
      continue
    }
    foreach kind $kinds {
      if {![dict exists $clusters $cluster $kind]} {
        continue
      }
      set found [dict get $clusters $cluster $kind]
      if {$kind eq "flop"} {
        incr link_flops $found
      } elseif {$kind ni {tielo tiehi}} {
        incr link_gates $found
      }
    }
  }
  set left_flops 0
  set left_gates 0
  dict for {name spare} $pool {
    lassign $spare inst cluster kind
    if {![dict exists $centres $cluster] || [lindex [dict get $centres $cluster] 2] ne "link"} {
      continue
    }
    if {$kind eq "flop"} {
      incr left_flops
    } elseif {$kind ni {"" tielo tiehi}} {
      incr left_gates
    }
  }
  set faults {}
  if {![dict exists $region_boxes link]} {
    lappend faults "no region link in spare_regions"
  }
  if {$link_flops < 16} {
    lappend faults "$link_flops flops, fewer than 16"
  }
  if {$link_gates < 250} {
    lappend faults "$link_gates gates, fewer than 250"
  }
  judge "link region" "$link_flops flops and $link_gates gates, at least 16 and 250[left_note "$left_flops flops and $left_gates gates left"]" $faults
}

# pins of a spare other than supplies
proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# tie nets, each driven by its own cluster's tie cell and nothing else
set tie_faults {}
set good_ties {}
foreach cluster [lsort [dict keys $centres]] {
  foreach {polarity tie pin} {low tielo L high tiehi H} {
    set net [$block findNet spare_${cluster}_$polarity]
    if {$net eq "NULL"} {
      lappend tie_faults "no net spare_${cluster}_$polarity"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} ? [pin_name $iterm] : [continue]}
    }]
    foreach bterm [$net getBTerms] {
      lappend drivers "port [$bterm getName]"
    }
    if {$drivers ne [list spare_${cluster}_$tie/$pin]} {
      lappend tie_faults "spare_${cluster}_$polarity driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}]"
      continue
    }
    lappend good_ties [$net getName]
  }
}

set inputs 0
set untied {}
dict for {name spare} $pool {
  lassign $spare inst cluster kind
  foreach iterm [signal_iterms $inst] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend untied "[pin_name $iterm] open"
    } elseif {[$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
      lappend untied "[pin_name $iterm] on [$net getName]"
    } elseif {[$net getName] ni $good_ties} {
      lappend untied "[pin_name $iterm] on a badly driven tie net"
    }
  }
}
judge "inputs tied" "[expr {$inputs - [llength $untied]}] of $inputs inputs$of_pool on their own cluster's tie nets" [concat $tie_faults $untied]

# open outputs; the tie cells' outputs are their tie nets
set outputs 0
set loaded {}
dict for {name spare} $pool {
  lassign $spare inst cluster kind
  if {$kind in {tielo tiehi}} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    if {[[$iterm getMTerm] getIoType] ni {OUTPUT INOUT}} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded "[pin_name $iterm] drives [$net getName]"
    }
  }
}
judge "outputs open" "[expr {$outputs - [llength $loaded]}] of $outputs outputs$of_pool open" $loaded

# tie nets, by name and by what the tie cells drive
set tie_nets {}
dict for {name spare} $spares {
  lassign $spare inst cluster kind
  if {$kind in {tielo tiehi}} {
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
foreach cluster [dict keys $centres] {
  foreach polarity {low high} {
    set net [$block findNet spare_${cluster}_$polarity]
    if {$net ne "NULL"} {
      dict set tie_nets [$net getName] $net
    }
  }
}
set strays {}
dict for {name net} $tie_nets {
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend strays "$name reaches [pin_name $iterm]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend strays "$name reaches port [$bterm getName]"
  }
}
judge "tie nets" "non-spare pins on [dict size $tie_nets] tie nets: [llength $strays]" $strays

# Tie nets are wired on M1 to M3 alone, so that a metal-only change can cut a
# branch off any of them while M4 and above stay as they are.
set tie_top_layer M3
set tie_top_level [[[ord::get_db_tech] findLayer $tie_top_layer] getRoutingLevel]
set tie_layer_nets {}
set tie_wire_faults {}
dict for {name net} $tie_nets {
  set layers [net_wire_layers $net]
  if {[dict size $layers] == 0} {
    lappend tie_wire_faults "$name has no wire"
    continue
  }
  set above {}
  dict for {layer reach} $layers {
    dict incr tie_layer_nets $layer
    if {$reach > $tie_top_level} {
      lappend above $layer
    }
  }
  if {[llength $above]} {
    lappend tie_wire_faults "$name on [join [lsort $above] {, }]"
  }
}
set layer_counts [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[dict exists $tie_layer_nets [$layer getName]] ? "[$layer getName] [dict get $tie_layer_nets [$layer getName]]" : [continue]}
}]
lappend body "" "tie nets by layer of their wires and vias: [join $layer_counts {, }]"
judge "tie wiring" "[expr {[dict size $tie_nets] - [llength $tie_wire_faults]}] of [dict size $tie_nets] tie nets wired on $tie_top_layer and below" \
  [expr {[dict size $tie_nets] ? $tie_wire_faults : [list "no tie nets"]}]

# scan chains: a flop's scan and data pins see a tie net or nothing
set flops 0
set chained {}
dict for {name spare} $pool {
  lassign $spare inst cluster kind
  if {$kind ne "flop"} {
    continue
  }
  incr flops
  foreach pin {SI D SE QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getName] in [list spare_${cluster}_low spare_${cluster}_high] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend chained "$name/$pin on [$net getName]"
    }
  }
}
judge "scan chains" "scan and data pins of $flops flops$of_pool joined to the design: [llength $chained]" $chained

# clock trees, by the clocks that timing finds at each spare pin
set clock_faults {}
set spare_pins 0
set clocked 0
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend clock_faults "the constraints could not be read: $message"
} else {
  dict for {name spare} $pool {
    lassign $spare inst cluster kind
    foreach iterm [signal_iterms $inst] {
      incr spare_pins
      set net [$iterm getNet]
      set clocks [lmap clock [get_property [get_pins [pin_name $iterm]] clocks] {get_name $clock}]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clocks "clock net [$net getName]"
      }
      if {[llength $clocks]} {
        incr clocked
        lappend clock_faults "[pin_name $iterm] reached by [join $clocks {, }]"
      }
    }
  }
}
judge "clock trees" "$clocked of $spare_pins spare pins$of_pool reached by a clock" $clock_faults

# threshold, placement status and dont_touch; the used spares have their own item
set slvt {}
set unfixed {}
set touchable {}
set kept 0
dict for {name spare} $spares {
  lassign $spare inst cluster kind
  if {[string match *_SL [[$inst getMaster] getName]]} {
    lappend slvt "$name is [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend unfixed "$name [$inst getPlacementStatus]"
  }
  if {$kind ne "flop" && [dict exists $pool $name]} {
    incr kept
    if {![$inst isDoNotTouch]} {
      lappend touchable $name
    }
  }
}
dict for {name net} $tie_nets {
  if {![$net isDoNotTouch]} {
    lappend touchable "net $name"
  }
}
judge threshold "[llength $slvt] of $spare_count spares slvt" $slvt
judge placement "[expr {$spare_count - [llength $unfixed]}] of $spare_count spares FIRM" $unfixed
set marked [expr {$kept + [dict size $tie_nets]}]
judge dont_touch "[expr {$marked - [llength $touchable]}] of $marked gates, ties and tie nets$of_pool dont_touch" $touchable

# the polarity of each tied input against the plan
set tied_inputs 0
set wrong_ties {}
dict for {name spare} $pool {
  lassign $spare inst cluster kind
  if {$kind eq "" || [dict get $planned_tie $kind] eq "-"} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL"
        || [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
      continue
    }
    incr tied_inputs
    if {[$net getName] ne "spare_${cluster}_[dict get $planned_tie $kind]"} {
      lappend wrong_ties "[pin_name $iterm] on [$net getName], planned [dict get $planned_tie $kind]"
    }
  }
}
judge "tie polarity" "[expr {$tied_inputs - [llength $wrong_ties]}] of $tied_inputs tied inputs$of_pool on the tie net of their kind" $wrong_ties

# Each spare against its slot in the cluster footprint. The footprint's corner
# is the one that most of the cluster's cells give, so a single moved cell
# shows, while a cluster moved as a whole would not.
set slots {}
set slot_faults {}
set cursor {lower 0 upper 0}
foreach {kind master count tie row} $plan {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    lappend slot_faults "no cell $master in the database"
    continue
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    dict set slots [expr {$count > 1 ? "${kind}_$copy" : $kind}] [list $row [dict get $cursor $row]]
    dict incr cursor $row [$cell getWidth]
  }
}
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set row_orients {}
set row_height 0
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [dict get $orients [$row getOrient]]
  set row_height [[$row getSite] getHeight]
}
set in_place 0
set off_place {}
dict for {cluster entry} $clusters {
  set corners {}
  set members {}
  foreach inst [dict get $entry insts] {
    regexp {^spare_\d+_(.+)$} [$inst getName] -> slot
    if {![dict exists $slots $slot]} {
      lappend slot_faults "[$inst getName] has no slot in the plan"
      continue
    }
    lassign [dict get $slots $slot] row offset
    set rise [expr {$row eq "upper" ? $row_height : 0}]
    lassign [$inst getLocation] x y
    set corner [list [expr {$x - $offset}] [expr {$y - $rise}]]
    dict incr corners $corner
    lappend members [list $inst $offset $rise]
  }
  if {[dict size $corners] == 0} {
    continue
  }
  lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $corners] 0] left lower
  foreach member $members {
    lassign $member inst offset rise
    lassign [$inst getLocation] x y
    set planned_x [expr {$left + $offset}]
    set planned_y [expr {$lower + $rise}]
    set planned_orient [expr {[dict exists $row_orients $planned_y] ? [dict get $row_orients $planned_y] : "no row"}]
    set orient [dict get $orients [$inst getOrient]]
    if {$x != $planned_x || $y != $planned_y || $orient ne $planned_orient} {
      dict set off_place [$inst getName] [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" [$inst getName] \
        [microns $x] [microns $y] $orient [microns $planned_x] [microns $planned_y] $planned_orient]
    } else {
      incr in_place
    }
  }
}
judge places "$in_place of $spare_count spares in their slot of the cluster footprint" [concat $slot_faults [dict values $off_place]]

# the change's spares against the map, and the pool left
proc load_count {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc off_tie_pins {inst cluster} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT" && $net ne "NULL" && [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
      lappend pins [pin_name $iterm]
    } elseif {$direction in {OUTPUT INOUT} && ![string match spare_${cluster}_* [expr {$net eq "NULL" ? "" : [$net getName]}]]
              && [load_count $iterm] > 0} {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

if {$mapped} {
  dict for {name spare} $pool {
    lassign $spare inst cluster kind
    if {$kind ne "" && [llength [off_tie_pins $inst $cluster]]} {
      lappend map_faults "$name is wired into the design ([join [off_tie_pins $inst $cluster] {, }]) but not in the map"
    }
  }
  set map_clusters [lsort -unique [lmap name [dict keys $used] {regsub {^spare_(\d+)_.*$} $name {\1}}]]
  judge "spare map" "$map_rows rows for [dict size $used] spares in [llength $map_clusters] clusters, [file tail $map_path]" $map_faults

  set used_faults {}
  set used_good 0
  dict for {name entry} $used {
    if {![dict exists $spares $name] || [lindex [dict get $spares $name] 2] eq ""} {
      lappend used_faults "$name of the map is no spare of the database"
      continue
    }
    set faults {}
    lassign [dict get $spares $name] inst cluster kind
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry cell]} {
      lappend faults "$name is $master, the map gives [dict get $entry cell]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[dict exists $off_place $name]} {
      lappend faults [dict get $off_place $name]
    }
    if {[$inst isDoNotTouch]} {
      lappend faults "$name is still dont_touch"
    }
    set map_pins [dict get $entry pins]
    set cell_pins {}
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      lappend cell_pins $pin
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      if {![dict exists $map_pins $pin]} {
        lappend faults "$name/$pin is not in the map"
        continue
      }
      if {$net ne [dict get $map_pins $pin]} {
        lappend faults "$name/$pin is on [expr {$net eq {} ? {no net} : $net}], the map gives [dict get $map_pins $pin]"
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction in {OUTPUT INOUT} && [load_count $iterm] == 0} {
        lappend faults "$name/$pin drives no load"
      }
      if {$direction eq "INPUT" && [regexp {^spare_(\d+)_(low|high)$} $net -> tie_cluster] && $tie_cluster ne $cluster} {
        lappend faults "$name/$pin is on the tie net $net of another cluster"
      }
    }
    foreach pin [dict keys $map_pins] {
      if {$pin ni $cell_pins} {
        lappend faults "$name has no pin $pin of the map"
      }
    }
    if {[llength [off_tie_pins $inst $cluster]] == 0} {
      lappend faults "$name is in the map but wired to nothing of the design"
    }
    if {[llength $faults]} {
      lappend used_faults {*}$faults
    } else {
      incr used_good
    }
  }
  judge "used spares" "$used_good of [dict size $used] spares of the map FIRM in their slot, not dont_touch, every pin on its net of the map" $used_faults

  # pool left by cluster and kind
  set columns [format "%-8s" cluster]
  foreach kind $kinds {
    append columns [format " %5s" $kind]
  }
  lappend body "" "pool left" "$columns   left  used"
  set left_totals {}
  foreach cluster [lsort [dict keys $clusters]] {
    set line [format "%-8s" $cluster]
    set left 0
    foreach kind $kinds {
      set found [llength [lmap name [dict keys $pool] {
        expr {[lrange [dict get $pool $name] 1 2] eq [list $cluster $kind] ? 1 : [continue]}
      }]]
      append line [format " %5d" $found]
      dict incr left_totals $kind $found
      incr left $found
    }
    set all [llength [dict get $clusters $cluster insts]]
    lappend body [format "%s %6d %5d" $line $left [expr {$all - $left}]]
  }
  set line [format "%-8s" all]
  foreach kind $kinds {
    append line [format " %5d" [expr {[dict exists $left_totals $kind] ? [dict get $left_totals $kind] : 0}]]
  }
  lappend body [format "%s %6d %5d" $line [dict size $pool] [expr {$spare_count - [dict size $pool]}]]
  set used_kinds [lmap kind $kinds {
    set count [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
    set left [expr {[dict exists $left_totals $kind] ? [dict get $left_totals $kind] : 0}]
    expr {$count > $left ? "[expr {$count - $left}] $kind" : [continue]}
  }]
  judge "pool left" "[dict size $pool] of $spare_count spares left, [expr {$spare_count - [dict size $pool]}] used ([join $used_kinds {, }])" {}
}

# spare list for ECOs, the pool left alone
set handle [open $reports/spare_list.csv w]
puts $handle instance,cell,x_um,y_um,orientation,inputs
foreach name [lsort [dict keys $pool]] {
  set inst [lindex [dict get $pool $name] 0]
  lassign [$inst getLocation] x y
  set ties [lmap iterm [signal_iterms $inst] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    string cat [[$iterm getMTerm] getName] = [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  }]
  puts $handle [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
    [dict get $orients [$inst getOrient]] [join $ties " "]]
}
close $handle

finish
