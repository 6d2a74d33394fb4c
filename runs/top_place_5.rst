top_place_5: setup repair after the top's placement
===================================================

After top_place_4 the top missed ``core_clk`` in the readout only. The worst
path runs from the read port of the east integrator SRAM through the
readout's word select into ``ro_data``:

.. code-block:: text

     239.8  239.8 v u_integrator7.u_ram.u_ram/rd_out[22] (fakeram_256x64)
      45.4  285.2 v max_length4197/Y (BUFx5_ASAP7_75t_R)
      ...                                  (eight length buffers)
      40.1  605.9 v max_length4204/Y (BUFx2_ASAP7_75t_R)
      37.9  643.8 v _13853_/Y (AO332x1_ASAP7_75t_SL)
      67.8  711.6 v load_slew4471/Y (BUFx2_ASAP7_75t_R)
     125.5  837.1 v _13855_/Y (OR3x1_ASAP7_75t_SL)
      82.6  919.7 v _13857_/Y (AO32x1_ASAP7_75t_L)
                    -39.9   slack (VIOLATED)

Cause
-----

``ro_data`` takes one of the eight integrators' read words in the cycle after
the read, and the integrator SRAMs stand 510 um apart at the two ends of the
north strip. The select cells of a bit are placed between their far inputs
(``_13855_`` 90 um west of the register it feeds), and the placement stage
had only buffered for length and slew. The lane needs no more than that, but
the top has several such wires across the strip.

Fix
---

The top's placement stage repairs setup with a margin of 10 ps before the
cells are legalized (``place_setup_margin`` in the top's settings). The
repair took 3 s.

The same run also changed the order of the bands in a top chain. In
top_place_4 chain 5 ended on the SYSREF capture flop in the south strip,
200 um from the latch at ``u_lane2/scan_in[1]``, and that latch borrowed
time to meet (0.0 ps). Each top chain now starts with its farthest band
and ends with the band nearest the lane pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_4
     - top_place_5
   * - ``core_clk`` WNS (ps)
     - -39.9
     - 58.9
   * - ``core_clk`` TNS (ps)
     - -45.5
     - 0
   * - ``u_readout.last_frame`` slack (ps)
     - -5.6
     - met
   * - worst lane ``scan_in`` slack (ps)
     - not reported
     - 295.0
   * - ``axi_clk`` WNS (ps)
     - 384.3
     - 411.4
   * - placed cells
     - 11,452
     - 10,773
   * - SLVT share
     - 11.2%
     - 14.3%

The worst path is now ``cd_out_data[90]`` (58.9 ps), from the second
pass-through stage to the east edge.

Equivalence
-----------

The repair rebuilds logic and swaps pins, so the placed netlist of
top_place_6, which has the same repair, was checked against the RTL with
``scan_en`` held low. The check fails at the lanes' ``scan_in`` pins
(``Found difference for PO: u_lane1.scan_in[0]``), which the RTL ties low
and the stitch drives from the lockup latches. With those pins tied low in
a copy of the netlist, the two are equivalent.
