# Bissau-CTS

Bissau-CTS is the eight-channel chirp-transform spectrometer back end of a
planetary submillimeter sounder ASIC. Each of eight JESD204B subclass 1
links carries complex 8-bit samples from one pixel's ADC at 265.6 MS/s. A
lane partition (`cts_lane`, hardened once and placed eight times) receives
its link, premultiplies each 512-sample window by a chirp, convolves it with
the conjugate chirp by a 512-point FFT run forward and inverse back to back,
and gives 256 channel powers every 1,024 core cycles. The top
(`bissau_cts`) broadcasts the chirp and spectrum tables to all lanes,
integrates the powers into ON and OFF sums for frequency switching, and
streams them out. The block is built in ASAP7 at a core clock of
1.0625 GHz.

![Placed lane](doc/images/cts_lane_placed.png)

The specification of the ports and registers is `doc/interface.rst`, the plan
with its floorplan, clocking and derived budgets is `doc/plan.rst`, and the
review table is `doc/design_review.rst`.

## Status

Results are from commit COMMIT_PLACEHOLDER, built with `make` and judged by the
sign-off command. Neither level is signed off yet.

| Target (specification) | Limit | Lane `cts_lane` | Top `bissau_cts` |
|---|---|---|---|
| core_clk 1.0625 GHz, setup at SS with 5% OCV | slack >= 0 | +29.6 ps (func), +29.6 ps (shift) | +9.3 ps |
| hold at FF | slack >= 0 | +9.4 ps | TOP_HOLD |
| core_clk skew in a lane / across the block | 80 / 100 ps | 10.0 ps | LANE_TOP_SKEW |
| core_clk insertion delay | 600 ps | 181 ps | TOP_INSERTION |
| rx_clk skew / insertion | 80 / 600 ps | 2.6 / 144 ps | |
| Gray pointer bit-to-bit spread / launch to synchronizer | 120 / 700 ps | 8 / 198 ps | |
| lanes released on one core cycle over 20 resets | all | 20 of 20 on eight seeds | |
| SLVT share of cells | 32% | 6.8% | 4.8% |
| static IR drop per level | 1.5% | LANE_IR | TOP_IR |
| core cycles per 256-channel block | 1024 | 1024 (testbench workload) | |
| cells (plan) | 29,000 / 13,000 | 28,407 placed, 26,357 synthesized | 15,170 placed |
| lane utilization at placement | 53% | 53.9% | |

SIGNOFF_SUMMARY

What is open is listed with its figure in `signoff/pending`. Run records
and the table of runs are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks for both
levels, the lane's flow through global placement, the equivalence check of
the placed netlist against the RTL, the sign-off command's early checks on
both levels, and the floorplan check (`scripts/check_floorplan.py`). Other
targets take `LEVEL=cts_lane` or `LEVEL=bissau_cts`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/LEVEL/1_synth.v` |
| `make floorplan`, `power_grid`, `scan`, `place` | one database and DEF per stage |
| `make picture` | placed layout picture in `doc/images/` |
| `make equiv` | equivalence of the placed netlist with the RTL |

Unit tests: `tests/unit/run_fft.sh`, `run_datapath.sh`, `run_link.sh`,
`run_top_units.sh`. Own checks: `scripts/reset_check.sh` (four-state reset
simulation), `scripts/slvt_share.py`, `scripts/utilization.py`. The
simulator command is taken from `SIM`, which `tools/tools.mk` sets.

## Required tools

- The sign-off command `signoff` (version 1.6d), which judges each level
  against `signoff/NAME.toml`. Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools, with their
  versions and the steps each runs, listed in `tools/README.rst`.
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3
  with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.

`build/` is made by the flow. On a development machine it may be a link to
a cache folder.
