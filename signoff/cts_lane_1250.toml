include = ["signoff/cts_lane_1250.limits.toml", "signoff/cts_lane_common.toml"]
design = "designs/cts_lane_1250.json"

# the modes read the periods, uncertainties and budgets of the fast grade
# from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_shift.sdc"]
vars = { GRADE = "fast" }

# lane budgets, derived in constraints/cts_lane_func.sdc and held in
# constraints/grades.tcl (scripts/grade_files.py checks these figures). in
# shift mode the core_clk ports keep them, and the link takes the tester's 4 ns
[[timing.port]]
name = ["core_rst_n", "bc_*", "cfg_*", "scan_in"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["rx_sync_n", "pw_*", "st_*", "scan_out"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.15, 1.182]
against = "pin"

[[timing.port]]
name = ["rx_data"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
# The running part of the workload: from the core clock edge at which the last
# lane takes its first bc_block (scripts/power_window.sh, which checks this
# figure) to the end of the run. Before it the tables load and the links come up.
from_ns = 7331.200

# The fast grade has no power goal: its running power is set beside release
# 1.3's block budget in the records. Floors of +10 ps setup and +5 ps hold
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
