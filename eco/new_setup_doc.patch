diff --git a/doc/interface.rst b/doc/interface.rst
index c56129a..73e98c0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -299,7 +299,8 @@ The frame setup packet has the fields below.
    4..11  service selection; byte 4 + n, bit m selects service 8 n + m
    ====== ========================================================
 
-The fields form the pending descriptor. The writer latches the pending
+The fields form the pending descriptor, and the packet marks it as a new
+setup (section 8.4). The writer latches the pending
 descriptor into the frame's own descriptor when the first data byte of a
 frame arrives, so a packet never changes a frame that has begun. The lanes
 use that frame's rows and k, and the parser its rows, k and selection.
@@ -481,14 +482,31 @@ and 8 bytes through F2, also when the frame header was invalid.
    0      rows failed (left as received)
    1      rows corrected
    2      erased columns f, 0 to 240
-   3      bit 0: frame header invalid; bits 7:4: invalid sub-frame headers,
-          saturating at 15; bits 3:1 are 0
+   3      bit 0: frame header invalid; bit 1: new setup; bits 7:4: invalid
+          sub-frame headers, saturating at 15; bits 3:2 are 0
    4, 5   decode cycles (byte 4 most significant): ``clk_core`` cycles from the end of the frame's
           fill to the end of its decode, saturating at 65,535
    6, 7   (byte 6 most significant) longest interval in ``clk_core`` cycles between two consecutive
           row completions of one lane in the frame, saturating at 65,535
    ====== ===================================================================
 
+The new setup bit is 1 in the status unit of the first frame parsed under a
+descriptor that no earlier status unit has reported. It is kept as a mark on
+the pending descriptor, which is set by reset (the reset descriptor counts
+as a setup) and by every accepted frame setup packet, also when the packet's
+fields equal the present ones. The writer takes the mark together with the
+descriptor at a frame's first data byte, and the mark travels with that
+frame through Decode to Parse. A setup that arrives after a frame's first
+data byte therefore marks the next frame.
+
+A frame start packet that abandons a begun frame returns that frame's mark
+to the pending descriptor, since the frame is never parsed. The pending
+descriptor stays marked if a newer setup has marked it already, and one
+status unit reports both. A frame start packet between two complete frames
+abandons nothing and returns no mark. The writer's copy of the mark is
+cleared when the parser takes it at the start of Parse. The bit is reported
+in the same way when the frame header is invalid or no service is selected.
+
 9. Frame phases and contention
 ==============================
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 903a51e..fb88ee7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -461,6 +461,33 @@ the frame's first data byte. The lanes use that copy during Decode, and the
 parser latches it at the start of Parse together with the frame's counts.
 A configuration change therefore never reaches a frame that has begun.
 
+The new setup mark of the interface datasheet, section 8.4, follows the same
+path in the three registers below.
+
+.. table:: New setup registers
+
+   ============== ================= ========================================== ======================================
+   Register       Unit              Set                                        Cleared
+   ============== ================= ========================================== ======================================
+   ``next_new``   ``config_regs``   by reset, by a committed frame setup       when the writer takes it at a frame's
+                                    packet, and by ``new_returned``            first data byte (``new_taken``)
+   ``frame_new``  ``deinterleaver`` loaded from ``next_new`` at the frame's    by reset, a frame-start packet and
+                                    first data byte                            ``decode_done``
+   ``status_new`` ``parser``        loaded from ``frame_new`` at the parser's  by reset
+                                    start, and sent as bit 1 of status byte 3
+   ============== ================= ========================================== ======================================
+
+``new_returned`` is the ``frame_start`` pulse while ``frame_new`` is 1.
+``frame_new`` is loaded only at a first data byte and is cleared with
+``frame_begun``, so it is 1 only in a begun frame. The writer takes no byte
+from the end of a frame's fill to ``decode_done``, so no frame-start packet
+can act between them, and in the cycle of ``decode_done`` the parser takes
+``frame_new`` while the writer clears it. A frame-start packet after a
+complete frame therefore finds the copy clear and returns no mark. Set
+takes priority over clear in ``next_new``. A commit and a first data byte
+never fall in one cycle, because the writer takes a configuration byte and
+a data byte at least one ``clk_div2`` cycle apart.
+
 5.3 Frame phases and the fence
 ------------------------------
 
@@ -744,7 +771,7 @@ The parser reads one payload byte per read in column order, and skips
 unselected sub-frames and padding without reading, at one position per
 cycle or faster. It writes each unit as a header word followed by its data
 words into the FIFO of its type, and the status unit into F2 at the end of
-the parse. A FIFO takes a word in any cycle where the parser's valid and its
+the parse, with ``status_new`` of section 5.2 in bit 1 of its byte 3. A FIFO takes a word in any cycle where the parser's valid and its
 ready are both 1.
 
 Each ``unit_fifo`` is a circular buffer on one ``bank_sram``, which serves
