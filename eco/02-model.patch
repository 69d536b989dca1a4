diff -ruN a/model/mbe_model.py b/model/mbe_model.py
--- a/model/mbe_model.py	2026-12-23 06:26:26.208650594 +0000
+++ b/model/mbe_model.py	2026-12-23 06:30:16.988063183 +0000
@@ -1,7 +1,8 @@
 """Bit-exact reference model of the Palpable-MBE motion-blur engine.
 
 The model follows doc/specification.rst. It is not cycle accurate: it maps the
-accepted input pixels of a field to the output pixels, in order.
+accepted input pixels of a field to the output pixels, in order. Only the
+register STALL_COUNT is modelled edge by edge, from the input handshake.
 """
 
 from dataclasses import dataclass, field
@@ -13,6 +14,31 @@
 DROPPED_COLUMNS = 13
 MAPPING_LIMIT = 106
 
+# registers by byte address; the identifier holds the version in its low byte
+IDENTIFIER = 0x4D424502
+REGISTERS = {
+    0x00: "ID",
+    0x04: "CONTROL",
+    0x08: "STATUS",
+    0x0C: "IMAGE_WIDTH",
+    0x10: "FIELD_HEIGHT",
+    0x14: "SHUTTER",
+    0x18: "STALL_COUNT",
+    0x20: "CUR_A",
+    0x24: "CUR_B",
+    0x28: "CUR_C",
+    0x2C: "CUR_D",
+    0x30: "CUR_E",
+    0x34: "CUR_F",
+    0x40: "PREV_A",
+    0x44: "PREV_B",
+    0x48: "PREV_C",
+    0x4C: "PREV_D",
+    0x50: "PREV_E",
+    0x54: "PREV_F",
+}
+STALL_BITS = 24
+
 
 def identity():
     return [4096, 0, 0, 0, 4096, 0]
@@ -274,3 +300,30 @@
         outputs.extend(blur_field(params, [t for t, _ in accepted], depth))
     return outputs, flags
 
+
+
+def stall_count(edges, bits=STALL_BITS):
+    """STALL_COUNT after each clk edge, from the first edge after a core reset.
+
+    edges holds (tvalid, tready, tuser bit 1) of the input port at each rising
+    clk edge. A mark transfer publishes the count since the previous one, so
+    the first after the reset only starts it; otherwise an edge with TVALID
+    high and TREADY low adds one, saturating at bits ones.
+    """
+    limit = (1 << bits) - 1
+    running = 0
+    started = False
+    stalls = 0
+    fields = 0
+    values = []
+    for valid, ready, mark in edges:
+        if valid and ready and mark:
+            if started:
+                stalls = running
+                fields = (fields + 1) % 256
+            running = 0
+            started = True
+        elif valid and not ready:
+            running = min(running + 1, limit)
+        values.append((fields << bits) | stalls)
+    return values
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 06:26:26.208707181 +0000
+++ b/model/test_model.py	2026-12-23 06:30:05.219373653 +0000
@@ -72,6 +72,25 @@
     assert (s.major_y, s.step) == (True, -256)
 
 
+def test_stall_count():
+    stall = (1, 0, 0)
+    gap = (0, 0, 0)
+    transfer = (1, 1, 0)
+    waiting_mark = (1, 0, 1)
+    mark = (1, 1, 1)
+    edges = [stall] * 7 + [mark] + [stall] * 3 + [gap] * 4 + [transfer] * 2 + [waiting_mark] * 2 + [mark, mark]
+    values = m.stall_count(edges)
+    assert values[7] == 0
+    assert values[-2] == (1 << 24) | 5
+    assert values[-1] == (2 << 24) | 0
+    assert m.REGISTERS[0x18] == "STALL_COUNT" and m.IDENTIFIER == 0x4D424502
+    # saturation and the field number wrapping, at a small width
+    edges = [mark] + ([stall] * 20 + [mark]) * 257
+    values = m.stall_count(edges, bits=4)
+    assert values[21] == (1 << 4) | 15
+    assert values[-1] == (1 << 4) | 15
+
+
 def test_identity_passes_through():
     p = m.Params(width=64, height=2)
     rng = random.Random(1)
