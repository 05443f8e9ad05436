ID register by a metal-only change
==================================

``kpd_top_1100_id`` is the spare-celled grade top with a read-only ``ID``
register at 0x010 (0x4B506E01: block code 0x4B50, grade 110, metal revision
1), made by ``eco/id_register/eco.tcl`` on ``build/kpd_top_1100/final.odb``
through ``make eco-id-register``. Its whole sign-off with ``--record`` at
``f6fe91d`` ended SIGNOFF PASS with 31 checks
passed::

   SIGNOFF PASS kpd_top_1100_id: 31 passed; not applicable: antenna, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89
   setup/func/SS 0.045135 ns (at least 0), tok1_tvalid to g_lane[1].u_lane.u_input.head_data[32]$_DFF_P_/D
   hold/func/FF 0.00914 ns (at least 0)
   slew/func/SS 0 pins over; worst eco_spare_g35_buf0/A 0.2621 ns (at most 0.32)
   rtl: 5557 of 5557 registers' next states proved equal to the RTL
   levels: build/signoff/kpd_bank_1100/report.json says PASS

The frozen table keeps ports, pins, pin order, outline, placement, base
layers and clock tree, and lists V4 to M9 as unchanged layers. Every item
passed. The drop (1.67% and 1.72% against 1.85%) and the workload power
(110.12 mW) are those of the grade top.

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

The first layout's route left 22 router violations at the pins of group 37,
where the APB registers' wiring is densest. The edit sets aside the spares
under the last try's violations and runs again: the second try set aside six
cells of group 37 and left 3 violations, the third set aside one more and
routed clean with new wire up to M4. A first version drove the data gates
from two buffers at the centre and failed sign-off's ``electrical`` check
(6 pins at up to 330.4 ps of slew against 320 ps), so the gates are now split
by place over four buffers (262.1 ps worst).

Spares used
-----------

41 spares of 12 groups: 8 AO21, 11 XOR2, 10 NOR2, 6 NAND2, 4 BUFx2, 1 INVx1
and 1 tie-high cell. The distance runs from the group's clock gate to the
flop or the centre of the read-data flops that the cell serves.

======================= ============ ===== ==============
Instance                Cell         Group Distance (um)
======================= ============ ===== ==============
``eco_spare_g06_ao21``  AO21x1       6     33.5
``eco_spare_g06_xor2``  XOR2x1       6     38.0
``eco_spare_g07_xor2``  XOR2x1       7     29.3
``eco_spare_g20_ao21``  AO21x1       20    30.7
``eco_spare_g20_xor2``  XOR2x1       20    40.3
``eco_spare_g21_ao21``  AO21x1       21    20.5
``eco_spare_g21_buf0``  BUFx2        21    3.3
``eco_spare_g21_nand0`` NAND2x1      21    24.5
``eco_spare_g21_nand1`` NAND2x1      21    24.1
``eco_spare_g21_nor0``  NOR2x1       21    23.8
``eco_spare_g21_nor1``  NOR2x1       21    23.5
``eco_spare_g21_xor2``  XOR2x1       21    15.7
``eco_spare_g22_ao21``  AO21x1       22    28.5
``eco_spare_g22_buf0``  BUFx2        22    4.3
``eco_spare_g22_nand0`` NAND2x1      22    20.9
``eco_spare_g22_nand1`` NAND2x1      22    21.3
``eco_spare_g22_nor0``  NOR2x1       22    21.6
``eco_spare_g22_nor1``  NOR2x1       22    21.9
``eco_spare_g22_xor2``  XOR2x1       22    18.7
``eco_spare_g23_buf0``  BUFx2        23    7.8
``eco_spare_g23_xor2``  XOR2x1       23    36.9
``eco_spare_g34_ao21``  AO21x1       34    41.6
``eco_spare_g35_ao21``  AO21x1       35    19.6
``eco_spare_g35_buf0``  BUFx2        35    5.1
``eco_spare_g35_nor0``  NOR2x1       35    28.3
``eco_spare_g35_nor1``  NOR2x1       35    28.0
``eco_spare_g35_xor2``  XOR2x1       35    19.7
``eco_spare_g36_ao21``  AO21x1       36    10.1
``eco_spare_g36_inv0``  INVx1        36    15.9
``eco_spare_g36_nand0`` NAND2x1      36    12.0
``eco_spare_g36_nand1`` NAND2x1      36    11.7
``eco_spare_g36_nor0``  NOR2x1       36    11.4
``eco_spare_g36_nor1``  NOR2x1       36    11.1
``eco_spare_g36_tiehi`` TIEHIx1      36    1.3
``eco_spare_g36_xor2``  XOR2x1       36    4.0
``eco_spare_g37_xor2``  XOR2x1       37    16.7
``eco_spare_g38_ao21``  AO21x1       38    34.5
``eco_spare_g38_nor0``  NOR2x1       38    26.1
``eco_spare_g38_nor1``  NOR2x1       38    28.0
``eco_spare_g38_xor2``  XOR2x1       38    22.5
``eco_spare_g39_xor2``  XOR2x1       39    38.7
======================= ============ ===== ==============

Layers
------

``flow/common/def_compare.py`` on the grade top's and the ID top's final
DEF, with the list of the 89 changed nets:

======= ============= ================ ================
Layer   Nets changed  Wiring removed   Wiring added
======= ============= ================ ================
M1      85            80               106
V1      85            80               106
M2      89            239              905
V2      82            36               455
M3      82            61               2,743
V3      81            0                1,345
M4      81            1                2,051
======= ============= ================ ================

No other net and no section outside the nets changed. V4 and every layer
above it are unchanged, which the frozen check confirms. M1 changes because
the reconnected pins' access shapes move.

APB paths
---------

Slack into the 32 read-data flops and the error flop, from
``make build/kpd_top_1100_id/apb_paths.txt`` (each level's flow extraction,
SS for setup):

=============================== ============ ============
Figure                          before       after
=============================== ============ ============
worst setup, read data          +689.3 ps    +451.4 ps
worst setup, error flop         +5,436.4 ps  +5,080.9 ps
worst hold, read data           +115.7 ps    +115.9 ps
worst hold, error flop          +131.0 ps    +377.4 ps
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
