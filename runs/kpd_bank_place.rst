Bank placement
==============

The bank was taken from its synthesized netlist through floorplan, power
grid, scan swap and placement with ``make kpd_bank-place``. The netlist had
12,586 cells and 4,250 registers (sha256 ``9e619255``). Timing is at SS with
ideal clocks, 5% OCV, 30 ps of setup uncertainty and 8 ps of hold
uncertainty, and the written placement margin is 60 ps.

Floorplan
---------

The partition is 122.232 x 58.590 um. Its core of 6,774 um2 gives 54.6%
utilization with every flop counted as its scan twin, of which 0.6 points
are taps. The way macros stand at the top as two facing pairs with
compare strips of 18 um, which leaves rows of 16 um between the halos. All
673 ports lie on the bottom edge on M5 at a pitch of 0.144 um.

======================== ===== ====== ========
Way macro                Orient x (um)  y (um)
======================== ===== ====== ========
``g_way[0]``             MY    26.406 23.760
``g_way[1]``             R0    52.766 23.760
``g_way[2]``             MY    61.126 23.760
``g_way[3]``             R0    87.486 23.760
======================== ===== ====== ========

Supply drop
-----------

The first placement met timing, but the drop estimate fed only at the top's
stack points read::

    Worstcase IR drop: 1.06e-02 V
    Percentage drop  : 1.52 %      (VDD)
    Percentage drop  : 2.19 %      (VSS)

The partition's share of the drop is 1.0%. The worst points lay at the ends
of rails in the compare strips, next to the macros, where the macro grid
takes the core's M5 straps out of the halo and the nearest M5 via stack
stood up to 5.4 um away. The M5 straps were halved to a 2.7 um pitch, which
brings a via stack within one pitch of every rail end.

The feed points were first put at columns of the partition's own choosing.
They now follow the top's M9 straps, which come in VDD and VSS pairs every
10 um from the middle of each partition. Each point stands on a pair's
centre line, on the M6 straps of its net, within 1.3 um of where that net
lands in any orientation. With 11 columns for each net the estimate moved
from 0.79% to 0.74% on VDD and from 0.67% to 0.68% on VSS (run 4).

Threshold swaps
---------------

After the fix, setup repair met the margin for one endpoint that was 2 ps
short by moving 1,680 cells to SLVT::

    [INFO RSZ-0051] Resized 2058 instances: 207 up, 0 up match, 171 down, 1680 VT

That left 15.0% SLVT on a bank with +242 ps of slack, against the plan's
rule that SLVT goes only onto paths that still fail after placement. Setup
repair now runs without threshold swaps.

Results
-------

=============================== ========= ========= ========= =========
Figure                          Run 1     Run 2     Run 3     Run 4
=============================== ========= ========= ========= =========
M5 strap pitch (um)             5.4       2.7       2.7       2.7
threshold swaps in repair       yes       yes       no        no
feed points                     own       own       own       M9 pairs
WNS (ps)                        +241.9    +241.9    +143.7    +143.7
TNS (ps)                        0         0         0         0
hold, ideal clocks (ps)         -5.7      -5.7      -5.7      -5.7
cells                           13,651    13,651    14,090    14,090
cell area (um2)                 2,629.7   2,629.7   2,680.6   2,680.6
utilization after repair (%)    56.0      56.0      56.7      56.7
SLVT share (%)                  15.0      15.0      1.4       1.4
drop VDD / VSS (%)              1.52/2.19 0.92/0.68 0.79/0.67 0.74/0.68
trial global route overflow     not run   0         0         0
=============================== ========= ========= ========= =========

The worst setup path of runs 3 and 4 runs from ``u_queue.slot_valid[0]`` to
``u_lookup.u_read_stage.data_out[3]`` with +143.7 ps. The layout check
passes all 49 items. Both chains are complete on ``clk`` with 2,125 flops
each, an odd count, so each chain inverts from ``scan_in`` to ``scan_out``.
The views were written for SS, TT and FF.

Not checked
-----------

Hold is shown with ideal clocks. Its misses are on input ports with a
minimum delay of 0 and on scan inputs, and are left to the repair after the
clock tree. The drop estimate uses TT Liberty, the default switching
activity and 3 mW for each way macro, so it is an estimate until the
workload's activity is used. The global route was a trial outside the flow,
with a layer adjustment of 0.2, and no detailed route or DRC was run.
