# Parts of the top's sign-off configuration that both speed grades share:
# signoff/bissau_cts.toml (the mission's grade, core_clk at 1.0625 GHz) and
# signoff/bissau_cts_1250.toml (the fast grade, 1.25 GHz) include this file and
# judge the same layout. What follows the grade (modes, the lane's run that
# the levels check reads, the power window and the goals) stands in those two
# files, from the table in constraints/grades.tcl.

# axi_clk is core_clk divided by two in the PLL, and the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/bissau_cts/1_synth.v"
def = "build/bissau_cts/final.def"
gds = "build/bissau_cts/final.gds"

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
