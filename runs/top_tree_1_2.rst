The top's clock tree in 1.1 and 1.2
===================================

The top's ``core_clk`` tree of release 1.2 is about 80 ps shorter at SS than
that of 1.1 (block insertion 420.7 against 511 ps, block skew 53.5 against
67.5 ps), although the tree settings (``flow/cts.tcl``,
``flow/bissau_cts_back.tcl`` and the layout tool's hook in ``tools/``) did
not change between a0bceb3 and 4f633ad apart from the spare checks. The top
of 1.1 is the routed top of 1.0. This record traces the difference from the
two routed layouts. No flow change was made.

Both tops were read in the open OpenROAD from their final DEF with the kit's
LEFs, each release's own lane view and the slow SPEF, with
``constraints/bissau_cts_func.sdc``. The tree was walked from the port and
every sink timed with propagated clocks (late, rise).

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS
     - 1.1
     - 1.2
     - Change
   * - lane ``core_clk`` pins (8)
     - 301.2 to 316.4 ps
     - 223.8 to 227.7 ps
     - -83.7 ps (mean)
   * - top flops (1,678), mean
     - 460.5 ps
     - 382.0 ps
     - -78.5 ps
   * - SRAM clock pins (10), mean
     - 470.7 ps
     - 391.4 ps
     - -79.3 ps
   * - cells to a lane pin, to a top flop
     - 11, 16 to 18
     - 7, 12 to 13
     - -4, -4 to -5
   * - tree buffers (all LVT)
     - 192
     - 210
     - +18
   * - routed tree wire
     - 7,041 um
     - 6,478 um
     - -563 um

Every sink group moved by 74 to 84 ps, so the whole tree is shorter and no
branch accounts for it. Neither tree has an inverter or a repair buffer on
the clock path. The difference is at the trunk. In 1.1 the root, a BUFx16f
beside the clock mux, has a fanout of one and feeds a long, narrow trunk
whose levels 3 to 13 add one or two buffers each, several of them delay
stages within a few microns of each other. In 1.2 the root is a BUFx12f
29 um below the mux with a fanout of four, and the tree fans out from its
first level. The single-fanout stages on a flop's path cost 131 ps on average
in 1.1 and 70 ps in 1.2::

  1.1  port buf 22.1 > mux 46.2 > clkbuf_0 BUFx16f 73.0 > 117.1 > 146.5 > 193.8 > 218.5 > 244.5
       > 268.2 > 291.1 > clkbuf_leaf_1 313.2 > u_lane3/core_clk 316.3
  1.2  port buf 21.4 > mux 54.1 > clkbuf_0 BUFx12f 88.3 > 131.7 > 158.2 > 193.8
       > clkbuf_leaf_1 221.0 > u_lane3/core_clk 223.8

The tree step was then repeated in a scratch folder. From the 1.2 placement
it gives the 1.2 tree exactly, and routed it gives the build's clock report;
the flow gives the same placement and tree at 1, 2, 4 and 8 threads. The
figures below are the tree builder's own estimate of the latest sink.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Test
     - Result
   * - lane view (clock-pin latency, capacitance)
     - the two slow views compared
     - 188.7 and 185.7 ps, 2.388 and 2.389 fF
   * - lane view at the tree step
     - 1.2 placement with the 1.1 view
     - 426.2 against 416.8 ps
   * - lane pin and lane places
     - LEF and DEF
     - the same
   * - spares at the tree step
     - 1.2 placement with the 435 spares removed
     - 435.5 ps
   * - port budgets, scan stitching, held die
     - 1.0 flow against the 1.2 flow without spares
     - equal trees
   * - one register moved by two sites (0.108 um)
     - ``u_registers.lane_enable[0]`` in the 1.2 placement
     - 570.5 ps, 16 to 22 levels, root BUFx16f as in 1.1
   * - the same for two other registers
     - ``u_bc_stage5.spec_out[27]``, ``u_integrator0.power[21]``
     - 417.3 and 416.8 ps, unchanged

Rebuilds from synthesis to the tree gave 417 ps (the 1.2 flow and view) to
596 ps (the 1.0 flow with the 1.1 view). Changing only the lane view at the
tree step moved the estimate by +9 ps on one placement and -99 ps on
another. The builder therefore switches between a short tree (about 13
levels) and a long one (18 to 24 levels) on very small changes of its input,
and the 1.2 placement, which the spare pool and the 1.2 lane view shaped,
landed on the short form. Every long tree came with more skew that the
builder keeps on purpose (its CTS-0911 note: 62 ps at 596 ps, 60 ps at
571 ps, 49 ps at 417 ps), which points at its useful-skew step rather than
at the skew bound, but that was not proven. The 1.0 top's own tree could not
be rebuilt, since the 1.0 lane views were not kept, and the fast corner was
not compared.

The top's insertion should therefore be taken as uncertain by up to about
180 ps whenever its layout is made again, until the tree's form is held by
a setting. The metal-only change of release 1.3 keeps the 1.2 tree as it is.
