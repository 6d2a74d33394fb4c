The top's clock-tree form held for release 1.4
==============================================

The top's ``core_clk`` tree comes out in one of two forms from nearly the
same placement (the record of the 1.1 and 1.2 trees). Release 1.4 lays the
top out again and must keep the block's clock arrival within 10 ps of 1.3's,
so the tree step has to give the same form from any placement close to the
intended one. This record finds the cause of the switch and holds the form
with two settings and a few lines in the tree step, which went into
``flow/bissau_cts_back.tcl`` and ``flow/cts.tcl`` after these trials.

Method
------

The tree step of the flow (``flow/cts.tcl`` with ``flow/bissau_cts_back.tcl``
and the hook in ``tools/``) was run in a scratch build folder at 4 threads,
from the placed top of 1.2 and the slow and fast views of the 1.2 lane, in
two ways: the whole stage as the flow runs it, and a copy that stops after
``clock_tree_synthesis`` and reports the tree. Figures are at the slow
corner with placement parasitics unless a column says otherwise. The latest
sink is the builder's own estimate, and lane pins and top flops are late
arrivals from the timer. A moved placement is the 1.2 placement with one
register moved by two sites (0.108 um) and legalized.

The unmoved placement gives the 1.2 tree exactly (416.8 ps, 7 to 13 cells,
a BUFx12f root of fanout 4), and its whole stage gives the 1.2 build's
``cts_clocks.txt`` and ``cts_summary.txt`` line for line. Moving
``u_registers.lane_enable[0]`` gives 570.5 ps, 16 to 22 cells and a BUFx16f
root of fanout 1, as in the earlier record.

Cause
-----

Two ``core_clk`` registers, ``u_sysref_capture.captured`` and
``u_sysref.stage2``, stand in the south strip beside the ``sysref`` pin.
Every other sink is above the lanes, so their branch runs about 200 um down
the centre channel or the one beside it. From the top of the channel that
branch is about as slow as the whole rest of the tree, and the builder joins
the two there. Where its estimate puts the rest slightly faster, it places
the first branch point at the top of the channel, drives it from a root of
fanout 1 beside the mux, pads the rest with delay stages and reaches the
west lanes through a chain of single-fanout buffers along the lanes' top
edge. Everything then moves later by about 150 ps. The long tree of the
moved placement, first levels::

  root BUFx16f (259.6 276.5) fanout 1                   79.7 ps
    BUFx6f (353.3 213.8) fanout 2                       136.0
      south: BUFx12f (352.4 213.6) > BUFx8 (352.5 14.8) 246.2 > 13 BUFx4f along y = 14.8,
             east to x = 419 and back to x = 296.5, 565.4 > 2 leaves > 2 registers  583.9
      rest:  4 BUFx6f within 1 um at (352.4 214.4), BUFx12f 226.0, then west along y = 222
             through single-fanout cells at x = 309.5, 255.4, 197.0, 140.5, 102.4, 102.0
             > leaf at (78.0 217.1) > u_lane0, u_lane1  424.2

In the short tree the root stands 29 um below the mux with four branches,
and the south branch is one of them, padded at its far end instead.

Two runs show the cause. With the two registers lifted above the centre
channel, which is a test only, three placements that give both forms today
all give short trees (376.4 to 395.4 ps). With them driven from one buffer
at the top of the centre channel, ten placements that give both forms today
all give the same short form.

The useful-skew step named in the earlier record is not the cause. With
the builder's skew on purpose set to zero, or with its timing turned off,
the switch stays or both placements give the long tree (595.1 to 628.6 ps).
The reserve that the builder keeps for skew on purpose (49 ps at 417 ps,
60 ps at 571 ps) grows with the depth of the tree, so it follows the form
rather than setting it.

Settings tried
--------------

Every setting below was run on the unmoved and the ``lane_enable[0]``
placements first, and the promising ones on up to ten placements and on
lane views with their ``core_clk`` latency shifted by 10 ps either way.

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - skew bound of 20, 25 or 30 ps (40 ps today)
     - 411.3 to 412.3 ps and one form on eight of ten placements, 401.5 ps
       with another root on one and 537.9 ps on another
   * - skew bound of 50, 58 or 70 ps, or none
     - long on both (593.0 to 624.0 ps)
   * - ``-sink_clustering_size`` 12
     - 505.8 to 506.7 ps on ten placements, 409.6 ps with the lane view
       10 ps later
   * - ``-sink_clustering_size`` 16, 20 or 24
     - the switch stays (24: 429.1 ps on eight of ten, 439.3 and 585.9 ps
       on two)
   * - ``-sink_clustering_max_diameter`` 30, ``-distance_between_buffers``
       60 or 100, ``-root_buf`` BUFx12f
     - 493.0 to 616.7 ps, no short form, and no form kept over three
       placements
   * - ``-apply_ndr`` none or full
     - the trees of today
   * - one buffer for the south registers
     - the same form on ten placements and on both shifted lane views

No option of the builder alone keeps the form, because none of them changes
what it balances against at the top of the channel. Clustering and the skew
bound only move the point at which it switches.

Setting
-------

Before the tree is built, one BUFx12f at the top of the centre channel
drives both south registers and is kept by ``set_dont_touch``. The builder
then sees one sink there, whose delay behind the buffer it balances as it
does a lane pin's latency. The top's settings name the registers and the
place, and the tree step inserts the buffer after the port buffers.

The four placements of the test, with the tree of today and with the
buffer:

.. list-table::
   :header-rows: 1

   * - Placement
     - Latest sink
     - Cells to lane pin, to top flop
     - Root
     - Lane pins, mean
     - Top flops, mean
     - Tree skew
   * - 1.2, tree of today
     - 416.8 ps
     - 7, 12 to 13
     - BUFx12f, fanout 4
     - 253.3 ps
     - 421.8 ps
     - 40.8 ps
   * - ``u_registers.lane_enable[0]``, today
     - 570.5 ps
     - 16, 20 to 22
     - BUFx16f, fanout 1
     - 419.1 ps
     - 563.2 ps
     - 71.7 ps
   * - ``u_bc_stage5.spec_out[27]``, today
     - 417.3 ps
     - 7, 12 to 13
     - BUFx12f, fanout 4
     - 253.3 ps
     - 421.9 ps
     - 40.8 ps
   * - ``u_integrator0.power[21]``, today
     - 416.8 ps
     - 7, 12 to 13
     - BUFx12f, fanout 4
     - 253.3 ps
     - 421.7 ps
     - 40.8 ps
   * - 1.2, with the buffer
     - 390.5 ps
     - 6, 10 to 12
     - BUFx16f, fanout 1
     - 216.7 ps
     - 390.2 ps
     - 50.6 ps
   * - ``u_registers.lane_enable[0]``, with the buffer
     - 389.1 ps
     - 6, 10 to 11
     - BUFx16f, fanout 1
     - 213.4 ps
     - 386.0 ps
     - 53.8 ps
   * - ``u_bc_stage5.spec_out[27]``, with the buffer
     - 390.5 ps
     - 6, 10 to 12
     - BUFx16f, fanout 1
     - 216.7 ps
     - 390.2 ps
     - 50.6 ps
   * - ``u_integrator0.power[21]``, with the buffer
     - 390.5 ps
     - 6, 10 to 12
     - BUFx16f, fanout 1
     - 216.7 ps
     - 390.2 ps
     - 50.6 ps

Tree skew is the builder's skew of the tree before its routing reserve, as
it reports it (the 1.2 tree had the same 40.8 ps). Six more placements
(``lane_enable[0]`` two sites west, ``lane_enable[1]``,
``u_bc_stage0.chirp_out[5]``, ``u_cd_stage1.out_data[70]``,
``u_sysref_capture.captured`` and ``u_axi_slave.s_axi_rdata[3]``) give
386.7 to 398.3 ps with the buffer, the same root and lane depth, and top
flops at 10 to 11 or 10 to 12 cells. Today three of those ten are long
(516.1 to 570.5 ps). With the lane's ``core_clk`` latency 10 ps later or
earlier in its slow view, the buffer gives 388.8 to 394.2 and 372.2 to
390.0 ps, and the tree of today is long on the unmoved placement both ways
(592.7 and 492.9 ps).

The whole tree stage, with the axi_clk balance, the port budgets and
repair, from ``cts_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Placement
     - core_clk slow
     - core_clk fast
     - Skew slow, fast
     - Setup slow, hold fast
   * - 1.2, today (as the 1.2 build)
     - 408.3 ps
     - 244.9 ps
     - 23.4, 22.5 ps
     - 39.2, 11.4 ps
   * - ``lane_enable[0]``, today
     - 548.9 ps
     - 332.3 ps
     - 29.0, 23.1 ps
     - 15.1, 12.0 ps
   * - 1.2, with the buffer
     - 380.6 ps
     - 231.0 ps
     - 29.6, 25.6 ps
     - 26.4, 10.5 ps
   * - ``lane_enable[0]``, with the buffer
     - 380.9 ps
     - 236.4 ps
     - 34.0, 35.0 ps
     - 34.0, 10.5 ps
   * - ``spec_out[27]`` and ``power[21]``, with the buffer
     - 380.6 ps
     - 231.0 ps
     - 29.6, 25.6 ps
     - 26.4 and 35.6, 10.5 and 10.7 ps

The held form is shorter than that of 1.2 by 27.7 ps at SS and 13.9 ps at
FF, so the root must be delayed by about that much to keep the block's
arrival within 10 ps of 1.3's. The tree has 133 buffers on ``core_clk``
against 220 and 6,148 um of wire against 6,504 um, since the long south
branch no longer sets the depth of the rest.

The lane
--------

The lane's tree was built from its 1.2 placement and with
``u_datapath.u_fft.g_stage[5].u_butterfly.g_reg.u_delay.line[0][24]`` moved
by two sites. Both give the same form with the settings of today.

.. list-table::
   :header-rows: 1

   * - Placement
     - core_clk latest sink
     - Cells, root
     - Flops, mean
     - Skew
     - rx_clk latest sink
   * - 1.2
     - 201.5 ps
     - 6, BUFx16f fanout 1
     - 207.7 ps
     - 6.1 ps
     - 155.0 ps
   * - ``line[0][24]`` moved
     - 208.4 ps
     - 6, BUFx16f fanout 1
     - 213.2 ps
     - 6.5 ps
     - 155.0 ps

A second move (``line[0][23]``, two sites west) gives 203.2 ps and the same
form. The lane's sinks are spread evenly over its core, and no branch ties
with the rest as the south registers do at the top.

Not checked
-----------

Nothing here was routed or extracted, and no sign-off check was run. All
insertion figures are placement estimates, which read higher than the
routed ones (1.2: top flops 421.8 ps here, 382.0 ps routed). The root delay
was therefore set later from routed trials against 1.3's arrival at both
corners (last section). The buffer's survival through routing and the ECO
stage, the slew at the two south registers after routing, and the block
skew at the fast corner, which grows from 22.5 to up to 35.0 ps, are
unchecked. The residual spread of the held form is 11.6 ps in the latest
sink and 18.4 ps in the top flops' mean over ten placements, and top flops
sit at 10 to 11 cells on four of them and 10 to 12 on six. The lane view
of 1.4 was stood in for by the 1.2 view with its latency shifted.

Root pad on the routed 1.4 top
------------------------------

The held form is shorter than the tree of 1.2 and 1.3, so ``core_clk`` is
padded at its functional mux input (``clock_root_pads`` in
``flow/bissau_cts_back.tcl``). The pad was sized on the routed 1.4 top by
``scripts/clock_arrival.py`` in sign-off's extraction, against 1.3's port
registers:

.. list-table::
   :header-rows: 1

   * - Pad
     - ``core_clk`` SS / FF
     - ``axi_clk`` SS / FF
     - ``axi_clk`` balance stages
   * - one BUFx4f
     - -7.6 / -2.1 ps
     - -7.0 / -2.0 ps
     - 12
   * - two BUFx4f
     - +13.1 / +10.0 ps
     - +8.5 / +7.0 ps
     - 13

One stage is kept. The flow's own extraction read the two-stage top
+5.1 / +3.9 ps for ``core_clk``, about 8 ps below sign-off's, since the flow
extracts without the via resistances that sign-off sets; the pad is
therefore judged in sign-off's extraction only.
