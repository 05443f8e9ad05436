Release run
===========

Release 1.7
-----------

Release 1.7 is commit ``880df89``, which mends the clear's drain and the
flat derate (``runs/clear_drain.rst``); the commits after it change records
and documents alone. Its release run was ``make signoff`` in a clean clone
of ``c7dddca``, the last commit that changes what ``make signoff`` builds,
beside the project's checkout, with ``build/`` (a link to an empty folder)
and ``HOME`` empty, on the machine's 15 cores with the default threads. The
clone was fast-forwarded to ``3c16834``, which records the counter-clear
top's run, before that level's sign-off began, since the record check
compares with ``runs/signoff.csv``. The commits in between change records,
documents and tests alone. While the counter-clear top's sign-off ran, the layouts of the grade
and compact levels were built in the same clone by ``make kpd_bank_1100-gds
kpd_bank_1100-views kpd_top_1100-gds eco-id-register-gds
kpd_bank_compact-gds kpd_bank_compact-views kpd_top_compact-gds``, started
beside ``make signoff``, which then found them up to date. Two earlier
starts were stopped: one in a clone under ``/var/cache``, where the lock
check had no lock to compare, and one at ``e241af1``, before the
counter-clear edit's fix. It took 143 min 3 s, while the release
bars of the three delivered tops ran beside it in the checkout for 47 of
its minutes, and ended with make's status 2, because the capacitance
correlation misses at every level, as ``signoff/pending`` lists. Every level
ended SIGNOFF PASS with the lock and record checks, 21 equivalence proofs
ended EQUIVALENT (exit 0) and the six moved-input faults NOT-EQUIVALENT
(exit 1), and every own check of the five tops passed but the capacitance
correlation: 12 of 12 chains and 2 of 2 bank chains at each top, the reset
check 20 times, flat timing in both modes at SS and FF at each top, and the
idle, drop, stack, gated, SLVT, margin and outline checks with the figures of
the checkout (``runs/clear_drain.rst``).

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_compact: 31 passed; not applicable: frozen, antenna, faults

Own checks (excerpt)::

    FLAT func SS all setup_wns_ps 71.6 setup_tns_ps 0.0 hold_wns_ps 19.3 hold_tns_ps 0.0 endpoints 49723
    FLAT func SS all setup_wns_ps 54.2 setup_tns_ps 0.0 hold_wns_ps 30.0 hold_tns_ps 0.0 endpoints 49723
    FLAT func SS all setup_wns_ps 80.2 setup_tns_ps 0.0 hold_wns_ps 29.0 hold_tns_ps 0.0 endpoints 49723
    PASS  kpd_top: idle standard-cell power 12.60% of sustained, limit 15%
    PASS  kpd_top_1100: idle standard-cell power 11.79% of sustained, limit 15%
    12 passed, 0 failed (each of the five tops' scan runs)

The routed DEFs (sha256, first 12 digits) are identical to those of the
recorded runs in the project's checkout:

======================== ================ ======================================
Level                    DEF              Same as
======================== ================ ======================================
``kpd_bank``             ``b037c349f4a0`` releases 1.0 to 1.6
``kpd_top``              ``dd39a41750f2`` the checkout's run of release 1.7
``kpd_top_count_clear``  ``a2eb404d13fc`` the checkout's run of release 1.7
``kpd_bank_1100``        ``320dd60cbdf6`` releases 1.5 and 1.6
``kpd_top_1100``         ``7ecc7d5a0922`` the checkout's run of release 1.7
``kpd_top_1100_id``      ``0dba9314387d`` the checkout's run of release 1.7
``kpd_bank_compact``     ``0d8839dee296`` release 1.6
``kpd_top_compact``      ``84c5edcf31a8`` the checkout's run of release 1.7
======================== ================ ======================================

The release bars (``--release``) of the three delivered tops ran in the
checkout on the code of ``880df89``::

    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_top_compact: 31 passed; not applicable: frozen, antenna, faults

Release 1.6
-----------

Release 1.6 is commit ``25c62fb``, which adds the compact derivative
(``runs/compact.rst``); the commits after it change records and documents
alone, and its last code change is ``2f36653``. Its release run was ``make
signoff`` in a clean clone of that commit beside the project's checkout,
with ``build/`` (a link to an empty folder) and ``HOME`` empty, on the
machine's 15 cores with the default threads. It built all eight levels from
synthesis to GDS, signed each off whole, wrote the views, ran the proofs and
then the own checks of the five tops. It took 168 min 25 s, while the release
bars of the compact levels and CI ran beside it in the checkout for its
first 35 minutes, and ended with make's status 2, because the
capacitance correlation misses at every level, as ``signoff/pending``
lists.

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_compact: 31 passed; not applicable: frozen, antenna, faults

The lock and record checks passed in all eight runs, so every recorded
figure came out again. The routed DEFs (sha256, first 12 digits) are
identical to those of release 1.2, of release 1.5 and of the compact
levels' recorded runs in the project's checkout:

======================== ================ ======================================
Level                    DEF              Same as
======================== ================ ======================================
``kpd_bank``             ``b037c349f4a0`` releases 1.0 to 1.5
``kpd_top``              ``13d6d894fdee`` releases 1.0 to 1.5
``kpd_top_count_clear``  ``4e343f40f158`` releases 1.2 to 1.5
``kpd_bank_1100``        ``320dd60cbdf6`` release 1.5
``kpd_top_1100``         ``33e649d4beb7`` release 1.5
``kpd_top_1100_id``      ``682b84815c23`` release 1.5
``kpd_bank_compact``     ``0d8839dee296`` the compact bank's run at ``f3e2bf0``
``kpd_top_compact``      ``df71afe3cba3`` the compact top's run at ``783ba13``
======================== ================ ======================================

Twenty-one equivalence proofs ended EQUIVALENT (exit 0) and the six
moved-input faults NOT-EQUIVALENT (exit 1), as they must.

Own checks of the compact levels (excerpt)::

    RESET CHECK PASS (four times), scan 2 and 12 chains passed, 0 failed
    FLAT PASS func SS, func FF, shift SS, shift FF
    FLAT func SS all setup_wns_ps 77.3 setup_tns_ps 0.0 hold_wns_ps 29.0 hold_tns_ps 0.0 endpoints 49721
    PASS  kpd_bank_compact: idle standard-cell power 10.87% of sustained, limit 15%
    PASS  kpd_top_compact: idle standard-cell power 13.05% of sustained, limit 15%
    PASS  kpd_top_compact: drop on VSS summed over 2 levels 2.36%, limit 2.5%
    PASS  kpd_bank_compact: starting utilization 65.24% against 65% within 0.5 points
    PASS  kpd_top_compact: VDD fed at 20 of 20 points on M9 wires of its own net, least 20
    PASS  kpd_top_compact: global-route WNS 56.4 ps against sign-off 78.4 ps, limit 25 ps
    MISS  kpd_bank_compact: 71.4% of 1993 nets over 20 um within 10%, limit 90%
    MISS  kpd_top_compact: 69.8% of 5731 nets over 20 um within 10%, limit 90%

The other levels' checks read as in release 1.5, with the capacitance
misses alone. In the same build, ``scripts/tables.py all`` wrote
``runs/tables`` with all eight levels.

Release 1.5
-----------

Release 1.5 is commit ``fd9b54d``, which lays out the 1100 grade's two
levels again for power and makes the ID register's change again on the new
top (``runs/power_recovery.rst``). Its release run was ``make signoff`` in a
clean clone of that commit beside the project's checkout, with ``build/``
(a link to an empty folder) and ``HOME`` empty, on the machine's 15 cores
with the default threads. It built all six levels from synthesis to GDS,
signed each off whole, wrote the views, ran the proofs and then the own
checks of the four tops. It took 151 min 25 s, while the release bars of the
grade and CI ran beside it in the checkout for its first 80 minutes, and
ended with make's status 2, because the capacitance correlation misses at every level, as ``signoff/pending`` lists.

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults

The lock and record checks passed in all six runs, so every recorded figure
came out again. The routed DEFs (sha256, first 12 digits) are identical to
those of release 1.2 and of the grade's recorded runs in the project's
checkout:

======================== ================ ======================================
Level                    DEF              Same as
======================== ================ ======================================
``kpd_bank``             ``b037c349f4a0`` releases 1.0 to 1.4
``kpd_top``              ``13d6d894fdee`` releases 1.0 to 1.4
``kpd_top_count_clear``  ``4e343f40f158`` releases 1.2 to 1.4
``kpd_bank_1100``        ``320dd60cbdf6`` the grade bank's run at ``aa5ac66``
``kpd_top_1100``         ``33e649d4beb7`` the grade top's run at ``71d60f4``
``kpd_top_1100_id``      ``682b84815c23`` the ID top's run at ``0dcb133``
======================== ================ ======================================

Thirteen equivalence proofs ended EQUIVALENT (exit 0) and the four
moved-input faults NOT-EQUIVALENT (exit 1), as they must.

Own checks (excerpt)::

    RESET CHECK PASS (sixteen times)
    FLAT PASS func SS, func FF, shift SS, shift FF (each four times)
    FLAT func SS all setup_wns_ps 42.5 setup_tns_ps 0.0 hold_wns_ps 26.3 hold_tns_ps 0.0 endpoints 49721   (kpd_top_1100)
    FLAT func SS all setup_wns_ps 41.9 setup_tns_ps 0.0 hold_wns_ps 30.2 hold_tns_ps 0.0 endpoints 49721   (kpd_top_1100_id)
    PASS  kpd_bank_1100: idle standard-cell power 9.93% of sustained, limit 15%
    PASS  kpd_top_1100: idle standard-cell power 11.71% of sustained, limit 15%
    PASS  kpd_top_1100_id: idle standard-cell power 11.73% of sustained, limit 15%
    PASS  kpd_top_1100_id: drop on VDD summed over 2 levels 2.15%, limit 2.5%
    MISS  kpd_bank_1100: 64.3% of 1861 nets over 20 um within 10%, limit 90%
    MISS  kpd_top_1100: 62.2% of 6164 nets over 20 um within 10%, limit 90%

The 1.0 GHz and counter-clear checks read as in release 1.4. In the same
build, ``make -f scripts/checks.mk tables`` wrote ``runs/tables`` with all
six levels. ``make grade-checks-fault`` ended with exit 0, all four of its cases
stopping as they must, among them flat timing under the 1.0 GHz set-up
("no Liberty file of the set-up holds AND2x2_ASAP7_75t_L"). In the
project's checkout, ``make power-classes-fault`` stopped on all five of its
doctored inputs.

Release 1.4
-----------

Release 1.4 is commit ``7e3bec7``, which adds spare cells to speed grade
1100 and the ID register's metal-only change as a sixth level. Its release
run was ``make signoff`` in a clean clone of that commit beside the
project's checkout, with ``build/`` (a link to an empty folder) and ``HOME``
empty, on the machine's 15 cores with the 1.0 GHz layout stages at four
threads, the grade's at eight and the sign-off runs at eight. It built all
six levels from synthesis to GDS, with the counter-clear change on the
rebuilt release 1.1 top and the ID register's change on the rebuilt grade
top, signed each off whole, wrote the views, ran the proofs and then the own
checks of the four tops. It took 145 min 3 s, while the release bars of the
grade ran beside it in the checkout for its first 96 minutes and CI for 17
minutes, and ended with make's status 2, because the capacitance
correlation misses at every level, as ``signoff/pending`` lists.

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults

The lock and record checks passed in all six runs, so every recorded figure
came out again. The routed DEFs (sha256, first 12 digits) are identical to
those of release 1.2 and of the grade's recorded runs in the project's
checkout:

======================== ================ ======================================
Level                    DEF              Same as
======================== ================ ======================================
``kpd_bank``             ``b037c349f4a0`` releases 1.0 to 1.3
``kpd_top``              ``13d6d894fdee`` releases 1.0 to 1.3
``kpd_top_count_clear``  ``4e343f40f158`` releases 1.2 and 1.3
``kpd_bank_1100``        ``33de83597cd5`` the grade bank's run at ``cfad227``
``kpd_top_1100``         ``68ce86bc4f2b`` the grade top's run at ``5e06aad``
``kpd_top_1100_id``      ``c9263ab4bf65`` the ID top's run at ``3b7aad2``
======================== ================ ======================================

Every equivalence proof of the run ended EQUIVALENT (13 proofs, exit 0): the
counter-clear netlist against its patched synthesis and RTL, and the proofs
of ``make grade-equiv`` for the grade bank, the grade top and the ID top.
The moved-input faults ended NOT-EQUIVALENT (exit 1) in all four of their
proofs, as they must.

Own checks (excerpt)::

    RESET CHECK PASS (sixteen times)
    FLAT PASS func SS, func FF, shift SS, shift FF (each four times)
    PASS  kpd_bank_1100: idle standard-cell power 9.95% of sustained, limit 15%
    PASS  kpd_top_1100: idle standard-cell power 14.61% of sustained, limit 15%
    PASS  kpd_top_1100_id: idle standard-cell power 14.62% of sustained, limit 15%
    PASS  kpd_top_1100_id: without the 362 spare flops 23487 of 23665 flops behind clock gates, 99.25%, limit 90%
    PASS  kpd_top_1100_id: drop on VDD summed over 2 levels 2.16%, limit 2.5%
    PASS  kpd_top_1100_id: drop on VSS summed over 2 levels 2.22%, limit 2.5%
    PASS  kpd_top: 924 of 924 feed points of kpd_bank in 4 instances on via stacks from M6 to M8
    MISS  kpd_bank: 69.4% of 1973 nets over 20 um within 10%, limit 90%
    MISS  kpd_top: 61.5% of 6094 nets over 20 um within 10%, limit 90%
    MISS  kpd_bank_1100: 70.3% of 1904 nets over 20 um within 10%, limit 90%
    MISS  kpd_top_1100: 63.4% of 6162 nets over 20 um within 10%, limit 90%
    MISS  kpd_top_1100_id: 63.5% of 6186 nets over 20 um within 10%, limit 90%

The release bars (``signoff run --release``) were run on the project's
checkout at ``7e3bec7`` for the three grade levels, at four threads, and
passed with the lock and record checks (15 min 18 s, 32 min 34 s and
39 min 28 s)::

    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults

After the run, three targets ran in the release clone on its build:

* ``make -f scripts/checks.mk tables`` wrote ``runs/tables`` with all six
  levels, which the checkout now holds. Its test of the rule by which the
  ID top takes the grade bank as its partition
  (``tests/test_scripts_tables.py``, ``test_partition_of_the_top_grade``)
  was seen to fail on the script before that rule (``a4eefc0^``).
* ``make grade-checks-fault`` stopped each of its four checks as planned,
  the summed drop among them, which names the 1.0 GHz bank's run as no
  partition of the grade top's.
* ``make eco-route-faults`` ran the metal-only route's trial on the 1.0 GHz
  bank with the changed script: its twelve nets routed clean with new wire
  up to M3, six of them, whose wiring had reached M4 to M6, routed anew
  on M1 to M3, with no other net changed, and
  the moved held wire, the open pin and the short were caught.

The 1.0 GHz levels keep their release-bar runs of release 1.2, since no
input of theirs changed, which the identical DEFs and the passing record
checks above confirm.

Release 1.3
-----------

Release 1.3 is commit ``586974d``, which adds speed grade 1100 beside the
1.0 GHz grade of release 1.2. Its release run was ``make signoff`` in a clean
clone of that commit beside the project's checkout, with ``build/`` (a link
to an empty folder) and ``HOME`` empty, on the machine's 15 cores with the
1.0 GHz layout stages at four threads, the grade's at eight and the sign-off
runs at eight. It built all five levels from synthesis to GDS, with the
counter-clear ECO on the rebuilt release 1.1 top, signed each off whole,
wrote the views, ran the ECO's and the grade's proofs and then the own
checks of the three tops. It took 100 min 8 s and ended with make's status
2, because the capacitance correlation misses at every level, as
``signoff/pending`` lists.

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults

The lock and record checks passed in all five runs, so every recorded figure
came out again. The routed DEFs (sha256, first 12 digits) are identical to
those of release 1.2 and of the grade's sign-off runs in the project's
checkout:

======================== ================ ======================================
Level                    DEF              Same as
======================== ================ ======================================
``kpd_bank``             ``b037c349f4a0`` releases 1.0 to 1.2
``kpd_top``              ``13d6d894fdee`` releases 1.0 to 1.2
``kpd_top_count_clear``  ``4e343f40f158`` release 1.2
``kpd_bank_1100``        ``4af640ee0528`` the grade bank's run at ``b3a544a``
``kpd_top_1100``         ``e794af693e25`` the grade top's run at ``b3a544a``
======================== ================ ======================================

Every equivalence proof of the run ended EQUIVALENT (exit 0): the ECO
netlist against the patched synthesis and RTL, and the eight proofs of
``make grade-equiv``. The moved-input fault on the grade top ended
NOT-EQUIVALENT (exit 1) in both of its proofs, as it must.

Own checks (excerpt)::

    RESET CHECK PASS (twelve times)
    FLAT PASS func SS, func FF, shift SS, shift FF (each three times)
    PASS  kpd_top_1100: 23487 of 23665 flops behind clock gates, 99.25%, limit 90%
    PASS  kpd_bank_1100: idle standard-cell power 9.33% of sustained, limit 15%
    PASS  kpd_top_1100: idle standard-cell power 11.54% of sustained, limit 15%
    PASS  kpd_top_1100: drop on VDD summed over 2 levels 2.15%, limit 2.5%
    PASS  kpd_top_1100: drop on VSS summed over 2 levels 2.21%, limit 2.5%
    PASS  kpd_top: 924 of 924 feed points of kpd_bank in 4 instances on via stacks from M6 to M8
    MISS  kpd_bank: 69.4% of 1973 nets over 20 um within 10%, limit 90%
    MISS  kpd_top: 61.4% of 6098 nets over 20 um within 10%, limit 90%
    MISS  kpd_top: 61.5% of 6094 nets over 20 um within 10%, limit 90%
    MISS  kpd_bank_1100: 70.3% of 1869 nets over 20 um within 10%, limit 90%
    MISS  kpd_top_1100: 62.1% of 6280 nets over 20 um within 10%, limit 90%

Apart from the listed capacitance misses every own check passed at all
levels, with the figures of the project's checkout. The one difference is
the grade top's idle ratio, 11.54% here against 11.53% in the checkout's
idle run of the same DEF; the idle run is a power-only run of its own, and
this was not looked into further.

The release bars (``signoff run --release``) were run on the project's
checkout at ``586974d`` for both grade levels, at four threads, and passed
with the lock and record checks (14 min 22 s and 30 min 37 s)::

    SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults

The 1.0 GHz levels keep their release-bar runs of release 1.2, since no
input of theirs changed, which the identical DEFs and the passing record
checks above confirm.

Rebuild of release 1.2 on a replaced machine
--------------------------------------------

The machine was replaced after release 1.2, and its build folder was gone.
At commit ``1fba47c`` (release 1.2 with its records), ``make signoff`` in the
project's checkout, with a new empty ``build/``, rebuilt every result from the
committed files: both levels from synthesis to GDS, the views, the
counter-clear ECO on the rebuilt release 1.1 top, the ECO's proofs, the three
whole sign-off runs and the own checks of both tops. A separate ``make
kpd_bank-gds`` was started a minute before it and ran beside it, so no time
is given for this rebuild.

Verdicts (signoff 1.6d)::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults

The routed DEFs are identical to those of the release run: ``b037c349f4a0``
for the bank, ``13d6d894fdee`` for the base top and ``4e343f40f158`` for the
ECO'd top. The lock and record checks passed in all three runs. Setup and
hold at SS and FF are those of release 1.2 (bank +71.6
and +9.5 ps, ECO'd top +56.9 and +7.1 ps), and so are the drop, power and
mutant figures. Both proofs of the ECO netlist ended EQUIVALENT (exit 0). The
own checks gave the figures of release 1.2, the capacitance check missing as
listed (69.4% bank, 61.4% base top, 61.5% ECO'd top).

A partition's fast-corner timing view that carries the slow corner's delays
hides hold misses at the top. The bank's views are written one corner to a
session (``flow/common/write_views.tcl``), and in the rebuilt views the
clock-to-output of ``ctl_busy`` reads 549.5 ps at SS, 375.9 ps at TT and
274.7 ps at FF (116 outputs from 463.9 to 585.3 ps at SS and 237.4 to 297.0 ps
at FF). Flat timing, with the bank's netlist and parasitics in each
partition, reads a hold WNS of 7.2 ps at FF in mode ``func`` at the ECO'd top,
against 7.1 ps in sign-off's run with the views.

Release 1.2
-----------

Release 1.2 is commit ``42ab256``, with the counter-clear top as the
delivered top. Its release run began as ``make signoff`` in a clean clone of
that commit beside the project's checkout, with ``build/`` and ``HOME``
empty, on the machine's 15 cores with the layout stages at four threads and
the sign-off runs at eight. That run built both levels from synthesis to
GDS, signed off the bank and the base top, wrote their views and ran the
base's own checks, in 37 min 10 s. The capacitance check missed as listed,
and because the recipe ran the ECO's part after the own checks, make
stopped there with status 2. Commit ``81868bc`` changes only the order of
that recipe, so that the ECO's part runs before the own checks and both
tops' checks run even when one misses. The same clone was brought to that
commit, and the ECO's part was run by the recipe's own targets
(``eco-count-clear-gds``, ``-views``, ``-equiv``, ``-signoff`` and
``-checks``), in 23 min 56 s. It ended with status 2, because the capacitance check of
the ECO'd top misses as listed. The ECO's stages were built in that part,
from release 1.1's final top as the clone had rebuilt it.

Verdicts::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kpd_top_count_clear: 32 passed; not applicable: antenna, faults

The lock check passed in each run, and so did the record check of the bank,
the base top and the ECO'd top. The routed DEFs are identical to those of the project's
checkout: ``b037c349f4a0`` for the bank and ``13d6d894fdee`` for the base
top, as in releases 1.0 and 1.1, and ``4e343f40f158`` for the ECO'd top, as
in its sign-off runs at ``3c9a142`` and ``42ab256``. The ECO netlist was proved
equal to the patched synthesis and to the patched RTL (both EQUIVALENT, exit
0).

Own checks of the ECO'd top (excerpt)::

    12 passed, 0 failed
    RESET CHECK PASS (four times)
    PASS  kpd_top: 23487 of 23665 flops behind clock gates, 99.25%, limit 90%
    FLAT PASS func SS
    FLAT PASS func FF
    FLAT PASS shift SS
    FLAT PASS shift FF
    MISS  kpd_top: 61.5% of 6094 nets over 20 um within 10%, limit 90%
    PASS  kpd_top: sign-off WNS 56.9 ps against a margin of 0 ps
    PASS  kpd_top: global-route WNS 46.4 ps against sign-off 56.9 ps, limit 25 ps
    PASS  kpd_top: idle standard-cell power 12.50% of sustained, limit 15%
    PASS  kpd_top: drop on VDD summed over 2 levels 1.96%, limit 2.5%
    PASS  kpd_top: drop on VSS summed over 2 levels 2.02%, limit 2.5%
    PASS  kpd_top: 924 of 924 feed points of kpd_bank in 4 instances on via stacks from M6 to M8

The base's own checks gave the figures of release 1.1 below, with the
capacitance at 69.4% in the bank and 61.4% at the base top.

Release 1.1
-----------

Release 1.1 is commit ``6b08b82``. Its release run was ``make signoff`` in a
clean clone of that commit standing beside the project's checkout, so that
sign-off's lock check had the locked limits to compare, with ``build/``
empty and ``HOME`` empty, on the machine's 15 cores with the layout stages
pinned at four threads and the sign-off runs at eight. It built both levels
from synthesis to GDS, ran the whole sign-off of the bank and then of the
top, wrote the views and ran the project's own checks. It took 28 min 53 s
and ended with make's status 2, because the capacitance check misses its
target at both levels, as ``signoff/pending`` lists.

Verdicts::

    SIGNOFF PASS kpd_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kpd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PARTIAL kpd_bank.idle (not signed off): 1 passed; not run: lock, design, bench, ..., record
    SIGNOFF PARTIAL kpd_top.idle (not signed off): 1 passed; not run: lock, design, bench, ..., record

The lock check passed at both levels (0 of 2 locked files missing or
changed), and so did the record check, so every main figure lies within 2%
of ``runs/signoff.csv``. The routed DEF of each level came out identical to
that of release 1.0 and of the whole runs at ``6b08b82`` (sha256
``b037c349f4a0`` for the bank, ``13d6d894fdee`` for the top), so every
figure in the README stands as that run gave it.

Own checks, in the order the run printed them (excerpt)::

    RESET CHECK PASS (four times)
    PASS  kpd_top: 23483 of 23661 flops behind clock gates, 99.25%, limit 90%
    MISS  kpd_bank: 69.4% of 1973 nets over 20 um within 10%, limit 90%
    MISS  kpd_top: 61.4% of 6098 nets over 20 um within 10%, limit 90%
    PASS  kpd_top: global-route WNS 46.4 ps against sign-off 58.5 ps, limit 25 ps
    PASS  kpd_top: idle standard-cell power 12.50% of sustained, limit 15%
    PASS  kpd_top: drop on VDD summed over 2 levels 1.96%, limit 2.5%
    PASS  kpd_top: drop on VSS summed over 2 levels 2.02%, limit 2.5%
    PASS  kpd_top: 924 of 924 feed points of kpd_bank in 4 instances on via stacks from M6 to M8
    FLAT func SS all setup_wns_ps 54.7 setup_tns_ps 0.0 hold_wns_ps 17.1 hold_tns_ps 0.0 endpoints 49713
    FLAT func FF all setup_wns_ps 270.3 setup_tns_ps 0.0 hold_wns_ps 7.1 hold_tns_ps 0.0 endpoints 49713

Every own check passed apart from the capacitance correlation, including
flat timing in both modes at SS and FF. The release bars
(``signoff run --release``) were run on the main checkout at the same
commit and passed at both levels (``runs/signoff_1_1.rst``).

Release 1.0
-----------

Release 1.0 is commit ``6a4f8ec``. Its release run was ``make signoff`` in a
clean clone of that commit with ``build/`` empty and ``HOME`` empty, on the
machine's 15 cores with the layout stages pinned at four threads and the
sign-off runs at eight. It built both levels from synthesis to GDS (the
bank's ECO stage included), ran the whole sign-off of the bank and then of
the top, wrote the views of both levels and ran the project's own checks.
It took 31 min 25 s and ended with make's status 2, because the capacitance
check misses its target at both levels, as ``signoff/pending`` lists.

The clone stood outside the folder that holds the locked limits, so
sign-off's lock check had nothing to compare and reads not applicable; the
committed limits were compared with the lock in the runs at ``38acba2`` and
``d8382f4``. The routed DEF of each level came out identical to that of
those runs (sha256 ``b037c349f4a0`` for the bank, ``13d6d894fdee`` for the
top). The GDS files differ in their bytes and were not compared further.

Verdicts::

    SIGNOFF PASS kpd_bank: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF OPEN kpd_top (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults
    SIGNOFF PARTIAL kpd_bank.idle (not signed off): 1 passed; not run: lock, design, bench, ..., record
    SIGNOFF PARTIAL kpd_top.idle (not signed off): 1 passed; not run: lock, design, bench, ..., record

The two partial runs are the power checks of the idle runs. The record
check passed at both levels, so every main figure lies within 2%
of ``runs/signoff.csv``. The top's only open item is the static drop,
1.5094% on VDD and 1.559% on VSS against 1.5%, listed as a fault of the drop
analysis.

That pending row was later found untrue and was removed in release 1.1. The
analysis adds each macro's ``power.macro_mw`` to its Liberty power, as
documented, so it was no fault of the analysis. Release 1.1 moved the drop
split to 0.8% and 1.7%, under which the same layout passes.

Own checks::

    2 passed, 0 failed
    12 passed, 0 failed
    RESET CHECK PASS
    RESET CHECK PASS
    RESET CHECK PASS
    RESET CHECK PASS
    PASS  kpd_bank: SLVT 1.23% of 21046 cells, limit 28%
    PASS  kpd_top: SLVT 2.35% of 28517 cells, limit 28%
    PASS  kpd_bank: 4516 of 4530 flops behind clock gates, 99.69%, limit 90%
    PASS  kpd_top: 23483 of 23661 flops behind clock gates, 99.25%, limit 90%
    FLAT PASS func SS
    FLAT PASS func FF
    FLAT PASS shift SS
    FLAT PASS shift FF
    MISS  kpd_bank: 69.4% of 1973 nets over 20 um within 10%, limit 90%
    MISS  kpd_top: 61.4% of 6098 nets over 20 um within 10%, limit 90%
    PASS  kpd_bank: placement WNS 96.6 ps against a margin of 60 ps
    PASS  kpd_bank: clock tree WNS 57.7 ps against a margin of 45 ps
    PASS  kpd_bank: global route WNS 63.7 ps against a margin of 35 ps
    PASS  kpd_bank: sign-off WNS 71.6 ps against a margin of 0 ps
    PASS  kpd_bank: global-route WNS 63.7 ps against sign-off 71.6 ps, limit 25 ps
    PASS  kpd_top: placement WNS 116.8 ps against a margin of 60 ps
    PASS  kpd_top: clock tree WNS 45.2 ps against a margin of 45 ps
    PASS  kpd_top: global route WNS 46.4 ps against a margin of 35 ps
    PASS  kpd_top: sign-off WNS 58.5 ps against a margin of 0 ps
    PASS  kpd_top: global-route WNS 46.4 ps against sign-off 58.5 ps, limit 25 ps
    PASS  kpd_bank: idle standard-cell power 10.51% of sustained, limit 15%
    PASS  kpd_top: idle standard-cell power 12.50% of sustained, limit 15%
    PASS  kpd_top: drop on VDD summed over 2 levels 1.96%, limit 2.5%
    PASS  kpd_top: drop on VSS summed over 2 levels 2.02%, limit 2.5%
    PASS  kpd_bank: drop on VDD 0.31% (2.2 mV at u_lookup.g_way[1].u_ram.u_macro (57.9640, 42.8640)), limit 1%
    PASS  kpd_bank: drop on VSS 0.32% (2.2 mV at u_lookup.g_way[1].u_ram.u_macro (57.9640, 42.4800)), limit 1%
    PASS  kpd_top: drop on VDD 0.95% (6.7 mV at g_lane[2].u_lane.u_stack.u_macro (59.7380, 78.3600)), limit 1.5%
    PASS  kpd_top: drop on VSS 1.11% (7.8 mV at u_bank0 (64.2180, 139.7250)), limit 1.5%
    PASS  encoder: drop on VDD summed over 2 levels 1.26%, limit 2.5%
    PASS  encoder: drop on VSS summed over 2 levels 1.43%, limit 2.5%

Every figure of the README's table is that of this run. The design is not
signed off: the top's drop and the capacitance correlation at both levels
stay open, each in ``signoff/pending`` with its best figure and cause.
``signoff run --release`` was not run, since items are open.
