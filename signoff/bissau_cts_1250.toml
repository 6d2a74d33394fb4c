include = ["signoff/bissau_cts_1250.limits.toml", "signoff/bissau_cts_common.toml"]
design = "designs/bissau_cts_1250.json"

# the modes read the periods, uncertainties and budgets of the fast grade
# from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_shift.sdc"]
vars = { GRADE = "fast" }

# the levels check reads the lane's run at the fast grade
[[macro]]
name = "cts_lane"
lef = "build/cts_lane/views/cts_lane.lef"
gds = "build/cts_lane/final.gds"
lib = { slow = "build/cts_lane/views/cts_lane_slow.lib", typical = "build/cts_lane/views/cts_lane_typ.lib", fast = "build/cts_lane/views/cts_lane_fast.lib" }
report = "build/signoff/cts_lane_1250/report.json"

[power]
# The running part of the workload: from the core clock edge at which the last
# lane takes its first bc_block (scripts/power_window.sh, which checks this
# figure) to the end of the run. Before it the tables load and the links come up.
from_ns = 7331.200

# The fast grade has no power goal: its running power is set beside release
# 1.3's block budget of 394.24 mW in the records. Floors of +10 ps setup and
# +5 ps hold
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
