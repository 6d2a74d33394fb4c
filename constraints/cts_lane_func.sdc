# port budgets of the lane
#
# every core_clk port of the lane is registered at the lane boundary, and the
# top drives and reads it from one register stage in the north strip, above
# the lane. the top's share of such a path keeps the mission's share of the
# period, 45% (constraints/grades.tcl: 420 ps at the mission's grade, 357 ps at
# the fast one):
#
#                                                  mission   fast
#   top register, clock to output                  60 ps     60 ps
#   two buffers and up to 80 um of wire           120 ps    120 ps
#   skew between top and lane registers           100 ps    100 ps
#   margin                                        140 ps     77 ps
#
# the lane keeps the rest of the period less the setup uncertainty for its own
# buffer, wire and register, both into and out of the lane: 941 - 420 - 28 =
# 493 ps at the mission's grade and 800 - 357 - 24 = 419 ps at the fast one.
#
# each rx_data bit passes one buffer in the top's south strip and at most
# 30 um of wire (60 ps), and rx_clk its own buffer and wire (at most 50 ps).
# against rx_clk at the lane pin the top's max and 200 ps min become the top's
# max + 60 ps and 200 - 50 = 150 ps. the rx_data capture registers must
# therefore keep their clock latency below about 140 ps.

# periods, uncertainties and budgets of the grade (mission or fast)
source constraints/grades.tcl
set core_period [grade_value core_period]
set rx_period [grade_value rx_period]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name rx_clk -period $rx_period -waveform [list 0 [expr {$rx_period / 2.0}]] [get_ports rx_clk]
create_clock -name scan_clk -period [grade_value scan_period] -waveform [list 0 [expr {[grade_value scan_period] / 2.0}]] [get_ports scan_clk]

set_clock_uncertainty -setup [grade_value core_setup_unc] [get_clocks core_clk]
set_clock_uncertainty -setup [grade_value rx_setup_unc] [get_clocks rx_clk]
set_clock_uncertainty -setup [grade_value scan_setup_unc] [get_clocks scan_clk]
set_clock_uncertainty -hold [grade_value hold_unc] [get_clocks {core_clk rx_clk scan_clk}]

# functional mode, in which the test clock mux passes rx_clk and the scan chains are closed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in functional mode. the mapped clock mux keeps a term of
# both clock inputs that its select can't block, so the idle clock is held low
set_case_analysis 0 [get_ports scan_clk]

set_load 10 [all_outputs]

# on-chip variation, doubled on the register files because they have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# broadcast, configuration and reset
set core_inputs [get_ports {core_rst_n bc_* cfg_*}]
set_input_delay {*}$core -max [grade_value lane_core_port_max] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# powers, status and SYNC~
set core_outputs [get_ports {rx_sync_n pw_* st_*}]
set_output_delay {*}$core -max [grade_value lane_core_port_max] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# link
set_input_delay -clock rx_clk -max [grade_value lane_rx_data_max] [get_ports rx_data*]
set_input_delay -clock rx_clk -min [grade_value lane_rx_data_min] [get_ports rx_data*]

# the link reset is asynchronous and only reaches the reset synchronizer on rx_clk
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# the gray pointers of the elastic buffer cross between rx_clk and core_clk. the
# bound keeps every bit within one cycle of the synchronizer's clock, so that the
# far side never samples two steps of the pointer at once
set_max_delay 700 -ignore_clock_latency -from [get_cells {*?write_gray[*}] -to [get_pins {*u_write_gray_sync/stage1*/D}]
set_false_path -hold -from [get_cells {*?write_gray[*}] -to [get_pins {*u_write_gray_sync/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_cells {*?read_gray[*}] -to [get_pins {*u_read_gray_sync/stage1*/D}]
set_false_path -hold -from [get_cells {*?read_gray[*}] -to [get_pins {*u_read_gray_sync/stage1*/D}]

# every other synchronizer and reset synchronizer takes a signal from the other
# clock or from a port at its first stage, which is bounded like the pointers
set_max_delay 700 -ignore_clock_latency -to [get_pins {*/stage1*/D}]
set_false_path -hold -to [get_pins {*/stage1*/D}]

# an elastic buffer entry is written on rx_clk and read on core_clk no sooner
# than three core cycles later, once the synchronized write pointer has passed it
set eb_entries [get_cells {*u_elastic_buffer?entry*}]
set eb_samples [get_cells {*u_elastic_buffer?sample_re* *u_elastic_buffer?sample_im*}]
set_max_delay 700 -ignore_clock_latency -from $eb_entries -to $eb_samples
set_false_path -hold -from $eb_entries -to $eb_samples

# descrambling is a core_clk setting that the receiver reads on rx_clk. it is
# written only while the block is stopped, so only its delay is bounded
set_max_delay 700 -ignore_clock_latency -from [get_cells {*cfg_descramble_q*}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells {*cfg_descramble_q*}] -to [get_clocks rx_clk]

# the scan ports carry nothing while scan_en is low, and a chain may start or end
# on rx_clk. they are timed in shift mode and only bounded here
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 700 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
