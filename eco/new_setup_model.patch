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
 
 
