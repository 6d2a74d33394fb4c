name,figure,value
bissau_cts,bench_cycles_per_block,1024
bissau_cts,cell_area_um2,1934.05
bissau_cts,core_area_um2,163233
bissau_cts,die_area_um2,165091
bissau_cts,die_aspect,2.00038
bissau_cts,excepted_endpoints,104
bissau_cts,exceptions,16
bissau_cts,hold_slack_ns,0.014921
bissau_cts,max_delays_ns,0.7
bissau_cts,period_ns,0.941176
bissau_cts,power_mw,344.007
bissau_cts,setup_slack_ns,0.085805
bissau_cts,synth_cells,8064
bissau_cts,timed_endpoints,10546
bissau_cts,wire_length_um,360763
cts_lane,bench_cycles_per_block,1024
cts_lane,cell_area_um2,4692.82
cts_lane,core_area_um2,11091
cts_lane,die_area_um2,11638.4
cts_lane,excepted_endpoints,110
cts_lane,exceptions,24
cts_lane,hold_slack_ns,0.009578
cts_lane,max_delays_ns,0.7
cts_lane,period_ns,0.941176
cts_lane,power_mw,39.8244
cts_lane,setup_slack_ns,0.046228
cts_lane,synth_cells,26934
cts_lane,timed_endpoints,22370
cts_lane,wire_length_um,134398
