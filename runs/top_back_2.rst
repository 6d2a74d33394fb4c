top_back_2: global routing over the north strip's SRAMs
=======================================================

The route stage now stops when any gcell edge overflows at global routing.
Run again on the clock tree of top_back_1, the top stopped there:

.. code-block:: text

   Error: route.tcl, 47 route: 494 gcell edges overflow at global route

   violation type: Horizontal congestion
        comment: capacity:20 usage:22 congestion:3
        bbox = (312.9300, 279.8700) - (313.5000, 280.4400) on Layer -

Cause
-----

The overflowing edges were horizontal and lay in the band of the north
strip that the SRAMs fill, from 244 um to the north edge. The SRAMs block
M1 to M4, so a wire that crosses one there has M6 alone. The placer put
integrator and readout cells in the rows between the SRAMs and in the rows
beside the table SRAMs, and their wires crossed the SRAMs at the height of
their pins. The edges that overflowed were over the last columns of an SRAM
(a capacity of 7 to 9 tracks) and in the gcell row between the core and the
north edge above the SRAMs, where the north pins that stood over an SRAM
were joined.

Fix
---

Three changes together removed the overflow:

- ``pins.tcl`` places no pin on a stretch of edge in front of a macro that
  stands against the core edge. The lane's pins do not move.
- The top's placement weighs routing (``place_routability``).
- Global routing holds back 5% of each layer at the top instead of 25%.

Table SRAMs 26 um apart, a placement density of 0.45 and adjustments of
15% and 10% were tried as well, and each left at least one edge over (643
with the wider gap alone). Each change moved the worst edge from one SRAM
edge to another, so the band stays close to its capacity.

.. list-table::
   :header-rows: 1

   * - Try, on the lane's final views unless noted
     - Overflowing edges
   * - as top_back_1 (25%), earlier lane views
     - 494
   * - 15%, earlier lane views
     - 4
   * - 10%, earlier lane views
     - 1
   * - pins kept clear of edge macros, 5%
     - 2
   * - pins kept clear of edge macros, 5%, routability in placement
     - 0

Results
-------

The placement against the lane's final views (top_place_8) met
``core_clk`` by 51.8 ps. Against the lane's placement abstract, which the
top's placement reads by default, the same settings meet by 8.7 ps
(top_place_9), on ``cd_out_data[25]`` at the east edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow, fast (ps)
     - Hold WNS slow, fast (ps)
     - Cells
   * - clock tree and repair
     - 10.5, 195.0
     - 32.2, 8.5
     - 13,163
   * - global route and repair
     - 28.9, 202.0
     - 30.2, 10.3
     - 14,939
   * - detailed route and fill
     - 11.8, 225.0
     - 30.9, 8.6
     - 14,939
   * - repair on the routed layout
     - 9.8, 224.0
     - 30.9, 9.3
     - 15,170

After detailed routing, shift mode missed hold at the fast corner on 20
ends by up to 3.7 ps. The repair on the routed layout added 231 cells and
routed 1,000 nets again, after which no end fails setup or hold in either
mode at the slow, fast and typical corners (shift mode, fast corner: hold
4.1 ps). Detailed routing ended with no violations, and the DRC, antenna
and electrical reports of the final layout are empty. Global routing used
3.8% of the resources, and the routed wire is 361 mm. The final layout
holds 15,170 cells (1,884.9 um²), 4.7% of them SLVT, and the cells and
macros fill 62.5% of the core.

The GDS now holds the lane's own layout in each lane (``blocks cts_lane``).
The SRAMs are black boxes.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` arrival, routed (ps)
     - slow
     - fast
   * - lane ``core_clk`` pins
     - 279 to 286
     - 176 to 180
   * - lane registers (the lane's own 181 to 191, 106 to 116)
     - 460 to 477
     - 282 to 296
   * - top registers
     - 414 to 447
     - 254 to 272
   * - top SRAM clock pins
     - 429 to 447
     - 261 to 272
   * - skew across the block
     - 63
     - 42

``axi_clk`` reaches its registers at 125 to 128 ps at the slow corner,
300 ps before the ``core_clk`` registers. Hold repair padded the paths from
``axi_clk`` into ``core_clk`` to make up for it, and the worst setup path of
the layout is one of them, with ten hold buffers (410 ps):

.. code-block:: text

   Startpoint: u_axi_slave.wr_address[3]$_DFFE_PP_ (clocked by axi_clk)
   Endpoint: u_registers.rd_data[7]$_DFFE_PP_ (clocked by core_clk)
        136.3  136.3   clock network delay (propagated)
         40.0  269.8 v hold10112/Y (BUFx2_ASAP7_75t_R)
         ...
         41.2  637.8 v hold6661/Y (BUFx4_ASAP7_75t_R)
                 9.8   slack (MET)

The layout holds 3,489 hold buffers. Of those that end at a register pin,
most stand in front of ``u_axi_slave`` (565), ``u_cd_stage1`` (390) and
``u_registers`` (129), and 61 stand in front of SRAM inputs.

Not checked
-----------

Sign-off, the flat timing of the top with the lanes' netlists and
parasitics, the equivalence of the routed netlist, the scan shift of the
routed netlists and the static drop of the top's grid were not run.
