Power estimate of the 1100 grade
================================

The 1100 grade runs the layout stages of both levels at a 909 ps core clock
with LVT and SLVT cells, which draw more leakage than RVT. Idle
standard-cell power must stay at most 15% of sustained power, and sign-off
measures that only on a routed layout, since its power check stops on an
unrouted one ("extraction found no routed net"). The estimate described in
Flow, section Power estimate before routing, gives the ratio at
placement, after the clock tree and after global route. It was calibrated on
the routed 1.0 GHz levels, whose ratios sign-off has measured.

Runs
----

All figures come from the scripts of commit ``ebbd66d``, run on the stage
databases of the project's build, which ``POWER_STAGES`` pointed at and which
were only read. The commands were::

    make -j2 power-estimate power-estimate-calibration power-estimate-fault POWER_STAGES=BUILD
    make build/kpd_bank_1100/final_power.txt POWER_STAGES=BUILD

The first took 17 min 10 s for 14 estimates and the fault case, at three
threads a job. The databases read were these (sha256, first 12 digits):

============== ============== ============== ============== ==============
Level          ``4_place``    ``5_cts``      ``6_grt``      ``final``
============== ============== ============== ============== ==============
kpd_bank_1100  c684c8df71c1   a20425652e4f   11007bd2de67   9532536e246f
kpd_top_1100   ace9803de6c1   6d47ecdb8744   609c39c069b3
kpd_bank       3ae4176a0982   ba6b22948227   a7ee1c74c139   8ef635a86ad5
kpd_top        301b03d42daf   c6a549d7d1a3   9912a7cc60bc   a3e55fc21b6d
============== ============== ============== ============== ==============

The 1.0 GHz final databases are those of the routed DEFs ``b037c349f4a0``
(bank) and ``13d6d894fdee`` (top), which sign-off's whole runs and idle
power-only runs judged, as the table Idle power and clock gating lists them. The tops read the bank's
TT view of their own grade (``1fde06065668`` at 1100, ``3b47501dced4`` at
1.0 GHz).

Calibration
-----------

Sign-off measured 2.452 mW sustained and 0.258 mW idle in the bank (10.51%),
and 7.757 and 0.970 mW at the top (12.50%). The estimate on the same
1.0 GHz levels, at ``+period_ns=1.0``:

======== ========= ============= ======== ========= ============ ==============
Level    Stage     Sustained     Idle     Ratio     Error        Error of idle
                   (mW)          (mW)     (%)       (points)     power
======== ========= ============= ======== ========= ============ ==============
kpd_bank 4_place   1.745         0.097    5.57      -4.94        -62%
kpd_bank 5_cts     2.448         0.265    10.81     +0.30        +3%
kpd_bank 6_grt     2.475         0.265    10.71     +0.20        +3%
kpd_bank final     2.483         0.265    10.68     +0.17        +3%
kpd_top  4_place   6.154         0.261    4.24      -8.26        -73%
kpd_top  5_cts     7.425         0.858    11.56     -0.94        -12%
kpd_top  6_grt     7.737         0.986    12.75     +0.25        +2%
kpd_top  final     7.737         0.986    12.75     +0.25        +2%
======== ========= ============= ======== ========= ============ ==============

On the routed bank the groups came within 4% of sign-off's, for example
clock 0.633 against 0.610 mW sustained and 0.187 against 0.181 mW idle. The
idle combinational group is the exception, with 0.0096 against 0.0074 mW,
which moves the ratio by less than 0.1 point. The error at ``final`` is that of the method alone
(placement estimate of the parasitics, the other simulator), and it is small
beside the change between the stages.

At placement the clock tree does not exist yet. The ideal clock net draws
0.018 mW idle in the bank against 0.187 mW for the built tree. The tree's
ungated part, from the clock port down to the clock gates, draws about half
of the routed bank's idle power (0.134 of 0.258 mW in the table Idle power
and clock gating). The placement figure is therefore less than half of the routed ratio
and must not be read as a prediction.

After the clock tree the top came out 0.94 points low. Its combinational
group rose from 0.161 to 0.289 mW idle with the cells that the global-route
stage's repair added (99,827 pins before, 103,579 after), and sign-off reads
0.286 mW. The top's routing stage added fill alone, so its ``final`` figures
equal those of ``6_grt``.

The 1100 grade
--------------

============= ======= ============== ======================= ======== ====================== =========
Level         Stage   Sustained (mW) Clock, sequential,      Idle     Clock, sequential,     Ratio (%)
                                     combinational            (mW)     combinational
============= ======= ============== ======================= ======== ====================== =========
kpd_bank_1100 4_place 1.935          0.182, 0.918, 0.835     0.110    0.021, 0.081, 0.008    5.68
kpd_bank_1100 5_cts   2.586          0.568, 0.895, 1.123     0.246    0.161, 0.078, 0.007    9.52
kpd_bank_1100 6_grt   2.587          0.568, 0.894, 1.125     0.246    0.161, 0.078, 0.007    9.49
kpd_top_1100  4_place 6.723          0.383, 2.743, 3.597     0.295    0.045, 0.222, 0.028    4.38
kpd_top_1100  5_cts   8.141          1.405, 2.552, 4.185     0.929    0.523, 0.212, 0.194    11.41
kpd_top_1100  6_grt   8.290          1.405, 2.551, 4.334     0.966    0.523, 0.212, 0.231    11.66
============= ======= ============== ======================= ======== ====================== =========

The routed bank of the grade (``final``) gave 2.592 and 0.246 mW, 9.48%.
With the calibration's errors after the clock tree, both levels of the grade
are estimated within the specification's 15%: the bank at about 9.5% and the
top at about 11.7%, with 3.3 points to spare at the top.

Leakage stays small at TT. The cells leak 0.006 mW of the bank's 0.246 mW
idle and 0.019 mW of the top's 0.966 mW after global route, against 0.009 and
0.011 mW in the 1.0 GHz levels. The grade's top leaks 70% more, and its idle
power is still set by the clock tree, whose idle part grew from 0.507 to
0.523 mW with the faster clock.

Annotated pins
--------------

The dump gave activity to every pin of the level in all 30 runs (for example
81,087 of 81,087 in the grade's bank after the clock tree, 103,222 of
103,222 in the grade's top after global route). The bank's cells are named
in the dump as in the database, also where a name is escaped, because the
netlist is written from the same database.

Failing case
------------

``make power-estimate-fault`` reads the grade bank's placement dump at the
top's scope, ``kpd_tb/dut``, in place of ``kpd_tb/dut/u_bank0``. Only the
pins whose names the top's ports share got activity, and the estimate exited
1::

    FAIL  workload: activity read for 663 of 73576 pins (0.9%), under 50%
    FAIL  idle: activity read for 663 of 73576 pins (0.9%), under 50%
    POWER ESTIMATE FAIL

Its idle standard-cell power read 0.256 mW against 0.110 mW with the right
scope. The bound of 50% was tried on the grade bank's clock-tree dumps, with
the cells' scopes taken out at random (seed 7) before the router read them:

==================== =========== ========== ============
Cells left out       Pins        Idle (mW)  Ratio (%)
                     annotated
==================== =========== ========== ============
none                 100.0%      0.2462     9.52
2%                   98.0%       0.2472     9.54
10%                  90.3%       0.2503     9.58
25%                  75.1%       0.2508     9.49
50%                  50.0%       0.2491     9.23
==================== =========== ========== ============

The router fills an unannotated pin from the activity of the pins before it,
so a share of unmatched names moves the ratio by tenths of a point, while a
dump of the wrong scope leaves almost every pin to the default activity.

Limits
------

* The placement figure has no clock tree and reads half or less of the
  routed ratio. Only the figures after the clock tree are estimates of the
  ratio.
* Parasitics are the placement estimate at every stage, the global-route
  stage included. The global route's own estimate was not used.
* The activity comes from a zero-delay simulation, so glitches are not
  counted. Sign-off's activity is zero-delay as well, and the calibration
  compares the two.
* LVT and SLVT cells are simulated as their RVT twins. Their power comes from
  their own Liberty.
* Power is at TT alone, averaged over the whole of each run, reset and
  warm-up included, as sign-off averages it.
* The calibration is that of the 1.0 GHz grade. The 1100 grade's routed
  top, and sign-off's measure of either grade level, do not exist yet, so
  its figures are unchecked against sign-off.
* At the top the partitions are simulated as their RTL and left out of the
  figure, so the top's estimate says nothing of the partitions' own power.
