..
   ==========================================================================
   interface.rst : ports, formats and behaviour of Weathervane-DMX
   ==========================================================================

===================================
Weathervane-DMX interface datasheet
===================================

1. Overview
===========

Weathervane-DMX receives the byte stream of the LDPC decoder, rebuilds each
RS frame in nine frame banks, corrects every row with an RS(240,k)
errors-and-erasures decoder, and parses the corrected multiplex frame into
video, audio and data units for the selected services. The units leave on the
transport port, one byte per ``tp_clk`` cycle. Configuration arrives in-band
on the LDPC port.

The block has two speed grades, with ``clk_core`` at 108 MHz or at
120 MHz. They differ only in their clock frequencies (section 3.1), and
every other definition here holds in both. Everything that can be seen at
the ports is defined here, fully enough to build a reference model and a
self-checking testbench.

2. Ports
========

The ports are listed below by interface. Directions are seen from the block.

.. table:: Ports

   ================== ===== ===== ============ ===============================================
   Port               Dir   Width Clock        Function
   ================== ===== ===== ============ ===============================================
   ``clk_core``       in    1     --           core clock, 108 or 120 MHz by speed grade
   ``rst_n``          in    1     --           reset, active low
   ``scan_clk``       in    1     --           scan shift clock, 25 MHz
   ``test_mode``      in    1     static       1 in scan shift; 0 in functional use
   ``scan_en``        in    1     static       1 in scan shift; 0 in functional use
   ``scan_in``        in    16    scan_clk     scan chain inputs (timed on clk_core in func)
   ``scan_out``       out   16    scan_clk     scan chain outputs (timed on clk_core in func)
   ``ldpc_clk``       out   1     --           forwarded clock of the LDPC port, 54 or 60 MHz
   ``ldpc_data``      in    8     ldpc_clk     byte
   ``ldpc_valid``     in    1     ldpc_clk     byte present
   ``ldpc_erasure``   in    1     ldpc_clk     the byte's LDPC block failed
   ``ldpc_block_end`` in    1     ldpc_clk     last byte of an LDPC block or packet
   ``ldpc_ptype``     in    1     ldpc_clk     1 on configuration packet bytes
   ``ldpc_ready``     out   1     ldpc_clk     block accepts a byte
   ``tp_clk``         out   1     --           forwarded clock of the transport port, 27 or
                                                 30 MHz
   ``tp_data``        out   8     tp_clk       unit byte
   ``tp_valid``       out   1     tp_clk       byte present
   ``tp_start``       out   1     tp_clk       first byte of a unit
   ``tp_type``        out   2     tp_clk       unit type: 0 video, 1 audio, 2 data, 3 status
   ``tp_service``     out   6     tp_clk       service number of the unit
   ``tp_ready``       in    1     tp_clk       host accepts a byte
   ================== ===== ===== ============ ===============================================

3. Clocks and reset
===================

3.1 Clocks
----------

``clk_core`` runs the frame banks, the RS lanes, the parser and the unit
FIFOs. Two clocks are made from it on the block by clock gates.
``clk_div2``, at half the ``clk_core`` frequency, runs the LDPC port and
leaves as ``ldpc_clk``. ``clk_div4``, at a quarter, runs the transport port
and leaves as ``tp_clk``. Each passes one ``clk_core`` pulse in two or in
four, so every rising edge of ``clk_div4`` is also a rising edge of
``clk_div2``, and every rising edge of ``clk_div2`` is a rising edge of
``clk_core``. The frequencies of each speed grade are given below.

.. table:: Clock frequencies

   ============ ============= =============
   Clock        108 MHz grade 120 MHz grade
   ============ ============= =============
   ``clk_core`` 108 MHz       120 MHz
   ``ldpc_clk`` 54 MHz        60 MHz
   ``tp_clk``   27 MHz        30 MHz
   ``scan_clk`` 25 MHz        25 MHz
   ============ ============= =============

The waveforms of the forwarded clocks at their pins are given below, for
``clk_core`` at a 50% duty cycle.

.. table:: Forwarded clock waveforms

   ============ ======= =========== ====================================== ==================================
   Clock        Grade   Period (ns) High time                              Low time
   ============ ======= =========== ====================================== ==================================
   ``ldpc_clk`` 108 MHz 18.518      one ``clk_core`` high phase, 4.63 ns   the rest of the period, 13.89 ns
   ``ldpc_clk`` 120 MHz 16.667      one ``clk_core`` high phase, 4.17 ns   the rest of the period, 12.50 ns
   ``tp_clk``   108 MHz 37.036      one ``clk_core`` high phase, 4.63 ns   the rest of the period, 32.41 ns
   ``tp_clk``   120 MHz 33.333      one ``clk_core`` high phase, 4.17 ns   the rest of the period, 29.17 ns
   ============ ======= =========== ====================================== ==================================

The high time at the pin also carries the duty distortion of the clock
tree, which the block's clock report gives for the layout. The LDPC decoder
and the host must use the rising edge of these clocks only. A falling edge
carries no timing, and the port budgets of section 3.3 count from the
rising edge at the pin.

A two-bit phase count, advanced on every ``clk_core`` edge, selects the
edges that each gate passes, as the table below shows.

.. table:: Phases

   ===== ======================================
   Phase Next ``clk_core`` edge raises
   ===== ======================================
   0     ``clk_div2`` and ``clk_div4``
   1     neither
   2     ``clk_div2``
   3     neither
   ===== ======================================

A ``clk_core`` register whose output is captured by a divided-clock register
changes only on a ``clk_core`` edge that does not raise that divided clock.
The RTL holds the qualifiers ``div2_edge`` (phase 0 or 2) and ``div4_edge``
(phase 0), and an assertion in each crossing unit checks the rule. Paths
from divided-clock registers to ``clk_core`` registers need no such rule.

3.2 Reset
---------

``rst_n`` passes through a two-stage ``clk_core`` synchronizer with no
asynchronous clear, so both its edges take effect on a ``clk_core`` edge.
The synchronized reset clears every register of all three domains at once.
``clk_core`` must run while ``rst_n`` is low. The synchronized reset holds
the phase count at 0 and closes both divided-clock gates. A pulse that
began on the edge where the synchronized reset falls is completed, so
``ldpc_clk`` and ``tp_clk`` stop low on a ``clk_core`` edge without a short
pulse. They never rise in reset, and restart together at phase 0.

At power-on the synchronizer is unknown until two ``clk_core`` edges have
sampled ``rst_n`` low, so ``ldpc_clk`` and ``tp_clk`` can pulse on the first
two edges after ``clk_core`` starts, while the port outputs still hold
their power-up values. The neighbouring blocks must stay in reset until
3 ``clk_core`` edges after ``clk_core`` starts with ``rst_n`` low.

The block has one reset. A reset of one clock domain alone cannot occur.

.. table:: Reset timing

   ======================================================== ============================
   Item                                                     Value
   ======================================================== ============================
   minimum ``rst_n`` low time                               8 ``clk_core`` cycles
   ``rst_n`` fall to registers cleared                      at most 3 ``clk_core`` edges
   ``rst_n`` fall to forwarded clocks stopped low           at most 4 ``clk_core`` edges
   first edge sampling ``rst_n`` high to ``ldpc_clk`` and   3 ``clk_core`` edges
   ``tp_clk`` rise
   ======================================================== ============================

The minimum is 8 cycles, of which 6 are needed: one edge that an
asynchronous fall of ``rst_n`` can lose in the first synchronizer stage,
one edge for the pulse begun as the synchronized reset falls, and one
``clk_div4`` period (four edges) with both forwarded clocks held low. Two
cycles are margin.

Every high pulse of ``ldpc_clk`` and ``tp_clk`` is one ``clk_core`` high
phase, also around a reset. A reset can only lengthen a low time.

While the block is in reset, ``ldpc_ready``, ``tp_valid`` and ``tp_start``
are low and every
other output of the two data ports is 0. A transfer offered while
``ldpc_ready`` is low is not taken. On the first ``ldpc_clk`` edge after
reset ``ldpc_ready`` may still be low. Once it is high, the first byte
offered is accepted.

After reset the writer is unaligned: it drops data bytes until a frame-start
packet (section 5.3) ends. Configuration packets are taken in every state of
the writer but one: while the writer is held during Decode (section 9.1) it
takes no byte at all, so a packet waits behind the frame being decoded.
The configuration after reset is 72 rows, k = 240, LDPC rate 1/2 and no
service selected.

In scan shift (``test_mode`` = 1) the reset is held inactive, and every
register shifts on ``scan_clk``.

3.3 Port timing
---------------

The data ports are timed against the forwarded clock of their port, from
its rising edge at the pin. The budgets are the LDPC decoder's and the
host's own timing at the pins, so they are the same in both speed grades
and do not shrink with the clock. They are given below.

.. table:: Port budgets

   ====================================== ============ ========= ======== ========
   Ports                                  Clock        Direction Min (ns) Max (ns)
   ====================================== ============ ========= ======== ========
   ``ldpc_data``, ``ldpc_valid``,         ``ldpc_clk`` input     1.0      8.5
   ``ldpc_erasure``, ``ldpc_block_end``,
   ``ldpc_ptype``
   ``ldpc_ready``                         ``ldpc_clk`` output    0        8.5
   ``tp_data``, ``tp_valid``,             ``tp_clk``   output    0        15
   ``tp_start``, ``tp_type``,
   ``tp_service``
   ``tp_ready``                           ``tp_clk``   input     0        15
   ====================================== ============ ========= ======== ========

``scan_in``, ``scan_out`` and ``scan_en`` are timed against ``clk_core`` in
functional mode, with 30% of its period, which is 2.778 ns at 108 MHz and
2.500 ns at 120 MHz. In scan shift every port is held to 30% of the 40 ns
period of ``scan_clk``.

4. LDPC port
============

4.1 Transfers
-------------

A byte is transferred on a rising edge of ``ldpc_clk`` at which
``ldpc_valid`` and ``ldpc_ready`` are both 1. ``ldpc_ready`` is a register
output and does not depend on ``ldpc_valid`` in the same cycle. The source
may hold ``ldpc_valid`` low for any number of cycles. The block takes one
byte per ``ldpc_clk`` cycle when nothing downstream waits, except that
``ldpc_ready`` can fall for one cycle within the two bytes after a frame
start packet.

Each transferred byte carries ``ldpc_ptype``, ``ldpc_erasure`` and
``ldpc_block_end``. A data byte has ``ldpc_ptype`` = 0. A configuration
packet is a run of bytes with ``ldpc_ptype`` = 1 whose last byte has
``ldpc_block_end`` = 1. ``ldpc_erasure`` is ignored on configuration bytes.
Data and configuration bytes may interleave only at block and packet
boundaries.

4.2 Frame position
------------------

The frame position is counted in LDPC blocks. The block size B follows the
LDPC rate of the frame's descriptor: 576 bytes at rate 1/2 (rate code 0) and
864 bytes at rate 3/4 (rate code 1). A frame of R rows holds 240 R bytes and
spans ceil(240 R / B) blocks. The byte at index i of block b has frame
position p = b B + i.

* A block ends on the byte with ``ldpc_block_end`` = 1.
* A short block (``ldpc_block_end`` on index i < B - 1) is padded with
  erased bytes of value 0 up to index B - 1.
* Bytes of a long block past index B - 1 are dropped, up to and including
  its ``ldpc_block_end`` byte.
* Positions at or past 240 R are dropped. Such positions occur only in the
  last block of a frame.
* The frame is complete at the end of its last block.

Position p lies at row r = p mod R and column c = floor(p / R), so the frame
is filled column by column. A byte received with ``ldpc_erasure`` = 1, and
every padding byte, marks its whole column as erased. A dropped byte marks
nothing, whatever its erasure flag.

4.3 Frame buffer map
--------------------

A frame byte at row r and column c lies in word (r, j) with j = floor(c / 4),
in byte lane c mod 4 (lane 0 is bits 7:0). The word's bank and address are
given below.

::

    bank    = (r + j) mod 9
    address = 7 r + floor(j / 9)

5. Configuration packets
========================

5.1 Commands
------------

The first byte of a configuration packet is its command. A packet whose
command is unknown, whose length differs from the table below, or whose
fields are out of range is ignored as a whole.

.. table:: Configuration commands

   ======= =========== ====== ===========================================
   Command Name        Length Effect
   ======= =========== ====== ===========================================
   0x01    frame setup 12     sets the descriptor for later frames
   0x02    frame start 1      aligns the writer to the start of a frame
   ======= =========== ====== ===========================================

5.2 Frame setup
---------------

The frame setup packet has the fields below.

.. table:: Frame setup packet

   ====== ========================================================
   Byte   Field
   ====== ========================================================
   0      0x01
   1      rows R, 1 to 72
   2      k: 240, 224, 192 or 176
   3      LDPC rate code: 0 (1/2, 576-byte blocks) or 1 (3/4, 864)
   4..11  service selection; byte 4 + n, bit m selects service 8 n + m
   ====== ========================================================

The fields form the pending descriptor, and the packet marks it as a new
setup (section 8.4). The writer latches the pending
descriptor into the frame's own descriptor when the first data byte of a
frame arrives, so a packet never changes a frame that has begun. The lanes
use that frame's rows and k, and the parser its rows, k and selection.

5.3 Frame start
---------------

A frame start packet abandons any partly received frame and makes the next
data byte the first byte of block 0 of a new frame. A frame whose last block
has arrived is complete, so a frame start after it changes nothing and the
frame is decoded. The abandoned frame's
bytes are overwritten and its erasure flags are cleared.

6. RS frame and code
====================

6.1 Code
--------

Each row is one codeword of RS(240, k), shortened from RS(255, k), over
GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and primitive
element alpha = 0x02. The generator polynomial has the roots alpha^0 to
alpha^(n-k-1). Column c holds the coefficient of degree 239 - c, so columns
0 to k - 1 carry data and columns k to 239 carry parity. k = 240 means no
parity: the rows are not decoded.

6.2 Decoding
------------

Let f be the number of erased columns, n - k the parity count and
r_i the byte of degree i. Each row is decoded as below.

1. Syndromes S_j = sum of r_i alpha^(i j) over i = 0..239, for
   j = 0..n-k-1. If every S_j is 0 the row is correct and left as it is,
   and it counts as neither failed nor corrected, even with erased
   columns.
2. If f > n - k the row fails.
3. Erasure locator Gamma(x) = product over erased columns c of
   (1 + alpha^(239-c) x).
4. Berlekamp-Massey with erasures: Lambda = B = Gamma, L = f. For
   r = f .. n-k-1: Delta = sum over i of Lambda_i S_(r-i) (S_j = 0 for
   j < 0). If Delta = 0, B = x B. Otherwise, if 2 L <= r + f, then
   (Lambda, B, L) = (Lambda - Delta x B, Lambda / Delta, r + 1 + f - L),
   else Lambda = Lambda - Delta x B and B = x B. The hardware computes a
   scalar multiple of this Lambda without inversion, which has the same
   roots and error values.
5. Omega(x) = S(x) Lambda(x) mod x^(n-k).
6. For each column c, with X = alpha^(239-c): the column is a root if
   Lambda(X^-1) = 0, and its error value is
   e = Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd holds the odd terms
   of Lambda.
7. The row fails if 2 L - f > n - k, or if the number of roots among the
   240 columns differs from L.
8. Otherwise each data column c < k that is a root is written back as
   r ^ e. Parity columns are never written.

A failed row is left as received and counted. A row is counted as corrected
when it did not fail and L > 0. The row counts of a frame appear in its
status unit (section 8.4).

7. Multiplex frame
==================

7.1 Payload
-----------

The payload of a frame is its R k data bytes taken in column order: payload
byte q lies at row q mod R, column floor(q / R). Multi-byte fields are big
endian. The payload holds a frame header and then the sub-frames, in the
order of the index. Bytes after the last sub-frame are padding.

7.2 Frame header
----------------

The frame header has the fields below.

.. table:: Frame header

   =============== ============================================================
   Bytes           Field
   =============== ============================================================
   0               frame sequence number, not interpreted
   1               sub-frame count M in bits 3:0, 0 to 15; bits 7:4 are ignored
   2 + 3 m         index entry m: service number in bits 5:0; bits 7:6 are ignored
   3 + 3 m, +1     index entry m: sub-frame length in bytes (16 bits)
   2 + 3 M .. +3   CRC-32 of bytes 0 to 1 + 3 M
   =============== ============================================================

The frame header is valid when its CRC matches and
(6 + 3 M) + the sum of the sub-frame lengths <= R k. An invalid frame header
drops the whole frame: no unit leaves, and the status unit reports it.

7.3 Sub-frame
-------------

A sub-frame starts with its header, shown below, followed by the payloads of
its units in order. Bytes after the last unit up to the sub-frame's length
are padding.

.. table:: Sub-frame header

   ============== ==========================================================
   Bytes          Field
   ============== ==========================================================
   0              unit count U in bits 3:0, 0 to 15; bits 7:4 are ignored
   1 + 3 u        unit entry u: unit type in bits 1:0; bits 7:2 are ignored
   2 + 3 u, +1    unit entry u: unit length in bytes (16 bits)
   1 + 3 U .. +3  CRC-32 of bytes 0 to 3 U
   ============== ==========================================================

A sub-frame is selected when the selection bit of the service number in its
index entry is set. The parser reads only the headers and units of selected
sub-frames and skips the others. A selected sub-frame's header is valid when
its CRC matches and (5 + 3 U) + the sum of its unit lengths <= its length.
A selected sub-frame shorter than 5 + 3 U bytes, or than 5 bytes, is
invalid too, and nothing past its end is read. An invalid header skips the
sub-frame and is counted. In a valid sub-frame
each unit of type 0, 1 or 2 with a length above 0 is sent to the unit FIFO
of its type. Units of type 3 and units of length 0 are skipped.

7.4 CRC-32
----------

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
bits taken most significant first, no reflection and no final inversion.
The CRC of the ASCII string "123456789" is 0x0376E6E7. The four CRC bytes
follow the covered bytes, most significant first.

8. Transport port
=================

8.1 Transfers
-------------

A byte is transferred on a rising edge of ``tp_clk`` at which ``tp_valid``
and ``tp_ready`` are both 1. While ``tp_valid`` is 1 and ``tp_ready`` is 0,
every output holds its value. All outputs are registers. ``tp_valid`` may be
low between any two bytes, within a unit too.

Each unit leaves as a run of its bytes in order. ``tp_start`` is 1 on the
first byte only. ``tp_type`` and ``tp_service`` hold the unit's type and
service number on every byte. A status unit has service number 0.

8.2 Unit order
--------------

Units of one type leave in the order in which the parser found them. Units of
different types may interleave at unit boundaries only: once a unit starts,
the port sends only that unit's bytes until its last byte has left. When the
port is free it starts the next unit from the FIFOs whose next unit has its
first word stored, in round robin order of the types 0, 1 and 2, starting
after the type it served last. The port is free once the last byte of its
unit is in its two output registers, up to two bytes before that byte leaves.
A unit starts as soon as its header word is stored, so a unit longer than its
FIFO streams through it, and the port lowers ``tp_valid`` while the FIFO is
empty.

Status units travel in the data FIFO (F2), so their order among data units
is fixed, and free among the other types.

8.3 Unit FIFO words
-------------------

Each unit FIFO is a 512 x 32 memory, 2,048 bytes. Besides its 512 words, a
FIFO holds two words in registers, and the port takes a unit's header word out
of the FIFO when it starts the unit. A unit is stored as a header word and
then its bytes, four to a word, first byte in bits 7:0. The last word is
filled with zeros. The header word holds the unit length in bits 15:0, the
type in bits 17:16 and the service number in bits 23:18, with bits 31:24 at 0.

8.4 Status unit
---------------

At the end of every frame's parse the parser sends one status unit of type 3
and 8 bytes through F2, also when the frame header was invalid.

.. table:: Status unit

   ====== ===================================================================
   Byte   Field
   ====== ===================================================================
   0      rows failed (left as received)
   1      rows corrected
   2      erased columns f, 0 to 240
   3      bit 0: frame header invalid; bit 1: new setup; bits 3:2: k code
          of the frame; bits 7:4: invalid sub-frame headers, saturating at
          15
   4, 5   decode cycles (byte 4 most significant): ``clk_core`` cycles from the end of the frame's
          fill to the end of its decode, saturating at 65,535
   6, 7   (byte 6 most significant) longest interval in ``clk_core`` cycles between two consecutive
          row completions of one lane in the frame, saturating at 65,535, 0 when no lane finishes two rows
   ====== ===================================================================

The k code is that of the frame's own descriptor, which the writer latched
at the frame's first data byte (section 5.2), so the rows failed and
corrected can be read against t = (240 - k) / 2 without following the
setups. A setup that arrives during the frame's fill or parse does not
change it, and a frame whose header is invalid reports it too. The codes
are given below.

.. table:: k code

   ==== ===
   Code k
   ==== ===
   0    240
   1    224
   2    192
   3    176
   ==== ===

The new setup bit is 1 in the status unit of the first frame parsed under a
descriptor that no earlier status unit has reported. It is kept as a mark on
the pending descriptor, which is set by reset (the reset descriptor counts
as a setup) and by every accepted frame setup packet, also when the packet's
fields equal the present ones. The writer takes the mark together with the
descriptor at a frame's first data byte, and the mark travels with that
frame through Decode to Parse. A setup that arrives after a frame's first
data byte therefore marks the next frame.

A frame start packet that abandons a begun frame returns that frame's mark
to the pending descriptor, since the frame is never parsed. The pending
descriptor stays marked if a newer setup has marked it already, and one
status unit reports both. A frame start packet between two complete frames
abandons nothing and returns no mark. The writer's copy of the mark is
cleared when the parser takes it at the start of Parse. The bit is reported
in the same way when the frame header is invalid or no service is selected.

9. Frame phases and contention
==============================

9.1 Phases
----------

The frame buffer holds one frame. Frame N passes through three phases.

1. Fill. The writer writes frame N while the parser reads frame N - 1. The
   writer may write column c only once the parser has read every byte of
   column c of frame N - 1 that it will read, or has finished the frame.
2. Decode. The writer is held, and ``ldpc_ready`` falls once the LDPC port's
   two-entry buffer is full. The erasure locator is computed, and the rows
   are decoded by the lanes, row r on lane r mod RS_LANES.
3. Parse. The parser reads frame N, and the writer starts frame N + 1
   behind it.

The writer's fence stays below column 239 until the parser has written
frame N's status unit, also when frame N has no parity columns. Frame N + 1
therefore cannot complete, and its decode cannot end, while the parse of
frame N still waits for room in a unit FIFO.

9.2 Bank arbitration
--------------------

Each frame bank serves one access per ``clk_core`` cycle. Its requests come
in three classes: writes of the writer, reads of the parser and the RS class
(each lane's row reads and its write-back reads and writes). Within the RS
class the lanes' requests are merged in round robin order, whose pointer
moves only when the RS class is granted, and the three classes are granted
in round robin order, the class granted last having the lowest priority. The order of grants between classes never changes a result,
because the phases and the writer's fence keep the classes on different
bytes: byte writes use the byte masks, so a write of one column never
changes the bytes of another column in the same word.

Each requester keeps at most two requests waiting at each bank, by credits,
and at most four reads outstanding in all. Read data returns with a tag, and
each requester restores its own order. A tag is used again only after the
data of its last read has been consumed, so a requester that stalls never
has returned data overwritten.

9.3 Throughput
--------------

The decoding throughput and the time ``ldpc_ready`` stays low are derived
in the design specification. The figures that the testbench measures are
defined there.
