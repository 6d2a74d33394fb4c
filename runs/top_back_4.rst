top_back_4: the top's grid, the axi_clk delay stage and the pass-through stages
==============================================================================

Static drop
-----------

The whole run at RTL freeze read 3.65% (VDD) and 3.82% (VSS). Its current map
(``ir/VDD.current.csv``) showed where: sign-off charges a hardened block's
current at the centre of each of its pin shapes, so each 196 um lane strap
took its current at its middle and at the two 24 nm stubs at its ends, and
the M5 segment from the middle to the nearest M6 strap carried it.

.. code-block:: text

   M5 241.962 111.464 -> 241.962 114.480   2.022 mA   (3.0 um of 0.12 um M5, 11.6 ohm)
   V5 241.962 111.464                      1.975 mA
   M5 241.962 114.480 -> 241.962 122.264   0.823 mA
   M5 241.962 208.664 -> 241.962 212.748   1.524 mA   (north end)

That segment alone is 23.5 mV of the 25.5 mV worst drop. M7, fed along its
whole length, carried none of it. The grid was changed at that cause:

- M6 at 0.416 um on a 5.151 um pitch, placed so that a VDD strap lies on the
  lanes' south pin ends, a pair straddles their middle and a VSS strap lies on
  their north ends (plan, power grid);
- the lanes' M5 straps widened from 0.12 to 0.216 um, with 18 V5 cuts at each
  crossing where 2 bar cuts stood;
- M7 unchanged at 0.544 um and 10.8 um pitch.

``make ir_estimate`` reads the grid stage in the open OpenROAD with the
kit's resistances. On the old layout it read 3.65% and 3.82%, equal to
sign-off, where the layout tool's own solver read 0.77%. On the new grid it
read 0.90% and 0.67%. Sign-off ``power,ir`` on the routed top, with the
lanes' 43.5 mW charged (``power.macro_mw`` in a scratch copy of the
configuration, since the lane's whole run on this GDS did not exist yet):

.. code-block:: text

   Percentage drop  : 0.90 %     (VDD)
   Percentage drop  : 0.67 %     (VSS)
   figures: power_mw=372.87

The first routed layout with 0.216 um lane straps failed the deck's M4.W.3
(1,274 markers in the 337 windows drawn): the kit's wide power via for exactly
0.216 um M5 put two rows of V4 cuts on the SRAMs' 0.096 um M4 rows, and its
M4 pad was then four minimum widths tall. The lane's M4 to M5 connections now
exclude that via rule, so plain V4 arrays with 24 nm pads serve (cts_lane
grid stage). M7.W.2, the fail of the run at RTL freeze, had no marker.

axi_clk
-------

``axi_clk`` had a tree of its own of about 120 ps against 470 ps for the top's
``core_clk`` registers. After the tree, a chain of buffers now goes on its
functional input to the test mux until the mean insertion of its registers is
within half a stage of the top's ``core_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Try
     - Chain
     - Result
   * - 1
     - BUFx2 (RVT) behind the mux
     - global route stopped: shift hold -484.4 ps on ``s_axi_*`` inputs to the
       AXI registers, whose ``scan_clk`` arrived 1,193 ps against a mean of
       637 ps, since the tree builder had already balanced ``scan_clk``
       through both muxes
   * - 2
     - 15 x BUFx2 (RVT) on the mux's ``axi_clk`` input
     - routed, setup +31.2 ps; ``axi_clk`` 474 / 471 ps against ``core_clk``
       at slow, but 249 / 282 ps at fast, since the RVT chain scales unlike
       the LVT tree
   * - 3
     - 21 x BUFx4f (LVT), the tree's own cell
     - routed, setup +70.9 ps, hold +20.1 ps; the flow's latest insertion
       471 / 460 ps at slow, 271 / 271 ps at fast
   * - 4
     - 3, with the ECO taking out stages on the extracted wires
     - the ECO took out 3 of 21 stages; mean insertion 456.5 against
       458.7 ps at slow in the ECO; setup +50.4 ps, hold +20.4 ps

The flat clock report on try 3 judged the difference of the mean insertions:
45.6 ps at slow (502.2 against 456.6 ps) and 19.0 ps at fast, against 30 ps.
The tree's mean came out 37 ps faster once routed than the placement estimate
that the chain was built against, while the chain's short wires changed
little. The ECO stage now measures both means on the extracted wires and takes
out the last stages where the chain is late. A first try of that read the
worst arrival at each register, which at an AXI register is ``scan_clk``'s
in the shift scenes, and took out all 21 stages (setup -4.7 ps, hold
-77.8 ps); arrivals are now read per clock and scene. On try 4 the flat
clock report reads -2.0 ps at slow and -15.0 ps at fast
(``scripts/timing_checks.sh clock flat``, all rows pass; block skew 65.2 and
54.1 ps against 100).

Flow against sign-off
---------------------

On try 3 the flow's extracted slack and sign-off's agree path by path within
6.2 ps (``signoff run --only slack``: setup +70.0 ps, hold +15.9 ps; flow
+70.9 and +20.1 ps). The pass-through's worst path to ``u_cd_stage1`` reads
+70.0 at sign-off and +71.6 in the flow.

The one difference in form is the reference of the port budgets. Both read
``at_mean_arrival core_clk``, which names the register whose arrival lies
nearest the mean. Sign-off loads one corner at a time and took
``u_integrator1.channel[6]`` at 460.1 ps. The flow loads the slow, fast and
typical corners together and takes the register nearest the mean in all of
them, which arrives at 454.0 ps at slow. Every ``core_clk`` input path is
then 6.1 ps more optimistic in the flow at slow, and every output path as
much more pessimistic. Both extract with the kit's one set of rules
(the three SPEF files are one extraction), and the derates and SDC files
are the same. With the first full pass's larger skew (74 ps across the
block) the two references lay further apart, which fits the -2.0 ps that
sign-off read where the flow saw positive slack. The ECO's 10 ps setup margin
is kept above that offset; the run at RTL freeze was not rebuilt to measure
its own.

Pass-through
------------

The stages are held in fences at 0.2 and 0.8 of the width, and the floorplan
check holds their cells within 0.03 of it. The worst port segment now reads
+70.0 ps at sign-off against -2.0 ps with the stage a third of the way in.

Whole run
---------

The top's whole sign-off run at commit d823f84 (with the lane's passing run
beside it) passed every check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  rtl          6 of 6 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        25 of 25 items passed, 179 s
   PASS  placement    4 of 4 items passed, 307 s
   PASS  crossings    4 of 4 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  power        12 of 12 items passed, 506 s
   PASS  grid         7 of 7 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  macros       11 of 11 items passed, 583 s
   PASS  electrical   13 of 13 items passed, 593 s
   PASS  parasitics   3 of 3 items passed, 595 s
   PASS  slack        36 of 36 items passed, 595 s
   PASS  corners      11 of 11 items passed, 595 s
   PASS  clocks       13 of 13 items passed, 758 s
   PASS  exceptions   3 of 3 items passed, 758 s
   PASS  constrained  19 of 19 items passed, 758 s
   PASS  sdc          32 of 32 items passed, 759 s
   PASS  routing      5 of 5 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bissau_cts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +48.1 ps, hold +19.5 ps, static drop 0.90% / 0.67%, power
372.7 mW, 219,676 cells over both levels, DRC and router markers 0.
