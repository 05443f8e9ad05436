Top placement
=============

The top was taken from its synthesized netlist through floorplan, power grid,
scan swap and placement with the scripts in ``flow/kpd_top``, the four
partitions being black boxes timed by the bank's SS view from its own
placement. Runs 1 to 3 used a netlist of 16,980 cells and 5,554 registers,
runs 4 and 5 the one after the RTL's path shortening, of 17,320 cells and
5,533 registers. Timing is at SS with ideal clocks, 5% OCV, 30 ps of setup
uncertainty and 8 ps of hold uncertainty, and the written placement margin is
60 ps. The bank's view and the stack macros' typical-only view make every
figure here an estimate.

Floorplan
---------

The partition is 122.232 x 58.590 um. Two across with channels of 2.06 um at
the die edge and 7.75 um between them give a die of 256.338 x 170.910 um
(1.4998:1) and a band of 49.41 um. At the floorplan the band holds the top's
cells at 25.2% of its area.

================ ======= ================================================
Channel          Width   Use
================ ======= ================================================
west, east       2.06    none, no rows
north, south     2.16    none, no rows
centre north     7.75    APB, clock and reset pins (85 of 103 places)
centre south     7.75    scan pins (25 of 103 places)
================ ======= ================================================

======================== ====== ====== ======
Stack macro              Orient x (um) y (um)
======================== ====== ====== ======
lane 0                   MY     21.538 91.344
lane 1                   R0     46.618 91.344
lane 2                   R180   21.538 62.760
lane 3                   MX     46.618 62.760
======================== ====== ====== ======

Token pins take 520 of 863 places at the band's west end and result pins 456
of 863 at its east end, on M4 and M6.

Repair
------

On a netlist synthesized from an earlier RTL, timing-driven global placement
grew the cell area by 22.9% (``GPL-1014 Final placement area: 3860.90
(+22.87%)``) with 8,054 buffers of its own, after which repair met timing
with 8,155 buffers in all. With the placer's repair held off
(``-keep_resize_below_overflow 0``) and ``repair_design`` doing the buffering,
the same netlist ended with 3,403 buffers at +128 ps against +132 ps, and the
placer's repair stays off.

Run 1 let setup repair swap thresholds, which left 3.4% SLVT on a top with
+132 ps of slack. The plan puts SLVT only on paths that still fail after
placement, so later runs repair without threshold swaps. Run 3 has the band's
M5 straps at half the pitch, for the drop (see the power grid record).

Setup repair still added buffers where sizing had nearly met the margin. In
run 3 sizing alone left one endpoint 6 ps short, and the buffering step that
followed put in 3,811 buffers::

           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -39.101 |     -666.2 |     38 | g_lane\[3\].u_lane.at_root
          1s |       0 |    5824 |        0 |      0 |    26 |    +0.8% |   68.822 |       -6.2 |      1 | g_lane\[3\].u_lane.at_root
          2b |      14 |   11084 |     3811 |      0 |    26 |    +1.5% |  100.753 |        0.0 |      0 | scan_out[1]

Run 5 holds the repair mostly to sizing (``-skip_buffering``), which cut the
cells by 3,077 and gained 12 ps against run 4 on the same netlist.

Results
-------

=============================== ========= ========= ========= ========= =========
Figure                          Run 1     Run 2     Run 3     Run 4     Run 5
=============================== ========= ========= ========= ========= =========
commit                          cc8dd1c   d37b4a4   ce01026   c356e4f   451b04c
netlist cells                   16,980    16,980    16,980    17,320    17,320
threshold swaps in repair       yes       no        no        no        no
band M5 pair pitch (um)         5.4       5.4       2.7       2.7       2.7
buffering in setup repair       yes       yes       yes       yes       little
WNS (ps)                        +131.9    +109.1    +105.0    +106.1    +117.9
TNS (ps)                        0         0         0         0         0
hold, ideal clocks (ps)         +1.4      +1.1      +1.2      +2.1      +2.1
cells                           24,322    25,307    25,575    26,051    22,974
cell area (um2)                 3,918.3   3,925.8   3,942.6   3,941.7   3,786.2
band utilization (%)            35.1      35.1      35.3      35.3      34.0
SLVT share (%)                  3.4       2.5       2.5       2.6       3.0
=============================== ========= ========= ========= ========= =========

The SLVT cells of runs 2 to 5 were chosen by sizing and the rebuilding of
logic, not by threshold swaps. In run 5 they are 680 cells, 642 of them
inverters. The worst setup paths of run 5::

    scan_out[0] (output)                        470.00  352.11  117.89 (MET)   from u_bank0
    scan_out[2] (output)                        470.00  351.85  118.15 (MET)   from u_bank1
    g_landing[3].u_landing.head_class[0]/D      926.88  803.05  123.83 (MET)   from g_landing[3].u_landing.head_valid

The scan outputs of the north partitions cross the band to the south
channel. The first path inside the top runs from a landing buffer's head
through the response crossbar's class match and rotating choice back into
the landing buffer. The units fall along the band in the order of the data
flow (median x of their cells in run 5): lanes 40 um, admission 64 um, APB
registers and counters 120 to 124 um under the north channel at 125 to
131 um, landing buffers 180 um, response crossbar 188 um and output buffers
215 um.

Stage times of run 5 on four threads were 0.7 s for the floorplan, 0.7 s for
the grid, 0.4 s for the scan swap and 24.8 s for placement and repair. The
four chains hold 1,794, 1,795 and 1,795 flops on ``clk`` and 149 on ``pclk``.

A trial global route of run 5 outside the flow, with a layer adjustment of
0.2, left 32 gcell edges over the adjusted capacity and none over the real
one. Its estimate gave +104.0 ps of setup slack and -0.3 ps of hold.

Failures and what was not checked
---------------------------------

Runs 2 to 5 stop in their last step, the constraint check, on the first
stages of the two reset synchronizers::

    Warning: There are 2 unconstrained endpoints.
      u_apb_reset_sync.stage1$_DFF_P_/D
      u_core_reset_sync.stage1$_DFF_P_/D

``rst_n`` and ``presetn`` are bounded by ``set_max_delay`` alone and carry no
input delay. The timer times the path under that bound (+854 ps at
``u_core_reset_sync``), but its unconstrained-endpoint check still lists the
endpoints. The database and DEF are written before the check. The layout
check of ``flow/check_layout.py`` cannot read the top's settings, since they
give no utilization target. With that test left out in a copy, its other 51
items passed on run 5. Hold is shown with ideal clocks, no clock tree was
built, and the global route was a trial.
