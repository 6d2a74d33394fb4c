deskew_eco: the deskew simulation of release 1.1 on the RTL and both ECO'd netlists
==================================================================================

This excerpt was made by the ``eco_deskew`` step of ``make signoff`` (the
patched tree's ``scripts/run_deskew.sh all``, with ``SIM`` as
``tools/tools.mk`` sets it) in the release run of commit c0704c1
(``runs/release_1_1.rst``). The three views, the patched RTL, the ECO'd
lane's netlist in the top's RTL, and both netlists, print the same trial
lines, which are shown once, from the run of both netlists. Each line gives
the converters' lead, the release delay, whether the links are scrambled,
each lane's skew in ``rx_clk`` cycles, the cycle at which each lane started,
each lane's latency, and what the interface document expects of each lane.
On the lane netlist of 1.0 (md5 d7c04eca28ee) the same bench gives 41
passed and 58 failed (``runs/eco_late_lane.rst``).

.. code-block:: text

   deskew: scripts/run_deskew.sh top_netlist
   deskew: timing: the top's and the lanes' gate netlists, zero delay: kit cell functions, specify blocks off, no SDF
   deskew: netlist build/bissau_cts_eco/final.v (md5 924988853876)
   deskew: netlist build/cts_lane_eco/final.v (md5 c48e608f2ff4)
   deskew: seed 1, 20 random trials; skew in rx_clk cycles, lead, delay, release and latency in core cycles
   deskew: "x8" all lanes alike, "lane N:" a lane that differs, "." kept running, "err" missed and flags at every release
   first link-up                  lead  63 delay 64 plain skew  7 15  9  9  9  4 12  6 | release 1900 x8 | latency 129 x8 | expected start x8, sample 0 | pass
   spread, lane 0 first           lead  63 delay 64 scr   skew  0  8  8  8  8  8  8 16 | release 5651 x8 | latency 129 x8 | expected start x8 | pass
   spread, lane 7 first           lead  63 delay 64 plain skew 16  8  8  8  8  8  8  0 | release 11437 x8 | latency 129 x8 | expected start x8 | pass
   eight skews, rising            lead  63 delay 64 plain skew  0  2  5  7  9 11 14 16 | release 16671 x8 | latency 129 x8 | expected start x8 | pass
   eight skews, mixed             lead  63 delay 64 scr   skew  9  0 14  5 16  2 11  7 | release 21790 x8 | latency 129 x8 | expected start x8 | pass
   link reset of lane 0           lead  63 delay 64 scr   skew  0  0 14  5 16  2 11  7 | release 26270 . . . . . . . | latency 129 x8 | expected . x7, lane 0: start | pass
   link reset of lane 1           lead  63 delay 64 scr   skew  0 16 14  5 16  2 11  7 | release . 30494 . . . . . . | latency 129 x8 | expected . x7, lane 1: start | pass
   link reset of lane 2           lead  63 delay 64 scr   skew  0 16  0  5 16  2 11  7 | release . . 34974 . . . . . | latency 129 x8 | expected . x7, lane 2: start | pass
   link reset of lane 3           lead  63 delay 64 scr   skew  0 16  0 16 16  2 11  7 | release . . . 39710 . . . . | latency 129 x8 | expected . x7, lane 3: start | pass
   link reset of lane 4           lead  63 delay 64 scr   skew  0 16  0 16  0  2 11  7 | release . . . . 44702 . . . | latency 129 x8 | expected . x7, lane 4: start | pass
   link reset of lane 5           lead  63 delay 64 scr   skew  0 16  0 16  0 16 11  7 | release . . . . . 48798 . . | latency 129 x8 | expected . x7, lane 5: start | pass
   link reset of lane 6           lead  63 delay 64 scr   skew  0 16  0 16  0 16  0  7 | release . . . . . . 53022 . | latency 129 x8 | expected . x7, lane 6: start | pass
   link reset of lane 7           lead  63 delay 64 scr   skew  0 16  0 16  0 16  0 16 | release . . . . . . . 57246 | latency 129 x8 | expected . x7, lane 7: start | pass
   core reset                     lead  63 delay 64 plain skew  0 16  0 16  0 16  0 16 | release 62937 x8 | latency 129 x8 | expected start x8 | pass
   core and link resets           lead  63 delay 64 scr   skew  0 16  0 16  0 16  0 16 | release 68818 x8 | latency 129 x8 | expected start x8 | pass
   core reset, new skews          lead  63 delay 64 plain skew 16  0 16  0 16  0 16  0 | release 74081 x8 | latency 129 x8 | expected start x8 | pass
   random 1, core and links       lead  63 delay 64 plain skew 13  7  1 16 12  3  3  6 | release 79539 x8 | latency 129 x8 | expected start x8 | pass
   random 2, core and links       lead  63 delay 64 plain skew  6 16  8 13  6 15 14 13 | release 85487 x8 | latency 129 x8 | expected start x8 | pass
   random 3, core                 lead  63 delay 64 plain skew 10  1  6  2 15 14  1 13 | release 91498 x8 | latency 129 x8 | expected start x8 | pass
   random 4, core and links       lead  63 delay 64 scr   skew  1  2  5  4  9 12  6 16 | release 96883 x8 | latency 129 x8 | expected start x8 | pass
   random 5, core and links       lead  63 delay 64 plain skew  7 15 14  3 14  5 13 13 | release 102241 x8 | latency 129 x8 | expected start x8 | pass
   random 6, link 2               lead  63 delay 64 plain skew  7 15 14  3 14  5 13 13 | release . . 106721 . . . . . | latency 129 x8 | expected . x7, lane 2: start | pass
   random 7, core and links       lead  63 delay 64 scr   skew 14  9  6  1  4  4 10  1 | release 111949 x8 | latency 129 x8 | expected start x8 | pass
   random 8, core                 lead  63 delay 64 scr   skew  7  0  6  4 13  0  2  2 | release 117732 x8 | latency 129 x8 | expected start x8 | pass
   random 9, core and links       lead  63 delay 64 scr   skew 13 11 14 14  9  8  0 16 | release 123337 x8 | latency 129 x8 | expected start x8 | pass
   random 10, core                lead  63 delay 64 scr   skew 16  2  3  0 11 11 13  9 | release 128596 x8 | latency 129 x8 | expected start x8 | pass
   random 11, link 5              lead  63 delay 64 scr   skew 16  2  3  0 11  9 13  9 | release . . . . . 133076 . . | latency 129 x8 | expected . x7, lane 5: start | pass
   random 12, core and links      lead  63 delay 64 scr   skew  7  4  5 12  1  3  8 13 | release 138168 x8 | latency 129 x8 | expected start x8 | pass
   random 13, core and links      lead  63 delay 64 plain skew  3  7  0  0  4  6  1  6 | release 143284 x8 | latency 129 x8 | expected start x8 | pass
   random 14, core                lead  63 delay 64 plain skew  3  8  8 10 13  3 15 11 | release 148720 x8 | latency 129 x8 | expected start x8 | pass
   random 15, core                lead  63 delay 64 plain skew  3  1  5 16 14  2  1 16 | release 154650 x8 | latency 129 x8 | expected start x8 | pass
   random 16, core and links      lead  63 delay 64 plain skew  3  7  8 13  2  2  1 16 | release 159753 x8 | latency 129 x8 | expected start x8 | pass
   random 17, link 5              lead  63 delay 64 plain skew  3  7  8 13  2  3  1 16 | release . . . . . 163977 . . | latency 129 x8 | expected . x7, lane 5: start | pass
   random 18, link 6              lead  63 delay 64 plain skew  3  7  8 13  2  3  5 16 | release . . . . . . 168969 . | latency 129 x8 | expected . x7, lane 6: start | pass
   random 19, core and links      lead  63 delay 64 scr   skew 15  9 11  7 15 10 14 14 | release 174898 x8 | latency 129 x8 | expected start x8 | pass
   random 20, core and links      lead  63 delay 64 scr   skew  2  4  0 11 16  2 16  0 | release 180638 x8 | latency 129 x8 | expected start x8 | pass
   beyond, 17, lane 7 last        lead  63 delay 64 plain skew  0  8  8  8  8  8  8 17 | release 186173 x8 | latency 129 x8 | expected start x8 | pass
   beyond, 17, lane 0 last        lead  63 delay 64 plain skew 17  8  8  8  8  8  8  0 | release 191832 x8 | latency 129 x8 | expected start x8 | pass
   beyond, 20, lane 7 last        lead  63 delay 64 plain skew  0  8  8  8  8  8  8 20 | release 197576 x8 | latency 129 x8 | expected start x8 | pass
   beyond, 20, lane 0 last        lead  63 delay 64 plain skew 20  8  8  8  8  8  8  0 | release 203188 x8 | latency 129 x8 | expected start x8 | pass
   beyond, 24, lane 7 last        lead  63 delay 64 scr   skew  0  8  8  8  8  8  8 24 | release 208898 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   beyond, 24, lane 0 last        lead  63 delay 64 scr   skew 24  8  8  8  8  8  8  0 | release 214742 x7, lane 0: err | latency 129 x7, lane 0: err | expected start x7, lane 0: miss | pass
   beyond, 28, lane 7 last        lead  63 delay 64 plain skew  0  8  8  8  8  8  8 28 | release 220036 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   beyond, 28, lane 0 last        lead  63 delay 64 plain skew 28  8  8  8  8  8  8  0 | release 225937 x7, lane 0: err | latency 129 x7, lane 0: err | expected start x7, lane 0: miss | pass
   lead 41, eight skews           lead  41 delay 64 plain skew  0  2  5  7  9 11 14 16 | release 231027 x8 | latency 107 x8 | expected start x8 | pass
   lead 41, eight skews mixed     lead  41 delay 64 scr   skew  9  0 14  5 16  2 11  7 | release 236889 x8 | latency 107 x8 | expected start x8 | pass
   lead 41, all at 16             lead  41 delay 64 scr   skew 16 16 16 16 16 16 16 16 | release 242175 x8 | latency 107 x8 | expected start x8 | pass
   lead 41, random 1              lead  41 delay 64 plain skew  3 16  3 11 12  4  9 12 | release 247206 x8 | latency 107 x8 | expected start x8 | pass
   lead 41, random 2              lead  41 delay 64 plain skew  7  7  8  9 10 11  7 16 | release 252995 x8 | latency 107 x8 | expected start x8 | pass
   lead 41, link reset of lane 3  lead  41 delay 64 plain skew  7  7  8 16 10 11  7 16 | release . . . 257219 . . . . | latency 107 x8 | expected . x7, lane 3: start | pass
   lead 85, eight skews           lead  85 delay 64 plain skew  0  2  5  7  9 11 14 16 | release 262907 x8 | latency 151 x8 | expected start x8 | pass
   lead 85, eight skews mixed     lead  85 delay 64 scr   skew  9  0 14  5 16  2 11  7 | release 268332 x8 | latency 151 x8 | expected start x8 | pass
   lead 85, all at 0              lead  85 delay 64 plain skew  0  0  0  0  0  0  0  0 | release 274003 x8 | latency 151 x8 | expected start x8 | pass
   lead 85, random 1              lead  85 delay 64 plain skew 10 14  4  6  8  7  5  4 | release 279457 x8 | latency 151 x8 | expected start x8 | pass
   lead 85, random 2              lead  85 delay 64 scr   skew  4  1  2  3  3 16  1  6 | release 284523 x8 | latency 151 x8 | expected start x8 | pass
   lead 85, link reset of lane 3  lead  85 delay 64 scr   skew  4  1  2  0  3 16  1  6 | release . . . 289131 . . . . | latency 151 x8 | expected . x7, lane 3: start | pass
   late, 17, lane 7               lead  63 delay 64 plain skew  0  4  8  2  6  1  5 17 | release 295065 x8 | latency 129 x8 | expected start x8 | pass
   late, 19, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 19 | release 300713 x8 | latency 129 x8 | expected start x8 | pass
   late, 21, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 21 | release 306426 x8 | latency 129 x8 | expected start x7, lane 7: either | pass
   late, 22, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 22 | release 311731 x8 | latency 129 x8 | expected start x7, lane 7: either | pass
   late, 23, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 23 | release 317387 x8 | latency 129 x8 | expected start x7, lane 7: either | pass
   late, 25, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 25 | release 322735 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   late, 27, lane 7               lead  63 delay 64 plain skew  0  4  8  2  6  1  5 27 | release 328380 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   late, 30, lane 7               lead  63 delay 64 plain skew  0  4  8  2  6  1  5 30 | release 333970 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   late, 32, lane 7               lead  63 delay 64 scr   skew  0  4  8  2  6  1  5 32 | release 339655 x7, lane 7: err | latency 129 x7, lane 7: err | expected start x7, lane 7: miss | pass
   late, 18, lane 0               lead  63 delay 64 plain skew 18  8  3  7  0  5  2  6 | release 345491 x8 | latency 129 x8 | expected start x8 | pass
   late, 22, lane 0               lead  63 delay 64 scr   skew 22  8  3  7  0  5  2  6 | release 350487 x8 | latency 129 x8 | expected start x7, lane 0: either | pass
   late, 26, lane 0               lead  63 delay 64 plain skew 26  8  3  7  0  5  2  6 | release 355568 x7, lane 0: err | latency 129 x7, lane 0: err | expected start x7, lane 0: miss | pass
   late, 32, lane 0               lead  63 delay 64 plain skew 32  8  3  7  0  5  2  6 | release 360814 x7, lane 0: err | latency 129 x7, lane 0: err | expected start x7, lane 0: miss | pass
   late, 24 and 32, lanes 3 and 5 lead  63 delay 64 plain skew  0  4  8 24  6 32  5  2 | release 366473 x6, lane 3: err, lane 5: err | latency 129 x6, lane 3: err, lane 5: err | expected start x6, lane 3: miss, lane 5: miss | pass
   late, 32, link reset of lane 6 lead  63 delay 64 plain skew  0  4  8 24  6 32 32  2 | release . . . . . . err . | latency 129 129 129 err 129 err err 129 | expected . x7, lane 6: miss | pass
   353511.588 ns link reset of lane 6 in time: lane 6 gave 1 elastic buffer errors while it relinked
   link reset of lane 6 in time   lead  63 delay 64 plain skew  0  4  8 24  6 32 16  2 | release . . . . . . 375561 . | latency 129 x6, lane 3: err, lane 5: err | expected . x7, lane 6: start | pass
   a multiframe late at lead 116  lead 116 delay 64 plain skew 32 33 34  8 12 16 10 14 | release 381270 x8 | latency 182 x8 | expected start x8 | pass
   lead 100, full buffers         lead 100 delay 64 scr   skew  0  0  0  0  0  0  0  0 | release err x8 | latency err x8 | expected flags x8 | pass
   lead 100, full buffers again   lead 100 delay 64 plain skew  0  0  0  0  0  0  0  0 | release err x8 | latency err x8 | expected flags x8 | pass
   lead 120, late lanes           lead 120 delay 64 plain skew  8  9 10 11 12 14 15 16 | release err x8 | latency err x8 | expected miss x8 | pass
   lead 120, late lanes again     lead 120 delay 64 plain skew 16  8 12 10  9 13 11 14 | release err x8 | latency err x8 | expected miss x8 | pass
   core reset before the writes   lead  63 delay 64 scr   skew  0 11 10  6 11  2  5 13 | release 407599 x8 | latency 129 x8 | expected start x8 | pass
   delay 80 written               lead  63 delay 80 scr   skew  0 11 10  6 11  2  5 13 | release 412863 x8 | latency 145 x8 | expected start x8 | pass
   delay 80, link reset of lane 2 lead  63 delay 80 scr   skew  0 11 16  6 11  2  5 13 | release . . 417599 . . . . . | latency 145 x8 | expected . x7, lane 2: start | pass
   delay 80 written again         lead  63 delay 80 scr   skew  0 11 16  6 11  2  5 13 | release . . . . . . . . | latency 145 x8 | expected . x8 | pass
   delay 56 written               lead  63 delay 56 scr   skew  0 11 16  6 11  2  5 13 | release 426407 x8 | latency 121 x8 | expected start x8 | pass
   delay 56, link reset of lane 5 lead  63 delay 56 scr   skew  0 11 16  6 11  0  5 13 | release . . . . . 431399 . . | latency 121 x8 | expected . x7, lane 5: start | pass
   delay 64 written               lead  63 delay 64 scr   skew  0 11 16  6 11  0  5 13 | release 436399 x8 | latency 129 x8 | expected start x8 | pass
   core reset, skews 0 to 12      lead  63 delay 64 plain skew  0  2  4  6  8 10 12  1 | release 441684 x8 | latency 129 x8 | expected start x8 | pass
   delay 40 written               lead  63 delay 40 plain skew  0  2  4  6  8 10 12  1 | release 446012 x8 | latency 105 x8 | expected start x8 | pass
   delay 40, link reset of lane 1 lead  63 delay 40 plain skew  0 12  4  6  8 10 12  1 | release . 450620 . . . . . . | latency 105 x8 | expected . x7, lane 1: start | pass
   delay 64, lane 6 down          lead  63 delay 64 plain skew  0 12  4  6  8 10 16  1 | release 455764 x8 | latency 129 x8 | expected start x8 | pass
   lane 4 late for ERROR          lead  63 delay 64 plain skew  0  4  8  2 28  1  5  3 | release 460833 x7, lane 4: err | latency 129 x7, lane 4: err | expected start x7, lane 4: miss | pass
   ERROR, lane 4 missed           lead  63 delay 64 plain skew  0  4  8  2 28  1  5  3 | release . . . . . . . . | latency 129 x7, lane 4: err | expected ERROR 10 after clears | pass
   438593.898 ns delay 72, lane 4 still late: lane 4 gave 1 elastic buffer errors while it relinked
   delay 72, lane 4 still late    lead  63 delay 72 plain skew  0  4  8  2 28  1  5  3 | release 465961 x7, lane 4: err | latency 137 x7, lane 4: err | expected start x7, lane 4: miss | pass
   lane 4 relinked in time        lead  63 delay 72 plain skew  0  4  8  2  8  1  5  3 | release . . . . 470953 . . . | latency 137 x8 | expected . x7, lane 4: start | pass
   ERROR, lane 4 relinked         lead  63 delay 72 plain skew  0  4  8  2  8  1  5  3 | release . . . . . . . . | latency 137 x8 | expected ERROR 00 after clears | pass
   underflow 1 release after      lead  63 delay 72 plain skew  0  4  8  2  8  1  5  3 | release . . 476457 . . . . . | latency 137 x8 | expected lane 2: underflow, start at the next release | pass
   underflow 2 releases after     lead  63 delay 72 plain skew  0  4  8  2  8  1 16  3 | release . . . . . . 481065 . | latency 137 x8 | expected lane 6: underflow, start at the next release | pass
   overflow 1 release after       lead  63 delay 72 plain skew  0  0  8  2  8  1 16  3 | release . 485801 . . . . . . | latency 137 x8 | expected lane 1: overflow, start at the next release | pass
   overflow 2 releases after      lead  63 delay 72 plain skew  0  0  8  2  8 12 16  3 | release . . . . . 490537 . . | latency 137 x8 | expected lane 5: overflow, start at the next release | pass
   underflow 3 releases after     lead  63 delay 72 plain skew  0  0  8  2  8 12 16  3 | release 495913 . . . . . . . | latency 137 x8 | expected lane 0: underflow, start at the next release | pass
   overflow 4 releases after      lead  63 delay 72 plain skew  0  0  8  2  8 12 16 16 | release . . . . . . . 500905 | latency 137 x8 | expected lane 7: overflow, start at the next release | pass
   deskew: 99 trials; started lanes at skew 0 to 34 and leads 41 to 116, latency lead + delay + 2 to 2 (expected 2); beyond the range, up to 32
   99 passed, 0 failed
   BENCH PASS
