Bank capacitance after global route
===================================

The requirements, section Technology set-up, item (a), ask that the
capacitance estimated after global route lie within 10% of OpenRCX extraction
on 90% of the nets longer than 20 um. It is measured by
``make -f scripts/checks.mk checks-capacitance-kpd_bank``, which compares
``6_grt_ss.spef`` with the extracted ``final.spef`` and takes net lengths from
the routed DEF. The routed bank of the route record gave::

    FIGURE kpd_bank capacitance_within_pct 51.36
    FIGURE kpd_bank capacitance_median_error_pct 7.83
    MISS  kpd_bank: 51.4% of 1949 nets over 20 um within 10%, limit 90%

Attempts 1 and 2 were full rebuilds of the bank from floorplan to the final
database at ff45f00, at queue depth 14, followed by the capacitance and
stage-margin checks. Attempt 3 started from the clock-tree database of the
route record (984a8f0) and ran global route, detailed route, the ECO and the
final stage with the stage scripts of 594268c, each run in a folder of its
own. On that database the set-up's values and attempt 1 gave their recorded
figures again to the last digit.

Cause
-----

The estimate is the global route's length on each layer times the set-up's
capacitance for that layer, which is the kit's ``setRC.tcl`` value fitted on
other designs. Vias add resistance only. On the 1,949 nets the estimate lies
within 1% of that product at the median, so pin stubs add little.

The nets were split by class, and per layer the global route was set against
the detailed route of the same nets:

============ ===== ============ ============== ============ ==============
Nets         Count Within 10%   Median error   Length,      Extracted
                   (%)          (%)            global over  fF/um
                                               detailed
============ ===== ============ ============== ============ ==============
signal       1552  61.7         +4.3           1.044        0.181
clock        397   11.1         +22.5          1.087        0.151
============ ===== ============ ============== ============ ==============

Estimated capacitance per um of global route was 0.179 fF on signal nets and
0.169 fF on clock nets. Three effects were found:

- The global route is longer than the detailed route by 4.4% at the median
  on signal nets. Most of the excess lies on M2 (13,954 um against 8,069 um
  routed), while M5 carries less (11,810 um against 15,371 um).
- Clock nets, nearly all of them leaf nets behind the gates, have 17% less
  capacitance per um than signal nets after extraction. Coupling is 8.7% of
  their capacitance against 30% on signal nets, because the tree's wires have
  fewer neighbours. A single value per layer prices both classes alike.
- On one layer the capacitance of a wire depends mostly on its neighbours.
  Two nets of similar length, both mainly on M6, show this:

  ================================ ======= ========= ==========
  Net                              Length  Extracted Coupling
                                   (um)    (fF)      (fF)
  ================================ ======= ========= ==========
  ``u_lookup._1584_``              26.5    6.59      4.24
  ``u_lookup.u_read_stage._1211_`` 22.3    2.73      0.38
  ================================ ======= ========= ==========

The last effect bounds every estimate with one value per layer. With the
detailed route's own lengths and per-layer values fitted to this layout by
least squares, only 57% of the signal nets come within 10%. No set of
per-layer values can therefore reach 90%. A scale on the set-up's values
alone would reach at most 56% of all nets (at 0.95).

Attempt 1: estimates from the extraction rules
----------------------------------------------

The global-route stage has the router foretell the extraction from the kit's
``rcx_patterns.rules``, with each wire's neighbours taken from the global
route's use of the tracks around it. The router's own command sits in a hook
under ``tools/``, sourced after the stage's last ``set_wire_rc``. The
placement and clock-tree stages keep the set-up's values.

Clock nets came to 90.2% within 10% (398 nets, median +0.1%) and signal nets
to 65.1% (1,538 nets, median -2.9%). The first timing after global route
gave +47.9 ps, where the per-layer values had given +5.3 ps, so repair did
less work there and the routed layout came out about 10 ps slower. The stage
margins and the correlation with sign-off hold, the latter with 1.3 ps to
spare::

    PASS  kpd_bank: global route WNS 92.0 ps against a margin of 35 ps
    PASS  kpd_bank: sign-off WNS 115.7 ps against a margin of 0 ps
    PASS  kpd_bank: global-route WNS 92.0 ps against sign-off 115.7 ps, limit 25 ps

The largest remaining errors are lone wires that the estimate still prices
as crowded, such as ``u_lookup._1954_`` (13.95 fF estimated, 8.12 fF
extracted). The change was not adopted then. It raises (a) by 19 points but
leaves (a) missed, costs 13 ps of sign-off slack and leaves only 1.3 ps of
the 25 ps allowance of (b), and the bank had already passed sign-off with
the per-layer values. Attempt 3 keeps this estimate.

Attempt 2: per-layer values from the rules at the layers' track use
--------------------------------------------------------------------

Each layer's capacitance was worked out from the OVER and UNDER tables of the
rules at the layer's minimum width and pitch. The next track on each side is
taken as occupied with the probability of that layer's use in the global
route (M2 13.9%, M3 24.1%, M4 29.0%, M5 15.7%, M6 23.5%), and the planes above
and below as present at their own use. This gave 0.135, 0.133, 0.156, 0.133
and 0.150 fF/um for M2 to M6, set with ``set_layer_rc`` at the global-route
stage only. The estimate fell to 11.9% low at the median. A wire sees more
neighbours than its layer's mean use, because wires bunch in the channels
beside the macros and over the rows. The values were not kept.

Attempt 3: the global route's layers set against detailed routing's
--------------------------------------------------------------------

The estimate of attempt 1 was kept, and the global router's capacity was cut
layer by layer (``set_global_routing_layer_adjustment``) to bring its length
on each layer to that of detailed routing. Each setting was judged first on
the stage's first global route against the routed layer lengths, and the
promising ones were then taken to the final database. Detailed routing kept
its own use of each layer whatever the guides gave it: over ten routed
settings it laid 7,789 to 8,534 um on M2, 15,426 to 16,096 um on M3 and 15,371
to 15,966 um on M5 of the long nets. Lengths of the long nets, global route
over detailed route, in um:

================================ =============== =============== =============== =============== ===============
Global route                     M2              M3              M4              M5              M6
================================ =============== =============== =============== =============== ===============
set-up's values                  13,954 / 8,069  19,191 / 15,426 23,581 / 24,049 11,810 / 15,371 19,634 / 20,159
extraction rules                 14,205 / 8,461  19,819 / 15,751 23,841 / 23,604 11,815 / 15,553 19,273 / 20,241
rules, M2 cut by 0.8             9,925 / 8,151   19,980 / 15,896 25,980 / 23,907 12,489 / 15,966 21,482 / 20,474
rules, M2 by 0.9 and M3 by 0.6   8,658 / 7,947   16,116 / 15,555 26,178 / 23,774 15,860 / 15,961 22,675 / 20,689
================================ =============== =============== =============== =============== ===============

M2 and M3 at 0.9 and 0.6 put every layer within 10% of the routed length,
and the global route stays 6% to 7% longer in total, as it is in every
run. With the layers matched, 69.3% of the nets came within 10%, a point
under the rules alone. The M2 cut alone gave 70.8% to 73.5% over shares from
0.6 to 0.95, with no clear trend:

========= ========== ======== ============ ============
M2 cut    Within 10% Median   WNS at       WNS routed
          (%)        error    global route (ps)
                     (%)      (ps)
========= ========== ======== ============ ============
none      70.2       -1.9     +92.0        +110.3
0.6       70.8       -1.7     +118.5       +133.2
0.7       71.4       -0.8     +133.3       +142.0
0.75      72.6       -1.2     +132.9       +142.7
0.8       73.5       -0.3     +111.1       +117.3
0.85      70.8       +0.7     +113.4       +117.8
0.9       72.0       +0.9     +127.1       +143.4
0.95      71.8       +0.5     +122.1       +141.8
========= ========== ======== ============ ============

The layer lengths were not the limit. On the signal nets of the adopted run
the global route's length lies within 10% of the routed length on 79.7% of
the nets, but the estimated capacitance per um of global route lies within
10% of the extracted capacitance per um of detailed route on only 54.2%. The
error of a net follows the second (correlation of the logarithms 0.76) far
more than the first (0.21). That is the neighbour effect of the cause above.
With the layers matched, the rules priced the signal wire about 5% higher
per um (median estimate per um over extraction per um 0.954, against 0.910
with the rules alone). On nets that lie mostly on one of M3 to M6 the
estimate per um rose by 4% to 8% and extraction by at most 4%, since the
matched route has more wire on M4 to M6, which the rules count as
neighbours and planes. The lower price of the unmatched route had offset
the 4.7% by which a signal net's global route is longer than its routed
length.

The M2 cut by 0.8 with the rules was adopted in ``flow/kpd_bank/grt.tcl``
(d11c629), whose stage, run again from the same database, wrote the trial's
DEF again.
The router's own command for the rules stays in
``tools/hooks/grt_estimate.tcl``, sourced after the stage's last
``set_wire_rc``. The stage margins and (b) hold::

    FIGURE kpd_bank capacitance_within_pct 73.49
    FIGURE kpd_bank capacitance_median_error_pct -0.34
    MISS  kpd_bank: 73.5% of 1954 nets over 20 um within 10%, limit 90%
    PASS  kpd_bank: global route WNS 111.1 ps against a margin of 35 ps
    PASS  kpd_bank: sign-off WNS 132.1 ps against a margin of 0 ps
    PASS  kpd_bank: global-route WNS 111.1 ps against sign-off 132.1 ps, limit 25 ps

Signal nets came to 70.6% (1,558 nets, median -0.9%) and clock nets to
84.8% (396 nets, median +1.2%). The clock nets lose five points against the
rules alone, and the signal nets gain five.

Worst nets
----------

With the set-up's values the worst nets were wires that the global route
laid up to twice as long as detailed routing did, and sparse wires of about
the right length, such as ``u_lookup._2034_`` on M6 at 0.13 fF/um
extracted:

==================================== ====== ========= ========== =========== ===========
Net                                  Error  Estimated Extracted  Global      Routed
                                     (%)    (fF)      (fF)       route (um)  (um)
==================================== ====== ========= ========== =========== ===========
``net394``                           +104.5 8.40      4.11       40.9        20.7
``u_lookup._1727_``                  +86.9  13.76     7.36       58.3        50.0
``u_lookup._1730_``                  +65.6  7.07      4.27       41.7        22.5
``u_lookup._2034_``                  +64.7  5.60      3.40       27.2        25.4
``u_lookup.g_way[0].u_ram._001_``    +62.2  10.50     6.48       64.6        61.3
==================================== ====== ========= ========== =========== ===========

In the adopted run the worst four are detours of the global route, 1.5 to 4
times the routed length, which no price per um can follow. The worst,
``net89``, has 48 um on M5 in the global route where detailed routing laid
6 um:

==================================== ====== ========= ========== =========== ===========
Net                                  Error  Estimated Extracted  Global      Routed
                                     (%)    (fF)      (fF)       route (um)  (um)
==================================== ====== ========= ========== =========== ===========
``net89``                            +257.0 21.77     6.10       117.8       30.0
``u_lookup._1951_``                  +57.9  13.82     8.75       83.2        54.4
``u_lookup._0142_``                  +52.7  12.50     8.18       71.5        41.2
``u_lookup._1966_``                  +47.3  13.57     9.21       89.4        58.3
``u_lookup.u_read_stage._1226_``     +45.3  4.58      3.15       24.6        22.5
==================================== ====== ========= ========== =========== ===========

Global route against sign-off
-----------------------------

The worst path at global route was timed again on sign-off's extraction of
the same layout, first by the router's timer and then by sign-off's, and
compared stage by stage. With the set-up's values the worst path at global
route runs from ``u_queue.slot_valid[0]`` to ``u_queue.write_pointer[0]``
(the queue's write select, 17 gates), at +110.2 ps. On sign-off's
parasitics it has +129.1 ps:

=================================== ============
Part of the path                    Gain at
                                    sign-off (ps)
=================================== ============
data path, earlier arrival          +15.7
launch clock, earlier arrival       +21.0
capture clock, earlier arrival      -16.1
pessimism removal and setup time    -1.9
=================================== ============

The parts are summed from the report's rounded stage delays.

Every stage gains a little, because the estimate loads each gate with 4% to
22% more than extraction (``u_queue._09287_`` drives 6.1 fF against 5.0 fF
and loses 4.4 ps). The clock nets were estimated 22.5% high at the median,
and the launch branch is longer than the capture branch below their common
point. Sign-off's timer then gives the path 135.7 ps, since it times the
arc of ``u_queue._09306_`` (OA331x1) at 58.3 ps where the router's timer
gives 63.9 ps at the same slew and load. The worst path at sign-off is
therefore another one, the way macro's read into
``u_lookup.u_decision.data_out[27]`` at +129.0 ps, which global route had
put at +120.3 ps. Global route was 18.8 ps pessimistic on the worst slack
and about 25 ps on its own worst path.

With the rules alone (attempt 1) the worst path at global route runs from
``u_lookup.u_stash.g_slot[1].valid`` to the enable of the clock gate of
``g_slot[15]``, at +92.0 ps, and it is sign-off's worst as well, at +115.7
ps. The data path gains 23.0 ps, of which 10.8 ps lie on the gate's enable
net (9.57 fF estimated, 6.86 fF at sign-off) and 5.3 ps on the flop's output
net (10.17 fF against 9.12 fF). The global route laid both nets on M2 and M3
(16.3 um and 41.7 um) where detailed routing took them up to M5 (30.4 um and
24.9 um). M3 is the fuller layer in the global route (24% of its tracks used
against 16% of M5's), and the rules price each wire from that use. The clock
gate's setup time gains 3.7 ps from the sharper enable slew. The clock tree
was estimated light (the stash's gated clock net 13.82 fF against 16.24 fF),
which costs 3.1 ps across the two branches. Global route was 23.7 ps
pessimistic.

In the adopted run the worst path at global route is the queue's write
select again, at +111.1 ps. On sign-off's parasitics the router's timer
gives it +125.5 ps, 15.2 ps of that on the data path, and sign-off's timer
+132.1 ps, most of the 6.6 ps between the timers at the same OA331x1
arc. The path is
sign-off's worst, and global route was 21.0 ps pessimistic.

Results
-------

=================================== ========== ======== ======== ======== ======== ============
Run                                 Within 10% Median   WNS at   WNS      Sign-off Global route
                                    (%)        error    global   routed   WNS      less sign-off
                                               (%)      route    (ps)     (ps)     (ps)
                                                        (ps)
=================================== ========== ======== ======== ======== ======== ============
set-up's per-layer values           51.4       +7.8     +110.2   +120.4   +129.0   -18.8
1, extraction rules                 70.2       -1.9     +92.0    +110.3   +115.7   -23.7
2, rules at the layers' track use   37.9       -11.9    +99.1    +106.8   not run
3, rules, M2 and M3 matched         69.3       +1.7     +132.6   +136.5   +149.3   -16.7
3, rules, M2 cut by 0.8 (adopted)   73.5       -0.3     +111.1   +117.3   +132.1   -21.0
=================================== ========== ======== ======== ======== ======== ============

Routed WNS is the flow's own timing on its extraction. Placement (+173.4 ps)
and clock tree (+121.4 ps) are the same in every run. All runs ended with no
router violation. Against the cut capacity the adopted global route ends
3 tracks over on 3 gcell edges (47 with M2 and M3 matched), with no edge
short of real tracks. Hold at FF after the final stage lay between 11.0 and 12.1 ps in
attempt 3. Sign-off WNS comes from ``signoff run --only slack -j 4`` on each
run's DEF, which passed 36 of 36 items in each case.

Not checked
-----------

No whole sign-off run was made for any attempt, because (a) is still missed.
Attempt 2 had no sign-off run. The runs of attempt 3 started from the
database of RTL without the interior idle gates, so the adopted setting
must be measured again on the rebuilt bank. The differences between the M2
shares are of the size that any change of the route brings, and no share
was tried on more than this one layout.

On the gated RTL
----------------

The bank was rebuilt on the gated RTL with the adopted global-route stage,
and its whole sign-off run at 38acba2 passed. On that layout
``make -f scripts/checks.mk checks-capacitance-kpd_bank`` gave::

    FIGURE kpd_bank capacitance_within_pct 69.44
    FIGURE kpd_bank capacitance_median_error_pct -0.79
    MISS  kpd_bank: 69.4% of 1973 nets over 20 um within 10%, limit 90%

Clock nets came to 81.5% and signal nets to 66.6%
(``runs/tables/capacitance.rst``). The global route read +63.7 ps and
sign-off +71.6 ps, 7.9 ps apart, and every stage margin held. The share
stays pending with this figure, the adopted flow's, and the cause above.
