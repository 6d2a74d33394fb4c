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
