Written by ``scripts/gray_report.sh`` from the routed lane ``cts_lane`` of commit 6528503
(``8_finish.odb``, SHA-256 571cf907074e5c6560584a18410056399385f02e594ea52390d36fe906c0061a) with its own parasitics,
at the slow (SS) and the fast (FF) corner.

.. table:: Slow corner (SS)

   ========== === ========== ========== ========== ======
   Pointer    Bit Clock (ps)     D (ps) Delay (ps) Result
   ========== === ========== ========== ========== ======
   write_gray   0      157.0      279.9      122.9 pass
   write_gray   1      157.4      277.1      119.7 pass
   write_gray   2      157.4      278.8      121.4 pass
   write_gray   3      157.3      279.3      122.0 pass
   write_gray   4      157.3      280.4      123.1 pass
   write_gray   5      156.9      281.0      124.1 pass
   read_gray    0      189.5      415.8      226.3 pass
   read_gray    1      189.8      405.7      215.9 pass
   read_gray    2      189.5      419.1      229.5 pass
   read_gray    3      189.5      418.5      229.0 pass
   read_gray    4      190.7      405.9      215.2 pass
   read_gray    5      190.7      420.8      230.1 pass
   ========== === ========== ========== ========== ======

.. table:: Fast corner (FF)

   ========== === ========== ========== ========== ======
   Pointer    Bit Clock (ps)     D (ps) Delay (ps) Result
   ========== === ========== ========== ========== ======
   write_gray   0       95.1      151.8       56.7 pass
   write_gray   1       95.5      150.9       55.3 pass
   write_gray   2       95.5      151.5       55.9 pass
   write_gray   3       95.5      151.7       56.2 pass
   write_gray   4       95.4      152.1       56.7 pass
   write_gray   5       95.0      152.1       57.1 pass
   read_gray    0      116.2      221.5      105.3 pass
   read_gray    1      116.5      217.3      100.8 pass
   read_gray    2      116.2      223.2      107.0 pass
   read_gray    3      116.1      222.9      106.8 pass
   read_gray    4      117.4      218.1      100.7 pass
   read_gray    5      117.4      224.9      107.5 pass
   ========== === ========== ========== ========== ======

.. table:: Pointers

   ====== ========== ==================== ==== ================ =========== ======
   Corner Pointer    Crossing             Bits Worst delay (ps) Spread (ps) Result
   ====== ========== ==================== ==== ================ =========== ======
   slow   write_gray rx_clk to core_clk      6            124.1         3.9 pass
   slow   read_gray  core_clk to rx_clk      6            230.1        15.1 pass
   fast   write_gray rx_clk to core_clk      6             57.1         1.3 pass
   fast   read_gray  core_clk to rx_clk      6            107.5         7.6 pass
   ====== ========== ==================== ==== ================ =========== ======

Clock is the late arrival of the launching edge at the pointer register's clock pin and D the
late arrival at the first synchronizer stage's D pin, both counted from that edge at the lane's
clock port. Delay is D minus Clock. Spread is the largest minus the smallest D arrival of a
pointer's bits, the arrival spread of the Bissau-CTS plan (section Clock domain crossings).
The limits are 700 ps of delay and 120 ps of spread (Bissau-CTS block
implementation specification, section Targets).
The commit is the one whose files match all 53 sources that the build's stages recorded with their checksums.

Verdict: pass, all 28 rows are within their limits.
