include = ["signoff/bissau_cts.limits.toml", "signoff/bissau_cts_common.toml"]
# CI's early check of the synthesized netlist runs as the variant bissau_cts-synth
name = "bissau_cts$variant"
design = "designs/bissau_cts.json"

# the modes read the periods, uncertainties and budgets of the mission grade
# from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_func.sdc"]
vars = { GRADE = "mission" }

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_shift.sdc"]
vars = { GRADE = "mission" }

# the levels check and the lanes' power read the lane's run at the mission's
# grade. Left unnamed, the check takes one of the runs of cts_lane under
# build/signoff, which was the fast grade's where that run came last
[[macro]]
name = "cts_lane"
lef = "build/cts_lane/views/cts_lane.lef"
gds = "build/cts_lane/final.gds"
lib = { slow = "build/cts_lane/views/cts_lane_slow.lib", typical = "build/cts_lane/views/cts_lane_typ.lib", fast = "build/cts_lane/views/cts_lane_fast.lib" }
report = "build/signoff/cts_lane/report.json"

[power]
# The running part of the workload: from the core clock edge at which the last
# lane takes its first bc_block (scripts/power_window.sh, which checks this
# figure) to the end of the run. Before it the tables load and the links come up.
from_ns = 8624.937

# The mission's grade keeps release 1.4's power recovery: the block at most
# 354.81 mW in the running window, split so that the parts add up (at most
# 41.10 mW a lane, a goal of the lane's configuration, and 26.0 mW for the
# top's own cells and SRAMs, which scripts/power_breakdown.py checks).
# Floors of +15 ps setup and +5 ps hold
[[goal]]
figure = "power_mw"
max = 354.81

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[vars]
variant = ""
