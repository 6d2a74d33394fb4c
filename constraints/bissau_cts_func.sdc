# periods, uncertainties and budgets of the grade (mission or fast)
source constraints/grades.tcl
set core_period [grade_value core_period]
set axi_period [grade_value axi_period]
set rx_period [grade_value rx_period]
set scan_period [grade_value scan_period]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
# axi_clk is core_clk divided by two in the PLL, so both rise at 0 and every
# path between them is timed on the nearest edges
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$lane -period $rx_period -waveform [list 0 [expr {$rx_period / 2.0}]] [get_ports rx_clk$lane]
}
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2.0}]] [get_ports scan_clk]

set_clock_uncertainty -setup [grade_value core_setup_unc] [get_clocks core_clk]
set_clock_uncertainty -setup [grade_value axi_setup_unc] [get_clocks axi_clk]
set_clock_uncertainty -setup [grade_value rx_setup_unc] [get_clocks rx_clk*]
set_clock_uncertainty -setup [grade_value scan_setup_unc] [get_clocks scan_clk]
set_clock_uncertainty -hold [grade_value hold_unc] [all_clocks]

# functional mode, in which the test clock muxes pass core_clk and axi_clk and the scan chains are closed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in functional mode. the mapped clock muxes keep a term of
# both clock inputs that the select can't block, so the idle clock is held low
set_case_analysis 0 [get_ports scan_clk]

set_load 10 [all_outputs]

# on-chip variation, doubled on the SRAMs because they have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# links, against each recovered clock at its pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_clk$lane -max [grade_value rx_data_max] [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min [grade_value rx_data_min] [get_ports rx_data$lane*]
}

# sysref
set_input_delay {*}$core -max [grade_value sysref_max] [get_ports sysref]
set_input_delay {*}$core -min 0 [get_ports sysref]

# register bus
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_input_delay {*}$axi -max [grade_value axi_port_max] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [grade_value axi_port_max] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# sequencer
set_input_delay {*}$core -max [grade_value seq_max] [get_ports seq_*]
set_input_delay {*}$core -min 0 [get_ports seq_*]

# readout
set_input_delay {*}$core -max [grade_value ro_max] [get_ports ro_ready]
set_input_delay {*}$core -min 0 [get_ports ro_ready]
set_output_delay {*}$core -max [grade_value ro_max] [get_ports {ro_data ro_valid ro_last}]
set_output_delay {*}$core -min 0 [get_ports {ro_data ro_valid ro_last}]

# continuum detector pass-through
set_input_delay {*}$core -max [grade_value cd_max] [get_ports cd_in_*]
set_input_delay {*}$core -min 0 [get_ports cd_in_*]
set_output_delay {*}$core -max [grade_value cd_max] [get_ports cd_out_*]
set_output_delay {*}$core -min 0 [get_ports cd_out_*]

# the reset ports are asynchronous. core_rst_n and axi_rst_n meet the reset
# synchronizers of the clock control, and each rx_rst_n the one inside its lane
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n rx_rst_n*}]

# SYNC~ is sampled by each converter on its own clock, so it is bounded as a
# crossing and has no output budget against core_clk
set_max_delay 700 -ignore_clock_latency -to [get_ports rx_sync_n*]
set_false_path -hold -to [get_ports rx_sync_n*]

# the scan ports carry nothing while scan_en is low, and their chains pass
# several clock trees. they are timed in shift mode and only bounded here
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 700 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
