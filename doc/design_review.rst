Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding is a concrete case, worked through the plan step by step, that fails.
The plan was changed for each finding, and the specification describes the
design after those changes. Rows F1 to F11 come from the first review, rows
R1 to R4 from a second reading of the plan, and rows F12 to F15 from the
review of the changes after the first full pass (idle gates, gated macro
clocks, the top's grid), and rows F16 to F19 from the review of the changes
after release 1.0 (the drop split and the bench's checks at the macro pins
and partition ports), and rows F20 to F24 from the review of the
counter-clear ECO of release 1.2, with F22 and F24 for its layout and
sign-off, rows F25 to F29 from the review of the 1100 speed grade, and rows
F30 and F31 from the review of the spare cells and the ID register, rows
F32 to F34 from the review of the power recovery, and rows F35 to F39 from
the review of the compact derivative. The last column gives the outcome of the covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 22 16 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - With response valid and ready both registered across the partition
       edge, a bank learns late that its result was taken and drains 0.33 to
       0.5 results per cycle. Four banks then carry at most 2.0 lookups per
       cycle, which is 3.33 tokens per cycle.
     - high
     - The response port runs on credits, with a four-entry landing buffer
       per bank at the top.
     - ``test=single_bank``, ``test=workload``
     - passes: drain 1.000 per cycle, 3.74 tokens per cycle (sign-off runs at 38acba2 and d8382f4)
   * - F2
     - Lanes 0, 1 and 2 send new path P, path Q and P again to one bank in one
       cycle. The insert of the first lands on the edge on which the third
       samples its read address, so the third inserts P a second time with a
       second ID.
     - high
     - Each way is forwarded from both the decision register and the
       write-back stage.
     - ``make model``, ``test=table_full``, ``test=conflict``
     - passes: ``test=table_full`` and ``test=conflict``; the pipeline model fails without write-back forwarding; the fault case ``bench_f2_no_far_forward`` is caught
   * - F3
     - Two full buckets insert into the stash on consecutive cycles. The
       second decides before the first has written, sees the same slot free
       and overwrites it.
     - medium
     - A stash slot is reserved at the decision edge.
     - ``test=table_full``, ``make model``
     - passes: ``test=table_full``; the pipeline model fails without the stash write at the decision edge; the fault case ``bench_f3_late_stash_slot`` is caught
   * - F4
     - A bank has one credit and lanes 0 and 1 offer the same new path.
       Rotation grants lane 1 first, against a rule that ordered same-cycle
       requests by lane.
     - low
     - Queue order is grant order, lane order applies only within one grant
       cycle, and the order between lanes is free.
     - ``test=workload`` and ``test=single_bank`` at depths 8 to 14 (``make sim-depths``)
     - passes: ``make sim-depths`` gives 3.57 to 3.74 tokens per cycle at depths 8 to 14, with the per-path rules checked
   * - F5
     - After a clear and a seed change in mid-traffic, a lane inside a record
       keeps hashing under the old seed, and queued requests insert after the
       sweep. One path then holds two IDs.
     - high
     - The clear drains the queues and pipelines before the sweep, and a lane
       at depth 0 takes its hash from the seed.
     - ``test=apb``
     - passes: ``test=apb`` with clears and a seed write in traffic; the message model fails when the sweep starts before the lanes reach depth 0
   * - F6
     - A register behind a leaf clock gate sees no enable during the
       synchronous reset and keeps its power-up value.
     - high
     - The synchronized reset is ORed into each gate enable.
     - four-state reset simulation, ``test=resets`` on the netlist from a
       random start
     - passes: four-state reset simulation of RTL and netlists at both levels (runs/checks.rst); ``test=idle``
   * - F7
     - The top grants from credits while a bank is still in reset or sweeping,
       so requests and their credits are lost.
     - medium
     - Credit counters start at zero and each bank returns its own depth
       after the sweep.
     - ``test=resets``
     - passes: ``test=resets``
   * - F8
     - A core reset meets an APB write to ``CTRL``. The core leaves reset with
       the request still high and runs a clear that was already refused,
       and a later access can complete on the stale acknowledge.
     - medium
     - Each side acts on a request or acknowledge only after seeing it low
       since its own reset.
     - ``test=resets``
     - passes: ``test=resets``; the guard itself is not observable at the ports with resets of minimum length, and its removal is not caught (doc/verification.rst)
   * - F9
     - Two columns of two way macros need 67.2 um of height in a 62 um
       partition.
     - medium
     - The way macros stand in one row of two facing pairs.
     - ``flow/check_layout.py``
     - passes: layout check, 49 of 49 items on the placed bank
   * - F10
     - The partition IR run is fed along every M6 strap and the top run stops
       at its via stacks, so the M6 drop between stacks (0.8% to 1.7% for a
       way macro midway) is counted by neither level.
     - medium
     - The partition run is fed only at the points where the top via stacks
       land.
     - ``signoff run`` on ``kpd_bank`` and ``kpd_top``
     - bank run fed at the stack points: 0.45% and 0.46% against 0.8%, top 1.51% and 1.56% against 1.7% (whole runs at 6b08b82, see F12 and F16)
   * - F11
     - Global-route WNS of +20 ps meets a 20 ps margin and sign-off WNS of
       -5 ps lies within the correlation allowance, yet sign-off fails.
     - medium
     - The global-route margin is set above the correlation allowance.
     - stage-margin and correlation tables in ``runs/``
     - passes: bank 96.6, 57.7, 63.7 and 71.6 ps, top 116.8, 45.2, 46.4 and 58.5 ps against 60, 45, 35 and 0 ps; global route 7.9 ps and 12.1 ps below sign-off (``runs/tables/margins.rst``)
   * - R1
     - A seed written in mid-traffic takes effect at once. The next record of
       a known path hashes under the new seed and gets a second ID, and
       between the two 32-bit writes the lanes use a half-written seed.
     - high
     - The active seed sits in the core domain and is loaded only by a clear
       or a core reset. An APB reset leaves it.
     - ``test=apb``, ``test=resets``
     - passes: ``test=apb`` (a seed write alone changes no result) and ``test=resets`` (an APB reset alone in traffic)
   * - R2
     - A clear arrives while a lane is inside a record with values in its
       input buffer. Forcing the lane to depth 0 sends those values to the
       wrong path.
     - high
     - Each lane runs to depth 0 and stops there, keeping its buffered
       tokens. Drain and sweep start when all four lanes have stopped.
     - ``test=apb``
     - passes: ``test=apb``; the message model fails when the sweep starts before the lanes reach depth 0
   * - R3
     - The IR run of the top has no load for the four partitions and passes
       while their current flows through the top grid.
     - medium
     - Each ``kpd_bank`` instance carries 12 mW of macro power plus its
       measured cell power at its M6 supply pins, and the run fails if an
       instance has no load.
     - ``signoff run`` on ``kpd_top``
     - passes: the top run carries each partition at its own run's 20.06 mW and the goal on the macro group's power (at least 54 mW) passes at 91.9 mW (run at d8382f4); the goal failed a run whose partitions had no load (28.1 mW)
   * - R4
     - A core reset during a counter read clears the snapshot register, and
       the APB side returns zero without PSLVERR.
     - medium
     - The snapshot register is outside the core reset and is loaded only for
       a new request.
     - ``test=resets``
     - passes: ``test=resets``; the fault case ``bench_r4_snapshot_reset`` is caught
   * - F12
     - A top fed over the whole length of its M9 straps counts none of the
       spreading from the 50 um bump points through the top's M9 and M8,
       which gave most of the first pass's 4.4% and 5.2%, at either level.
     - high
     - The point feed on a 50 um pitch per rail stays. The power behind the
       drop is cut at its cause by gating the macro clocks, and the mesh is
       strengthened where the drop map shows its worst points.
     - the top's ``signoff run`` fed at the 50 um points, with both levels'
       drops and their sum per rail
     - passes under the split of F16: sign-off reads 1.51% on VDD and 1.56% on VSS at the top against 1.7%, 1.96% and 2.02% summed with the bank's 0.45% and 0.46% against 2.5% (whole runs at 6b08b82)
   * - F13
     - The plan had a lane at depth 0 take its hash from the seed register.
       A lane that returns to depth 0 after a seed write then starts its
       next record under the new seed, and a known path is inserted again
       with a second ID.
     - high
     - The plan states the design as built: an active seed in the core
       domain, loaded only during a clear's sweep or a core reset, which an
       APB reset leaves alone.
     - ``test=apb`` (seed write without a clear), ``test=resets`` (seed at
       a core reset)
     - passes: both runs (sign-off runs at 38acba2 and d8382f4)
   * - F14
     - An idle gate over the partition's event registers, or over the
       queue's capture registers, puts the port registers of one edge on two
       branches that part at the clock pin and do not track across SS, TT
       and FF, against the little margin of the port skew.
     - medium
     - Idle gates cover only the interiors. Every register on a path across
       the partition edge, on both sides, and the top's port registers stay
       behind leaf gates on the root's branches, and idle enables come from
       registers.
     - port skew at both levels' port registers at every corner in
       ``signoff run``; ``test=latency`` with a value into an idle bank in
       its first idle cycle
     - passes: port skew 9.3 ps in the bank and 7.8 ps at the top in ``signoff run`` (runs at 38acba2 and d8382f4); ``test=latency`` passes
   * - F15
     - Holding token data still in the idle run removes the 0.71 mW that
       toggling data cost in the top's input hold buffers, about half the
       idle allowance, so the target would be met by changing the
       measurement.
     - medium
     - Idle keeps the data toggling at random, and the design ANDs token
       data with tvalid at the lane input, so that the toggling stops at the
       first gate.
     - the idle run with random token data under valid low, against the
       sustained run, at both levels
     - passes: idle standard-cell power 10.5% of sustained in the bank and 12.5% at the top, with random token data under valid low (runs at 38acba2 and d8382f4)
   * - F16
     - The drop split of 1.0% and 1.5% was set before any layout, and the
       top read 1.51% and 1.56% against its share while the sum met 2.5%.
     - medium
     - The split moves to 0.8% and 1.7%, which sums to 2.5% and bounds a
       band cell and a partition cell alike. The specification keeps the
       old split, the measured figures and the reason. The sum rests on
       every feed point of the partition's run landing on a stack in the
       top, which an own check reads from the routed top.
     - both levels' sign-off drops under the new limits; ``checks-ir`` for
       the sum per rail; ``checks-stacks`` on the routed top, seen to fail
       with one stack removed and on its fixtures
     - passes: 0.45%/0.46% against 0.8% and 1.51%/1.56% against 1.7%,
       1.96%/2.02% summed, 924 of 924 feed points on stacks (whole runs at
       6b08b82)
   * - F17
     - A macro clock-pin check against the access enables alone fails every
       core reset, one that samples at the bench's falling edge reads the
       next cycle's enable, and one against the gate's own enable net passes
       the stuck-at-1 mutant.
     - high
     - Each rising edge at a macro clock pin is compared with the macro's
       own enable pin, or the core reset modelled from ``rst_n`` with the
       RTL's exact delays, as they stood before the edge. The idle run
       allows no macro clock edge.
     - watcher bench (``+watch``), fault cases ``bench_way_read_gate_open``,
       ``bench_way_gate_reset_inverted``, ``bench_stack_write_gate_open``,
       ``bench_idle_stack_reads``
     - passes on the frozen RTL in every run; each case fails as expected;
       the five gate mutants are caught (whole runs at 6b08b82)
   * - F18
     - The first stall of a run to one bank cannot tell 12, 13 and 14
       credits apart.
     - medium
     - After every reset and clear the credit pulses that each bank returns
       at its partition port are counted and must equal the queue depth, 14.
     - watcher bench, fault case ``bench_credit_count_bit``
     - passes on the frozen RTL; the case and the bank's credit mutant are
       caught (whole run of kpd_bank at 6b08b82)
   * - F19
     - A clock-against-enable check passes a way macro read for a too-deep
       request, since the mutant raises the enable itself.
     - low
     - Each way macro's read enables are counted against the lookups sent
       to its bank that were not too deep, whenever no result of the bank
       is due.
     - watcher bench, fault case ``bench_too_deep_read``
     - passes on the frozen RTL; the case and the mutant are caught (whole
       run of kpd_top at 6b08b82)
   * - F20
     - With ``col0_tready`` low, a value of a new path is counted and its
       result waits in the output buffer through a COUNT_CLEAR access, so a
       bench that times events by results expects ``INSERT_COUNT0`` = 1 and
       reads 0. A reserved token held in a stopped lane is processed after a
       COUNT_CLEAR that did not wait, so a bench that times events by
       acceptance expects 0 and reads 1.
     - high
     - The rule is stated at the ports. A bank event counts if its value was
       taken after the access ended and not if its result left before the
       access started. A format error counts if its token was taken after
       the access ended and not if its lane took three further tokens before
       the access started. Other events are free, and stall counts are
       checked only as zero after a clear made with every lane idle.
     - ``test=count_clear`` (exact, in an idle gap), ``test=count_clear_traffic``
       (bounds under traffic), fault cases ``eco_count_clear_no_request_bit`` and
       ``eco_count_clear_stale_command``; for the resets
       ``eco_count_clear_reset_from_clear``, ``eco_count_clear_posted_write``
       and ``eco_count_clear_apb_reset_events``
     - passes on the patched RTL with and without the watchers, and in
       sign-off's bench check of the ECO's configuration (run at c944d97);
       each bound fails on its fault case, and so do the core-reset and
       presetn checks (``make eco-count-clear-sim`` and
       ``eco-count-clear-sim-cases``). Two parts of the presetn check and the
       check after each reset were not seen to fail
       (``doc/verification.rst``)
   * - F21
     - The core takes ``CTRL`` = 3 mid-record and zeroes the counters. Lane 0
       runs on to depth 0 and adds 40 paths to the old table, which the sweep
       erases, so the next batch's 250 new paths read as 304 inserts. With a
       clear already running and the slot free, the write is taken at once
       but its own sweep starts later.
     - high
     - With bit 0 set, the counters are zeroed in the first cycle of that
       write's own sweep, when ``seed_loaded`` is high and no event is in
       flight, and bit 1 travels with the seed through the slot and pending
       stages. The plan's ``sweep_start`` edge was left because it settles
       too late for the counters' gate enables (runs/eco_count_clear.rst).
     - ``test=count_clear_traffic`` (second part), fault cases ``eco_count_clear_at_take``,
       ``eco_count_clear_pending_dropped`` and
       ``eco_count_clear_pending_from_command``
     - passes on the patched RTL: the counts after each sweep equal the new
       tables' events; the three cases fail as expected
   * - F22
     - Every count flop's D function changes, so copying the counters' fan-in
       cones from the new synthesis replaces all twenty incrementers and
       sweeps the old ones, and the frozen placement fails on every removed
       cell.
     - high
     - The ECO is a net-level edit. New flops and gates are added, one gate
       drives a new counter-reset net with its own trunk and leaf buffers,
       and the counter pins of the reset tree move onto it. A removed cell
       would be listed under ``except``.
     - ``frozen`` and ``goals`` in the whole sign-off run of
       ``signoff/kpd_top_count_clear.toml``
     - passes: cells_moved 0, cells_removed 0, cells_resized 0, cells_added
       33 against its bound of 33, placement and clock tree unchanged but the
       four new sinks (whole run at 3c9a142)
   * - F23
     - A counter with no event in the clear cycle keeps its gate closed, so
       the new D of zero is never loaded and the register still reads 5 after
       the access.
     - high
     - Every clock gate stays in place, and only the data input of its
       enable moves to the new counter-reset net.
     - bench part: ``test=count_clear``, which clears all twenty counters,
       ``FORMAT_COUNT2`` at 5, in a cycle without events; fault case
       ``eco_count_clear_gate_old_reset``
     - passes on the patched RTL; the case fails with ``INSERT_COUNT0 reads
       20 after a COUNT_CLEAR written while idle, not 0``. The ECO netlist
       is proved equal to the patched synthesis and RTL (``equiv`` and
       ``rtl`` of the whole run at 3c9a142, and ``make
       eco-count-clear-equiv``), and the frozen clock tree holds.
   * - F24
     - ``request_count_clear`` crosses from pclk to clk, and the crossing
       entry of release 1.1 names only the other request fields, so the
       crossings check fails.
     - low
     - The ECO's configuration names the new field in that entry, and the
       ECO runs every check at every corner of the base.
     - ``crossings`` of the ECO's sign-off run
     - passes with the entry (whole run at 3c9a142); a trial run with
       release 1.1's entry failed on the unlisted crossing
       ``u_apb_regs.request_count_clear`` to ``u_apb_core.command_count_clear``
   * - F25
     - Placement is timed with ideal clocks, and the tree cost 39 ps in the
       bank and 72 ps at the top, so at 909 ps the bank would be about 78 ps
       and the top about 91 ps short of the 45 ps tree margin. The top's
       worst path after the tree, ``col*_tready`` into an output buffer's
       gate enable, appears only once the gate's early clock exists.
     - high
     - The gap is judged per stage. Each setup repair after placement, tree
       and global route takes LVT first and then SLVT, within the 28% cap.
       The ``tready`` gate path is planned: own branch timed to its
       arrival, gate by its port, an RTL patch only if the report still
       shows it short.
     - the grade's trial record, with WNS and the worst path of each class
       at placement, tree and global route
     - met in the first trial at 91e784a: bank +118.3, +67.9, +48.4 ps,
       top +96.8, +51.3, +47.2 ps against 60, 45 and 35 ps, with LVT on
       2.8 to 7.5% and SLVT on at most 4.0% of the cells; the ``tready``
       gate path leads at the top after the tree (+49.8 ps in the top's own
       timing of the saved database), so its planned fix was not needed.
       Closed at sign-off (runs at b3a544a): bank +57.6 ps, top +68.8 ps
       setup at SS, hold at FF +10.6 and +8.0 ps, with global route 9.2 and
       16.8 ps below sign-off. The gate path has +66.1 ps under sign-off's
       parasitics and no RTL changed (``runs/grade_1100.rst``)
   * - F26
     - The top's worst sign-off path was taken to be the core reset into
       ``u_apb_regs.u_core_reset_sync`` at +56.9 ps under the 1,000 ps
       bound, which a 909 ps bound would cut to about -34 ps.
     - high
     - The synchronizer takes its own branch from the core reset register
       or sits beside it. Every crossing is timed against 909 ps before
       placement.
     - the crossing paths of the synthesis estimate and of the trial, and
       the grade top's sign-off timing
     - the premise does not hold: at the release 1.2 sign-off that path
       had +731.2 ps (235 ps of arrival), and +56.9 ps belongs to
       ``col2_tready`` into output buffer 2's head gate (F25). Under 909 ps
       every crossing had at least +417 ps in synthesis and +629.5 ps after
       global route, with no branch change. The grade top's sign-off
       (run at b3a544a) passes ``crossings`` and ``constrained``, and under
       its parasitics the worst crossing has +634.4 ps (seed), the core reset
       level +683.3 ps and the reset pins +781.4 and +797.6 ps against
       909 ps (``runs/grade_1100.rst``)
   * - F27
     - The bench's reset sweep misses core cycles at 909 ps. The core-reset
       starts of the handshake cases step 1 ns from 0 to 80 ns, which gives
       one start in each ``clk`` cycle only at 1.0 ns. At 0.909 ns the 81
       starts fall over about 88 cycles and about 7 cycles of each handshake
       get none, and the counter-clear sweep stepped 2 ns, so it reached
       every other cycle even at 1.0 ns.
     - high
     - The sweeps step by the bench's own core period, to the first start at
       or past 80 ns, and each run counts from the ``clk`` edges the distinct
       cycles of the handshake that saw a start and fails if one saw none.
       The bench's clock keeps a 909 ps period exactly, where the halves had
       rounded to 455 ps.
     - ``test=resets`` and ``test=count_clear`` at 1.0 and 0.909 ns, which
       print the distinct-cycle count; fault cases
       ``bench_reset_sweep_two_periods`` and
       ``eco_count_clear_reset_sweep_two_periods``
     - passes: 81 of 81 cycles at 1.0 ns and 90 of 90 at 0.909 ns for the
       ``CTRL`` write and ``FORMAT_COUNT0`` read of ``resets`` and the
       COUNT_CLEAR write of ``count_clear``, with the starts of ``resets``
       at 1.0 ns as before (commit 9103676). The 1 ns steps reached 70 and 71 of 89
       cycles at 0.909 ns. Both fault cases fail on the count (40 of 81
       cycles missed), and sign-off's function checks of the three levels
       pass with unchanged figures
   * - F28
     - The set-up maps only RVT and SLVT, and every stage reads it. The
       top's constraints write 1,000 ps in the clock and in three max-delay
       lines. Adding LVT or a period parameter to the shared files would
       rerun every 1.0 GHz stage with another netlist, and the
       counter-clear ECO, which names base cells, would no longer apply.
     - high
     - The grade has its own set-up output with LVT, its own constraints
       and settings, and runs the base stage scripts unchanged. A CI test
       compares the 1.0 GHz set-up and stage inputs with release 1.2's
       hashes.
     - ``make test-grade`` (``scripts/stage_inputs.py`` on
       ``tests/stage_inputs_1000.txt``), and the routed DEFs of
       ``make signoff``
     - 88 of 88 files as recorded, after the set-up was written again by
       the changed generator; fails with one added line in
       ``flow/kpd_bank/place.tcl``; make found every 1.0 GHz stage up to
       date after the change, the ECO'd top's GDS included. The release run
       of 1.3 at 586974d rebuilt the three 1.0 GHz DEFs identical to release
       1.2's (``runs/release.rst``)
   * - F29
     - Scaled by rate alone, the top's VSS drop goes from 1.56% to about
       1.72% against a 1.7% share, before low-Vt leakage and upsizing,
       while the partition's 0.51% leaves most of its 0.8% unused.
     - medium
     - The grade's limits split the 2.5% as 0.65% partition and 1.85% top
       before any grade run. The 1.0 GHz grade keeps 0.8% and 1.7%.
     - the drop of both grade levels at sign-off and the summed drop per
       rail
     - passes at sign-off (runs at b3a544a): bank 0.50% on VDD and 0.51%
       on VSS against 0.65%, top 1.65% and 1.70% against 1.85%, summed
       2.15% and 2.21% against 2.5%. The top's VSS drop of 1.697% would
       have stayed under the 1.0 GHz share of 1.7% by only 0.003 points.
       The estimate by ratio (near 0.5% and 1.6 to 1.7%) held
   * - F30
     - A spare flop with its clock on a tie cell is a register that no clock
       reaches. The stages' constraint check and sign-off's ``constrained``
       check fail on its clock pin, a tied data pin or gate enable leaves an
       unconstrained endpoint, and spares put in before the stitch would be
       taken into the chains.
     - high
     - Each group's clock gate is on the tree of its domain with its enable
       and test enable on ``scan_en``, each spare flop is clocked by it with
       D and scan input on its own QN, and only the gates are tied. Spares
       go in after the stitch and before global placement, and the scan and
       gating checks list the spare flops apart.
     - the grade levels' stage logs, sign-off's ``constrained`` check at the
       three grade levels, the scan and gated-share checks
     - ``constrained`` passes at all three grade levels (bank at cfad227,
       top at 5e06aad, ID top at 3b7aad2) and the chains hold no
       spare. The timer takes a gate whose enables are both held at 0 as a
       constant output, so under func's case analysis the stages' own check
       listed the 68 spare flops of the bank as unclocked. That check now
       runs with ``scan_en`` free at the grade levels and shows none
       (``doc/flow.rst``, section Spare cells). The tree builder balanced
       the idle spare branches with delay chains, so the spare flops are off
       their gates while the tree is built (``runs/spare_cells.rst``). The
       spare gates, as sinks of the tree, drew ungated branches to every
       group and put idle power over its limit; they now come off the tree
       too and hang on gated clock nets, and idle reads 9.95% and 14.61%
   * - F31
     - The base bench expects ``apb_pslverr`` on a read of 0x010, which the
       ID register answers, and the grade top's design description already
       lists twelve bench runs, the most that sign-off allows.
     - low
     - The ID register's bench patch moves the read of 0x010 into an ID
       check, keeps the failing write and puts 0x018 in its place in the
       unmapped list. The base bench keeps 0x010 unmapped. New cases go
       inside existing runs.
     - the patched bench at ``kpd_top_1100_id``, the base bench at the
       other five levels, and the ID patch's fault cases
     - the patched bench passes at ``kpd_top_1100_id`` (24 of 24 runs with
       and without the watchers, and sign-off's bench check), and fails as
       planned on a wrong ID bit, an accepted write, a write that loads
       SEED_LO, a wait state and the grade top's own RTL. The base bench
       passes at the grade bank and top in their whole runs. The stash
       case of the grade bank went into ``table_full``, and no run was added
   * - F32
     - The top's worst sign-off path runs from ``tok1_tvalid`` through a
       lane's qualifying AND into ``spare_data[2]`` behind the lane input
       gate (+49.1 ps, +31.6 ps flat). Taking the delayed gate's buffer back
       leaves about +23.4 ps at sign-off and +6 ps flat, and hold delay moved
       behind the AND lies on the same path.
     - high
     - The cause goes first: the bank's insertion delay back to release
       1.3's, the band's tree without added stages, the 16 delayed gates
       out, and hold delay behind the qualifying gate only where the
       ``tok*_tvalid`` path keeps both floors.
     - the bank's tree latency against release 1.3, the top's band tree and
       delayed gates, hold buffers by place, idle and sustained power of
       both levels
     - met: the bank's view gives 308.2 ps of insertion delay (307.4 ps in
       release 1.3, 336.8 ps in 1.4) after a buffer of fanout one behind its
       root came out, the band's tree has no stage ahead of its root, and
       the delayed gates are gone. All 383 qualifying gates carry their
       delay behind them, with at least +61.9 ps of setup through each
       at global route, and the top signs off at +62.5 ps with flat setup
       +42.5 ps. Idle power of the top fell from 1,298.7 to 981.9 uW
       (11.71% of sustained), and the token inputs' hold buffers from 2,485
       to 1,039 (``runs/power_recovery.rst``)
   * - F33
     - Stage margins step down by 15 and 10 ps, but the recorded losses are
       larger (tree 36.8 to 71.6 ps, bank tree to global route up to
       22.5 ps), so recovery to one stage's own margin leaves the next stage
       short.
     - high
     - Recovery runs only with propagated clocks, after the tree and after
       global route, and stops at the next stage's margin plus the largest
       recorded loss: 58 ps after the tree in the bank, 50 ps after global
       route.
     - the stage-margin table and Vt shares of both grade levels, with each
       recovery step's slack
     - met in the bank: recovery stopped at +58.0 ps after the tree and
       +46.6 ps after global route (8 ends were under the floor before and
       none got worse), and the stages ended at +52.4 and +44.4 ps against
       45 and 35 ps, with sign-off at +54.7 ps. The top takes no recovery,
       since it raised the top's idle ratio in every trial
   * - F34
     - Flat setup at SS reads 17.5 ps below the top's sign-off, so a top
       recovered to the +25 ps floor reads about +5 to +7.5 ps flat.
     - medium
     - At the top recovery also stops where flat setup would fall below
       +15 ps, and flat timing runs on every trial of the top.
     - flat timing of the grade top and the ID top in the own checks of
       every trial and of the release run
     - met: a trial with Vt return alone after global route read -21.8 ps
       flat on its global route and was dropped; the layouts with one band
       stage and with none read +26.1 and +49.0 ps there. The final top
       reads +42.5 ps flat and the ID top +41.9 ps in the own checks
   * - F35
     - The plan's first cut kept the base's 5.64 um centre channel with a
       112.9 um partition; the channel rule gives 7.08 um at 112.92 um and a
       die of 37,435 um2, over 37,000 um2, for every width from 111.432 to
       115.344 um.
     - high
     - The first cut is derived with the channel rule: a partition of
       111.384 um gives an 8.616 um channel and a 235.494 x 156.870 um die.
     - the compact top's floorplan stage and sign-off's ``die_area_um2``
       goal
     - met: the floorplan stage derived 235.494 x 156.870 um (36,941.9 um2,
       1.5012:1) with channels of 2.064 to 8.568 um, and sign-off's goal
       passed at ``783ba13`` (``runs/compact.rst``)
   * - F36
     - The plan's 112.9 x 55.8 um partition breaks the row, macro-grid and
       width grids of the bank's floorplan, and the legal heights step
       utilization by about 2.5 points, so only 111.000 to 111.384 x
       56.430 um and 108.024 to 108.360 x 58.590 um meet all limits.
     - high
     - The first cut is frozen at 111.384 x 56.430 um (201 rows, 65.24%),
       with 58.59 um as the only fallback; congestion is met inside the
       outline; 673 partition pins.
     - the compact bank's floorplan stage, its starting utilization check
       and the first trial's congestion map
     - met: the floorplan reads 65.24% against 65%, and ``make
       compact-checks`` passes it within half a point. The outline broke
       one rule more, the bank's M6 strap symmetry, which the wrapper meets
       by taking out the one strap that does not fit the core. The global
       route ends with 64 edges over the derated M2 capacity by 78 tracks
       and none short of tracks; two attempts in the queue's rows did not
       lower it, and detailed routing ends with 0 violations
   * - F37
     - A bump array centred on the die leaves VDD four columns (16 points)
       on a die narrower than 250 um, and the top's VDD drop about 2.27%.
     - high
     - The compact top sets the array's phase against the die so that each
       rail keeps five columns and four rows, and the grid stage fails on
       fewer; drop estimated on both rails before the first full layout.
     - the points-per-rail check of the grid stage and the own checks, the
       drop estimate, the compact top's sign-off drop
     - met: 20 points a rail ("VDD fed at 20 points, 5 columns from
       0.250 um and 4 rows from 1.500 um"), and a top with 15 VDD points
       fails ``make compact-checks-fault``. The bank's estimate ran on its
       placed trial before its first full layout; the top's ran on the
       placed database of its first layout, after routing had started, and
       read 1.32% and 1.34%, low because it prices each partition at
       14.5 mW and not at sign-off's 20.1 mW. With the array centred
       the first sign-off run read VSS 2.07% against 1.9%; the array's phase, chosen
       with the drop estimate, gave VDD 1.70% and VSS 1.89% at sign-off, summed
       with the bank's 2.15% and 2.36%. The top's mesh above M6 was
       at the deck's density, so it was not strengthened there; the bank's
       was, at the row ends beside the macros
   * - F38
     - 65% starting utilization departs from the requirements' 54%.
     - low
     - 54% stays the base's figure; the specification and README give 65%
       as the derivative's own, with its reason.
     - the compact bank's starting utilization check and the README
     - met: ``doc/specification.rst`` (section Compact derivative) and the
       README give 65% for the derivative, and the check reads each level's
       own figure from its settings (the base bank's 54.42% fails the
       compact check)
   * - F39
     - Two sentences named different testbenches for the derivative.
     - low
     - The derivative is judged by the bench as locked since release 1.5
       (``tb/`` and the counter-clear bench patch).
     - the lock check of both compact configurations
     - met: both configurations pass the lock check with the locked bench,
       in their whole sign-off runs and in ``make test``
