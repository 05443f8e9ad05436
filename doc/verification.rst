Verification
============

The top-level testbench ``kpd_tb`` (``tb/kpd_tb.sv`` with the package
``tb/kpd_tb_pkg.sv``) drives ``kpd_top`` through its ports alone and checks
every result, flag, ready and register against a model of its own. Run with
``+watch`` and the watchers of ``tb/kpd_tb_watch.sv``, which are bound into
the macro models and into ``kpd_bank``, it also checks the macro clock pins
and the credits that each bank returns, which no port of the top shows. The
model
is written from the interface specification and shares no code with the RTL or
with the reference model in ``model/``. The bench runs in Verilator, and
sign-off runs the same bench on the RTL, on the netlists and on mutants. The
bank partition has no bench of its own and is tested where it stands, as
instance ``dut.u_bank0`` of the top.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (1.0 ns in functional mode), and
``pclk`` runs at 10 ns with a phase offset of 0.37 ns, so that no edge of one
clock meets an edge of the other. Scan inputs are held at 0. The high phase of
``clk`` is cut to whole picoseconds and the low phase takes the rest, so that
the 0.909 ns period of the faster speed grade is kept exactly. With two equal
halves, each rounded to 455 ps, ``clk`` ran at 0.910 ns.

The core side of the bench works once per cycle at the falling edge of
``clk``. It drives ``tokN_tvalid``, ``tokN_tdata`` and ``colN_tready``, and a
transfer is counted for the next rising edge when valid and ready are both
high. This is exact because every ready and valid of the block comes from a
flop. The APB master drives at the falling edge of ``pclk`` and samples 4 ns
later, so registered and combinational answers are both seen before the edge
that ends the access. Resets are asserted and released 0.25 ns after a falling
edge of ``clk``, away from every clock edge.

The bench keeps its own random generator (``+seed=N`` changes it), so its
stimulus does not move when a simulator reseeds ``$urandom``. Every token
carries random bits in the fields that the lanes must ignore. Every value is
unique through a count in its low 32 bits, which lets each result be matched
to the value that caused it.

Scoreboard
----------

A model of each lane takes every accepted token and keeps its hash, stack,
depth, excess depth and format errors as the interface specification, section
Path hash, states. Each accepted value becomes an expected result with its
lane, type, row, hash, too-deep status and epoch. An epoch ends at each clear
and each core reset, and the path rules apply within one epoch.

The order between lanes into one bank depends on the grants, so most results
cannot be predicted exactly. The rules below hold for every result.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Check
   * - exactly once
     - Every accepted value leaves once, on class ``type >> 1``, with its
       value, row, type and lane. A result for a value that is not outstanding
       fails.
   * - order
     - A result never overtakes an older value of the same lane and path on
       its class.
   * - one ID per path
     - All results of a path carry the same ID, and no two paths share an ID.
   * - bank bits
     - ID bits 10:9 equal hash bits 45:44.
   * - new path
     - Exactly one result of each path that has an ID is flagged new-path,
       and never together with type-conflict.
   * - ID order
     - The ID counts of a bank run from 0 without a gap, and the misses of one
       lane get increasing counts.
   * - type conflict
     - For each type that a path sees after its first, exactly one result is
       flagged. No result of the first type is flagged.
   * - table-full
     - The result has ID 0 and no other flag, and every result of that path in
       the epoch is table-full. At the end of the epoch its bucket holds four
       entries and the stash sixteen, or the bank has used 512 IDs.
   * - capacity
     - A bank holds at most 512 paths, at most 16 of them past full buckets.
   * - too deep
     - A value at excess depth has the too-deep flag, ID 0 and no other flag,
       and changes no table or counter.
   * - zero bits
     - Result bits 111:108 are 0.
   * - counters
     - ``INSERT_COUNTn``, ``CONFLICT_COUNTn``, ``FULL_COUNTn`` and
       ``FORMAT_COUNTn`` equal the events counted since the last core reset,
       when read with no traffic in flight.

Values accepted in one cycle while nothing else is in flight form a group.
Their queue order is known (ascending lane within the cycle), so the bench
predicts each of their results exactly, with the ID count, the flags and
table-full. The prediction uses a model of every bank with its bucket fill,
stash fill and ID count, built from all earlier results. Results of later
values that leave first on another class wait until the group has been
checked.

The port rules are checked in every cycle. While ``colN_tvalid`` is high and
``colN_tready`` low, valid must stay high and data must not change. From the
8th cycle of a core reset until the first ready after it, every
``tokN_tready`` and ``colN_tvalid`` must be low, and no ready may rise within
128 cycles of the end of the reset. After 4 ``pclk`` edges of an APB reset,
``apb_pready`` must be low. The simulator has no setup time, so a
synchronizer's first stage always takes a reset pin at the first edge after
it falls; the interface specification allows one period more for a first
stage that takes it one edge late. STATUS, SEED_LO and SEED_HI must answer
without a wait state. Every access that ends with ``apb_pslverr`` high must
read zero.

Some cases time their values. A timed value is sent while nothing else waits
for its bank or its class, and its result must leave exactly 7 cycles after the
value was taken, as the interface specification gives. The bench counts the
results it has timed, and a case fails if that count falls short.

Macro and partition checks
--------------------------

Clock gating of the macros is a requirement, but a gate held open, a way
macro read for a too-deep request and a bank that returns too few credits
change nothing at the ports of the top. Three checks therefore look at the
pins of the macro models (``fakeregfile_128x64`` and ``fakeregfile_32x46``)
and at the ports of ``kpd_bank``. These keep their names in the RTL and in
both netlists, where the hierarchy inside each level is flattened. A watcher
module is bound into each macro model and into ``kpd_bank``, and takes its
bank, way or lane from its own instance path (``u_bankN``, ``g_way[N]``,
``g_lane[N]``), which holds those names in every setting. No internal RTL
name is referenced.

At the end of every run the bench requires 16 way macros and 4 stack macros
to be watched, at least one edge at each of the 40 macro clock pins (every
pin pulses during the power-up reset), and all four banks with at least four
judged credit returns where the banks are watched (see Returned credits). A
watcher that is not bound, or a path that names no bank, way or lane,
therefore fails the run.

Sign-off's design check bars the bench of the design from reaching inside
it (item ``bench/inside``), and the three ``bind`` statements do. The watchers
therefore stand in a second bench: the same ``kpd_tb`` with
``tb/kpd_tb_watch.sv`` added and ``+watch`` on each of the ten runs, entered
under ``[[extra_bench]]`` in both sign-off configurations. Sign-off counts
that bench for coverage and mutants but not at a release, where the mutant
bars bind on the design's own bench alone. Its netlist simulation runs the
design's own bench. Without ``+watch`` the bench judges no
macro pin or credit and says so, and a run with watchers bound but no
``+watch`` fails. ``make sim`` runs every run both ways.

To see that the watchers hold on the netlists as well, the bench with them
was built by hand, as sign-off's netlist simulation builds it, on the flattened synthesized and final netlists of the
last whole sign-off runs at both levels. All ten runs passed on each from all
ones and from three random starts, 160 runs in all, and each printed the same
edge and credit counts as on the RTL.

For the counter-clear top of release 1.2 this is a make target, ``make
eco-count-clear-netlist-bench`` (``scripts/netlist_bench.py``). It runs the
patched bench with the watchers and ``+watch`` on the routed netlists of the
ECO'd top and the bank (``final.v`` of each), with the kit's cell models and
the project's macro models, every one of the twelve runs from X in four
states and from a random two-state start of ``kpd_top``. A run passes when
it ends with ``BENCH PASS`` and no ``ERROR`` line, the watchers print their
summary, and, for the run from X, that summary (macro clock edges at each
pin kind and credit returns judged) equals the one of the same run on the
patched RTL, simulated from X by the same command. The RTL is run by the same
simulator because Verilator starts the two clocks in another phase, which
moves the crossings by a cycle: on the RTL, ``apb`` counts 27,840 way-read
edges in Verilator and 27,888 in the checks' simulator, and the netlist
27,888. ``make eco-count-clear-netlist-bench-fault`` ties the enable of way
0's read clock gate in the bank's netlist high, and the ``idle`` run must
fail with the watcher's message; it does (``bank 0 way 0 read clock rose at
44.5 ns without ren_in or the core reset``).

At commit ``6e20250`` all 24 runs passed (``NETLIST BENCH PASS: 24 runs``,
about ten minutes at three runs side by side), and every run from X printed
the RTL's counts, for example 640 way-read, 2,688 way-write, 160 stack-read
and 160 stack-write edges in ``idle`` and 535 judged credit returns in
``resets``. The runs from the random start printed the same counts. The
fault target failed as expected. The deposit watcher is not run on the
netlists, since the counters' names are gone there.

Core reset model
~~~~~~~~~~~~~~~~

Every macro wrapper ORs the synchronized core reset into both gate enables,
so each macro clock pin pulses in every cycle of a core reset with its access
enable low. The bench rebuilds that reset from ``rst_n``, which it samples at
each rising edge of ``clk`` as the synchronizer's first stage does, with the
register delays of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 22 40 12

   * - Wrapper
     - Reset input
     - Path from ``rst_n``
     - Edges
   * - ``kpd_ram_32x46`` of each lane
     - ``core_reset``
     - two-stage synchronizer, ``core_reset`` flop
     - 3
   * - ``kpd_ram_128x64`` of each bank
     - the bank's ``reset``
     - two-stage synchronizer, ``bank_reset_n``, the bank's reset flop
     - 4

Nothing is judged before ``rst_n`` has been sampled three or four times, so a
random start state is never judged. The allowance is exact, not a window. On
copies of the bench, a model one edge early failed the ``idle`` and
``resets`` runs at the first edge after the power-up reset, and a model one
edge late failed the ``resets`` run at the first edge of a reset in traffic.

Macro clock pins
~~~~~~~~~~~~~~~~

At every rising edge of a macro's ``rclk`` and ``wclk`` the watcher reads
``ren_in`` or ``wen_in`` at that edge, as the macro model reads it, and so
sees the enable as it stood before the edge. Each edge must have its enable
set or fall within the wrapper's reset. The enable is not sampled at the
bench's falling edge, which reads the next cycle's value, nor taken from the
gate's own enable net, which a gate held open forces (design review, finding
F17). The first bad edge of each pin fails the run and later ones are only
counted. Every run prints its edge counts for the way and stack macros' read
and write pins.

In the ``idle`` run no macro clock pin may pulse in the 3,000-cycle steady
window (``idle_macro_clocks``), which is idle as the specification defines it.

Way macro reads
~~~~~~~~~~~~~~~

A read edge with ``ren_in`` set outside the bank's reset is counted for its
way. The scoreboard counts, for each bank, the values sent to it that are
not too deep, from its own lane model. Whenever no result of a bank is
outstanding, each of its four ways must have been read exactly that many
times. A clear needs no correction, because no value is looked up across
the sweep and the sweep reads nothing. A core reset drops the lookups in
flight, so both counts start again in every cycle of the bank's reset. The
count is needed because a read clock that follows a raised enable passes the
clock check (finding F19).

Returned credits
~~~~~~~~~~~~~~~~

The watcher in each bank samples ``ctl_clear``, ``ctl_busy``, ``req_credit``
and ``req_valid`` at every rising edge of ``clk``. A count of ``req_credit``
pulses starts afresh in every cycle of the bank's reset and at each
``ctl_clear`` pulse. It is judged at the first valid request slot after it, because the top
grants nothing until every bank has returned its credits, so that all pulses
before it are returned credits. A bank that gets no request is judged at the
next clear or at the end of the run, once ``ctl_busy`` has risen and fallen. The
count must be exactly the queue depth, 14, or the value given with
``+queue_depth=N``. A count cut short by a reset is dropped, and a bank that
has not finished its return at the end of a run fails. A count is used
because the first stall of a run to one bank cannot tell 12 to 14 credits
apart (finding F18).

Sign-off's mutant simulation of the top flattens ``kpd_top`` with its banks
into one module, so no ``kpd_bank`` instance is left to watch. A run with no
bank watcher prints that no credit return is judged and goes on, while a run
with one to three bank watchers fails. The credit logic is covered by the
bank's own mutant run, in which the bank stands as a module.

Runs
----

Each run is one entry of the bench in ``designs/kpd_top.json`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Sustained traffic on all four lanes in every cycle, with 60% values,
       paths spread evenly over the banks, all eight types and outputs always
       ready. Throughput is measured over 3,000 cycles.
   * - ``idle``
     - 3,000 cycles with no traffic. Nothing leaves, no ready falls, no
       macro clock pin pulses, and the counters and STATUS read 0.
   * - ``single_bank``
     - All lanes send values of paths in one bank. The drain rate is measured
       over 1,000 cycles, every lane must stall and drop its ready, and each
       lane must get at least 15% of the tokens under the rotating priority.
   * - ``latency``
     - 80 single values on random lanes and depths, one in flight at a time,
       all predicted exactly. The stall counters stay 0. Then timed values
       after 3,000 and 2,000 idle cycles and pairs of values into one bank 1
       to 12 cycles apart.
   * - ``deep``
     - Values at depth 0 and 32, excess depth up to the limit of 65,535 and
       its unwinding, a close at depth 0, reserved kinds and the format
       counters. Each lane reaches depth 32 on a path of another bank, so
       values at excess depth pass through all four banks, and three format
       counters are run past 100,000.
   * - ``table_full``
     - Same-bucket requests one, two and three apart, stash inserts and
       table-full by a full stash, in every bank. Then every bank is filled
       to 512 IDs, each class carries four backlogged banks in turn, and each
       ``FULL_COUNTn`` is run past 17,000. Last, the path in stash slot 1 of
       each bank takes type 0 and then type 1 twice.
   * - ``conflict``
     - All eight types on one path from four lanes, conflict updates one, two
       and three requests apart, and random types on a few paths.
   * - ``backpressure``
     - Random, long and uneven ready on the four outputs, with gaps in the
       token inputs.
   * - ``apb``
     - Register values after reset, reads and writes, errors, a seed write
       alone, clears in traffic and a clear written during a clear, then
       counter reads and two clears while every unit is idle, and a clear
       while one output is held by its tready.
   * - ``resets``
     - Each reset alone and both together at their minimum lengths, in
       traffic and while every unit is idle, resets in every cycle of an APB
       handshake, and the seed taken by a core reset.

Named cases
-----------

Each case has a comment label of the same name in the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Case
     - Run
     - Finding
     - What it catches
   * - ``f1_tokens_per_cycle``
     - ``workload``
     - F1
     - throughput below 3.5 tokens per cycle
   * - ``f1_bank_drain``
     - ``single_bank``
     - F1
     - a bank draining below one result per cycle
   * - ``f2_one_apart``, ``f2_one_apart_same_bucket``, ``f2_two_apart``,
       ``f2_three_apart``
     - ``table_full``
     - F2
     - a request that misses an insert one, two or three places ahead in its
       bucket
   * - ``f2_two_older_inserts``, ``f2_third_insert``,
       ``f2_three_apart_two_older``
     - ``table_full``
     - F2
     - a request that misses one of two older inserts to its bucket, or
       overwrites its way
   * - ``f2_conflict_update``, ``conflict_one_two_three_apart``
     - ``table_full``, ``conflict``
     - F2
     - a lost conflict update, which flags the same type twice
   * - ``f3_consecutive_stash``, ``f3_four_stash``, ``f3_stash_full``
     - ``table_full``
     - F3
     - two stash inserts in one slot, which gives a path a second ID
   * - ``stash_slot_types``
     - ``table_full``
     -
     - a type bit lost when stash slot 1 is read, which flags a repeated type
       as a conflict again
   * - ``f4_partial_grants``, ``single_bank_rotation``
     - ``single_bank``
     - F4
     - one path flagged new twice when a bank grants part of a cycle's
       requests, or a priority that does not rotate
   * - ``crossbar_rotation``
     - ``table_full``
     - F1
     - a class output that does not take the banks in turn, checked as each
       bank's share of a class, at least 80% of a fair quarter
   * - ``f5_clear_in_traffic``, ``clear_new_seed``, ``clear_twice``
     - ``apb``
     - F5, R2
     - a path with two IDs in one epoch, a lookup across the sweep, a lane
       that takes more than its buffer while stopped, or a clear run with the
       wrong seed
   * - ``seed_write_alone``, ``seed_at_reset``
     - ``apb``, ``resets``
     - R1
     - a seed that takes effect without a clear or core reset, or that an APB
       reset changes
   * - ``f6_reset_values``
     - ``idle``
     - F6
     - a counter, valid bit or ready that keeps its power-up value through
       reset
   * - ``idle_macro_clocks``
     - ``idle``
     - F17
     - a macro clock pin that pulses while the block is idle, even with its
       enable set
   * - ``f7_token_after_reset``, ``core_reset_alone``, ``both_resets``,
       ``random_start``
     - ``resets``
     - F7
     - a token taken before every bank has returned its credits
   * - ``f8_handshake_reset``, ``r4_stale_request``, ``f8_stale_ack``,
       ``f8_refused_write``
     - ``resets``
     - F8, R4
     - a refused write that still clears, a read that completes with wrong
       data or is refused with data, or an access that completes on an old
       acknowledge
   * - ``first_token_after_idle``, ``idle_banks_together``
     - ``latency``
     - F14, F15
     - a token after thousands of idle cycles with toggling data, or a
       request into a bank idle that long, that is lost, changed or late
   * - ``idle_bank_first_cycle``
     - ``latency``
     - F14
     - a request that reaches a bank in the first cycle after the bank has
       emptied and is lost, changed or late, or misses the entry just written
   * - ``idle_counter_read``, ``idle_clear``, ``idle_clear_new_seed``
     - ``apb``
     - F14
     - a counter read or a clear that fails while every unit is idle, or an
       idle clear that leaves the tables or the seed
   * - ``clear_output_held``
     - ``apb``
     -
     - ``STATUS.CLEAR_BUSY`` reading 0 while a result from before the clear
       waits on an output held by its tready, 528 cycles into the clear, or a
       ``STATUS`` other than 0 once that result has left
   * - ``idle_core_reset``, ``idle_apb_reset``, ``idle_both_resets``
     - ``resets``
     - F6, F7
     - a reset that misses a unit with its clock stopped, a path that
       outlives a core reset or is lost by an APB reset, or a port or access
       that fails in the first cycle after an idle reset

A clear in traffic is written only while every lane stands inside a record,
at least six tokens past its last visit to depth 0. The lanes then return to
depth 0 on their own, and the first visit after the write has been
acknowledged is the boundary of the epoch. A lane may take at most two tokens
past its boundary (its input buffer) until at least 128 cycles after the last
lane has stopped.

In ``f8_handshake_reset`` a core reset starts in every ``clk`` cycle of the
80 ns from the start of a write to ``CTRL`` and of a read of ``FORMAT_COUNT0``
(see Reset sweep). The access with its return to zero takes about 75 ns. An
APB reset, and both resets together, start at every ``pclk`` cycle from 0 to
80 ns.
A read that ends without an error must return the count from before the reset.
After a core reset, a path inserted in the first cycle must still be found 250
cycles later, and every ready must stay high meanwhile (``r4_stale_request``).
STATUS must then read 0, so no clear is left running from a refused write
(``f8_refused_write``). After an APB reset a write to ``CTRL`` may or may not
have reached the core, so a probe value shows whether the tables were cleared.
A write that completed before the APB reset must have cleared them.

In the idle reset cases every lane has first sent one value to a path of its own
bank, and nothing has moved for 300 cycles. The reset is then asserted at its
minimum length. From the first cycle after it, every lane offers the same path
again and a register access starts: a read of ``FORMAT_COUNT1`` after an APB
reset, which must return the count from before it, and otherwise the access of
``core_reset_alone`` or ``both_resets``. The four values are predicted exactly
and timed, so a core reset must have removed the paths and an APB reset must
have kept them.

``stash_slot_types`` uses the second path of ``f3_consecutive_stash`` in each
bank. These are the first two stash inserts of the epoch, and the stash fills
its lowest free slot, so that path stands in slot 1 at any clock period until
the run ends. The bench checks the premise from its own count of stash
inserts, which must be 2 after that group. At the end of the run each lane
sends the path of its own bank a value of type 0 and then two of type 1, each
group alone, so that every lookup reads the slot and none is forwarded from
the pipeline. The last value needs bit 1 of the slot's types and must flag no
conflict, which the exact prediction, the conflict rules and a count of each
bank's conflicts across that group check.

In ``idle_bank_first_cycle`` two lanes send one value each into the same bank,
the second 1 to 12 cycles after the first, once on the same path and once on
another path of the same bucket. A value spends fewer than 7 cycles in a bank,
so for each part of the bank one of the gaps brings the second request in the
first cycle after that part has emptied. Every path is sent again at the end
and must keep its ID.

Reset cases
-----------

The requirements name the reset cases below, and each of them is tested in the
``resets`` run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Where it is tested
   * - each reset alone
     - ``core_reset_alone`` and ``idle_core_reset`` for ``rst_n``,
       ``apb_reset_alone`` and ``idle_apb_reset`` for ``presetn``, and each
       alone in ``f8_handshake_reset``
   * - each reset in mid-traffic
     - ``core_reset_alone``, ``apb_reset_alone``, ``both_resets`` and
       ``random_start``, with all four lanes sending
   * - an access in the first cycle after each reset ends
     - ``core_reset_alone``, ``apb_reset_alone``, ``both_resets`` and the
       three idle reset cases, with tokens offered from the first ``clk``
       cycle and an APB access from the first ``pclk`` cycle
   * - the minimum length, alone and together
     - every reset of the run except ``long_core_reset`` lasts 40 ns, which is
       4 ``pclk`` periods and longer than 8 ``clk`` periods
   * - from a random start state
     - ``random_start``, three core resets at random points of traffic, each
       joined by an APB reset at random
   * - in each cycle of a transfer between clocks
     - ``f8_handshake_reset``, over a register access and its return to zero

A power-up from random register values is not part of ``make sim``. It was run
by hand at commit ``f0898b5``, and all ten runs passed from three random starts
(``+verilator+rand+reset+2`` with ``+verilator+seed+1``, ``2`` and ``3``).
Sign-off's netlist simulations start every run from three random states and
from all ones, and were not run for these cases.

Two kinds of reset are not tested. A reset shorter than its minimum length is
outside the specification, and a reset in each cycle of a clear's drain and
sweep is not named by the requirements.

Reset sweep
-----------

The core-reset starts of ``f8_handshake_reset`` are whole multiples of the
bench's own ``clk`` period, from 0 to the first multiple at or past 80 ns
after the access starts. At 1.0 ns these are the 81 starts from 0 to 80 ns,
as before. At 0.909 ns they are 90 starts from 0 to 80.9 ns, because 80 ns is
88.01 periods and can reach 8 ps into a 90th cycle. The core-reset part of
``count_clear`` sweeps a COUNT_CLEAR write in the same way. The APB-reset
starts stay at every 10 ns, one in each ``pclk`` cycle.

The sweep is judged by the clock rather than by its offsets. Each case counts
the ``clk`` rising edges from its first possible start, 0.25 ns after the
falling edge of ``pclk`` at which ``apb_psel`` rises, to the moment its core
reset is asserted, which gives the cycle of the access in which the reset
started. The same count over 80 ns gives the number of cycles that the access
spans, and the largest over the cases is the span of the sweep. At its end
the run prints the distinct cycles that saw a start, for each kind of access,
and fails if a cycle of the span saw none::

   reset sweep: core resets started in 90 of the 90 clk cycles of a CTRL write handshake at 0.909 ns

The counts below come from ``make sim-resets`` and ``make
eco-count-clear-sim-count_clear``, each also with ``SIM_PERIOD_NS=0.909``, at
commit ``9103676``. Every run passed with and without ``+watch``, and the
counts were the same both ways. The bank is tested where it stands in the
top, so its ``resets`` run is the top's.

.. list-table::
   :header-rows: 1
   :widths: 30 16 26 14 14

   * - Bench
     - Run
     - Access
     - 1.0 ns
     - 0.909 ns
   * - ``kpd_tb``, ``kpd_top`` and ``kpd_bank``
     - ``resets``
     - ``CTRL`` write
     - 81 of 81
     - 90 of 90
   * - ``kpd_tb``, ``kpd_top`` and ``kpd_bank``
     - ``resets``
     - ``FORMAT_COUNT0`` read
     - 81 of 81
     - 90 of 90
   * - counter-clear bench
     - ``count_clear``
     - COUNT_CLEAR write
     - 81 of 81
     - 90 of 90

The same count on copies of the bench made at commit ``2c83146``, which are
not kept, shows what the earlier sweeps left out. With one fixed phase the 81 starts of 1 ns steps would reach 81 distinct
cycles at 0.909 ns. They reach fewer, because each start belongs to an access
of its own and the phase of ``clk`` to ``pclk`` moves from one access to the
next.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Sweep
     - 1.0 ns
     - 0.909 ns
   * - 1 ns steps, ``clk`` at 0.910 ns (the bench before)
     - 81 of 81
     - 70 and 71 of 89
   * - 1 ns steps, exact clock
     - 81 of 81
     - 73 and 74 of 90
   * - steps of 0.909 ns, ``clk`` at 0.910 ns
     - 81 of 81
     - 83 and 82 of 89
   * - steps of two periods, the counter-clear bench's 2 ns at 1.0 ns
     - 41 of 81
     - 45 of 90

The last row is the fault case ``bench_reset_sweep_two_periods``, and
``eco_count_clear_reset_sweep_two_periods`` does the same in ``count_clear``,
where it gives 41 of 81. Both runs fail on the count alone, with every case
passing. A copy that counted no start failed as a bench fault instead of
passing with 0 of 0 cycles.

``count_clear`` now takes 81 core-reset cases at 1.0 ns instead of 41 and ends
at 173 us (186 us at 0.909 ns), so its watchdog was raised from 200 us to
300 us.

Sign-off's function checks were then run at commit ``9103676``, one level
after the other, with ``signoff run signoff/NAME.toml -j 4 --only
design,bench,coverage,mutants`` (the counter-clear top after ``make
eco-count-clear-sources``). Every item passed at the three levels, and the
verdict was SIGNOFF PARTIAL for the checks left out. The figures equal those
of the earlier runs. The bench figures are those of ``runs/signoff.csv``
(3.74 tokens per cycle, a drain of 1.000 and a latency of 7 cycles), so the
record was not renewed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 18 14 14

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Control
   * - ``kpd_bank``
     - 10 of 10 runs
     - 100%
     - 98.9%, 93 of 94
     - 30 of 30
     - 18 of 20
   * - ``kpd_top``
     - 10 of 10 runs
     - 100%
     - 99.6%, 223 of 224
     - 28 of 30
     - 20 of 20
   * - ``kpd_top_count_clear``
     - 12 of 12 runs
     - 100%
     - 99.6%, 225 of 226
     - 28 of 30
     - 20 of 20

The mutant scores count the watcher bench. The design's own bench alone
caught 27 of 30 and 17 of 20 in the bank, and 26 of 30 and 19 of 20 at both
tops. The survivors are the four of the base levels, worked through under
Running.

Handshake guards
----------------

Each side of the register handshake takes a request or an acknowledge only
after it has seen that signal low since its own reset (design review, finding
F8). No port shows either guard while every reset lasts at least its minimum
length, so the bench cannot catch their removal. Each guard was removed in turn
on a copy of the RTL at commit ``f0898b5``, and all ten runs still passed, from
zero and from three random starts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Guard
     - Removed by
     - Stale signal that it stops
   * - core side
     - ``armed <= 1'b1`` for ``armed <= !reset`` in the reset branch of
       ``kpd_apb_core``
     - a request still high when the core leaves reset
   * - APB side
     - ``armed <= 1'b1`` for ``armed <= 1'b0`` in the reset branch of
       ``kpd_apb_regs``
     - an acknowledge still high when the APB side leaves reset

The core's guard matters only if a core reset ends while the request is still
high. The case below is one case of ``f8_handshake_reset``, a core reset that
starts 13 ns into a write to ``CTRL``. Times are counted from the rise of
``apb_psel``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Time (ns)
     - Edge
     - Event
   * - 5.0
     - ``pclk``
     - The APB side takes the access as a core access.
   * - 13.3
     -
     - ``rst_n`` falls.
   * - 15.0
     - ``pclk``
     - The request rises.
   * - 16.1
     - ``clk``
     - The core's reset rises, three ``clk`` edges after ``rst_n``.
   * - 17.1
     - ``clk``
     - The core's synchronizer shows the request high. The core is in reset
       and takes nothing.
   * - 25.0
     - ``pclk``
     - The APB side's synchronizer takes the core's reset.
   * - 35.0
     - ``pclk``
     - The APB side sees the core in reset.
   * - 45.0
     - ``pclk``
     - The APB side withdraws the request and ends the access with
       ``apb_pslverr``.
   * - 46.1
     - ``clk``
     - The core's synchronizer shows the request low.
   * - 53.3
     -
     - ``rst_n`` rises, 40 ns after it fell.
   * - 56.1
     - ``clk``
     - The core's reset falls.
   * - 57.1
     - ``clk``
     - The first edge out of reset finds the request low, so the core arms for
       the next request whether the guard is there or not.

The APB side withdraws the request at its third ``pclk`` edge after the core's
reset rises, at most 30 ns later, and the core sees the request low one or two
``clk`` cycles after that. The core's reset lasts 40 ``clk`` cycles, so the
request has been low for at least 9 cycles when it ends. A new request cannot
rise in that time, because the APB side raises none while it sees the core in
reset, and it sees the reset until 2 or 3 ``pclk`` edges after its end. Over the
96 core resets of the ``resets`` run that met a raised request, a monitor in a
copy of the bench saw the request low 30 or 31 cycles after the core's reset
rose, and never later.

The APB side's guard is held off in the same way. The request falls at the
first ``pclk`` edge of the APB side's reset, the core drops its acknowledge
within 3 ``clk`` cycles, and the APB side's synchronizer shows it low two
``pclk`` edges later, while that reset lasts four edges. The monitor saw the
acknowledge low 10 to 30 ns after the APB side's reset rose, and at least one
``pclk`` period before it ended.

A bench that shortens the core reset to 25 ns or 20 ns, on a copy, fails the
RTL without the core's guard in ``r4_stale_request`` (``tok0_tready fell on an
idle lane with no clear asked for``) and passes the real RTL. Such a reset is
outside the specification, so the bench does not apply it. Neither removal is
kept as a fault case, because ``make sim-cases`` needs each case to fail.

Figures
-------

Three runs print a figure for a goal of the requirements. The values were
measured on the RTL at its own ``QUEUE_DEPTH``, by ``make sim`` and by
sign-off's bench check at commit ``f0898b5``, on the RTL with the idle gates
(commit ``bd3eda6``). The same bench gave the same three figures, and passed
all ten runs, on the RTL before the idle gates (commit ``c9b0cf3``).

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 14 14

   * - Figure
     - Run
     - Measured over
     - Limit
     - Measured
   * - ``tokens_per_cycle``
     - ``workload``
     - 3,000 cycles after 300 of warm-up
     - at least 3.5
     - 3.740
   * - ``bank_drain_per_cycle``
     - ``single_bank``
     - 1,000 cycles after 200 of warm-up
     - at least 1.0
     - 1.000
   * - ``latency_cycles``
     - ``latency``
     - largest of 80 uncontended values
     - at most 10
     - 7

The ``workload`` and ``idle`` runs also print ``steady_start_ns`` and
``steady_end_ns``, which bound their steady windows for the power figures.

Running
-------

``make sim`` builds the bench with the project's own macro and clock-gate
models and runs every entry. ``make sim-NAME`` runs one of them, and the logs
are kept in ``build/sim``. With ``SIM_PERIOD_NS=0.909`` the runs take that
core period, and their logs carry it in their names. ``make sim`` took 4.0 s of processor time at commit
``f0898b5``, 1.3 s of it in the ``resets`` run. With the macro and partition
checks it takes 3.5 s, 1.3 s of it in ``resets``.

The results of sign-off's function checks on the RTL frozen at ``8e35e6a``
were as follows. The earlier figures come from the whole sign-off runs of the
bank at commit ``38acba2`` and of the top at ``d8382f4``, with bench times
from commit ``f0898b5``. The figures with the macro and partition checks come
from the whole sign-off runs of both levels at commit ``6b08b82``, which count
the watcher bench for coverage and mutants. The release runs at the same
commit count the design's own bench alone and gave the earlier scores again
(``runs/signoff_1_1.rst``). The uncovered branch is the wait of the bank's sweep
sequence for its pipeline to empty, which the top never uses, because it sends
a bank its clear only after the bank has drained.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Check
     - Earlier bench
     - With macro and partition checks
     - Bar
   * - design
     - passed
     - passes; the ``bind`` statements stand in the watcher bench
     - every item
   * - bench, ``kpd_top``
     - all 10 runs pass, 4.9 s of processor time
     - all 10 runs pass, 4.3 s
     - every run, 40 s
   * - bench, ``kpd_bank`` at ``dut.u_bank0``
     - all 10 runs pass, 6.4 s of processor time
     - all 10 runs pass, 4.3 s
     - every run, 40 s
   * - line coverage
     - 100% at both levels
     - 100% at both levels
     - 90%
   * - branch coverage
     - 98.9% at ``kpd_bank``, 99.6% at ``kpd_top``
     - 98.9% at ``kpd_bank``, 99.6% at ``kpd_top``
     - 90%
   * - mutants, all modules
     - 26 of 30 caught at ``kpd_top``, 27 of 30 at ``kpd_bank``
     - 28 of 30 at ``kpd_top``, 30 of 30 at ``kpd_bank``
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught at ``kpd_top``, 17 of 20 at ``kpd_bank``
     - 20 of 20 at ``kpd_top``, 18 of 20 at ``kpd_bank``
     - 14 of 20

The new checks caught the seven mutants below, which the earlier bench let
survive.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - Level
     - Mutant
     - Run
     - Check
   * - ``kpd_bank``
     - bit 0 of the sweep's credit count held at 0 (``kpd_bank_clear.sv``
       line 85), 8 credits instead of 14
     - ``idle``
     - returned credits
   * - ``kpd_bank``
     - read gate enable of way 0 stuck at 1
     - ``idle``
     - macro clock pins
   * - ``kpd_bank``
     - reset term inverted in the read gate enable of way 1
     - ``idle``
     - macro clock pins
   * - ``kpd_bank``
     - write gate enable of way 0 stuck at 1
     - ``conflict``
     - macro clock pins
   * - ``kpd_top``
     - write gate enable of lane 0's stack macro stuck at 1
     - ``single_bank``
     - macro clock pins
   * - ``kpd_top``
     - reset term inverted in the read gate enable of bank 3, way 1
     - ``single_bank``
     - macro clock pins
   * - ``kpd_top``
     - ``!head_request.too_deep`` stuck at 1 in bank 3's way read enable
     - ``deep``
     - way macro reads

Four mutants survive. None of them changes what is seen at the ports of
either level or at the macro pins, as each case below works through.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Survivor and why no check shows it
   * - ``kpd_top``
     - The depth compared with 0 instead of 1 where a pop loads the next
       hash (``last_level`` in ``kpd_lane``), so a pop from depth 1 takes
       the top of the stack instead of the active seed. At depth 1 the top of
       the stack holds the hash pushed at depth 0, which is the active seed.
       The seed changes only by a clear or a core reset, and a clear takes
       effect only once every lane stands at depth 0, so the two sources
       always agree. The stack macro's enables and addresses do not use the
       compare, so its pins do not change either.
   * - ``kpd_top``
     - Bank 0's credit dropped from the clear's quiet condition
       (``credit_arriving``). A request's credit leaves the bank when the
       request leaves the queue, before its result is sent, so once the
       outstanding count of bank 0 is zero no credit of it is on its way and
       the term never decides. The clear starts on the same cycle, and the
       bank returns the same 14 credits after its sweep.
   * - ``kpd_bank``
     - The read stage left out of the clear's wait for an empty pipeline
       (``pipeline_empty``). The top sends a clear only to a drained bank,
       after four quiet cycles, so the read stage is empty whenever the
       sweep sequence waits. The sequence, the sweep's macro writes and the
       returned credits are those of the real RTL. This is the branch that
       coverage does not reach.
   * - ``kpd_bank``
     - The reset of the table-full event output removed. At the first edge
       at which the bank's reset acts, the output takes the last decision of
       the pipeline, and any pulse reaches the top's counters at the next
       edge, while the core reset, which leads the bank's by one cycle,
       holds them cleared. Later edges of the reset give 0, because the
       decision stage is reset with the bank. No macro pin depends on it.

In the 1100 grade the same draws survive at the top. The grade bank's run at
``b3a544a`` had one more survivor, bit 1 of the types read from a stash hit
held at 0 (``rtl/kpd_bank_stash.sv``, line 80). The mutated gate is the
search's term for stash slot 1, so a path in that slot that has seen type 1
reads as if it had not. ``table_full`` caught it at 1.0 ns and not at
0.909 ns, because its random traffic moves with the period and at 0.909 ns
none of the stash hits that needed the bit landed in slot 1. The case
``stash_slot_types`` (see Named cases) now catches it at both periods. In
sign-off's mutant run it fails ``table_full`` with 14 errors at 0.909 ns, all
from the case. At 1.0 ns three errors from the earlier traffic come first,
and the run stops at the bench's limit of 20 errors with the case's last
message. The case's own check reads as follows at 0.909 ns::

   ERROR at 24946.6 ns, cycle 27444: bank 0 flagged a conflict for type 1 repeated on path 08288e93e1bf in stash slot 1

The mutant runs below were made with ``signoff run signoff/NAME.toml -j 4
--only mutants``, before the case at ``d8e25c8`` and with it at ``fe3b39f``.
``kpd_top_1100`` ran the patched bench of ``make eco-count-clear-sources``.
Sign-off drew the same mutants both times. The figures in brackets count the
design's own bench alone.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - All, with the case
     - Control, before
     - Control, with the case
   * - ``kpd_bank``
     - 30 of 30 (27)
     - 30 of 30 (27)
     - 18 of 20 (17)
     - 18 of 20 (17)
   * - ``kpd_bank_1100``
     - 29 of 30 (27)
     - 30 of 30 (28)
     - 18 of 20 (17)
     - 18 of 20 (17)
   * - ``kpd_top``
     - 28 of 30 (26)
     - 28 of 30 (26)
     - 20 of 20 (19)
     - 20 of 20 (19)
   * - ``kpd_top_1100``
     - 28 of 30 (26)
     - 28 of 30 (26)
     - 20 of 20 (19)
     - 20 of 20 (19)

The survivors at both tops are the two worked through above, and those of
both banks are the two control mutants above. At ``fe3b39f`` every run passed
with and without ``+watch`` in ``make sim`` and in ``make
eco-count-clear-sim``, each at 1.0 ns and with ``SIM_PERIOD_NS=0.909``.
Sign-off's design and bench checks passed at both grade levels, and all
thirteen cases of ``make sim-cases`` failed as expected.
``eco/count_clear/tb.patch`` still applies to the changed bench, with its
last four hunks 22 lines lower. With a third path added to
``f3_consecutive_stash`` on a copy of the bench, which is not kept, the check
of the premise failed in every bank (``bank 0 holds 3 paths in its stash
after its first two stash inserts``).

A bank mutant that held value bit 34 of a queued request at 0 survived until
commit ``f0898b5``, because every value carried zeros in bits 39:34. Those bits
are now random.

``make sim-cases`` shows that the bench fails on known faults. Each case in
``tests/cases/bench_*.patch`` patches a copy of the RTL or of the bench, and
the run named in the patch must end with ``BENCH FAIL`` and print the message
named there.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Run
     - Message
   * - ``bench_f2_no_far_forward``
     - ``table_full``
     - ``flagged new-path a second time``
   * - ``bench_f3_late_stash_slot``
     - ``table_full``
     - ``flagged new-path a second time``
   * - ``bench_r4_snapshot_reset``
     - ``resets``
     - ``across a reset at``
   * - ``bench_latency_no_bypass``
     - ``latency``
     - ``cycles after it was taken, not 7``
   * - ``bench_refused_read_data``
     - ``resets``
     - ``ended with pslverr and data``
   * - ``bench_way_read_gate_open``
     - ``workload``
     - ``read clock rose at``
   * - ``bench_way_gate_reset_inverted``
     - ``idle``
     - ``read clock rose at``
   * - ``bench_stack_write_gate_open``
     - ``deep``
     - ``stack write clock rose at``
   * - ``bench_idle_stack_reads``
     - ``idle``
     - ``macro clock edges in 3000 idle cycles``
   * - ``bench_too_deep_read``
     - ``deep``
     - ``lookups that were not too deep``
   * - ``bench_credit_count_bit``
     - ``idle``
     - ``returned 8 credits after its reset, not 14``
   * - ``bench_reset_sweep_two_periods``
     - ``resets``
     - ``no core reset started in 40 of the 81 clk cycles of a CTRL write
       handshake``
   * - ``bench_stash_slot_one_type``
     - ``table_full``
     - ``flagged a conflict for type 1 repeated on path``
   * - ``bench_clear_outputs_ignored``
     - ``apb``
     - ``while a result from before it waits on col``

The first five failed as expected at commit ``f0898b5``. The bench of commit
``b5c70c3``, before the timed values and the rule on refused reads, passed
the latency and refused-read cases, ``bench_latency_no_bypass`` with a
``latency_cycles`` figure of 8.

The next six cases belong to the macro and partition checks. They fail as
expected with those checks, and the bench of commit ``34a598e``, which lacks
them, passed every one in the run named in its case.
``bench_reset_sweep_two_periods`` patches the bench and belongs to the reset
sweep. ``bench_stash_slot_one_type`` holds bit 1 of stash slot 1's types at
0, the grade bank's mutant above, and fails as expected at commit ``fe3b39f``
both at 1.0 ns and with ``SIM_PERIOD_NS=0.909``.
``bench_clear_outputs_ignored`` takes the output buffers out of the
clear's drain again, as in release 1.6, and fails as expected in the
``clear_output_held`` case. That case holds one class, drawn at random by
the bench (``col1`` or ``col3`` in the runs seen here), so a
drain that misses only some outputs is caught only when the held class is
among them. A copy of the RTL whose drain ignored outputs 0 and 1 passed
``apb`` with the watchers, and one that ignored output 3 failed it. These
copies are not kept, and the locked bench is not changed for them.

The other new checks were each seen to fail once on a copy of the bench or of
the RTL made at commit ``d2e2abc``, as below. These copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Fault and message
   * - ``idle_bank_first_cycle``
     - The bank's input registers skip a request in the first cycle after the
       queue has emptied, with the 80 values of ``latency`` left out:
       ``results still outstanding 200 cycles after a value behind another of
       its bank``.
   * - count of timed results
     - No result is counted: ``only 0 results were timed after an idle bank
       woke`` and ``0 of the 4 values after an idle reset were timed``.
   * - ``idle_clear``
     - The write to ``CTRL`` is left out: ``STATUS reads 00000000 right after
       a clear written while idle``, then each path comes back with its old ID.
   * - ``idle_apb_reset`` counter read
     - One more format error expected: ``FORMAT_COUNT1 right after an APB
       reset (144) reads 00000001, expected 00000002``.
   * - ``f8_refused_write``
     - STATUS expected to show the core in reset: ``STATUS reads 00000000
       after a core reset at 0.0 ns into a CTRL write``.

Counter clear of release 1.2
----------------------------

Release 1.2 adds COUNT_CLEAR (``CTRL`` bit 1) as an ECO on release 1.1, so
``tb/`` stays as release 1.1 has it. The bench of release 1.2 is
``eco/count_clear/tb.patch``, which make applies with the RTL and model
patches to copies under ``build/eco/count_clear/src``. The patched bench runs
on the patched RTL, with the ten runs of release 1.1 and two runs of its own,
each with and without ``+watch``. Each new run has two parts, with a reset of
both domains between them, so that the second part starts on empty tables. Its runs are the bench entries of
``designs/kpd_top_count_clear.json``.

The scoreboard counts every event with the epoch in which its value or token
is processed. In the two new runs it also keeps, for each event, the
time at which its value or token was taken and the time at which its result
left, and each APB access keeps the time of the rise of ``apb_psel``, the
``pclk`` edge that ends it and the number of tokens that each lane had taken
before it started. The counting rule of the interface specification (section
Counter clear) then gives two bounds for each count after a COUNT_CLEAR
alone. The lower bound is the number of events whose value or token was taken
after the access ended, and the upper bound leaves out the events whose result
left before the access started, or whose lane took three further tokens
before it. The counts are read once every result is out. Within the bounds
the value read becomes the expected count, and every later event is counted
exactly. After a write with both bits, the expected count is the sum of the
events of the clear's own epoch and later ones. Stall counts are checked only
as zero, after a COUNT_CLEAR made while every lane is idle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``count_clear``, first part
     - Every counter is moved (a bucket and the stash of each bank filled,
       one table-full path per bank, conflicts, stalls against one bank, and
       ``FORMAT_COUNT2`` at 5), then COUNT_CLEAR is written while idle. All
       twenty counters must read 0 and STATUS 0, and the same paths then hit
       with exact counts. Then COUNT_CLEAR is written while one clear waits
       for lane 0 inside a record and a second clear is queued. It must end
       within 8 wait states, leave STATUS at 1 and zero every counter, and
       both clears then run with their own seeds.
   * - ``count_clear_traffic``, first part
     - COUNT_CLEAR at three random points of sustained traffic on all four
       lanes, with 3% reserved tokens and a table-full path in each bank among
       the first-level keys. Each of the sixteen counts must lie within its
       bounds, and each bound must have events on both sides of it.
   * - ``count_clear_traffic``, second part
     - ``CTRL`` = 3 written while every lane stands inside a record, with two
       format errors per lane queued behind it, and ``CTRL`` = 3 taken into
       the slot while a clear waits for the lanes, after which every lane
       inserts a path, flags a conflict and counts a format error under the
       old tables. A counter read follows the second write. After each sweep
       and 600 cycles of traffic, the counts must equal the events of the new
       tables.
   * - ``count_clear``, second part
     - An APB reset 0 to 80 ns into a COUNT_CLEAR write, every 10 ns, after
       which all sixteen counts are zero or all are as before, and zero if
       the write completed. A core reset in every ``clk`` cycle of one (see
       Reset sweep), with format errors and a new path from the first ``clk`` cycle after it,
       whose counts must be exact. A COUNT_CLEAR write in the first ``pclk``
       cycle after a core reset, an APB reset and both, with tokens from the
       first ``clk`` cycle after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 44

   * - Case
     - Run
     - Finding
     - What it catches
   * - ``f23_no_event``
     - ``count_clear``
     - F23
     - a counter with no event in the clear cycle that keeps its count
   * - ``f20_idle_exact``
     - ``count_clear``
     - F20
     - a COUNT_CLEAR that clears a table or loses a later event
   * - ``count_clear_queued``
     - ``count_clear``
     - F21
     - a COUNT_CLEAR that waits for the clear slot, starts a clear or
       changes STATUS
   * - ``f20_traffic``, ``f20_bounds``
     - ``count_clear_traffic``
     - F20
     - counters zeroed too late, too early or not at all
   * - ``f21_mid_record``, ``f21_during_clear``
     - ``count_clear_traffic``
     - F21
     - counters zeroed at the take of ``CTRL`` = 3 rather than at its own
       sweep, or not at all
   * - ``count_clear_apb_reset``, ``count_clear_core_reset``,
       ``count_clear_after_reset``
     - ``count_clear``
     - F20
     - a write cut short by ``presetn`` that zeroes part of the counters, or
       a write that meets a core reset and zeroes anything after it

``make eco-count-clear-sim-cases`` runs the fault cases in
``tests/cases/eco_count_clear_*.patch``, which patch a copy of the patched
RTL or bench. Each run named in a case must end with ``BENCH FAIL`` and print the
message named there. At commit ``3f694df`` twelve of the thirteen cases
failed as expected, and
``eco_count_clear_apb_armed_at_reset`` is a listed miss, so the target ends
with one failed case (see below). At commit ``9103676``, with the sweep by the
core period and the fourteenth case, which patches the bench, thirteen cases
failed as expected with the messages below, and the listed miss was again
not caught.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Case
     - Fault
     - Message
   * - ``eco_count_clear_no_request_bit``
     - bit 1 not loaded into the request
     - ``above the 14 events that were not done before the access started``
   * - ``eco_count_clear_gate_old_reset``
     - the counters' gate enables left on the core reset
     - ``INSERT_COUNT0 reads 20 after a COUNT_CLEAR written while idle, not 0``
   * - ``eco_count_clear_stale_command``
     - the clear decoded at the take of the next access, from the command
       before it
     - ``below the 9 events whose value or token was taken after the access
       ended``
   * - ``eco_count_clear_at_take``
     - with both bits, the counters zeroed at the take and not at the sweep
     - ``INSERT_COUNT1 reads 41 after the sweep of CTRL = 3 written in
       mid-record, expected 38``
   * - ``eco_count_clear_pending_dropped``
     - bit 1 dropped in the pending stage
     - ``INSERT_COUNT0 reads 60 after the sweep of CTRL = 3 written in
       mid-record, expected 30``
   * - ``eco_count_clear_pending_from_command``
     - the pending stage loaded from the command register instead of the slot
     - ``after the sweep of CTRL = 3 written while a clear ran``
   * - ``eco_count_clear_waits_for_slot``
     - every ``CTRL`` write waits for a free slot
     - ``COUNT_CLEAR behind a queued clear ended with pslverr 0 after 47 wait
       states``
   * - ``eco_count_clear_starts_clear``
     - bit 1 alone also starts a clear
     - ``STATUS reads 00000001 after a COUNT_CLEAR written while idle``
   * - ``eco_count_clear_reset_from_clear``
     - the counters' reset net driven by the counter clear alone, so that a
       core reset no longer zeroes the counts
     - ``INSERT_COUNT0 reads 1 after a core reset 0.0 ns into a COUNT_CLEAR
       write, expected 0``
   * - ``eco_count_clear_posted_write``
     - a COUNT_CLEAR alone answered at the start of its access, as a posted
       write, with the core taking it later
     - ``INSERT_COUNT1 reads 0 after a core reset 0.0 ns into a COUNT_CLEAR
       write, expected 1``
   * - ``eco_count_clear_apb_reset_events``
     - a bad input made for the presetn check: the APB reset leaks into the
       format-error events
     - ``FORMAT_COUNT0 reads 23 after an APB reset 0 ns into a COUNT_CLEAR
       write, neither 0 nor 1``
   * - ``eco_count_clear_reset_sync_value``
     - the APB side's copy of the core reset reset by ``presetn`` to "core in
       reset", so that the first accesses after an APB reset are refused
     - ``APB read of 100 ended with pslverr 1``, from the counter reads after
       the first APB reset of the run's second part
   * - ``eco_count_clear_apb_armed_at_reset``
     - the APB side armed by its own reset, without seeing the core's
       acknowledge low
     - not caught (listed miss)
   * - ``eco_count_clear_reset_sweep_two_periods``
     - a bad input for the reset sweep: the core-reset starts step by two
       ``clk`` periods
     - ``no core reset started in 40 of the 81 clk cycles of a COUNT_CLEAR
       write handshake``

The core-reset check fails on two faults of the change, the counters'
reset net without the core reset and the posted write. The presetn check
fails on a bad input made for it, where the APB reset moves the format
counters, and its two other parts (a mix of zeroed and kept counters, and a
completed write that zeroed nothing) were not seen to fail. No fault of the
counter clear was found for them: the APB reset acts only at ``pclk`` edges,
and the core takes and performs a request within a few ``clk`` cycles, well
inside one ``pclk`` cycle, so a request is either not raised or already
performed when the reset arrives. A posted write, tried for the second part,
was not caught there for that reason, and is caught by the core-reset part
instead. The check of an access in the first ``pclk`` cycle after each reset
was not seen to fail either. The only fault found that refuses such an
access, ``eco_count_clear_reset_sync_value``, is caught first by the counter
reads after each APB reset of the presetn part.

``eco_count_clear_apb_armed_at_reset`` takes the "seen low" guard out of the
APB side, the counterpart of the core's guard of F8, and no run catches it
(``count_clear``, ``resets`` and ``apb`` were tried). The guard matters only
when the core's acknowledge is still high as the APB reset ends, and with an
APB reset of the specified length the core has long seen the request fall
and dropped its acknowledge. The case stays in as a listed miss.

Moving ``event_seen``
onto the counter clear is not caught either, and cannot be at the ports. It
drops only an event that reaches the counters in the cycle of the clear. The
core performs the write after the access starts and before it ends, so every
such event belongs to a value or token that the rule leaves free.

A saturated counter cannot be reached from the ports, since it takes 2\
:sup:`32` events. A deposit watcher, ``eco/count_clear/kpd_tb_deposit.sv``,
sets the counters near saturation from inside the design instead. It is
bound into ``kpd_counters`` beside the other watchers and runs with
``+deposit``, only in ``make eco-count-clear-sim-deposit``: sign-off's bench
and mutant runs do not compile it, because the flattened mutant model has no
counter instance names. At the start of the first COUNT_CLEAR access of a
run it forces every count to a value and releases it after one ``clk``
edge, and checks that each count reads back that value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run, with ``+watch +deposit``
     - What it checks
   * - ``count_clear``
     - The counters read FFFF_FFFE (even) and FFFF_FFFF (odd) as the
       COUNT_CLEAR written while idle starts. In the clear cycle each still
       holds its value, and the bench then reads all twenty as 0.
   * - ``count_clear_traffic``
     - Every count reads FFFF_FFFE as the first COUNT_CLEAR under traffic
       starts. The watcher counts each counter's events from
       ``event_seen`` up to the clear cycle, where each count must equal
       FFFF_FFFE plus its events, held at FFFF_FFFF, and at least one
       counter must have had events past FFFF_FFFF. The bench then checks
       each count against its bounds.

Both runs passed both ways on the patched RTL at commit ``3f694df`` (``make
eco-count-clear-sim-deposit``): in ``count_clear_traffic`` five
counters took events past FFFF_FFFF before the clear cycle, 17 ns after the
access started. ``make eco-count-clear-sim-deposit-cases`` runs two fault
cases, and both fail as expected:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Case
     - Fault
     - Message
   * - ``eco_saturate_wraps``
     - the counters wrap to zero
     - ``deposit watcher: counter 0 reads 00000000 in the clear cycle, after
       2 events from fffffffe, not ffffffff``
   * - ``eco_saturate_kept_over_clear``
     - the saturation term applied over the clear, so a saturated count
       survives a COUNT_CLEAR
     - ``INSERT_COUNT1 reads 4294967295 after a COUNT_CLEAR written while
       idle, not 0``

The deposit stands in for 2\ :sup:`32` events and is not a state that the
ports can set. The watcher's own model of the count (its value plus the
events seen on ``event_seen``) reads an internal signal, so a fault in
``event_seen`` itself is left to the bench's exact counts.

``make eco-count-clear-sim`` builds the patched bench and runs every entry
both ways, ``make eco-count-clear-sim-NAME`` runs one, and the logs are kept
in ``build/eco/count_clear/sim``. ``make eco-count-clear-test-model`` runs
the patched reference model's tests. On the patched RTL of commit
``0c16241``, every run passed both ways, ``count_clear`` took 1.8 s of
processor time and ``count_clear_traffic`` 0.2 s, and all 24 runs together
13.0 s. The three COUNT_CLEAR accesses in traffic lasted 55 ns each and left
87, 56 and 37 events free, against 345, 287 and 292 that had to be counted.
The bench of release 1.1 still passes on release 1.1's RTL (``make sim``).

Sign-off's function checks of the ECO's configuration (``signoff run
signoff/kpd_top_count_clear.toml --only design,bench,coverage,mutants``, run
``build/signoff/cc.function``) gave the results below at commit ``c944d97``.
Every item passed, and the verdict was SIGNOFF PARTIAL for the checks left
out. The bars are those of the base top.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Measured
     - Bar
   * - design
     - 14 of 14 items
     - every item
   * - bench
     - all 12 runs of the design's bench and the 11 of the watcher bench pass
     - every run
   * - line coverage
     - 100%
     - 90%
   * - branch coverage
     - 99.6%, 225 of 226, without the bank's wait for an empty pipeline
     - 90%
   * - mutants, all modules
     - 28 of 30 caught (93.3%), 26 of 30 by the design's own bench
     - 85%
   * - mutants, control logic
     - 20 of 20 caught, 19 of 20 by the design's own bench
     - 70%

Three mutants changed the counter clear itself (the sweep's term of
``count_clear`` stuck at 1, ``count_reset`` stuck at 0, and a counter gate's
clock), and all three were caught. The two survivors are the two of the base
top's run, the depth compared with 0 in ``last_level`` and bank 0's credit
dropped from ``credit_arriving``, for which no check can exist as worked
through above.

ID register of the 1100 grade's top
-----------------------------------

The ID register is an ECO on the grade's top, so ``tb/`` keeps 0x010 as an
unmapped address for the five levels without it. The bench of
``kpd_top_1100_id`` is ``eco/id_register/tb.patch``, which make applies after
the counter-clear patches to copies under ``build/eco/id_register/src``,
together with the RTL, model and document patches. Its runs are the twelve
entries of ``designs/kpd_top_1100_id.json``, and the ID cases sit in the
``apb`` run.

In ``apb_errors`` address 0x018 takes the place of 0x010 in the list of
unmapped addresses, each of which must end a read and a write with
``apb_pslverr`` high. The case ``id_register`` that follows reads
``STATUS`` and then ``ID``. The ``ID`` read must end with ``apb_pslverr``
low, return 0x4B50_6E01 and take as many wait states as the ``STATUS`` read,
which the bench holds to none. The write of FFFF_FFFF to 0x010 stays and must
end with ``apb_pslverr`` high, and ``ID`` is read again after it. The checks
of the seed registers, ``STATUS`` and the counters after the refused writes
then cover the write to 0x010 as well.

``make eco-id-register-sim`` runs every entry of the patched bench both ways
at 0.909 ns, and ``make eco-id-register-test-model`` runs the patched model's
tests, among them ``test_id_register``. With the patches of commit
``40ca88d`` all 24 runs passed (20.8 s of processor time), and the model's 47
tests passed. ``make test-eco-id`` runs sign-off's lock, design and bench
checks on the copies and the model's tests, and takes 1 min 36 s with 4
threads from fresh copies.

The fault cases ``tests/cases/eco_id_*.patch`` change copies of the patched
RTL, and ``make eco-id-register-sim-cases`` runs ``apb`` with the watchers on
each of them. ``make eco-id-register-sim-base`` runs the patched bench on the
grade top's own RTL, which has no ``ID``. Each failed as expected, with the
first line below (8 min 51 s for the four cases, 2 min 31 s for the base
RTL).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Failure
   * - ``eco_id_wrong_bit``, the revision field reads 0
     - ``ID reads 4b506e00, expected 4b506e01``
   * - ``eco_id_write_accepted``, the error term leaves out writes to 0x010
     - ``APB write of ffffffff to 010 ended with pslverr 0``
   * - ``eco_id_write_seed``, a write to 0x010 also loads ``SEED_LO``
     - ``SEED_LO after refused writes (008) reads ffffffff, expected
       a5c30f96``
   * - ``eco_id_wait_state``, the ``ID`` read answered one ``pclk`` late
     - ``APB read of ID took 1 wait states, STATUS 0``
   * - the grade top's RTL
     - ``APB read of ID ended with pslverr``

The same wrong revision bit, patched into the copies under ``build/``, made
sign-off's bench check fail (15 of 16 items) in ``make test-eco-id``'s
command. The fault cases and the base RTL run outside CI, because each
builds its own simulator.

Known limits
------------

The format counters of three lanes are run past 100,000 and the table-full
counters past 17,000, while the other counters reach a few thousand. Their
higher bits and their saturation at ``FFFF_FFFF`` are not reached from the
ports. On the patched RTL of release 1.2 the deposit watcher reaches
saturation (section on the counter clear above).

The conflict count of an entry is not visible at the ports. Under the rule of
the interface specification it cannot pass 7, since it rises only for a type
that the entry has not seen, so its saturation at 127 is not tested. The
``conflict`` run checks instead that a path which has seen all eight types
flags no further conflict.

The bench does not override parameters, so every run uses the RTL's
``QUEUE_DEPTH``. Partial grants are covered by the ``single_bank`` run at that
depth, and a run at a queue depth of 8 would need a second elaboration.

Stall counters depend on the grant timing. They are checked to be 0 without
contention and above 0 for every lane of the ``single_bank`` run, and are
otherwise only printed.

A seed write that ends less than 4 ``pclk`` periods before ``rst_n`` rises,
or less than 2 ``pclk`` periods after it rises, leaves the active seed
undefined (interface specification, section Resets), and is not tested.

A reset is judged from the 8th ``clk`` cycle or the 4th ``pclk`` edge after it
is asserted, the minimum lengths of the interface specification, because the
specification gives no earlier point. No reset is shorter than its minimum
length, so neither guard of the register handshake is tested (see Handshake
guards).

Apart from the 40 macro clock pins, the bench cannot see whether a unit's
clock is stopped. The idle cases wait 300 to 3,000 cycles with no traffic,
which is far longer than any unit holds work, so every idle gate should be
closed when they start.

The credit check expects 14 credits unless the run is given
``+queue_depth=N``, which ``make sim-depths`` passes with the depth that it
builds.

The four-state reset simulation and the scan shift simulation are separate
checks of the project and are not part of this bench.
