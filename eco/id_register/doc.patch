diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -225,6 +225,8 @@
 0x004   ``STATUS``             R      bit 0 CLEAR_BUSY, bit 1 CORE_IN_RESET
 0x008   ``SEED_LO``            RW     seed bits 31:0
 0x00C   ``SEED_HI``            RW     seed bits 45:32 in bits 13:0
+0x010   ``ID``                 R      block code, clock grade and metal
+                                      revision (see ID)
 0x100   ``INSERT_COUNT0..3``   R      inserts of bank 0 to 3 (0x100 + 4B)
 0x110   ``CONFLICT_COUNT0..3`` R      type conflicts of bank B (0x110 + 4B)
 0x120   ``FULL_COUNT0..3``     R      table-full results of bank B (0x120 + 4B)
@@ -232,8 +234,8 @@
 0x140   ``FORMAT_COUNT0..3``   R      format errors of lane N (0x140 + 4N)
 ======= ====================== ====== =========================================
 
-``STATUS``, ``SEED_LO`` and ``SEED_HI`` are held in the APB domain and answer
-with no wait state once the APB side is out of reset. ``CTRL`` and the
+``STATUS``, ``ID``, ``SEED_LO`` and ``SEED_HI`` are held in the APB domain and
+answer with no wait state once the APB side is out of reset. ``CTRL`` and the
 counters are core registers: an access waits (``apb_pready`` low) until the
 core side has answered through a request and acknowledge handshake. A read of
 a counter returns a snapshot taken when the core took the request.
@@ -277,6 +279,24 @@
 ``STATUS`` bit shows a change in the core, an edge of ``rst_n`` included,
 within 4 ``pclk`` periods.
 
+ID
+~~
+
+``ID`` is a constant that lets software tell the parts apart. It reads
+0x4B50_6E01.
+
+====== ============ ======= ==================================================
+Bits   Field        Value   Description
+====== ============ ======= ==================================================
+31:16  ``BLOCK``    0x4B50  block code (ASCII ``KP``)
+15:8   ``GRADE``    110     core clock grade in tens of MHz
+7:0    ``REVISION`` 1       metal revision of the grade's top
+====== ============ ======= ==================================================
+
+``ID`` was added in metal revision 1 of the 1100 grade's top. The 1.0 GHz
+tops and the grade's top of release 1.3 have no ``ID`` and answer 0x010 as
+an unmapped address, with ``apb_pslverr`` high on a read and on a write.
+
 Clear
 -----
 
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -106,6 +106,25 @@
 an event registered in the clear cycle is lost, which the counting rule of the
 interface specification allows.
 
+ID register
+~~~~~~~~~~~
+
+Metal revision 1 of the 1100 grade's top adds the read-only ``ID`` register at
+0x010, made as a metal-only ECO on the routed top from its spare cells. ``ID``
+is a constant of ``kpd_apb_regs`` and is answered in the APB domain with no
+wait state, as ``STATUS`` is. The change takes three parts of the register block:
+
+- a decode ``select_id`` of address 0x010,
+- the error term ``decode_error``, in which 0x010 counts as mapped and
+  read-only, so a read of it ends without an error and a write with one,
+- the local read data ``local_data``, into which a read of ``ID`` ORs the
+  constant.
+
+No register, clock gate or handshake changes, and a write to 0x010 reaches no
+register enable. Each bit of the revision field is driven through its own
+connection to a tie cell, so the next metal revision flips a bit by moving one
+connection.
+
 Units
 -----
 
@@ -623,6 +642,7 @@
 ======================= ====================================== ===========================
 ``kpd_bank_1100``       ``rtl/``                               ``kpd_bank_1100.limits.toml``
 ``kpd_top_1100``        ``rtl/`` with the counter-clear patch  ``kpd_top_1100.limits.toml``
+``kpd_top_1100_id``     as ``kpd_top_1100``, with the ID patch ``kpd_top_1100.limits.toml``
 ======================= ====================================== ===========================
 
 Clocks, modes, ports, partition pins, outlines, die areas, layer ranges, scan
