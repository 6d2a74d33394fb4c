cts_lane_back_2: shift mode in the repairs, and the rx_clk port buffer
=====================================================================

The first lane routed with the settings of cts_lane_back_1 met every
functional check of the flow, but sign-off's ``slack`` and ``electrical``
checks failed on it:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between: bc_block, bc_link, cfg_enable, rx_clk, rx_rst_n
   fail hold/shift/SS: -0.025104 ns (at least 0), scan_in[0] to u_link.u_comma_align.word_now[0]$_DFF_P_/SI; 9 of 10945 endpoints miss
   fail hold/shift/FF: -0.028091 ns (at least 0), scan_in[0] to u_link.u_comma_align.word_now[0]$_DFF_P_/SI; 10 of 10945 endpoints miss

Cause
-----

The flow timed the functional constraints alone. In the shift mode the
``rx_clk`` registers take ``scan_clk`` from the north pin through the mux,
which now stands at the south edge, so they are clocked about 60 ps after
the ``core_clk`` registers. Paths from ``core_clk`` registers and from
``scan_in`` into them (the first flop of chain 0, and the first stages of
the synchronizers, which the shift constraints do not exempt from hold)
missed hold by up to 28 ps.

The ``rx_clk`` port lost its buffer when the mux was moved onto the pin and
the port net was left without a tree. The other four ports were the
placement's, and lane_place_7 added buffers on every data port.

Fix
---

Every repair after the tree now times both modes at both corners: the shift
constraints are read into a mode of their own, with one scene per corner,
before its port budgets are worked out from the tree. The clock stage puts
a ``BUFx6f`` between the ``rx_clk`` pin and the mux.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - functional repair only
     - both modes
   * - setup slack, func, SS (ps)
     - 39.1
     - 104.3
   * - setup slack, shift, SS (ps)
     - 39.1
     - 15.7
   * - hold slack, func, FF (ps)
     - 8.9
     - 10.9
   * - hold slack, shift, FF (ps)
     - -28.1
     - 9.0
   * - ports without a buffer
     - 5
     - 0

The second column is placement lane_place_7, the first an earlier one, so
the functional setup figures differ by the placement as well. Before the
shift repair the routed lane had 29 shift hold misses, worst -36.6 ps, and
the repair at the clock stage added 91 hold buffers for them.

Not checked
-----------

The shift paths are repaired at the functional ``core_clk`` period that the
shift constraints keep. Their setup slack at the slow corner (15.7 ps) is
now the lane's smallest.
