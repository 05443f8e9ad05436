Top clock tree, routing and finishing
=====================================

The top was taken from placement to GDS with ``make kpd_top-final
kpd_top-gds`` on the routed bank's views (queue depth 14, written from the
bank's final database). The stage scripts are ``flow/kpd_top/cts.tcl``,
``grt.tcl``, ``route.tcl`` and ``final.tcl``, and ``flow/kpd_top/top.mk``
counts the partition's views among each stage's inputs. Timing is at SS and
FF in one session for repair, with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The partitions are timed by their Liberty views and
the stack macros by a typical-only view, so every figure is an estimate in
that sense. Placement was run again on the same scripts and gave +127.1 ps
against the +127.6 ps of placement run 9.

Clock tree
----------

The stack macros and the partitions are taken off ``clk`` before the tree is
built, and the tree builder balances the band's 5,392 registers and clock
gates under a BUFx12 root with a skew bound of 20 ps. The root buffer is then
moved to the die centre, and a second BUFx12 is put in ahead of it there.
The partitions' clock buffers stand in the band just off each partition's
clock pin and take the clock from that centre buffer, one stage before the
band's tree. Each stack macro gets a buffer beside its pin edge, fed from the
net up the register tree that brings it nearest the band's mean arrival, as
in the bank.

The insertion delay of a partition is read from its SS view, as the mean of
the early and late clock tree paths of its ``clk`` pin at the pin's slew
(306.5 ps). Fed from the root buffer's own output, the partitions' registers
came 55 to 144 ps after the band's, since that insertion is nearly as long as
the band's tree below the root. A first trial then let the partitions' buffers
also take the port's own net, which runs from the north edge down the centre
channel. The buffers were tried one partition at a time, and each one that
moved onto that net slowed it, so the offsets depended on the order tried::

    u_bank3 from clk: pin at 142.7 ps, insertion 308.7 ps, -5.6 ps from the mean
    u_bank0 from clk: pin at 204.9 ps, insertion 310.8 ps, +58.7 ps from the mean
    u_bank0: registers -22.5 ps from the band's mean of 538.2 ps

All four ended on the port's net, and the band's mean arrival grew from
432.1 to 538.2 ps. The port's net is now no candidate, and all four buffers
hang on the centre net before any is moved::

    u_bank3: registers +14.5 ps from the band's mean of 457.0 ps
    u_bank2: registers +14.9 ps from the band's mean of 457.0 ps
    u_bank1: registers +14.7 ps from the band's mean of 457.0 ps
    u_bank0: registers +15.1 ps from the band's mean of 457.0 ps

The stage fails when a partition lies more than 30 ps from the mean. The
stack macros lie between +0.3 and +6.3 ps of it. No gate stands between the
port and the leaves, whose gates are the RTL's own.

Hold repair after the tree put in 2,692 buffers, nearly all on the token
inputs of the lane buffers (worst -46.3 ps at
``g_lane[0].u_lane.u_input.spare_data[87]``). Their minimum input delay is 0
against a mean arrival of 457 ps, and 5% OCV on that latency leaves the
registers about 46 ps short. Every input that drives logic also gets a
buffer at its pin (384 inputs).

After the tree the constraints count from the mean arrival, and the timer
then lists the 140 unread token bits (``tok*_tdata[122:88]``, ports without
loads) as unconstrained endpoints. The top's constraint check leaves out
inputs without loads and still stops on any other finding.

Global and detailed route
-------------------------

Global routing to M7 ends with no overflow. The first routes were short of
tracks on 4,746 gcell edges, and the extra iterations cleared them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              471570        160747           34.09%             0 /  0 /  0
    M6              332771        101752           30.58%             0 /  0 /  0
    M7             1150807         50653            4.40%             0 /  0 /  0
    Total          3497291        559027           15.98%             0 /  0 /  0

The router put its tightest place beside the stack macros of lanes 2 and 3
(x 82 um, y 74 um), at 121% of what detailed routing can fill, with 1.6% of
the die above 100%. Hold repair
on the global routes added 1,660 buffers. Detailed routing took 34 s on four
threads and ends with no violation, before and after fill. ASAP7's LEF has no
antenna rules, so the antenna check finds nothing by construction.

The GDS merge streams the top's DEF with the kit's cells and copies the
bank's own GDS into the ``kpd_bank`` cell, using the kit's cells already in
the top for the bank's instances. The copied cell has the same bounding box
and the same shapes on every layer as the bank's GDS.

Results
-------

Figures are at SS unless marked. Setup is against each stage's margin, and
hold is the worst of SS and FF.

=================== ========= ========= ========= ========= =========
Figure              Placement Clock     Global    Detailed  Sign-off
                              tree      route     route
=================== ========= ========= ========= ========= =========
margin (ps)         60        45        35        0         0
WNS (ps)            +127.1    +74.6     +61.2     +75.6     +81.2
TNS (ps)            0         0         0         0         0
hold (ps)           -1.9      +7.1      +11.8     +9.4      +8.3
overflow                                0
router violations                                 0
cells               22,224    25,633    27,293    27,293
cell area (um2)     3,728.4   3,971.7   4,121.1   4,121.1
band utilization    38.9      41.2      42.6      42.6
(%)
SLVT share (%)      3.0       2.6       2.4       2.4
=================== ========= ========= ========= ========= =========

Placement hold is with ideal clocks. Detailed route figures come from the
flow's own extraction, and sign-off's from its own (``--only timing``). The
global-route WNS of +61.2 ps lies 20.0 ps from sign-off's +81.2 ps, within
the 25 ps of the correlation target. The worst setup path at every stage
after the tree is ``col1_tready`` into an output buffer's clock gate enable,
on the 500 ps input budget, and the worst internal one runs from a lane's
hash into the admission's credit check (+77.6 ps routed).

Runs
----

=========================== =========== =========== ========== ============
Run                         Partition   WNS at      Hold (ps)  Stage of
                            offsets     global                 the hold
                            (ps)        route (ps)
=========================== =========== =========== ========== ============
fed from the root's output  +55 to +144 not routed  not timed  clock tree
port net as a candidate     -26 to -14  not routed  not timed  clock tree
centre net only             +15         +61.2       +8.3       sign-off
=========================== =========== =========== ========== ============

Not checked
-----------

The stack macros have no layout and stand as empty cells in the GDS. Flat
timing across the hierarchy, the capacitance correlation and the drop of both
levels together were not run here.
