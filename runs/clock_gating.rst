Clock gating and idle power
===========================

The first full pass missed the idle target at both levels: idle standard-cell
power was 22.5% of the sustained workload's in the bank and 31.3% at the top,
against 15%. The idle runs of that pass showed where it went. In the bank the
tree from ``clk`` to the 45 leaf gates drew 0.219 mW and the way macros' clock
buffers 0.120 mW of the 0.560 mW. At the top the ungated tree drew 0.584 mW,
and random token data under valid low switched the hold buffers on the token
inputs (0.706 mW) and the capture registers' data pins. At the workload the
macros' Liberty clock power, charged on every edge whether accessed or not,
was about 108 mW of the 182 mW that the top's mesh carried.

Changes
-------

The RTL change (commit ``bd3eda6``, with the top's leaf gates of ``8e35e6a``)
gates each macro's read and write clocks in its wrapper by its enables, adds
an idle gate over each unit's interior, enabled from registers, and ANDs token
data with tvalid at the lane input. The specification's section Scan and clock
gating lists the gates and their enables. Port registers stay behind leaf
gates on the root's branches.

The layout needed four changes that the first trials showed:

- The macro clock pins hang behind their wrappers' gates, so the clock-tree
  stages no longer take them off the clock. The bank's first tree put them
  1.6 to 5.3 ps from the registers' mean arrival.
- The bank's outline followed its synthesized area and grew by one site
  (124.392 um). The floorplan now takes the core from the outline frozen with
  the RTL and holds the starting utilization within half a point of 54%
  (54.02%).
- Behind two levels of gates the bank's insertion delay rose from 306.5 ps to
  386 ps and the band's tree by about 90 ps. With one stage ahead of the band's
  root the partitions were still 57 ps late::

      Error: cts.tcl, 352 the registers of u_bank3 are +57.0 ps from the band's, outside 30 ps

  The stage now adds stages ahead of the band's root while each brings the
  partitions nearer. In the final layout three stages left them within
  1.0 ps of the band's mean arrival (550.7 ps).
- The placer put the qualifying gates of the token data up to 68 um inland,
  next to the input buffers. The wires from the pins took repeaters and hold
  buffers that switched with the data under valid low, 0.20 mW of a trial's
  1.32 mW of idle power. The top's placement now moves each gate beside its
  pin.

Two trials of the top also missed the clock-tree margin of 45 ps (35.9 ps).
The worst ends were the partitions' scan outputs, whose func budget of 500 ps
at the top left 470 ps for a path that the partition's own budget lets use
570 ps, and the clock-gate enables behind the hold buffers that hold repair
put at the ``colN_tready`` pins. The top's scan ports now take the partitions'
func budget of 400 ps, and the clock-tree stage runs a second setup pass after
hold repair, with buffering allowed.

Results
-------

Idle power comes from ``signoff run signoff/LEVEL.idle.toml --only power``
(the bench's idle run, with random token data under valid low) and sustained
power from each level's whole sign-off run on the same ``final.def``. The
gated-flop share is ``make -f scripts/checks.mk checks-gating``.

=================================== ================== ==================
Figure                              first pass         gated
                                    (e344844, 7857186) (38acba2, d8382f4)
=================================== ================== ==================
bank idle cell power                0.560 mW           0.258 mW
bank sustained cell power           2.488 mW           2.452 mW
bank idle share                     22.5%              10.5%
bank clock power, idle              0.452 mW           0.181 mW
bank flops behind gates             99.6%              99.7%
bank insertion delay at SS          306.5 ps           386.6 ps
bank port skew                      27.7 ps            9.3 ps
bank power at the workload          36.55 mW           20.06 mW
top idle cell power                 2.451 mW           0.970 mW
top sustained cell power            7.822 mW           7.757 mW
top idle share                      31.3%              12.5%
top clock power, idle               0.715 mW           0.494 mW
top flops behind gates              98.7%              99.3%
top power at the workload           182.1 mW           99.6 mW
=================================== ================== ==================

The columns name the commits of the bank's and the top's runs. Power at the
workload is the sign-off run's figure, the macros' Liberty power with the
requirements' macro power added. The bank's 20.06 mW holds 17.61 mW in its
four way macros, against 22 mW before, where every macro clock edge was
charged. Insertion delay is sign-off's mean clock latency.

Trials of the top on the gated RTL, in the order they were made
(``runs/runs.csv``), with idle against sustained standard-cell power:

=========================================== ========== ========== ========
Top trial                                   Idle (mW)  Sustained  Share
                                                       (mW)
=========================================== ========== ========== ========
idle gates, macro gates, tvalid qualified   1.304      7.542      17.3%
(two layouts, see below)
and leaf gates on admission and landing     1.318      7.664      17.2%
control
and qualifying gates beside their pins      1.052      7.910      13.3%
final layout (``d8382f4``)                  0.970      7.757      12.5%
=========================================== ========== ========== ========

In the first row the idle figure comes from the layout of
``kpd_top_gating_3`` and the sustained one from that of ``kpd_top_gating_4``.
In the second trial the leaf gates took 0.125 mW off the flops, but the
layout put repeaters and hold buffers ahead of the qualifying gates, 0.20 mW.
In the final layout 0.494 mW of the top's idle power is clock: the tree from
``clk`` down to the leaf gates of the port registers, which stay outside the
idle gates, and to the registers left ungated. The token data pins each
drive one buffer, since sign-off asks for a buffer at every port that
switches, and these 372 buffers switch with the data under valid low.

Not checked
-----------

Five mutants that hold a macro's clock gate open survive the bench, since the
macro still reads and writes only on its enables and only its clock power
changes (``doc/verification.rst``). No port shows them, and the power runs do
not run on mutants.
