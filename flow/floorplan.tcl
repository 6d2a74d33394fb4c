source $::env(SETTINGS)
source flow/platform.tcl
source flow/query.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the macro pins sit on the M4 tracks when its origin is on the M4 pitch
proc place_on_grid {inst x y orientation} {
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# cells after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [[ord::get_db] getLibs] {
  set db_site [$lib findSite $site]
  if {$db_site ne "NULL"} {
    break
  }
}
set site_width [microns [$db_site getWidth]]
set row_height [microns [$db_site getHeight]]
# whole sites and rows inside the outline, so the die never exceeds the plan's outline
lassign [core_outline $cell_area $macro_area] core_width core_height
set core_width [expr {floor($core_width / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor($core_height / $row_height + 1e-6) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derived core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "floorplan: die held at %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
} else {
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/timing.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
place_macros
set unplaced [lmap inst [macros_named *] {
  expr {[$inst getPlacementStatus] in {FIRM LOCKED} ? [continue] : [$inst getName]}
}]
if {[llength $unplaced] > 0} {
  error "floorplan: no place for [join $unplaced {, }]"
}
if {[info procs place_groups] ne ""} {
  place_groups
}

# rows stop a halo short of each macro, and pieces too short for their own taps go
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

write_db $::env(BUILD_DIR)/2_floorplan.odb
write_def $::env(BUILD_DIR)/2_floorplan.def
