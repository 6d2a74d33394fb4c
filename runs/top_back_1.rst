top_back_1: the top from clock tree to GDS
==========================================

The top was taken through the back-end stages of the lane (clock tree,
routing on M2 to M7, fill and checks, the repair on the routed layout and
the GDS) with the top's settings. It was placed against the lane's routed
views rather than its placement abstract, and those views came from the
lane's back end run on the lane chains of top_place_4. That placement
(top_place_7) met ``core_clk`` by 49.8 ps with 6.4% SLVT cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow, fast (ps)
     - Hold WNS slow, fast (ps)
     - Cells
   * - clock tree and repair
     - 12.7, 201.6
     - 21.9, 1.1
     - 12,971
   * - global route and repair
     - 21.9, 232.5
     - 31.0, 10.0
     - -
   * - detailed route and fill
     - 35.6, 244.2
     - 24.9, 6.3
     - 14,593
   * - repair on the routed layout
     - 34.9, 234.4
     - 30.9, 11.1
     - 14,903

No end fails setup or hold in either mode at the slow, fast or typical
corner after the last repair. Detailed routing ended with no violations,
and the DRC and antenna checks of the final layout are empty. Global
routing used 5.0% of the resources, and its congestion report listed 494
gcell edges over capacity, most of them beside the table SRAMs at the
north centre. Routed wire is 370 mm.

The routed layout first missed hold in shift mode at the fast corner, on
five ends by up to 2.0 ps. Four run from ``cd_in_data`` into the first
pass-through stage and one from ``u_registers.rd_data`` into
``u_axi_slave.s_axi_rdata``. The repair on the routed layout, with a hold
margin of 5 ps, added 318 cells and routed 724 nets again.

Clock tree
----------

The tree builder took each lane's internal latency from its timing view
and reached the lane pins earlier than the top's registers. Arrivals are
the mean of early and late, at the routed layout:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` arrival (ps)
     - slow
     - fast
   * - lane ``core_clk`` pins
     - 221 to 226
     - 137 to 141
   * - lane registers (pin plus the lane's own 181 to 191, 105 to 115)
     - 402 to 417
     - 242 to 256
   * - top registers
     - 355 to 398
     - 210 to 247
   * - top SRAM clock pins
     - 366 to 390
     - 215 to 227
   * - skew across the block
     - 62
     - 46

Insertion stays under 420 ps against the 600 ps budget, and the skew under
the 100 ps of the block.

``axi_clk`` was not built to the insertion of the ``core_clk`` registers.
Its 113 registers see 168 to 171 ps at the slow corner against a mean of
369 ps for ``core_clk``, because the tree builder balances each clock on
its own. The paths between the two clocks met with this skew after repair.

``scan_clk`` has ten sinks at the top, the two test clock muxes and the
eight lanes' ``scan_clk`` pins, and the tree builder gave it a tree 3 to 30
buffers deep (32 buffers, warning CTS-0935). It reaches the muxes after
340 ps, so in shift mode the top's registers see ``scan_clk`` at up to
828 ps at the slow corner, with 135 ps of skew between them. Shift timing
meets with it.

GDS
---

The GDS was written, but the lanes in it were empty cells. The GDS step of
that time named the lane's LEF by a relative path that it did not find
from the layout's folder (``Macro not found in LEF file: cts_lane -
creating dummy macro``), and it did not merge the lane's own GDS. Copied
into those cells in a separate step, the lane's GDS gave a layout of 405
cells whose lane origins match the placement. The SRAMs remain black boxes,
as in the lane.

Not checked
-----------

The route stage of that time did not yet stop on overflow at global
routing (see top_back_2). Sign-off was not run. The flat timing of the top with the lanes' netlists
and parasitics, the equivalence of the routed netlist and the scan shift of
the routed netlists were not run. The static drop of the top's grid was not
estimated.
