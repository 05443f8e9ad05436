Speed grade 1100, trial through global route
============================================

Both grade levels were taken from RTL through global route at a 909 ps core
clock, and the bank on through detailed route, its ECO stage and its views,
so that the top's trial could read the partition's abstract and timing views.
The stage scripts, settings and constraints are those of commit ``91e784a``
(``make kpd_bank_1100-views``, then ``make kpd_top_1100-grt``, 8 threads).
The bank was run twice, before and after its settings gained the LVT fillers
that detailed routing needs. Every stage up to global route gave the same
figures both times.

Timing is at SS with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty in, ideal clocks at placement and the built tree after it. Hold
is at FF, with 8 ps of uncertainty. The per-class figures come from
``make LEVEL-classes``, which times each saved database as the stage did.

Synthesis
---------

================= ======================= ======================= ==========
Level             1.0 GHz cells           909 ps cells            Registers
================= ======================= ======================= ==========
bank              13,803                  13,972                  4,530
top               17,663 (counter clear)  17,765                  5,545
================= ======================= ======================= ==========

Synthesis at 909 ps maps to RVT alone, as at 1.0 GHz, and estimates the
clock missed by 26 ps in the bank and 31 ps at the top before layout. Every
crossing endpoint of the top had at least 417 ps of slack against the 909 ps
bound in that estimate (``build/synth/kpd_top_1100/endpoints.txt``).

Stage figures
-------------

===== ============== =========== ================= =============== ===============
Level Stage          Margin (ps) WNS 1.0 GHz (ps)  WNS 909 ps (ps) Hold at FF (ps)
===== ============== =========== ================= =============== ===============
bank  placement      60          +96.6             +118.3          not timed
bank  clock tree     45          +57.7             +67.9           +9.2
bank  global route   35          +63.7             +48.4           +10.9
bank  detailed route 0           +71.6 at sign-off +54.1           +8.7
bank  ECO stage      0                             +54.0           +12.1
top   placement      60          +116.8            +96.8           not timed
top   clock tree     45          +45.2             +51.3           +9.5
top   global route   35          +46.4             +47.2           +11.5
===== ============== =========== ================= =============== ===============

===== ============ ======= ======= ======== ====== =========== =========================
Level Stage        RVT (%) LVT (%) SLVT (%) Cells  Utilization Drop estimate VDD/VSS (%)
===== ============ ======= ======= ======== ====== =========== =========================
bank  placement    92.2    6.7     1.1      15,060 56.5%       0.90/0.81
bank  clock tree   96.4    3.1     0.6      18,815 61.5%
bank  global route 96.8    2.8     0.4      19,333 61.9%
bank  ECO stage                             19,702 62.3%
top   placement    89.6    6.5     4.0      22,711 80.6%       1.44/1.76
top   clock tree   89.0    7.5     3.5      26,994 81.3%
top   global route 90.5    6.6     3.0      28,414 81.6%
===== ============ ======= ======= ======== ====== =========== =========================

Every stage margin is met at both levels in the first run. The 1.0 GHz
column is the release 1.2 build's. Global route leaves no edge short of
tracks at either level (the router's last summary: 11 tracks of congestion
on 9 edges in the bank, 5 on 5 at the top, usage within capacity), and the
routed bank has no router violations.
The top's own timing of its saved tree database reads +49.8 ps, against the
stage's +51.3 ps, since the stage's figure is taken before it is saved.

The drop estimate is the flow's placed-level estimate with default activity
(``make LEVEL-ir``). On the same estimate the 1.0 GHz levels read 0.81/0.86%
(bank) and 1.34/1.62% (top), where sign-off measured 0.46% and 1.51/1.56%. By
those ratios the grade's drop lies near 0.5% in the bank and 1.6/1.7% at the
top, against 0.65% and 1.85%.

Idle against sustained power
----------------------------

The estimate runs the bench's workload and idle tests on each stage's netlist
and prices the activity at TT (``make power-estimate``, commit ``ebbd66d``,
``runs/power_estimate.rst``). On the routed 1.0 GHz levels it lies within
0.3 points of sign-off's measured ratio from the tree on. At placement there
is no clock tree yet, so that figure reads about half the routed ratio and
is no prediction.

===== ============ ================ =========== ===========
Level Stage        Sustained (mW)   Idle (mW)   Idle ratio
===== ============ ================ =========== ===========
bank  placement    1.935            0.110       5.7%
bank  clock tree   2.586            0.246       9.5%
bank  global route 2.587            0.246       9.5%
top   placement    6.723            0.295       4.4%
top   clock tree   8.141            0.929       11.4%
top   global route 8.290            0.966       11.7%
===== ============ ================ =========== ===========

Both levels lie within the 15% limit. Leakage is 0.019 mW of the top's idle
power after global route, against 0.011 mW at 1.0 GHz. The idle power is the
clock tree's, not the LVT and SLVT cells' leakage.

Worst path by class
-------------------

================================= =========== ============ ==============
Class (top)                       Placement   Clock tree   Global route
================================= =========== ============ ==============
hash into the credit check        +96.8       +183.0       +160.1
counters' carry                   +127.4      +183.5       +175.0
landing head through crossbar     +231.3      +292.5       +283.0
``col*_tready`` into a gate       +241.1      **+49.8**    **+47.2**
core reset into APB sync          +676.8      +669.8       +636.6
``clk`` to ``pclk``               +676.8      +669.8       +636.6
``pclk`` to ``clk``               +644.4      +633.9       +629.5
into the partitions               +161.2      +78.1        +116.1
out of the partitions             +165.9      +73.3        +80.2
token inputs                      +168.4      +64.0        +47.3
sub-column outputs                +153.5      +100.3       +74.8
================================= =========== ============ ==============

================================= =========== ============ ==============
Class (bank)                      Placement   Clock tree   Global route
================================= =========== ============ ==============
queue slot state into read stage  +118.3      +72.4        **+48.4**
way read into the stash           +136.2      **+67.9**    +50.9
partition inputs                  +362.2      +164.8       +166.6
partition outputs                 +229.2      +174.0       +186.7
================================= =========== ============ ==============

Every crossing of the top's crossing list, under its 909 ps bound:

====================================================== ========= ========== ============
Crossing, bounded to 909 ps                            Placement Clock tree Global route
====================================================== ========= ========== ============
``core_reset`` into ``u_apb_regs.u_core_reset_sync``   +676.8    +669.8     +636.6
``request`` into ``u_apb_core.u_request_sync``         +730.5    +717.3     +694.5
``acknowledge`` into ``u_apb_regs.u_acknowledge_sync`` +756.8    +741.6     +740.5
``clear_busy`` into ``u_apb_regs.u_clear_busy_sync``   +765.5    +755.4     +754.3
command fields (``request_*``) into the core           +720.7    +721.6     +705.7
``snapshot`` into ``apb_prdata``                       +705.3    +693.5     +690.5
seed registers into ``active_seed``                    +644.4    +633.9     +629.5
====================================================== ========= ========== ============

Bold marks the level's worst path at the stage. At the top, the paths into
the admission's credit check lead after placement, and ``col0_tready`` into
output buffer 0's head gate leads once the tree exists, as the plan expected.
The gate's clock arrives 180 ps ahead of the mean arrival that the port
budget counts from, and the path's own logic is three SLVT cells (82 ps)::

    500.0  983.1 ^ input external delay
     10.4  993.5 ^ col0_tready (in)
     17.1 1010.5 v g_output[0].u_output._0557_/Y (INVx4_ASAP7_75t_SL)
     21.6 1032.2 ^ remap85929/Y (NAND2x1_ASAP7_75t_SL)
     32.2 1064.4 ^ remap85930/Y (OA21x2_ASAP7_75t_SL)
      1.3 1065.7 ^ g_output[0].u_output.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
          1212.2 ^ g_output[0].u_output.u_head_gate.u_icg/CLK
    -69.3 1112.9   library setup time
            47.2   slack (MET)

Its slack is 4.8 ps over the tree margin in the top's own timing. The next
fix, if closure shows it short, is the one planned: the gate's clock on its
own branch, timed to its arrival, and the gate placed by its port. The core
reset into ``u_apb_regs.u_core_reset_sync`` is no near path: 235 ps of wire
and inverters against 909 ps, as it had 731 ps of slack at the 1.0 GHz
sign-off. In the bank, the queue's read pointer into the read stage leads
after global route::

    u_queue.read_pointer[2]$_DFFE_PP_ -> u_lookup.u_read_stage.data_out[0]$_DFF_P_
         1112.4   data arrival time
         1160.7   data required time
           48.4   slack (MET)

No RTL change was needed, and no fix beyond the grade's settings was put into
a second run, because no class was short of its stage margin.

Bench at 909 ps
---------------

``signoff run signoff/kpd_top_1100.toml --only bench,goals`` on the RTL at
commit ``96914cc`` ran all 12 bench runs at ``+period_ns=0.909`` and passed
them. The performance goals read 3.81 tokens per cycle (at least 3.5), which
is 4.19 tokens per ns (at least 3.85), a single-bank drain of 1 per cycle
and a latency of 7 cycles. Die area and macro power are figures of a layout
and were not measured by this run, so those two goals stayed undecided.

Early sign-off runs
-------------------

``signoff run --early`` on the placed DEF of each level::

    kpd_bank_1100  PASS lock, placement, exceptions, constrained, sdc   SIGNOFF PARTIAL, 5 passed
    kpd_top_1100   PASS lock, placement, exceptions, constrained, sdc   SIGNOFF PARTIAL, 5 passed
                   figures: timed_endpoints=28222 exceptions=7 excepted_endpoints=556 max_delays_ns=0.909

Pictures
--------

.. image:: kpd_bank_1100_placed.png

.. image:: kpd_top_1100_placed.png

Not done
--------

Detailed routing and sign-off of the grade top, the grade's equivalence
proofs of the layouts, and its GDS merge with the LVT cell layouts belong to
the closure.
