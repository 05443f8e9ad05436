ID register by a metal-only change
==================================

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
----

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
-----------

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
------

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
---------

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
-------

``runs/kpd_top_1100_id_eco.png`` shows the band around the APB registers
from the GDS, with the used spares red and the new nets yellow.

Proofs and checks
-----------------

``make grade-equiv`` proves the ID top's synthesized netlist equal to the
patched RTL, and its routed netlist equal to that synthesis and to the
patched RTL, and catches a moved gate input against both
(``runs/grade_1100_equiv.rst``). The own checks on the ID top are in
``runs/grade_1100_checks.rst``.
