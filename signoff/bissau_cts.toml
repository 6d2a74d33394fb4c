include = "signoff/bissau_cts.limits.toml"
# CI's early check of the synthesized netlist runs as the variant bissau_cts-synth
name = "bissau_cts$variant"
design = "designs/bissau_cts.json"

# axi_clk is core_clk divided by two in the PLL, and the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = ""

[files]
synth = "build/bissau_cts/1_synth.v"
def = "build/bissau_cts/final.def"
gds = "build/bissau_cts/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_shift.sdc"]

[[macro]]
name = "cts_lane"
lef = "build/cts_lane/views/cts_lane.lef"
gds = "build/cts_lane/final.gds"
lib = { slow = "build/cts_lane/views/cts_lane_slow.lib", typical = "build/cts_lane/views/cts_lane_typ.lib", fast = "build/cts_lane/views/cts_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset ports, each released through a two-flop reset synchronizer in the clock control"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "each link reset goes through a buffer to its lane, whose own sign-off checks the reset synchronizer inside"

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out and the lanes' scan_in low, and the stitched chains drive the lanes' scan_in from lockup latches, which the lanes read only while scan_en is 1"

[power]
workload = "test=workload"
# The running part of the workload: from the core clock edge at which the last
# lane takes its first bc_block (scripts/power_window.sh, which checks this
# figure) to the end of the run. Before it the tables load and the links come up.
from_ns = 8624.937

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers and tables are 32 bits wide at word-aligned addresses, so the byte address bits below the word are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit where a scan chain passes from one clock tree to the next"

# Release 1.4: running power at least 10% below the 394.240 mW of release 1.3 in
# the same window (runs/power_baseline_1_3.rst), and margins spent on power
# no further than +15 ps setup and +5 ps hold
[[goal]]
figure = "power_mw"
max = 354.81

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
