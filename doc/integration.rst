Integration
===========

``kpd_top`` is delivered as a hard block. The ingest chip places eight of
them, one per ingest port, each between a tokenizer and its column writers.
The block takes four token streams on its west edge and gives four
sub-column streams on its east edge. Its APB port, clocks and resets sit on
its north edge and its scan ports on its south edge.

Figures in this chapter come from the last routed layouts and sign-off runs
of both levels, all of which end SIGNOFF PASS: the bank's at commit
``6b08b82`` and the counter-clear top's of release 1.7 for the 1.0 GHz
grade, and the grade bank's of release 1.5 and the ID top's of release 1.7
for the 1100 grade (section Speed grade 1100). The views described here were
written by ``make views`` and the levels' ``-views`` targets from those
databases. Both levels are rebuilt after each change of the RTL
or the flow, and figures marked as such below must then be read again from
the new reports. The tables in ``runs/tables`` are regenerated from the
reports by ``make -f scripts/checks.mk tables``.

Outline and pins
----------------

The die is 258.444 x 172.260 um (44,520 um2), a 1.5:1 rectangle with its
long side horizontal, and is frozen with the RTL. The block occupies every
metal layer up to M9: signals route on M1 to M7, and M8 and M9 carry the
supply. Chip-level wiring must therefore pass around the block. The
coordinates below are taken from the block's LEF, with the origin at the
lower left corner of the die.

=============== ===== ======= ============= =========================
Pins            Count Edge    Layers        Span along the edge (um)
=============== ===== ======= ============= =========================
``tok*``        520   west    M4, M6        y 68.51 to 108.35
``col*``        456   east    M4, M6        y 72.25 to 105.56
APB, clocks,    85    north   M3, M5, M7    x 127.41 to 131.02
resets
``scan_*``      25    south   M3, M5, M7    x 127.41 to 131.02
=============== ===== ======= ============= =========================

The pins of each group are spread over its span at every second track of
their layers. Pin positions follow from the floorplan stage and must be read
again from the LEF after a rebuild.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed databases,
each view in a session of its own, so that every corner's Liberty is timed
with that corner's libraries alone. The partition's views are written
first, because the top's are made with them.

======================= ==================================================
File                    Content
======================= ==================================================
``final.gds``           merged layout, with the bank's own GDS in each
                        partition cell and the macros as empty cells
``kpd_top.lef``         abstract: signal pins, ``VDD`` and ``VSS`` as
                        their M9 straps, and obstructions over the whole
                        die on M1 to M9
``kpd_top_ss.lib``,     timing model at SS, TT and FF, from the routed
``_tt.lib``,            layout with the flow's extraction, in mode
``_ff.lib``             ``func``
``kpd_top.v``           gate-level netlist, with the four partitions as
                        instances of ``kpd_bank``
``kpd_top.spef``        extracted parasitics of the top's own nets
``kpd_top.sdc``         the constraints of mode ``func`` as the timer read
                        them
======================= ==================================================

The GDS lies in ``build/kpd_top/`` and the other views in
``build/kpd_top/views/``. From release 1.2 the delivered top is the
counter-clear top, with the same file names in ``build/kpd_top_count_clear/``
and ``build/kpd_top_count_clear/views/``. Its outline, pins and pin order,
placement of the release 1.1 cells and supply mesh are those of release 1.1,
so a floorplan or grid made for release 1.1 takes it unchanged. The partition's views (``kpd_bank.lef``,
``kpd_bank_ss.lib`` to ``_ff.lib``, ``kpd_bank.v``, ``kpd_bank.spef``,
``kpd_bank.sdc``) lie in ``build/kpd_bank/views/`` and complete the netlist
and parasitics of the top. The corners are those of the ASAP7 libraries: SS
at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C.

The timing models are made without the input driving cells, since a model
would otherwise count the slow corner's driver into every arc of every
corner. Path exceptions with a ``-to`` or ``-through`` (the bounds between
``clk`` and ``pclk``) are not carried into the models, so a model can be
tighter than the block on such paths. The shift mode has no timing model.
Its constraints come from ``constraints/kpd_top.sdc`` with ``KPD_MODE`` set
to ``shift``.

Supply
------

The block has one supply (``VDD``) and one ground (``VSS``). The top's M9
straps are 1.5 um wide and stand in pairs every 5 um, ``VDD`` to the left of
``VSS`` with 1.0 um between them, and run the full height of the die. M8
straps of 1.7 um lie over every M6 strap, and every crossing of an M8 and an
M9 strap of one net is joined by three V8 arrays. Chip integration must feed
them at bump points on a 50 um pitch for
each rail, in four rows shared by both rails at y = 11.13, 61.13, 111.13 and
161.13 um. Along each row the ``VDD`` points lie at x = 2.986 um and every
50 um from there (6 points a row, 24 in all), and the ``VSS`` points at
x = 30.486 um and every 50 um from there (5 a row, 20 in all). Each point
sits on the M9 strap of its rail nearest the 50 um grid. The points are
listed in ``signoff/kpd_top.power.toml``, which the power-grid stage
writes, and must be read again from it after a change of the grid.

The drop analysis takes each point as an ideal source, so the drop of the
chip grid above the bumps comes on top of the block's. The static limit is
2.5% per rail for the block, shared as 0.8% inside a partition and 1.7% at
the top, because the drops of the levels add. The analysis draws the
workload's power at TT (99.6 mW): each partition at its own sustained
figure (20.06 mW), and each macro at its Liberty power plus the figure of
the limits, 3 mW for a 128x64 and 1.5 mW for a 32x46. The macros' clocks are
gated by their enables, so their Liberty power follows their accesses. The partition's own
run is fed only at the points where the top's via stacks land.

======== ============== ============= ========== ======
Rail     kpd_bank (%)   kpd_top (%)   Sum (%)    Limit
======== ============== ============= ========== ======
``VDD``  0.45           1.51          1.96       2.5
``VSS``  0.46           1.56          2.02       2.5
======== ============== ============= ========== ======

Each level meets its share and the sum meets the limit on both rails, at
the analysis's power, which bounds the case of the requirements (figures
from the whole sign-off runs at ``6b08b82``, ``runs/signoff_1_1.rst``). The
sum holds for a partition cell because every feed point of the partition's
drop run lands on a via stack of its net in the top, which
``make -f scripts/checks.mk checks-stacks`` confirms in all four copies.
With every macro at exactly 3 mW and 1.5 mW the project's estimate, given
as information only, reads 0.95% and 1.11% at the top and 1.26% and 1.43%
in all. The figures change with every rebuild.

Clocks
------

``clk`` drives the core and ``pclk`` the APB registers. The two are
asynchronous, and their rates in each mode are given in the specification,
section Modes. Both enter on the north edge. The tree of ``clk`` is balanced
inside the block from a root at the die centre, and each partition's clock
pin is reached early by the partition's own insertion delay (386.6 ps at SS),
so that the registers on both sides of the partition edge see one arrival.
The chip tree treats each clock pin as a single sink.

The mean arrival at the registers, from the top's sign-off run:

========= ============= ============= =============
Clock     SS (ps)       TT (ps)       FF (ps)
========= ============= ============= =============
``clk``   535.5         368.9         273.8
``pclk``  265.3         181.2         133.7
========= ============= ============= =============

The figures are those of the counter-clear top's release 1.7 run, whose
port skew reads 10.4 ps at SS. They change with every rebuild of the clock
tree.

``pclk`` must run whenever the core is in use or in reset. The minimum
length of a core reset is counted partly in ``pclk`` periods, core register
accesses cross to the core through a handshake clocked by both sides, and the
APB side must see a core reset to end the accesses that meet it with an
error.

Port timing
-----------

The token, sub-column and APB ports are registered inside the block, and
each tvalid and tready is driven from a flop. The budgets give the time that
the outside uses after the launching clock edge (input delay) or before the
capturing edge (output delay). They count from the clock as it arrives at
the block's registers, so the chip's tree must bring the neighbours'
registers to the same arrival, which puts the block's clock pin early by the
arrival above. The block meets the budgets with the setup uncertainty and
OCV of the specification, section Timing. The driver and load are those that
the block is timed with.

=============== ============== ====== ========= ======== ===================== ======
Interface       Ports          Clock  Mode      In, out  Driver                Load
=============== ============== ====== ========= ======== ===================== ======
token input     ``tok*``       clk    ``func``  450 ps   BUFx2_ASAP7_75t_R     5 fF
sub-column      ``col*``       clk    ``func``  500 ps   BUFx2_ASAP7_75t_R     10 fF
output
APB             ``apb_*``      pclk   ``func``  4 ns     BUFx2_ASAP7_75t_R     10 fF
scan            ``scan_*``     clk,   ``shift`` 4 ns     BUFx2_ASAP7_75t_R     10 fF
                               pclk
=============== ============== ====== ========= ======== ===================== ======

The token budget assumes that the tokenizer abuts the block. At 1.0 GHz a
450 ps input delay leaves 520 ps inside the block after the setup
uncertainty, before OCV. Minimum input and output delays are 0. In mode
``func`` the scan ports carry no meaning and take the partition's budget of
400 ps.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low.
They may be asserted and released at any time relative to their clocks,
because they are synchronized inside the block, and only the wire to the
first synchronizer stage is timed (1 ns). Each may be asserted alone, with
the effect given in the interface specification, section Resets. Both
clocks must run for the whole of each minimum length.

=========== ========================================== ==================
Reset       Minimum assertion                          At func clocks
=========== ========================================== ==================
``rst_n``   8 ``clk`` and 4 ``pclk`` periods, the      40 ns
            longer of the two
``presetn`` 4 ``pclk`` periods                         40 ns
=========== ========================================== ==================

After a core reset the banks sweep their tables and then return their
credits, and the token inputs stay not ready until then. No port accepts a
transfer while the logic behind it is in reset, so the tokenizers and column
writers need no reset sequencing with the block.

Scan
----

``scan_en`` selects the mode as given in the specification, section Modes,
and must be held steady within a mode. Every flop is a muxed scan flop, and
``scan_en`` also drives the test enable of each clock gate, which lets the
gated flops shift. Chains shift at 10 ns. A chain inverts when it holds an
odd number of flops, since every scan flop gives its inverted output.

=========== ================= ======= ======= ========
Chains      Owner             Clock   Flops   Inverts
=========== ================= ======= ======= ========
0 to 7      bank B: 2B, 2B+1  clk     2,265   yes
8           top               clk     1,797   yes
9           top               clk     1,800   no
10          top               clk     1,798   no
11          top               pclk    150     no
=========== ================= ======= ======= ========

These are the lengths of release 1.2's top, whose four counter-clear flops
joined chains 9 and 11. In release 1.1 chain 9 holds 1,797 flops and
inverts, and chain 11 holds 149 and inverts.

Chain lengths come from the scan stitching of the layouts named above and
change with every rebuild that changes the flops.

Macros
------

=========================== ======= ======== ======================================
Macro                       Count   Level    Views
=========================== ======= ======== ======================================
``fakeregfile_128x64``      16      kpd_bank LEF and typical Liberty, no layout
``fakeregfile_32x46``       4       kpd_top  LEF and typical Liberty, no layout
=========================== ======= ======== ======================================

Both macros have a typical view only. Their timing carries a 10% derate at
SS and FF, and they stand as empty cells in the GDS, which is therefore not
complete until the macros have a layout.

Software
--------

The register map is given in the interface specification, section Registers.
Outside an APB reset, ``STATUS``, ``SEED_LO`` and ``SEED_HI`` answer at once.
An access to ``CTRL`` or to a counter waits for the handshake to the core and
back, which takes a few cycles of each clock. A write of 1 to ``CTRL.CLEAR``
made while one clear is in progress and another is queued waits on the bus
until the queued clear starts, which can take as long as a lane stays inside a
record or an output is held by its ``colN_tready`` (interface specification,
section Clear).

Start-up
~~~~~~~~

No register write is needed to start traffic. After the resets the seed
registers hold zero, and the core loads its active seed from them, provided
that ``rst_n`` rises at least 4 ``pclk`` periods after ``presetn`` falls and
that no seed write ends less than 2 ``pclk`` periods after ``rst_n`` rises.
Otherwise the seed is undefined until the first clear. The banks then sweep
and the token inputs become ready. ``STATUS.CLEAR_BUSY`` reads 1 during that
sweep.

Seed change and clear
~~~~~~~~~~~~~~~~~~~~~

A new seed takes effect only through a clear. Software takes these steps:

#. Write ``SEED_LO`` and then ``SEED_HI``.
#. Write 1 to ``CTRL.CLEAR``.
#. Poll ``STATUS`` until ``CLEAR_BUSY`` reads 0.

A clear waits until all four lanes stand at a record boundary. Each
tokenizer must therefore finish the record it is sending. A lane whose
stream stops inside a record holds the clear, and the other lanes stop at
their next boundary and wait with it. The banks give their path IDs afresh
after each clear, starting from zero, and a table of IDs that the column
writers keep must be started afresh too.

A core reset loads the active seed from whatever the seed registers hold, so
a reset between the two seed writes leaves a seed that is half old and half
new. The clear of step 2 then loads the full seed, which is why it must not
be skipped.

Counters
~~~~~~~~

The counters count from the end of a core reset, saturate at ``FFFF_FFFF``
and are not cleared by a read or by a clear alone. From release 1.2 a write
of ``CTRL.COUNT_CLEAR`` zeroes all twenty without stopping traffic, and
written with ``CTRL.CLEAR`` it zeroes them with the new tables, as the
interface specification states. Release 1.1 ignores the bit, so software
for both releases takes the difference between two reads and treats a
saturated value as lost. A read returns a
snapshot taken when the core took the request. A counter access that meets a
core reset ends with ``apb_pslverr`` high and should be retried once
``STATUS.CORE_IN_RESET`` reads 0, and the counters then start again from
zero.

Speed grade 1100
----------------

The 1100 grade is the same block closed at a 909 ps core clock at SS, with
the function, outline, pins, supply mesh and feed points of the 1.0 GHz
grade. Its cells include LVT and SLVT flavours, so the chip's cell libraries
must hold all three. Each grade is a set of files of its own, and a grade's
top takes only its own grade's bank:

=============================== ================================= ===================================
View                            1.0 GHz grade                     1100 grade
=============================== ================================= ===================================
top GDS                         ``build/kpd_top_count_clear/``    ``build/kpd_top_1100/final.gds``
                                ``final.gds``
top LEF, Liberty, netlist,      ``build/kpd_top_count_clear/``    ``build/kpd_top_1100/views/``
SPEF, SDC                       ``views/``
bank GDS                        ``build/kpd_bank/final.gds``      ``build/kpd_bank_1100/final.gds``
bank views                      ``build/kpd_bank/views/``         ``build/kpd_bank_1100/views/``
constraints                     ``constraints/kpd_top.sdc``,      ``constraints/kpd_top_1100.sdc``,
                                ``constraints/kpd_bank.sdc``      ``constraints/kpd_bank_1100.sdc``
=============================== ================================= ===================================

The file names inside each folder are the same in both grades
(``kpd_top.lef``, ``kpd_top_ss.lib`` and so on, and ``kpd_bank.lef`` for the
partition), because each grade builds the same modules. The grade's top GDS
already holds the grade bank's layout in each partition cell, and its
netlist and parasitics are completed by the grade bank's views, never the
1.0 GHz ones. Mixing the grades breaks timing, since the banks' clock-to-output
and insertion delays differ.

The grade's constraints differ from the 1.0 GHz files only in the period of
``clk`` in mode ``func`` (909 ps), the bound on the crossings and on the
reset pins (909 ps), and the share of a partition port path inside the
partition (479 ps, with the top's 400 ps unchanged). Shift mode, ``pclk``
and every port budget of the table under Port timing are unchanged, so at
909 ps a 450 ps token input delay leaves 429 ps inside the block after the
setup uncertainty.

================================= ================== ==================
Figure, sign-off                  1.0 GHz            1100
================================= ================== ==================
setup slack at SS, top            +90.5 ps           +77.8 ps
hold slack at FF, top             +6.0 ps            +8.5 ps
mean ``clk`` arrival, SS/TT/FF    535.5/368.9/273.8  459.3/314.9/232.9
                                  ps                 ps
mean ``pclk`` arrival, SS/TT/FF   265.3/181.2/133.7  326.4/223.9/165.9
                                  ps                 ps
port skew                         10.4 ps            8.2 ps
static drop VDD/VSS, top          1.51/1.56%         1.65/1.70%
static drop VDD/VSS, partition    0.45/0.46%         0.50/0.51%
workload power at TT              99.7 mW            108.5 mW
================================= ================== ==================

The 1.0 GHz figures are those of the counter-clear top's release 1.7 run
and the bank's at ``6b08b82``, the grade's those of the ID top's release 1.7
run and the grade bank's of release 1.5 (``runs/clear_drain.rst``). The grade splits the 2.5% drop as 0.65% in the
partition and 1.85% at the top, where the 1.0 GHz grade splits it as 0.8%
and 1.7%, and both sums stay under 2.5% (2.15% and 2.21% for the grade).
The chip tree must bring the neighbours' registers to the grade's own
arrival.

Compact derivative
------------------

The compact derivative is the 1.0 GHz block on a smaller outline, for the
ingest chip's smaller slots: the same function, clocks, ports, pin edges,
layers, budgets and constraints (``constraints/kpd_top.sdc`` and
``constraints/kpd_bank.sdc``), and the 1.0 GHz cell mix of RVT with SLVT.
Its files stand apart from the other grades', and its top takes only the
compact bank:

=============================== ===========================================
View                            Compact derivative
=============================== ===========================================
top GDS                         ``build/kpd_top_compact/final.gds``
top LEF, Liberty, netlist,      ``build/kpd_top_compact/views/``
SPEF, SDC, spare list
bank GDS                        ``build/kpd_bank_compact/final.gds``
bank views                      ``build/kpd_bank_compact/views/``
=============================== ===========================================

The die is 235.494 x 156.870 um (36,942 um2, 1.5:1 within 0.08%), 7,578 um2
less than the 1.0 GHz block, with the partitions 111.384 x 56.430 um. The
pins keep their edges and their order: the 520 token pins on M4 and M6 at
the west edge between y 63.91 and 97.28 um, the 456 column pins at the east
edge over the same span, and the 85 APB, clock and reset pins and the 25 scan
pins on M3, M5 and M7 between x 114.45 and 121.02 um at the north and south
edges. The exact places are in the top's LEF.

The drop figures of the derivative hold only with the chip's bump array set
at a fixed phase against the die: 50 um each way, VDD columns from x =
0.25 um, VSS columns from x = 25.25 um, and rows from y = 1.5 um, which gives
each rail five columns and four rows of points, 20 points a rail, on the
block's M9 straps (``signoff/kpd_top_compact.power.toml`` lists them as
landed on the nearest strap of each net). A bump array centred on the die
gives VDD only 16 points, and the VSS drop at the top then reads 2.07%,
over its 1.9% share.

================================= ==================
Figure, sign-off                  Compact
================================= ==================
setup slack at SS, top            +68.5 ps
hold slack at FF, top             +19.1 ps
setup slack at SS, partition      +80.5 ps
hold slack at FF, partition       +9.1 ps
static drop VDD/VSS, top          1.70/1.90%
static drop VDD/VSS, partition    0.45/0.47%
workload power at TT, top         100.3 mW
================================= ==================

The top's figures are those of its release 1.7 run (``runs/clear_drain.rst``),
the bank's of its run at ``f3e2bf0`` (``runs/compact.rst``). The split of the 2.5% drop is
0.6% in the partition and 1.9% at the top, and both sums stay under 2.5%
(2.15% and 2.36%). The block's spare cells are placed and listed as
in the 1100 grade (``views/spare_cells.txt``), 512 in the bank and 448 at the
top.

Spare cells and metal-only changes
----------------------------------

Both levels of the 1100 grade hold groups of spare cells for later changes
made in metal alone. Each group has two scan flops, a clock gate, two
buffers, two inverters, two NAND2, two NOR2, an AO21, an OA21, an XOR2 and
its own tie-high and tie-low cells (``doc/flow.rst``, section Spare
cells). The partition holds 34 groups and the top 45, two of them on
``pclk`` beside the APB registers. Each level lists its spare cells in
``views/spare_cells.txt`` (instance, cell, place in um, group, clock
domain), and instance names start with ``eco_spare``. The spare flops
are in no scan chain, their gate is closed while ``scan_en`` is low, and
they toggle in shift mode without reaching any other register. Each spare
gate takes its clock from the nearest clock net of its domain behind a
functional clock gate, so it stops when that unit is idle; a change that
needs a spare flop clocked while its unit is idle moves the spare gate's
clock pin by metal to a net of the tree that runs then.

The grade delivers the top of the ID register's change,
``kpd_top_1100_id``, whose files stand in ``build/kpd_top_1100_id/``
(``final.gds`` and ``views/``) with the grade bank's views. It is the
grade top of this release with 41 spares wired into the APB read path and
the changed nets routed with new wire on M1 to M4. One of those nets ran up
to M5 in the grade top and was routed anew below. Its base layers, placement, pins, outline, clock tree and every layer
from V5 up are those of ``kpd_top_1100``. ``views/spares_used.txt`` lists the spares that it uses.
The 1.0 GHz grade delivers the counter-clear top as before.

A later metal-only change takes its cells from the spare list, nearest
first, from spares that no earlier change used, and ties no used spare back.
Its edit script reconnects pins only, and its nets are routed with every
other wire held (``flow/common/eco_route.tcl``). It is proved by sign-off's
``[frozen]`` table against the database that it starts from, with
``base_layers``, ``placement`` and ``clock_tree`` kept and the unchanged
metal and via layers named, by the equivalence of its netlist with the
patched RTL and the patched synthesis, and by the level's whole sign-off.
A spare flop joins a scan chain by metal, and its gate's enable then moves
from ``scan_en`` to the function's enable.

A change that adds a register picks its spare flops by the clock that the
register needs. Each spare gate hangs on a gated clock net of its unit, which
stops while that unit is idle, so a register that belongs to the unit takes a
flop of a group whose gate hangs on that unit's net, and its enable goes on
the spare gate's enable pin. A register that must run while the unit is idle,
such as a status or error flag, has its spare gate re-clocked by metal: the
gate's clock pin moves to the nearest net of the same clock that no
functional gate drives (an ungated leaf of the tree, read from the routed
DEF), and the gate's enable moves from ``scan_en`` to the register's enable,
or to the group's tie-high cell where the register loads every cycle. Such a
flop then draws clock power in idle, which the idle figure of the change's
sign-off run shows. A flop in ``pclk``'s domain takes a group on ``pclk``
(two at the grade top, beside the APB registers). In every case the
level's whole sign-off times the new clock pins, and hold on the new paths
is met by the spare buffers and inverters, since the change adds no cell.

Estimates
---------

These figures are estimates and stay so after sign-off:

- every timing figure of a path through a macro, and so the SS and FF
  Liberty arcs of such paths, since the macros' views are typical only;
- the macro power, the drop figures and every power figure that includes the
  macros;
- the partitions' power in the top's runs, which is that of ``u_bank0`` in
  the top's bench for all four;
- the capacitance of the macros' own wiring, which neither extraction sees.

