--- a/model/mbe_model.py
+++ b/model/mbe_model.py
@@ -15,7 +15,7 @@ DROPPED_COLUMNS = 13
 MAPPING_LIMIT = 106
 
 # registers by byte address; the identifier holds the version in its low byte
-IDENTIFIER = 0x4D424503
+IDENTIFIER = 0x4D424504
 REGISTERS = {
     0x00: "ID",
     0x04: "CONTROL",
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -83,7 +83,7 @@ def test_stall_count():
     assert values[7] == 0
     assert values[-2] == (1 << 24) | 5
     assert values[-1] == (2 << 24) | 0
-    assert m.REGISTERS[0x18] == "STALL_COUNT" and m.IDENTIFIER == 0x4D424503
+    assert m.REGISTERS[0x18] == "STALL_COUNT" and m.IDENTIFIER == 0x4D424504
     assert m.REGISTERS[0x1C] == "MBIST_STATUS"
     # saturation and the field number wrapping, at a small width
     edges = [mark] + ([stall] * 20 + [mark]) * 257
