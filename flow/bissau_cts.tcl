set design_top bissau_cts

# the die of release 1.0, which the lane's width and the strips give
set die_size {574.668 287.28}

# outline: the lanes in one row between a south strip and a north strip, 2:1 overall
set core_margin 1.08
set lane_master cts_lane
set lane_count 8
set lane_channel 10.0
set side_strip 14.04
set south_strip 15.12
set tap_distance 25
set row_min_width 14.0
set macro_halo 1.08

proc lane_width {} {
  global lane_master
  microns [[[ord::get_db] findMaster $lane_master] getWidth]
}

# lane origins sit on the M5 pitch, so the lanes' pins land on the top's tracks
proc lane_pitch {} {
  global lane_channel
  expr {ceil(([lane_width] + $lane_channel) / 0.048) * 0.048}
}

proc core_outline {cell_area macro_area} {
  global lane_count side_strip core_margin
  set width [expr {2 * $side_strip + ($lane_count - 1) * [lane_pitch] + [lane_width]}]
  list $width [expr {($width + 2 * $core_margin) / 2 - 2 * $core_margin}]
}

proc lane_left {index} {
  global core_left side_strip
  expr {ceil(($core_left + $side_strip) / 0.048) * 0.048 + $index * [lane_pitch]}
}

# north strip: each lane's integrator sram above it, against the north edge, pins
# towards the centre of the block, and the two table srams side by side at the centre
set table_gap 10.0

proc place_macros {} {
  global lane_count south_strip core_bottom core_top core_left core_right table_gap
  for {set index 0} {$index < $lane_count} {incr index} {
    place_macro -macro_name [[macro_named u_lane$index] getName] \
      -location [list [lane_left $index] [expr {$core_bottom + $south_strip}]] -orientation R0 -exact
  }

  for {set index 0} {$index < $lane_count} {incr index} {
    set inst [macro_named u_integrator$index.*]
    set width [microns [[$inst getMaster] getWidth]]
    set y [expr {floor(($core_top - [microns [[$inst getMaster] getHeight]]) / 0.048) * 0.048}]
    if {$index < $lane_count / 2} {
      place_on_grid $inst [lane_left $index] $y MY
    } else {
      place_on_grid $inst [expr {[lane_left $index] + [lane_width] - $width}] $y R0
    }
  }

  set centre [expr {($core_left + $core_right) / 2}]
  set chirp [macro_named *u_chirp_ram*]
  set width [microns [[$chirp getMaster] getWidth]]
  set y [expr {floor(($core_top - [microns [[$chirp getMaster] getHeight]]) / 0.048) * 0.048}]
  place_on_grid $chirp [expr {$centre - $table_gap / 2 - $width}] $y MY
  place_on_grid [macro_named *u_spec_ram*] [expr {$centre + $table_gap / 2}] $y R0
}

# register stages fenced near their loads: the broadcast stage just above its lane, the
# pass-through stages a fifth of the width from each edge, the readout's skid buffer
# at the east end beside the ro_ ports, and the sysref capture in the south strip
# under the centre channel
proc place_groups {} {
  global lane_count south_strip core_bottom core_left core_right macro_halo
  set lane_top [expr {$core_bottom + $south_strip + [microns [[[ord::get_db] findMaster cts_lane] getHeight]]}]
  set regions {}
  for {set index 0} {$index < $lane_count} {incr index} {
    lappend regions [list u_bc_stage$index [lane_left $index] [expr {$lane_top + $macro_halo}] \
      [expr {[lane_left $index] + [lane_width]}] [expr {$lane_top + $macro_halo + 8}]]
  }
  foreach {name share} {u_cd_stage1 0.2 u_cd_stage2 0.8} {
    set x [expr {$core_left + $share * ($core_right - $core_left)}]
    lappend regions [list $name [expr {$x - 12}] [expr {$lane_top + $macro_halo}] [expr {$x + 12}] [expr {$lane_top + $macro_halo + 24}]]
  }
  set east_sram [macro_named u_integrator[expr {$lane_count - 1}].*]
  lappend regions [list u_ro_buffer [expr {$core_right - 40}] [expr {$lane_top + 2 * $macro_halo + 8}] \
    $core_right [expr {[microns [[$east_sram getBBox] yMin]] - $macro_halo}]]
  set middle [expr {$lane_count / 2}]
  set channel_left [expr {[lane_left [expr {$middle - 1}]] + [lane_width]}]
  lappend regions [list u_sysref_capture [expr {$channel_left - 4}] $core_bottom \
    [expr {[lane_left $middle] + 4}] [expr {$core_bottom + $south_strip - $macro_halo}]]

  set block [ord::get_db_block]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set db_region [odb::dbRegion_create $block $name]
    $db_region setRegionType EXCLUSIVE
    odb::dbBox_create $db_region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [$block getDefUnits])}}]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "$name\[./\]*" [string map {\\ {}} [$inst getName]]]} {
        $db_region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "floorplan: no cells in $name"
    }
    puts "floorplan: $members cells held in $name"
  }
}

# pins: each lane's link under it, sysref under the centre channel
set pin_hor_layer M6
set pin_ver_layer M7

proc pin_sides {} {
  global lane_count
  set sides {}
  for {set index 0} {$index < $lane_count} {incr index} {
    set box [[macro_named u_lane$index] getBBox]
    lappend sides [list south "rx_clk$index rx_rst_n$index rx_data$index* rx_sync_n$index" \
      [microns [$box xMin]] [microns [$box xMax]]]
  }
  set middle [expr {$lane_count / 2}]
  set west [microns [[[macro_named u_lane[expr {$middle - 1}]] getBBox] xMax]]
  set east [microns [[[macro_named u_lane$middle] getBBox] xMin]]
  lappend sides [list south sysref $west $east]

  # the scan ports of chains 2N and 2N+1 stand above lane N, whose chains close them
  for {set index 0} {$index < $lane_count} {incr index} {
    set box [[macro_named u_lane$index] getBBox]
    set ports [lmap chain [list [expr {2 * $index}] [expr {2 * $index + 1}]] {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]
    lappend sides [list north [concat {*}$ports] [microns [$box xMin]] [microns [$box xMax]]]
  }
  lappend sides {north {core_clk axi_clk scan_clk core_rst_n axi_rst_n test_mode scan_en s_axi_* seq_*}}
  lappend sides {east {ro_* cd_out_*}}
  lappend sides {west {cd_in_*}}
  return $sides
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid: M6 straps join the lanes' M5 pins, M7 straps are the block's supply
# pins, and M5 straps over the rows and srams carry the rails up. A lane's current
# enters the top at the ends and the middle of its M5 pins. The M6 pairs are set
# so that a VDD strap lies on the south ends, a pair straddles the middle and a VSS
# strap lies on the north ends, which needs a pitch that divides half the distance
# between the two end straps. The plan's power-grid section derives the sizes.
set m6_pitch_max 5.4
set lane_pin_end 0.012

proc lane_pin_rows {layer width spacing} {
  global m6_pitch_max lane_pin_end
  set lane [macro_named u_lane0]
  set south_end [expr {[microns [[$lane getBBox] yMin]] + $lane_pin_end}]
  set half [expr {([microns [[$lane getMaster] getHeight]] - 2 * $lane_pin_end - $width - $spacing) / 2}]
  set pitch [expr {round($half / ceil($half / $m6_pitch_max) * 1000) / 1000.0}]
  set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
  set offset [expr {round(fmod($south_end - $core_bottom, $pitch) * 1000) / 1000.0}]
  list $pitch $offset POWER
}

set supply_pin_layer M7
set rail_layers {M1 M2}
set straps {
  {M5 0.12 0.12 4.32 1.0}
  {M6 0.416 0.096 - lane_pin_rows}
  {M7 0.544 0.096 10.8 2.0}
}
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
}
set macro_grids {
  {lanes cts_lane {} {{M5 M6}}}
  {sram fakeram_256x64 {} {{M4 M5}}}
}

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
set sync_first_stage *sync*stage1*
set scan_bands rows
set scan_band_width 5.4

# chains 2N and 2N+1 close through lane N's two chains
proc chain_block {chain} {
  list u_lane[expr {$chain / 2}] "scan_in\[[expr {$chain % 2}]\]" "scan_out\[[expr {$chain % 2}]\]"
}

# placement
set place_density 0.60
set slvt_limit_pct 32

# cells between the srams of the north strip draw wires across them, where M6 is
# the only horizontal layer, so the placer weighs routing as well
set place_routability 1

# the read words of the integrators cross half the strip to the readout, and
# buffering for length alone leaves them short, so setup is repaired once placed
set place_setup_margin 10

# spare pool over the rows: the south strip, and the north strip above the
# broadcast stages' fences up to the srams. Regions as shares of the core
set spare_reach 40
set spare_regions {
  {south 0.0 0.0 1.0 0.049 9 1}
  {north 0.0 0.745 1.0 1.0 10 2}
}
