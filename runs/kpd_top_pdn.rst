Top power grid
==============

The top's grid has M1 and M2 rails, M5 straps and M6 straps in the band, M8
straps of 1.7 um over every M6 strap of the band and of the four partitions,
and M9 straps of 1.5 um in VDD and VSS pairs every 5 um over the whole die.
Stacked vias join M6 to M8 wherever an M9 strap crosses an M6 strap of its net
and on every stack column of a partition, V8 arrays join M8 to M9 at every
crossing of a net's straps, and M7 carries only the landings of the stacks.
The runs below were made with ``flow/kpd_top/pdn.tcl`` on the floorplan of the
same commit.

M8 over stacked M6
------------------

The first grid had M8 as a stripe of the core grid and the M6 to M9 stacks as
one of its connections. pdngen stopped on the band, where the M6 straps are
whole::

    [WARNING PDN-0178] Remaining channel (2.0520, 65.5920) - (264.0600, 117.1800) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Without the M8 stripe the same connection built cleanly, so the M8 straps over
the M6 straps are what pdngen cannot stack through. Joining M6 to M8 directly
was tried next and made a via array under the whole length of every strap
(``via6_7_266112_288``), which would take M7 from the signal routing over the
whole die. The grid now stacks M6 to M9 by pdngen and draws the M8 straps
afterwards, one over each M6 strap and across the die, so each lands on the M8
layer of the stacks beneath it.

Stack macro halos
-----------------

With the stack macros at their first places, 47 vias from M2 to M5 could not be
made where a core M5 strap ended on a macro halo, one strap width inside it::

    violation type: Obstructed - top - M2 -> M5
        bbox = (31.9920, 68.0310) - (32.0760, 68.0490)

The floorplan now moves each stack macro by sites, and by M4 tracks upright,
until the edges of its halo lie at least 0.2 um clear of the band's M5 and M6
straps, and the macros get M5 straps of their own at 1.8 um across their M4
supply pins.

Stack columns
-------------

The partition expects the top's stacks in columns every 20 um, symmetric about
its middle. M9 pairs at 10 um meet the columns of an R0 copy and of the MY copy
beside it only when the two stand a whole number of 10 um apart, so the centre
channel is derived from the partition's width. A pattern of M9 straps of the
partitions' own was tried instead, which left the core's M9 straps over the
partitions as well, and a VSS strap at 12.008 um overlapped a VDD strap at
12.416 um in the MY copy. That pattern was dropped.

Results
-------

========================= ============ ============ ============ ============
Figure                    first grid   M8 drawn     depth 12     depth 14
========================= ============ ============ ============ ============
partition width (um)      125.064      119.736      122.232      124.344
pdngen                    PDN-0179     built        built        built
vias not made             not built    47           0            0
stacks M6 to M9           none         not counted  1,495        1,559
M8 straps (VDD/VSS)       none         30/30        31/30        31/31
check_power_grid          not run      not run      connected    connected
centre channel (um)       11.832       10.248       7.752        5.640
========================= ============ ============ ============ ============

The last two columns are the grids of placement runs 3 and 8. With the
partition of depth 14 no gap of 6 to 12 um fell on the 10 um pair grid, so
the least gap is now taken from the 85 north pins on M3, M5 and M7 (4.65 um).

The final runs are fed for the drop analysis at 15 points a rail, one every
50 um each way, with VSS half a pitch from VDD. The points are written to
``build/kpd_top/power_sources.toml``. The landing points of the stacks in each
partition's own frame are written to ``build/kpd_top/partition_stacks.txt``:
every column of every copy has a VDD and a VSS strap within 1.3 um.

Drop estimate
-------------

The shared drop estimate was run on placed databases at TT with the default
switching activity, the stack macros at 1.5 mW each and every partition at
36 mW (its own estimate of 24 mW of cells and 12 mW of ways), fed at the 15
points a rail. The rows up to the 16 um pads are on the partition of depth
12 (placement runs 1 to 3), where the top's cells drew 34.5 mW in
``report_power``, and the last six on runs 8 and 9, where they drew 28.5 mW
and 32.4 mW. The
first feed map started each rail's array at 25 um and 50 um from the die's
corner, the final one is centred on the die. Every row but the first has the
band's M5 pairs at 2.7 um.

=========================================================== ======== ========
Case                                                        VDD (%)  VSS (%)
=========================================================== ======== ========
top cells alone, M5 pairs at 5.4 um, first feed map         2.07     2.01
top cells alone, M5 pairs at 2.7 um, first feed map         1.39     1.72
top cells alone, M5 pairs at 2.7 um, centred feed map       1.40     1.54
with partitions, first feed map, worst band cell            2.16     3.22
with partitions, centred feed map, worst band cell          2.41     2.66
with partitions, centred feed map, partition node           4.04     4.94
with partitions, 16 um pads, first feed map, band cell      1.28     2.01
run 8, top cells alone                                      2.21     1.52
run 8, with partitions, worst band cell                     2.85     2.46
run 8, with partitions, partition node                      3.96     3.73
run 9, top cells alone                                      1.60     1.70
run 9, with partitions, worst band cell                     2.30     2.67
run 9, with partitions, partition node                      3.99     3.75
=========================================================== ======== ========

The band's worst points were rail ends beside the stack macros, as in the
partition, and halving the M5 pitch moved them most. The centred map puts a
VSS point within 25 um of the lanes at the west end. With the partitions'
current the mesh carries about 185 mW from 15 points a rail, some 4 W/mm2,
and the top's share of 1.5% is not met. Fed instead over the M9 straps under
a 16 um pad at each point, the worst band cell of the first feed map
improved by about two fifths. The partition node is where the estimate hangs each partition's power, at its
middle, so those rows overstate the drop at the partition's straps. In run 8
the worst VDD cells lay in one row at y 88.83 um beside lane 2's macro, whose
halo ended 22 nm below the row's rail, so the band's M5 straps stopped short
of it over 10 um. Run 9 keeps the halo edges at least 59 nm from a rail.

Drop of the routed top
----------------------

The third sign-off run of the top (Top sign-off, Third run) read 4.35% on
VDD and 5.17% on VSS against 1.5%, at 182.1 mW. Its analysis was repeated on
the same routed layout with OpenROAD's ``analyze_power_grid``, the sign-off
run's power of each instance, the sheet and cut resistances that sign-off uses
(0.401 ohm a square on M7 to M9) and the 44 bump points, which gave the same
4.35% and 5.17%. The solver's resistor network was then solved again with the
same sinks to give the voltage of every node, which reproduced the worst VSS
drop of 36.2 mV at ``u_bank0`` and splits it along its path as follows.

================================================================ ==========
Part of the path to ``u_bank0`` on VSS                           Drop (mV)
================================================================ ==========
M9 and M8 from the bump at (80.486, 111.13) to the stack          25.7
V8, six cuts                                                      0.3
V7, six cuts (1.37 ohm)                                           3.6
V6, six bars                                                      0.5
M6 from the stack to the partition's middle, 1.27 um              6.1
================================================================ ==========

The drop analysis hangs each partition's current at the partition's middle on
every one of its M6 straps, and the nearest stack stood 1.27 um away. On the
M9 strap of the bump the drop reached 7.6 mV within 3.7 um of the bump and
11.2 mV within 6 um: the bump's 13 mA leave through one 1.5 um strap
(0.27 ohm/um), which reaches the M8 straps below only through six V8 cuts at
each crossing. With M8 and M9 taken as ideal the worst drops fell to 11.8 mV
and 12.5 mV, and with V6 to V8 ideal to 24.2 mV and 28.1 mV.

M8 and M9 are already close to what the deck allows. Long edges on both
layers need 1 um of spacing and a strap is at most 2 um wide, so no pattern
covers more than two thirds of either layer. The 1.5 um pairs every 5 um
cover 60% of M9, and their pitch is held by the partitions' stack columns
every 10 um. The M8 straps over the M6 straps, 2.7 um apart, were 1.6 um wide
(59%).

The grid now changes the vias and M8 and keeps the bump array and the M9
pairs:

- Every stack with two V6 bars has a V7 array of 4 by 8 cuts at 78 nm
  across its M7 pad, where pdngen gave six cuts.
- Every crossing of a net's M8 and M9 straps, with or without a stack below,
  has three blocks of 4 by 4 V8 cuts at 114 nm down the middle of the M9
  strap (48 cuts), where the stacks had six.
- The M8 straps are 1.7 um wide and 1 um apart.
- A stack from M6 to M8 of each net stands on every stack column of every
  partition (924 stacks). That puts one at the middle of each partition and
  makes every feed point of the partition's own run a landing.
- The stack macros' own M5 straps are 0.216 um wide instead of 0.12 um.

pdngen's own arrays over the whole crossing (V8 of 14 by 13 cuts, V7 of 21
by 8 in a pad as tall as the M8 strap) read lower, 3.65% on both rails. The
solver then splits every M9 strap into unjoined pieces beside such arrays
(1,989 breaks along the VDD straps, against none with the blocks of 4 by 4),
so that figure does not stand for the layout and the blocks are used instead.

Each grid below was built by a variant of the stage script on a copy of the
floorplan in ``build/ir3`` and put into the routed layout of the third run in
place of its grid. The drop at 182 mW is the sign-off power of that run. The
gated column uses the power that the macro clocks gated by their enables will
leave (next section), and the requirements' column the estimate below. The
adopted grid is that of f772950. Its sign-off figure is from ``signoff run
--only ir`` on a private copy of ``signoff/kpd_top.toml`` that points at the
spliced layout (``build/ir3/so_ir_1``). The rest are from the same solver
run by hand.

================================================== ============= ============= =============
Grid                                               182 mW (%)    99 mW (%)     72 mW (%)
                                                   VDD / VSS     VDD / VSS     VDD / VSS
================================================== ============= ============= =============
grid of the third run                              4.35 / 5.17   2.24 / 2.80   1.61 / 2.01
V7 of 4 by 8 cuts                                  4.17 / 4.88   2.08 / 2.64
and V8 of 3 blocks at each stack                   3.61 / 4.22   1.77 / 2.28
and V8 at every crossing, partition column stacks  3.53 / 3.63   1.67 / 1.73
and M8 of 1.7 um                                   3.48 / 3.56   1.64 / 1.69
and stack macro M5 of 0.216 um (adopted)           3.13 / 3.06   1.50 / 1.55   1.12 / 1.11
adopted, with M9 of the bump's net beside bumps    3.06 / 2.95   1.46 / 1.48
adopted, with the rails' bump columns swapped      3.34 / 2.70   1.61 / 1.35
================================================== ============= ============= =============

The column stacks gave the same drops with one column at each partition's
middle as with all of them. Giving the bump's net both M9 straps beside each
bump over 24 um gained 0.04 and 0.07 points at 99 mW and cut the other net's
straps, and
swapping the rails' bump columns (VSS with six, VDD with five) only moved the
worst point to VDD, so neither was kept. Feeding the third run's grid at the
nearest M8 crossing instead of the bump rows moved the drop from 4.35% and
5.17% to 4.25% and 4.99% and would have broken the 50 um pitch. At the adopted
grid the worst VSS point at 99 mW, at ``u_bank0``, has 9.95 mV of its
10.85 mV in M9 and M8, so the spreading from the 50 um bumps is now the limit.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

The macros' Liberty charges 1.345 pJ on each edge of both clocks, so every
macro counts 5.38 mW of clock power at 1 GHz in the third run. With each clock
gated by its enable, a macro counts 2.69 pJ for every cycle in which that
enable is high. The enable duties of the workload in the third run's activity
are 0.405 for the read of every way, 0.103, 0.051, 0.039 and 0.036 for the
writes of ways 0 to 3, and about 0.30 and 0.15 for the read and write of a
stack macro.

======================= ================= ================= ===============
Instance                third run (mW)    gated (mW)        requirements (mW)
======================= ================= ================= ===============
each partition          36.55             20.0              14.49
each stack macro        7.02              2.85              1.5
top cells               7.82              7.82              7.82
total                   182.1             99.2              71.8
======================= ================= ================= ===============

A partition in the gated case is its 2.49 mW of cells, 4.98 mW of way clocks,
0.52 mW of way leakage and the 12 mW that sign-off adds for its ways. The
duties are averages over the whole workload, which is what sign-off's power
measures. In the steady part of the run (about 0.6 lookups a cycle a bank,
every activity 1.48 times the average) the top draws 119.7 mW, and the drop is
1.86% and 1.85% on the adopted grid against 2.67% and 3.34% on the third run's.

Estimate at the requirements' power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop analysis adds ``power.macro_mw`` (3 mW a 128x64 and 1.5 mW a
32x46 macro) to each macro's Liberty power at the workload, in the bank's
run as in the top's, and the top counts each partition with its own run's
36.55 mW. ``scripts/ir_estimate.py`` runs the same solver with every macro at
exactly the requirements' power and the cells at their sign-off power
(``make -f scripts/checks.mk checks-ir-estimate``). With the sign-off power
put back in, it gives the sign-off figures of both levels (4.35% and 5.17% at
the top, 0.88% and 0.90% in the bank), so the two differ only by the power.
The make target ran on the built layouts (``build/checks/ir_estimate``), and
the script ran by hand on the layout with the adopted grid put in.

=================================== ============ ============ ============
Level                               VDD (%)      VSS (%)      Limit (%)
=================================== ============ ============ ============
partition, its own run's layout     0.50         0.32         1.0
top, grid of the third run          1.61         2.01         1.5
top, adopted grid                   1.12         1.11         1.5
sum with the adopted grid           1.63         1.43         2.5
=================================== ============ ============ ============

The partition's run of its own layout is unchanged by the top's grid. With the
gated clocks the partition reads 0.51% and 0.46%, so the levels sum to about
2.0% on each rail. At the sign-off power of the third run they sum to 4.01%
and 3.96% with the adopted grid.

Routing
~~~~~~~

The top's global route was run again on the clock-tree database of the third
run with each grid in place, as in the stage, with M5 closed over the macros.

==================================== =============== =============== ===============
Figure                               third run grid  centre columns  adopted
==================================== =============== =============== ===============
M7 tracks (global-route capacity)    1,160,492       1,155,164       1,138,164
M7 use                               4.45%           4.40%           4.46%
extra iterations to no overflow      3               2               2
overflow at the end                  0               0               0
tightest area                        121%            121%            121%
==================================== =============== =============== ===============

The tightest area, at (82.1, 74.1) um beside the lane 3 stack macro, is on
the lower layers and is the same in all three.

Not checked
-----------

The first run used a partition view made by hand at the plan's first cut and
the second an abstract of an earlier bank placement, so only the last two,
on the bank's own views, stand for the design. The rows of the drop estimate
on placed databases were made with the default switching activity.

The adopted grid has not been through a routed build, detailed routing or a
whole sign-off: its figures are from the third run's routed layout with the
new grid put in, where the signal wires were routed around the old one. Its
V7 and V8 arrays went through only the kit's KLayout deck, on two clipped
windows (55 to 75 by 60 to 150 um, and 0.5 to 20 by 1 to 120 um) of a GDS
merged from that layout. No class of marker appeared that the third run's
layout did not already have, but V7.M8.AUX.2 (a V7 as wide as its M8)
rose from 744 to 4,992 and from 852 to 4,974 markers. The third run's layout
passed sign-off's deck with that class, so sign-off's deck is taken not to
check it. The gated column rests on enable duties from the activity of the
ungated netlist, not on a gated netlist.

Routed build on the gated RTL
-----------------------------

The top was rebuilt from the grid stage with the adopted grid and the gated
RTL, routed and signed off at d8382f4. The whole run's drop check read::

    OPEN  ir           0 of 2 items passed, 502 s
            fail drop/VDD: 1.5094 % (at most 1.5), 10.6 mV at g_lane[2].u_lane.u_stack.u_macro (59.738, 78.36)
            fail drop/VSS: 1.559 % (at most 1.5), 10.9 mV at u_bank0 (64.218, 139.725)

at 99.6 mW over the die, with each partition at its own run's 20.06 mW, of
which 17.61 mW are its four way macros at their Liberty power plus 3 mW each.
The gated projection above (1.50% and 1.55%) came within 0.01 points. DRC
passed on the routed GDS with the new V7 and V8 arrays, and the bank's own
run at 38acba2 read 0.45% and 0.46%, so the levels sum to 1.96% and 2.02%
against 2.5% (``make -f scripts/checks.mk checks-ir``).

The project's estimate on the same layouts with every macro at exactly the
requirements' power (``make -f scripts/checks.mk checks-ir-estimate``) gave:

========= ============== ============== ==============
Rail      Bank (%)       Top (%)        Sum (%)
========= ============== ============== ==============
VDD       0.31           0.95           1.26
VSS       0.32           1.11           1.43
========= ============== ============== ==============

The top misses its share in sign-off only by the power that the analysis
adds on top of each macro's Liberty figure, so the item is listed as a fault
of the analysis, with these estimates beside it.
