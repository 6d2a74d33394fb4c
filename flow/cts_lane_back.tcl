# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx6f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# 15 ps of the lane's 60 ps skew budget are kept for routing
set clock_max_skew 45
set clock_sink_slew 55

# the test clock mux of rx_clk stands beside the rx_clk pin, not between the two pins
# that it selects from, so that the link capture registers see a short tree
set clock_root_cells {
  {u_rx_clock_mux/* rx_clk}
}

# The chip times the registers that face the rx_data ports to the mean rx_clk
# arrival of release 1.3, so rx_clk is delayed at its functional mux input by
# the tree's own buffers until its registers' mean insertion, in the flow's
# estimate at SS after the tree, is nearest a set target. The tree takes five
# or six levels from placements close to one another, 13 ps apart
set clock_root_targets {
  {rx_clk 165.0 u_rx_clock_mux/u_mux/A1 BUFx4f_ASAP7_75t_L}
}

# timing repair after the tree and at global route, with margins 5 ps above
# the floors of +15 ps setup and +5 ps hold that sign-off holds each level to
set setup_margin 20
set hold_margin 10

# routing
set route_layer_adjustment 0.20
set route_slack_floor -30

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# eco on the routed layout
set eco_setup_margin 20
set eco_hold_margin 5
