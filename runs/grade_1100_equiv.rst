Speed grade 1100, equivalence proofs
====================================

Both grade levels were proved equal to their RTL at synthesis, placement and
detailed route, and the routed netlists also to their synthesized netlists.
``kpd_bank_1100`` is proved against ``rtl/`` and ``kpd_top_1100`` against
the counter-clear copies, with the four partitions and the macros compared at
their pins. Every proof reads the SS Liberty of RVT, LVT and SLVT and the
macros' from the grade's set-up, because layout places LVT and SLVT cells
(547 LVT and 69 SLVT cells in the routed bank, 1,867 and 842 in the routed
top).

The run is ``make grade-equiv GRADE_LAYOUTS=/work/main/build`` with the make
files of commit ``18636f3`` (branch ``grade-equiv``, from ``cc81797``). It
took 96.9 s, with the equivalence checker on 4 threads. The placed and routed
netlists are those of the main checkout's build. Synthesis was run again in
this checkout's own build, and both netlists are identical to the ones that
layout read.

Netlists
--------

Each stamp lists the hashes of its stage's inputs. Every file hash in these
six stamps matches the files of commit ``cc81797`` and the databases of the
main build, so the netlists were made from that commit. The main checkout
also had an uncommitted change to the grade's make include (GDS and
sign-off targets), which no stamp lists. SHA-256 values are shortened to 12
digits.

================================ ==================== ================
Netlist                          Stamp                Netlist SHA-256
================================ ==================== ================
``synth/kpd_bank_1100/synth.v``  ``8ceb01a922f0``     ``dac09a459b5b``
``synth/kpd_top_1100/synth.v``   ``fe065971a21b``     ``f6a8bb55cf94``
``kpd_bank_1100/4_place.v``      ``77d799ad1809``     ``e93cea6cd8a0``
``kpd_bank_1100/final.v``        ``2e67973da8d1``     ``26bcf4c04798``
``kpd_top_1100/4_place.v``       ``b7d3fc9f398e``     ``7471a743fd0c``
``kpd_top_1100/final.v``         ``ef62ffb67716``     ``c26809de07ea``
================================ ==================== ================

The hashes of the four layout netlists were the same before and after the run.

Verdicts
--------

The verdict is the head of the checker's verdict line. Run time is the
checker's own wall time for the proof. Writing the RTL reference, removing
the scan outputs and starting make add the rest of the 96.9 s.

===== =================== =========== ==================================== ========
Level Netlist             Against     Verdict                              Time (s)
===== =================== =========== ==================================== ========
bank  synthesized         RTL         ``Verdict: EQUIVALENT (exit 0)``     3.2
bank  placed              RTL         ``Verdict: EQUIVALENT (exit 0)``     3.5
bank  routed              synthesized ``Verdict: EQUIVALENT (exit 0)``     4.9
bank  routed              RTL         ``Verdict: EQUIVALENT (exit 0)``     3.7
top   synthesized         RTL         ``Verdict: EQUIVALENT (exit 0)``     4.9
top   placed              RTL         ``Verdict: EQUIVALENT (exit 0)``     5.3
top   routed              synthesized ``Verdict: EQUIVALENT (exit 0)``     6.3
top   routed              RTL         ``Verdict: EQUIVALENT (exit 0)``     4.4
top   routed, moved input synthesized ``Verdict: NOT-EQUIVALENT (exit 1)`` 8.2
top   routed, moved input RTL         ``Verdict: NOT-EQUIVALENT (exit 1)`` 24.7
===== =================== =========== ==================================== ========

Each pass states what it assumes. ``scan_en`` is held at 0, registers are
matched by behaviour and not one to one, and the partitions and macros are
compared at their pins (8 boxes at the top, 4 in the bank). At the top,
glitches on clocks and resets and the crossings between ``clk`` and
``pclk`` are not checked, and an unknown value of the RTL may match any
value, since the counters' read of indexes 20 to 31 gives one. In the bank
the guard against glitches is a best-effort one and no clock-crossing check.
The full verdict lines are kept with the tools' log excerpts.

The fault case moves the first input of a two-input gate of ``u_apb_core``
in the routed top (``u_apb_core._0345_``, NOR2x2) onto its second input's
net. Against synthesis the first difference is
``g_lane[0].u_lane.u_stack.u_macro.wen_in``, and against the RTL it is
``apb_pready``.

Top routed again at b3a544a
---------------------------

After the run, the main build's grade top was laid out again by commit
``b3a544a``, which changes the grade's setup repair. Its placed netlist is
unchanged, and its routed netlist is new (final stamp ``65d67e44e79f``,
netlist ``0d542e47fa71``, every stamped input matching ``b3a544a``). The
bank's netlists are unchanged. The same targets, at ``6e3c5d9`` of this
branch with the make files of ``18636f3``, proved the new netlist:

=================== =========== ==================================== ========
Target, top         Against     Verdict                              Time (s)
=================== =========== ==================================== ========
equiv-grade-final   synthesized ``Verdict: EQUIVALENT (exit 0)``     5.3
equiv-grade-final   RTL         ``Verdict: EQUIVALENT (exit 0)``     4.3
equiv-grade-fault   synthesized ``Verdict: NOT-EQUIVALENT (exit 1)`` 8.4
equiv-grade-fault   RTL         ``Verdict: NOT-EQUIVALENT (exit 1)`` 27.3
=================== =========== ==================================== ========

Checks of the targets
---------------------

- Without the LVT Liberty the checker refuses the placed bank (exit 3,
  an LVT inverter that no library defines), so the grade's proofs need the
  grade's list.
- ``make grade-equiv`` with the routed top replaced by the moved-input copy
  ran every proof and ended with "grade proofs failed: kpd_top_1100:final".
- A proof that ends with exit 2 (no answer) fails its target. This was seen
  with a stand-in command for the checker that exits 2, not with a real
  undecided proof.
- From an empty build, ``make grade-equiv`` first failed on both synthesized
  netlists, because make took synthesis's stamp rule for the proof's stamp.
  With commit ``18636f3`` the grade's proof stamps name their netlist, and the
  run from an empty build (set-ups, patched sources, synthesis and every
  proof) passed in 124.3 s with the same verdicts.
- The 1.0 GHz targets were not run. Their commands, printed by ``make -n``
  for ``equiv`` (``kpd_bank``, ``kpd_top``, ``kpd_top_count_clear``),
  ``equiv-placed``, ``equiv-layout``, ``equiv-layout-fault``,
  ``eco-count-clear-equiv``, its fault case and ``test-flow``, are identical
  before and after the change.

Not run or open
---------------

- The fault case was run on the grade top only. The bank has no
  ``u_apb_core``, which the fault's gate is taken from.
- The grade's proofs are not part of ``make test``.
- The routed netlists of both levels can still change by an ECO, and
  ``make grade-equiv`` then has to be run again. After a net-level ECO,
  ``EQUIV_LAYOUT_HINTS=`` leaves out synthesis's stage hints, as the
  counter-clear ECO needed.
- Sign-off's own equivalence checks of the grade levels were not run.

Spare-celled levels and the ID register's top
---------------------------------------------

``make grade-equiv`` at ``5f94c97`` proved the spare-celled grade levels
(layouts of ``a53b679``) and the ID register's top in 2 min 1 s, and
``make equiv-grade-final equiv-grade-eco-fault LEVEL=kpd_top_1100_id``
repeated the ID top's proofs on its final layout of ``f6fe91d`` in 66 s:

=================================== ================ ====================== ==================
Netlist (SHA-256, 12 digits)        Proof            Verdict                Exit
=================================== ================ ====================== ==================
bank synthesis ``dac09a459b5b``     against RTL      EQUIVALENT             0
bank placed ``be5e3bbd0197``        against RTL      EQUIVALENT             0
bank routed ``f479f0777231``        synthesis, RTL   EQUIVALENT both        0, 0
top synthesis ``f6a8bb55cf94``      against RTL      EQUIVALENT             0
top placed ``ae6e7c288ccb``         against RTL      EQUIVALENT             0
top routed ``1ce34677f006``         synthesis, RTL   EQUIVALENT both        0, 0
ID synthesis ``c5c0ebb4e8b4``       patched RTL      EQUIVALENT             0
ID routed ``13298c6174c2``          synthesis, RTL   EQUIVALENT both        0, 0
top routed, one input moved         both             NOT-EQUIVALENT both    1, 1
ID routed, one input moved          both             NOT-EQUIVALENT both    1, 1
=================================== ================ ====================== ==================

The spare flops are registers that the RTL lacks. The proofs compare
registers free, not one to one, and a register that no output or compared
register sees takes no part, so no entry names the spares and none was
needed. The grade's layout proofs now run without synthesis's stage hints:
with them, the spare-celled bank's placed proof ended with no answer on a
way macro's read gate (exit 2, a control-rule point left open), and it did
so also with every spare cell removed from a copy of the netlist. Without
the hints the same proof is EQUIVALENT in seconds. Sign-off's own ``equiv``
and ``rtl`` checks passed at all three levels in their whole runs.
