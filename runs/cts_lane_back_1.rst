cts_lane_back_1: the link clock tree and the SRAM clock gates
==============================================================

The first clock tree of the lane was built on the placement of
lane_place_3 with the tree builder's defaults for the root and its port.
``core_clk`` came out as planned, but ``rx_clk`` reached its registers
after 335 ps at the slow corner, well over the 140 ps that the link capture
registers may have (the plan, section Lane port budgets). Before any repair
every ``rx_data`` input missed hold:

.. code-block:: text

   Startpoint: rx_data[11] (input port clocked by rx_clk)
   Endpoint: u_link.u_comma_align.word_now[11]$_DFF_P_
   Corner: slow
        5.39    5.39 ^ rx_clk (in)
       26.83   32.21 ^ clkbuf_0_rx_clk/Y (BUFx16f_ASAP7_75t_L)
       51.83   84.04 ^ clkbuf_1_0_0_rx_clk/Y (BUFx12f_ASAP7_75t_L)
       28.46  112.50 ^ clkbuf_2_0__f_rx_clk/Y (BUFx6f_ASAP7_75t_L)
       16.64  129.15 ^ clkbuf_leaf_1_rx_clk/Y (BUFx6f_ASAP7_75t_L)
       43.82  172.96 ^ u_rx_clock_mux/_03_/Y (OA222x2_ASAP7_75t_SL)
       ...
                              -224.85   slack (VIOLATED)

Cause
-----

The placer put the test clock mux at 172 um, next to the ``scan_clk`` and
``test_mode`` pins on the north edge, while the ``rx_clk`` pin and every
link register but two lie within 52 um of the south edge. The tree builder
then spent four buffers and 129 ps on the port net alone to reach the mux,
and the tree below the mux ran back south.

Fix
---

The clock stage moves the mux onto the ``rx_clk`` pin before the tree is
built, puts one port buffer in front of it and builds no tree on the two
short nets between pin, buffer and mux. The first try kept the builder's
tree on the port net and still spent 40 ps there.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree
     - builder's defaults
     - mux at the pin
     - mux at the pin, no port tree
   * - ``rx_clk`` latency, slow (ps)
     - 335.0
     - 186.6
     - 151.0
   * - ``rx_clk`` latency, fast (ps)
     - 217.0
     - 114.0
     - 93.2
   * - hold buffers from the repair after the tree
     - not run
     - 636
     - 584

The latencies are the mean of early and late arrival at the registers, as
sign-off counts them. At the slow corner the link registers stay 10 to 15 ps
over the 140 ps, and at the fast and typical corners they are well inside
it. In the routed lane each ``rx_data`` bit still carries three hold
buffers, but the shift mode sets them (cts_lane_back_2). There the tester's
data have a minimum delay of 0 ps against the mean ``scan_clk`` arrival, and
with those buffers the functional hold of the link inputs has 84 ps to
spare at the slow corner.

SRAM clock pins
---------------

The register files are clocked through their port-enable clock gates
(``u_rd_gate``, ``u_wr_gate``), each driving one macro pin. The tree builder
balanced these gated branches against the registers, so the macros were not
clocked early:

.. list-table::
   :header-rows: 1

   * - Clock pins, slow corner
     - Latency (ps)
   * - registers (``core_clk``)
     - 208 to 222
   * - register file ``rclk`` and ``wclk`` pins
     - 229 to 235
   * - clock gate ``CLK`` pins
     - about 129

The register file pins were therefore left on their clock gates, with no
detach before the tree. The clock gates' own pins sit 80 ps ahead of the
registers, which only shortens the setup window of the enable paths into
the gates, and these meet with more than 300 ps.

Not checked
-----------

This run used the placement of lane_place_3. The later placements built the
mux from an AO22 cell and added port buffers, and the same settings were
carried over to them unchanged.
