Written by ``scripts/gray_report.sh`` from the routed lane ``cts_lane`` of commit 97bfc49
(``8_finish.odb``, SHA-256 3ba800f81da0da5ff31057c901460da7e8c952b5aef668bf3d905d90b378a640) with its own parasitics,
at the slow (SS) and the fast (FF) corner.

.. table:: Slow corner (SS)

   ========== === ========== ========== ========== ======
   Pointer    Bit Clock (ps)     D (ps) Delay (ps) Result
   ========== === ========== ========== ========== ======
   write_gray   0      161.9      282.7      120.8 pass
   write_gray   1      161.3      283.3      122.0 pass
   write_gray   2      161.4      294.0      132.6 pass
   write_gray   3      161.5      302.1      140.6 pass
   write_gray   4      161.5      281.2      119.7 pass
   write_gray   5      161.8      281.2      119.4 pass
   read_gray    0      194.4      420.3      225.9 pass
   read_gray    1      195.2      428.7      233.5 pass
   read_gray    2      194.4      421.3      226.9 pass
   read_gray    3      194.4      424.2      229.8 pass
   read_gray    4      194.7      425.8      231.0 pass
   read_gray    5      194.7      417.6      222.9 pass
   ========== === ========== ========== ========== ======

.. table:: Fast corner (FF)

   ========== === ========== ========== ========== ======
   Pointer    Bit Clock (ps)     D (ps) Delay (ps) Result
   ========== === ========== ========== ========== ======
   write_gray   0       97.2      152.7       55.5 pass
   write_gray   1       96.6      152.5       55.9 pass
   write_gray   2       96.7      157.5       60.8 pass
   write_gray   3       96.8      160.9       64.1 pass
   write_gray   4       96.8      151.8       55.0 pass
   write_gray   5       97.2      152.2       55.0 pass
   read_gray    0      117.7      222.5      104.8 pass
   read_gray    1      119.0      227.1      108.1 pass
   read_gray    2      117.7      223.0      105.2 pass
   read_gray    3      117.8      224.2      106.4 pass
   read_gray    4      118.4      225.5      107.0 pass
   read_gray    5      118.4      222.0      103.5 pass
   ========== === ========== ========== ========== ======

.. table:: Pointers

   ====== ========== ==================== ==== ================ =========== ======
   Corner Pointer    Crossing             Bits Worst delay (ps) Spread (ps) Result
   ====== ========== ==================== ==== ================ =========== ======
   slow   write_gray rx_clk to core_clk      6            140.6        20.9 pass
   slow   read_gray  core_clk to rx_clk      6            233.5        11.1 pass
   fast   write_gray rx_clk to core_clk      6             64.1         9.0 pass
   fast   read_gray  core_clk to rx_clk      6            108.1         5.1 pass
   ====== ========== ==================== ==== ================ =========== ======

Clock is the late arrival of the launching edge at the pointer register's clock pin and D the
late arrival at the first synchronizer stage's D pin, both counted from that edge at the lane's
clock port. Delay is D minus Clock. Spread is the largest minus the smallest D arrival of a
pointer's bits, the arrival spread of the Bissau-CTS plan (section Clock domain crossings).
The limits are 700 ps of delay and 120 ps of spread (Bissau-CTS block
implementation specification, section Targets).
The commit is the one whose files match all 54 sources that the build's stages recorded with their checksums.

Verdict: pass, all 28 rows are within their limits.
