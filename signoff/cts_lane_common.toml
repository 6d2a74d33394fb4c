# Parts of the lane's sign-off configuration that both speed grades share:
# signoff/cts_lane.toml (the mission's grade, core_clk at 1.0625 GHz) and
# signoff/cts_lane_1250.toml (the fast grade, 1.25 GHz) include this file and
# judge the same layout. What follows the grade (modes, port budgets, the
# power window and the goals) stands in those two files, from the table in
# constraints/grades.tcl.

[files]
synth = "build/cts_lane/1_synth.v"
def = "build/cts_lane/final.def"
gds = "build/cts_lane/final.gds"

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
# The lane is fed where the top's M6 straps cross its M5 supply straps, so that
# its own straps and vias are measured here; the top's run covers what lies above.
# feed points from scripts/lane_ir_sources.py, do not edit by hand
sources.VDD = [
  ["M5", 1.626, 0.012], ["M5", 5.946, 0.012], ["M5", 10.266, 0.012], ["M5", 14.586, 0.012], ["M5", 18.906, 0.012], ["M5", 23.226, 0.012],
  ["M5", 27.546, 0.012], ["M5", 31.866, 0.012], ["M5", 36.186, 0.012], ["M5", 40.506, 0.012], ["M5", 44.826, 0.012], ["M5", 49.146, 0.012],
  ["M5", 53.466, 0.012], ["M5", 57.786, 0.012], ["M5", 1.626, 5.163], ["M5", 5.946, 5.163], ["M5", 10.266, 5.163], ["M5", 14.586, 5.163],
  ["M5", 18.906, 5.163], ["M5", 23.226, 5.163], ["M5", 27.546, 5.163], ["M5", 31.866, 5.163], ["M5", 36.186, 5.163], ["M5", 40.506, 5.163],
  ["M5", 44.826, 5.163], ["M5", 49.146, 5.163], ["M5", 53.466, 5.163], ["M5", 57.786, 5.163], ["M5", 1.626, 10.314], ["M5", 5.946, 10.314],
  ["M5", 10.266, 10.314], ["M5", 14.586, 10.314], ["M5", 18.906, 10.314], ["M5", 23.226, 10.314], ["M5", 27.546, 10.314], ["M5", 31.866, 10.314],
  ["M5", 36.186, 10.314], ["M5", 40.506, 10.314], ["M5", 44.826, 10.314], ["M5", 49.146, 10.314], ["M5", 53.466, 10.314], ["M5", 57.786, 10.314],
  ["M5", 1.626, 15.465], ["M5", 5.946, 15.465], ["M5", 10.266, 15.465], ["M5", 14.586, 15.465], ["M5", 18.906, 15.465], ["M5", 23.226, 15.465],
  ["M5", 27.546, 15.465], ["M5", 31.866, 15.465], ["M5", 36.186, 15.465], ["M5", 40.506, 15.465], ["M5", 44.826, 15.465], ["M5", 49.146, 15.465],
  ["M5", 53.466, 15.465], ["M5", 57.786, 15.465], ["M5", 1.626, 20.616], ["M5", 5.946, 20.616], ["M5", 10.266, 20.616], ["M5", 14.586, 20.616],
  ["M5", 18.906, 20.616], ["M5", 23.226, 20.616], ["M5", 27.546, 20.616], ["M5", 31.866, 20.616], ["M5", 36.186, 20.616], ["M5", 40.506, 20.616],
  ["M5", 44.826, 20.616], ["M5", 49.146, 20.616], ["M5", 53.466, 20.616], ["M5", 57.786, 20.616], ["M5", 1.626, 25.767], ["M5", 5.946, 25.767],
  ["M5", 10.266, 25.767], ["M5", 14.586, 25.767], ["M5", 18.906, 25.767], ["M5", 23.226, 25.767], ["M5", 27.546, 25.767], ["M5", 31.866, 25.767],
  ["M5", 36.186, 25.767], ["M5", 40.506, 25.767], ["M5", 44.826, 25.767], ["M5", 49.146, 25.767], ["M5", 53.466, 25.767], ["M5", 57.786, 25.767],
  ["M5", 1.626, 30.918], ["M5", 5.946, 30.918], ["M5", 10.266, 30.918], ["M5", 14.586, 30.918], ["M5", 18.906, 30.918], ["M5", 23.226, 30.918],
  ["M5", 27.546, 30.918], ["M5", 31.866, 30.918], ["M5", 36.186, 30.918], ["M5", 40.506, 30.918], ["M5", 44.826, 30.918], ["M5", 49.146, 30.918],
  ["M5", 53.466, 30.918], ["M5", 57.786, 30.918], ["M5", 1.626, 36.069], ["M5", 5.946, 36.069], ["M5", 10.266, 36.069], ["M5", 14.586, 36.069],
  ["M5", 18.906, 36.069], ["M5", 23.226, 36.069], ["M5", 27.546, 36.069], ["M5", 31.866, 36.069], ["M5", 36.186, 36.069], ["M5", 40.506, 36.069],
  ["M5", 44.826, 36.069], ["M5", 49.146, 36.069], ["M5", 53.466, 36.069], ["M5", 57.786, 36.069], ["M5", 1.626, 41.220], ["M5", 5.946, 41.220],
  ["M5", 10.266, 41.220], ["M5", 14.586, 41.220], ["M5", 18.906, 41.220], ["M5", 23.226, 41.220], ["M5", 27.546, 41.220], ["M5", 31.866, 41.220],
  ["M5", 36.186, 41.220], ["M5", 40.506, 41.220], ["M5", 44.826, 41.220], ["M5", 49.146, 41.220], ["M5", 53.466, 41.220], ["M5", 57.786, 41.220],
  ["M5", 1.626, 46.371], ["M5", 5.946, 46.371], ["M5", 10.266, 46.371], ["M5", 14.586, 46.371], ["M5", 18.906, 46.371], ["M5", 23.226, 46.371],
  ["M5", 27.546, 46.371], ["M5", 31.866, 46.371], ["M5", 36.186, 46.371], ["M5", 40.506, 46.371], ["M5", 44.826, 46.371], ["M5", 49.146, 46.371],
  ["M5", 53.466, 46.371], ["M5", 57.786, 46.371], ["M5", 1.626, 51.522], ["M5", 5.946, 51.522], ["M5", 10.266, 51.522], ["M5", 14.586, 51.522],
  ["M5", 18.906, 51.522], ["M5", 23.226, 51.522], ["M5", 27.546, 51.522], ["M5", 31.866, 51.522], ["M5", 36.186, 51.522], ["M5", 40.506, 51.522],
  ["M5", 44.826, 51.522], ["M5", 49.146, 51.522], ["M5", 53.466, 51.522], ["M5", 57.786, 51.522], ["M5", 1.626, 56.673], ["M5", 5.946, 56.673],
  ["M5", 10.266, 56.673], ["M5", 14.586, 56.673], ["M5", 18.906, 56.673], ["M5", 23.226, 56.673], ["M5", 27.546, 56.673], ["M5", 31.866, 56.673],
  ["M5", 36.186, 56.673], ["M5", 40.506, 56.673], ["M5", 44.826, 56.673], ["M5", 49.146, 56.673], ["M5", 53.466, 56.673], ["M5", 57.786, 56.673],
  ["M5", 1.626, 61.824], ["M5", 5.946, 61.824], ["M5", 10.266, 61.824], ["M5", 14.586, 61.824], ["M5", 18.906, 61.824], ["M5", 23.226, 61.824],
  ["M5", 27.546, 61.824], ["M5", 31.866, 61.824], ["M5", 36.186, 61.824], ["M5", 40.506, 61.824], ["M5", 44.826, 61.824], ["M5", 49.146, 61.824],
  ["M5", 53.466, 61.824], ["M5", 57.786, 61.824], ["M5", 1.626, 66.975], ["M5", 5.946, 66.975], ["M5", 10.266, 66.975], ["M5", 14.586, 66.975],
  ["M5", 18.906, 66.975], ["M5", 23.226, 66.975], ["M5", 27.546, 66.975], ["M5", 31.866, 66.975], ["M5", 36.186, 66.975], ["M5", 40.506, 66.975],
  ["M5", 44.826, 66.975], ["M5", 49.146, 66.975], ["M5", 53.466, 66.975], ["M5", 57.786, 66.975], ["M5", 1.626, 72.126], ["M5", 5.946, 72.126],
  ["M5", 10.266, 72.126], ["M5", 14.586, 72.126], ["M5", 18.906, 72.126], ["M5", 23.226, 72.126], ["M5", 27.546, 72.126], ["M5", 31.866, 72.126],
  ["M5", 36.186, 72.126], ["M5", 40.506, 72.126], ["M5", 44.826, 72.126], ["M5", 49.146, 72.126], ["M5", 53.466, 72.126], ["M5", 57.786, 72.126],
  ["M5", 1.626, 77.277], ["M5", 5.946, 77.277], ["M5", 10.266, 77.277], ["M5", 14.586, 77.277], ["M5", 18.906, 77.277], ["M5", 23.226, 77.277],
  ["M5", 27.546, 77.277], ["M5", 31.866, 77.277], ["M5", 36.186, 77.277], ["M5", 40.506, 77.277], ["M5", 44.826, 77.277], ["M5", 49.146, 77.277],
  ["M5", 53.466, 77.277], ["M5", 57.786, 77.277], ["M5", 1.626, 82.428], ["M5", 5.946, 82.428], ["M5", 10.266, 82.428], ["M5", 14.586, 82.428],
  ["M5", 18.906, 82.428], ["M5", 23.226, 82.428], ["M5", 27.546, 82.428], ["M5", 31.866, 82.428], ["M5", 36.186, 82.428], ["M5", 40.506, 82.428],
  ["M5", 44.826, 82.428], ["M5", 49.146, 82.428], ["M5", 53.466, 82.428], ["M5", 57.786, 82.428], ["M5", 1.626, 87.579], ["M5", 5.946, 87.579],
  ["M5", 10.266, 87.579], ["M5", 14.586, 87.579], ["M5", 18.906, 87.579], ["M5", 23.226, 87.579], ["M5", 27.546, 87.579], ["M5", 31.866, 87.579],
  ["M5", 36.186, 87.579], ["M5", 40.506, 87.579], ["M5", 44.826, 87.579], ["M5", 49.146, 87.579], ["M5", 53.466, 87.579], ["M5", 57.786, 87.579],
  ["M5", 1.626, 92.730], ["M5", 5.946, 92.730], ["M5", 10.266, 92.730], ["M5", 14.586, 92.730], ["M5", 18.906, 92.730], ["M5", 23.226, 92.730],
  ["M5", 27.546, 92.730], ["M5", 31.866, 92.730], ["M5", 36.186, 92.730], ["M5", 40.506, 92.730], ["M5", 44.826, 92.730], ["M5", 49.146, 92.730],
  ["M5", 53.466, 92.730], ["M5", 57.786, 92.730], ["M5", 1.626, 97.881], ["M5", 5.946, 97.881], ["M5", 10.266, 97.881], ["M5", 14.586, 97.881],
  ["M5", 18.906, 97.881], ["M5", 23.226, 97.881], ["M5", 27.546, 97.881], ["M5", 31.866, 97.881], ["M5", 36.186, 97.881], ["M5", 40.506, 97.881],
  ["M5", 44.826, 97.881], ["M5", 49.146, 97.881], ["M5", 53.466, 97.881], ["M5", 57.786, 97.881], ["M5", 1.626, 103.032], ["M5", 5.946, 103.032],
  ["M5", 10.266, 103.032], ["M5", 14.586, 103.032], ["M5", 18.906, 103.032], ["M5", 23.226, 103.032], ["M5", 27.546, 103.032], ["M5", 31.866, 103.032],
  ["M5", 36.186, 103.032], ["M5", 40.506, 103.032], ["M5", 44.826, 103.032], ["M5", 49.146, 103.032], ["M5", 53.466, 103.032], ["M5", 57.786, 103.032],
  ["M5", 1.626, 108.183], ["M5", 5.946, 108.183], ["M5", 10.266, 108.183], ["M5", 14.586, 108.183], ["M5", 18.906, 108.183], ["M5", 23.226, 108.183],
  ["M5", 27.546, 108.183], ["M5", 31.866, 108.183], ["M5", 36.186, 108.183], ["M5", 40.506, 108.183], ["M5", 44.826, 108.183], ["M5", 49.146, 108.183],
  ["M5", 53.466, 108.183], ["M5", 57.786, 108.183], ["M5", 1.626, 113.334], ["M5", 5.946, 113.334], ["M5", 10.266, 113.334], ["M5", 14.586, 113.334],
  ["M5", 18.906, 113.334], ["M5", 23.226, 113.334], ["M5", 27.546, 113.334], ["M5", 31.866, 113.334], ["M5", 36.186, 113.334], ["M5", 40.506, 113.334],
  ["M5", 44.826, 113.334], ["M5", 49.146, 113.334], ["M5", 53.466, 113.334], ["M5", 57.786, 113.334], ["M5", 1.626, 118.485], ["M5", 5.946, 118.485],
  ["M5", 10.266, 118.485], ["M5", 14.586, 118.485], ["M5", 18.906, 118.485], ["M5", 23.226, 118.485], ["M5", 27.546, 118.485], ["M5", 31.866, 118.485],
  ["M5", 36.186, 118.485], ["M5", 40.506, 118.485], ["M5", 44.826, 118.485], ["M5", 49.146, 118.485], ["M5", 53.466, 118.485], ["M5", 57.786, 118.485],
  ["M5", 1.626, 123.636], ["M5", 5.946, 123.636], ["M5", 10.266, 123.636], ["M5", 14.586, 123.636], ["M5", 18.906, 123.636], ["M5", 23.226, 123.636],
  ["M5", 27.546, 123.636], ["M5", 31.866, 123.636], ["M5", 36.186, 123.636], ["M5", 40.506, 123.636], ["M5", 44.826, 123.636], ["M5", 49.146, 123.636],
  ["M5", 53.466, 123.636], ["M5", 57.786, 123.636], ["M5", 1.626, 128.787], ["M5", 5.946, 128.787], ["M5", 10.266, 128.787], ["M5", 14.586, 128.787],
  ["M5", 18.906, 128.787], ["M5", 23.226, 128.787], ["M5", 27.546, 128.787], ["M5", 31.866, 128.787], ["M5", 36.186, 128.787], ["M5", 40.506, 128.787],
  ["M5", 44.826, 128.787], ["M5", 49.146, 128.787], ["M5", 53.466, 128.787], ["M5", 57.786, 128.787], ["M5", 1.626, 133.938], ["M5", 5.946, 133.938],
  ["M5", 10.266, 133.938], ["M5", 14.586, 133.938], ["M5", 18.906, 133.938], ["M5", 23.226, 133.938], ["M5", 27.546, 133.938], ["M5", 31.866, 133.938],
  ["M5", 36.186, 133.938], ["M5", 40.506, 133.938], ["M5", 44.826, 133.938], ["M5", 49.146, 133.938], ["M5", 53.466, 133.938], ["M5", 57.786, 133.938],
  ["M5", 1.626, 139.089], ["M5", 5.946, 139.089], ["M5", 10.266, 139.089], ["M5", 14.586, 139.089], ["M5", 18.906, 139.089], ["M5", 23.226, 139.089],
  ["M5", 27.546, 139.089], ["M5", 31.866, 139.089], ["M5", 36.186, 139.089], ["M5", 40.506, 139.089], ["M5", 44.826, 139.089], ["M5", 49.146, 139.089],
  ["M5", 53.466, 139.089], ["M5", 57.786, 139.089], ["M5", 1.626, 144.240], ["M5", 5.946, 144.240], ["M5", 10.266, 144.240], ["M5", 14.586, 144.240],
  ["M5", 18.906, 144.240], ["M5", 23.226, 144.240], ["M5", 27.546, 144.240], ["M5", 31.866, 144.240], ["M5", 36.186, 144.240], ["M5", 40.506, 144.240],
  ["M5", 44.826, 144.240], ["M5", 49.146, 144.240], ["M5", 53.466, 144.240], ["M5", 57.786, 144.240], ["M5", 1.626, 149.391], ["M5", 5.946, 149.391],
  ["M5", 10.266, 149.391], ["M5", 14.586, 149.391], ["M5", 18.906, 149.391], ["M5", 23.226, 149.391], ["M5", 27.546, 149.391], ["M5", 31.866, 149.391],
  ["M5", 36.186, 149.391], ["M5", 40.506, 149.391], ["M5", 44.826, 149.391], ["M5", 49.146, 149.391], ["M5", 53.466, 149.391], ["M5", 57.786, 149.391],
  ["M5", 1.626, 154.542], ["M5", 5.946, 154.542], ["M5", 10.266, 154.542], ["M5", 14.586, 154.542], ["M5", 18.906, 154.542], ["M5", 23.226, 154.542],
  ["M5", 27.546, 154.542], ["M5", 31.866, 154.542], ["M5", 36.186, 154.542], ["M5", 40.506, 154.542], ["M5", 44.826, 154.542], ["M5", 49.146, 154.542],
  ["M5", 53.466, 154.542], ["M5", 57.786, 154.542], ["M5", 1.626, 159.693], ["M5", 5.946, 159.693], ["M5", 10.266, 159.693], ["M5", 14.586, 159.693],
  ["M5", 18.906, 159.693], ["M5", 23.226, 159.693], ["M5", 27.546, 159.693], ["M5", 31.866, 159.693], ["M5", 36.186, 159.693], ["M5", 40.506, 159.693],
  ["M5", 44.826, 159.693], ["M5", 49.146, 159.693], ["M5", 53.466, 159.693], ["M5", 57.786, 159.693], ["M5", 1.626, 164.844], ["M5", 5.946, 164.844],
  ["M5", 10.266, 164.844], ["M5", 14.586, 164.844], ["M5", 18.906, 164.844], ["M5", 23.226, 164.844], ["M5", 27.546, 164.844], ["M5", 31.866, 164.844],
  ["M5", 36.186, 164.844], ["M5", 40.506, 164.844], ["M5", 44.826, 164.844], ["M5", 49.146, 164.844], ["M5", 53.466, 164.844], ["M5", 57.786, 164.844],
  ["M5", 1.626, 169.995], ["M5", 5.946, 169.995], ["M5", 10.266, 169.995], ["M5", 14.586, 169.995], ["M5", 18.906, 169.995], ["M5", 23.226, 169.995],
  ["M5", 27.546, 169.995], ["M5", 31.866, 169.995], ["M5", 36.186, 169.995], ["M5", 40.506, 169.995], ["M5", 44.826, 169.995], ["M5", 49.146, 169.995],
  ["M5", 53.466, 169.995], ["M5", 57.786, 169.995], ["M5", 1.626, 175.146], ["M5", 5.946, 175.146], ["M5", 10.266, 175.146], ["M5", 14.586, 175.146],
  ["M5", 18.906, 175.146], ["M5", 23.226, 175.146], ["M5", 27.546, 175.146], ["M5", 31.866, 175.146], ["M5", 36.186, 175.146], ["M5", 40.506, 175.146],
  ["M5", 44.826, 175.146], ["M5", 49.146, 175.146], ["M5", 53.466, 175.146], ["M5", 57.786, 175.146], ["M5", 1.626, 180.297], ["M5", 5.946, 180.297],
  ["M5", 10.266, 180.297], ["M5", 14.586, 180.297], ["M5", 18.906, 180.297], ["M5", 23.226, 180.297], ["M5", 27.546, 180.297], ["M5", 31.866, 180.297],
  ["M5", 36.186, 180.297], ["M5", 40.506, 180.297], ["M5", 44.826, 180.297], ["M5", 49.146, 180.297], ["M5", 53.466, 180.297], ["M5", 57.786, 180.297],
  ["M5", 1.626, 185.448], ["M5", 5.946, 185.448], ["M5", 10.266, 185.448], ["M5", 14.586, 185.448], ["M5", 18.906, 185.448], ["M5", 23.226, 185.448],
  ["M5", 27.546, 185.448], ["M5", 31.866, 185.448], ["M5", 36.186, 185.448], ["M5", 40.506, 185.448], ["M5", 44.826, 185.448], ["M5", 49.146, 185.448],
  ["M5", 53.466, 185.448], ["M5", 57.786, 185.448], ["M5", 1.626, 190.599], ["M5", 5.946, 190.599], ["M5", 10.266, 190.599], ["M5", 14.586, 190.599],
  ["M5", 18.906, 190.599], ["M5", 23.226, 190.599], ["M5", 27.546, 190.599], ["M5", 31.866, 190.599], ["M5", 36.186, 190.599], ["M5", 40.506, 190.599],
  ["M5", 44.826, 190.599], ["M5", 49.146, 190.599], ["M5", 53.466, 190.599], ["M5", 57.786, 190.599], ["M5", 1.626, 195.750], ["M5", 5.946, 195.750],
  ["M5", 10.266, 195.750], ["M5", 14.586, 195.750], ["M5", 18.906, 195.750], ["M5", 23.226, 195.750], ["M5", 27.546, 195.750], ["M5", 31.866, 195.750],
  ["M5", 36.186, 195.750], ["M5", 40.506, 195.750], ["M5", 44.826, 195.750], ["M5", 49.146, 195.750], ["M5", 53.466, 195.750], ["M5", 57.786, 195.750],
]
sources.VSS = [
  ["M5", 1.290, 0.524], ["M5", 5.610, 0.524], ["M5", 9.930, 0.524], ["M5", 14.250, 0.524], ["M5", 18.570, 0.524], ["M5", 22.890, 0.524],
  ["M5", 27.210, 0.524], ["M5", 31.530, 0.524], ["M5", 35.850, 0.524], ["M5", 40.170, 0.524], ["M5", 44.490, 0.524], ["M5", 48.810, 0.524],
  ["M5", 53.130, 0.524], ["M5", 57.450, 0.524], ["M5", 1.290, 5.675], ["M5", 5.610, 5.675], ["M5", 9.930, 5.675], ["M5", 14.250, 5.675],
  ["M5", 18.570, 5.675], ["M5", 22.890, 5.675], ["M5", 27.210, 5.675], ["M5", 31.530, 5.675], ["M5", 35.850, 5.675], ["M5", 40.170, 5.675],
  ["M5", 44.490, 5.675], ["M5", 48.810, 5.675], ["M5", 53.130, 5.675], ["M5", 57.450, 5.675], ["M5", 1.290, 10.826], ["M5", 5.610, 10.826],
  ["M5", 9.930, 10.826], ["M5", 14.250, 10.826], ["M5", 18.570, 10.826], ["M5", 22.890, 10.826], ["M5", 27.210, 10.826], ["M5", 31.530, 10.826],
  ["M5", 35.850, 10.826], ["M5", 40.170, 10.826], ["M5", 44.490, 10.826], ["M5", 48.810, 10.826], ["M5", 53.130, 10.826], ["M5", 57.450, 10.826],
  ["M5", 1.290, 15.977], ["M5", 5.610, 15.977], ["M5", 9.930, 15.977], ["M5", 14.250, 15.977], ["M5", 18.570, 15.977], ["M5", 22.890, 15.977],
  ["M5", 27.210, 15.977], ["M5", 31.530, 15.977], ["M5", 35.850, 15.977], ["M5", 40.170, 15.977], ["M5", 44.490, 15.977], ["M5", 48.810, 15.977],
  ["M5", 53.130, 15.977], ["M5", 57.450, 15.977], ["M5", 1.290, 21.128], ["M5", 5.610, 21.128], ["M5", 9.930, 21.128], ["M5", 14.250, 21.128],
  ["M5", 18.570, 21.128], ["M5", 22.890, 21.128], ["M5", 27.210, 21.128], ["M5", 31.530, 21.128], ["M5", 35.850, 21.128], ["M5", 40.170, 21.128],
  ["M5", 44.490, 21.128], ["M5", 48.810, 21.128], ["M5", 53.130, 21.128], ["M5", 57.450, 21.128], ["M5", 1.290, 26.279], ["M5", 5.610, 26.279],
  ["M5", 9.930, 26.279], ["M5", 14.250, 26.279], ["M5", 18.570, 26.279], ["M5", 22.890, 26.279], ["M5", 27.210, 26.279], ["M5", 31.530, 26.279],
  ["M5", 35.850, 26.279], ["M5", 40.170, 26.279], ["M5", 44.490, 26.279], ["M5", 48.810, 26.279], ["M5", 53.130, 26.279], ["M5", 57.450, 26.279],
  ["M5", 1.290, 31.430], ["M5", 5.610, 31.430], ["M5", 9.930, 31.430], ["M5", 14.250, 31.430], ["M5", 18.570, 31.430], ["M5", 22.890, 31.430],
  ["M5", 27.210, 31.430], ["M5", 31.530, 31.430], ["M5", 35.850, 31.430], ["M5", 40.170, 31.430], ["M5", 44.490, 31.430], ["M5", 48.810, 31.430],
  ["M5", 53.130, 31.430], ["M5", 57.450, 31.430], ["M5", 1.290, 36.581], ["M5", 5.610, 36.581], ["M5", 9.930, 36.581], ["M5", 14.250, 36.581],
  ["M5", 18.570, 36.581], ["M5", 22.890, 36.581], ["M5", 27.210, 36.581], ["M5", 31.530, 36.581], ["M5", 35.850, 36.581], ["M5", 40.170, 36.581],
  ["M5", 44.490, 36.581], ["M5", 48.810, 36.581], ["M5", 53.130, 36.581], ["M5", 57.450, 36.581], ["M5", 1.290, 41.732], ["M5", 5.610, 41.732],
  ["M5", 9.930, 41.732], ["M5", 14.250, 41.732], ["M5", 18.570, 41.732], ["M5", 22.890, 41.732], ["M5", 27.210, 41.732], ["M5", 31.530, 41.732],
  ["M5", 35.850, 41.732], ["M5", 40.170, 41.732], ["M5", 44.490, 41.732], ["M5", 48.810, 41.732], ["M5", 53.130, 41.732], ["M5", 57.450, 41.732],
  ["M5", 1.290, 46.883], ["M5", 5.610, 46.883], ["M5", 9.930, 46.883], ["M5", 14.250, 46.883], ["M5", 18.570, 46.883], ["M5", 22.890, 46.883],
  ["M5", 27.210, 46.883], ["M5", 31.530, 46.883], ["M5", 35.850, 46.883], ["M5", 40.170, 46.883], ["M5", 44.490, 46.883], ["M5", 48.810, 46.883],
  ["M5", 53.130, 46.883], ["M5", 57.450, 46.883], ["M5", 1.290, 52.034], ["M5", 5.610, 52.034], ["M5", 9.930, 52.034], ["M5", 14.250, 52.034],
  ["M5", 18.570, 52.034], ["M5", 22.890, 52.034], ["M5", 27.210, 52.034], ["M5", 31.530, 52.034], ["M5", 35.850, 52.034], ["M5", 40.170, 52.034],
  ["M5", 44.490, 52.034], ["M5", 48.810, 52.034], ["M5", 53.130, 52.034], ["M5", 57.450, 52.034], ["M5", 1.290, 57.185], ["M5", 5.610, 57.185],
  ["M5", 9.930, 57.185], ["M5", 14.250, 57.185], ["M5", 18.570, 57.185], ["M5", 22.890, 57.185], ["M5", 27.210, 57.185], ["M5", 31.530, 57.185],
  ["M5", 35.850, 57.185], ["M5", 40.170, 57.185], ["M5", 44.490, 57.185], ["M5", 48.810, 57.185], ["M5", 53.130, 57.185], ["M5", 57.450, 57.185],
  ["M5", 1.290, 62.336], ["M5", 5.610, 62.336], ["M5", 9.930, 62.336], ["M5", 14.250, 62.336], ["M5", 18.570, 62.336], ["M5", 22.890, 62.336],
  ["M5", 27.210, 62.336], ["M5", 31.530, 62.336], ["M5", 35.850, 62.336], ["M5", 40.170, 62.336], ["M5", 44.490, 62.336], ["M5", 48.810, 62.336],
  ["M5", 53.130, 62.336], ["M5", 57.450, 62.336], ["M5", 1.290, 67.487], ["M5", 5.610, 67.487], ["M5", 9.930, 67.487], ["M5", 14.250, 67.487],
  ["M5", 18.570, 67.487], ["M5", 22.890, 67.487], ["M5", 27.210, 67.487], ["M5", 31.530, 67.487], ["M5", 35.850, 67.487], ["M5", 40.170, 67.487],
  ["M5", 44.490, 67.487], ["M5", 48.810, 67.487], ["M5", 53.130, 67.487], ["M5", 57.450, 67.487], ["M5", 1.290, 72.638], ["M5", 5.610, 72.638],
  ["M5", 9.930, 72.638], ["M5", 14.250, 72.638], ["M5", 18.570, 72.638], ["M5", 22.890, 72.638], ["M5", 27.210, 72.638], ["M5", 31.530, 72.638],
  ["M5", 35.850, 72.638], ["M5", 40.170, 72.638], ["M5", 44.490, 72.638], ["M5", 48.810, 72.638], ["M5", 53.130, 72.638], ["M5", 57.450, 72.638],
  ["M5", 1.290, 77.789], ["M5", 5.610, 77.789], ["M5", 9.930, 77.789], ["M5", 14.250, 77.789], ["M5", 18.570, 77.789], ["M5", 22.890, 77.789],
  ["M5", 27.210, 77.789], ["M5", 31.530, 77.789], ["M5", 35.850, 77.789], ["M5", 40.170, 77.789], ["M5", 44.490, 77.789], ["M5", 48.810, 77.789],
  ["M5", 53.130, 77.789], ["M5", 57.450, 77.789], ["M5", 1.290, 82.940], ["M5", 5.610, 82.940], ["M5", 9.930, 82.940], ["M5", 14.250, 82.940],
  ["M5", 18.570, 82.940], ["M5", 22.890, 82.940], ["M5", 27.210, 82.940], ["M5", 31.530, 82.940], ["M5", 35.850, 82.940], ["M5", 40.170, 82.940],
  ["M5", 44.490, 82.940], ["M5", 48.810, 82.940], ["M5", 53.130, 82.940], ["M5", 57.450, 82.940], ["M5", 1.290, 88.091], ["M5", 5.610, 88.091],
  ["M5", 9.930, 88.091], ["M5", 14.250, 88.091], ["M5", 18.570, 88.091], ["M5", 22.890, 88.091], ["M5", 27.210, 88.091], ["M5", 31.530, 88.091],
  ["M5", 35.850, 88.091], ["M5", 40.170, 88.091], ["M5", 44.490, 88.091], ["M5", 48.810, 88.091], ["M5", 53.130, 88.091], ["M5", 57.450, 88.091],
  ["M5", 1.290, 93.242], ["M5", 5.610, 93.242], ["M5", 9.930, 93.242], ["M5", 14.250, 93.242], ["M5", 18.570, 93.242], ["M5", 22.890, 93.242],
  ["M5", 27.210, 93.242], ["M5", 31.530, 93.242], ["M5", 35.850, 93.242], ["M5", 40.170, 93.242], ["M5", 44.490, 93.242], ["M5", 48.810, 93.242],
  ["M5", 53.130, 93.242], ["M5", 57.450, 93.242], ["M5", 1.290, 98.393], ["M5", 5.610, 98.393], ["M5", 9.930, 98.393], ["M5", 14.250, 98.393],
  ["M5", 18.570, 98.393], ["M5", 22.890, 98.393], ["M5", 27.210, 98.393], ["M5", 31.530, 98.393], ["M5", 35.850, 98.393], ["M5", 40.170, 98.393],
  ["M5", 44.490, 98.393], ["M5", 48.810, 98.393], ["M5", 53.130, 98.393], ["M5", 57.450, 98.393], ["M5", 1.290, 103.544], ["M5", 5.610, 103.544],
  ["M5", 9.930, 103.544], ["M5", 14.250, 103.544], ["M5", 18.570, 103.544], ["M5", 22.890, 103.544], ["M5", 27.210, 103.544], ["M5", 31.530, 103.544],
  ["M5", 35.850, 103.544], ["M5", 40.170, 103.544], ["M5", 44.490, 103.544], ["M5", 48.810, 103.544], ["M5", 53.130, 103.544], ["M5", 57.450, 103.544],
  ["M5", 1.290, 108.695], ["M5", 5.610, 108.695], ["M5", 9.930, 108.695], ["M5", 14.250, 108.695], ["M5", 18.570, 108.695], ["M5", 22.890, 108.695],
  ["M5", 27.210, 108.695], ["M5", 31.530, 108.695], ["M5", 35.850, 108.695], ["M5", 40.170, 108.695], ["M5", 44.490, 108.695], ["M5", 48.810, 108.695],
  ["M5", 53.130, 108.695], ["M5", 57.450, 108.695], ["M5", 1.290, 113.846], ["M5", 5.610, 113.846], ["M5", 9.930, 113.846], ["M5", 14.250, 113.846],
  ["M5", 18.570, 113.846], ["M5", 22.890, 113.846], ["M5", 27.210, 113.846], ["M5", 31.530, 113.846], ["M5", 35.850, 113.846], ["M5", 40.170, 113.846],
  ["M5", 44.490, 113.846], ["M5", 48.810, 113.846], ["M5", 53.130, 113.846], ["M5", 57.450, 113.846], ["M5", 1.290, 118.997], ["M5", 5.610, 118.997],
  ["M5", 9.930, 118.997], ["M5", 14.250, 118.997], ["M5", 18.570, 118.997], ["M5", 22.890, 118.997], ["M5", 27.210, 118.997], ["M5", 31.530, 118.997],
  ["M5", 35.850, 118.997], ["M5", 40.170, 118.997], ["M5", 44.490, 118.997], ["M5", 48.810, 118.997], ["M5", 53.130, 118.997], ["M5", 57.450, 118.997],
  ["M5", 1.290, 124.148], ["M5", 5.610, 124.148], ["M5", 9.930, 124.148], ["M5", 14.250, 124.148], ["M5", 18.570, 124.148], ["M5", 22.890, 124.148],
  ["M5", 27.210, 124.148], ["M5", 31.530, 124.148], ["M5", 35.850, 124.148], ["M5", 40.170, 124.148], ["M5", 44.490, 124.148], ["M5", 48.810, 124.148],
  ["M5", 53.130, 124.148], ["M5", 57.450, 124.148], ["M5", 1.290, 129.299], ["M5", 5.610, 129.299], ["M5", 9.930, 129.299], ["M5", 14.250, 129.299],
  ["M5", 18.570, 129.299], ["M5", 22.890, 129.299], ["M5", 27.210, 129.299], ["M5", 31.530, 129.299], ["M5", 35.850, 129.299], ["M5", 40.170, 129.299],
  ["M5", 44.490, 129.299], ["M5", 48.810, 129.299], ["M5", 53.130, 129.299], ["M5", 57.450, 129.299], ["M5", 1.290, 134.450], ["M5", 5.610, 134.450],
  ["M5", 9.930, 134.450], ["M5", 14.250, 134.450], ["M5", 18.570, 134.450], ["M5", 22.890, 134.450], ["M5", 27.210, 134.450], ["M5", 31.530, 134.450],
  ["M5", 35.850, 134.450], ["M5", 40.170, 134.450], ["M5", 44.490, 134.450], ["M5", 48.810, 134.450], ["M5", 53.130, 134.450], ["M5", 57.450, 134.450],
  ["M5", 1.290, 139.601], ["M5", 5.610, 139.601], ["M5", 9.930, 139.601], ["M5", 14.250, 139.601], ["M5", 18.570, 139.601], ["M5", 22.890, 139.601],
  ["M5", 27.210, 139.601], ["M5", 31.530, 139.601], ["M5", 35.850, 139.601], ["M5", 40.170, 139.601], ["M5", 44.490, 139.601], ["M5", 48.810, 139.601],
  ["M5", 53.130, 139.601], ["M5", 57.450, 139.601], ["M5", 1.290, 144.752], ["M5", 5.610, 144.752], ["M5", 9.930, 144.752], ["M5", 14.250, 144.752],
  ["M5", 18.570, 144.752], ["M5", 22.890, 144.752], ["M5", 27.210, 144.752], ["M5", 31.530, 144.752], ["M5", 35.850, 144.752], ["M5", 40.170, 144.752],
  ["M5", 44.490, 144.752], ["M5", 48.810, 144.752], ["M5", 53.130, 144.752], ["M5", 57.450, 144.752], ["M5", 1.290, 149.903], ["M5", 5.610, 149.903],
  ["M5", 9.930, 149.903], ["M5", 14.250, 149.903], ["M5", 18.570, 149.903], ["M5", 22.890, 149.903], ["M5", 27.210, 149.903], ["M5", 31.530, 149.903],
  ["M5", 35.850, 149.903], ["M5", 40.170, 149.903], ["M5", 44.490, 149.903], ["M5", 48.810, 149.903], ["M5", 53.130, 149.903], ["M5", 57.450, 149.903],
  ["M5", 1.290, 155.054], ["M5", 5.610, 155.054], ["M5", 9.930, 155.054], ["M5", 14.250, 155.054], ["M5", 18.570, 155.054], ["M5", 22.890, 155.054],
  ["M5", 27.210, 155.054], ["M5", 31.530, 155.054], ["M5", 35.850, 155.054], ["M5", 40.170, 155.054], ["M5", 44.490, 155.054], ["M5", 48.810, 155.054],
  ["M5", 53.130, 155.054], ["M5", 57.450, 155.054], ["M5", 1.290, 160.205], ["M5", 5.610, 160.205], ["M5", 9.930, 160.205], ["M5", 14.250, 160.205],
  ["M5", 18.570, 160.205], ["M5", 22.890, 160.205], ["M5", 27.210, 160.205], ["M5", 31.530, 160.205], ["M5", 35.850, 160.205], ["M5", 40.170, 160.205],
  ["M5", 44.490, 160.205], ["M5", 48.810, 160.205], ["M5", 53.130, 160.205], ["M5", 57.450, 160.205], ["M5", 1.290, 165.356], ["M5", 5.610, 165.356],
  ["M5", 9.930, 165.356], ["M5", 14.250, 165.356], ["M5", 18.570, 165.356], ["M5", 22.890, 165.356], ["M5", 27.210, 165.356], ["M5", 31.530, 165.356],
  ["M5", 35.850, 165.356], ["M5", 40.170, 165.356], ["M5", 44.490, 165.356], ["M5", 48.810, 165.356], ["M5", 53.130, 165.356], ["M5", 57.450, 165.356],
  ["M5", 1.290, 170.507], ["M5", 5.610, 170.507], ["M5", 9.930, 170.507], ["M5", 14.250, 170.507], ["M5", 18.570, 170.507], ["M5", 22.890, 170.507],
  ["M5", 27.210, 170.507], ["M5", 31.530, 170.507], ["M5", 35.850, 170.507], ["M5", 40.170, 170.507], ["M5", 44.490, 170.507], ["M5", 48.810, 170.507],
  ["M5", 53.130, 170.507], ["M5", 57.450, 170.507], ["M5", 1.290, 175.658], ["M5", 5.610, 175.658], ["M5", 9.930, 175.658], ["M5", 14.250, 175.658],
  ["M5", 18.570, 175.658], ["M5", 22.890, 175.658], ["M5", 27.210, 175.658], ["M5", 31.530, 175.658], ["M5", 35.850, 175.658], ["M5", 40.170, 175.658],
  ["M5", 44.490, 175.658], ["M5", 48.810, 175.658], ["M5", 53.130, 175.658], ["M5", 57.450, 175.658], ["M5", 1.290, 180.809], ["M5", 5.610, 180.809],
  ["M5", 9.930, 180.809], ["M5", 14.250, 180.809], ["M5", 18.570, 180.809], ["M5", 22.890, 180.809], ["M5", 27.210, 180.809], ["M5", 31.530, 180.809],
  ["M5", 35.850, 180.809], ["M5", 40.170, 180.809], ["M5", 44.490, 180.809], ["M5", 48.810, 180.809], ["M5", 53.130, 180.809], ["M5", 57.450, 180.809],
  ["M5", 1.290, 185.960], ["M5", 5.610, 185.960], ["M5", 9.930, 185.960], ["M5", 14.250, 185.960], ["M5", 18.570, 185.960], ["M5", 22.890, 185.960],
  ["M5", 27.210, 185.960], ["M5", 31.530, 185.960], ["M5", 35.850, 185.960], ["M5", 40.170, 185.960], ["M5", 44.490, 185.960], ["M5", 48.810, 185.960],
  ["M5", 53.130, 185.960], ["M5", 57.450, 185.960], ["M5", 1.290, 191.111], ["M5", 5.610, 191.111], ["M5", 9.930, 191.111], ["M5", 14.250, 191.111],
  ["M5", 18.570, 191.111], ["M5", 22.890, 191.111], ["M5", 27.210, 191.111], ["M5", 31.530, 191.111], ["M5", 35.850, 191.111], ["M5", 40.170, 191.111],
  ["M5", 44.490, 191.111], ["M5", 48.810, 191.111], ["M5", 53.130, 191.111], ["M5", 57.450, 191.111], ["M5", 1.290, 196.262], ["M5", 5.610, 196.262],
  ["M5", 9.930, 196.262], ["M5", 14.250, 196.262], ["M5", 18.570, 196.262], ["M5", 22.890, 196.262], ["M5", 27.210, 196.262], ["M5", 31.530, 196.262],
  ["M5", 35.850, 196.262], ["M5", 40.170, 196.262], ["M5", 44.490, 196.262], ["M5", 48.810, 196.262], ["M5", 53.130, 196.262], ["M5", 57.450, 196.262],
]
# end of feed points

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit where a scan chain passes from one clock tree to the next"

# lane-level bench. The design's own files, mutated or not, are put ahead of
# these, so the lane's RTL must not be listed again here
[[extra_bench]]
top = "cts_lane_tb"
files = ["tb/cts_tb_pkg.sv", "tb/clock_source.sv", "tb/jesd_transmitter.sv", "tb/cts_lane_tb.sv"]
plusargs = ["+test=powers", "+test=code_errors", "+test=resync", "+test=alignment", "+test=early_release", "+test=late_start", "+test=self_relink"]
