diff --git a/doc/interface.rst b/doc/interface.rst
index 73e98c0..bb269d8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -482,14 +482,33 @@ and 8 bytes through F2, also when the frame header was invalid.
    0      rows failed (left as received)
    1      rows corrected
    2      erased columns f, 0 to 240
-   3      bit 0: frame header invalid; bit 1: new setup; bits 7:4: invalid
-          sub-frame headers, saturating at 15; bits 3:2 are 0
+   3      bit 0: frame header invalid; bit 1: new setup; bits 3:2: k code
+          of the frame; bits 7:4: invalid sub-frame headers, saturating at
+          15
    4, 5   decode cycles (byte 4 most significant): ``clk_core`` cycles from the end of the frame's
           fill to the end of its decode, saturating at 65,535
    6, 7   (byte 6 most significant) longest interval in ``clk_core`` cycles between two consecutive
           row completions of one lane in the frame, saturating at 65,535
    ====== ===================================================================
 
+The k code is that of the frame's own descriptor, which the writer latched
+at the frame's first data byte (section 5.2), so the rows failed and
+corrected can be read against t = (240 - k) / 2 without following the
+setups. A setup that arrives during the frame's fill or parse does not
+change it, and a frame whose header is invalid reports it too. The codes
+are given below.
+
+.. table:: k code
+
+   ==== ===
+   Code k
+   ==== ===
+   0    240
+   1    224
+   2    192
+   3    176
+   ==== ===
+
 The new setup bit is 1 in the status unit of the first frame parsed under a
 descriptor that no earlier status unit has reported. It is kept as a mark on
 the pending descriptor, which is set by reset (the reset descriptor counts
diff --git a/doc/specification.rst b/doc/specification.rst
index fb88ee7..bfe54c0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -451,10 +451,10 @@ lost or taken twice, and the full rate is one byte per ``clk_div2`` cycle.
 
 Bytes with ``ldpc_ptype`` = 1 go to ``config_regs``, with a pulse on each
 byte and a mark on the last one. It decodes the packets of the interface
-datasheet, section 5, into the pending descriptor (rows, k code, LDPC rate
-and the 64 service selection bits) and pulses ``frame_start`` when a valid
-frame-start packet ends. After reset the pending descriptor is 72 rows,
-k = 240, rate code 0 and no service.
+datasheet, section 5, into the pending descriptor (rows, k code as in the
+datasheet's section 8.4, LDPC rate and the 64 service selection bits) and
+pulses ``frame_start`` when a valid frame-start packet ends. After reset
+the pending descriptor is 72 rows, k = 240, rate code 0 and no service.
 
 The writer copies the pending descriptor into the frame's own descriptor at
 the frame's first data byte. The lanes use that copy during Decode, and the
@@ -488,6 +488,12 @@ takes priority over clear in ``next_new``. A commit and a first data byte
 never fall in one cycle, because the writer takes a configuration byte and
 a data byte at least one ``clk_div2`` cycle apart.
 
+The status unit reports the k code from the parser's own copy of the
+descriptor, ``frame_kcode`` in ``parser``, which is loaded at the parser's
+start and holds until the next start. ``next_kcode`` and the writer's
+``frame_kcode`` cannot stand in for it, because a setup or the next frame's
+first data byte can change them while the frame is parsed.
+
 5.3 Frame phases and the fence
 ------------------------------
 
@@ -771,8 +777,9 @@ The parser reads one payload byte per read in column order, and skips
 unselected sub-frames and padding without reading, at one position per
 cycle or faster. It writes each unit as a header word followed by its data
 words into the FIFO of its type, and the status unit into F2 at the end of
-the parse, with ``status_new`` of section 5.2 in bit 1 of its byte 3. A FIFO takes a word in any cycle where the parser's valid and its
-ready are both 1.
+the parse, with ``status_new`` of section 5.2 in bit 1 of its byte 3 and
+the parser's ``frame_kcode`` in bits 3:2. A FIFO takes a word in any cycle
+where the parser's valid and its ready are both 1.
 
 Each ``unit_fifo`` is a circular buffer on one ``bank_sram``, which serves
 one access per cycle shared between the parser's writes and the read
