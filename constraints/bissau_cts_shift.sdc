# periods, uncertainties and budgets of the grade (mission or fast)
source constraints/grades.tcl
set core_period [grade_value core_period]
set axi_period [grade_value axi_period]
set rx_period [grade_value rx_period]
set scan_period [grade_value scan_period]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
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

# scan shift, in which the test clock muxes put every register on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the functional clocks are stopped while shifting. the mapped clock muxes keep a
# term of both clock inputs that the select can't block, and the lanes' timing
# views can't show their own mux on rx_clk, so all of them are held low
set_case_analysis 0 [get_ports {core_clk axi_clk rx_clk*}]

set_load 10 [all_outputs]

# on-chip variation, doubled on the SRAMs because they have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# tester ports
set shift_inputs [get_ports {rx_data* sysref s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready seq_* ro_ready cd_in_* scan_in*}]
set_input_delay {*}$shift -max 4000 $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# the reset ports stay asynchronous, and the scan muxes of their synchronizers block them while shifting
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
