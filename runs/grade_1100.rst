Speed grade 1100, closure and sign-off
======================================

Both grade levels were taken from the trial's global route
(``runs/grade_1100_trial.rst``) through detailed route, the final database,
the GDS with the kit's RVT, LVT and SLVT cell layouts and the hand-off views,
and signed off whole at 909 ps. Layout stages ran at 8 threads
(``GRADE_THREADS``), sign-off runs at 8 (``-j 8``) unless noted.

Runs
----

=== ========================================== =========== ======================================================
Run What                                       Commit      Result
=== ========================================== =========== ======================================================
1   ``make kpd_top_1100-final``, GDS of both   ``cc81797`` top routed: +54.3 ps, hold at FF +7.0 ps, no router
    levels                                     and GDS     violations
                                               rules
2   ``signoff run`` of both levels, side by    as run 1    bank: every check passes but ``record``; top: FAIL in
    side (bank ``-j 8``, top ``-j 6``)                     ``electrical``, ``levels``, ``goals`` and ``record``
3   port buffers kept after repair; both       ``b3a544a`` bank DEF and views byte-identical; top +60.0, +52.0,
    levels rebuilt from the floorplan                      +63.1 ps, hold at FF +8.9 ps, no router violations
4   ``signoff run --record``, bank             ``b3a544a`` SIGNOFF PASS
5   ``signoff run --record``, top              ``b3a544a`` SIGNOFF PASS
=== ========================================== =========== ======================================================

Run 2 found three causes, each fixed at its source.

``electrical`` failed on ``tok0_tvalid``, which met logic with no buffer.
The clock-tree stage puts a buffer at every input that drives logic, and the
setup repair that follows then restructured two gates of lane 0's input
stage onto the port's own net, beside that buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: tok0_tvalid

    5_cts.odb tok0_tvalid: 3 pins
      tok0_tvalid_port81206 BUFx2_ASAP7_75t_L A
      remap83794 OAI21x1_ASAP7_75t_SL A2
      remap83763 AND2x4_ASAP7_75t_SL A

The 1.0 GHz top has one load on every input port, so the stage scripts never
met this. After each timing repair in a grade stage, loads on an input
port's net now go back behind the port's buffer
(``flow/common/grade_stage.tcl``). The 1.0 GHz stage scripts are unchanged.
The repairs then took other paths, and the top ended detailed route at
+63.1 ps against +54.3 ps in run 1.

``levels`` and ``goals`` failed at the top because the bank's own run was
still going and then ended without its recorded row: the top needs the
bank's run to say PASS on the same GDS, and counts each partition with the
power of that run (``macro_power_mw`` read 12.761 against at least 59.4).
With the bank recorded first (run 4), both passed in run 5.

Sign-off
--------

Verdicts of runs 4 and 5::

    SIGNOFF PASS kpd_bank_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kpd_top_1100: 30 passed; not applicable: frozen, antenna, faults, record

Excerpts::

    kpd_bank_1100
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 22842 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    drop/VDD  0.499 % (at most 0.65), 3.49 mV at u_lookup.g_way[1].u_ram.u_macro
    drop/VSS  0.51143 % (at most 0.65), 3.58 mV at u_lookup.g_way[1].u_ram.u_macro

    kpd_top_1100
    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: kpd_bank
    PASS  crossings    11 of 11 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    drop/VDD  1.6484 % (at most 1.85), 11.5 mV at g_lane[2].u_lane.u_stack.u_macro
    drop/VSS  1.6973 % (at most 1.85), 11.9 mV at u_bank0
    figures: ... power_mw=108.56 period_ns=0.909 setup_slack_ns=0.068829 hold_slack_ns=0.007951 ... tokens_per_ns=4.1914

The top's worst setup path in sign-off is ``col1_tready`` into output buffer
1's ``spare_valid`` (+68.8 ps). The path that the trial watched,
``col0_tready`` into output buffer 0's head gate, has +66.1 ps under sign-off's
parasitics, so the planned fix for that gate (its own clock branch, placed
by its port) was not needed, and no RTL changed.

Worst paths by class
--------------------

``make kpd_top_1100-classes`` times the final database with the
parasitics that sign-off extracted in run 5
(``build/kpd_top_1100/signoff_classes.txt``). Setup at SS, in ps:

===================== ========= =====================================================================
Class                 Slack     Worst path
===================== ========= =====================================================================
all                   +65.7     ``col1_tready`` to ``g_output[1].u_output.spare_valid``
token inputs          +67.0     ``tok0_tvalid`` to ``g_lane[0].u_lane.u_input.u_spare_gate`` ENA
tready into gate      +66.1     ``col0_tready`` to ``g_output[0].u_output.u_head_gate`` ENA
out of partitions     +85.9     ``u_bank0/scan_out[0]`` to ``scan_out[0]``
column outputs        +112.5    ``g_output[2].u_output.head_data[81]`` to ``col2_tdata[81]``
into partitions       +134.6    ``scan_in[0]`` to ``u_bank0/scan_in[0]``
hash to credit        +188.5    lane 1's ``head_data[92]`` to ``u_admission.has_credit[4]``
counter carry         +195.5    counter 12, bit 0 to bit 27
landing to crossbar   +238.5    landing buffer 3 to ``u_response_crossbar.rsp_credit[2]``
===================== ========= =====================================================================

Every crossing, against the 909 ps bound:

===================== ========= =====================================================================
Crossing              Slack     Worst path
===================== ========= =====================================================================
seed (static)         +634.4    ``u_apb_regs.seed_low[7]`` to ``u_clear_control.active_seed[7]``
core reset level      +683.3    ``core_reset`` to ``u_apb_regs.u_core_reset_sync.stage1``
snapshot              +693.4    ``u_apb_core.snapshot[4]`` to ``u_apb_regs.apb_prdata[4]``
request               +708.9    ``u_apb_regs.request`` to ``u_apb_core.u_request_sync.stage1``
command fields        +716.5    ``u_apb_regs.request_count_clear`` to ``u_apb_core.command_count_clear``
acknowledge           +747.2    ``u_apb_core.acknowledge`` to ``u_apb_regs.u_acknowledge_sync.stage1``
clear busy            +756.1    ``u_clear_control.clear_busy`` to ``u_apb_regs.u_clear_busy_sync.stage1``
``rst_n`` pin         +781.4    ``rst_n`` to ``u_core_reset_sync.stage1``
``presetn`` pin       +797.6    ``presetn`` to ``u_apb_reset_sync.stage1``
===================== ========= =====================================================================

Sign-off's own setup report lists the five worst bounded paths at +640.5 ps
(``seed_low[7]``) to +688.0 ps, the core reset level among them at +683.3 ps,
within 6.1 ps of the table. In the bank the worst path is
``u_queue.read_pointer[2]`` into the read stage (+57.7 ps under its sign-off
parasitics), and a way macro's read data into the stash's gate enable
follows at +58.7 ps.

Before and after
----------------

The 1.0 GHz figures are those of release 1.2 (bank at ``6b08b82``, the
counter-clear top at ``3c9a142``), the grade's those of runs 3 to 5.

=============================== ================== ================== ================== ==================
Figure                          bank 1.0 GHz       bank 909 ps        top 1.0 GHz        top 909 ps
=============================== ================== ================== ================== ==================
setup slack at SS, sign-off     +71.6 ps           +57.6 ps           +56.9 ps           +68.8 ps
hold slack at FF, sign-off      +9.5 ps            +10.6 ps           +7.1 ps            +8.0 ps
WNS placement / tree / global   +96.6 / +57.7 /    +118.3 / +67.9 /   +116.8 / +45.2 /   +96.8 / +60.0 /
route (ps)                      +63.7              +48.4              +46.4              +52.0
drop VDD / VSS, sign-off        0.45 / 0.46%       0.50 / 0.51%       1.51 / 1.56%       1.65 / 1.70%
drop limit                      0.8%               0.65%              1.7%               1.85%
LVT / SLVT share of cells       0 / 1.2%           2.8 / 0.4%         0 / 2.4%           8.8 / 3.3%
placed cells                    21,046             19,702             28,550             28,339
synthesized cells (sign-off)    13,799             13,968             17,655             17,757
standard-cell area              3,400.1 um2        3,292.5 um2        4,201.8 um2        4,183.3 um2
power, workload                 20.06 mW           21.87 mW           99.64 mW           108.56 mW
DRC                             clean              clean              clean              clean
=============================== ================== ================== ================== ==================

Summed per rail, the grade's drop is 2.15% on VDD and 2.21% on VSS against
2.5% (1.96% and 2.02% at 1.0 GHz). The idle ratio and gated share are under
Own checks below.

Global route of the top ended with no edge short of tracks (one track over
the adjusted capacity on one gcell edge, as the 1.0 GHz top ended with ten),
and detailed route with no router violations at either level.

Own checks and proofs
---------------------

``make grade-checks`` on the layouts and sign-off runs of b3a544a
(``runs/grade_1100_checks.rst``, and again in the project's build at
``8da4597`` with the same figures) passes every check but the capacitance
correlation:

=================================== ================ ================ ============
Figure                              kpd_bank_1100    kpd_top_1100     Limit
=================================== ================ ================ ============
scan shift, routed netlist          2 chains         12 chains        every chain
reset simulation, RTL and routed    pass             pass
flat timing, func and shift, SS/FF                   setup +49.0 ps,  0
                                                     hold +9.7 ps
flops behind clock gates            99.69%           99.25%           90%
idle against sustained cell power   9.33%            11.53%           15%
static drop summed, VDD / VSS                        2.15 / 2.21%     2.5%
partition feed points on stacks                      924 of 924       every one
capacitance within 10%              70.3% (miss)     62.1% (miss)     90%
=================================== ================ ================ ============

The idle figures are measured, from power-only runs of the routed layouts on
the bench's idle run. The trial's estimates after global route (9.5% and
11.7%) were within 0.2 points of them. ``make grade-equiv`` proved the
synthesized, placed and routed netlists of both levels equal to their RTL
(``runs/grade_1100_equiv.rst``), the top's routed netlist again after run 3.

Not run here: the capacitance correlation was not attempted again for the
grade, since its cause lies in the estimate, not the layout, and the grade
uses the estimate that the 1.0 GHz attempts adopted.

Hand-off views
--------------

``make kpd_bank_1100-views`` and ``make kpd_top_1100-views`` wrote each
corner's Liberty in a session of its own. The grade bank's clock-to-output
of ``ctl_busy`` (rise, smallest load) reads 431.1 ps at SS, 296.5 ps at TT
and 219.8 ps at FF, so the fast view carries the fast corner's delays.
