Top capacitance after global route
==================================

The requirements, section Technology set-up, item (a), ask the same of the
top as of the partition: the capacitance estimated after global route must
lie within 10% of OpenRCX extraction on 90% of the nets longer than 20 um.
It is measured by ``make -f scripts/checks.mk checks-capacitance-kpd_top``,
which compares ``6_grt_ss.spef`` with the extracted ``final.spef`` over the
nets of the routed DEF. The routed top of the route record (f56afd7), whose
global route priced each layer at the set-up's value, gave::

    FIGURE kpd_top capacitance_within_pct 52.84
    FIGURE kpd_top capacitance_median_error_pct 3.78
    MISS  kpd_top: 52.8% of 5924 nets over 20 um within 10%, limit 90%

Every run below started from the top's clock-tree database of that record
and ran global route, detailed route and the final stage in a folder of its
own, with the stage scripts of 594268c and the bank's views of the bank's
route record. Each was followed by the capacitance and stage-margin checks.

Cause
-----

The effects are those of the bank's record, "Bank capacitance after global
route". Signal nets came to 53.6% (5,641 nets, median +3.3%) and clock nets
to 37.8% (283 nets, median +11.9%). Unlike the bank's, the top's signal nets
are laid by the global route nearly at their routed length: the two lie
within 10% of each other on 93.8% of them. Their error follows the
capacitance per um, which lies within 10% of extraction on 52.2% of them,
because a wire's coupling depends on the neighbours that detailed routing
gives it. The global route puts too much wire on M2 and M3 and too little
on M5 and M6. Lengths of the long nets, global route over detailed route,
in um:

================================ =============== =============== =============== =============== =============== ===============
Global route                     M2              M3              M4              M5              M6              M7
================================ =============== =============== =============== =============== =============== ===============
set-up's values                  49,292 / 31,053 33,432 / 21,716 70,342 / 67,511 20,935 / 32,438 49,921 / 65,662 27,526 / 29,283
extraction rules                 49,717 / 31,892 34,100 / 21,971 70,459 / 67,477 20,763 / 32,340 49,833 / 65,239 27,404 / 29,290
rules, M2 cut by 0.5             43,917 / 31,384 34,868 / 21,877 73,878 / 67,693 21,658 / 32,867 52,104 / 65,514 28,195 / 30,237
rules, four layers cut           31,979 / 30,513 25,583 / 23,779 71,556 / 69,868 34,425 / 35,003 67,383 / 64,971 34,354 / 33,128
================================ =============== =============== =============== =============== =============== ===============

Detailed routing laid 28,906 to 31,892 um on M2 and 32,333 to 35,003 um on M5
in every run, whatever the global route did.

Attempt 1: estimates from the extraction rules
----------------------------------------------

The bank's attempt 1 was run on the top: the global-route stage has the
router foretell the extraction from the kit's ``rcx_patterns.rules``
(``tools/hooks/grt_estimate.tcl``). Clock nets came to 81.3% (283 nets,
median -2.5%) and signal nets to 57.4% (5,660 nets, median +1.2%), 58.6% in
all. The first timing after global route fell from +62.4 ps to +51.9 ps,
and the routed layout came out 5.1 ps slower at sign-off. The stage margins
and (b) hold, the latter with 3.1 ps to spare.

Attempt 3: the global route's layers set against detailed routing's
--------------------------------------------------------------------

With the rules kept, the global router's capacity was cut layer by layer
(``set_global_routing_layer_adjustment``) until its length on each layer
came near detailed routing's. Each setting was judged first on the stage's
first global route against the routed layer lengths. Cuts on M3 sent its
wire to M7 rather than to M5, so four layers had to be cut: M2 by 0.7, M3
by 0.75, M4 by 0.35 and M7 by 0.55. That route lies within 8% of the routed
length on every layer, and 50.3% of the nets came within 10%, with the
median at +6.2%. On nets that lie mostly on one layer, the median error rose
on every layer from M4 to M7:

======= ============== ===============
Layer   Rules alone    Four layers cut
        (%)            (%)
======= ============== ===============
M4      +2.9           +7.5
M5      +0.5           +8.1
M6      +1.2           +6.5
M7      +1.6           +7.1
======= ============== ===============

As in the bank, the matched route puts more wire on the upper layers, which
the rules count as neighbours and planes, while extraction there changed by
at most 4%. The M2 cut alone changed little up to 0.5 and lowered (a)
beyond it:

========= ========== ======== ============ ============
M2 cut    Within 10% Median   WNS at       WNS routed
          (%)        error    global route (ps)
                     (%)      (ps)
========= ========== ======== ============ ============
none      58.6       +1.0     +51.9        +63.0
0.3       58.7       +1.1     +52.2        +62.6
0.5       59.0       +1.2     +51.3        +63.5
0.7       57.2       +3.0     +53.2        +64.7
0.9       51.1       +6.6     +47.0        +61.8
========= ========== ======== ============ ============

The M2 cut by 0.5 with the rules was adopted in ``flow/kpd_top/grt.tcl``
(d11c629), whose stage, run again from the same database, wrote the trial's
DEF again.
It is 0.4 points above the rules alone, which is within the spread that any
change of the route brings. The stage margins and (b) hold::

    FIGURE kpd_top capacitance_within_pct 58.96
    FIGURE kpd_top capacitance_median_error_pct 1.15
    MISS  kpd_top: 59.0% of 5938 nets over 20 um within 10%, limit 90%
    PASS  kpd_top: global route WNS 51.3 ps against a margin of 35 ps
    PASS  kpd_top: sign-off WNS 72.5 ps against a margin of 0 ps
    PASS  kpd_top: global-route WNS 51.3 ps against sign-off 72.5 ps, limit 25 ps

Signal nets came to 57.9% (5,654 nets, median +1.4%) and clock nets to 79.6%
(284 nets, median -2.1%).

Worst nets
----------

Before and after, the worst nets are wires of about their routed length,
most of them between buffers that repair put in and mainly on M2 and M4.
The estimate prices them at 0.23 to 0.27 fF/um where extraction finds 0.13
to 0.16 fF/um.
With the set-up's values:

==================== ====== ========= ========== =========== ===========
Net                  Error  Estimated Extracted  Global      Routed
                     (%)    (fF)      (fF)       route (um)  (um)
==================== ====== ========= ========== =========== ===========
``net84434``         +103.7 11.63     5.71       48.4        44.6
``net84690``         +78.3  11.14     6.25       43.4        40.9
``_04331_``          +75.7  9.13      5.20       39.3        39.1
``net86408``         +74.6  8.60      4.92       31.8        30.0
``net85401``         +73.4  7.04      4.06       26.9        25.9
==================== ====== ========= ========== =========== ===========

In the adopted run, ``apb_pwdata[8]`` is a lone wire (coupling 9% of its
capacitance) that the global route laid on M7 and detailed routing on M3:

==================== ====== ========= ========== =========== ===========
Net                  Error  Estimated Extracted  Global      Routed
                     (%)    (fF)      (fF)       route (um)  (um)
==================== ====== ========= ========== =========== ===========
``net84387``         +73.9  11.65     6.69       49.9        46.5
``apb_pwdata[8]``    +73.9  9.64      5.55       66.4        65.5
``net84452``         +67.5  9.99      5.97       43.9        39.1
``net85305``         +64.7  9.89      6.00       41.3        38.8
``net85972``         +64.3  11.93     7.26       45.8        46.6
==================== ====== ========= ========== =========== ===========

Global route against sign-off
-----------------------------

In the adopted run the worst path is the same at global route (+51.3 ps)
and at sign-off (+72.5 ps). It runs from the input ``col0_tready``, whose
500 ps input delay counts from the clock's mean arrival, to the enable of
the clock gate ``g_output[0].u_output.u_spare_gate``. Stage by stage:

=================================== ============
Part of the path                    Gain at
                                    sign-off (ps)
=================================== ============
data path, earlier arrival          +12.2
mean clock arrival, earlier         +1.4
capture clock, later arrival        +7.5
clock gate setup time               +0.1
=================================== ============

On the data path, the port buffer ``col0_tready_port88914`` drives 9.5 fF
in the estimate and 7.1 fF at sign-off and gains 6.6 ps, and the next gate
4.7 ps. The capture clock gains 8.2 ps on the clock's input wire, which
runs from the north-edge pin to the die centre and is slower on sign-off's
extraction than in the estimate. With the set-up's values the route record
measured global route 16.5 ps under sign-off.

Results
-------

=================================== ========== ======== ======== ======== ======== ============
Run                                 Within 10% Median   WNS at   WNS      Sign-off Global route
                                    (%)        error    global   routed   WNS      less sign-off
                                               (%)      route    (ps)     (ps)     (ps)
                                                        (ps)
=================================== ========== ======== ======== ======== ======== ============
set-up's per-layer values           52.8       +3.8     +62.4    +69.0    +78.9    -16.5
1, extraction rules                 58.6       +1.0     +51.9    +63.0    +73.8    -21.9
3, rules, four layers cut           50.3       +6.2     +48.7    +62.8    +71.5    -22.8
3, rules, M2 cut by 0.5 (adopted)   59.0       +1.2     +51.3    +63.5    +72.5    -21.2
=================================== ========== ======== ======== ======== ======== ============

Routed WNS is the flow's own timing on its extraction. Placement (+121.0 ps)
and clock tree (+62.3 ps) are the same in every run. Hold at FF after
routing lay between 9.9 and 10.9 ps. All runs ended with no router
violation. Against the cut capacity the adopted global route ends 2 tracks
over on 2 gcell edges (2,748 with four layers cut), with no edge short of
real tracks. Sign-off WNS comes from ``signoff run --only slack -j 4`` on
each run's DEF, which passed 36 of 36 items in each case.

Not checked
-----------

No whole sign-off run was made, because (a) is still missed. The runs
started from the database of RTL without the interior idle gates, so the
adopted setting must be measured again on the rebuilt top. The adopted
global route leaves 3.8 ps of the 25 ps allowance of (b), which a rebuild
can spend. The M2 shares were tried on this one layout only.

On the gated RTL
----------------

The top was rebuilt on the gated RTL and the strengthened grid with the
adopted global-route stage, and its whole sign-off run at d8382f4 left only
the static drop open. On that layout
``make -f scripts/checks.mk checks-capacitance-kpd_top`` gave::

    FIGURE kpd_top capacitance_within_pct 61.40
    FIGURE kpd_top capacitance_median_error_pct 0.62
    MISS  kpd_top: 61.4% of 6098 nets over 20 um within 10%, limit 90%

Clock nets came to 81.9% and signal nets to 60.3%
(``runs/tables/capacitance.rst``). The global route read +46.4 ps and
sign-off +58.5 ps, 12.1 ps apart, so the rebuild spent none of the
allowance that the trial had feared. The share stays pending with this
figure and the cause above.
