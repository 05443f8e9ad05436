Speed grade 1100, own checks
============================

The project's own checks ran on the routed grade levels, ``kpd_top_1100``
with four ``kpd_bank_1100`` partitions, with the grade's set-up and limits.
They read the layouts and whole sign-off runs recorded at ``b3a544a`` (runs 4
and 5 of the closure record), both SIGNOFF PASS:

========== ================ ================ ===================================
Level      DEF (sha256)     GDS (sha256)     Sign-off run
========== ================ ================ ===================================
bank       ``4af640ee``     ``c06bb344``     ``build/signoff/kpd_bank_1100``
top        ``e794af69``     ``a10fa7a1``     ``build/signoff/kpd_top_1100``
========== ================ ================ ===================================

The checks ran from a separate checkout at commit ``af2db5f``, pointed at the
project's build, which was only read::

    make grade-checks CHECKS_BUILD=BUILD CHECKS_IDLE_DIR=build/checks/kpd_top_1100/signoff
    make grade-checks-fault CHECKS_BUILD=BUILD

The first took 7 min 15 s, with a power-only idle run of each level at four
threads, whose power checks took 172 s (bank) and 130 s (top). Each idle run
read the DEF of its level's sustained run. It ended with exit 2, since the
capacitance correlation misses at both levels, and every other check passed.

Results
-------

==================================== ================= ================= ============ ======
Figure                               kpd_bank_1100     kpd_top_1100      Limit        Result
==================================== ================= ================= ============ ======
scan shift, routed netlist           2 chains pass     12 chains pass                 pass
reset simulation, RTL and routed     pass              pass                           pass
flat timing, both modes at SS and FF (in the top's)    all paths met                  pass
utilization (routed, without fill)   62.32%            83.88%
SLVT share                           0.35%             3.25%             at most 28%  pass
flops behind clock gates             99.69%            99.25%            at least 90% pass
capacitance within 10%               70.3% of 1869     62.1% of 6280     90% of nets  miss
stage margins 60/45/35/0 ps          +118.3/+67.9/     +96.8/+60.0/      each stage   pass
                                     +48.4/+57.6       +52.0/+68.8
global route against sign-off WNS    9.2 ps            16.8 ps           25 ps        pass
idle against sustained cell power    9.33%             11.53%            at most 15%  pass
static drop, sign-off, VDD / VSS     0.50 / 0.51%      1.65 / 1.70%      0.65, 1.85%  pass
static drop summed, VDD / VSS        2.15 / 2.21%                        2.5%         pass
drop estimate, VDD / VSS             0.34 / 0.35%      1.04 / 1.21%      0.65, 1.85%  pass
drop estimate summed, VDD / VSS      1.38 / 1.56%                        2.5%         pass
partition feed points on via stacks                    924 of 924        every one    pass
==================================== ================= ================= ============ ======

The top's gated share counts its own 5,423 of 5,545 flops and 4,516 of
4,530 in each bank (23,487 of 23,665). The sign-off drops are sign-off's
figures, which the summed-drop check read after matching the bank's run to
the GDS that the top's run placed. The estimate takes every macro at the
grade limits' power (3.3 mW a 128x64, 1.65 mW a 32x46) and each partition
at 15.756 mW, its cells' 2.556 mW from its sign-off run and its four way
macros.

Scan shift and reset
--------------------

=========== ========================= ================ ========
Level       Chain                     Cycles           Result
=========== ========================= ================ ========
bank        0, 1                      2265 each        pass
top         8, 9                      1798 each        pass
top         10                        1799             pass
top         11 (``pclk``)             150              pass
top         0 to 7, through stand-ins 1 to 8           pass
=========== ========================= ================ ========

The reset runs used the grade's clock, 454 ps high and 455 ps low. The bank
alone was held in reset for 8 periods (7.272 ns) and the top for 40 ns, with
58 clock gates and 81 reset bits in the bank and 323 gates and 1368 reset
bits at the top, the counter clear's included. RTL and routed netlists gave
no unknown output, enable or reset bit.

Flat timing
-----------

The flat figures in this record were taken with the way macros at the
general 5% derate, since the flat run read only the top's constraints until
release 1.7 (``runs/clear_drain.rst``).

The top's and the bank's netlists and SPEF come from their sign-off runs,
timed with ``constraints/kpd_top_1100.sdc`` and the grade set-up's Liberty,
LVT included. Every cell found its Liberty cell. TNS is zero in every case,
and 296 drivers without load have no parasitics.

======= ====== ================== ================== ==================
Mode    Corner All paths          Into banks         Out of banks
                setup / hold (ps) setup / hold (ps)  setup / hold (ps)
======= ====== ================== ================== ==================
func    SS     +49.0 / +30.7      +117.3 / +84.3     +96.9 / +103.3
func    FF     +207.0 / +9.7      +303.2 / +35.9     +281.3 / +45.4
shift   SS     +634.4 / +30.7     +5608.3 / +84.3    +5587.9 / +103.3
shift   FF     +781.3 / +9.7      +5794.2 / +35.9    +5772.3 / +45.4
======= ====== ================== ================== ==================

The worst setup path is the top's own worst in sign-off, ``col1_tready``
into ``g_output[1].u_output.spare_valid``, at +49.0 ps against sign-off's
+68.8 ps. Its input delay counts from the clock arrival at the register that
the constraints take as the mean, and in the flat run that register lies in
a bank, behind the bank's own tree. It is clocked 19.8 ps later than the
top's register that sign-off took::

    sign-off   0.4811 ^ g_output[0].u_output.head_data[9]$_DFF_P_/CLK
               0.5000    0.9811 ^ input external delay
    flat       500.9 ^ u_bank1/u_lookup.u_stash.g_slot[11].stored[3]$_DFF_P_/CLK
               500.0 1000.9 ^ input external delay

Fault cases
-----------

``make grade-checks-fault`` ended with exit 0, every check stopping as it
must::

    ERROR kpd_bank_1100: FILLERxp5_ASAP7_75t_L of FILLER_100_182 is not in the LEF files
    FLAT ERROR no Liberty file of the set-up holds AND2x2_ASAP7_75t_L (136 instances), ...
    ERROR kpd_top_1100: .../kpd_bank/report.json is not a run of a partition of
      .../kpd_top_1100/report.json: the top's run did not read build/kpd_bank/final.gds

At the same commit the 1.0 GHz checks ran on the project's build, all but
the idle power runs, in 1 min 56 s with the figures of the README (drop
summed 1.96% and 2.02%, capacitance 69.4% and 61.4%, 924 of 924 feed
points), and ``make -n`` gives the same commands for them and for the
counter-clear top as before. The summed-drop and idle checks were also run
on the 1.0 GHz and counter-clear reports and gave 2.02%, 10.51% and 12.50%
as before.

Open and not checked
--------------------

- The capacitance correlation misses at both grade levels, as at 1.0 GHz,
  with the same estimate. It stands in ``signoff/pending``.
- The first whole run of the grade top (run 2 of the closure record) failed
  its levels check, so its power and drop counted each partition at its
  Liberty view's power (12.76 mW of macros against 100.24 mW in run 5). The
  summed-drop check now stops on such a run.
- An idle run reads the level's files at the paths of its configuration. For
  these runs the checkout's ``build/`` held links to the project's grade
  files and to the bank's sign-off run, which the top's power counts.
- As at 1.0 GHz, no top chain was shifted through a bank's own netlist, and
  the bank's power figures are those of ``u_bank0`` in the top's bench.

Spare-celled layouts, first layout
----------------------------------

The checks ran again on the first spare-celled grade levels (layouts of
``a53b679``, sign-off runs with their records at ``9f03e93`` and
``2353dfb``) and on the ID register's top (layout of ``f6fe91d``, its
sign-off run with its record), from a separate checkout at ``96dbf26``
pointed at the project's build::

    make grade-checks CHECKS_BUILD=BUILD
    make eco-id-register-checks CHECKS_BUILD=BUILD

They took 2 min 22 s and 7 min, with power-only idle runs at four threads,
and each ended with exit 2 on the misses below. The checks list the spare
flops apart by name and count the 41 spares that the ID register uses as
logic.

==================================== ================= ================= ================= ============
Figure                               kpd_bank_1100     kpd_top_1100      kpd_top_1100_id   Limit
==================================== ================= ================= ================= ============
scan shift, routed netlist           2 chains, 68      12 chains, 90     12 chains, 90     every chain
                                     spare flops       spare flops       spare flops
                                     listed            listed            listed
reset simulation, RTL and routed     pass              pass              pass
flat timing, func SS setup / hold    (at the top)      +38.3 / +32.4 ps  +35.0 / +27.2 ps  at least 0
flat timing, func FF setup / hold    (at the top)      +210.7 / +10.2 ps pass              at least 0
starting utilization of the logic    54.42%, spares    79.13%, spares    unused spares
                                     68.91 um2 beside  91.20 um2 beside  86.79 um2
gated share, with / without spares   99.70 / 99.69%    99.26 / 99.25%    99.26 / 99.25%    at least 90%
idle against sustained               **15.31%**        **17.59%**        **17.62%**        at most 15%
idle without the spares' share       13.02%            16.73%            16.76%
spares' share of idle power          73.7 of 428.0 uW  92.2 of 1569.8 uW 92.2 of 1573.5 uW
drop summed per rail, VDD / VSS      (at the top)      2.16 / 2.23%      2.16 / 2.23%      2.5%
feed points on via stacks            (at the top)      924 of 924        924 of 924        every point
stage margins place / tree / global  119.2 / 67.9 /    106.8 / 46.4 /    45.1 (sign-off)   60/45/35/0
route / sign-off (ps)                43.6 / 56.1       48.1 / 45.2
capacitance within 10%               **70.9% of 1989** **62.9% of 6257** **62.8% of 6287** 90% of nets
==================================== ================= ================= ================= ============

The idle ratio misses at all three levels, where release 1.3's grade read
9.33% and 11.53%. The ungated clock tree of the bank grew from 28 cells and
0.109 mW in release 1.3's idle run to 87 cells and 0.297 mW, and the top's
from 138 cells and 0.477 mW to 209 cells and 0.715 mW. In the top's idle run
hold buffers draw 405 uW and the token data port buffers 178 uW. The spares'
share is read from the run's ``power/instances.tsv``: each spare's own row,
the buffers whose every load is a spare, and on every other net that reaches
a spare pin the driver's switching power times the spare pins' share of the
net's capacitance (``doc/flow.rst``, section Spare cells). Which part of the
tree's growth the spare gates cause was not found, and no fix was tried. The
misses stand in ``signoff/pending``.

``make grade-checks-fault`` stopped on its summed-drop case, which needs the
1.0 GHz bank's sign-off run, absent from the build that the checks read. Its
two cases before that stopped as expected, and the new case (the bank's scan
check without its spare list fails on all 68 spare flops) was run alone. The
new failure on flops outside the chains was not run on the 1.0 GHz and
counter-clear layouts.

The next section's layouts replace these.

Spare gates on gated clock nets
-------------------------------

The checks ran on the grade levels laid out again with the spare gates on
gated clock nets (``runs/spare_cells.rst``): the bank's layout and sign-off
run at ``cfad227``, the top's at ``5e06aad``, and the ID register's top laid
out at ``f529799`` and signed off at ``3b7aad2``, each with its record. They
ran in the project's checkout, the first at ``3b7aad2`` and the second at
``7e3bec7``::

    make grade-checks
    make eco-id-register-checks

They took 11 min 19 s and 6 min 25 s, with power-only idle runs at four
threads, and each ended with exit 2 on the capacitance misses alone.

==================================== ================= ================= ================= ============
Figure                               kpd_bank_1100     kpd_top_1100      kpd_top_1100_id   Limit
==================================== ================= ================= ================= ============
scan shift, routed netlist           2 chains, 68      12 chains, 90     12 chains, 90     every chain
                                     spare flops       spare flops       spare flops
                                     listed            listed            listed
reset simulation, RTL and routed     pass              pass              pass
flat timing, func SS setup / hold    (at the top)      +31.6 / +29.6 ps  +31.4 / +29.4 ps  at least 0
flat timing, func FF setup / hold    (at the top)      +206.5 / +10.1 ps +208.3 / +10.1 ps at least 0
flat timing, shift SS and FF         (at the top)      pass              pass              at least 0
starting utilization of the logic    54.42%, spares    79.13%, spares    as the grade top
                                     68.9 um2 beside   91.2 um2 beside
gated share, with / without spares   99.70 / 99.69%    99.26 / 99.25%    99.26 / 99.25%    at least 90%
idle against sustained               9.95%             14.61%            14.62%            at most 15%
idle without the spares' share       9.94%             14.63%            14.63%
spares' share of idle power          0.6 of 258.9 uW   0.7 of 1298.7 uW  0.7 of 1299.4 uW
drop summed per rail, VDD / VSS      (at the top)      2.16 / 2.22%      2.16 / 2.22%      2.5%
feed points on via stacks            (at the top)      924 of 924        924 of 924        every point
stage margins place / tree / global  119.2 / 65.4 /    96.5 / 49.2 /     49.1 (sign-off)   60/45/35/0
route / sign-off (ps)                42.9 / 59.6       51.2 / 49.1
capacitance within 10%               **70.3% of 1904** **63.4% of 6162** **63.5% of 6186** 90% of nets
==================================== ================= ================= ================= ============

The idle ratio is met at all three levels again, with the spares' share of
idle power down from 73.7 to 0.6 uW in the bank and from 92.2 to 0.7 uW at
the top. The top keeps 0.39 points of margin: release 1.3's grade top read
11.53%, and the tree that the spares' placement and the 16 delayed gates
gave it stays. Flat setup at SS fell from +38.3 to +31.6 ps and is still met;
sign-off reads +49.1 ps from the partition's views. The capacitance
correlation misses as at every level before (``signoff/pending``).

