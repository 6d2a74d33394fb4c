set design_top cts_lane

# core. The die of release 1.0 is kept: derived again from the cells of 1.1
# the core would gain a row and a site and leave the outline goals
set die_size {59.292 196.29}
set core_utilization 0.53
set core_aspect 3.4
set core_margin 1.08
set tap_distance 25
set row_min_width 14.0

proc core_outline {cell_area macro_area} {
  global core_utilization core_aspect
  set area [expr {($cell_area + $macro_area) / $core_utilization}]
  set width [expr {sqrt($area / $core_aspect)}]
  list $width [expr {$area / $width}]
}

# srams in two columns along the long edges, south to north in data-flow order:
# instance pattern, edge, centre as a share of the core height
set macro_halo 1.08
set sram_places {
  {*u_overlap*            west 0.26}
  {*u_delay256*           west 0.50}
  {*u_delay128*           east 0.42}
  {*u_delay64*            east 0.59}
  {*u_bitrev*ram?0?*      west 0.77}
  {*u_bitrev*ram?1?*      east 0.77}
}

# every macro pin is on its west edge, so the west column is mirrored to face the interior
proc place_macros {} {
  global sram_places core_left core_right core_bottom core_top
  foreach place $sram_places {
    lassign $place pattern edge share
    set inst [macro_named $pattern]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [expr {$core_bottom + $share * ($core_top - $core_bottom) - $height / 2}]
    if {$edge eq "west"} {
      place_on_grid $inst $core_left $y MY
    } else {
      place_on_grid $inst [expr {$core_right - $width}] $y R0
    }
    block_pin_vias $inst
  }
}

# The pins are 24 nm squares, 24 nm from the macro's own supply rows, and its M4
# obstruction stops 0.1 um inside the edge. A V4 via on a pin has an M4 enclosure
# that reaches into that strip against both, so V4 is blocked over the strip and
# the router reaches every pin along its M4 track from outside the macro.
set pin_via_keepout 0.2

proc block_pin_vias {inst} {
  global pin_via_keepout
  set block [ord::get_db_block]
  set depth [expr {round($pin_via_keepout * [$block getDefUnits])}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $depth}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $depth}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] $x0 [$box yMin] $x1 [$box yMax]
}

# pins
set pin_hor_layer M4
set pin_ver_layer M5
proc pin_sides {} {
  return {
    {south {rx_*}}
    {north {core_clk core_rst_n scan_clk test_mode scan_en scan_in* scan_out* bc_* cfg_* pw_* st_*}}
  }
}

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# power grid: rails, straps that are the block's supply pins, and the srams' M4 pins
# joined to the straps that cross them
set supply_pin_layer M5
set rail_layers {M1 M2}
set straps {
  {M5 0.216 0.12 4.32 centred}
}
# The kit's wide power via for 0.216 um M5 takes two rows of cuts on the srams'
# 0.096 um M4 rows, and its M4 pad is then 4 minimum widths tall, which the deck's
# M4.W.3 forbids, so the plain V4 arrays serve instead
set grid_connects {
  {M1 M2}
  {M2 M5 {} M5_M4widePWR.*}
}
set macro_grids {
  {sram {fakeregfile_128x64 fakeregfile_64x64} {} {{M4 M5 {} M5_M4widePWR.*}}}
}

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 2
set sync_first_stage *sync*stage1*
set scan_bands rows
set scan_band_width 5.4

# the shift constraints give a lockup latch from the core_clk tree half a core
# period less the 300 ps scan_clk uncertainty, 100 ps at the fast grade, so the
# lane's latches are the fast threshold form
set lockup_latch DLLx1_ASAP7_75t_SL

# placement
set place_density 0.62
set slvt_limit_pct 32

# spare pool: a finer grid over the south band, where the link and elastic
# buffer lie, and a coarser one over the rest. Regions as shares of the core:
# name, x0 y0 x1 y1, columns and rows
set spare_reach 15
set spare_regions {
  {link 0.0 0.0 1.0 0.28 6 4}
  {core 0.0 0.28 1.0 1.0 3 8}
}
