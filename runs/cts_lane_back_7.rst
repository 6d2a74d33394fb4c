cts_lane_back_7: SRAM pin access, outline goals and the lane's drop feed
========================================================================

The whole run at RTL freeze left four router markers at one pin of
``u_datapath.u_bitrev.g_ram[0]``:

.. code-block:: text

   Metal Spacing/M4: VDD and net1553 at 9.395 145.164 um
   Metal Spacing/M4: inst:u_datapath.u_bitrev.g_ram[0].u_ram.u_ram and net1553 at 9.369 145.164 um
   Metal Spacing/M4: inst:u_datapath.u_bitrev.g_ram[0].u_ram.u_ram and net1553 at 9.369 149.580 um
   Lef58SpacingEndOfLine/M4: VDD and net1553 at 9.395 145.164 um

The register file's pins are 24 nm squares on its west edge, 24 nm from the
ends of its own M4 supply rows, and its M4 obstruction stops 0.1 um inside
the edge. The pin of ``wdata_in[11]`` lies in the height of a VDD row. The
marked shape, 9.34 to 9.397 um, is the M4 enclosure of a double-cut V4 via
(0.104 um wide) that the router had dropped on the pin, reaching into the
strip between the pin, the row end and the obstruction. The MY mirror puts
the same strip on the east edge of the west column.

Three layouts were routed, each from the floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
   * - 1
     - M4 blockage over the strip of every SRAM
     - 19 (M4, at the lowest pins of five macros: the blockage took the
       tracks their jogs needed)
   * - 2
     - pins' centres put on the M5 tracks, no blockage
     - 11 (on-track V4 vias became the preferred access)
   * - 3
     - V4 blocked over the outer 0.2 um of every SRAM
     - 0

With no V4 over the strip, every pin is reached along its M4 track from
outside the macro. ``signoff run --only routing`` on run 3 passed 5 of 6
items, the sixth being the pending row that no longer had a marker under it,
which was removed.

The same runs fit the lane to its outline goals: the floorplan rounds the
core down to whole sites and rows, so the die is 59.292 x 196.29 um
(11,638 um²) against at most 59.30, 196.40 and 11,650. The M5 supply straps
are 0.216 um wide for the top's V5 arrays (top_back_4).

The lane's drop run is now fed at the 546 points on each net where the top's
M6 straps cross its M5 straps (``scripts/lane_ir_sources.py``).
``signoff run --only power,ir``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 422 s
   PASS  ir           2 of 2 items passed, 559 s
           note: static, with ideal supplies: VDD at the 546 points of power.sources; VSS at the 546 points of power.sources
   figures: power_mw=43.523

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (cts_lane_back_6)
     - After (run 3)
   * - router markers (sign-off)
     - 4
     - 0
   * - die
     - 59.292 x 196.56 um
     - 59.292 x 196.29 um
   * - static drop, VDD / VSS
     - 0.60% (fed along the pins)
     - 0.54% / 0.51% (fed at the crossings)
   * - drop at the SRAM supply pins, VDD / VSS
     - not read
     - 0.42% / 0.46% (64-sample delay line)
   * - setup, slow / hold, fast (flow)
     - +35.3 / +9.6 ps
     - +35.0 / +10.5 ps
   * - cells, utilization
     - 28,407
     - 28,572, 54.8%

The grid change of top_back_4 (plain V4 arrays to the SRAM rows) then moved
the worst node to the SRAM supply pins of the 64-sample delay line: the
lane's whole sign-off run at commit d823f84 read 0.60% / 0.61% and passed
every check (SIGNOFF PASS, 28 passed, its figures in ``runs/signoff.csv``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  routing      5 of 5 items passed, 157 s
   PASS  crossings    8 of 8 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  bench        17 of 17 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 397 s
   PASS  constrained  19 of 19 items passed, 397 s
   PASS  exceptions   3 of 3 items passed, 397 s
   PASS  sdc          24 of 24 items passed, 397 s
   PASS  macros       11 of 11 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 521 s
   PASS  rtl          7 of 7 items passed, 631 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  ir           2 of 2 items passed, 1028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cts_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
