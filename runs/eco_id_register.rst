ID register by a metal-only change
==================================

``kpd_top_1100_id`` is the grade top with a read-only ``ID`` register at
0x010 (0x4B506E01: block code 0x4B50, grade 110, metal revision 1), made by
``eco/id_register/eco.tcl`` on ``build/kpd_top_1100/final.odb`` through
``make eco-id-register``. Release 1.5 made the change again, with the same
script, on the grade top that was laid out again for power
(``runs/power_recovery.rst``); the edit was laid out at ``0dcb133``, and its
whole sign-off with ``--record`` at ``0dcb133`` ended SIGNOFF PASS::

   SIGNOFF PASS kpd_top_1100_id: 31 passed; not applicable: antenna, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; V5, M6, V6, M7, V7, M8, V8, M9 0 changes

The frozen table keeps ports, pins, pin order, outline, placement, base
layers and clock tree, and lists V5 to M9 as unchanged layers (V7 to M9 in
release 1.4). The sections below that carry release 1.4's figures describe
the edit as it was made on release 1.4's top.

Release 1.5
-----------

The edit took 41 spares from 12 groups (6, 7, 20 to 23 and 34 to 39): 11
XOR2, 10 NOR2, 8 AO21, 6 NAND2, 4 BUF, an inverter and a tie-high, the
farthest 39.2 um from its data gate (``eco_spare_g20_xor2``). The list
stands in ``build/kpd_top_1100_id/spares_used.txt`` and, as a hand-off
view, in ``views/spares_used.txt``.

The first try left router violations at every top layer up to M7 between
new wires and the tie wiring of group 36, and set aside the six spares of
that group that it had used. The second left 3 violations of
``eco_id_error_n_0`` against ``eco_spare_g36_lo`` on M2, beside rather than
on a used spare. A try now sets aside, for such a violation, the used
spare on the violation's changed net nearest to it, and the third try set
aside ``eco_spare_g36_inv1`` and routed clean::

   eco route: new wire up to M3, violations 13 unrouted 0 above 0 lifted 7
   eco route: new wire up to M4, violations 0 unrouted 0 above 0 lifted 1
   eco route: 89 of 89 nets copied with new wire up to M4 in 77.5 s

On M1 to M3 the route left 13 violations, so new wire lies on M1 to M4.
One changed net (``net72959``, a decode net) ran up to M5 in the grade top
and was routed anew below M4, giving up its wiring on V4 and M5. A route
that kept that wiring and joined the new pins to it from below would leave
V4 and M5 untouched, but the route script completes a changed net whole in
its scratch session and has no such mode. ``flow/common/def_compare.py`` on the two final DEFs:

======= ============= ================ ================
Layer   Nets changed  Wiring removed   Wiring added
======= ============= ================ ================
M1      86            84               111
V1      86            84               111
M2      89            264              1,200
V2      81            46               647
M3      81            87               3,502
V3      79            5                1,637
M4      79            17               2,498
V4      1             5                0
M5      1             8                0
======= ============= ================ ================

No other net and no section outside the nets changed, and V5 and every layer
above it are unchanged, which the frozen check confirms.

Slack into the 32 read-data flops and the error flop, from
``make build/kpd_top_1100_id/apb_paths.txt``:

=============================== ============ ============
Figure                          before       after
=============================== ============ ============
worst setup, read data          +725.5 ps    +507.9 ps
worst setup, error flop         +5,443.9 ps  +4,848.4 ps
worst hold, read data           +87.7 ps     +87.9 ps
worst hold, error flop          +131.9 ps    +336.7 ps
=============================== ============ ============

The own checks of ``make eco-id-register-checks`` read:

::

   PASS  kpd_top_1100_id: idle standard-cell power 11.73% of sustained, limit 15%
   PASS  kpd_top_1100_id: without the 362 spare flops 23487 of 23665 flops behind clock gates, 99.25%, limit 90%
   PASS  kpd_top_1100_id: drop on VDD summed over 2 levels 2.15%, limit 2.5%
   FLAT func SS all setup_wns_ps 41.9 setup_tns_ps 0.0 hold_wns_ps 30.2 hold_tns_ps 0.0 endpoints 49721
   MISS  kpd_top_1100_id: 62.2% of 6189 nets over 20 um within 10%, limit 90%

Scan shift passes through all 12 chains with the spare flops listed apart,
and the make target ends with status 2 for the capacitance miss alone.

Release 1.4
-----------

``kpd_top_1100_id`` is the spare-celled grade top with a read-only ``ID``
register at 0x010 (0x4B506E01: block code 0x4B50, grade 110, metal revision
1), made by ``eco/id_register/eco.tcl`` on ``build/kpd_top_1100/final.odb``
through ``make eco-id-register``. The grade top is the one whose spare
gates hang on gated clock nets (``runs/spare_cells.rst``); the edit was laid
out at ``f529799``. Its whole sign-off with ``--record`` at ``3b7aad2`` ended
SIGNOFF PASS with 31 checks passed::

   SIGNOFF PASS kpd_top_1100_id: 31 passed; not applicable: antenna, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89
   setup/func/SS 0.049149 ns (at least 0), tok1_tvalid to g_lane[1].u_lane.u_input.spare_data[2]$_DFF_P_/D
   hold/func/FF 0.010145 ns (at least 0)
   slew/func/SS 0 pins over; worst eco_spare_g38_nor0/B 0.2754 ns (at most 0.32)
   levels: kpd_bank build/signoff/kpd_bank_1100/report.json says PASS

The frozen table keeps ports, pins, pin order, outline, placement, base
layers and clock tree, and lists V7 to M9 as unchanged layers; each of its
eleven items read 0 changes. The drop and the workload power (109.31 mW)
are those of the grade top.

The first version of this record was made on the first spare-celled grade
top, at ``f6fe91d``, where the edit routed on M1 to M4 and V4 to M9 were
unchanged. On the new grade top, two changed address nets
(``apb_paddr_0`` behind its port buffer and ``net79500``) ran up to M7. The
route script then gave the router M7 as its top layer, and the router laid
new wire on M5 to M7 on 77 of the 89 nets. The script now keeps new wire at
or below each try's top layer, and a changed net whose wiring ran higher is
routed anew below it (``doc/flow.rst``, section Metal-only change on a routed
level).

Edit
~~~~

The read decode is built from NOR2 pairs of the zero address bits with
``apb_pwrite``, NAND2 and NOR2 levels, and the terms ``apb_psel``,
``apb_paddr[4]``, the busy flop's QN and the APB reset's QN, into one net
``eco_id_read``. Four buffers, each the spare nearest to its quarter of the
data gates, share that net out. The error flop's input takes
``old & !eco_id_read`` through an inverter and a NOR2. Each of the 11 set
bits of the block code and grade takes an XOR2 with the old input, which is
0 whenever ``eco_id_read`` is 1, and each of the 8 revision bits an AO21 whose
A1 sits on its own group's tie cell (tie-high for bit 0, tie-low for bits 1
to 7), so that a later revision flips a bit by moving one connection.

The first try left 3 router violations at the end of an M2 wire of
``eco_id_read_branch_1`` beside ``u_apb_regs._074_`` at every top layer up
to M7. The edit sets aside the spares under the last try's violations and
runs again: the second try set aside ``eco_spare_g06_ao21`` and routed clean
with new wire on M1 to M3 in its first scratch session::

   eco route: scratch session on M2 to M3
   eco route: new wire up to M3, violations 0 unrouted 0 above 0 lifted 11
   eco route: 89 of 89 nets copied with new wire up to M3 in 5.7 s
   eco route: 0 router violations, 0 antenna violations

Eleven changed nets that ran on M4, two of them up to M7, are lifted: they
are routed anew on M1 to M3 and give up their wiring above. A first version drove the data gates
from two buffers at the centre and failed sign-off's ``electrical`` check
(6 pins at up to 330.4 ps of slew against 320 ps), so the gates are now split
by place over four buffers (275.4 ps worst on this top).

Spares used
~~~~~~~~~~~

41 spares of 12 groups: 8 AO21, 11 XOR2, 10 NOR2, 6 NAND2, 4 BUFx2, 1 INVx1
and 1 tie-high cell. The distance runs from the group's clock gate to the
flop or the centre of the read-data flops that the cell serves.

======================= ============ ===== ==============
Instance                Cell         Group Distance (um)
======================= ============ ===== ==============
``eco_spare_g06_xor2``  XOR2x1       6     37.3
``eco_spare_g07_xor2``  XOR2x1       7     31.3
``eco_spare_g20_ao21``  AO21x1       20    34.4
``eco_spare_g20_xor2``  XOR2x1       20    43.2
``eco_spare_g21_ao21``  AO21x1       21    19.4
``eco_spare_g21_buf0``  BUFx2        21    5.7
``eco_spare_g21_nand0`` NAND2x1      21    23.5
``eco_spare_g21_nand1`` NAND2x1      21    23.1
``eco_spare_g21_nor0``  NOR2x1       21    22.8
``eco_spare_g21_nor1``  NOR2x1       21    22.5
``eco_spare_g21_xor2``  XOR2x1       21    17.3
``eco_spare_g22_ao21``  AO21x1       22    27.7
``eco_spare_g22_buf0``  BUFx2        22    3.8
``eco_spare_g22_nor0``  NOR2x1       22    23.3
``eco_spare_g22_nor1``  NOR2x1       22    23.6
``eco_spare_g22_xor2``  XOR2x1       22    17.4
``eco_spare_g23_buf0``  BUFx2        23    7.8
``eco_spare_g23_xor2``  XOR2x1       23    37.9
``eco_spare_g34_ao21``  AO21x1       34    39.1
``eco_spare_g35_ao21``  AO21x1       35    25.6
``eco_spare_g35_buf0``  BUFx2        35    5.1
``eco_spare_g35_nor0``  NOR2x1       35    27.4
``eco_spare_g35_xor2``  XOR2x1       35    18.3
``eco_spare_g36_ao21``  AO21x1       36    9.2
``eco_spare_g36_nand0`` NAND2x1      36    11.1
``eco_spare_g36_nand1`` NAND2x1      36    10.7
``eco_spare_g36_nor0``  NOR2x1       36    10.4
``eco_spare_g36_nor1``  NOR2x1       36    10.1
``eco_spare_g36_tiehi`` TIEHIx1      36    1.3
``eco_spare_g36_xor2``  XOR2x1       36    5.4
``eco_spare_g37_ao21``  AO21x1       37    11.7
``eco_spare_g37_inv0``  INVx1        37    8.9
``eco_spare_g37_nand0`` NAND2x1      37    8.6
``eco_spare_g37_nand1`` NAND2x1      37    9.0
``eco_spare_g37_nor0``  NOR2x1       37    9.3
``eco_spare_g37_nor1``  NOR2x1       37    9.6
``eco_spare_g37_xor2``  XOR2x1       37    18.9
``eco_spare_g38_ao21``  AO21x1       38    38.9
``eco_spare_g38_nor0``  NOR2x1       38    28.5
``eco_spare_g38_xor2``  XOR2x1       38    23.7
``eco_spare_g39_xor2``  XOR2x1       39    40.5
======================= ============ ===== ==============

Layers
~~~~~~

``flow/common/def_compare.py`` on the grade top's and the ID top's final
DEF, with the list of the 89 changed nets:

======= ============= ================ ================
Layer   Nets changed  Wiring removed   Wiring added
======= ============= ================ ================
M1      87            98               124
V1      87            98               124
M2      89            337              4,524
V2      83            79               2,775
M3      83            166              4,283
V3      11            25               0
M4      11            46               0
V4      2             4                0
M5      2             16               0
V5      2             4                0
M6      2             9                0
V6      1             2                0
M7      1             3                0
======= ============= ================ ================

No other net and no section outside the nets changed. New wire lies on M1
to M3; from V3 to M7 the eleven lifted nets only lose wire. V7 and every
layer above it are unchanged, which the frozen check confirms. M1 changes
because the reconnected pins' access shapes move.

APB paths
~~~~~~~~~

Slack into the 32 read-data flops and the error flop, from
``make build/kpd_top_1100_id/apb_paths.txt`` (each level's flow extraction,
SS for setup):

=============================== ============ ============
Figure                          before       after
=============================== ============ ============
worst setup, read data          +719.0 ps    +455.0 ps
worst setup, error flop         +5,442.3 ps  +5,104.8 ps
worst hold, read data           +100.8 ps    +104.8 ps
worst hold, error flop          +136.7 ps    +320.7 ps
=============================== ============ ============

The worst read-data setup path after the edit ends at bit 7, a revision bit.

Picture
~~~~~~~

``runs/kpd_top_1100_id_eco.png`` shows the band around the APB registers
from the GDS, with the used spares red and the new nets yellow.

Proofs and checks
~~~~~~~~~~~~~~~~~

``make grade-equiv`` proves the ID top's synthesized netlist equal to the
patched RTL, and its routed netlist equal to that synthesis and to the
patched RTL, and catches a moved gate input against both
(``runs/grade_1100_equiv.rst``). The own checks on the ID top are in
``runs/grade_1100_checks.rst``.
