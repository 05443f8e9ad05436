Project checks
==============

These are the checks that sign-off does not make: the scan shift simulation,
the four-state reset simulation, flat timing across the partition edge, idle
against sustained power, the drop of both levels together and the figures of
the other targets. Each is a target of ``scripts/checks.mk`` and writes its
output to ``build/checks/``.

The figures below were taken on the routed databases of both levels, with
the scripts of commit ``ba7dba9``:

======== ================================= ====================== =====================
Level    Database                          ``final.def`` (sha256) Sign-off report
======== ================================= ====================== =====================
kpd_bank ``build/kpd_bank``, routed, ECO   ``bade1028``           whole run, PASS
kpd_top  ``build/kpd_top``, routed         ``509ae3c4``           whole run, OPEN
======== ================================= ====================== =====================

Each report names the same DEF hash among its inputs. The top's layout is
that of ``f56afd7``, and its whole sign-off run ended OPEN with only ``ir``
failing, as in the top's sign-off record.

=============================== ==========================================
Target                          Check
=============================== ==========================================
``checks-scan``                 scan shift of every chain at both levels
``checks-reset``                reset simulation of RTL and netlists
``checks-flat-timing``          flat timing, both modes at SS and FF
``checks-figures``              utilization, SLVT share, gated flops
``checks-figures-routed``       capacitance, stage margins, power, drop
``checks-idle-signoff-LEVEL``   power-only sign-off run on the idle run
``checks-test``                 every script on its bad inputs
=============================== ==========================================

``CHECKS_STAGE`` selects the netlist and DEF (``4_place`` by default,
``final`` for the routed levels). ``CHECKS_FLAT_TOP_STAGE`` and
``CHECKS_FLAT_BANK_STAGE`` select the databases of flat timing, where
``signoff`` takes each level's netlist and parasitics from its last sign-off
run.

Results
-------

=================================== ================= ================= ============= ======
Figure                              kpd_bank          kpd_top           Target        Result
=================================== ================= ================= ============= ======
scan shift, routed netlist          2 chains pass     12 chains pass                  pass
reset simulation, routed netlist    pass              pass                            pass
flat timing, both modes, SS and FF  (in the top's)    all paths met                   pass
utilization (routed, without fill)  62.28%            83.79%            54% at start
SLVT share (routed)                 5.03%             2.48%             at most 28%   pass
flops behind clock gates            99.62%            98.69%            at least 90%  pass
capacitance within 10%              51.4% of 1949     52.8% of 5924     90% of nets   miss
global route to sign-off WNS        18.8 ps           16.5 ps           25 ps         pass
idle standard-cell power            22.50%            31.34%            at most 15%   miss
static drop, VDD / VSS              0.88 / 0.90%      4.35 / 5.17%      2.5% summed   miss
=================================== ================= ================= ============= ======

Scan shift
----------

With ``scan_en`` at 1 every chain is filled with a marker bit and 64
pseudo-random bits, and each bit must reach ``scan_out`` after as many
cycles as the chain has flops, inverted when the chain list says so. The
routed netlists (``final.v``) run in the four-state simulator with the kit's
cell models and the project's clock-gate and macro models. At the top the
banks are black boxes, so each stands in with a short shift register on
each scan port whose length follows from its tied bank number. A top chain
that reaches the wrong bank or port then shows the wrong length.

=========== ============================ ========== ========== ========
Level       Netlist                      Chain      Flops      Result
=========== ============================ ========== ========== ========
kpd_bank    routed (``final.v``)         0, 1       2265 each  pass
kpd_top     routed (``final.v``)         8, 9       1797 each  pass
kpd_top     routed (``final.v``)         10         1798       pass
kpd_top     routed (``final.v``)         11 (pclk)  149        pass
kpd_top     routed, through stand-ins    0 to 7     1 to 8     pass
=========== ============================ ========== ========== ========

Reset simulation
----------------

The run starts from all X, runs 20 clock cycles with the resets high, holds
both resets for their minimum length (40 ns at the top, 8 clk periods for the
bank alone), releases them and runs 400 clk cycles with idle inputs. The
outputs ``tokN_tready``, ``colN_tvalid``, ``apb_pready``, ``apb_pslverr`` and
each bank's ``req_credit``, ``rsp_valid``, ``ctl_busy`` and ``evt_*`` must be
known in every cycle. Every clock gate's enable must be known in every cycle,
every gate with reset registers behind it must be seen open while the resets
are asserted, and every register with a reset must be known at release and
at the end.

======== ======================================= ====== ========== ======
Level    Design                                  Gates  Reset bits Result
======== ======================================= ====== ========== ======
kpd_bank RTL                                     45     81         pass
kpd_bank routed netlist (``final.v``)            45     81         pass
kpd_top  RTL                                     253    1367       pass
kpd_top  routed netlists of both levels          253    1367       pass
======== ======================================= ====== ========== ======

The top's run links the bank's routed netlist into each of the four bank
instances. All 1367 reset bits of the RTL now have their flop in the routed
netlist.

Flat timing
-----------

The top's netlist is linked with the bank's netlist in each of the four
black boxes, both as sign-off exported them from the routed layouts. The top
reads its own extracted SPEF and each bank instance the bank's with
``read_spef -path``, at the corner being timed, and clocks are propagated
through both levels' trees. The constraints are the top's, with 5% OCV and
the stack macros' 10% derate. The way macros kept 5% (see below). Paths into the banks are those through a bank
input pin, and paths out of the banks those through a bank output pin.

======= ====== ================== ================== ================== =========
Mode    Corner All paths          Into banks         Out of banks       Failing
                setup / hold (ps) setup / hold (ps)  setup / hold (ps)  endpoints
======= ====== ================== ================== ================== =========
func    SS     +78.5 / +21.4      +107.7 / +120.4    +130.7 / +87.2     0
func    FF     +285.9 / +8.0      +295.8 / +48.6     +289.2 / +37.6     0
shift   SS     +742.7 / +21.4     +5607.7 / +120.4   +5630.7 / +87.2    0
shift   FF     +879.0 / +8.0      +5795.8 / +48.6    +5789.2 / +37.6    0
======= ====== ================== ================== ================== =========

TNS is zero in every case. The worst setup path runs from a lane's hash into
the admission's credit check (``u_admission.has_credit[12]``), as in the top's
own sign-off (+78.9 ps), and the worst hold path is a token input into a lane
buffer at FF (``g_lane[3].u_lane.u_input.head_data[55]``, +8.0 ps against the
top's own +9.3 ps). The worst path into a bank launches at
``u_admission.g_slot[1].slot[23]`` and ends at
``u_bank1/u_queue.g_slot[1].captured[23]``::

    1162.9   data arrival time
    1375.7   data required time
     212.7   slack (MET)

The parasitics leave 311 drivers unannotated. They drive no load: 140 are
the unread token bits ``tok*_tdata[122:88]`` and the rest are unused outputs
of half adders in the lanes, the admission and the response buffers.

The first flat run failed by far, with setup at -308.1 ps on ``scan_out``
and ``tokN_tready`` and hold at -403.2 ps on the token inputs. The port
budgets count from the mean clock arrival at the registers, and the
constraints take that mean from the propagated tree only when
``::clock_tree_built`` is set, which the flat script did not do. The ports
were then timed from an ideal clock edge against registers clocked about
460 ps later. The script now sets it, and reads the parasitics before the
constraints so that the mean is the extracted one.

============== ====================== ======================
Mode, corner   Port budgets from an   Port budgets from the
               ideal edge (ps)        mean arrival (ps)
============== ====================== ======================
func SS setup  -308.1                 +78.5
func SS hold   -403.2                 +21.4
func FF hold   -212.2                 +8.0
============== ====================== ======================

Figures
-------

Utilization is the area of all cells, taps and macros over the box around
the rows and macros, with fill cells counted as free area. The bank's figure
equals sign-off's ``utilisation_pct``. At the top the box holds the four
partitions as macros. The SLVT share counts cells without taps and fill. A
flop is behind a gate when its clock traces through buffers and inverters to
a clock gate. The top's gated share counts its own 5541 flops and those of
its four banks (23,351 of 23,661 flops).

Capacitance after global route (``6_grt_ss.spef``) was compared with the
flow's extraction of the routed layout (``final.spef``) on the nets longer
than 20 um. At the top it misses the target as the bank's does, with the
median net estimated 3.8% high::

    net84434: estimated 11.63 fF, extracted 5.71 fF, 103.7% off
    net84690: estimated 11.14 fF, extracted 6.25 fF, 78.3% off

Idle power
----------

Standard-cell power is sign-off's ``power_mw`` less ``macro_power_mw`` and
``pad_power_mw``. The macro group holds the macros' Liberty power (internal,
switching and leakage), the limits' ``power.macro_mw`` for each macro and,
at the top, each partition's power from its own run. What is left is the
standard cells' internal, switching and leakage power, and the script
requires it to equal the sum of sign-off's clock, sequential and
combinational groups within 1%. The sustained figure comes from each
level's whole sign-off run (``test=workload``). The idle figure comes from
``signoff run signoff/LEVEL.idle.toml --only power -j 4 --out
build/signoff/LEVEL.idle``, whose configuration includes the level's own and
sets ``[power] workload = "test=idle"``. Both are at TT, in func mode, over
the whole run.

========================= ============ ============ ============
kpd_bank (mW)             Sustained    Idle         Idle share
========================= ============ ============ ============
total                     36.545       34.594
macros (4 way macros)     34.057       34.034
standard cells            2.488        0.560        22.50%
clock group               0.747        0.451
sequential group          0.795        0.077
combinational group       0.945        0.031
========================= ============ ============ ============

The bank misses the 15% target. In the idle run 0.339 mW keeps running
because no gate stops it: the tree from the ``clk`` pin to the 45 leaf
gates (0.219 mW) and the four way macros' own BUFx12 clock buffers, each
driving 50 fF of macro clock pins (0.120 mW). That alone is 13.6% of the
sustained figure. Gating the way macros' clock while the lookup pipeline is
empty would remove the second part and the macros' own clock power, which is
not counted here. The figure stands in ``signoff/pending`` as
``kpd_bank_idle_power``.

========================= ============ ============ ============
kpd_top (mW)              Sustained    Idle         Idle share
========================= ============ ============ ============
total                     182.080      176.666
macros and partitions     174.259      174.214
standard cells            7.822        2.451        31.34%
clock group               1.348        0.715
sequential group          2.505        0.530
combinational group       3.968        1.207
========================= ============ ============ ============

The top misses the target by more. Each partition counts in the macro group
with the 36.55 mW of its own sustained run in both of the top's runs, so the
top's figure is its own cells alone. Three parts make most of its idle
figure. The bench's idle run drives random ``tokN_tdata`` with
``tokN_tvalid`` low in every cycle, as the interface allows, so the 4,352
hold buffers, most of them on the token inputs, switch nearly as much as
under load (0.706 mW idle, 0.877 mW sustained). The clock that no gate stops,
from the root and the partition and stack macro buffers to the band's leaf
gates, takes 0.584 mW in both runs. The flops take 0.530 mW. Taken with the
four banks at their own figures, standard cells of the whole block draw
4.691 mW idle against 17.773 mW sustained (26.4%), which rests on each bank
drawing what ``u_bank0`` drew. The top's figure stands in
``signoff/pending`` as ``kpd_top_idle_power``.

Stage margins
-------------

The top meets every stage margin, and its global-route WNS lies 16.5 ps
below sign-off's, within 25 ps.

=============== ============= ============= ==========
Stage           kpd_bank (ps) kpd_top (ps)  Margin (ps)
=============== ============= ============= ==========
placement       +173.4        +121.0        60
clock tree      +121.4        +62.3         45
global route    +110.2        +62.4         35
sign-off        +129.0        +78.9         0
=============== ============= ============= ==========

Static drop
-----------

A partition's rails hang from the top's via stacks, so its drop adds to the
top's at the stack points. The sum of each level's sign-off drop misses
2.5% on both rails, because the top alone misses its 1.5% share
(``kpd_top:ir`` in the pending list). The bank keeps to its 1.0%.

========= ============== ============== ========== ======
Rail      kpd_bank (%)   kpd_top (%)    Sum (%)    Limit
========= ============== ============== ========== ======
VDD       0.880          4.352          5.232      2.5
VSS       0.902          5.172          6.074      2.5
========= ============== ============== ========== ======

The worst places of the two levels differ (a way macro of ``u_lookup`` in
the bank, the lane 2 stack macro and ``u_bank0`` at the top), so the sum is
a bound and not a drop seen at one point. Both levels were not solved as one
grid. The sum stands in ``signoff/pending`` as ``kpd_top_ir_sum``.

Not run
-------

- No chain was shifted through the bank's own netlist inside the top. The
  top's chains reach the banks' stand-ins, and the bank's chains were shifted
  in the bank alone.
- Flat timing ran at SS and FF only, and reads the stack and way macros by
  their typical-only views, so its figures are estimates in that sense. In
  these runs only the stack macros carried the 10% derate, and the way macros
  the general 5%, since the way macros' derate is in the partition's
  constraints, which the flat run did not read before release 1.7
  (``runs/clear_drain.rst``).
- The bank's idle and sustained figures are those of ``u_bank0`` in the
  top's bench. The other three banks were not simulated for power.
- ASAP7's LEF has no antenna rules and the macros have no layout, so
  neither level's capacitance or timing figures cover the macros' own
  wiring.
