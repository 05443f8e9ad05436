First synthesis
===============

Both levels were synthesized at full size from commit ``62adbb0``, whose RTL
is that of ``9a24dcc``, in a clean export of the commit with its own set-up
build. The partition was built at the four accepted conflict-queue depths by
setting ``QUEUE_DEPTH`` on ``kpd_bank``. The top was built with ``kpd_bank``
as a black box, so its figures leave out the four partitions, and its
``QUEUE_DEPTH`` does not enter. Each netlist was proved equal to its RTL.

Two slack figures are given. The estimate counts wires, the clock tree and
port buffers as the layout will add them. Synthesis spends spare time on
area, so an estimate close to zero means that the clock was met with the
least area, not that the design is short of margin. The other figure times
the netlist with ideal clocks and wires by fan-out alone, before any repair,
and shows which paths are longest.

Size by queue depth
-------------------

============ ======= ========= ========== ========== ============ ============ ========
QUEUE_DEPTH  Cells   Registers Area (um2) Estimate   WNS, ideal   TNS, ideal   Commit
                                          slack (ps) clocks (ps)  clocks (ps)
============ ======= ========= ========== ========== ============ ============ ========
8            10,146  3,689     2,982.2    +10        -101.0       -2,152       62adbb0
10           11,894  3,970     3,187.0    +1         -64.5        -4,751       62adbb0
12           12,586  4,250     3,325.1    +3         -84.0        -4,332       62adbb0
14           13,788  4,530     3,512.3    +13        -62.9        -5,627       62adbb0
============ ======= ========= ========== ========== ============ ============ ========

============ ========= ========== ======== ======== ====================
QUEUE_DEPTH  kpd_top   4 x        Total    Target   Total placed,
             cells     kpd_bank   cells    cells    estimated
============ ========= ========== ======== ======== ====================
8            16,980    40,584     57,564   108,000  71,000
10           16,980    47,576     64,556   108,000  78,800
12           16,980    50,344     67,324   108,000  81,900
14           16,980    55,152     72,132   108,000  87,300
============ ========= ========== ======== ======== ====================

The placed estimate applies the growth seen in the first placements of the
same netlists at depth 12 (the bank placement record, run 3, and the top
placement record, run 3). The partition grew from 12,586 to 14,090 cells
(12%) and the top from 16,980 to 25,575 cells (51%), counted without taps,
fill and macros. Clock tree and hold repair will add more.

The top's 16,980 cells are close to its estimate of 16,000. The partition is
far below its estimate of 23,000 cells at every depth, although its cell area
of 3,325 um2 at depth 12 is close to the plan's 3,000 um2: its cells are
mostly flops and wide gates. A depth of 14 is nearest to every size target,
with about 15,400 placed cells per partition and about 87,300 in all. Each
step of two entries adds 280 registers and about 1,200 cells on average,
nearly all in the conflict queue. No depth in the accepted range reaches 108,000 placed
cells, and no logic is to be added for size.

Cells by unit
-------------

The netlists are flat, and each cell is counted in the unit whose instance
path it carries. Logic that was optimized across unit borders can end in
the enclosing level. At the top, about 2,900 such cells (mostly the read
multiplexers between the landing buffers, the response crossbar and the
output buffers) are counted under ``kpd_top`` itself. Slacks are by ideal
clocks and fan-out wires before repair, at the unit's worst endpoint.

``kpd_bank`` at depth 12:

============== ====== ========= ============== ==============================================
Unit           Cells  Registers Worst slack    Worst path
                                (ps)
============== ====== ========= ============== ==============================================
u_queue        6,327  2,232     +53.8          ``u_clear.state`` to ``u_queue.write_pointer``
u_lookup       5,080  1,551     -84.0          ``u_queue.slot_valid[0]`` to
                                               ``u_lookup.u_read_stage.data_out``
u_response     911    444       +354.7         within the response buffer
u_clear        57     14        +411.0         from the edge reset register
kpd_bank       211    9         +367.3         into the partition's edge registers
============== ====== ========= ============== ==============================================

The queue grows with the depth: 4,073 cells at 8, 5,489 at 10, 6,327 at 12
and 7,201 at 14.

``kpd_top``:

======================= ====== ========= ============== ==========================================
Unit                    Cells  Registers Worst slack    Worst path
                                         (ps)
======================= ====== ========= ============== ==========================================
u_counters              2,863  660       +32.7          within one 32-bit count
u_admission             1,247  630       -19.6          ``g_lane[2].u_lane.at_root`` to
                                                        ``u_admission.has_credit[2]``
g_lane[0..3]            1,022  304       +12.1 to       ``at_root`` and ``excess`` within the lane
                        to                +36.8
                        1,031
g_output[0..3]          662    219       +38.9 to       landing buffer head to output buffer
                        to                +72.2
                        666
g_landing[0..3]         468    439       +9.5 to        another landing buffer's read pointer to
                        to                +16.5          ``count``
                        469
u_apb_core              508    91        +260.7         ``counter_index`` to ``snapshot``
u_clear_control         369    157       +363.2         ``u_admission.outstanding`` to
                                                        ``clear_busy``
u_apb_regs              312    146       +743.2         on ``pclk``
u_response_crossbar     112    12        +32.4          a landing buffer's read pointer to the
                                                        rotating ``pointer``
synchronizers           6      4         +848.0         within the synchronizers
kpd_top                 2,925  6         +322.9         output buffer to ``col3_tvalid``
======================= ====== ========= ============== ==========================================

Long paths for the RTL
----------------------

By the layout estimate the latest paths are these. Each is met, but with the
least area, so they are where placement will first lose slack.

- ``kpd_bank``: the clear sequencer's ``state`` to the clock-gate enables of
  the queue entries (+3 ps), and the way macros' read data through the tag
  compare to the clock-gate enables of the stash slots (+10 ps). A
  clock-gate enable is due about 170 ps before a flop's data, since the gate
  sits ahead of its branch of the tree, so an enable computed from the
  compare result is as long as a full path to a flop. The queue's ``count``
  and read pointer through the head selection into the lookup's read stage
  follow (+12 ps). By ideal clocks the head selection is the worst path of
  the partition (-84 ps), through an inverter that drives 57 loads.
- ``kpd_top``: one lane's ``at_root`` through the admission's rotating grant
  to the input-buffer clock-gate enable of another lane (+0.2 ps), and a
  lane's ``at_root`` into the next path hash (+5 ps). By ideal clocks the
  worst is again ``at_root`` into ``u_admission.has_credit`` (-19.6 ps).
- The sub-column outputs appear with +4 ps because synthesis takes the
  output budget from the clock's source, so the estimated tree of 193 ps
  counts against it. Sign-off counts port budgets from the mean clock
  arrival at the registers, where this does not apply.

Equivalence
-----------

All five netlists were proved equal to their RTL, with ``scan_en`` held at 0
and the macros and the partitions compared at their pins. ``kpd_top`` has two
clocks, so glitches and crossings were not checked there.

The first proof of ``kpd_top`` ended without an answer after 1,158 s. It
named the APB snapshot register as the point of difference. The snapshot
loads ``u_counters.read_value``, which reads ``value[read_index]`` with a
5-bit index into 20 counters, so the RTL gives an unknown value for indexes
20 to 31 and the netlist a fixed one. The job now takes an unknown value of
the RTL as free to match any value where the reference reports one, and the
proof then took 9 s. Reads past the end of the counter array remain in the
RTL and are listed below.

Open points
-----------

- ``rtl/kpd_counters.sv`` reads past the end of its 20 counters for indexes
  20 to 31. Unmapped addresses end in an error response, so no such read
  reaches the APB bus, but the RTL holds an unknown value there. A
  power-of-two array or a default of zero removes it.
- The top's synthesis times the partition's ports by a default guess,
  because the partition has no timing view yet. It is looser than the
  400 ps partition budget, which only flat timing checks.
- Scan is not yet in these netlists, and neither are clock tree or hold
  buffers.
