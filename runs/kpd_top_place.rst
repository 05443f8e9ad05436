Top placement
=============

The top was taken from its synthesized netlist through floorplan, power grid,
scan swap and placement with the scripts in ``flow/kpd_top``. The netlist had
16,980 cells and 5,554 registers, with the four partitions as black boxes
timed by the bank's SS view from its own placement. Timing is at SS with ideal
clocks, 5% OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty, and
the written placement margin is 60 ps. The bank's view and the stack macros'
typical-only view make every figure here an estimate.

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

Placer repair
-------------

On a netlist synthesized from an earlier RTL, timing-driven global placement
grew the cell area by 22.9% (``GPL-1014 Final placement area: 3860.90
(+22.87%)``) with 8,054 buffers of its own, after which repair met timing
with 8,155 buffers in all. With the placer's repair held off
(``-keep_resize_below_overflow 0``) and ``repair_design`` doing the buffering,
the same netlist ended with 3,403 buffers at +128 ps against +132 ps. The
placer's repair stays off.

Threshold swaps
---------------

Run 1 let setup repair swap thresholds, which left 3.4% SLVT on a top with
+132 ps of slack. The plan puts SLVT only on paths that still fail after
placement, so runs 2 and 3 repair without threshold swaps. Run 3 has the
band's M5 straps at half the pitch, for the drop (see the power grid record).

Results
-------

=============================== ========= ========= =========
Figure                          Run 1     Run 2     Run 3
=============================== ========= ========= =========
commit                          cc8dd1c   d37b4a4   ce01026
threshold swaps in repair       yes       no        no
band M5 pair pitch (um)         5.4       5.4       2.7
WNS (ps)                        +131.9    +109.1    +105.0
TNS (ps)                        0         0         0
hold, ideal clocks (ps)         +1.4      +1.1      +1.2
cells                           24,322    25,307    25,575
cell area (um2)                 3,918.3   3,925.8   3,942.6
band utilization (%)            35.1      35.1      35.3
SLVT share (%)                  3.4       2.5       2.5
=============================== ========= ========= =========

The worst setup paths of run 3::

    g_landing[3].u_landing.count[2]/D     927.85  822.82  105.03 (MET)   from g_landing[2].u_landing.read_pointer[0]
    u_admission.has_credit[7]/D           932.76  823.84  108.92 (MET)   from g_lane[1].u_lane.at_root
    scan_out[0] (output)                  470.00  360.95  109.05 (MET)   from u_bank0
    g_lane[1].u_lane.at_root/D            927.72  809.81  117.91 (MET)

The first runs through 18 cells: a landing buffer's head select, the response
crossbar's class match and rotating choice, and the up-down count of another
landing buffer. The units fall along the band in the order of the data flow
(median x of their cells in run 3): lanes 44 um, admission 67 um, APB
registers and counters 117 to 121 um under the north channel at 125 to
131 um, landing buffers 191 um, response crossbar 206 um and output buffers
220 um.

Stage times of run 3 on four threads were 0.7 s for the floorplan, 0.7 s for
the grid, 0.4 s for the scan swap and 21.5 s for placement and repair. The four chains
hold 1,801, 1,802 and 1,802 flops on ``clk`` and 149 on ``pclk``.

A trial global route of run 3 outside the flow, with a layer adjustment of
0.2, left 85 gcell edges over the adjusted capacity and none over the real
one, mostly along the band edge of ``u_bank2``. Its estimate gave +98.0 ps
of setup slack and -0.01 ps of hold.

Failures and what was not checked
---------------------------------

Runs 2 and 3 stop in their last step, the constraint check, on the first stages of the
two reset synchronizers::

    Warning: There are 2 unconstrained endpoints.
      u_apb_reset_sync.stage1$_DFF_P_/D
      u_core_reset_sync.stage1$_DFF_P_/D

``rst_n`` and ``presetn`` are bounded by ``set_max_delay`` alone and carry no
input delay, so the timer counts those endpoints as untimed. The database and
DEF were written before the check. The layout check of ``flow/check_layout.py``
cannot read the top's settings, since they give no utilization target. With
that test left out in a copy, its other 51 items passed. Hold is shown with
ideal clocks, no clock tree was built, and the global route was a trial.
