Flow against sign-off: slack on the same endpoints
==================================================

The flow repairs each level to margins above the floors in its own timing,
so its slack must read as sign-off's does. ``scripts/flow_correlation.sh``
times a level's routed netlist twice under the same constraints, once with
the flow's SPEF and once with sign-off's, and sets the two slacks side by
side on sign-off's 50 worst setup endpoints at the slow corner and 50 worst
hold endpoints at the fast corner, in func mode. The top is timed with the
lane's timing views, as its own sign-off times it. The differences below are
flow minus sign-off, so a negative figure means that the flow reads the
endpoint worse than sign-off.

.. code-block:: text

   GRADE=fast scripts/flow_correlation.sh cts_lane build/signoff/cts_lane_1250 50
   GRADE=mission scripts/flow_correlation.sh cts_lane build/signoff/cts_lane 50
   GRADE=fast scripts/flow_correlation.sh bissau_cts build/signoff/bissau_cts_1250 50

Via resistances
---------------

The technology LEF gives the cut layers no resistance, and the flow's
extraction took every via as a short, while sign-off sets each cut to the
kit's value. On the 1.4 layouts at the mission's grade, before the flow set
them:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, flow minus sign-off: mean (range)
     - Hold: mean (range)
   * - lane
     - -6.0 ps (-9.1 to -4.2)
     - +0.5 ps
   * - top
     - -4.1 ps (-12.2 to +6.2)
     - +0.8 ps (at most +4.7)

The top's ``core_clk`` tree read about 8 ps early against sign-off in 1.4,
and its root pad had to be sized in sign-off's extraction. The flow now sets
each cut layer's resistance from the kit's RC file before it extracts
(``set_cut_resistances`` in ``flow/corners.tcl``, at the finish and ECO
stages).

The 1.5 layouts
---------------

With the via resistances set, on the layouts of the development build at
commit 9854893:

.. list-table::
   :header-rows: 1

   * - Level, grade
     - Setup, flow minus sign-off: mean (range)
     - Worst setup endpoint, sign-off / flow
     - Hold: mean (range)
   * - lane, fast
     - -4.9 ps (-8.8 to -1.6)
     - +43.3 / +36.1 ps
     - +0.3 ps (-0.1 to +1.0)
   * - lane, mission
     - -4.9 ps (-8.7 to -1.7)
     - +180.4 / +173.3 ps
     - +0.3 ps (-0.1 to +1.0)
   * - top, fast
     - +4.1 ps (-7.2 to +9.6)
     - +17.9 / +25.6 ps
     - +0.6 ps (-0.8 to +1.2)

The lane's flow stays on the safe side. The top's flow reads its worst
setup endpoints, the pass-through inputs, up to 9.6 ps better than
sign-off, so its repair margin of 20 ps leaves about 10 ps above the fast
grade's floor, and sign-off read +16.9 ps. The cause of the top's gap was
not found; its clock arrivals agree within about 5 ps (the flow's port
registers read ``core_clk`` 348.4 ps at SS, sign-off's 353.6 ps). The
paths between ``core_clk`` and ``axi_clk`` are repaired with 15 ps more
margin (``clock_window_margin`` in ``flow/bissau_cts_back.tcl``), so that
the window keeps 20 ps in sign-off's extraction.

Reference register of the port budgets
--------------------------------------

The first top of 1.5 read +27.1 ps of setup at the fast grade in the flow's
own ECO report and +9.8 ps in sign-off, under the +10 ps floor, on the
pass-through input ``cd_in_data[20]`` into ``u_cd_stage1.out_data[20]``.
The two sessions disagreed on the budget's reference register, not on the
wires: the ECO stage read its constraints before its SPEF, so the register
nearest the mean ``core_clk`` arrival was chosen on arrivals without wire
delay (``u_bc_stage0.chirp_out[0]``, 360.4 ps at SS once the SPEF was read),
where sign-off's reference arrives at 377.3 ps. The same netlist timed by
``sta`` with the flow's SPEF read first gave +15.1 ps on that endpoint. The
ECO stage now reads the SPEF first (its reference arrives at 373.0 ps), and
its repair then brought the path into its margin. The lane's stages also
read their constraints before any SPEF, but its last stage repairs nothing,
and its port paths keep more than 60 ps at the fast grade in sign-off.
