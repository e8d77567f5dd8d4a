diff --git a/model/tests/test_block.py b/model/tests/test_block.py
index 74c0d3b..4069bf4 100644
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -55,7 +55,7 @@ def test_frame_end_to_end():
     model = WeathervaneDmx()
     model.run(setup(4, 176, 0, 1 << 6) + START + blocks(positions, 576))
     assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
-    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 2, 0, 0, 0, 0])
+    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 0x0E, 0, 0, 0, 0])
 
 
 def test_unaligned_after_reset_drops_data():
@@ -95,8 +95,8 @@ def test_setup_latched_at_first_byte():
     model = WeathervaneDmx()
     model.run(words)
     assert [record.descriptor.rows for record in model.frames] == [4, 3]
-    assert model.frames[0].status[:4] == [0, 0, 0, 2]
-    assert model.frames[1].status[3] == 2
+    assert model.frames[0].status[:4] == [0, 0, 0, 0x0E]
+    assert model.frames[1].status[3] == 0x06
     assert [record.descriptor.k for record in model.frames] == [176, 224]
     assert units_of(model)[4:7] == [(kind, 6, data) for kind, data in UNITS]
 
@@ -125,7 +125,7 @@ def test_frame_start_abandons_partial_frame():
     model = WeathervaneDmx()
     model.run(setup(4, 176, 0, 1 << 6) + START + framed[:576] + START + framed)
     assert len(model.frames) == 1 and model.abandoned == 1
-    assert model.frames[0].status[:4] == [0, 0, 0, 2]
+    assert model.frames[0].status[:4] == [0, 0, 0, 0x0E]
     assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
 
 
@@ -179,7 +179,7 @@ def test_over_capacity_row_counted_failed():
         positions[column * 4 + 2] ^= 0x11
     model = WeathervaneDmx()
     model.run(setup(4, 224, 0, 1 << 6) + START + blocks(positions, 576))
-    assert model.frames[0].status[:4] == [1, 0, 0, 2]
+    assert model.frames[0].status[:4] == [1, 0, 0, 0x06]
 
 
 def test_expect_words():
@@ -278,12 +278,85 @@ def test_invalid_header_reports_mark():
     positions = [matrix[p % 4][p // 4] for p in range(N * 4)]
     model = WeathervaneDmx()
     model.run(SETUP + START + FIRST + SETUP + blocks(positions, 576))
-    assert model.frames[1].status[:4] == [0, 0, 0, 3]
+    assert model.frames[1].status[:4] == [0, 0, 0, 0x0F]
     assert units_of(model)[-1][0] == STATUS
 
 
 def test_no_selected_service_reports_mark():
     model = WeathervaneDmx()
     model.run(SETUP + START + FIRST + setup(4, 176, 0, 0) + SECOND)
-    assert units_of(model)[-1] == (STATUS, 0, [0, 0, 0, 2, 0, 0, 0, 0])
+    assert units_of(model)[-1] == (STATUS, 0, [0, 0, 0, 0x0E, 0, 0, 0, 0])
     assert [unit.type for unit in model.frames[1].units] == []
+
+
+# ---------------------------------------------------------------------------
+# k code
+# ---------------------------------------------------------------------------
+
+CODES = {240: 0, 224: 1, 192: 2, 176: 3}
+
+
+def k_codes(model):
+    return [(record.status[3] >> 2) & 0x3 for record in model.frames]
+
+
+def invalid_header_positions(rows, k):
+    rng = random.Random(5)
+    content = FrameContent([SubFrame(6, [Unit(VIDEO, list(range(20)))])], bad_crc=True)
+    payload = build_payload(content, rows * k, rng)
+    matrix = [encode([payload[c * rows + r] for c in range(k)], k) for r in range(rows)]
+    return [matrix[p % rows][p // rows] for p in range(N * rows)]
+
+
+def test_every_k_code():
+    for k, code in CODES.items():
+        model = WeathervaneDmx()
+        model.run(setup(4, k, 0, 1 << 6) + START + blocks(frame_positions(4, k, UNITS, 6), 576))
+        assert model.frames[0].status[3] == (code << 2) | 0x2
+        assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
+
+
+def test_reset_descriptor_reports_k_240():
+    model = WeathervaneDmx()
+    model.run(START + blocks(frame_positions(72, 240, UNITS, 6), 576))
+    assert k_codes(model) == [0]
+
+
+def test_invalid_header_reports_k():
+    for k, code in CODES.items():
+        model = WeathervaneDmx()
+        model.run(setup(5, k, 0, 1 << 6) + START + blocks(invalid_header_positions(5, k), 576))
+        assert not model.frames[0].header_valid
+        assert model.frames[0].status[:4] == [0, 0, 0, (code << 2) | 0x3]
+        assert [unit.type for unit in model.outputs] == [STATUS]
+
+
+def test_setup_in_fill_keeps_frame_k():
+    first = blocks(frame_positions(4, 176, UNITS, 6, seed=1), 576)
+    second = blocks(frame_positions(4, 224, UNITS, 6, seed=2), 576)
+    model = WeathervaneDmx()
+    model.run(SETUP + START + first[:576] + setup(4, 224, 0, 1 << 6) + first[576:] + second)
+    assert [record.descriptor.k for record in model.frames] == [176, 224]
+    assert k_codes(model) == [3, 1]
+
+
+def test_setup_in_parse_keeps_frame_k():
+    # A setup sent right after a frame's last block is taken while that frame
+    # is parsed, and one inside the next frame's fill while the parse goes on
+    first = blocks(frame_positions(4, 192, UNITS, 6, seed=1), 576)
+    second = blocks(frame_positions(4, 240, UNITS, 6, seed=2), 576)
+    third = blocks(frame_positions(4, 176, UNITS, 6, seed=3), 576)
+    model = WeathervaneDmx()
+    model.run(setup(4, 192, 0, 1 << 6) + START + first + setup(4, 240, 0, 1 << 6)
+              + second[:576] + SETUP + second[576:] + third)
+    assert [record.descriptor.k for record in model.frames] == [192, 240, 176]
+    assert k_codes(model) == [2, 0, 3]
+    assert marks(model) == [True, True, True]
+
+
+def test_abandoned_frame_k_not_reported():
+    abandoned = blocks(frame_positions(4, 224, UNITS, 6, seed=1), 576)
+    model = WeathervaneDmx()
+    model.run(setup(4, 224, 0, 1 << 6) + START + abandoned[:576] + SETUP + START + FIRST)
+    assert model.abandoned == 1
+    assert k_codes(model) == [3]
diff --git a/model/weathervane_dmx.py b/model/weathervane_dmx.py
index fe3c3d8..e302586 100644
--- a/model/weathervane_dmx.py
+++ b/model/weathervane_dmx.py
@@ -50,6 +50,11 @@ class Descriptor:
 RESET_DESCRIPTOR = Descriptor()
 
 
+def k_code(k):
+    """Two-bit code of k, as the configuration unit holds it."""
+    return CODE_SIZES.index(k)
+
+
 @dataclass
 class OutputUnit:
     type: int
@@ -217,7 +222,8 @@ class WeathervaneDmx:
             record.units.append(unit)
             self.outputs.append(unit)
 
-        flags = (0 if parsed.header_valid else 1) | (int(new_setup) << 1) | (min(parsed.invalid_subframes, 15) << 4)
+        flags = ((0 if parsed.header_valid else 1) | (int(new_setup) << 1) | (k_code(k) << 2)
+                 | (min(parsed.invalid_subframes, 15) << 4))
         record.status = [record.rows_failed, record.rows_corrected, len(erased), flags, 0, 0, 0, 0]
         self.outputs.append(OutputUnit(STATUS, 0, list(record.status), STATUS_TIMING_BYTES))
         self.frames.append(record)
