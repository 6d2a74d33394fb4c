release_1_0: make signoff with the release bars and make handoff from a clean checkout
=====================================================================================

A fresh clone of commit a0bceb3, with an empty build folder, ran
``make signoff SIGNOFF_RUN_OPTIONS=--release SIGNOFF_JOBS=12`` and then
``make handoff``. Both levels were built from RTL, judged by the sign-off
command with its release bars (no open item allowed), and compared with the
figures in ``runs/signoff.csv`` (record check, within 2%). The first attempt,
at commit b05049b, built the top only to its finish stage because the outer
make passed the lane's final stage on, and its record check caught the
difference (setup 15.4 ps against 48.1 ps); ``signoff.mk`` was fixed in
a0bceb3 and the whole of ``make signoff`` was run again.

.. code-block:: text

   == layout:cts_lane
   PASS layout:cts_lane
   == command:cts_lane
   SIGNOFF PASS cts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS command:cts_lane
   == layout:bissau_cts
   PASS layout:bissau_cts
   == early:bissau_cts
   PASS early:bissau_cts
   == ir_sources:cts_lane
   PASS ir_sources:cts_lane
   == command:bissau_cts
   SIGNOFF PASS bissau_cts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS command:bissau_cts
   == scan_shift:cts_lane
   2 passed, 0 failed
   PASS scan_shift:cts_lane
   == scan_shift:bissau_cts
   16 passed, 0 failed
   PASS scan_shift:bissau_cts
   == timing_checks:all
   PASS timing_checks:all
   == gray_report:cts_lane
   PASS gray_report:cts_lane
   == reset_check:all
   39 passed, 0 failed
   PASS reset_check:all
   == deskew:all
   44 passed, 0 failed
   44 passed, 0 failed
   44 passed, 0 failed
   PASS deskew:all
   == slvt:cts_lane
   PASS slvt_share: at most 32.0%
   PASS slvt:cts_lane
   == slvt:bissau_cts
   PASS slvt_share: at most 32.0%
   PASS slvt:bissau_cts
   == utilization:cts_lane
   PASS utilization:cts_lane
   15 passed, 0 failed

``make handoff`` then wrote and read back every view of both levels (exit 0).
The manifests name commit a0bceb3 and the final databases (the lane's finish
stage and the top's ECO stage).
