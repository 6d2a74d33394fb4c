deskew: lane release and latency on the RTL and both netlists
==============================================================

This excerpt was made by ``BUILD_DIR=build/deskew scripts/run_deskew.sh all``
(the ``deskew`` step of ``make signoff``), with ``SIM`` as ``tools/tools.mk``
sets it, on the layouts of commit d823f84: ``build/cts_lane/final.v`` (md5
d7c04eca28ee) and ``build/bissau_cts/final.v`` (md5 924988853876). The three
runs print the same trial lines, which are shown once, from the run of the
top's netlist.

.. code-block:: text

   deskew: scripts/run_deskew.sh rtl
   deskew: timing: RTL, zero delay
   deskew: seed 1, plain links, 20 random trials; skew in rx_clk cycles, release and latency in core cycles
   ...
   deskew: 44 trials; within the range, skew 0 to 16 at latency 129 to 129 (expected 129); beyond it, up to 28
   44 passed, 0 failed
   BENCH PASS

   deskew: scripts/run_deskew.sh lane_netlist
   deskew: timing: the lanes' gate netlist in the top's RTL, zero delay: kit cell functions, specify blocks off, no SDF
   deskew: netlist build/cts_lane/final.v (md5 d7c04eca28ee)
   ...
   deskew: seed 1, plain links, 20 random trials; skew in rx_clk cycles, release and latency in core cycles
   deskew: 44 trials; within the range, skew 0 to 16 at latency 129 to 129 (expected 129); beyond it, up to 28
   44 passed, 0 failed
   BENCH PASS

   deskew: scripts/run_deskew.sh top_netlist
   deskew: timing: the top's and the lanes' gate netlists, zero delay: kit cell functions, specify blocks off, no SDF
   deskew: netlist build/bissau_cts/final.v (md5 924988853876)
   deskew: netlist build/cts_lane/final.v (md5 d7c04eca28ee)
   deskew: seed 1, plain links, 20 random trials; skew in rx_clk cycles, release and latency in core cycles
   deskew: "x8" all lanes alike, "lane N:" a lane that differs, "." kept running, "err" stops at every release
   first link-up              skew  7 15  9  9  9  4 12  6 | release 1900 x8 | latency 129 x8 | pass
   spread, lane 0 first       skew  0  8  8  8  8  8  8 16 | release 5619 x8 | latency 129 x8 | pass
   spread, lane 7 first       skew 16  8  8  8  8  8  8  0 | release 10847 x8 | latency 129 x8 | pass
   eight skews, rising        skew  0  2  5  7  9 11 14 16 | release 16236 x8 | latency 129 x8 | pass
   eight skews, mixed         skew  9  0 14  5 16  2 11  7 | release 21675 x8 | latency 129 x8 | pass
   link reset of lane 0       skew  0  0 14  5 16  2 11  7 | release 26027 . . . . . . . | latency 129 x8 | pass
   link reset of lane 1       skew  0 16 14  5 16  2 11  7 | release . 30507 . . . . . . | latency 129 x8 | pass
   link reset of lane 2       skew  0 16  0  5 16  2 11  7 | release . . 35243 . . . . . | latency 129 x8 | pass
   link reset of lane 3       skew  0 16  0 16 16  2 11  7 | release . . . 39723 . . . . | latency 129 x8 | pass
   link reset of lane 4       skew  0 16  0 16  0  2 11  7 | release . . . . 44587 . . . | latency 129 x8 | pass
   link reset of lane 5       skew  0 16  0 16  0 16 11  7 | release . . . . . 49195 . . | latency 129 x8 | pass
   link reset of lane 6       skew  0 16  0 16  0 16  0  7 | release . . . . . . 53931 . | latency 129 x8 | pass
   link reset of lane 7       skew  0 16  0 16  0 16  0 16 | release . . . . . . . 58283 | latency 129 x8 | pass
   core reset                 skew  0 16  0 16  0 16  0 16 | release 63685 x8 | latency 129 x8 | pass
   core and link resets       skew  0 16  0 16  0 16  0 16 | release 69427 x8 | latency 129 x8 | pass
   core reset, new skews      skew 16  0 16  0 16  0 16  0 | release 75216 x8 | latency 129 x8 | pass
   random 1, core and links   skew 16  5 10  7 10  4 13  6 | release 80569 x8 | latency 129 x8 | pass
   random 2, core and links   skew  9  2  5 15  5  1 10  0 | release 85878 x8 | latency 129 x8 | pass
   random 3, core             skew 13  0 13 11 10  0 15  3 | release 91644 x8 | latency 129 x8 | pass
   random 4, core and links   skew  6 14  6 12 13  1 13  8 | release 97180 x8 | latency 129 x8 | pass
   random 5, core and links   skew  2  3 12  8 16  4 13 13 | release 102905 x8 | latency 129 x8 | pass
   random 6, link 2           skew  2  3  3  8 16  4 13 13 | release . . 107129 . . . . . | latency 129 x8 | pass
   random 7, core and links   skew 13  5  9  5 14  9  6  1 | release 112245 x8 | latency 129 x8 | pass
   random 8, core             skew  4  8  9 10 16  3  1 15 | release 117579 x8 | latency 129 x8 | pass
   random 9, core and links   skew  4  0 13  2 13  2 16 13 | release 123489 x8 | latency 129 x8 | pass
   random 10, core            skew 15  6  8 16  2  0  2  3 | release 129391 x8 | latency 129 x8 | pass
   random 11, link 5          skew 15  6  8 16  2  0  2  3 | release . . . . . 133615 . . | latency 129 x8 | pass
   random 12, core and links  skew  2 11  9  9  0  7  6 11 | release 138940 x8 | latency 129 x8 | pass
   random 13, core and links  skew 15  5  9  0 12  1 14 13 | release 144789 x8 | latency 129 x8 | pass
   random 14, core            skew 13 10  4  1 11  6  1  3 | release 149898 x8 | latency 129 x8 | pass
   random 15, core            skew  6  7 10  7 14  4  6  3 | release 155444 x8 | latency 129 x8 | pass
   random 16, core and links  skew 13 11  0  1 14 16  4  7 | release 161237 x8 | latency 129 x8 | pass
   random 17, link 5          skew 13 11  0  1 14 15  4  7 | release . . . . . 165973 . . | latency 129 x8 | pass
   random 18, link 6          skew 13 11  0  1 14 15  2  7 | release . . . . . . 169941 . | latency 129 x8 | pass
   random 19, core and links  skew  2  1  1  7  3  9 11 15 | release 175497 x8 | latency 129 x8 | pass
   random 20, core and links  skew 11  7 15 10 14 14  1  9 | release 180818 x8 | latency 129 x8 | pass
   beyond, 17, lane 7 last    skew  0  8  8  8  8  8  8 17 | release 185800 x8 | latency 129 x8 | pass
   beyond, 17, lane 0 last    skew 17  8  8  8  8  8  8  0 | release 191399 x8 | latency 129 x8 | pass
   beyond, 20, lane 7 last    skew  0  8  8  8  8  8  8 20 | release 196394 x8 | latency 129 x8 | pass
   beyond, 20, lane 0 last    skew 20  8  8  8  8  8  8  0 | release 202233 x8 | latency 129 x8 | pass
   beyond, 24, lane 7 last    skew  0  8  8  8  8  8  8 24 | release 207278 x7, lane 7: err | latency 129 x7, lane 7: err | pass
   beyond, 24, lane 0 last    skew 24  8  8  8  8  8  8  0 | release 212722 x7, lane 0: err | latency 129 x7, lane 0: err | pass
   beyond, 28, lane 7 last    skew  0  8  8  8  8  8  8 28 | release 217773 x7, lane 7: 217901 | latency 129 x7, lane 7: 257 | pass
   beyond, 28, lane 0 last    skew 28  8  8  8  8  8  8  0 | release 223728 x7, lane 0: 223856 | latency 129 x7, lane 0: 257 | pass
   deskew: 44 trials; within the range, skew 0 to 16 at latency 129 to 129 (expected 129); beyond it, up to 28
   44 passed, 0 failed
   BENCH PASS
