name,figure,value
bissau_cts,bench_cycles_per_block,1024
bissau_cts,cell_area_um2,2026.59
bissau_cts,core_area_um2,163233
bissau_cts,die_area_um2,165091
bissau_cts,die_aspect,2.00038
bissau_cts,excepted_endpoints,104
bissau_cts,exceptions,16
bissau_cts,hold_slack_ns,0.01404
bissau_cts,max_delays_ns,0.7
bissau_cts,period_ns,0.941176
bissau_cts,power_mw,348.971
bissau_cts,setup_slack_ns,0.076385
bissau_cts,synth_cells,8724
bissau_cts,timed_endpoints,10548
bissau_cts,wire_length_um,360664
bissau_cts_1250,bench_cycles_per_block,1024
bissau_cts_1250,cell_area_um2,2026.59
bissau_cts_1250,core_area_um2,163233
bissau_cts_1250,die_area_um2,165091
bissau_cts_1250,die_aspect,2.00038
bissau_cts_1250,excepted_endpoints,104
bissau_cts_1250,exceptions,16
bissau_cts_1250,hold_slack_ns,0.01404
bissau_cts_1250,max_delays_ns,0.7
bissau_cts_1250,period_ns,0.8
bissau_cts_1250,power_mw,409.17
bissau_cts_1250,setup_slack_ns,0.015209
bissau_cts_1250,synth_cells,8724
bissau_cts_1250,timed_endpoints,10548
bissau_cts_1250,wire_length_um,360664
cts_lane,bench_cycles_per_block,1024
cts_lane,cell_area_um2,4866
cts_lane,core_area_um2,11091
cts_lane,die_area_um2,11638.4
cts_lane,excepted_endpoints,110
cts_lane,exceptions,24
cts_lane,hold_slack_ns,0.009945
cts_lane,max_delays_ns,0.7
cts_lane,period_ns,0.941176
cts_lane,power_mw,40.3746
cts_lane,setup_slack_ns,0.088885
cts_lane,synth_cells,29279
cts_lane,timed_endpoints,22370
cts_lane,wire_length_um,133698
cts_lane_1250,bench_cycles_per_block,1024
cts_lane_1250,cell_area_um2,4866
cts_lane_1250,core_area_um2,11091
cts_lane_1250,die_area_um2,11638.4
cts_lane_1250,excepted_endpoints,110
cts_lane_1250,exceptions,24
cts_lane_1250,hold_slack_ns,0.009945
cts_lane_1250,max_delays_ns,0.7
cts_lane_1250,period_ns,0.8
cts_lane_1250,power_mw,47.3551
cts_lane_1250,setup_slack_ns,0.018293
cts_lane_1250,synth_cells,29279
cts_lane_1250,timed_endpoints,22370
cts_lane_1250,wire_length_um,133698
