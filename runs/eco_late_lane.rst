eco_late_lane: the late-lane ECO on the released lane (release 1.1)
===================================================================

Failing case
------------

Release 1.0 started a lane at the first release at which its first entry
was written and synchronized. The deskew simulation of 1.1
(``eco/late_lane/deskew.patch``) run on the 1.0 lane netlist
(``build/cts_lane/final.v``, md5 d7c04eca28ee) gives 41 passed, 58 failed.
A lane 28 ``rx_clk`` cycles late starts one multiframe after the others at
latency 257, lanes at a lead of 120 all start one multiframe late, a
``RELEASE_DELAY`` write leaves every lane stopped, and every scrambled trial
fails on its first sample:

.. code-block:: text

   beyond, 28, lane 7 last   lead  63 delay 64 plain skew  0  8  8  8  8  8  8 28 | release 220292 x7, lane 7: 220420 | latency 129 x7, lane 7: 257 | expected start x7, lane 7: miss | FAIL
   lead 120, late lanes      lead 120 delay 64 plain skew  8  9 10 11 12 14 15 16 | release 398836 x8 | latency 186 x8 | expected miss x8 | FAIL
   delay 40 written          lead  63 delay 40 plain skew  0  2  4  6  8 10 12  1 | release err x8 | latency err x8 | expected start x8 | FAIL
   ERROR, lane 4 missed      lead  63 delay 64 plain skew  0  4  8  2 28  1  5  3 | release . . . . . . . . | latency 129 x7, lane 4: 257 | expected ERROR 10 after clears | FAIL
   41 passed, 58 failed

The first form of the patch, which relinked a lane after a moved release with
only the 64-cycle ``SYNC~`` hold, failed ``delay 40 written`` on all 16 seeds
run: lanes with less skew came back before the first boundary after the hold
and the others after it, so they started 128 cycles apart at equal latency.
The patch now holds ``SYNC~`` to the third boundary after the move.

Change
------

``eco/late_lane/rtl.patch`` changes three modules of the lane
(``cts_lane_link``, ``cts_elastic_buffer``, ``cts_rx_descrambler``); the
lane's ports, the top's RTL and the registers are unchanged. The rule is in
the interface document (Elastic buffer and release) and its derivation in
the plan (Late-lane ECO).

``make eco_lane`` applies it to the routed lane of 1.0:

1. The patched RTL is synthesized with the released script and settings.
2. The released synthesized netlist is compared with the new one register
   by register (registers paired by the synthesis register records, new
   registers cut to inputs), and every point that differs is listed: 14 new
   registers and 37 whose next state changed (``build/cts_lane_eco/changes``).
3. Their fan-in cones in the new netlist are copied into the released
   database as ``eco_*`` cells and nets, joined to the existing registers
   and ports by name, and the released gates left without a load are swept.
   New flops are scan flops, each stitched behind a nearby flop of its clock
   in chain 0 and clocked from that flop's leaf net.
4. Every released cell is locked while the new ones are legalized (the
   largest move from the first location was 10.3 um), and the fill under
   them is taken out and put back in the gaps left.
5. Only the nets whose pins changed are routed. A plain incremental route
   moved 19 other nets, a clock leaf among them, so the route runs in a
   scratch session in which every other net (31,686 nets, 533,956 shapes) is
   held as special wiring, and the result is spliced into the patched DEF.
   Held wires left 26 violations against new pins. The stage lets go of the
   held nets named in the violations, and closes in three rounds with 22
   nets let go, 5 of which came back unchanged.
6. Finish, extraction at three corners, the GDS and the views (each corner
   in its own session) follow as in 1.0. The abstract's pins equal those of
   1.0 (``scripts/eco_same_pins.py``, seen to fail on a moved pin shape and
   on a renamed pin).

No clock tree cell was added, moved or resized, and no timing repair was
needed. ``make eco_top`` keeps the released top as it stands and merges its
GDS again around the ECO'd lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
   * - synthesis, changed points
     - 6.4 s, 7.4 s
   * - cones copied and placed
     - 3.3 s
   * - route
     - 33 s
   * - finish, GDS, views
     - 17.5 s, 26 s, 11 s

Frozen check
------------

The lane's ECO configuration (``signoff/cts_lane_eco.toml``) holds ports,
pins, pin order, outline, placement, clock tree, logic, and the wires, vias
and fill of M1 to M5 against the final layout of 1.0, except for the cells
and nets that ``scripts/eco_except.py`` lists from the build. The whole
sign-off run of the ECO'd lane gave:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  goals        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   figures: cells_added=228 cells_removed=113 cells_resized=0 cells_moved=0 nets_rerouted=479

The top's ECO configuration holds every cell, net, pin and wire of the top,
with goals of zero cells added, removed or moved and zero nets rerouted.

Figures before and after
------------------------

Lane figures are from the whole sign-off runs of the lane (1.0: the release
run of commit a0bceb3; 1.1: ``signoff run signoff/cts_lane_eco.toml`` on
this build). Flat figures are from ``scripts/timing_checks.sh clock flat`` on
the layouts of each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - lane setup slack, SS
     - +38.5 ps
     - +38.5 ps
   * - lane hold slack, FF
     - +9.9 ps
     - +9.9 ps
   * - worst setup / hold into new or changed registers (SS / FF)
     -
     - +95.0 ps / +29.4 ps
   * - lane core_clk skew, sign-off
     - 9.8 ps
     - 11.7 ps
   * - lane clock latency, sign-off
     - 198.8 ps
     - 198.8 ps
   * - lane placed cells
     - 28,581
     - 28,696
   * - lane cell area
     - 4,489.9 um²
     - 4,502.6 um²
   * - lane utilization (own script)
     - 54.8%
     - 54.9%
   * - lane wire length
     - 128,370 um
     - 130,875 um
   * - scan chains of the lane
     - 2,565 / 2,565
     - 2,579 / 2,565
   * - Gray pointers, worst delay, SS
     - 233.5 ps
     - 237.6 ps
   * - flat setup / hold, both modes, SS and FF
     - +34.1 / +10.5 ps
     - +32.1 / +10.5 ps
   * - block core_clk skew, flat, SS
     - 65.2 ps
     - 67.5 ps
   * - axi_clk against core_clk, SS / FF
     - -2.0 / -15.0 ps
     - -2.0 / -15.0 ps
   * - deskew trials on RTL, lane netlist, both netlists
     - 44 of 44 (1.0 bench)
     - 99 of 99 each (1.1 bench)

Not run or not judged here
--------------------------

The ECO's placement, routing and frozen check were judged only by the
sign-off command and the flow's own reports; no independent check of the
held wires was written. The lane's ports are unchanged, so the top's
database was not re-timed in the layout tool; the top's sign-off run and the
flat timing script time it with the ECO'd lane's views and parasitics.
