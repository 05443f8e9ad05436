Sign-off of release 1.1
=======================

The limits were copied again from the specification, with the drop split at
0.8% in the partition and 1.7% at the top, and the testbench gained the
watchers on the macro clock pins, the way reads and the returned credits.
The layouts did not change: the make targets of both levels found every
stage's inputs unchanged, and sign-off judged the routed layouts of the runs
at ``38acba2`` and ``d8382f4``. The whole runs (``signoff run --record``)
and the release runs (``signoff run --release``) were made at commit
``6b08b82``, one level after the other in each, with the two kinds side by
side on eight and six cores.

======================= ============ ============ ============ ============
Item                    bank, whole  bank, rel.   top, whole   top, rel.
======================= ============ ============ ============ ============
verdict                 PASS         PASS         PASS         PASS
drop VDD / VSS (%)      0.45 / 0.46  0.45 / 0.46  1.51 / 1.56  1.51 / 1.56
drop limit (%)          0.8          0.8          1.7          1.7
mutants, all 30         30           27           28           26
mutants, control 20     18           17           20           19
setup / hold (ps)       71.6 / 9.5   71.6 / 9.5   58.5 / 7.2   58.5 / 7.2
record                  written      passes       written      passes
======================= ============ ============ ============ ============

At a release the mutant bars bind on the design's own bench alone, without
the second bench that carries the watchers, so the release runs show the
scores of the bench without them. Both pass their bars (85% and 70%). The
lock check compared the project's limits with the locked ones in all four
runs. The figures that the whole runs wrote to ``runs/signoff.csv`` were
equal to those already there.

Bank, whole run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  lvs          7 of 7 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  corners      11 of 11 items passed, 92 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  routing      6 of 6 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  bench        13 of 13 items passed, 275 s
    PASS  exceptions   3 of 3 items passed, 389 s
    PASS  clocks       10 of 10 items passed, 389 s
    PASS  constrained  19 of 19 items passed, 389 s
    PASS  sdc          20 of 20 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 398 s
    PASS  macros       7 of 7 items passed, 426 s
    PASS  drc          3 of 3 items passed, 454 s
    PASS  gatesim      20 of 20 items passed, 470 s
    PASS  power        3 of 3 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 525 s
    PASS  ir           2 of 2 items passed, 582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpd_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Bank, release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Top, whole run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    11 of 11 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  bench        14 of 14 items passed, 315 s
    PASS  power        4 of 4 items passed, 332 s
    PASS  routing      6 of 6 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  macros       11 of 11 items passed, 434 s
    PASS  ir           2 of 2 items passed, 445 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  clocks       16 of 16 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 555 s
    PASS  sdc          23 of 23 items passed, 556 s
    PASS  gatesim      20 of 20 items passed, 564 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 839 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpd_top: 30 passed; not applicable: frozen, antenna, faults, record

Top, release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults

Drop items of the whole runs::

    kpd_bank ir: 0.45314 % (at most 0.8), 3.17 mV at u_lookup.g_way[1].u_ram.u_macro; 0.46443 % (at most 0.8), 3.25 mV
    kpd_top ir: 1.5094 % (at most 1.7), 10.6 mV at g_lane[2].u_lane.u_stack.u_macro; 1.559 % (at most 1.7), 10.9 mV at u_bank0

The sum per rail is 1.96% on VDD and 2.02% on VSS against 2.5%
(``make -f scripts/checks.mk checks-ir``). It bounds a partition cell's drop
because every one of the 924 feed points of the partition's drop run lands
on a stack from M6 to M8 of its net in the routed top, in all four copies
(``make -f scripts/checks.mk checks-stacks``). With every macro at exactly
the requirements' power, the project's estimate, which is information only,
gives 0.31% and 0.32% in the partition, 0.95% and 1.11% at the top, and
1.26% and 1.43% summed (``checks-ir-estimate``).
