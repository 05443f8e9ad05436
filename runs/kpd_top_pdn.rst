Top power grid
==============

The top's grid has M1 and M2 rails, M5 straps and M6 straps in the band, M8
straps over every M6 strap of the band and of the four partitions, and M9
straps in VDD and VSS pairs over the whole die. Stacked vias join M6 to M9
wherever an M9 strap crosses an M6 strap of its net, and M7 carries only the
landings of those stacks. The runs below were made with ``flow/kpd_top/pdn.tcl``
on the floorplan of the same commit.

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

Not checked
-----------

The first run used a partition view made by hand at the plan's first cut and
the second an abstract of an earlier bank placement, so only the last two,
on the bank's own views, stand for the design. No drop analysis with the
workload's activity and no DRC of the upper vias were run. The cut pitch of
0.114 um on V6 to V8 follows the kit's notes on the sign-off deck and has not
been through it yet.
