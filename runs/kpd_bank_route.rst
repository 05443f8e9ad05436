Bank clock tree, routing and finishing
======================================

The bank was taken from placement to GDS with ``make kpd_bank-final
kpd_bank-gds kpd_bank-views``. The netlist is the one at queue depth 14
(13,788 cells, 4,530 registers), so floorplan and placement were first run
again. The die grew to 124.344 x 60.750 um. Timing is at SS and FF in one
session for repair, with 30 ps of setup and 8 ps of hold uncertainty and 5%
OCV. The stage margins are those of the specification, section Stage
margins. The flow from floorplan to the GDS and the views takes about a
minute.

Clock tree
----------

The tree is built from the RTL's leaf gates, with a BUFx12 root, RVT buffers
and a skew bound of 20 ps. The way macros were taken off the clock before the
tree was built, as planned. The first trials hung them on a leaf net of the
register tree and gave them a tree offset from the registers' instead. The
skew report of the first trial read::

    418.1 source latency u_lookup.g_way[2].u_ram.u_macro/rclk ^
   -164.2 target latency u_lookup.u_stash.g_slot[10].u_gate.u_icg/CLK ^

The nearest leaf lay behind a stash clock gate, so the macros would have been
gated by it. With leaves behind gates left out, the nearest free leaf was up
to 48 um away and the macros came about 170 ps late. Each macro's two clock
pins load its buffer with 50 fF, so even a buffer of its own beside the pins
was 57 to 91 ps late when it was fed from the leaf's input net. The stage
now gives each macro a BUFx12 beside its pins and feeds it from the net up
the register tree whose arrival brings the macro nearest the registers'
mean. The four
macros then lie between -3.8 and +4.6 ps of the mean arrival.

Six inputs (``ctl_clear``, ``req_valid[3:0]``, ``rsp_credit``) drove logic
directly, which the electrical check of sign-off fails. The stage now puts a
buffer on every input that drives anything other than a buffer, and keeps
it. That is 542 inputs, most of which took hold buffers anyway.

Hold repair after the tree needs about 3,100 buffers, almost all on the
request inputs. Their minimum input delay is 0 against the mean arrival, and
the queue's registers that take them see the clock up to 20 ps after the
mean, with 5% OCV on both clock paths. The repair stopped at its default
limit of 20% of the cells, and it is now allowed 30%.

Detailed route
--------------

The first route ended with 359 violations, nearly all at the pins of the
fourth way macro. Its signal pins are 24 nm squares at the macro edge, with
the macro's M4 supply pins 48 nm inside. An M5 track crossed each pin of that
macro, and the router dropped vias onto the pins next to the supply pins.

The floorplan now widens the compare strip from 18.000 to 18.032 um, which
makes the pair pitch a whole number of M5 tracks, and moves the macro row so
that every macro's pins lie between two tracks. That left 68 violations at
the two inner macros, where wires came down through M5 just inside the pin
edge and ended on the supply pins::

    violation type: Short
        srcs: net:u_lookup._1570_ net:VSS
        bbox = (53.8320, 25.9680) - (53.8680, 25.9920) on Layer M4

M5 is now closed over the macros during global and detailed routing, and
the route ends with no violation.

Slew on the scan_en tree
------------------------

The third sign-off run failed the electrical check on one net of the
``scan_en`` tree::

    fail slew/func/SS: 13 pins over; worst rebuffer15/A 0.3617 ns (at most 0.32), rebuffer37/A 0.3616 ns (at most 0.32)

An INVx2 from placement drove twelve large inverters. ``scan_en`` is held
by case analysis in both modes, so the flow never timed that tree and its
repairs left it alone, while sign-off holds every net to the slew limit. The
clock-tree and ECO stages now lift the case analysis for one repair of slew
and load with a 20% margin. The ECO's repair resized the driver to INVx13,
and the electrical check passes.

Hold on extracted wires
-----------------------

The flow's extraction of the routed bank gave a fast-corner hold slack of
+8.5 ps, under the 10 ps that the estimate had met. The ECO stage
(``flow/kpd_bank/eco.tcl``) repairs hold on the extracted database, routes
the changed nets again and fills the rows. It added 368 hold buffers and ended
with +11.5 ps and no router violation. The timer reads extraction only from
SPEF, so the final and ECO stages write it and read it back. Before that fix
the final stage had reported placement estimates as routed timing.

Results
-------

Figures are at SS unless marked. Setup is against each stage's margin, and
hold is the worst of SS and FF.

=================== ========= ========= ========= ========= ========= =========
Figure              Placement Clock     Global    Detailed  ECO       Sign-off
                              tree      route     route
=================== ========= ========= ========= ========= ========= =========
margin (ps)         60        45        35        0         0         0
WNS (ps)            +173.4    +121.4    +110.2    +120.4    +120.4    +129.0
TNS (ps)            0         0         0         0         0         0
hold (ps)           -5.6      +9.5      +10.5     +8.5      +11.5     +10.0
overflow                                0
router violations                                 0         0         0
cells               14,906    18,963    19,479    19,479    19,850    19,850
cell area (um2)     2,838.2   3,207.9   3,260.7   3,260.7   3,289.5   3,289.5
utilization (%)     56.0      61.1      61.9      61.9      62.3      62.3
SLVT share (%)      7.3       5.5       5.1       5.1       5.0
=================== ========= ========= ========= ========= ========= =========

Placement hold is with ideal clocks. Detailed route and ECO figures come
from the flow's own extraction with the kit's rules, and the sign-off
column from the sign-off run below.

Estimated capacitance after global route lies within 10% of extraction on
51.4% of the 1,949 nets longer than 20 um, against the 90% that the
requirements ask for. The estimate is 7.8% high at the median. This figure
comes from the project's figures script on ``6_grt_ss.spef`` and
``final.spef``, and stands open in the pending list. A trial in which the
router's estimate followed the kit's extraction rules, in place of the
set-up's per-layer values, reached 70.2% with the median 1.9% low. It also
took the global-route WNS down to +92.0 ps against +110.4 ps extracted
after routing, which would spend most of the 25 ps allowed between global
route and sign-off, so it was not kept.

Runs
----

Each run kept the fixes of the runs above it. Hold is the worst of SS and FF
at the last stage that was timed, by the estimate up to global route and by
the flow's extraction after it.

=========================== =========== =========== ========== ============
Run                         Router      WNS at      Hold (ps)  Stage of
                            violations  global                 the hold
                                        route (ps)
=========================== =========== =========== ========== ============
macros on a gated leaf      not routed  not routed  +5.2       clock tree
macros on a free leaf       not routed  not routed  -2.1       clock tree
balanced macro buffers      359         +81.7       +10.0      global route
pair pitch on M5 tracks     645         +80.3       not timed
pins between tracks         68          not kept    not timed
M5 closed over macros       0           +124.1      +7.7       route
ECO on extracted wires      0           +124.1      +10.1      ECO
inputs buffered             0           +110.2      +11.6      ECO
scan_en slew repaired       0           +110.2      +11.5      ECO
=========================== =========== =========== ========== ============

Sign-off
--------

``signoff run signoff/kpd_bank.toml -j 4 --record`` on the final layout
ended with::

    SIGNOFF PASS kpd_bank: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

======================== ============ ======================================
Figure                   Sign-off     Limit
======================== ============ ======================================
setup slack, SS (ps)     +129.0       0
setup slack, FF (ps)     +407.2       0
hold slack, SS (ps)      +36.5        0
hold slack, FF (ps)      +10.0        0
port skew (ps)           27.7         30
clock skew (ps)          37.1
clock latency (ps)       301.4
clock slew (ps)          30.8         60
IR drop (%)              0.90         1.0 (the partition's share)
DRC violations           0            0 beyond the stock markers
router violations        0            0
power (mW)               36.5
======================== ============ ======================================

The global-route WNS of +110.2 ps lies 18.8 ps below the sign-off WNS of
+129.0 ps, within the 25 ps of the requirements. A second run on the same
layout without ``--record`` passed all 29 checks, the record included. The first two sign-off
runs failed only the electrical check, as described above, with setup
slacks of +144.1 and +129.0 ps.

Not checked
-----------

ASAP7's LEF has no antenna rules, so the antenna check passes by
construction. The way macros have no layout and stand as empty cells in the
GDS. Flat timing with the top and the IR drop of both levels together were
not run here.
