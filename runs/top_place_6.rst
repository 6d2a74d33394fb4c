top_place_6: the floorplan held to the plan
===========================================

With timing met after top_place_5, the placed top was compared with the
floorplan of the plan (sections Floorplan and Power grid). Two items
differed:

- The readout's skid buffer ``u_ro_buffer`` stood at x = 390 to 440 um,
  about 135 um from the ``ro_`` ports on the east edge, because the placer
  pulled it towards the readout registers in the middle of the strip.
- The supply pins were on M5, M6 and M7, not on M7 alone. The floorplan
  check reported ``supply pins on M5/M6/M7``. Every strap was extended to
  the die edge, and each strap that met the edge became a pin.

Fix
---

``u_ro_buffer`` is fenced at the east end of the north strip, 40 um wide,
between the broadcast stage of lane 7 and the integrator SRAM above it. In
``power_grid.tcl`` only the straps of the supply pin layer reach the die
edge. The lane's only strap layer is its pin layer, so its grid is
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_5
     - top_place_6
   * - ``u_ro_buffer`` x span (um)
     - 390 to 440
     - 534 to 544
   * - worst ``ro_data``, ``ro_valid``, ``ro_last`` output slack (ps)
     - 63.5
     - 129.1
   * - worst path from ``ro_ready`` (ps)
     - not reported
     - 153.8
   * - supply pin layers
     - M5, M6, M7
     - M7
   * - ``core_clk`` WNS, TNS (ps)
     - 58.9, 0
     - 17.7, 0
   * - SLVT share
     - 14.3%
     - 9.5%

The worst path is ``cd_out_data[32]`` at 17.7 ps, from ``u_cd_stage2`` to
the east edge. That segment is about 180 um long, as the plan sets it, and
the output budget leaves 403 ps for it.

Placed floorplan
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Placed
   * - die
     - 2:1, about 550 x 275 um
     - 574.34 x 287.28 um
   * - lanes
     - one row, channels of 10 um
     - one row, channels of 10.03 um, no cells in them
   * - south strip
     - link port buffers, SYSREF capture
     - 169 input buffers (``rx_data``, ``rx_rst_n``, ``sysref``), the
       ``rx_sync_n`` output buffers, ``u_sysref_capture`` at x = 293 um
   * - north strip
     - SRAMs, broadcast stages above each lane
     - ten SRAMs against the north edge, ``u_bc_stageN`` fenced above lane N
   * - pass-through stages
     - a third and two thirds of the width
     - x = 180 to 190 um and 381 to 394 um
   * - pins
     - on their edges
     - on their edges, scan ports of chains 2N and 2N+1 above lane N
   * - top straps
     - M6 and M7 reaching the lanes' M5, M7 as supply pins
     - 252 vias a net from M6 to the M5 straps of lane 3 (the lane
       counted), pins on M7 only

Utilization is 62.2% of the core, with the lanes and SRAMs as macros. The
top's own cells (1,468 um²) fill about 4% of the rows of the north strip.

Not checked
-----------

The ``rx_clk`` ports drive their lanes without a port buffer until the
clock tree stage adds one. The floorplan check still fails the scan chains
for the reason given in top_place_4.
