# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx6f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_sink_slew 55

# the tree reaches each lane pin early by the lane's own latency from its timing
# view, so the bound is the top's share of the block skew, not the whole 100 ps
set clock_max_skew 40

# Leaves drive at most 16 registers. With leaves of up to 64, a register moved
# by two sites regrouped the leaves, and the builder then balanced the upper
# levels anew against the lanes' latency: the top's flops came out one buffer
# shallower or deeper and up to 25 ps apart. Leaves of 16 gave one tree on the
# placement and on eleven moved ones (runs/clock_arrival_1_5.rst)
set clock_sink_cluster_size 16

# test clock muxes beside their functional clock pins, and each rx_clk port
# buffered in the south strip with no tree at the top, since each lane builds its own
set clock_root_cells {
  {u_clock_control.u_core_mux/* core_clk}
  {u_clock_control.u_axi_mux/* axi_clk}
}
for {set index 0} {$index < $lane_count} {incr index} {
  lappend clock_root_cells [list {} rx_clk$index]
}

# The sysref registers stand in the south strip, 200 um down the centre channel
# from every other core_clk sink. Left to the tree builder, that branch ties with
# the rest of the tree, and where its estimate puts the branch later, the whole
# tree hangs from the top of the channel and comes out about 150 ps longer
# (runs/top_tree_form.rst). A buffer at the top of the channel drives them, so
# the builder sees one sink beside the others.
set clock_far_buffer BUFx12f_ASAP7_75t_L
set clock_far_sinks {
  {south_clock {u_sysref.stage2$_DFF_P_/CLK u_sysref_capture.captured$_DFF_P_/CLK} centre_channel_top}
}

proc centre_channel_top {} {
  global lane_count
  set west [[macro_named u_lane[expr {$lane_count / 2 - 1}]] getBBox]
  set east [[macro_named u_lane[expr {$lane_count / 2}]] getBBox]
  list [microns [expr {([$west xMax] + [$east xMin]) / 2}]] [microns [$west yMax]]
}

# The chip's facing registers are timed to the mean clock arrival of release
# 1.3 at the registers that face the ports (runs/clock_arrival_1_3.csv: core_clk
# 356.8 ps, axi_clk 347.6 ps at SS in sign-off's extraction). Each clock is
# delayed at its functional mux input by the tree's own buffers until that mean,
# in the flow's estimate at SS after the tree, is nearest a target: the 1.3
# figure plus what the estimate reads above the extracted layout for that
# tree. A chain of fixed length held the arrival only for the form it was sized
# on, and axi_clk balanced to core_clk's estimate came out 17 ps later than
# core_clk in the extraction, where 1.3 had it 9 ps earlier.
#
# axi_clk has a short tree of its own, and its chain sits at its functional
# input to the test mux: while shifting, the tree builder balances scan_clk
# through both muxes itself, and a delay behind the mux put the axi_clk
# registers 520 ps after the others. The chains are of the tree's own buffers,
# so that they scale with the tree between the corners
set clock_root_targets {
  {core_clk 408.1 u_clock_control.u_core_mux/u_mux/A1 BUFx4f_ASAP7_75t_L 1 ports}
  {axi_clk 369.8 u_clock_control.u_axi_mux/u_mux/A1 BUFx4f_ASAP7_75t_L 1 ports}
}

# timing repair after the tree and at global route, with margins 5 ps above
# the floors of +15 ps setup and +5 ps hold that sign-off holds each level to
set setup_margin 20
set hold_margin 10

# global route
set route_slack_floor -30

# wires that cross the srams of the north strip have M6 alone. Holding back
# any share of it left a few gcell edges one or two tracks over the adjusted
# capacity, though every one had free tracks, so none is held back
set route_layer_adjustment 0.0

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# eco on the routed layout
set eco_setup_margin 20
set eco_hold_margin 20
# and 15 ps more between core_clk and axi_clk, for the clock window
set clock_window_margin 15
