Counter-clear ECO on the routed top
===================================

Release 1.2 adds ``CTRL.COUNT_CLEAR`` as a functional ECO on the final top
of release 1.1. ``make eco-count-clear`` runs ``eco/count_clear/eco.tcl`` on
``build/kpd_top/final.odb`` and the top's final script on its result, and
writes ``build/kpd_top_count_clear/``. The whole edit, incremental route,
fill, extraction and final database took 17 s. The bank partition and its
GDS are those of release 1.1. The figures below come from the whole sign-off
runs of ``signoff/kpd_top_count_clear.toml`` at b1ccd72 and 3c9a142, which
saw the same layout (the final DEF's SHA-256 begins 4e343f40f158 in every
build since the chain list's fix), and from the ECO stage's own reports. The
run at 3c9a142 ends SIGNOFF PASS with 31 checks passed.

.. image:: kpd_top_count_clear_eco.png

The picture shows the centre of the top between the partitions (x 70 to
180 um, y 65 to 112 um). The 33 added cells are red and the counter-reset
nets yellow. The nets reach west to the format counters' gate enables,
which sit beside the lanes.

What changed
------------

The frozen check of the sign-off run compares the final DEF with release
1.1's. Ports, pins, pin order, outline, placement, the clock tree and the M8,
V8 and M9 shapes are unchanged, apart from the four new sinks of the clock
tree listed under ``except``.

================ ===== ==========================================================
Figure           Value Cells
================ ===== ==========================================================
cells_added      33    4 scan flops (request, command, slot and pending fields),
                       2 inverters into the command and slot flops, the pending
                       flop's reset gate (NOR2), the take (OR4, NAND2, OR2), the
                       counter-reset gate (OA211), 4 trunk buffers and 1 trunk
                       inverter, 17 leaf buffers
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    129   the reset tree's nets that lost counter pins or buffer
                       inputs, the new nets, the four clock nets and scan enable
                       nets of the new flops, the chain links and the nets that
                       the new gates read
================ ===== ==========================================================

The core reset tree has 105 nets. Of the 812 reset pins in the counters'
cones, 552 sit below 41 tree buffers that drive counter pins alone. Those
buffers stay in place and take their input from the new trunk. The other
260 pins share nets with other logic and move onto the 17 new leaf buffers.
No base cell is left without a load, so none is removed. Every clock gate,
count flop and incrementer keeps its cell and place, and only its reset
input net changes (F22, F23).

The new flops went into existing chains ahead of their nearest chain flop of
the same clock: ``request_count_clear`` into the pclk chain (now 150 flops),
the other three into chain 9 on clk (now 1800). The scan shift check passes
through all 12 chains.

Counter-clear timing
--------------------

The first placement trial followed the plan and fed the counter-reset gate
(then an AO211) from ``sweep_start & pending_count_clear``. With the new
nets estimated from placement and the base nets from release 1.1's SPEF, the
format counters' gate enables missed by up to 30.3 ps::

   997.3 ^ remap66708/Y (AND2x2_ASAP7_75t_R)          sweep_start
  1112.1 ^ eco_counter_reset/Y (AO211x2_ASAP7_75t_R)
  1181.4 v eco_counter_reset_trunk0_0/Y (INVx3_ASAP7_75t_R)
  1253.1 v rebuffer67625/Y (BUFx3_ASAP7_75t_R)
  1282.5 ^ u_counters.g_counter[17].u_counter_gate._02_/Y (NAND2x1_ASAP7_75t_R)
  1399.8 ^ rebuffer70115/Y (BUFx2_ASAP7_75t_R)
  1404.2 ^ u_counters.g_counter[17].u_counter_gate.u_icg/ENA   slack -30.3

``sweep_start`` settles about 380 ps after the clock, and the format
counters' enables sit about 40 um from their gates behind two base buffers,
which the frozen placement keeps. The sweep term therefore takes the
registered ``seed_loaded``, high in the first sweep cycle, when no event can
reach a counter, and the pending flop is cleared in reset. The gate became an
OA211 that gives the active-low net directly, as most counter pins take the
reset. After routing and extraction the worst paths through the new net are:

=================================================================== ====== ======
Endpoint                                                            Check  Slack
=================================================================== ====== ======
``u_counters.g_counter[17].u_counter_gate.u_icg/ENA`` (from reset)  setup  134.3
``u_counters.g_counter[16].u_counter_gate.u_icg/ENA``               setup  138.7
``u_counters.g_counter[18].count[14]$_SDFF_PP0_/D``                 hold   131.3
``u_counters.g_counter[2].count[5]$_SDFF_PP0_/D``                   hold   133.8
=================================================================== ====== ======

(ps, ``build/kpd_top_count_clear/eco_counter_reset.rpt``).

Before and after
----------------

=========================== ============================ ==========================
Figure                      Release 1.1 (whole run,      ECO'd top (whole run,
                            6b08b82)                     3c9a142)
=========================== ============================ ==========================
setup, func SS              58.5 ps                      56.9 ps
hold, func FF               7.2 ps                       7.1 ps
setup, shift SS             731.2 ps                     731.2 ps
static drop VDD / VSS       1.51% / 1.56% of 1.7%        1.51% / 1.56% of 1.7%
power, workload             99.64 mW                     99.64 mW
placed cells                28,517                       28,550
cell area                   4,197.6 um2                  4,201.8 um2
wire length                 321,719 um                   322,395 um
registers (synthesis)       5,541                        5,545
clock skew                  17.8 ps                      17.8 ps
=========================== ============================ ==========================

The worst setup path stays the core reset into the APB side's synchronizer
(a bounded-delay path). It lost 1.6 ps because the reset tree's nets near it
were routed again.

Equivalence
-----------

Sign-off's ``equiv`` (against the patched synthesis) and ``rtl`` (against
the patched RTL) pass. ``make eco-count-clear-equiv`` proves the ECO netlist
equal to both as well (19 s). With synthesis's stage hints the RTL proof
ended undecided (exit 2) after 6 minutes, and after 20 minutes with the
resets named, so the ECO's proof runs without them. The fault case
(``make eco-count-clear-equiv-fault``, one NOR2 input moved) ends
NOT-EQUIVALENT in both proofs.

Failed or unchecked
-------------------

- The first whole run at b1ccd72 failed only on ``design``: the patched
  design file listed 14 bench runs, and sign-off allows at most 12. The four
  counter-clear runs were joined into two (``count_clear`` and
  ``count_clear_traffic``), and the run at 3c9a142 passed every check.
- Sign-off excerpt of the run at 3c9a142::

    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS kpd_top_count_clear: 31 passed; not applicable: antenna, faults, record

- The own checks on the ECO'd top (``make eco-count-clear-checks``) pass
  but the capacitance correlation, which reads 61.5% of 6094 nets against
  90%, as release 1.1's top did. Scan shift passes through all 12 chains,
  the four reset runs pass, flat timing passes in both modes at SS and FF
  (func SS setup 53.1 ps, FF hold 7.2 ps), 99.25% of flops are behind
  gates, idle is 12.50% of sustained, the summed drop 1.96% and 2.02%,
  and 924 of 924 feed points land on via stacks.
- The watcher bench bound into the macros runs on the RTL in sign-off; on the
  ECO netlist only the design's own bench runs (gatesim). The project's own
  ``make eco-count-clear-netlist-bench`` runs it on the routed netlists of the
  ECO'd top and the bank (``doc/verification.rst``).
- The mutant survivors are those of release 1.1's top, the depth==1 compare
  and bank 0's credit return in the clear's quiet condition (doc/verification).
