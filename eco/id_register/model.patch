diff -ruN a/model/kpd_model.py b/model/kpd_model.py
--- a/model/kpd_model.py
+++ b/model/kpd_model.py
@@ -32,12 +32,19 @@
 ADDRESS_STATUS = 0x004
 ADDRESS_SEED_LO = 0x008
 ADDRESS_SEED_HI = 0x00C
+ADDRESS_ID = 0x010
 ADDRESS_INSERT = 0x100
 ADDRESS_CONFLICT = 0x110
 ADDRESS_FULL = 0x120
 ADDRESS_STALL = 0x130
 ADDRESS_FORMAT = 0x140
 
+# block code, core clock grade in tens of MHz, metal revision
+ID_BLOCK = 0x4B50
+ID_GRADE = 110
+ID_REVISION = 1
+ID_VALUE = (ID_BLOCK << 16) | (ID_GRADE << 8) | ID_REVISION
+
 
 class ModelError(Exception):
     pass
@@ -355,6 +362,8 @@
             return self.seed_register & 0xFFFF_FFFF, False
         if address == ADDRESS_SEED_HI:
             return self.seed_register >> 32, False
+        if address == ADDRESS_ID:
+            return ID_VALUE, False
         if address % 4 == 0 and ADDRESS_INSERT <= address < ADDRESS_FORMAT + 16:
             group = (address - ADDRESS_INSERT) // 16
             index = (address % 16) // 4
@@ -492,7 +501,7 @@
 
 
 def register_readable(address):
-    if address in (ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_SEED_LO, ADDRESS_SEED_HI):
+    if address in (ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_SEED_LO, ADDRESS_SEED_HI, ADDRESS_ID):
         return True
     return address % 4 == 0 and ADDRESS_INSERT <= address < ADDRESS_FORMAT + 16
 
@@ -755,6 +764,10 @@
             if data != 0:
                 raise CheckFailure(f"line {line.number}: read of {address:#x} gave {data}, expected 0")
             return
+        elif address == ADDRESS_ID:
+            if data != ID_VALUE:
+                raise CheckFailure(f"line {line.number}: ID reads {data:#010x}, expected {ID_VALUE:#010x}")
+            return
         else:
             return
         index = (address % 16) // 4
diff -ruN a/model/tests/test_kpd_model.py b/model/tests/test_kpd_model.py
--- a/model/tests/test_kpd_model.py
+++ b/model/tests/test_kpd_model.py
@@ -327,6 +327,20 @@
         model.apb_read(kpd.ADDRESS_STALL)
 
 
+def test_id_register():
+    model = kpd.Kpd()
+    assert model.apb_read(kpd.ADDRESS_ID) == (0x4B50_6E01, False)
+    assert model.apb_write(kpd.ADDRESS_ID, 0xFFFF_FFFF) is True
+    assert model.apb_read(kpd.ADDRESS_ID) == (0x4B50_6E01, False)
+    assert model.apb_read(0x018) == (0, True)
+    text = shared_path_trace()
+    assert check_text(text + "\nwrite 0x010 0xffffffff error\nread 0x010 0x4b506e01") == 4
+    with pytest.raises(kpd.CheckFailure, match="ID reads 0x4b506e00"):
+        check_text(text + "\nread 0x010 0x4b506e00")
+    with pytest.raises(kpd.CheckFailure, match="did not end with an error"):
+        check_text(text + "\nwrite 0x010 0xffffffff")
+
+
 # order-free checker
 
 def random_workload(seed, lanes=4, records=6):
