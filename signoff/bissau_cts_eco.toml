include = "signoff/bissau_cts.limits.toml"
design = "designs/bissau_cts_eco.json"

# axi_clk is core_clk divided by two in the PLL, and the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

# Release 1.3: the top of release 1.2, unchanged, around the lane of the
# self-relink change. Its own RTL, netlist and layout are those of 1.2, and
# the GDS is merged again with the changed lane.
[files]
synth = "build/bissau_cts/1_synth.v"
def = "build/bissau_cts_eco/final.def"
gds = "build/bissau_cts_eco/final.gds"

# The top's layout of 1.2 is kept as it is, so its final DEF equals that of
# 1.2 byte for byte, and the check refuses a start equal to the final layout.
# It is therefore held to the netlist of 1.2 here, and make signoff compares
# the DEF and netlist with those of 1.2 (step eco_top_held).
[frozen]
start = "build/bissau_cts/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the self-relink change is made inside cts_lane, whose ports and pins stay as they are, so every cell and connection of the top is held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the margins of 1.2 kept exactly: setup +77.663 ps at SS, hold +19.282 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.077663

[[goal]]
figure = "hold_slack_ns"
min = 0.019282

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/bissau_cts_shift.sdc"]

[[macro]]
name = "cts_lane"
lef = "build/cts_lane_eco/views/cts_lane.lef"
gds = "build/cts_lane_eco/final.gds"
lib = { slow = "build/cts_lane_eco/views/cts_lane_slow.lib", typical = "build/cts_lane_eco/views/cts_lane_typ.lib", fast = "build/cts_lane_eco/views/cts_lane_fast.lib" }
report = "build/signoff/cts_lane_eco/report.json"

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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers and tables are 32 bits wide at word-aligned addresses, so the byte address bits below the word are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit where a scan chain passes from one clock tree to the next"
