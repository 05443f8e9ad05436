Compact derivative
==================

Release 1.6 lays out the 1.0 GHz part again from its RTL on smaller
outlines, as ``kpd_bank_compact`` and ``kpd_top_compact`` (``doc/flow.rst``,
section Compact derivative). Both netlists came out of synthesis identical
to release 1.2's (13,799 and 17,655 cells). The bank was laid out and
signed off at ``f3e2bf0``, and the top at ``783ba13``, from the bank's views
of that layout. Figures name the run that gave them.

Outlines
--------

The bank's floorplan stage takes its core in whole 0.27 um rows with the
macro row's lower edge on the 48 nm grid, so the core height moves in steps
of eight rows (2.16 um), and it wants a die width 24 nm off a multiple of
48 nm. The top's floorplan stage sets the centre channel to the least gap
that holds the 85 north pins on M3, M5 and M7 at every second track
(2.646 um of pins and 1 um at each end, 4.646 um) and puts the two
partitions of a row a whole number of 10 um pair pitches apart. The die
is then two partitions and that channel, with 2.052 um edge channels, in
whole sites, and its height the nearest whole rows to 1.5:1.

Starting utilization is the logic with every flop as its scan twin
(2,742.26 um2) and the four way macros (1,123.58 um2), 3,865.85 um2, over
the core. At a width of 111.384 um (core 109.188 um):

============= ============ ============== ==========================
Die height    Core height  Utilization    Band before the strap shift
============= ============ ============== ==========================
54.270 um     52.11 um     67.94%         44.01 um
56.430 um     54.27 um     65.24%         39.69 um
58.590 um     56.43 um     62.74%         35.37 um
============= ============ ============== ==========================

The die follows from the partition's width alone, so each of these heights
gives the same 235.494 x 156.870 um die with an 8.616 um centre channel,
and only the second is within half a point of 65%.

The first cut, 111.384 x 56.430 um (201 rows, 6,285.4 um2), was frozen in
``flow/kpd_bank_compact/config.tcl`` before the first layout; its floorplan
reads "starting utilization 65.24% against 65%". Its centre channel is
5 x ceil((111.384 + 4.646) / 5) - 111.384 = 8.616 um, and the top's
floorplan stage gives 235.494 x 156.870 um (36,941.9 um2, 1.5012:1, 0.08%
from 1.5:1). The alternative of 108.024 to 108.360 x 58.590 um was not
needed.

The compact core breaks one more rule of the base scripts that the plan did
not list. The bank's grid stage lays an odd number of M6 straps symmetric
about the core's middle, so that mirrored copies share the top's M8 grid.
On a 54.27 um core the pattern's next strap, VSS at 55.215 um, starts
0.135 um below the core's top edge and is laid by the grid builder although
it does not fit, and the stage stopped with "VSS strap at 55.215 um has no
mirror image". Of the core heights at this width only 54.27 um does so. The
wrapper takes that strap out with its vias (``doc/flow.rst``), which leaves
10 VDD and 9 VSS straps.

Pins and macros
---------------

The partition's 673 ports stand on M5 along its south edge at 0.144 um, in
the base's order. The way macros keep the base's row, two facing pairs with
18.032 um compare strips, at y 21.600 um: the rows between the pins and the
macro halo are 19.44 um high (23.76 um in the base) and the rows beside the
macro block 18.8 um wide on each side.

At the top the band is 35.37 um high between the partition rows, from 62.910
to 98.280 um. The token pins take 520 of the 607 places on M4 and M6 along
the band's west edge (y 63.91 to 97.28 um) and the column pins 456 of 607
on its east edge; the 85 north pins take 85 of 210 places in the centre
channel and the 25 scan pins 25 of 210 in the south. The channels are west
2.064, east 2.094, north 2.160, south 6.480 and centre 8.568 um
(``make compact-checks``). The partitions stand at R0, MY, MX and R180, the
south row 4.320 um up so that its M6 straps fall on the north row's M8 grid.

Drop
----

The bank's drop estimate on the placed trial (``make
build/kpd_bank_compact/ir.figures``) read 0.75% on VDD and 0.83% on VSS, with
its worst points at the ends of the rows cut by the way macros' halos, up
to 2.7 um from the nearest core strap of their net (x 19.8 um beside way 0,
x 80.3 um beside way 3). The seven row-end straps of ``doc/flow.rst`` took
it to 0.62% and 0.52%, with the worst points then at the queue's clock
gates below the middle macros. It is an upper bound: the base bank's
estimate read 0.74% and 0.68% against 0.45% and 0.46% at sign-off.

The top's bump array, 50 um each way with VSS half a pitch from VDD along
the rows, keeps five columns and four rows a rail only with its phase set
against the die: the base rule, centred on a VSS column, leaves VDD 16
points on this die ("VDD fed at 16 points" before the wrapper writes the
array again). Sign-off hangs each partition's current at its middle
(x 57.738 and 177.726 um, y 34.695 and 126.495 um). With the array centred
on the die (columns from 5.247 um, rows from 3.435 um), the first sign-off
run of the top failed on VSS:

::

   FAIL  ir           1 of 2 items passed, 666 s
           fail drop/VSS: 2.0717 % (at most 1.9), 14.5 mV at u_bank2 (57.738, 34.695)

The south-west partition's middle was 22.5 um from its nearest VSS column.
The mesh above M6 is at the deck's limits (M8 straps 1.7 um wide over every
M6 strap, 1.0 um apart; M9 pairs of 1.5 um straps every 5 um), and the own
estimate with sign-off's partition power showed that halving the M8 sheet
resistance would cut the drop by 26%, M9's by 19%, and all of V6 to V8
by 14%. The array's phase was chosen with the same estimate on the same
placed layout instead, over the freedom that keeps five columns and four
rows:

================================ ========== ========== =============================
Array from (columns, rows)       VDD (%)    VSS (%)    Worst VSS point
================================ ========== ========== =============================
5.247, 3.435 (centred)           1.25       1.44       u_bank2
0.25, 3.435                      1.29       1.38       u_bank2
0.25, 0.5                        1.24       1.31       u_bank2
0.25, 1.5                        1.22       1.32       u_bank2
0.25, 2.5                        1.21       1.39       u_bank2
0.25, 6.4                        1.31       1.34       u_bank0
5.247, 1.5                       1.19       1.38       u_bank2
10.25, 3.435, VSS first          1.41       1.31       u_bank3
================================ ========== ========== =============================

The array from (0.25, 1.5) um, VDD columns at 0.25 um and every 50 um, VSS
columns from 25.25 um and rows from 1.5 um, was adopted. Each point stands on
the nearest M9 strap of its net (the first VDD point at x 6.506 um). The
drop of the signed-off levels:

============== ============== ============== ============= ==========
Rail           Bank, sign-off Top, sign-off  Sum           Limit
============== ============== ============== ============= ==========
VDD            0.450%         1.695%         2.15%         2.5%
VSS            0.467%         1.894%         2.36%         2.5%
============== ============== ============== ============= ==========

The bank's worst points at sign-off are on way macro 1 (51.484, 38.544 um),
the top's at the partitions' middles. The top's VSS drop is the tightest
figure of the derivative, within 1.894%ROOM of its 1.9%: every point of the
array stands within 17.5 um of one west and one east partition middle on
one rail, and 22.5 um on the other, and the mesh gives no more room. All
836 feed points of the bank's own drop run land on via stacks from M6 to M8
in the top.

Congestion at global route
--------------------------

The bank's global route ends with 64 gcell edges over the derated capacity by
78 tracks, all on M2 (which the flow cuts to 20% of its tracks for the
correlation with detailed routing) and none short of tracks; the tightest
area is (62.7, 21.7) to (65.0, 23.9) um at 105% of what detailed routing can
fill, 0.4% of the die above 100%. The edges over capacity lie in the queue's
rows below the middle macros (x 45 to 65 um, y 14 to 22 um), where the
request fan-in and the queue's read path meet the macros' lower corners. The
grade bank ended with 27 edges over by 28 tracks. Two attempts in the queue's
rows were dropped:

============================================ ============= =========== ========
Attempt                                      Edges, tracks Tightest    Above
                                                                       100%
============================================ ============= =========== ========
adopted                                      64, 78        105%        0.4%
routability-driven global placement          70, 87        106%        0.2%
one site of padding each side on the queue's 59, 73        114%        2.0%
7,207 cells
============================================ ============= =========== ========

Detailed routing of the adopted layout ends with 0 violations. The top's
global route ends with 1 edge over by 1 track, its tightest area (57.0,
76.4) to (59.3, 78.7) um at 134% between the lane 1 and lane 2 stack macros.

Stages
------

Worst setup slack at SS by stage (``make compact-checks``, stage
databases; sign-off from the whole runs), against the margins of 60, 45, 35
and 0 ps:

========================= ============= ============= ============= ========= =====
Level                     Placement     Tree          Global route  Sign-off  (b)
========================= ============= ============= ============= ========= =====
kpd_bank_compact          +123.9        +56.1         +69.7         +80.5     10.8
kpd_top_compact           +118.9        +77.3         +56.4         +78.4     22.0
========================= ============= ============= ============= ========= =====

The bank's worst paths (``make build/kpd_bank_compact/STAGE_classes.txt``):
placement ``u_response.count[0]`` to ``u_queue.count[3]``; tree
``u_clear.state[1]`` to ``u_queue.g_entry[8].stored[95]``; global route,
routed and sign-off way 3's ``rdata_out[36]`` into stash slot 4's and slot
1's gate enable. The top's: placement the lane input's ``head_data[92]``
into the admission credit (+118.9 ps); tree and routed ``col3_tready`` into
``g_output[3].in_ready``; global route ``col0_tready`` into the output
buffer's spare valid; sign-off ``g_lane[0].u_lane.u_input.head_data[92]`` into ``u_admission.has_credit[6]``. Token inputs read +62.2 ps at global
route, with no hold delay left ahead of any qualifying gate at the tree and
global route (``make build/kpd_top_compact/6_grt_token_hold.txt``, 744
token registers, worst hold +12.6 ps).

The bank's tree has 532 buffers, 58 gates and 7 to 9 stages to each
register, with a mean register arrival of 342.1 ps at SS (grade bank 319.3
ps); its single root stage took out ``clkbuf_leaf_0_clk``. With no stage
ahead of the band's root the partitions' registers stood +59.1 to +59.9 ps
from the band's mean of 435.0 ps on the centre net, outside the 30 ps
window, and the tree stage stopped. Two stages went in (50.9, 22.4 and
7.7 ps from the mean with 0, 1 and 2 stages, 36.7 ps with 3), which leaves
the partitions -6.4 to -7.7 ps from the band's mean of 504.1 ps.

Two changes came out of the trials. The bank's recovery after global route
left the stage at +19.6 ps on the way from ``u_read_stage.valid_out`` into
the queue's read pointer, through a repair inverter downsized onto a long
net, and the compact bank takes none after global route. Its ECO's hold
repair took setup from +59.6 to +17.2 ps with 382 hold buffers, and now
keeps setup at 35 ps. At the top, flat timing at FF read -2.7 ps hold on
``scan_in[10]`` into ``g_landing[2].u_landing.g_entry[3].data[21]`` (sign-off
+3.4 ps on the same path). A hold margin of 20 ps in the tree and
global-route stages left global route at +18.3 ps, and 20 ps at the tree
alone at +29.1 ps, both under the 35 ps margin, through hold buffers on
``tok1_tvalid`` ahead of its qualifying gate. The top gained an ECO stage on
the routed database instead, which repairs hold on extracted wires to 20 ps
with setup kept at 35 ps: 3,443 hold buffers, +70.6 ps setup and +20.0 ps
hold at FF by the flow's own timing, 0 router violations.

Power
-----

Idle against sustained standard-cell power before routing (``make
power-estimate-compact``, on the stage databases behind the bank's layout
and the top's first signed-off layout):

========= ===================== ======== ===================== ========
Stage     Bank (mW)             Ratio    Top (mW)              Ratio
========= ===================== ======== ===================== ========
4_place   1.8094 / 0.1137       6.28%    5.9255 / 0.2690       4.54%
5_cts     2.5027 / 0.2769       11.06%   7.4431 / 0.9322       12.52%
6_grt     2.5518 / 0.2790       10.93%   7.4933 / 0.9348       12.48%
========= ===================== ======== ===================== ========

From the sign-off runs and the idle power-only runs (``make
compact-checks``), idle standard-cell power is 10.87% of sustained in the
bank (275.4 against 2,533.0 uW) and 13.05% at the top, within 15%.

Power by class of the routed levels (``make power-classes``, uW):

============================ ======= ========= ======= ======= ========= =======
Class                        Bank    Bank      Bank    Top     Top       Top
                             cells   sustained idle    cells   sustained idle
============================ ======= ========= ======= ======= ========= =======
ungated clock tree           40      142.0     142.0   79      481.4     481.4
gated clock tree             492     478.3     47.6    333     781.0     30.6
clock gates                  50      23.7      5.2     83      61.4      25.8
hold buffers, token inputs   n/a                       1404    404.4     101.9
hold buffers, column ready   n/a                       36      1.7       0.0
hold buffers, partition edge 1827    171.8     0.3     251     26.9      0.0
hold buffers, interior       3127    48.6      0.5     4902    276.1     0.8
port buffers                 553     69.0      0.1     421     166.5     189.1
repair buffers               1589    272.7     2.9     5361    1711.8    5.6
registers                    4530    803.8     69.6    5545    2314.6    189.8
logic                        9487    515.9     6.6     12310   1716.6    13.0
macro wrappers               271     5.7       0.4     216     12.9      0.2
spares                       512     1.5       0.2     448     2.2       0.1
total                        59946   2533.0    275.4   101980  7957.5    1038.4
============================ ======= ========= ======= ======= ========= =======

As in the grade, the top's idle power is mostly its ungated clock tree
(481.4 uW, reaching the registers and gates that the RTL leaves ungated),
the token data's port buffers (189.1 uW) and the registers (189.8 uW). The
top's ECO stage put hold buffers on the token data ahead of the qualifying
gates, since the token hold step runs after the tree and global-route
repairs only, and they draw 101.9 uW in idle; before the ECO the top read
12.06% idle against sustained on its first signed-off layout.

Area
----

Sign-off figures of each level's last run; utilization is that of the
stage's cells, taps and macros over the core, from the stage figures:

================================ =========== =========== ============ ============
Figure                           Bank        Bank        Top          Top
                                 1.0 GHz     compact     1.0 GHz      compact
================================ =========== =========== ============ ============
die (um2)                        7,553.9     6,285.4     44,519.6     36,941.9
core (um2)                       7,156.7     5,925.6     42,713.9     35,298.5
standard-cell area (um2)         3,400.1     3,527.8     4,201.8      4,460.1
starting utilization             54.64%      65.89%      79.21%       81.46%
after placement                  56.74%      70.14%      80.65%       83.14%
after routing                    63.83%      79.15%      81.63%       85.11%
placed cells                     15,208      16,061      22,670       22,714
cells after routing              21,046      22,478      28,550       31,389
================================ =========== =========== ============ ============

The 1.0 GHz top is the counter-clear top of release 1.2. Its starting and
placed figures are those of the base top, whose stages it shares.
Utilization here counts tap cells, so the bank's 65.89% is the
floorplan's 65.24% with its 38.6 um2 of taps; the compact bank's cells
include 512 spare cells of 64.9 um2 (1.87% of its standard-cell area) and
the top's 448 of 56.7 um2. The compact top saves 7,577.7 um2 of die,
17.0% of the 1.0 GHz top.

Pictures
--------

``runs/kpd_bank_compact_placed.png``, ``runs/kpd_bank_compact_routed.png``,
``runs/kpd_top_compact_placed.png``, ``runs/kpd_top_compact_routed.png`` and
``runs/kpd_top_compact_routed_below_m8.png`` (from the merged GDS with M8
and M9 hidden).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` at ``2f36653``::

    SIGNOFF PASS kpd_bank_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_compact: 31 passed; not applicable: frozen, antenna, faults

The top's first bar run was started beside the bank's, which empties the
bank's run folder as it starts. With no run of the partition to read, it
failed ``levels`` ("no run of its own has judged this GDS"), the macro power
goal (11.64 mW against at least 54) and the record's power (19.6 against
100.18 mW). Run again once the bank's had ended, it passed.

Open
----

The capacitance correlation misses at both levels (``signoff/pending``), as
at every other level. The release run rebuilt both levels from a clean clone
with the same DEFs (``runs/release.rst``).

The flat figures in this record were taken with the way macros at the
general 5% derate, which release 1.7 corrected (``runs/clear_drain.rst``).
