diff --git a/model/tests/test_block.py b/model/tests/test_block.py
index 3d36e9d..74c0d3b 100644
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -55,7 +55,7 @@ def test_frame_end_to_end():
     model = WeathervaneDmx()
     model.run(setup(4, 176, 0, 1 << 6) + START + blocks(positions, 576))
     assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
-    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 0, 0, 0, 0, 0])
+    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 2, 0, 0, 0, 0])
 
 
 def test_unaligned_after_reset_drops_data():
@@ -95,7 +95,8 @@ def test_setup_latched_at_first_byte():
     model = WeathervaneDmx()
     model.run(words)
     assert [record.descriptor.rows for record in model.frames] == [4, 3]
-    assert model.frames[0].status[:4] == [0, 0, 0, 0]
+    assert model.frames[0].status[:4] == [0, 0, 0, 2]
+    assert model.frames[1].status[3] == 2
     assert [record.descriptor.k for record in model.frames] == [176, 224]
     assert units_of(model)[4:7] == [(kind, 6, data) for kind, data in UNITS]
 
@@ -124,7 +125,7 @@ def test_frame_start_abandons_partial_frame():
     model = WeathervaneDmx()
     model.run(setup(4, 176, 0, 1 << 6) + START + framed[:576] + START + framed)
     assert len(model.frames) == 1 and model.abandoned == 1
-    assert model.frames[0].status[:4] == [0, 0, 0, 0]
+    assert model.frames[0].status[:4] == [0, 0, 0, 2]
     assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
 
 
@@ -178,7 +179,7 @@ def test_over_capacity_row_counted_failed():
         positions[column * 4 + 2] ^= 0x11
     model = WeathervaneDmx()
     model.run(setup(4, 224, 0, 1 << 6) + START + blocks(positions, 576))
-    assert model.frames[0].status[:4] == [1, 0, 0, 0]
+    assert model.frames[0].status[:4] == [1, 0, 0, 2]
 
 
 def test_expect_words():
@@ -195,3 +196,94 @@ def test_decode_setup_selection_bits():
     descriptor = decode_setup([0x01, 72, 176, 1, 0x01, 0, 0, 0, 0, 0, 0, 0x80])
     assert descriptor.services == (1 << 0) | (1 << 63)
     assert descriptor.block_size == 864 and descriptor.blocks == 20
+
+
+# ---------------------------------------------------------------------------
+# New setup mark
+# ---------------------------------------------------------------------------
+
+def marks(model):
+    return [record.status[3] & 0x2 == 0x2 for record in model.frames]
+
+
+FIRST = blocks(frame_positions(4, 176, UNITS, 6, seed=1), 576)
+SECOND = blocks(frame_positions(4, 176, UNITS, 6, seed=2), 576)
+THIRD = blocks(frame_positions(4, 176, UNITS, 6, seed=3), 576)
+SETUP = setup(4, 176, 0, 1 << 6)
+
+
+def test_reset_counts_as_setup():
+    positions = frame_positions(72, 240, UNITS, 6)
+    model = WeathervaneDmx()
+    model.run(START + blocks(positions, 576) + START + blocks(positions, 576))
+    assert marks(model) == [True, False]
+    model.reset()
+    model.run(START + blocks(positions, 576))
+    assert marks(model) == [True]
+
+
+def test_setup_in_fill_marks_next_frame():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + SECOND[:576] + SETUP + SECOND[576:] + THIRD)
+    assert marks(model) == [True, False, True]
+
+
+def test_setup_with_unchanged_fields_marks():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + SETUP + SECOND + THIRD)
+    assert [record.descriptor for record in model.frames[1:]] == [model.frames[0].descriptor] * 2
+    assert marks(model) == [True, True, False]
+
+
+def test_two_setups_mark_one_frame():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + setup(3, 224, 1, 1 << 6) + SETUP + SECOND + THIRD)
+    assert [record.descriptor.rows for record in model.frames] == [4, 4, 4]
+    assert marks(model) == [True, True, False]
+
+
+def test_abandoned_frame_returns_mark():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST[:576] + START + SECOND + THIRD)
+    assert model.abandoned == 1
+    assert marks(model) == [True, False]
+
+
+def test_abandon_after_newer_setup_marks_once():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST[:576] + SETUP + START + SECOND + THIRD)
+    assert model.abandoned == 1
+    assert marks(model) == [True, False]
+
+
+def test_abandoned_frame_without_mark_returns_none():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + SECOND[:576] + START + THIRD)
+    assert model.abandoned == 1
+    assert marks(model) == [True, False]
+
+
+def test_frame_start_between_complete_frames_returns_none():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + START + SECOND + START + THIRD)
+    assert model.abandoned == 0
+    assert marks(model) == [True, False, False]
+
+
+def test_invalid_header_reports_mark():
+    rng = random.Random(4)
+    content = FrameContent([SubFrame(6, [Unit(VIDEO, list(range(20)))])], bad_crc=True)
+    payload = build_payload(content, 4 * 176, rng)
+    matrix = [encode([payload[c * 4 + r] for c in range(176)], 176) for r in range(4)]
+    positions = [matrix[p % 4][p // 4] for p in range(N * 4)]
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + SETUP + blocks(positions, 576))
+    assert model.frames[1].status[:4] == [0, 0, 0, 3]
+    assert units_of(model)[-1][0] == STATUS
+
+
+def test_no_selected_service_reports_mark():
+    model = WeathervaneDmx()
+    model.run(SETUP + START + FIRST + setup(4, 176, 0, 0) + SECOND)
+    assert units_of(model)[-1] == (STATUS, 0, [0, 0, 0, 2, 0, 0, 0, 0])
+    assert [unit.type for unit in model.frames[1].units] == []
diff --git a/model/weathervane_dmx.py b/model/weathervane_dmx.py
index 8f27a8a..fe3c3d8 100644
--- a/model/weathervane_dmx.py
+++ b/model/weathervane_dmx.py
@@ -64,6 +64,7 @@ class FrameRecord:
     erased_columns: list
     outcomes: list = field(default_factory=list)
     header_valid: bool = True
+    new_setup: bool = False
     invalid_subframes: int = 0
     units: list = field(default_factory=list)
     status: list = field(default_factory=list)
@@ -97,6 +98,8 @@ class WeathervaneDmx:
 
     def reset(self):
         self.pending = RESET_DESCRIPTOR
+        # Reset counts as a setup
+        self.pending_new = True
         self.aligned = False
         self.packet = []
         self.frame = None
@@ -131,9 +134,12 @@ class WeathervaneDmx:
         descriptor = decode_setup(packet)
         if descriptor is not None:
             self.pending = descriptor
+            self.pending_new = True
         elif len(packet) == FRAME_START_LENGTH and packet[0] == CMD_FRAME_START:
+            # An abandoned frame is never parsed, so its mark returns
             if self.frame is not None:
                 self.abandoned += 1
+                self.pending_new = self.pending_new or self.frame["new"]
             self.frame = None
             self.aligned = True
 
@@ -150,7 +156,9 @@ class WeathervaneDmx:
                 "erased": set(),
                 "block": 0,
                 "index": 0,
+                "new": self.pending_new,
             }
+            self.pending_new = False
         frame = self.frame
         descriptor = frame["descriptor"]
         size = descriptor.block_size
@@ -172,7 +180,7 @@ class WeathervaneDmx:
         frame["index"] = 0
         if frame["block"] == descriptor.blocks:
             self.frame = None
-            self._process(descriptor, frame["buffer"], frame["erased"])
+            self._process(descriptor, frame["buffer"], frame["erased"], frame["new"])
 
     def _store(self, frame, position, data, erasure):
         descriptor = frame["descriptor"]
@@ -187,11 +195,12 @@ class WeathervaneDmx:
     # Decode and parse
     # -----------------------------------------------------------------------
 
-    def _process(self, descriptor, buffer, erased):
+    def _process(self, descriptor, buffer, erased, new_setup=False):
         rows = descriptor.rows
         k = descriptor.k
         matrix = [[buffer[c * rows + r] for c in range(N)] for r in range(rows)]
         record = FrameRecord(descriptor, sorted(erased))
+        record.new_setup = new_setup
 
         if k < N:
             for r in range(rows):
@@ -208,7 +217,7 @@ class WeathervaneDmx:
             record.units.append(unit)
             self.outputs.append(unit)
 
-        flags = (0 if parsed.header_valid else 1) | (min(parsed.invalid_subframes, 15) << 4)
+        flags = (0 if parsed.header_valid else 1) | (int(new_setup) << 1) | (min(parsed.invalid_subframes, 15) << 4)
         record.status = [record.rows_failed, record.rows_corrected, len(erased), flags, 0, 0, 0, 0]
         self.outputs.append(OutputUnit(STATUS, 0, list(record.status), STATUS_TIMING_BYTES))
         self.frames.append(record)
@@ -240,11 +249,11 @@ def main(argv):
     units = model.run(read_input(argv[1]))
     write_expect(argv[2], units, "model/weathervane_dmx.py")
     for number, record in enumerate(model.frames):
-        print("frame %d: rows %d k %d failed %d corrected %d erased %d header %s invalid sub-frames %d units %d"
+        print("frame %d: rows %d k %d failed %d corrected %d erased %d header %s invalid sub-frames %d units %d new setup %d"
               % (number, record.descriptor.rows, record.descriptor.k, record.rows_failed,
                  record.rows_corrected, len(record.erased_columns),
                  "valid" if record.header_valid else "invalid",
-                 record.invalid_subframes, len(record.units)))
+                 record.invalid_subframes, len(record.units), int(record.new_setup)))
     return 0
 
 
