Top placement
=============

The top was taken from its synthesized netlist through floorplan, power grid,
scan swap and placement with the scripts in ``flow/kpd_top``, the four
partitions being black boxes timed by the bank's SS view from its own
placement. Timing is at SS with ideal clocks, 5% OCV, 30 ps of setup
uncertainty and 8 ps of hold uncertainty, and the written placement margin is
60 ps. The bank's view and the stack macros' typical-only view make every
figure here an estimate.

Runs 1 to 3 used a netlist of 16,980 cells and 5,554 registers, and runs 4
to 9 the one after the RTL's path shortening, of 17,320 cells and 5,533
registers. Runs 1 to 5 placed the partition of queue depth 12
(122.232 x 58.590 um), and runs 6 to 9 that of depth 14
(124.344 x 60.750 um).

Floorplan of run 9
------------------

Two partitions across with channels of 2.06 um at the die edge and 5.64 um
between them give a die of 258.444 x 172.260 um (1.5003:1). The south row
stands 4.59 um above the edge channel's 2.16 um, where its M6 straps, mirrored,
fall on the grid of the north row, and the band between the rows is 41.85 um
high. At the floorplan the band holds the top's cells at 29.5% of its area.

================ ======= ================================================
Channel          Width   Use
================ ======= ================================================
west, east       2.06    none, no rows
north            2.16    none, no rows
south            6.75    none, no rows
centre north     5.64    APB, clock and reset pins (85 of 115 places)
centre south     5.64    scan pins (25 of 115 places)
================ ======= ================================================

======================== ====== ====== ======
Stack macro              Orient x (um) y (um)
======================== ====== ====== ======
lane 0                   MY     21.538 89.904
lane 1                   R0     46.618 89.904
lane 2                   R180   56.698 70.104
lane 3                   MX     82.318 70.104
======================== ====== ====== ======

Token pins take 520 of 726 places at the band's west end and result pins 456
of 726 at its east end, on M4 and M6. The north pins use M3, M5 and M7.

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

Stack macros in a deeper partition
----------------------------------

The partition of depth 14 is 2.16 um taller, and the south row moved up for
its straps, so the band fell from 49.41 to 41.85 um. With the two pairs of
stack macros one above the other, only about 4 um of the band's height stayed
open to horizontal routing at x 40 to 60 um. A trial global route of run 7,
with a layer adjustment of 0.2, left 1,175 gcell edges over their adjusted
capacity. Of the 812 places in its congestion report, 809 were horizontal and
all lay at x 40 to 60 um, and its estimate lost 55 ps against placement.
Run 8 puts lanes 2 and 3 on the south edge to the east of lanes 0 and 1, and
the same trial left 3.

Run 6 also left 23 cells in rows between the moved south row and the die
edge. Those rows are removed since run 7, which ran with that change of
a48608e on top of 933762c. Run 9 keeps the macros' halo edges off the rails,
for the drop (see the power grid record).

Results
-------

============================ ======= ======= ======= ======= ======= ======= ======= ======= =======
Figure                       Run 1   Run 2   Run 3   Run 4   Run 5   Run 6   Run 7   Run 8   Run 9
============================ ======= ======= ======= ======= ======= ======= ======= ======= =======
commit                       cc8dd1c d37b4a4 ce01026 c356e4f 451b04c 41aff1a 933762c a48608e 26846b9
netlist cells                16,980  16,980  16,980  17,320  17,320  17,320  17,320  17,320  17,320
partition queue depth        12      12      12      12      12      14      14      14      14
threshold swaps in repair    yes     no      no      no      no      no      no      no      no
band M5 pair pitch (um)      5.4     5.4     2.7     2.7     2.7     2.7     2.7     2.7     2.7
buffering in setup repair    yes     yes     yes     yes     little  little  little  little  little
stack pairs                  over    over    over    over    over    over    over    apart   apart
WNS (ps)                     +131.9  +109.1  +105.0  +106.1  +117.9  +127.2  +122.4  +111.2  +127.6
TNS (ps)                     0       0       0       0       0       0       0       0       0
hold, ideal clocks (ps)      +1.4    +1.1    +1.2    +2.1    +2.1    -2.8    +1.1    +2.2    +1.5
cells                        24,322  25,307  25,575  26,051  22,974  22,626  22,505  21,451  22,264
cell area (um2)              3,918   3,926   3,943   3,942   3,786   3,771   3,763   3,835   3,732
band utilization (%)         35.1    35.1    35.3    35.3    34.0    39.7    39.6    40.2    39.3
SLVT share (%)               3.4     2.5     2.5     2.6     3.0     2.9     3.0     3.3     3.1
trial route WNS (ps)         --      +105.3  +98.0   --      +104.0  +79.9   +67.3   +87.0   +119.9
trial route edges over       --      21      85      --      32      1,142   1,175   3       48
============================ ======= ======= ======= ======= ======= ======= ======= ======= =======

The trial route is a global route outside the flow, and its edges are those
over the capacity adjusted by 0.2; none was over the real capacity in any
run. Its WNS is the estimate on the global routes. The SLVT cells from run 2
on were chosen by sizing and the rebuilding of logic, not by threshold swaps,
and are mostly inverters.

The worst setup paths of run 9::

    u_counters.g_counter[7].count[25]/D    939.84  812.24  127.60 (MET)   from u_counters.g_counter[7].count[0]
    g_landing[1].u_landing.head_valid/D    937.94  809.89  128.06 (MET)   from g_landing[1].u_landing.head_valid
    scan_out[0] (output)                   470.00  336.78  133.22 (MET)   from u_bank0

The first is the carry of a 32-bit event counter, the second a landing
buffer's head through the response crossbar's class match and rotating
choice, which set the worst path of runs 6 to 8 at +111 to +127 ps. The
worst hold paths are token inputs into the lane buffers, at +1.5 ps with
ideal clocks. The units fall along the band in the order of the data flow
(median x of their cells in run 9): lanes 50 um, admission 67 um, APB
registers and counters 123 to 126 um under the north channel at 127 to
131 um, landing buffers 192 um, response crossbar 205 um and output buffers
220 um.

Stage times of run 9 on four threads were 0.5 s for the floorplan, 0.5 s for
the grid, 0.3 s for the scan swap and 14.8 s for placement and repair. The
four chains hold 1,794, 1,795 and 1,795 flops on ``clk`` and 149 on ``pclk``.

Failures and what was not checked
---------------------------------

Runs 2 to 9 stop in their last step, the constraint check, on the first
stages of the two reset synchronizers::

    Warning: There are 2 unconstrained endpoints.
      u_apb_reset_sync.stage1$_DFF_P_/D
      u_core_reset_sync.stage1$_DFF_P_/D

``rst_n`` and ``presetn`` are bounded by ``set_max_delay`` alone and carry no
input delay. The timer times the path under that bound (+854 ps at
``u_core_reset_sync`` in run 3), but its unconstrained-endpoint check still
lists the endpoints. The database and DEF are written before the check. The
layout check of ``flow/check_layout.py`` cannot read the top's settings, since
they give no utilization target. With that test left out in a copy, its
other 51 items passed on run 9. Hold is shown with ideal clocks, no clock tree
was built, and the global routes were trials.
