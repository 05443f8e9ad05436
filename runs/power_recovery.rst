Power recovery of the 1100 grade
================================

Release 1.5 lays out both grade levels again to lower their standard-cell
power, idle power above all, with the RTL, constraints, outlines, pins,
chains, power grid and spare grid of release 1.4. The grade bank was laid
out at ``399c71f`` and the grade top at ``71d60f4``, and the ID register's
change was made again on the new top at ``0dcb133`` (``doc/flow.rst``,
section Power steps of the 1100 grade). Standard-cell power is that of
sign-off's clock, sequential and combinational groups at TT over the bench's
workload run (sustained) and its idle run, as the own checks read it.

Power by class
--------------

``scripts/power_classes.py`` sorts the instance rows of a level's sustained
run and its idle power-only run into classes (``doc/flow.rst``, section
Power by class). Release 1.4's tables come from its sign-off runs at
``cfad227`` and ``5e06aad`` and the idle runs of ``make grade-checks`` on the
same layouts; release 1.5's from the runs listed under Sign-off below. Power
is in uW.

Grade bank:

============================== ========= ========= ========= ========= ========= =========
Class                              Cells     Cells Sustained Sustained      Idle      Idle
                                     1.4       1.5       1.4       1.5       1.4       1.5
============================== ========= ========= ========= ========= ========= =========
ungated clock tree                    17        16     123.1     116.7     123.1     116.7
gated clock tree                     318       318     428.9     424.6      44.8      44.2
clock gates                           50        50      25.3      25.3       5.7       5.7
hold buffers, token inputs           n/a       n/a                                        
hold buffers, column ready           n/a       n/a                                        
hold buffers, partition edge        1854      1949     198.1     189.4       0.4       0.3
hold buffers, interior              1943      1876      44.2      42.4       0.5       0.5
port buffers                         544       544      57.7      52.8       0.1       0.1
repair buffers                      1031      1111     237.9     215.9       0.9       3.4
registers                           4530      4530     890.7     891.1      79.4      79.4
logic                               9151      9179     588.8     595.2       3.4       3.4
macro wrappers                       271       271       6.3       6.1       0.4       0.4
spares                               544       544       1.3       1.3       0.2       0.2
fillers and tap cells              85060     86129       0.0       0.0       0.0       0.0
total                             105313    106517    2602.2    2560.8     258.9     254.4
RVT leakage                        19504     19648      3.34      3.24      3.71      3.60
LVT leakage                          704       480      0.87      0.60      1.39      0.90
SLVT leakage                          45       260      0.78      3.82      0.92      4.05
============================== ========= ========= ========= ========= ========= =========

Grade top:

============================== ========= ========= ========= ========= ========= =========
Class                              Cells     Cells Sustained Sustained      Idle      Idle
                                     1.4       1.5       1.4       1.5       1.4       1.5
============================== ========= ========= ========= ========= ========= =========
ungated clock tree                   103        84     560.5     471.4     560.5     471.4
gated clock tree                     334       454     896.3     932.7      37.4      40.2
clock gates                           83        83      67.0      67.2      28.4      28.6
hold buffers, token inputs          2485      1039     783.4     329.1     262.4       0.2
hold buffers, column ready             9        15       0.2       0.6       0.0       0.0
hold buffers, partition edge          49        47       5.1       5.6       0.0       0.0
hold buffers, interior              2109      2137     171.2     170.6       0.3       1.5
port buffers                         424       422     149.7     177.6     167.2     198.7
repair buffers                      5263      5153    1891.2    1843.8       9.2      12.5
registers                           5545      5545    2534.8    2542.5     213.4     212.9
logic                              12274     12293    1812.4    1830.1      19.5      15.5
macro wrappers                       211       211      12.0      12.3       0.2       0.2
spares                               720       720       3.6       4.2       0.2       0.2
fillers and tap cells             155676    159432       0.0       0.0       0.0       0.0
total                             185285    187635    8887.2    8387.9    1298.7     981.9
RVT leakage                        26533     25125      4.04      3.89      4.88      4.67
LVT leakage                         1863      2140      1.73      2.16      2.38      2.94
SLVT leakage                        1213       938     11.58     10.11     15.87     13.55
============================== ========= ========= ========= ========= ========= =========

In the threshold rows the columns give the count and the leakage alone.
Macros and partitions are left out, and fillers and taps draw nothing. The
top's idle power fell by 316.8 uW (24.4%): 262.2 uW in the token inputs'
hold buffers and 89.1 uW in the ungated tree, against 31.5 uW more in the
port buffers. The commands were::

   python3 scripts/power_classes.py --level LEVEL --netlist final.v --spares spare_cells.txt \
       --sustained RUN/power/instances.tsv --idle RUN.idle/power/instances.tsv [--partition kpd_bank]
   make power-classes

the first on copies of release 1.4's runs and final netlists, the second on
this release's build.

The cause
---------

Release 1.4's grade bank kept a buffer of fanout one right behind the root
buffer at its clock pin (``clkbuf_1_0__f_clk``), which the tree builder put
there once the spare groups stood in the bank's rows. Every register of the
bank was one stage later than in release 1.3, and the partition's view gave
336.8 ps of insertion delay against 307.4 ps. Fed from the die centre, the
partitions then came out 38.5 ps after the band's mean, so the top put a
buffer ahead of its band's root to meet them. The band's mean moved later by
53 ps, and the 16 output and lane input gates, whose enables come from
``col*_tready`` and ``tok*_tvalid`` against budgets that count from that
mean, each took one ``BUFx4`` of clock delay. The registers behind those
gates moved with them, and every token data bit, from a port whose minimum
delay is 0, needed more hold delay. Hold repair put most of it on the token
data ahead of the qualifying gates, where it switches with the random data
of the idle run: 2,485 hold buffers on token inputs drew 262.4 uW of the
top's 1,298.7 uW of idle power, and the ungated tree 560.5 uW.

The bank's tree
---------------

The wrapper now takes such a buffer out after the tree is built
(``cts_single_root_stage``), and the stage log reads::

   clock tree: clkbuf_1_0__f_clk taken out behind the root buffer, 2 loads on clknet_0_clk

``make build/kpd_bank_1100/tree_figures.txt`` gives the tree after the
tree stage, at SS with the stage's estimate. Release 1.3's figures come from
its bank rebuilt at ``586974d`` to the tree stage, release 1.4's from its
recorded build. The view's insertion delay is the mean of the SS view's
early and late clock tree paths at the pin's slew, as the top's tree stage
reads it.

=================================== ============ ============ ============
Figure                              release 1.3  release 1.4  release 1.5
=================================== ============ ============ ============
clock buffers (ungated)             321 (17)     335 (17)     334 (16)
clock gates, spares left out        58           58           58
stages from the clock pin           7 to 8       8 to 10      7 to 9
mean register clock arrival         320.7 ps     349.8 ps     319.3 ps
earliest / latest register,         283.0 /      312.1 /      283.2 /
derates included                    361.3 ps     389.4 ps     358.0 ps
view's insertion delay at the top   307.4 ps     336.8 ps     308.2 ps
tree power, sustained / idle        not run      552.0 /      541.3 /
(ungated and gated)                              167.9 uW     160.9 uW
=================================== ============ ============ ============

The mean arrival is 1.4 ps below release 1.3's and the view's insertion
delay 0.8 ps above it. The bank's power recovery after the tree moved the
view's figure by 0.2 ps.

Three other tree settings were read at the tree stage and dropped: without
a cluster limit the builder made 553 buffers and a latency of 443.8 to
456.0 ps, with 32 and 40 sinks a cluster 391.0 to 406.8 ps and 388.8 to
410.8 ps (354.0 to 370.9 ps with 24), and a ``BUFx16f`` root buffer gave
the same tree as a ``BUFx12``.

The top's tree
--------------

The top's tree stage measures the partitions against the band's mean with
no buffer ahead of the band's root and with each one more. The logs read::

   release 1.4   partitions at worst 38.5 ps from the band's mean with 0 stages ahead of its root, 10.3 ps with 1
   release 1.5   u_bank0 clocked from clock_centre77529, +17.2 ps from the mean

With the bank's tree fixed the rule that picks the nearer still took one
buffer, which brings the partitions 12.3 ps ahead of the mean against
17.2 ps after it with none (release 1.3: 15.5 and 14.6 ps). The grade top now sets
``band_stages_max 0``, which keeps the partitions inside the stage's 30 ps
window, and the 16 delayed gates are gone. A layout with one buffer and no
delayed gates gave the tree and global-route stages +54.1 and +55.4 ps, and
flat setup at SS on the global route +26.1 ps. Without the buffer they read
+57.9 and +55.3 ps, and flat setup on the global route +49.0 ps (read
before the port buffers of two reset inputs were put back, with the global
route at +56.4 ps), because the band's registers are no longer one stage
later than the port budgets assume.

=================================== ============ ============ ============
Figure, grade top                   release 1.3  release 1.4  release 1.5
=================================== ============ ============ ============
buffers ahead of the band's root    0            1            0
partitions from the band's mean     +14.7 ps     +10.0 ps     +17.2 ps
delayed gates                       0            16           0
band's mean, partitions on          457.3 ps     491.8 ps     456.5 ps
clock buffers (ungated)             366 (47)     405 (92)     499 (62)
tree stage WNS, margin 45 ps        +60.0 ps     +49.2 ps     +57.9 ps
=================================== ============ ============ ============

The band's mean is the stage's own figure once the partitions hang on the
tree. Before they are connected the logs read 433.1, 438.5 and 431.8 ps.

Token data hold delay
---------------------

After every hold repair of the top's tree and global-route stages the
token data step (``flow/common/token_hold.tcl``) takes out delay that hold
does not need and moves the rest behind the gates that qualify each bit with
``tok*_tvalid``. In release 1.4's top, 568 hold buffers stood ahead of
those gates. In the new top none is left ahead of any of the 384 qualifying
gates that the global-route stage finds (mostly ``AND2``). The logs of the
tree and global-route stages read::

   token data before: 372 port buffers, 7 buffers ahead of 383 qualifying gates, 984 behind them (28 shared by registers, 956 to one register), 0 bits reach a register unqualified
   token data after: 372 port buffers, 0 buffers ahead of 383 qualifying gates, 995 behind them (28 shared by registers, 967 to one register), 0 bits reach a register unqualified
   token data before: 372 port buffers, 193 buffers ahead of 384 qualifying gates, 1309 behind them (33 shared by registers, 1276 to one register), 0 bits reach a register unqualified
   token data after: 372 port buffers, 0 buffers ahead of 384 qualifying gates, 1055 behind them (83 shared by registers, 972 to one register), 0 bits reach a register unqualified

The least setup slack through a qualifying gate at global route is
+61.9 ps, above the 50 ps floor, so no bit needed its delay ahead of the
gate. Sign-off (+62.5 ps) and flat timing (+42.5 ps) keep both floors.
``make build/kpd_top_1100/6_grt_token_hold.txt`` passes (token registers 744,
worst hold 11.6 ps at FF, no delay ahead of a gate with room behind it);
on release 1.4's global route the same check fails with 157 buffers.

Hold buffers by place, from the sign-off runs' classes:

=============================== ============ ============
Place                           release 1.4  release 1.5
=============================== ============ ============
top, token inputs               2,485        1,039
top, column ready               9            15
top, partition edge             49           47
top, interior                   2,109        2,137
bank, partition edge            1,854        1,949
bank, interior                  1,943        1,876
=============================== ============ ============

Power recovery
--------------

``flow/common/power_recovery.tcl`` runs once in the bank's tree and
global-route stages with propagated clocks, right ahead of the first hold
repair, at floors of 58 and 50 ps. The bank's logs read::

   power recovery to a floor of 58 ps, 10106 cells at or above it
     LVT to RVT: 202
     SLVT to RVT: 17
     SLVT to LVT: 34
     downsized: 1721
     LVT cells: 640 before, 457 after
     SLVT cells: 153 before, 101 after
     standard-cell area: 3060.2 um2 before, 3018.2 um2 after
     worst setup slack: 63.4 ps before, 58.0 ps after
   power recovery to a floor of 50 ps, 12390 cells at or above it
     LVT to RVT: 204
     downsized: 1193
     LVT cells: 677 before, 468 after
     standard-cell area: 3283.9 um2 before, 3253.8 um2 after
     worst setup slack: 46.5 ps before, 46.6 ps after
     ends under the floor before: 8

(excerpt; the logs also list 16 and 5 cells both downsized and returned to
RVT). The repair after detailed routing then took 214 cells to SLVT,
so the routed bank holds 260 SLVT cells (1.3%, 45 in release 1.4), and
its sustained power still fell by 41.4 uW.

The stage's later repairs took back a little: the tree stage ended at
+52.4 ps and global route at +44.4 ps, both above their margins of 45 and
35 ps. The top takes no recovery. Downsizing lowers sustained power and
leaves idle power, and the top's idle ratio has the least room of the grade:

* On release 1.4's databases, downsizing and Vt return after global route
  alone took the top's estimated idle ratio from 14.88% to 15.46%, and
  after the tree as well to 17.95%, where the tree stage's second setup
  repair added about 1,300 buffers back.
* On this release's top with one band buffer, Vt return alone after global
  route took 1,915 LVT and 491 SLVT cells to RVT. Sign-off's power-only runs
  read 8,333.8 uW sustained and 985.4 uW idle (11.82%), against 8,413.5 and
  987.6 uW (11.74%) without it, global route fell to +40.6 ps, and flat
  setup at SS on the global route read -21.8 ps, under the +15 ps floor.
* ``clock_tree_synthesis -apply_ndr full`` gave the same layout as the
  default, which already rules every clock net above the leaves (221 of
  504).

Ungated clock cells
-------------------

``runs/power_recovery_ungated.tsv`` lists every ungated clock cell of the
grade top with its idle power and the registers and gates that it reaches
(generated by ``scripts/ungated_cells.tcl`` from the classes of the sign-off
runs, see below). Each remains because a register or a gate that it reaches
is not behind a clock gate in the RTL: the 57 buffers of the ``clk`` band's tree that the builder made (418.1 uW
idle) reach the 106 registers of the band that have no gate of their own
and the 71 clock gates that hang on the band's tree, among them the
stack macros' gates; the centre buffer (18.9 uW) drives the band's root and
the four partition clock buffers (6.4 uW each), which feed the partitions'
clock pins; and the 22 cells of the ``pclk`` tree (8.4 uW) reach 16 APB
registers and 4 gates. Release 1.4's top had 103 such cells (560.5 uW),
among them the band stage, the 16 delayed-gate buffers and 81 buffers
that the builder made for both clocks.

Sign-off and targets
--------------------

The bank was signed off whole with ``--record`` at ``aa5ac66`` (its DEF is
unchanged by the later commits), the top at ``71d60f4`` and the ID top at
``0dcb133``, all three ending SIGNOFF PASS. The idle figures come from the
power-only idle runs of ``make grade-checks`` and ``make
eco-id-register-checks`` on the same layouts, and flat timing from the same
checks with sign-off's extraction.

=================================== ============= ============= ============= ============= ============= =============
Figure                              bank, 1.4     bank, 1.5     top, 1.4      top, 1.5      ID top, 1.4   ID top, 1.5
=================================== ============= ============= ============= ============= ============= =============
idle against sustained              9.95%         9.93%         14.61%        11.71%        14.62%        11.73%
idle standard-cell power            258.9 uW      254.4 uW      1,298.7 uW    981.9 uW      1,299 uW      984.6 uW
sustained standard-cell power       2,602.2 uW    2,560.8 uW    8,887.2 uW    8,387.9 uW    8,887 uW      8,393.5 uW
setup slack at SS, sign-off         +59.6 ps      +54.7 ps      +49.1 ps      +62.5 ps      +49.1 ps      +61.4 ps
hold slack at FF, sign-off          +10.8 ps      +9.6 ps       +10.1 ps      +9.8 ps       +10.1 ps      +10.7 ps
flat setup / hold at SS             (at the top)  (at the top)  +31.6 /       +42.5 /       +31.4 /       +41.9 /
                                                                +29.6 ps      +26.3 ps      +29.4 ps      +30.2 ps
stage margins place / tree /        119.2 / 65.4  119.2 / 52.4  96.5 / 49.2 / 120.0 / 57.9  as the top    as the top
global route (60/45/35 ps)          / 42.9        / 44.4        51.2          / 55.3
global route against sign-off       16.7 ps       10.3 ps       2.1 ps        7.2 ps
drop VDD / VSS, sign-off            0.50 / 0.51%  0.50 / 0.51%  1.66 / 1.71%  1.65 / 1.70%
drop summed, VDD / VSS              (at the top)  (at the top)  2.16 / 2.22%  2.15 / 2.21%
LVT / SLVT share of cells           3.5 / 0.22%   2.35 / 1.28%  6.3 / 4.10%   7.59 / 3.33%
gated share, with / without spares  99.70 /       99.70 /       99.26 /       99.26 /
                                    99.69%        99.69%        99.25%        99.25%
port skew at SS, sign-off           12.2 ps       13.2 ps       22.3 ps       5.7 ps
standard-cell area                  3,377.0 um2   3,341.1 um2   4,322.3 um2   4,215.0 um2
placed cells                        20,253        20,388        29,609        28,203
workload power at TT, sign-off      21.92 mW      21.87 mW      109.31 mW     108.64 mW
tokens per ns                       3.81 a cycle  3.81 a cycle  4.19          4.19
=================================== ============= ============= ============= ============= ============= =============

Targets of this release:

=============================================== ===================================== ======
Target                                          Figure (bank, top, ID top)            Status
=============================================== ===================================== ======
idle against sustained at most 12.0%            9.93%, 11.71%, 11.73%                 met
idle at the top and ID top at most 1.039 mW     981.9 and 984.6 uW (24% below 1.4)    met
bank idle no higher than 258.9 uW               254.4 uW                              met
sustained no higher than release 1.4            2,560.8, 8,387.9 and 8,393.5 uW       met
sign-off setup at SS at least +25 ps            +54.7, +62.5 and +61.4 ps             met
flat setup at SS at least +15 ps                +42.5 and +41.9 ps                    met
=============================================== ===================================== ======

Downsizing was taken in the bank alone. Its gain there is 41.4 uW of
sustained standard-cell power (1.6%), with idle 4.5 uW lower, and the
repair area fell from 237.9 to 215.9 uW sustained. At the top the power
fell without it: the token inputs' hold buffers went from 783.4 to
329.1 uW sustained and 262.4 to 0.2 uW idle, and the ungated tree from
560.5 to 471.4 uW. The top's port buffers draw 31.5 uW more idle power than
in release 1.4 (198.7 uW), since each now drives its qualifying gate
directly rather than a hold buffer.

Sign-off excerpts::

   SIGNOFF PASS kpd_bank_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kpd_top_1100: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS kpd_top_1100_id: 31 passed; not applicable: antenna, faults, record
   kpd_bank_1100: setup_slack_ns=0.054697 hold_slack_ns=0.009557 power_mw=21.873
   kpd_top_1100: setup_slack_ns=0.062474 hold_slack_ns=0.009754 power_mw=108.64

The release bars (``--release``) at ``fd9b54d``, run in the checkout while
the release run went on, read::

   SIGNOFF PASS kpd_bank_1100: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kpd_top_1100: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kpd_top_1100_id: 32 passed; not applicable: antenna, faults

Tried and dropped
-----------------

* One buffer ahead of the band's root, as the tree stage's own rule picks
  it: partitions 12.3 ps ahead of the band's mean, flat setup on the global
  route +26.1 ps against +49.0 ps without it. The first top layout of this
  release also failed sign-off's electrical check, because setup repair had
  taken out the port buffers of ``rst_n`` and ``presetn``; the wrapper now
  puts such a buffer back.
* Power recovery at the top, with and without downsizing (section Power
  recovery).
* Tree settings in the bank (section The bank's tree) and ``-apply_ndr
  full`` at the top.

Open
----

* The idle ratio at the top depends most on the ungated tree (471.4 of
  981.9 uW), which reaches registers and gates that the RTL leaves ungated.
* The port buffers of the token data switch in idle as the data does, and
  sign-off asks for a buffer at every port that switches.
* The capacitance correlation misses as before (``signoff/pending``).
