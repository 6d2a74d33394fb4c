layout_1_2: both levels laid out again for the tape-out base
=============================================================

Release 1.2 lays out both levels again from the folded RTL (commit b7827c6)
on the floorplans, grids, budgets and clock plans of 1.0, with three
changes to the flow:

- a spare pool, placed after global placement and before detailed
  placement (``flow/spares.tcl``), checked by every later stage and by the
  spare report;
- the dies of 1.0 held as fixed figures (lane 59.292 x 196.29 um, top
  574.668 x 287.28 um). Derived again, the lane's core came out at exactly
  1.0's 57.132 x 194.13 um from this synthesis too, but the margin is a
  few square microns of cells;
- port budgets with a reference register per corner
  (``flow/port_budgets.tcl``): with the slow and fast corners loaded, the
  flow gives the setup side of each budget the register nearest the mean at
  the slow corner and the hold side the one nearest it at the fast corner,
  as sign-off does with one corner loaded. The lane took
  ``u_datapath.u_fft.g_stage[8].g_twiddle.u_multiplier.twiddle_re[11]`` at
  slow and ``u_datapath.u_fft.g_stage[5].u_butterfly.g_reg.u_delay.line[4][24]``
  at fast, each within 0.1 ps of its corner's mean.

The scan chains were stitched again by location. The lane's two chains hold
2,572 flops each (1.1 had 2,579 and 2,565 after its ECO added 14 flops to
chain 0); the top's sixteen hold 112 own flops (111 in chain 15) before a
lane chain.

Runs
----

Each level ran once from synthesis to GDS at eight threads, after two
placement trials of the spare step. The first lane placement (07:45) placed
47 clusters: the grid point at (5.8, 48.6) um lies inside the overlap-save
SRAM, and the search around a point was half the smaller pitch. The top's
first placement stopped with a lockup latch 89 um from a cluster, because
the reach was judged before detailed placement, where the latches still
stood at the midpoints between their flops, inside the lanes' outlines. The
search now spans half the larger pitch and the reach is judged after
detailed placement; the lane then placed all 48 clusters and the top all 29.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, ps)
     - Lane setup SS
     - Lane hold FF
     - Top setup SS
     - Top hold FF
   * - placement (ideal clocks)
     - +2.9
     - +12.3
     -
     -
   * - clock tree, repaired
     - +28.8
     - +10.0
     - +39.2
     - +11.4
   * - global route, repaired
     - +29.5
     - +10.2
     - +48.0
     - +12.3
   * - finish (extracted)
     - +34.2
     - +10.5
     - +64.5
     - +12.5
   * - top's ECO stage
     -
     -
     - +82.2
     - +20.0

No gcell edge overflowed at global route, and detailed routing ended with
no violation at either level. The lane's placement slack of +2.9 ps (1.0:
+16.6 ps) is an ideal-clock estimate; it came back after the tree as in
1.0. The top's ECO stage added 886 cells and routed 1,806 nets again, and
left its 435 spares as they were.

Figures of 1.1 and 1.2
----------------------

Sign-off figures are from the whole sign-off runs recorded in
``runs/signoff.csv``; skew, insertion and flat timing from
``scripts/timing_checks.sh clock flat``, both on the layouts of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - setup slack, SS
     - +38.5 ps
     - +39.7 ps
     - +48.1 ps
     - +77.7 ps
   * - hold slack, FF
     - +9.9 ps
     - +10.2 ps
     - +19.5 ps
     - +19.3 ps
   * - flat setup / hold, both modes
     -
     -
     - +32.1 / +10.5 ps
     - +34.2 / +10.5 ps
   * - core_clk skew (lane, SS / block, SS)
     - 11.4 ps
     - 12.3 ps
     - 67.5 ps
     - 53.5 ps
   * - core_clk insertion, SS
     - 200.5 ps
     - 197.5 ps
     - 511 ps
     - 420.7 ps
   * - axi_clk against core_clk, SS / FF
     -
     -
     - -2.0 / -15.0 ps
     - -7.1 / -13.2 ps
   * - placed cells (spares)
     - 28,696
     - 29,376 (720)
     - 14,851
     - 15,437 (435)
   * - cell area
     - 4,502.6 um²
     - 4,593.0 um²
     - 1,860.5 um²
     - 1,941.7 um²
   * - wire length
     - 130,875 um
     - 127,137 um
     - 365,848 um
     - 358,096 um
   * - power in the workload
     - 43.6 mW
     - 43.6 mW
     - 373.1 mW
     - 372.9 mW
   * - static drop, VDD
     - 0.60%
     - 0.60%
     - 0.90%
     - 0.90%

No slack ended more than 10 ps below 1.1's and no skew more than 10 ps above
it. The top's worst setup path is of the same kind as in 1.1 (a
pass-through input into its first stage: ``cd_in_data[107]`` then,
``cd_in_data[7]`` now), through the hold buffers that repair puts on these
inputs, and it has 29.6 ps more slack. The top's tree came out about 80 ps
shorter at SS to its own registers and to the lanes' pins alike (earliest
flat arrival 367.2 ps against 443.6 ps in 1.1), which lowered the block's
insertion by 90 ps and its skew by 14 ps with the tree's settings unchanged;
the cause was not traced. Sign-off's own ``clock_latency_ns`` figure of the
top rose from 0.613 to 0.725 ns over the same run; it is not the flat
insertion to the lanes' flops that the clock check measures.

On the top's worst input path (``cd_in_data[7]``) the flow's slow
reference arrives at 380.2 ps and sign-off's at 383.6 ps, 3.4 ps apart
(1.0: 6.1 ps), and the flow's slack there is 82.3 ps against sign-off's
77.7 ps. The two still pick different registers near the mean
(``u_bc_stage6.spec_out[11]`` in the flow, ``u_readout.ro_data[62]`` in
sign-off). The top's ECO stage reads its constraints, and so picks the
reference, before it reads the extracted parasitics; whether that explains
the rest of the offset was not checked.

Worst paths
-----------

From the sign-off runs' slack items:

.. code-block:: text

   cts_lane    setup/func/SS  +39.7 ps  u_datapath.u_spectrum.coef_im_low[3] to u_datapath.u_spectrum.low_ii[21]
   cts_lane    hold/func/FF   +10.2 ps  u_datapath.u_fft.g_stage[2].u_butterfly.out_re[12] to ...out_re[8] (SI)
   cts_lane    hold/func/SS   +27.0 ps  u_datapath.u_fft.out_re[12] to ...g_stage[9]...line[0][27] (SI)
   bissau_cts  setup/func/SS  +77.7 ps  cd_in_data[7] to u_cd_stage1.out_data[7]
   bissau_cts  hold/func/FF   +19.3 ps  u_cd_stage1.out_data[60] to u_cd_stage1.out_data[55] (SI)
   bissau_cts  hold/shift/SS  +45.8 ps  ro_ready to u_ro_buffer.skid_valid

The lane's setup path is the spectrum multiplier's partial product, as in
1.0. Both levels' hold paths are scan shift paths between neighbouring
flops, held by the flow's hold margin.

Pictures
--------

``doc/images/cts_lane_spares.png`` and ``doc/images/bissau_cts_spares.png``
show each level's clusters highlighted (``make spare_picture``), and the
placed and routed pictures of both levels were drawn again from these
layouts.

.. image:: ../doc/images/cts_lane_spares.png

.. image:: ../doc/images/bissau_cts_spares.png

Not checked here: the flow's own figures at the top's placement, which
the placement summary gives with ideal clocks only.
