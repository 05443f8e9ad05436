Sign-off on the gated RTL
=========================

Both levels were rebuilt to GDS on the gated RTL (frozen at 8e35e6a) and
signed off with ``signoff run signoff/LEVEL.toml -j 8 --record``, the bank
first. The bank's run was made at commit 38acba2 and the top's at d8382f4,
with the bank's stage scripts unchanged between them. Each level's idle run
(``signoff/LEVEL.idle.toml``, power only) was made on the same layout.

Partition
---------

The bank's run passed every check it makes (8 min 54 s on eight threads)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    2 of 2 items passed, 62 s
    PASS  macros       7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 83 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 323 s
    PASS  constrained  19 of 19 items passed, 323 s
    PASS  clocks       10 of 10 items passed, 323 s
    PASS  sdc          20 of 20 items passed, 324 s
    PASS  bench        13 of 13 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  gatesim      20 of 20 items passed, 425 s
    PASS  power        3 of 3 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 468 s
    PASS  ir           2 of 2 items passed, 493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpd_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +71.6 ps at SS and hold +9.5 ps at FF, the drop 0.45% on VDD
and 0.46% on VSS, port skew 9.3 ps, and the workload draws 20.06 mW.

Top
---

The top's run passed 29 checks and left the drop open, which
``signoff/pending`` lists as a fault of the analysis
(``runs/kpd_top_pdn.rst``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 91 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  corners      11 of 11 items passed, 144 s
    PASS  bench        14 of 14 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 229 s
    PASS  crossings    11 of 11 items passed, 230 s
    PASS  macros       11 of 11 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  routing      6 of 6 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 401 s
    PASS  constrained  19 of 19 items passed, 401 s
    PASS  sdc          23 of 23 items passed, 402 s
    PASS  power        4 of 4 items passed, 447 s
    OPEN  ir           0 of 2 items passed, 502 s
    PASS  gatesim      20 of 20 items passed, 543 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kpd_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Setup slack is +58.5 ps at SS and hold +7.2 ps at FF, port skew 7.8 ps, and
the workload draws 99.6 mW. Flat timing across the hierarchy
(``make -f scripts/checks.mk checks-flat-timing``) met in both modes:

====== ====== ============== =============
Mode   Corner Setup WNS (ps) Hold WNS (ps)
====== ====== ============== =============
func   SS     54.7           17.1
func   FF     270.3          7.1
shift  SS     731.2          17.1
shift  FF     863.6          7.1
====== ====== ============== =============

Runs that failed on the way
---------------------------

The top's run at 3d71184 failed ``sdc``, because the top's scan ports were
held to 400 ps in func in the constraints while the configuration still
asked 500 ps, and ``levels``, because the bank's run predated the top's RTL
change. The run at 40fd097 failed ``electrical``::

    fail slew/func/SS: 38 pins over; worst g_landing[3].u_landing.g_entry[1].data[97]$_DFF_P_/SE 0.3476 ns (at most 0.32)

Setup repair after the clock tree, now allowed to size every cell, had sized
scan_en's tree down, since its case analysis keeps it off every timed path.
The clock-tree stage now repairs that tree for slew with the case analysis
lifted. The same repair at global route added 1,900 buffers and left the
top at -0.5 ps, and was not kept.

Not checked
-----------

The DRC deck ran on 36 of the bank's 91 windows and 94 of the top's 468, as
sign-off draws them. Mutants are sign-off's draw of 30 and 20 at the default
seed.
