include = ["signoff/cts_lane.limits.toml", "signoff/cts_lane_common.toml"]
design = "designs/cts_lane.json"

# the modes read the periods, uncertainties and budgets of the mission grade
# from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_func.sdc"]
vars = { GRADE = "mission" }

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_shift.sdc"]
vars = { GRADE = "mission" }

# lane budgets, derived in constraints/cts_lane_func.sdc and held in
# constraints/grades.tcl (scripts/grade_files.py checks these figures). in
# shift mode the core_clk ports keep them, and the link takes the tester's 4 ns
[[timing.port]]
name = ["core_rst_n", "bc_*", "cfg_*", "scan_in"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["rx_sync_n", "pw_*", "st_*", "scan_out"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.15, 1.38]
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
from_ns = 8624.937

# The mission's grade keeps release 1.4's power recovery: the block's
# 354.81 mW in the running window is split so that the parts add up, at most
# 41.10 mW a lane and 26.0 mW for the top's own cells and SRAMs
# (architecture, "Faster speed grade (release 1.5)"). Floors of +15 ps setup
# and +5 ps hold
[[goal]]
figure = "power_mw"
max = 41.10

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
