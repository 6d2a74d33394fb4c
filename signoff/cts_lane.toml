include = "signoff/cts_lane.limits.toml"
design = "designs/cts_lane.json"

[files]
synth = "build/cts_lane/1_synth.v"
def = "build/cts_lane/final.def"
gds = "build/cts_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_drivers.sdc", "constraints/cts_lane_shift.sdc"]

# lane budgets, derived in constraints/cts_lane_func.sdc. in shift mode the
# core_clk ports keep them, and the link takes the tester's 4 ns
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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# in the top's RTL around the lane in the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_link.cgs_done_held", "u_link.data_phase_held"]
reason = "the link's code group and data phase states, registered on rx_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray[*", "*read_gray[*"]
reason = "Gray-coded pointers of the elastic buffer, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.rx_sync_n", "u_link.u_elastic_buffer.watch", "*src_toggle"]
reason = "SYNC~ and the overflow watch into rx_clk, and the toggles of the pulse synchronizers into core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic_buffer.entry*"]
reason = "elastic buffer entries, captured on core_clk only at slots that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "the link reset is asynchronous and released through a two-flop reset synchronizer on rx_clk"

[[crossing]]
scheme = "static"
from = ["*cfg_descramble_q*"]
reason = "descrambling is set over the register bus only while the block is stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit where a scan chain passes from one clock tree to the next"

# lane-level bench. The design's own files, mutated or not, are put ahead of
# these, so the lane's RTL must not be listed again here
[[extra_bench]]
top = "cts_lane_tb"
files = ["tb/cts_tb_pkg.sv", "tb/clock_source.sv", "tb/jesd_transmitter.sv", "tb/cts_lane_tb.sv"]
plusargs = ["+test=powers", "+test=code_errors", "+test=resync"]
