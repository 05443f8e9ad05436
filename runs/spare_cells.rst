Spare cells in the 1100 grade
=============================

Both grade levels were laid out again from the floorplan with spare cell
groups (``doc/flow.rst``, section Spare cells) and signed off whole with
``--record``: the bank at ``cfad227`` and the top at ``5e06aad``, both
ending SIGNOFF PASS. These layouts hang the spare gates on gated clock nets
after the tree is built. The first spare-celled layouts (commit ``a53b679``,
signed off at ``9f03e93`` and ``2353dfb``) kept the spare gates on the
tree and missed the idle ratio, and their figures stand in the table below
as the first layout. Release 1.3's figures are those of its runs at
``b3a544a`` (``runs/grade_1100.rst``).

Grid and counts
---------------

==================================== ================ ================
Figure                               kpd_bank_1100    kpd_top_1100
==================================== ================ ================
grid, points                         9 by 4           15 by 3
step                                 13.57 by 14.65   16.96 by 12.51
                                     um               um
points without room                  2 (way macros)   0
groups                               34               45
groups on ``clk`` / ``pclk``         34 / 0           43 / 2
spare cells                          544              720
spare flops                          68               90
spare area                           68.9 um2         91.2 um2
share of the standard-cell area      2.0%             2.1%
==================================== ================ ================

The placement logs read::

   spare cells: 34 groups (clk 34) on a grid of 9 by 4 at 13.57 by 14.65 um, 2 points without room, 68.9 um2
   spare cells: 45 groups (clk 43 pclk 2) on a grid of 15 by 3 at 16.96 by 12.51 um, 0 points without room, 91.2 um2

and every later stage's log ends with ``spare cells: 544 in place`` or
``720 in place``. The shares count the spare area against the routed
standard-cell area (3,377.0 and 4,322.3 um2). The pictures
``runs/kpd_bank_1100_spares.png`` and ``runs/kpd_top_1100_spares.png``
show the groups in red and their tie nets in yellow, drawn from each
level's GDS and DEF (the top's partitions hold the bank's groups inside
their own GDS, which the top's DEF does not list).

Clock tree
----------

The first layout with spares put the spare gates on the tree as sinks with
their flops behind them. The tree builder balanced each spare branch with a
chain of four to six ``BUFx4`` ahead of its gate, and the bank's tree grew
from 321 to 591 buffers and from 7-8 to 9-10 levels. The bank's insertion
delay rose by 76 ps, the top's band tree took two stages ahead of its root
to meet the partitions, and the top's tree stage fell to +30.4 ps against
its 45 ps margin (``col2_tready`` into output buffer 2's head gate).

Three changes followed, each from a reading of the tree and the paths:

* The spare flops come off their gates while the tree is built.
* The bank's leaf clusters are held to 24 registers, since with the spares
  in its rows the builder formed clusters of 8 to 16 and a tree 100 ps
  later (the same tree, 544 buffers, came out with the spares deleted
  after placement, and 321 from release 1.3's placement).
* The top's 16 output and lane input gates, whose enables come from ports
  timed against the band's mean arrival, each take one ``BUFx4`` of clock
  delay.

With the spare flops off, the spare gates were still sinks of the tree
above every functional gate, spread over the level, and the builder ran
ungated branches out to every group: the bank's ungated tree grew from 28
to 87 cells, and the idle ratio rose from 9.33% to 15.31% in the bank and
from 11.53% to 17.59% at the top. The spare gates now also come off the tree
while it is built, and each then goes on the nearest clock net of its own
domain behind a functional clock gate, by the distance to the pins on the
net, leaving out nets that clock a macro. Those nets stop when their unit
is idle. The stage logs read::

   clock tree: 34 spare gates on gated clock nets, the farthest 21.9 um from its net (eco_spare_g33_icg)
   clock tree: 45 spare gates on gated clock nets, the farthest 27.7 um from its net (eco_spare_g14_icg)

The bank's tree came out with 335 buffers (360 with the gates on the
tree) and its latency 354.0 to 370.9 ps (372.1 to 386.3 ps). A trial of the
top without the 16 delayed gates missed the tree stage's margin (+22.6 ps
against 45 ps, at ``g_output[0].u_output.u_spare_gate.u_icg/ENA``), so they
stay.

Two other ways of hanging the spare gates back on the tree after it was
built were tried and dropped. On the nearest ungated leaf, one leaf took a
62 um wire and the bank's sign-off failed ``clocks`` (port skew 77.2 ps
against 45.45 ps and clock slew 97.2 ps against 60 ps at TT on
``u_queue.slot_valid[2]``). On the nearest net of any level, the trunks took
the loads.

Before and after
----------------

=============================== ================ ================ ================ ================ ================ ================
Figure                          bank, 1.3        bank, first      bank, spares     top, 1.3         top, first       top, spares
                                                 layout                                             layout
=============================== ================ ================ ================ ================ ================ ================
setup slack at SS, sign-off     +57.6 ps         +56.1 ps         +59.6 ps         +68.8 ps         +45.2 ps         +49.1 ps
hold slack at FF, sign-off      +10.6 ps         +10.3 ps         +10.8 ps         +8.0 ps          +9.2 ps          +10.1 ps
WNS placement / tree / global   +118.3 / +67.9 / +119.2 / +67.9 / +119.2 / +65.4 / +96.8 / +60.0 /  +106.8 / +46.4 / +96.5 / +49.2 /
route (ps)                      +48.4            +43.6            +42.9            +52.0            +48.1            +51.2
WNS after detailed route        +57.6            +53.4            +55.3            +63.1            +53.6            +50.5
drop VDD / VSS, sign-off        0.50 / 0.51%     0.50 / 0.51%     0.50 / 0.51%     1.65 / 1.70%     1.67 / 1.72%     1.66 / 1.71%
idle against sustained          9.33%            15.31%           see checks       11.53%           17.59%           see checks
LVT / SLVT share of cells       2.8 / 0.4%       2.6 / 0.4%       3.5 / 0.2%       8.8 / 3.3%       9.0 / 1.7%       6.3 / 4.1%
placed cells                    19,702           20,978           20,253           28,339           29,602           29,609
standard-cell area              3,292.5 um2      3,418.6 um2      3,377.0 um2      4,183.3 um2      4,307.9 um2      4,322.3 um2
workload power at TT            21.87 mW         22.11 mW         21.92 mW         108.56 mW        110.12 mW        109.31 mW
clock port skew at SS           not recorded     10.6 ps          12.2 ps          7.9 ps           30.2 ps          22.3 ps
DRC                             clean            clean            clean            clean            clean            clean
=============================== ================ ================ ================ ================ ================ ================

The WNS after detailed route is the flow's own, with its extraction. The
Vt shares come from ``make LEVEL-classes`` on the sign-off runs'
parasitics. The top's worst setup path is ``tok1_tvalid`` into
``g_lane[1].u_lane.u_input.spare_data[2]`` (+49.1 ps; +45.2 ps into
``head_data[32]`` in the first layout), a port budget counted from the
band's mean arrival. The bank's is ``u_queue.read_pointer[9]`` into
``u_lookup.u_read_stage.data_out[5]`` (+59.6 ps). The top's port skew
stays above release 1.3's, since the lanes' input registers behind the
delayed gates are port registers. The drop, the hold slack and the power
moved by little. The gated share, the idle ratio, the summed drop and the
spare cells' share of idle power of the final layouts are in
``runs/grade_1100_checks.rst``.

Sign-off excerpts::

   SIGNOFF PASS kpd_bank_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kpd_top_1100: 30 passed; not applicable: frozen, antenna, faults, record
   kpd_bank_1100: setup_slack_ns=0.059623 hold_slack_ns=0.010808 power_mw=21.915
   kpd_top_1100: setup_slack_ns=0.049146 hold_slack_ns=0.010145 power_mw=109.31
   mutants all 100 % (at least 85), 30 of 30 caught (bank)
   mutants all 93.333 % (at least 85), 28 of 30 caught (top)

The proofs of both levels (``make grade-equiv``) are in
``runs/grade_1100_equiv.rst``.

Release 1.5
-----------

Release 1.5 lays out both grade levels again for power
(``runs/power_recovery.rst``) with the same spare grid. The placement logs
read::

   spare cells: 34 groups (clk 34) on a grid of 9 by 4 at 13.57 by 14.65 um, 2 points without room, 68.9 um2
   spare cells: 45 groups (clk 42 pclk 3) on a grid of 15 by 3 at 16.96 by 12.51 um, 0 points without room, 91.2 um2
   clock tree: 34 spare gates on gated clock nets, the farthest 21.9 um from its net (eco_spare_g33_icg)
   clock tree: 45 spare gates on gated clock nets, the farthest 17.3 um from its net (eco_spare_g14_icg)

Grid, points, groups, cells and spare area are those of release 1.4, and
every stage after placement ends with ``spare cells: 544 in place`` and
``720 in place``. At the top one group more takes ``pclk`` (42 on ``clk``
and 3 on ``pclk``, against 43 and 2), since a group inside the box that
the ``pclk`` registers span takes ``pclk``, and that box came out a little
larger in this placement. The recovery step of the bank and the token data step of the
top leave spares alone, and the spares draw 0.2 uW of idle power at each
level (``make power-classes``).
