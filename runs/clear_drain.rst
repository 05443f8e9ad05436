Clear drain and flat derate
===========================

Release 1.7 mends two faults. The clear's drain ended when the banks and
landing buffers were empty, so ``STATUS.CLEAR_BUSY`` could read 0 while a
result from before the clear still waited in an output buffer. Flat timing
read only the top's constraints, so the banks' way macros carried the
general 5% derate there instead of their 10%. The RTL of the clear control
and the top changed, so every top was laid out again from its netlist with
the scripts and settings of release 1.6, and the counter-clear and ID
register edits were made again on the new tops. The partitions did not
change: the three bank layouts were rebuilt from their committed inputs and
their DEFs came out identical to release 1.6's (``b037c349f4a0``,
``320dd60cbdf6``, ``0d8839dee296``).

Clear drain
-----------

The testbench's ``apb`` run holds one class's ``tready`` low, sends one value
of that class, writes a clear and reads ``STATUS`` 528 cycles later. On the
RTL of release 1.6 it fails::

    ERROR at 13110.4 ns, cycle 13110: STATUS reads 00000000 528 cycles into a clear while a result from before it waits on col1
    BENCH FAIL

The clear control's quiet term was ``(&bank_idle) & landing_empty &
!credit_arriving``, and no term covered the two-entry output buffers. The
first mend took ``!(|col_tvalid)`` straight into that term. The run passed,
but the tree stage of every top lost its margin:

=================== ================= ========================= =====================
Top                 Release 1.6       Output valids direct      Output valids by flop
=================== ================= ========================= =====================
``kpd_top``         116.8/45.2/46.4   118.4/18.5/34.5/44.3      120.2/76.5/82.9/92.8
``kpd_top_1100``    120.0/57.9/55.3   92.2/44.3/42.6/53.5       129.3/67.0/70.7/76.2
``kpd_top_compact`` 118.9/77.3/56.4   128.8/-3.6/11.2/35.8      119.0/64.3/58.0/72.6
=================== ================= ========================= =====================

Setup WNS in ps at placement, tree, global route and route, against margins
of 60, 45, 35 and 0 ps. The release column of ``kpd_top`` was built again
here from release 1.6's files, and its DEF came out identical to the release
(``13d6d894fdee``); its routed WNS before the counter-clear edit was
+58.6 ps.

At each top the worst path after the tree ran from ``colN_tready`` into the
output buffer's head or spare gate, for example at the 1.0 GHz top::

    col2_tready (in)                               1084.0
    max_length60031/Y (BUFx12f_ASAP7_75t_R)        1116.0
    ...
    g_output[2].u_output.u_spare_gate.u_icg/ENA    1277.9
    slack (MET)                                      18.5

Synthesis had shared the inverter of ``col2_tvalid`` between the output
buffer's gate logic and the AND tree of the quiet term, which collects the
banks' and landing buffers' terms near the clear control in the middle of
the band. The placer then drew the output buffer's gate logic toward the
clear control: output buffer 2's head gate stood at x = 147 um at the
1.0 GHz top and 111 um at the compact top, against 206 um in release 1.6,
with the ``col2`` pins at the right edge. The mend that was kept takes the
four output valids through one flop, ``outputs_empty``, into the quiet
term. The drain then sees an output buffer empty one cycle late, which the
four quiet cycles cover: a result that moves from a landing buffer into an
output buffer leaves at most one cycle with neither term set, and the count
of quiet cycles starts again after it. The head gate is back at x = 195 um,
and every stage margin is met at all three tops with more room than in
release 1.6.

Flat derate
-----------

``scripts/flat_timing.tcl`` now takes each ``set_timing_derate`` on a
library cell from the partition's constraints after the top's, and stops if
there is none or if one matches no cell of the flat netlist. In a flat run
at SS the way macros' ``rclk`` to ``rdata_out`` arc reads 239.8 ps, its
218 ps with the 10% derate. The table gives flat timing on each top's
sign-off netlists and parasitics in mode ``func``, all paths, once with the
way macros at the general 5% (a copy of the bank's constraints, not kept)
and once as the check now runs:

======================= ============ ============= =========== ============
Top                     Setup SS, 5% Setup SS, 10% Hold FF, 5% Hold FF, 10%
======================= ============ ============= =========== ============
``kpd_top_count_clear`` +80.0 ps     +71.6 ps      +6.1 ps     +6.1 ps
``kpd_top``             +80.0 ps     +71.6 ps      +9.4 ps     +9.4 ps
``kpd_top_1100``        +60.5 ps     +54.2 ps      +9.0 ps     +9.0 ps
``kpd_top_1100_id``     +59.5 ps     +54.2 ps      +8.9 ps     +8.9 ps
``kpd_top_compact``     +80.2 ps     +80.2 ps      +9.1 ps     +9.1 ps
======================= ============ ============= =========== ============

At the 1.0 GHz and grade tops the worst setup path starts at a way macro
inside a bank and loses 5 to 9 ps. At the compact top it does not pass a way
macro. Paths into and out of the banks keep at least +108.9 ps at SS, and the
worst hold at FF passes no way macro at any top. Every flat run passes, in
both modes at SS and FF.

Counter-clear edit
------------------

The counter-clear edit (``eco/count_clear/eco.tcl``) was made again on the
new 1.0 GHz top. Its first whole run failed one goal of its own
configuration::

    FAIL  goals        7 of 8 items passed, 0 s
            fail cells_added: 34 (at most 33)

The edit's reset tree groups the 287 counter pins 24 at a time by place,
and on the new top that gave 16 and 2 leaf buffers of the two senses, 18
against release 1.1's 17. The bound in ``signoff/kpd_top_count_clear.toml``
was derived again from the edit's parts (34). The own scan check then
failed on chain 9::

    FAILED scan_in[9] to scan_out[9] on clk: 1801 cycles, inverting, 80 bits checked, 34 wrong

A probe of the chain in simulation found X behind ``core_reset`` whenever
that flop held a 1. On the new top the stitch put
``u_counters.g_counter[2].count[6]`` right behind ``core_reset``, through a
buffer that fed that flop's SI and nothing else. The edit took the buffer
for one of the reset tree's buffers that drive counter pins alone, and fed
it from the counter-reset trunk, so the chain link carried the counter reset
instead of the shifted data. The equivalence proofs hold ``scan_en`` at 0 and
sign-off has no shift test, so only the own check saw it. The edit now counts
an SI pin as a load other than a counter pin (``eco/count_clear/procs.tcl``).
The buffer stays on the core reset, the edit still adds 34 cells, every chain
shifts clean (12 of 12), and both proofs of the edit are equivalent with the
moved input caught against both.

Sign-off
--------

The partitions' runs are plain whole runs of this build; their figures
match the record (``kpd_bank`` 30 passed). The first run of ``kpd_top``
failed its levels check, since the bank's run had started while
``rtl/kpd_clear_control.sv`` was being changed and the check saw the file
changed since; the bank was run again and the top then passed. Whole runs
with ``--record``, each SIGNOFF PASS::

    SIGNOFF PASS kpd_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS kpd_top_1100: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS kpd_top_1100_id: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS kpd_top_compact: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS kpd_top_count_clear: 31 passed; not applicable: antenna, faults, record

======================= ======== ======== ============ ========= ============ ====================
Top                     Setup SS Hold FF  Drop VDD/VSS Power     Placed cells Mutants, all/control
======================= ======== ======== ============ ========= ============ ====================
``kpd_top_count_clear`` +90.5 ps +6.0 ps  1.51/1.56%   99.74 mW  28,151       93.3/100%
``kpd_top``             +90.3 ps +9.9 ps  1.51/1.56%   99.74 mW  28,117       93.3/100%
``kpd_top_1100``        +78.5 ps +8.2 ps  1.65/1.70%   108.55 mW 27,727       93.3/100%
``kpd_top_1100_id``     +77.8 ps +8.5 ps  1.65/1.70%   108.55 mW 27,727       93.3/100%
``kpd_top_compact``     +68.5 ps +19.1 ps 1.70/1.896%  100.28 mW 32,037       93.3/100%
======================= ======== ======== ============ ========= ============ ====================

The compact top's VSS drop reads 1.896% against its 1.9% limit, as close
as in release 1.6 (1.894%). The ID top's frozen check holds: no cell added,
removed, resized or moved, and the ID edit's new wire lies on M1 to M3. The
survivors of the mutant draw are the two listed in ``doc/verification.rst``
(the depth compare of a lane's last level and bank 0's credit term in the
quiet condition); the draw did not reach the new ``outputs_empty`` flop, and
``bench_clear_outputs_ignored`` stands in for it.

Own checks and proofs
---------------------

Every own check passes at every top but the capacitance correlation
(``signoff/pending``): scan shift through all chains, the four-state reset
check, flat timing, the stage margins and (b), idle against sustained, the
drop summed per rail, the feed-point stacks, gated share and SLVT share, and
at the compact top the outline, channel and feed-point checks.

======================= ========== =========== =========== ========== ===============
Top                     Idle ratio Summed drop Gated share SLVT share Capacitance (a)
======================= ========== =========== =========== ========== ===============
``kpd_top_count_clear`` 12.60%     1.97/2.02%  99.24%      2.29%      62.2%
``kpd_top``             12.59%     1.97/2.02%  99.24%      2.30%      62.3%
``kpd_top_1100``        11.79%     2.15/2.21%  99.26%      2.43%      62.5%
``kpd_top_1100_id``     11.79%     2.15/2.21%  99.26%      2.43%      62.1%
``kpd_top_compact``     13.11%     2.15/2.36%  99.25%      2.06%      68.2%
======================= ========== =========== =========== ========== ===============

``make grade-equiv``, ``make compact-equiv`` and ``make
eco-count-clear-equiv`` ended with every proof EQUIVALENT and every
moved-input fault NOT-EQUIVALENT. Sign-off's own ``equiv`` and ``rtl``
checks passed at every top.

Simulation
----------

``make sim`` passed every run with and without the watchers, and ``make
sim-cases`` failed every case as it must, ``bench_clear_outputs_ignored``
among them. The counter-clear bench (``make eco-count-clear-sim``, with
``-sim-cases`` and the deposit runs) and the ID register's bench (``make
eco-id-register-sim``, ``-sim-cases`` and ``-sim-base``) gave the results of
release 1.6, the counter-clear cases with their one listed miss. The model
tests passed.

Not run
-------

The release bars (``--release``) ran for the three delivered tops and
passed (``runs/release.rst``), not for ``kpd_top`` and ``kpd_top_1100``,
which are bases of the delivered tops. ``make
eco-count-clear-netlist-bench`` was not run.
