Specification
=============

Bertoua-KPD encodes the key paths of four token streams as path IDs. Each of
four lanes follows the nesting of its stream as a 46-bit path hash. Each
value token is looked up by that hash in a dictionary of four hash-table banks,
and a path that is seen for the first time is inserted and given a new 11-bit
ID. The value then leaves on one of four sub-column outputs, chosen by its
value-type class, with its row number, path ID and status flags.

The core clock runs at 1.0 GHz at the SS corner (0.63 V, 100 C) of ASAP7. The
registers sit behind a 32-bit APB port on a separate 100 MHz clock. The
block is built at two levels. The bank partition ``kpd_bank`` is hardened once
and placed four times, and the top level ``kpd_top`` holds the lanes, both
crossbars, the output buffers and the registers. About 108,000 cells and 20
SRAM macros are placed in all.

Ports, token and result formats, registers, order rules and reset lengths are
specified in the interface specification, which is the reference for
verification. This chapter describes how the design meets them.

Function
--------

Lanes
~~~~~

A lane accepts one 128-bit token per cycle. A key-open pushes the current hash
onto the lane stack and folds the key fingerprint into the hash. A close pops
the parent hash. The fold is a single cycle of XOR, rotation and a 4-bit
substitution layer, with no carry chain and no multiplier. This lets the
recurrence close at one token per lane per cycle. The fold itself is defined in
the interface specification, section Path hash.

The stack holds 32 parent hashes in one 32x46 macro per lane. The top of the
stack is kept in a register and the macro is read one entry ahead. A close
then does not wait for a macro read, and a read cannot meet a write to the same
address in one cycle. A key-open at depth 32 neither folds nor pushes but
counts an excess depth, which later closes unwind first. Values at excess depth
pass through their bank without a lookup and are flagged too deep.

A lane at depth 0 takes its hash from the active seed and never from its stack.
The active seed is held in the core domain and is loaded from the APB seed
registers only by a clear or by a core reset. A seed write alone therefore
changes no result, and an APB reset leaves the active seed as it was.

Banks
~~~~~

Hash bits 45:44 select the bank, 43:37 the bucket, and 36:0 form the tag. A
bank holds 128 buckets of four ways, one 128x64 macro per way, and a 16-entry
overflow stash in flops. A hit returns the stored path ID and records the value
type. If the entry had seen another type but not this one, the hit also raises
the conflict count and flags the result. A miss allocates the next ID of the
bank and writes a new entry into the lowest free way, or else into the lowest
free stash slot. When neither is free, or the bank has used all 512 of its IDs,
the value leaves flagged table-full.

=========== ===============================================
Entry bits  Field
=========== ===============================================
63          valid
62:26       tag
25:15       path ID
14:7        types seen, one bit per value type
6:0         type-conflict count, saturating at 127
=========== ===============================================

The macros power up with random contents. Each bank therefore sweeps its 128
buckets, its stash and its ID count after each core reset and each clear.

Counters
~~~~~~~~

Insert, type-conflict and table-full events are counted per bank, and stall
cycles and format errors per lane. The banks send their events to the top on
one-cycle pulses, and the counters themselves sit at the top in the core
domain. A counter read is answered through a snapshot register that crosses to
the APB side. The snapshot register is not reset and is loaded only for a new
request, so a core reset during a read cannot change the data that the APB
side is about to capture.

Counter clear
~~~~~~~~~~~~~

Release 1.2 adds ``CTRL.COUNT_CLEAR`` (bit 1), made as a functional ECO on
the routed top of release 1.1. The bit rides the register handshake in a new
request field and a new command flop. Written alone, it zeroes all twenty
counters on the core edge at which the core performs the write, through a
pulse ``count_clear_take``. Written together with ``CLEAR``, it travels with
the clear's seed through a slot and a pending flop, and the counters are zeroed
in the first cycle of that clear's own sweep, when ``seed_loaded`` is high.
The lanes have then stopped and the banks, the landing buffers and the output
buffers are empty, so no event is in flight.

The plan zeroed them at ``sweep_start`` itself. That signal settles about
380 ps into the cycle, and the format counters' clock-gate enables sit
behind two buffers across the lanes' 40 um, so the path through the new
reset tree missed by 30 ps at placement. The registered ``seed_loaded`` is the
same edge one cycle later, in which no event can reach a counter. The pending
flop is cleared in reset, because ``seed_loaded`` is high in reset and in the
first cycle after it.

In ``kpd_counters`` each count's synchronous reset and its clock gate's
enable take ``reset | count_clear``. ``event_seen`` keeps the plain reset, so
an event registered in the clear cycle is lost, which the counting rule of the
interface specification allows.

Units
-----

========= ============= ====== ================================== ============= ==============
Level     Module        Copies Contents                           Requirements' Corrected size
                                                                  estimate      (synthesized)
========= ============= ====== ================================== ============= ==============
partition ``kpd_bank``  4      conflict queue, lookup pipeline    23,000 each   14,000 each
                               with forwarding, four way macros,
                               stash, ID allocator, sweep
                               sequencer, response buffer
top       ``kpd_top``   1      lanes with input buffers, fold and 16,000        17,000
                               stack macros, admission and credit
                               counters, one landing buffer per
                               bank, response crossbar, output
                               buffers, APB registers, counters
                               and clock-domain crossings
========= ============= ====== ================================== ============= ==============

The plan added about 3,000 cells for the landing buffers (4 banks by 4
entries by 108 bits) to the top's 16,000. The corrected sizes are those of
the first synthesis at queue depth 14 (13,788 and 17,130 cells), rounded.
The requirements' split between the levels was off, while their total holds:
four partitions and the top come to about 73,000 synthesized cells, and
placement with scan, the clock tree, hold and repair buffers and tap cells
brings this to about 107,000 placed cells. The size limits in the sign-off
configuration are ceilings against runaway synthesis at twice the corrected
sizes (28,000 and 34,000), not estimates. Macros, clock gates
and synchronizers are instantiated only through their wrappers
(``kpd_ram_128x64``, ``kpd_ram_32x46``, ``kpd_clock_gate`` and ``kpd_sync``).
The bank is instantiated without parameters, and its bank number arrives on a
tied input port.

The conflict-queue depth ``QUEUE_DEPTH`` moves the size most. It was 12 as
planned, and any value from 8 to 14 is accepted. After the first synthesis it
was set to 14, the accepted value nearest every size target. At that depth a
partition synthesizes to 13,788 cells and the top to 17,130
(runs/synthesis.rst), which became the corrected sizes above. The partition's cell area of 3,512 um2 is close to
its estimate, because its cells are mostly flops and wide gates. No logic is
added for size.

Request and response path
-------------------------

Admission
~~~~~~~~~

The request crossbar is split between the two levels. Admission and one credit
counter per bank sit beside the lanes. In the cycle in which a lane forms a
value request, admission grants it if the target bank has a credit, with a
priority among the lanes that rotates by one lane each cycle. A granted request
is registered together with a valid bit per bank and broadcast on the request
bus to all four banks. A lane that is not granted keeps its token and counts a
stall cycle, and its input ready falls once its input buffer is full.

Each bank conflict queue accepts up to four requests per cycle in ascending
lane order and passes one per cycle into the lookup pipeline. Each one passed
returns one credit to the top. The credit counters are zero after a core reset
and after a clear, and each bank returns ``QUEUE_DEPTH`` credits when its
sweep is done. The top thus need not know the depth of the hardened bank, and
the token inputs stay not ready until all four banks have returned their
credits.

Partition ports
~~~~~~~~~~~~~~~

A request slot carries the tag (37 bits), bucket (7), value type (3), row (24),
value (64) and too-deep flag (1). The lane is given by the slot position. The
request port thus has 4 x 136 data bits, 4 valid bits and a credit return,
about 550 wires. The queue that absorbs same-cycle requests belongs to the bank
and must take four writes per cycle, which is why the port is four slots wide
instead of the 140 wires of a single request. The response port carries one
108-bit result, a valid bit and a credit return, about 110 wires.

Each signal across the partition edge is launched from a flop on one side and
captured by a flop on the other. The only logic on the way into the bank is the
queue write select. The port list is in the interface specification, section
Partition kpd_bank.

Lookup pipeline
~~~~~~~~~~~~~~~

The pipeline reads all four ways of the bucket, compares the tags, searches the
stash and registers its decision. The updated or new entry is written back one
cycle after the decision. That write lands on the same clock edge on which the
request two places behind samples its read address, and the macros do not
define a read of an address being written on that edge. Each way is therefore
forwarded separately from the decision register and from the write-back stage,
the two places that hold entries a read cannot yet see. A just-inserted entry
is then seen by every later request to the same bucket, from any lane.

A stash slot is reserved at the decision edge and the allocator counts
reservations. Two inserts into the stash on consecutive cycles therefore take
different slots.

Response path
~~~~~~~~~~~~~

Results return on credits like requests. Each bank has a four-entry landing
buffer at the top and sends a result only while it holds a credit. The round
trip of a credit takes four cycles. The result is launched, written into the
landing buffer and taken by the crossbar, which launches the credit, and the
credit is then captured in the bank. Four entries therefore let a single bank
send one result per cycle. The bank starts a lookup only when its response
buffer has room for all lookups in flight, and the lookup pipeline does not
stall. The response crossbar moves the head of each landing buffer into the
output buffer of its class, choosing among banks in rotating order, and returns
a credit to the bank for each result taken.

Order
~~~~~

All values of one path meet in one bank and are processed in queue order,
which is grant order. The lane number decides only among requests granted in
the same cycle. The outcomes that follow from this are listed in the interface
specification, section Order rules.

Cycle table
~~~~~~~~~~~

===== ================================================================ =========
Cycle Stage                                                            Level
===== ================================================================ =========
0     token written into the lane input buffer                         top
1     admission, request register and broadcast                        top
2     conflict queue entry written                                     partition
3     way macros read at the bucket                                    partition
4     tag compare, stash search, forwarding and allocation registered  partition
5     entry written back, result registered at the partition output    partition
6     result written into the landing buffer of the bank               top
7     response crossbar writes the output buffer, which drives the     top
      sub-column output
===== ================================================================ =========

An uncontended value thus reaches its output 7 cycles after it is accepted.
The requirements allow 10 (section Known risks), so up to three stages can
be added where timing needs them.

Memories
--------

====================== ===================== ===== =============== ==================== =====================
Macro                  Use                   Count Size (um)       Read (typical)       Pins
====================== ===================== ===== =============== ==================== =====================
``fakeregfile_128x64`` one way of one bank   16    8.36 x 33.6     218 ps after clock,  left edge, M4
                                                                   setup 50 ps
``fakeregfile_32x46``  stack of one lane     4     6.08 x 16.8     218 ps after clock,  left edge, M4
                                                                   setup 50 ps
====================== ===================== ===== =============== ==================== =====================

Both macros have a typical view only. Their timing carries a 10% derate, and
all figures that rest on them are estimates. Their pins lie on horizontal M4,
which restricts them to the orientations R0, MY, MX and R180. The behavioural
models of the kit do not match the ports of the macros, and the project
simulates with models written for these ports instead. They start with random
contents and return inverted data when the address being written is read on the
same edge, which makes a missing forward visible to the scoreboard.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

======== ====================== =============================================
Clock    Period                 Domain
======== ====================== =============================================
``clk``  1.0 ns (func),         lanes, crossbars, banks, counters
         10 ns (shift)
``pclk`` 10 ns                  APB registers
======== ====================== =============================================

The two clocks are asynchronous. APB writes reach the core through a request
and acknowledge handshake with two-stage synchronizers. Counter reads return
through the snapshot register, which holds its data until the acknowledge is
seen.

Resets
~~~~~~

Both resets (``rst_n`` for the core and ``presetn`` for APB) are active low,
enter through synchronizers and act synchronously, because the ASAP7 scan
flops have no asynchronous reset. The synchronized reset is ORed into the
enable of every clock gate, or a gated register would keep its power-up value
through the reset.

A core reset alone clears the lanes, banks, counters, buffers and the core side
of the handshakes, and reloads the active seed. APB accesses to core registers
during it end with PSLVERR. An APB reset alone clears the APB registers and
the APB side of the handshakes and leaves traffic, the active seed and the
counters untouched. Each side of a handshake acts on a request or an
acknowledge only after it has seen that signal low since its own reset, so a
signal left over from before a reset is never taken as new, whatever the
length of the reset. The minimum length of each reset covers its synchronizer,
the reset pipeline into the partitions and the view of the slower clock. The
lengths are given in the interface specification, section Resets.

Clear
~~~~~

A clear is a quiesce that leaves each accepted token on the path under which
it was sent. When the core takes a clear, it loads a pending seed from the seed
registers. Each lane goes on accepting and processing tokens until it stands
at depth 0 with no excess depth, and stops there. A stopped lane keeps the
tokens in its input buffer. When all four lanes have stopped, the banks'
queues, pipelines and response buffers, the landing buffers and the four
output buffers drain. The clear control takes the drain as done after four
cycles in a row in which every request granted to a bank has come back as a
result, no landing buffer holds a result, every ``colN_tvalid`` was low in
the cycle before and no queue credit is arriving. The output valids come
through a flop, so that their term stays apart from the output buffers' own
gate logic, and the four cycles cover its lag. The credit counters are then set to zero, the active
seed takes the pending seed and the banks sweep. The banks then return their
credits and the lanes resume with the tokens they held. No value is looked up
across the sweep, and no queued request formed under the old seed survives it.

The core's ``clear_busy``, which ``STATUS.CLEAR_BUSY`` shows, falls once every
bank has swept and returned its credits, unless another clear is queued.
Because the output buffers are part of the drain, every result of a value
processed before the sweep has left its output by then, and an output held by
its ``colN_tready`` holds back both the sweep and ``clear_busy``.

Modes
~~~~~

========= =========================== ===============
Mode      Clocks                      Setting
========= =========================== ===============
``func``  clk 1.0 GHz, pclk 100 MHz   ``scan_en`` = 0
``shift`` clk and pclk 100 MHz        ``scan_en`` = 1
========= =========================== ===============

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full scan with muxed scan flops, which are swapped in after the
floorplan and stitched by placement. Each chain stays in one clock domain,
and no chain ends on the first stage of a synchronizer. Each partition has
separate chains with scan ports declared in its RTL, and the top passes them to
top ports next to the chains of the top.

Clock gating has two levels. Leaf gates sit one per group of registers with
a common enable. Above them the interior of each unit has one idle gate on its
own branch of the tree, which runs while the unit holds work. Each macro's
read and write clocks are gated inside its wrapper by the read and write
enables, because the macro's Liberty charges every edge of each clock pin,
whether the macro is accessed or not. Every gate's test enable is driven by
``scan_en``, and the synchronized reset is in every enable, so that gated
registers reach their reset values. At least 90% of the flops are behind
gates.

========================= ================================ =====================================
Idle gate                 Registers behind it              Enable
========================= ================================ =====================================
``u_queue``               queue entries, pointers, count   request captured, queue not empty,
                                                           sweep
``u_lookup`` pipeline     read, decision and write-back    queue head valid, any stage valid,
                          stages, way macros' gates        sweep
``u_lookup`` allocator    path ID count                    read stage valid, sweep start
``u_stash``               stash slots                      read stage valid, sweep start
``u_response``            response entries, pointers,      result valid, entries held, credit
                          credits                          returned
``g_lane[N].u_lane``      hash, top of stack, depth,       input buffer head valid, seed loaded
                          excess, stack macro's gates
``u_response_crossbar``   arbiter state                    any landing buffer head valid
========================= ================================ =====================================

The idle gates cover only the interiors. Every register on a path across the
partition edge, on both sides, and the top's token, sub-column and APB port
registers stay behind leaf gates on the root's branches, so that their clock
paths and the partition's port skew are those of a design without idle gates.
At the top this leaves the landing buffers, which capture the partition's
result port, and the output buffers, which drive and capture the sub-column
ports, without an idle gate, and the group's gate covers the crossbar's
arbiter. An idle gate's enable is formed from registers, never from a pin
through logic, because the gate takes the clock early and its enable has less
of the period than a leaf gate's. The registers left ungated are the
synchronizers, the reset stages, the valid flags whose state forms the idle
enables, and a few control flops that change in most cycles.

Token data is ANDed with its ``tvalid`` at the lane's input, ahead of every
other load, so that data which toggles under valid low stops at the first
gate and does not reach the hold buffers and the capture registers.

Floorplan
---------

Arrangement
~~~~~~~~~~~

The die is a 1.5:1 rectangle with its long side horizontal. Banks 0 and 1 stand
side by side along the north edge and banks 2 and 3 along the south edge. A
central band between the two rows runs from the west edge to the east edge.
Token pins enter at the west end of the band, sub-column pins leave at its east
end, and the APB, clock and reset pins sit on the north edge in the channel
between banks 0 and 1.

The partition is placed in the four orientations R0, MY, MX and R180. In each
of them the pin edge faces the band and the pins lie near the vertical centre
line of the die. In the band the lanes and their stack macros sit at the
west end with admission beside them. The request bus runs east to the partition
pins at the centre, where the response crossbar sits, and the output buffers
occupy the east end. The APB registers and counters sit under the north
channel.

Inside a partition the request and response pins line the edge that faces the
band, and the conflict queue lies along them. The four way macros stand in one
row on the far side of the queue as two facing pairs (MY beside R0, twice).
Each pair has a compare strip between its pin edges. The stash and the
response buffer lie between the compare strips and the pins.

Sizes
~~~~~

The first cut below is derived from the cell estimates and is replaced by the
figures of the first synthesis. Cell area is taken at 0.13 um2 per cell on
average. Pins are counted at every second track, which is 96 nm on M4 and M5.

======================== =================================================== ===============
Quantity                 Derivation                                          Result
======================== =================================================== ===============
partition cell area      23,000 x 0.13 um2                                   3,000 um2
partition macro area     4 x 8.36 x 33.6 um2                                 1,124 um2
partition area           (3,000 + 1,124) / 0.54                              7,637 um2
band height              520 token pins (4 x 130) x 0.096 um                 50 um
partition height         solve 2 x 7,637 / H + 16 = 1.5 x (2H + 54)          61.3, taken as
                                                                             62 um
partition width          7,637 / 62, rounded up                              125 um
die                      2 x 125 + 12 + 2 x 2 by 2 x 62 + 50 + 2 x 2         266 x 178 um
macro row                4 x 8.36 + 2 compare strips of about 9.3            52 x 33.6 um
queue and stash strip    62 - 33.6                                           28.4 um high
partition pin edge       673 pins x 0.096 um on M5                           65 of 125 um
north channel pins       85 APB, clock and reset pins x 0.096 um on M5       8.2 of 12 um
======================== =================================================== ===============

The layout replaced the first cut with the figures below, taken from the
routed partition and the placed top.

======================== ==================================== ===============
Quantity                 Source                               Result
======================== ==================================== ===============
partition                cell area at 54% utilization         124.344 x 60.750 um
macro row                4 x 8.36 + 2 compare strips of       69.4 x 33.6 um
                         18.032 um
die                      four partitions, band and channels   258.444 x 172.260 um
band                     between the partition rows           41.85 um high
channels                 edge and centre                      2.05 to 6.75 um
======================== ==================================== ===============

The compare strips are wider than the first cut so that the rows beside the
macros are at least 14 um wide and get tap cells, and their width is a whole
number of M5 tracks so that every macro pin lies between two tracks. The band
is lower than the first cut because the partition is smaller and the token
pins use both M4 and M6.

The die width is two partitions, the 12 um channel between them and a 2 um
channel at each edge. The height is two partitions, the band and the same edge
channels, and the partition height is the value at which the two give 1.5:1.
Channels stay within the 12 um limit of the requirements, section Targets.

Two columns of two way macros would need 67.2 um of height, more than the
partition has, which is why the macros stand in one row. The top cells
(19,000 x 0.13 um2 plus 409 um2 of stack macros) fill only about a fifth of
the band. The band is sized by its pins and by the request bus of about 550
wires, which runs east on the roughly 1,040 M4 and 780 M6 tracks that a 50 um
band offers.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 1.6 adds a compact derivative of the 1.0 GHz part for slots of the
ingest chip smaller than the block above. It has the same function, clocks,
ports, pin edges, macros, layers and targets, on smaller outlines. Its
partition starts placement at 65% utilization, counted as above on the
logic with every flop as its scan twin and the four way macros. The 54%
above stays the figure of the 1.0 GHz part and its 1100 grade, where the
requirements set it. The derivative's 65% is its own figure: the 1.0 GHz
partition ends routing at about 64% of its core and the top's band holds its
cells at about 40% of its area, so there is room to give, and 65% is the
highest starting utilization at which both outlines that the floorplan's grid
rules allow stay within a die of 37,000 um2 and channels of 12 um. Each legal
height step moves it by about 2.5 points, which is why it is held within
half a point.

======================== ==================================== ===============
Quantity                 Source                               Compact
======================== ==================================== ===============
partition                65% starting utilization, whole rows 111.384 x 56.430 um
                         and the 48 nm grids                  (6,285 um2)
starting utilization     (2,742.3 + 1,123.6) / 5,925.6 um2    65.24%
die                      four partitions, band and channels   235.494 x 156.870 um
                                                              (36,942 um2)
centre channel           85 north pins and the 10 um pitch    8.616 um
======================== ==================================== ===============

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The top routes over the partitions on M7, which leaves little signal
wiring for the channels.

Power grid
----------

The partition grid has M1 and M2 rails and M5 and M6 straps. Additional M5
straps cross the way macros to reach their M4 supply pins. The M6 straps are
the supply pins of the partition. The top uses the same lower grid in the band
and a mesh of M8 and M9 over the whole die. M7 carries no supply. M8 straps
lie directly above the M6 straps of the partitions and the band and join them
through stacked vias at every M9 crossing. The top is fed at M9 points on a
50 um pitch for each rail, which chip integration must provide. As built, M9
straps of 1.5 um stand in pairs every 5 um and M8 straps of 1.7 um lie over
every M6 strap. The stacks from M6 to M8 are two V6 bars wide, which keeps the
M7 landing pads (0.628 um) within the deck's M7 width and the V6 spacing, and
carry V7 arrays of 4 by 8 cuts. Every crossing of an M8 and an M9 strap of one
net has three V8 arrays of 4 by 4 cuts. Stacks also stand on every stack
column of each partition, including its middle. The bump rows are shared by
both rails, with 6 x 4 points for VDD and 5 x 4 for VSS
(``runs/kpd_top_pdn.rst``).

Static IR drop is limited to 2.5% of the supply in total on each rail. The
drops of the two levels add, and the limit is split as 0.8% inside a partition
(5.6 mV at the typical 0.7 V) and 1.7% at the top (11.9 mV). A cell in the
band carries the top's drop alone, and a partition cell at most the top's drop
at its stacks plus the partition's own, so any split that sums to 2.5% bounds
both. Macro power for IR is 3 mW for each 128x64 and 1.5 mW for each 32x46
macro, which is 54 mW in all. The drop analysis adds these figures to each
macro's own Liberty power at the workload, so its drop is an upper bound on
this case and is the figure signed off.

Up to release 1.0 the split was 1.0% and 1.5%. It was set before any layout,
and the gated design then measured 0.45% (VDD) and 0.46% (VSS) in the
partition and 1.51% and 1.56% at the top, 1.96% and 2.02% summed. The split
moved to 0.8% and 1.7% so that each level keeps a margin while the sum stays
at 2.5%. The layout did not change for it.

The partition IR run is fed only at the points where the via stacks of the top
land on its M6 straps, taken for each of its four orientations. The drop along
the M6 straps between those points is thus counted in the partition and is not
lost between the levels. In the IR run of the top, each ``kpd_bank`` instance
carries the 12 mW of its four way macros plus its cell power measured in the
partition run, drawn at its M6 supply pins. The top run fails if any instance
has no load. The sum of the two measured drops is recorded against the total
limit. The sum bounds a partition cell only while every feed point of the
partition run lands on a via stack of its net in the top, in all four copies,
which the project's own check ``checks-stacks`` reads from the routed top.

Clock tree
----------

The clock enters at the north channel and runs down to a root at the centre of
the die. There the clock pins of the four partitions and the tree of the band
meet. The tree reaches each partition clock pin early by the insertion delay
of that partition, so that the flops on both sides of the partition edge see
the same clock arrival within 30 ps. As built, each partition's clock is
driven from a buffer of its own fed from the centre buffer, with the
partition's insertion delay read from its timing view. The band's own tree
is as deep as a partition's, and behind two levels of gates both grew, so
buffers of the root's size stand ahead of the band's root, as many as bring
the partitions nearest the band's mean (three in the final layout, with the
partition's insertion delay at 386.6 ps at SS and its registers within 1 ps
of the band's mean). The crossbar paths are then timed as ordinary
single-cycle paths. The idle gates stand on branches of their own below the
root, and the registers at the partition edge stay on the root's branches,
as described under Scan and clock gating. Each macro's clock pins hang
behind the two gates of its wrapper, which the tree balances like leaf
gates. The ``pclk`` tree serves only the APB registers and the APB side of
the crossings under the north channel.

Budgets
-------

Timing
~~~~~~

At SS a register-to-register path has 1,000 ps less 30 ps of setup uncertainty,
which is 970 ps. With the 5% OCV derate, clock-to-output, logic and setup
together may take about 924 ps before derating. Hold uncertainty is 8 ps,
and hold is checked at FF as well as at SS.

A way macro delivers its read data 218 ps after the clock, which is 240 ps once
the 10% derate is applied. The compare stage therefore has 970 - 240 = 730 ps,
or about 695 ps of logic after OCV. Paths into a macro see its setup as 55 ps
once derated.

The partition port budgets are written in the partition constraints and are
checked by flat timing across the hierarchy at the top. Flat timing reads the
top's constraints and then the library-cell derates of the partition's, so
the way macros carry their 10% there as they do in the partition. The port budgets of
the top are given in the integration notes, section Port timing.

Stage margins
~~~~~~~~~~~~~

============================ =====================
Stage                        Setup margin at SS
============================ =====================
after placement              60 ps
after clock tree             45 ps
after global route           35 ps
sign-off                     0 ps
============================ =====================

Each margin covers what the later stages add, first real clock skew and then
the detours and coupling of detailed routing. Two correlation targets are
measured at both levels. Estimated net capacitance after global route must lie
within 10% of extraction on 90% of the nets longer than 20 um, and
post-global-route WNS must predict extracted sign-off WNS within 25 ps.

The global-route margin is set above the 25 ps WNS allowance, so that a run
which meets both still has at least 35 - 25 = +10 ps at sign-off. With a margin
of 25 ps or less, a run could meet the margin and the correlation target and
still fail sign-off.

Performance
~~~~~~~~~~~

The sustained workload must reach at least 3.5 tokens per cycle over all lanes
with 60% values and an even spread of paths and value types. That is 2.1
lookups per cycle against four banks of one lookup each (2.4 at the full four
tokens per cycle). An average bank thus runs at a little over half its
capacity, and the queues absorb the bursts.

A run of lookups to one bank must drain at one per cycle. That needs both
credit loops covered by their buffers. The request loop from grant to returned
credit is about four cycles, which the smallest accepted queue depth of 8
covers twice, and the response loop is covered by the four landing-buffer
entries.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

RVT is the base for flops and clock buffers. SLVT is swapped in only on failing
paths after placement and is limited to 28% of the cells. Idle standard-cell
power must stay at or below 15% of that of the sustained workload. Idle is the
gap between load batches: both clocks run, no reset is asserted, every token
``tvalid`` is low while its data toggles at random (AXI4-Stream leaves it
undefined), every sub-column output is ready, and APB is not accessed.

Speed grade 1100
----------------

The faster part of the ingest chip runs its tokenizers and column writers at
1.1 GHz. Release 1.3 adds a speed grade for it: the function of release 1.2,
counter clear included, implemented again from RTL and closed at a 909 ps core
clock at SS (0.63 V, 100 C). The 1.0 GHz grade stays as it is. Its set-up,
constraints and stage inputs keep the content of release 1.2, because the
counter-clear ECO names base cells and starts from the base's final DEF.

Levels
~~~~~~

======================= ====================================== ===========================
Level                   RTL                                    Limits
======================= ====================================== ===========================
``kpd_bank_1100``       ``rtl/``                               ``kpd_bank_1100.limits.toml``
``kpd_top_1100``        ``rtl/`` with the counter-clear patch  ``kpd_top_1100.limits.toml``
======================= ====================================== ===========================

Clocks, modes, ports, partition pins, outlines, die areas, layer ranges, scan
chains and the power-grid plan are those of the 1.0 GHz grade. The top holds
four copies of ``kpd_bank_1100``.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Every target of the 1.0 GHz grade holds at the new period. Uncertainty stays
30 ps for setup and 8 ps for hold, with 5% OCV and hold also checked at FF.
A register-to-register path then has 879 ps at SS.

============================== ============ ============ ===============================================
Budget                         1.0 GHz      1100 grade   Derivation
============================== ============ ============ ===============================================
core clock in func             1,000 ps     909 ps       1 / 1.1 GHz
token input, outside           450 ps       450 ps       the requirements, in ps
token input, inside            550 ps       459 ps       period less the outside share
sub-column output, outside     500 ps       500 ps       the requirements, in ps
sub-column output, inside      500 ps       409 ps       period less the outside share
APB ports                      4 ns         4 ns         on ``pclk``, unchanged
``clk``/``pclk`` crossings     1,000 ps     909 ps       one core period
``rst_n``, ``presetn`` to sync 1,000 ps     909 ps       one core period
partition port, top share      400 ps       400 ps       kept, see below
partition port, bank share     570 ps       479 ps       879 ps less the top's share
way macro, access              3.0 mW       3.3 mW       scaled by access rate
stack macro, access            1.5 mW       1.65 mW      scaled by access rate
drop, partition share          0.8%         0.65%        moved to the top before the first run
drop, top share                1.7%         1.85%        summed at most 2.5% per rail
============================== ============ ============ ===============================================

The bank takes the whole cut of the partition ports. At the 1.0 GHz sign-off
of release 1.2, its port paths used at most 314 ps of their 570 ps (inputs
256 ps of slack, outputs 302 ps), while the top's side carries clock to
output, the band's wire and a landing buffer's setup, none of which shrink
with the period. The scan ports in func keep the partition's 400 ps.

At the 1.0 GHz grade the partition read 0.46% of drop and the top 1.56% on VSS.
Scaled by rate they become about 0.51% and 1.72%. The top's grid is limited by
the spreading from its 50 um feed points, so the partition's unused share
moves to the top.

Threshold voltage
~~~~~~~~~~~~~~~~~

The grade has its own set-up, with LVT beside RVT and SLVT and the same
dont-use rules for each Vt. RVT stays the base of synthesis, of flops, clock
gates and clock-tree cells. Each setup repair after placement, after the tree
and after global route first runs with SLVT barred, so that LVT is taken
first, and then again with SLVT for the ends that LVT leaves short. SLVT stays
within 28% of the cells. Idle standard-cell power must stay at or below 15% of
sustained, on the grade's own layouts, and is estimated at every trial stage
because LVT and SLVT raise the leakage that idle keeps.

Gap by stage
~~~~~~~~~~~~

Placement is timed with ideal clocks, and the tree then cost 39 ps in the bank
and 72 ps at the top at 1.0 GHz. The gap to the grade is therefore judged per
stage. With the 1.0 GHz figures less 91 ps, the bank would have been 78 ps
short of its margin after the tree and the top 91 ps. The worst paths were
planned by class:

================================================== ==================================================
Class                                              Plan
================================================== ==================================================
a lane's hash into the admission's credit check    synthesis at 909 ps, sizing, buffering, LVT first
counters' carry                                    as above
landing buffer head through the response crossbar  as above
bank queue slot state into the read stage          as above
``col*_tready`` into an output buffer's gate       the gate's own clock branch and place by its port
core reset into the APB side's synchronizer        own branch from the core reset register
``clk``/``pclk`` crossings                         timed against 909 ps before placement
================================================== ==================================================

The first trial met every stage margin at both levels without the last two
measures, with LVT on 3 to 8% of the cells (runs/grade_1100_trial.rst). The
core reset into ``u_apb_regs.u_core_reset_sync`` is not a near path. It had
731 ps of slack under the 1,000 ps bound at the 1.0 GHz sign-off. The worst
path of that sign-off, +56.9 ps, is ``col2_tready`` into the head gate of
output buffer 2. The RTL of release 1.2 is used as it stands. A change needs
a report that shows a path the implementation cannot close, and then goes in
as a patch of the grade applied to a copy, with equivalence proved against
the RTL that it builds.

Verification and sign-off
-------------------------

The specification, the reference model and the Murphi models of the bank
lookup pipeline come before the RTL. The top-level testbench checks all
outputs against its scoreboard and tests the bank where it stands, as
instance ``dut.u_bank0``. Its runs are selected by plusarg.

======================= ================================================ =================================
Run                     Content                                          Printed figure
======================= ================================================ =================================
``+test=workload``      sustained workload, activity for power           ``FIGURE tokens_per_cycle X``
``+test=idle``          idle between batches, activity for idle power
``+test=single_bank``   run of lookups to one bank                       ``FIGURE bank_drain_per_cycle X``
``+test=latency``       uncontended values, largest latency seen         ``FIGURE latency_cycles X``
``+test=deep``          deep and malformed paths
``+test=table_full``    one bank filled to table-full through the stash
``+test=conflict``      type conflicts
``+test=backpressure``  random back-pressure on the outputs
``+test=apb``           register access, seed change and clear in
                        mid-traffic
``+test=resets``        each reset alone and together, in mid-traffic,
                        at its minimum length
======================= ================================================ =================================

The Murphi models run with ``make model``, outside CI. Sign-off is
``signoff run`` on ``signoff/kpd_bank.toml`` and then on
``signoff/kpd_top.toml``, in both modes at SS, TT and FF. Project scripts
cover the checks that the command does not make: the scan shift simulation
through all chains, the four-state reset simulation, flat timing
across the hierarchy, utilization, port skew and insertion delay, SLVT share,
gated-flop share, idle against full power, and the capacitance and WNS
correlation. The floorplan check (``flow/check_layout.py``) holds the placed
design and the flow settings to the floorplan and scan targets in CI.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``c9b0cf3``, once both levels had
reached GDS and been through a whole sign-off run, with coverage at 100% of
lines and more than 98% of branches at both levels. The idle runs of that
pass gave the reason for the clock-gating change (section Scan and clock
gating), and the RTL is now frozen at commit ``8e35e6a``, with the outlines
of both levels frozen beside it. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, and CI checks
coverage from the freeze on.

Flow
----

======================== ==========================================================
Stage                    Work
======================== ==========================================================
synthesis                RTL to netlist with the dont-use list and clock gates kept
floorplan                die and core, macro and pin placement, scan flop swap
power grid               rails, straps, M8 and M9 mesh at the top, stacked vias
placement                global and detailed placement, scan stitching, SLVT swap
clock tree               leaf-gated tree with the partition pins reached early
global route             routing estimate, capacitance and WNS correlation point
detailed route           final routing and repair
finishing                fill, GDS merge and the hand-off views
ECO                      changes on the frozen database
======================== ==========================================================

The counter clear is made on the routed top at the net level. One OA211 gate
drives the new active-low counter-reset net from the core reset, the take
pulse and ``seed_loaded & pending_count_clear``. Trunk buffers and inverters
feed new leaf buffers, which take the counter pins of reset nets shared with
other logic, and the reset tree's buffers that drive counter pins alone,
whose inputs move onto the trunk. A scan input that the stitch hung on the
reset tree is a chain link, not a counter pin, and stays where it is. Every
clock gate, count flop and incrementer
stays in place with only its reset input moved, so no base cell is removed.
The four new flops are scan flops on the existing gated clocks, each stitched
into a chain of its own clock ahead of its nearest chain flop.

Each stage is a separate Tcl script that saves its database. Python scripts
generate the technology set-up from the installed kit: the dont-use list with
a reason for each cell, the Vt mix, the layer ranges and the per-layer R and C
used for estimation. The set-up only tightens what the kit allows.
