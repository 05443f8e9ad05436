Verification
============

The top-level testbench ``kpd_tb`` (``tb/kpd_tb.sv`` with the package
``tb/kpd_tb_pkg.sv``) drives ``kpd_top`` through its ports alone and checks
every result, flag, ready and register against a model of its own. The model
is written from the interface specification and shares no code with the RTL or
with the reference model in ``model/``. The bench runs in Verilator, and
sign-off runs the same bench on the RTL, on the netlists and on mutants. The
bank partition has no bench of its own and is tested where it stands, as
instance ``dut.u_bank0`` of the top.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (1.0 ns in functional mode), and
``pclk`` runs at 10 ns with a phase offset of 0.37 ns, so that no edge of one
clock meets an edge of the other. Scan inputs are held at 0.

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
``apb_pready`` must be low. STATUS, SEED_LO and SEED_HI must answer without a
wait state.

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
     - 3,000 cycles with no traffic. Nothing leaves, no ready falls, and the
       counters and STATUS read 0.
   * - ``single_bank``
     - All lanes send values of paths in one bank. The drain rate is measured
       over 1,000 cycles, every lane must stall and drop its ready, and each
       lane must get at least 15% of the tokens under the rotating priority.
   * - ``latency``
     - 80 single values on random lanes and depths, one in flight at a time,
       all predicted exactly. The stall counters stay 0.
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
       ``FULL_COUNTn`` is run past 17,000.
   * - ``conflict``
     - All eight types on one path from four lanes, conflict updates one, two
       and three requests apart, and random types on a few paths.
   * - ``backpressure``
     - Random, long and uneven ready on the four outputs, with gaps in the
       token inputs.
   * - ``apb``
     - Register values after reset, reads and writes, errors, a seed write
       alone, clears in traffic and a clear written during a clear.
   * - ``resets``
     - Each reset alone and both together in traffic at their minimum
       lengths, resets in every cycle of an APB handshake, and the seed taken
       by a core reset.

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
   * - ``f7_token_after_reset``, ``core_reset_alone``, ``both_resets``,
       ``random_start``
     - ``resets``
     - F7
     - a token taken before every bank has returned its credits
   * - ``f8_handshake_reset``, ``r4_stale_request``, ``f8_stale_ack``
     - ``resets``
     - F8, R4
     - a refused write that still clears, a read that completes with wrong
       data, or an access that completes on an old acknowledge

A clear in traffic is written only while every lane stands inside a record,
at least six tokens past its last visit to depth 0. The lanes then return to
depth 0 on their own, and the first visit after the write has been
acknowledged is the boundary of the epoch. A lane may take at most two tokens
past its boundary (its input buffer) until at least 128 cycles after the last
lane has stopped.

In ``f8_handshake_reset`` a core reset starts 0, 5, 10, 13, 16, 20, 25, 30, 40
and 50 ns after the start of a write to ``CTRL`` and of a read of
``FORMAT_COUNT0``. An APB reset, and both resets together, start at every
``pclk`` cycle from 0 to 50 ns. A read that ends without an error must return
the count from before the reset. After a core reset, a path inserted in the
first cycle must still be found 250 cycles later, and every ready must stay
high meanwhile. After an APB reset a write to ``CTRL`` may or may not have
reached the core, so a probe value shows whether the tables were cleared. A
write that completed before the APB reset must have cleared them.

Figures
-------

Three runs print a figure for a goal of the requirements. The values were
measured on the RTL at its own ``QUEUE_DEPTH``.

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
are kept in ``build/sim``.

The results of sign-off's function checks on the RTL were as follows. The
uncovered branch is the wait of the bank's sweep sequence for its pipeline to
empty, which the top never uses, because it sends a bank its clear only after
the bank has drained.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Bar
   * - bench, ``kpd_top``
     - all 10 runs pass, 2.7 s of processor time
     - every run, 40 s
   * - bench, ``kpd_bank`` at ``dut.u_bank0``
     - all 10 runs pass, 3.3 s of processor time
     - every run, 40 s
   * - line coverage
     - 100% (566 of 566)
     - 90%
   * - branch coverage
     - 99.5% (219 of 220)
     - 90%
   * - mutants, all modules
     - 28 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught
     - 14 of 20

The three survivors change no behaviour at the ports. One compares the depth
with 0 where a pop from depth 1 loads the seed, which the top of the stack
already equals. One drops a bank's credit from the clear's quiet condition,
where the outstanding count of that bank already holds the clear. One reads a
way macro for a too-deep request whose data is never used.

``make sim-cases`` shows that the bench fails on known faults. Each case in
``tests/cases/bench_*.patch`` patches a copy of the RTL, and the run named in
the patch must end with ``BENCH FAIL`` and print the message named there.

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

Known limits
------------

The format counters of three lanes are run past 100,000 and the table-full
counters past 17,000, while the other counters reach a few thousand. Their
higher bits and their saturation at ``FFFF_FFFF`` are not reached.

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

A seed write that ends less than 4 ``pclk`` periods before a core reset ends
leaves the active seed undefined, and is not tested.

A reset is judged from the 8th ``clk`` cycle or the 4th ``pclk`` edge after it
is asserted, the minimum lengths of the interface specification, because the
specification gives no earlier point.

The four-state reset simulation and the scan shift simulation are separate
checks of the project and are not part of this bench.
