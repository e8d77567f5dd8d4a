..
   ==========================================================================
   specification.rst : design specification of Weathervane-DMX
   ==========================================================================

========================================
Weathervane-DMX design specification
========================================


1. Design
=========

Weathervane-DMX takes the decoded byte stream of the LDPC decoder, rebuilds
each RS frame in nine SRAM banks, corrects every row with an RS(240,k)
errors-and-erasures decoder, and parses the corrected multiplex frame into
video, audio and data units for the selected services. The units leave on the
transport port. What is seen at the ports is defined in the Weathervane-DMX
interface datasheet. This document gives the design behind it, its floorplan
and clocking, and the budgets that verification and sign-off check.

The block is built for sky130hd as one flat level, whose top module and
sign-off level are both named ``weathervane_dmx``. One level is used
because every RS lane reads and writes all nine banks, whose arbiters sit
beside the banks across the die. A hardened lane would put every bank
request through a budgeted boundary and would not make the top much
smaller. Release 2.0 has two speed grades, 108 MHz and 120 MHz of
``clk_core``. They share one RTL, one netlist and one layout, which is
closed at 120 MHz and judged by the sign-off command once for each grade
(section 4.1).

Data flows as follows. Bytes enter on the west edge at half the
``clk_core`` frequency (54 or 60 MHz) and cross into ``clk_core`` by a
toggle hand-off. The deinterleaver splits configuration packets from frame
data, keeps the frame position in LDPC blocks, and writes each frame column
by column into the banks B0 to B8. When a frame is complete, the erasure
locator is computed once from the column flags and the RS lane corrects the
rows in place. The parser then reads the frame in column order, checks the
CRCs, and writes the units of the selected services into the unit FIFOs F0
to F2, from which the transport port sends them on the east edge at a
quarter of the ``clk_core`` frequency (27 or 30 MHz). The writer fills the
next frame behind the parser.

The sizing parameter is ``RS_LANES`` on ``weathervane_dmx``, 1 by default,
with 1 to 3 accepted. The top is built with its default, so the parameter is
set in the RTL and never overridden. Section 2.2 gives the choice.

2. Units
========

2.1 Unit list
-------------

Each unit is one module in one file. SRAMs, clock gates, clock muxes and
synchronizers stand behind the wrappers ``bank_sram``, ``clock_gate``,
``clock_mux`` and ``reset_sync``. The units are listed below with their cell
counts from the synthesis of release 2.0's netlist, which run route_11
placed (92,908 cells with the twelve SRAMs, 11,400 registers), and with the
estimates made before the first synthesis.

.. table:: Units

   ===================== ===== ===================================================== ============ ======= ==========
   Module                Count Function                                              Clock        Cells   Estimate
   ===================== ===== ===================================================== ============ ======= ==========
   ``clock_reset``       1     clock mux, reset synchronizer, phase count and the    clk_core,    7       100
                               two divided-clock gates                               scan_clk
   ``phase_clock_gates`` 1     the three clock gates of the decode and parse phases  clk_core     18      none
   ``ldpc_port``         1     input registers, two-entry skid buffer,               clk_div2     68      300
                               ``ldpc_ready``
   ``config_regs``       1     decodes configuration packets into the pending        clk_core     400     1,200
                               descriptor
   ``deinterleaver``     1     frame position in blocks, column-major write order,   clk_core     1,475   2,500
                               bank map, column erasure flags, frame phase, fence
   ``bank_slice``        9     request queues with credits, lane merge, three-way    clk_core     6,660   8,100
                               arbiter, port-0 drive, read data register and tag
   ``rs_erasure``        1     erasure count and locator, once per frame             erasure_clk  5,845   8,000
   ``rs_scheduler``      1     dispatches rows to lanes, counts, frame completion    clk_core     385     300
   ``rs_lane``           1     syndromes, key equation, Chien search and Forney,     lane_clk     70,138  39,000
                               write-back
   ``parser``            1     column reads, CRC-32, headers, unit extraction,       parser_clk   5,990   4,000
                               service filter, status unit
   ``unit_fifo``         3     512 x 32 SRAM FIFO per unit type                      clk_core     1,417   1,200
   ``transport_port``    1     unit selection, byte hand-off, output registers       clk_core,    370     400
                                                                                     clk_div4
   top level and SRAMs   n/a   ties and the SRAM port inverters                      n/a          135     n/a
   total                                                                                          92,908  65,100
   ===================== ===== ===================================================== ============ ======= ==========

Counts of units with several instances are totals, and each FIFO's count
includes its SRAM. The sign-off command counts the standard cells alone,
92,896. The lane is 80% above its estimate, because the key equation of
release 2.0 (section 5.7.1) holds two multipliers in each of its 129
processing elements, and the parser is 50% above its own. The erasure
locator, which needs only constant multipliers, and the slices came in
below theirs. The block is 6% above the planned 88,000 cells, where release
1.0, with the former key equation, was 17% below it at 73,148 cells.
Mapping for delay can raise a count by up to 1.8 times on sky130hd, so the
block is not grown for timing beyond the array.

2.2 Number of lanes
-------------------

The lane count sets both the cell count and the decode time of a 72-row
frame (section 11.2). The first synthesis was made for one and two lanes,
and the testbench's ``workload`` run was made with each, as recorded in run
record rs_lanes. The cell counts of that synthesis and the cycle counts of
release 2.0 are given below.

.. table:: Lane count

   ============ =================== ======================== ========================== =================
   ``RS_LANES`` Cells               ``bench_row_cycles``     ``bench_ready_low_cycles`` Decode time
                                                                                        (cycles)
   ============ =================== ======================== ========================== =================
   1            71,808              244                      18,302                     18,239
   2            124,632             244                      9,520                      9,457
   3            177,456 (estimate)  244                      6,594                      6,533
   ============ =================== ======================== ========================== =================

The cell counts are those of the first synthesis (the three-lane count adds
one lane to the two-lane count, so it is an estimate). The other figures
come from the ``workload`` run of release 2.0's RTL, built with each count.
The one-lane figures are those of the recording runs rec108 and rec120 on
route_11, and the two- and three-lane figures those of ``make lanes-check``.

One lane is used. It is the count nearest the planned 88,000 cells, and it
meets both throughput limits, with 8% of margin on the ``ldpc_ready`` low
time of 20,000 cycles. In the first synthesis a lane cost 52,824 cells,
against an estimate of 39,000, and the rest of the block about 19,000.
With the key equation of release 2.0 a lane holds 70,138 cells (section
2.1), so two lanes would come to about 163,000 cells, and three lanes would
pass the cell ceiling of 176,000 in the specification's limits.

Two and three lanes first missed the row interval limit of 256 cycles in
72-row frames (276 and 329 cycles). A row with zero syndromes left the key
equation after 2 cycles, so a lane whose first row was clean started its
search early, and its next row reached the search late. One lane showed
the same gap, 274 cycles, in the ``short_frames`` run. The key equation now
runs its full length on every row (section 5.7), and every count holds
244 cycles. ``make lanes-check`` builds the testbench with two and three
lanes and runs every run on each build, in CI.

3. Memories
===========

3.1 Macros
----------

All twelve memories are ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.54 um, 284,538 um2 in its Liberty view). Only port 0 is used.
Its pins lie on the macro's south edge (data, masks, two address bits) and on
the low part of its west edge (address, chip select, write enable, clock).
Port 1 is held deselected, with ``csb1`` tied high and ``clk1`` and ``addr1``
tied low, so each bank has one clock pin and its pins at one corner.

The Liberty view is typical only (1.8 V, 25 C), so every SRAM timing figure
in this document is an estimate. Read data on ``dout0`` is timed from the
falling edge of ``clk0`` (0.38 to 0.53 ns after it in that view), and each
``dout0`` pin has a maximum load of 27.6 fF. The memories are listed below.

.. table:: Memories

   ======== ================ =================================== ===========
   Name     Hierarchy        Contents                            Words used
   ======== ================ =================================== ===========
   B0 to B8 ``gen_bank[b]``  frame buffer, one ninth each        480 of 512
   F0       ``gen_fifo[0]``  video unit FIFO                     512
   F1       ``gen_fifo[1]``  audio unit FIFO                     512
   F2       ``gen_fifo[2]``  data and status unit FIFO           512
   ======== ================ =================================== ===========

3.2 Bank map
------------

A frame byte at row r and column c lies in word (r, j) with j = c div 4, in
byte lane c mod 4. The word's bank and address are given below.

::

    bank    = (r + j) mod 9
    address = 7 r + (j div 9)

Consecutive rows of one column, and consecutive words of one row, lie in
consecutive banks, so column writes, row reads and column reads each visit
the nine banks in turn. In one bank, j div 9 is at most 6, so the address is
unique, and the largest is 7 x 71 + 6 = 503. Each bank holds
72 x 60 / 9 = 480 words of a full frame. The map does not depend on the row
count, so a word keeps its place when the rows change between frames.

4. Clocks, reset and modes
==========================

4.1 Clocks
----------

The three functional clocks have aligned rising edges and no synchronizers
between them. The clocks below are used under these names in the
constraints, the limits and every report. T is the ``clk_core`` period of
the speed grade.

.. table:: Clocks

   ============ ============================================== =========== ====================================
   Clock        Source                                         Period      Drives
   ============ ============================================== =========== ====================================
   ``clk_core`` port ``clk_core``, southwest corner            T           banks, FIFOs, lanes, parser,
                                                                           deinterleaver, configuration,
                                                                           phase count
   ``clk_div2`` generated on the output of clock gate          2 T         LDPC port registers
                ``u_div2_gate``, edges 1, 2 and 5 of
                ``clk_core``
   ``clk_div4`` generated on the output of clock gate          4 T         transport port output registers
                ``u_div4_gate``, edges 1, 2 and 9 of
                ``clk_core``
   ``ldpc_clk`` generated on output port ``ldpc_clk``          2 T         LDPC decoder
                from ``clk_div2``
   ``tp_clk``   generated on output port ``tp_clk``            4 T         host interface
                from ``clk_div4``
   ``scan_clk`` port ``scan_clk``                              40.0 ns     every flop in shift mode
   ============ ============================================== =========== ====================================

The block has two speed grades, which differ only in the frequency of
``clk_core`` and in the constraints and limits that follow from it. The
flow closes the one layout at 120 MHz with the 120 MHz constraints, and
each grade is judged on that layout by a sign-off configuration of its
own. Each grade and mode has one fixed constraint file, and no file
switches on the environment. The grades are given below.

.. table:: Speed grades

   ============================================== ========================================== ==========================================
   Item                                           108 MHz grade                              120 MHz grade
   ============================================== ========================================== ==========================================
   sign-off configuration                         ``signoff/weathervane_dmx.toml``           ``signoff/weathervane_dmx_120.toml``
   limits                                         ``signoff/weathervane_dmx.limits.toml``    ``signoff/weathervane_dmx_120.limits.toml``
   functional constraints                         ``constraints/func.sdc``                   ``constraints/func_120.sdc``
   shift constraints                              ``constraints/shift.sdc``                  ``constraints/shift.sdc``
   ``clk_core`` period T (ns)                     9.259                                      8.333
   ``clk_div2`` and ``ldpc_clk`` period (ns)      18.518                                     16.667
   ``clk_div4`` and ``tp_clk`` period (ns)        37.036                                     33.333
   ``clk_core`` high phase (ns)                   4.63                                       4.17
   setup uncertainty, ``clk_core`` (ns)           0.278                                      0.250
   setup uncertainty, ``clk_div2`` and            0.556                                      0.500
   ``ldpc_clk`` (ns)
   setup uncertainty, ``clk_div4`` and            1.111                                      1.000
   ``tp_clk`` (ns)
   hold uncertainty, every clock (ns)             0.050                                      0.050
   LDPC port against ``ldpc_clk``, max and min    input 8.5 and 1.0, output 8.5 and 0        input 8.5 and 1.0, output 8.5 and 0
   (ns)
   transport port against ``tp_clk``, max and     output 15 and 0, input 15 and 0            output 15 and 0, input 15 and 0
   min (ns)
   scan ports against ``clk_core``, max (ns)      2.778                                      2.500
   ``scan_clk`` period in shift (ns)              40.0                                       40.0
   SRAM power for IR analysis (mW)                8.0                                        8.9
   ============================================== ========================================== ==========================================

The setup uncertainty is 3% of each clock's period, and the scan ports are
held to 30% of the ``clk_core`` period. The port budgets of the LDPC and
transport ports are the neighbouring blocks' own timing at the pins, so
they do not shrink with the clock. In the 120 MHz grade the LDPC decoder
sees ``ldpc_clk`` at 60 MHz and the host sees ``tp_clk`` at 30 MHz. The SRAM
power is scaled with the clock. The skew and insertion limits of section
7.1, the IR limit of section 8 and the outline of section 6.1 are the same
in both grades, and so are the throughput limits of section 11, which are
counted in ``clk_core`` cycles. Scan shift runs at 25 MHz in both grades,
so both configurations read the one shift constraint file.

Each divided clock is ``clk_core`` passed by a clock gate on every second
or fourth rising edge, so it is high for one ``clk_core`` high phase and
low for the rest of its period. The constraints define each divided clock on its gate output with
these edges, and stop ``clk_core`` at the loads of each gate, so that the
divided registers see one clock. The stop is placed on the loads and not on
the gate output, because a stop on the generated clock's own pin also cuts
the path along which its source latency is traced.

Every path between ``clk_core``, ``clk_div2`` and ``clk_div4`` is timed
single-cycle on the nearest edge pair, one ``clk_core`` period apart. The
constraints hold no multicycle path. ``scan_clk`` meets the functional
clocks only at the clock mux.

4.2 Phase count and divided clocks
----------------------------------

A two-bit phase count, clocked by the muxed ``clk_core``, gives the
qualifiers ``div2_edge`` and ``div4_edge``. Each is 1 when the next
``clk_core`` edge raises ``clk_div2`` or ``clk_div4``. The count is held at
0 while the internal reset is asserted and counts on every edge otherwise.

.. table:: Phases

   ===== ============= ============= ========================================
   Phase ``div2_edge`` ``div4_edge`` Clocks raised on the next edge
   ===== ============= ============= ========================================
   0     1             1             ``clk_div2`` and ``clk_div4``
   1     0             0             none
   2     1             0             ``clk_div2``
   3     0             0             none
   ===== ============= ============= ========================================

The enable of each gate is its qualifier ANDed with the internal reset
(``div2_enable``, ``div4_enable``). Both qualifiers are 1 in phase 0, which
reset holds, so without the reset term both gates would pass every
``clk_core`` pulse in reset. The gate's latch takes the enable while
``clk`` is low, so a pulse that has begun is always completed, and the
enable is a single-cycle ``clk_core`` path into the latch. In shift mode
``scan_en`` opens both gates through their test enables.

4.3 Phase rule
--------------

A ``clk_core`` register that is read by a ``clk_div2`` register changes only
on edges where ``div2_edge`` is 0. One read by a ``clk_div4`` register
changes only where ``div4_edge`` is 0.

Each gate is combinational after its latch, so a divided clock rises in the
same simulation step as ``clk``, ahead of the non-blocking updates of that
edge, and its registers capture the values from before the edge, as in the
layout. The rule therefore no longer guards against a simulation race. It
is kept because the crossing units (``deinterleaver`` and
``transport_port``) are built on it, and each holds an assertion that
checks it in every simulation. Registers on the phase clock gates of
section 10 count as ``clk_core`` registers here.

The internal reset obeys the rule too. It rises on an edge at which the
gates still see it low, so no divided clock rises on that edge.

4.4 Reset
---------

The block has one reset, ``rst_n``, active low. It passes through
``reset_sync``, two ``clk_core`` flops with no asynchronous clear, so both
its edges take effect on a ``clk_core`` edge. The synchronizer output, forced
inactive by ``test_mode``, is the internal reset ``reset_n``. It clears every
functional register of all three domains through its asynchronous clear
pin, and holds the phase count at 0 through D and the divided-clock gates
closed through their enables. A reset of one clock domain alone cannot
occur. ``clk_core`` must run while ``rst_n`` is low, because the
synchronizer needs its edges. While the internal reset is asserted,
``ldpc_ready`` and ``tp_valid`` are held low, so neither port takes or
offers a transfer.

On the edge at which the internal reset falls, a divided clock whose
qualifier is 1 still rises, because its gate took the enable before that
edge. The pulse is completed by the latch, so it lasts one full ``clk_core``
high phase. From the next edge on, both gates are closed, so the divided
and forwarded clocks stay low and never rise in reset. After release both
first rise together, in phase 0. A reset therefore only lengthens a low
time, and every high pulse of ``ldpc_clk`` and ``tp_clk`` is one
``clk_core`` high phase.

At power-on the synchronizer holds no known value until two ``clk_core``
edges have sampled ``rst_n`` low, so a divided clock can pulse on the first
two edges after ``clk_core`` starts, even with ``rst_n`` low, and the port
outputs hold their power-up values until the third. The LDPC decoder and
the host must therefore stay in reset until 3 ``clk_core`` edges after
``clk_core`` starts with ``rst_n`` low. The synchronizer keeps no
asynchronous clear, because an asynchronous fall of a gate enable close to
a rising ``clk_core`` edge could violate the gate latch's setup and cut a
pulse.

The minimum low time of ``rst_n`` is 8 ``clk_core`` cycles. A fall of
``rst_n`` that lands in the first stage's setup window can resolve one edge
late, while the rise is taken on time, so a low time of L cycles on
``rst_n`` gives at least L - 1 cycles of internal reset. The cycles that a
reset must cover in the worst case are given below.

.. table:: Minimum reset length

   ===================================================================== =======
   Item                                                                  Cycles
   ===================================================================== =======
   late resolution of the asynchronous fall in the first stage            1
   the pulse begun on the edge where the internal reset falls             1
   both forwarded clocks held low for one whole ``clk_div4`` period       4
   needed                                                                 6
   margin                                                                 2
   minimum                                                                8
   ===================================================================== =======

At the minimum the forwarded clocks therefore stay low for at least 6
cycles. The ``clk_div4`` period is included so that the LDPC decoder and the
host, which this block does not reset, see both forwarded clocks stop for at
least one ``tp_clk`` period. Every other register with a reset is cleared
asynchronously by the first cycle of internal reset, including both halves
of each toggle hand-off, so no pipeline or handshake needs more. The column
erasure flags have no reset, because every frame after a reset follows a
frame-start packet, which clears them (section 5.3). The reset timing that
the testbench checks is given below.

.. table:: Reset timing

   ================================== ====================================== ==================
   From                               To                                     ``clk_core`` edges
   ================================== ====================================== ==================
   ``rst_n`` fall                     registers cleared                      at most 3
   ``rst_n`` fall                     forwarded clocks stopped               at most 4
   first edge sampling ``rst_n`` high internal reset released                2
   first edge sampling ``rst_n`` high first ``ldpc_clk`` and ``tp_clk`` rise 3
   ================================== ====================================== ==================

4.5 Modes
---------

The block has two modes, set by static pins as listed below. Scan capture
is not a signed-off mode.

.. table:: Modes

   ======== ============= =========== =========================================
   Mode     ``test_mode`` ``scan_en`` Clocks
   ======== ============= =========== =========================================
   func     0             0           ``clk_core`` and the divided clocks
   shift    1             1           the clock mux selects ``scan_clk``, and
                                      every clock gate is open
   ======== ============= =========== =========================================

In shift mode ``scan_en`` opens every clock gate, the divided-clock gates
included, so all three trees carry ``scan_clk`` from the clock mux, and
every register of the block hangs at the same depth of one tree. The shift
constraints define ``scan_clk`` and, on the ports ``ldpc_clk`` and
``tp_clk``, forwarded clocks generated from it under the same names, so that
the port delays keep a clock in that mode. In shift every port is held to
30% of the 40 ns period. The functional constraints time ``scan_in`` and
``scan_out`` against ``clk_core``. ``test_mode`` holds the internal reset
inactive in shift.

5. Internal buses and protocols
===============================

Every unit runs on the muxed ``clk_core`` (``clk``) unless stated, with the
internal reset. The erasure locator, the lane and the parser run on the
gated clocks ``erasure_clk``, ``lane_clk`` and ``parser_clk`` of section 10.
The register groups and SRAMs of section 10.3 run on gated clocks of
their own. The RTL holds no clock gate outside ``phase_clock_gates``,
``clock_reset`` and the units of section 10.3, no SRAM outside
``bank_sram`` and no conditional compilation.

5.1 Byte hand-off from the LDPC port
------------------------------------

``ldpc_port`` takes a byte on a ``clk_div2`` edge where ``ldpc_valid`` and
``ldpc_ready`` are 1, into a two-entry skid buffer. It presents one byte to
the core side on registers that stay stable until the byte is taken, and
marks it by toggling ``byte_offer``. The deinterleaver takes the byte when
``byte_offer`` differs from its own ``byte_accept`` and toggles
``byte_accept`` in reply, on an edge where ``div2_edge`` is 0. When the
divided side sees the two equal, it presents the next byte. A byte is never
lost or taken twice, and the full rate is one byte per ``clk_div2`` cycle.

5.2 Configuration and the frame descriptor
------------------------------------------

Bytes with ``ldpc_ptype`` = 1 go to ``config_regs``, with a pulse on each
byte and a mark on the last one. It decodes the packets of the interface
datasheet, section 5, into the pending descriptor (rows, k code as in the
datasheet's section 8.4, LDPC rate and the 64 service selection bits) and
pulses ``frame_start`` when a valid frame-start packet ends. After reset
the pending descriptor is 72 rows, k = 240, rate code 0 and no service.

The writer copies the pending descriptor into the frame's own descriptor at
the frame's first data byte. The lanes use that copy during Decode, and the
parser latches it at the start of Parse together with the frame's counts.
A configuration change therefore never reaches a frame that has begun.

The new setup mark of the interface datasheet, section 8.4, follows the same
path in the three registers below.

.. table:: New setup registers

   ============== ================= ========================================== ======================================
   Register       Unit              Set                                        Cleared
   ============== ================= ========================================== ======================================
   ``next_new``   ``config_regs``   by reset, by a committed frame setup       when the writer takes it at a frame's
                                    packet, and by ``new_returned``            first data byte (``new_taken``)
   ``frame_new``  ``deinterleaver`` loaded from ``next_new`` at the frame's    by reset, a frame-start packet and
                                    first data byte                            ``decode_done``
   ``status_new`` ``parser``        loaded from ``frame_new`` at the parser's  by reset
                                    start, and sent as bit 1 of status byte 3
   ============== ================= ========================================== ======================================

``new_returned`` is the ``frame_start`` pulse while ``frame_new`` is 1.
``frame_new`` is loaded only at a first data byte and is cleared with
``frame_begun``, so it is 1 only in a begun frame. The writer takes no byte
from the end of a frame's fill to ``decode_done``, so no frame-start packet
can act between them, and in the cycle of ``decode_done`` the parser takes
``frame_new`` while the writer clears it. A frame-start packet after a
complete frame therefore finds the copy clear and returns no mark. Set
takes priority over clear in ``next_new``. A commit and a first data byte
never fall in one cycle, because the writer takes a configuration byte and
a data byte at least one ``clk_div2`` cycle apart.

The status unit reports the k code from the parser's own copy of the
descriptor, ``frame_kcode`` in ``parser``, which is loaded at the parser's
start and holds until the next start. ``next_kcode`` and the writer's
``frame_kcode`` cannot stand in for it, because a setup or the next frame's
first data byte can change them while the frame is parsed.

5.3 Frame phases and the fence
------------------------------

The frame buffer holds one frame, which passes through Fill, Decode and
Parse. The signals that pass it from one phase to the next are listed
below.

.. table:: Frame phase signals

   ================== ================= =================================================
   Signal             From              Meaning
   ================== ================= =================================================
   ``decode_start``   deinterleaver     one-cycle pulse when the frame is complete and
                                        every writer credit has returned
   ``decode_done``    ``rs_scheduler``  one-cycle pulse when every row is finished,
                                        which also starts the parser
   ``parse_busy``     parser            high from the cycle after its start until the
                                        status unit is written
   ``parse_column``   parser            lowest payload column whose reads have not all
                                        returned
   ================== ================= =================================================

From ``decode_start`` to ``decode_done`` the writer accepts no byte, and the
frame descriptor and erasure flags stay stable. After ``decode_done`` the
writer may begin the next frame. It may write column c only while
``parse_busy`` is 0 or c is below ``parse_column``. The writer must issue no
write in the cycle of ``decode_done`` itself, because ``parse_busy`` rises
only in the cycle after. Parity columns are never read, so columns at or
above the parser's k wait until the parse ends.

The 240 column erasure flags are cleared by a frame-start packet and by
``decode_done``, so they are clear before the next frame's first byte. Each
flag is set one cycle after the write that marks it, from a registered copy
of the column, to keep the flags off the writer's accept logic. The last
flag of a frame is therefore set before ``decode_start``, which waits for
every writer credit to return.

The fence compares columns only. Because the bank map does not depend on the
row count, column c of the new frame lies in the same words as column c of
the old one, or in words that the old frame does not use.

5.4 Bank requests and credits
-----------------------------

Four kinds of requester reach the banks: the writer, the parser, and for
each lane l a row-read stream and a write-back stream. A request is a set of
registered outputs held for exactly one cycle and broadcast to all nine
slices, and the slice whose number matches the request's bank takes it into
that requester's two-entry queue. A requester holds two credits for each
bank, spends one per request and gets it back by a one-cycle pulse from the
slice in the cycle after the grant. A request is issued only with a credit,
so a queue never overflows, and the slices assert this.

5.5 Merge and arbitration
-------------------------

Each ``bank_slice`` grants one access per cycle. The heads of the
2 x ``RS_LANES`` lane queues are merged in rotating order into one RS
candidate. The arbiter then grants one of three classes, the writer, the
parser and RS, in rotating order, the class granted last having the lowest
priority. The granted request drives the SRAM's port 0 directly in the same
cycle: chip select, write enable, the byte mask (one-hot for a byte write,
all four for a read), the address and the byte repeated in all four lanes.
The SRAM registers them at the end of the cycle.

The order of grants between classes never changes a result. The phases and
the fence keep the classes on different bytes, and a byte write changes no
other byte of its word.

5.6 Read returns, tags and reorder
----------------------------------

Each requester numbers its reads in sequence, and the tag of a read is its
number mod 4. A read with tag t may be issued only after the earlier read
with tag t has returned, so at most four reads of one requester are
outstanding. The identifiers of the requesters are given below.

.. table:: Requester identifiers

   ============================ ==========
   Requester                    ``ret_id``
   ============================ ==========
   parser                       0
   lane l, row reads            1 + 2 l
   lane l, write-back           2 + 2 l
   ============================ ==========

A read granted in cycle t reaches the SRAM at the end of cycle t, and its
data appears after the falling edge in cycle t + 1. The slice registers it,
with the requester's identifier and tag, at the end of cycle t + 1, so
``ret_valid`` is high for exactly one cycle. Each requester stores returned
data in the slot named by the tag and consumes slots in sequence. Several
banks may return to one requester in one cycle, with different tags.

5.7 RS lanes
------------

``rs_erasure`` starts on ``decode_start``, takes the 240 column flags and
computes the erasure count f and the locator Gamma, one column per cycle,
in 242 cycles. The register holds each coefficient scaled by a power of
alpha, so every product is by a constant. Erasures are whole columns, so
Gamma is the same for every row of the frame. Where f exceeds 64, Gamma is
not used.

Each lane holds four rows in flight, one in each of the stages below, and
every stage takes at most 256 cycles. In steady state a lane finishes a
row every 244 cycles, the row interval of the ``workload`` run. The key
equation takes the same time on every row of a frame, because a stage
whose time depends on the data lets the lane's rows fall out of step.
Each stage is a module of its own inside ``rs_lane``. Lane l takes the rows
r with r mod ``RS_LANES`` = l.

.. table:: Lane stages

   ================== =================== =============================================
   Stage              Module              Work
   ================== =================== =============================================
   1 syndromes        ``rs_syndrome``     reads the row's 60 words in bank order and
                                          forms the n - k syndromes, two columns a
                                          cycle
   2 key equation     ``rs_key_equation`` reformulated inversionless Berlekamp-Massey
                                          on a processing element array, seeded with
                                          Gamma, which gives the locator and the high
                                          part of the evaluator (section 5.7.1)
   3 Chien and Forney ``rs_chien_forney`` tests all 240 columns of every row, writes
                                          data-column roots and error values into the
                                          correction buffer, and compares the root
                                          count with the locator degree (section 5.7.2)
   4 write-back       ``rs_writeback``    corrects each buffered byte by a read of its
                                          word and a single-byte write
   ================== =================== =============================================

The correction buffer holds 64 positions and values and is
double-buffered, so stage 3 fills one half for the next row while stage 4
empties the other. A row whose errata exceed the
code's capacity, or whose root count differs from the locator degree, is
left as received and counted, and stage 4 then writes nothing. Parity
columns are never written.

Write-back is a read-modify-write of single bytes. The lane reads the word,
takes the received byte r from it, and writes r ^ e to byte lane c mod 4 with
a one-hot mask. Both go through the write-back queue, so they reach a bank in
order. A row is finished when every write-back has been granted (all its
write-back credits are back), but never before cycle 232 of its write-back
stage. The fixed slot keeps row completions at the pace of stage 3 whatever
the number of corrections, and stage 3 takes all 240 steps on every row, so
a row that needs no search opens no gap either.

5.7.1 Key equation
~~~~~~~~~~~~~~~~~~

The key equation is the reformulated inversionless Berlekamp-Massey
algorithm on an array of 129 processing elements, j = 0 to 128. Element j
holds the bytes delta_j and theta_j and has two GF(256) multipliers, and
delta_129 is 0. The array works on S(x) + x^M with M = 64 + n - k (80, 112
or 128), so that the locator always ends in elements 64 to 128. Its
registers are given below.

.. table:: Key equation registers

   ================ ============ ================================================
   Register         Bits         Content
   ================ ============ ================================================
   ``delta``        129 x 8      delta_j of each element
   ``theta``        129 x 8      theta_j of each element
   ``scale``        8            gamma, the scale of the update
   ``broadcast``    8            Gamma_m while seeding, then the discrepancy
                                 delta_0
   ``swap``         1            the swap select of the next cycle
   ``surplus``      8, signed    r + f - 2 L
   ``key_degree``   7            the length L
   ================ ============ ================================================

A row passes through the phases below.

.. table:: Key equation phases

   ========= ============== ====================================================
   Phase     Cycles         Work
   ========= ============== ====================================================
   load      1              theta_j takes S_j for j < n - k, 1 at j = M and 0
                            elsewhere. delta is cleared and gamma set to 1.
   seed      f + 1          For m = 0 to f, delta_j becomes delta_(j+1) +
                            Gamma_m theta_j, one coefficient of Gamma a cycle
                            from the broadcast register. On the last cycle
                            theta takes the same value as delta.
   iterate   n - k - f      For r = f to n - k - 1, delta_j becomes
                            gamma delta_(j+1) + delta_0 theta_j. A swap
                            (delta_0 not 0 and ``surplus`` >= 0) also sets
                            theta_j to delta_(j+1), gamma to delta_0, L to
                            r + 1 + f - L and ``surplus`` to its negative
                            less 1. Otherwise ``surplus`` grows by 1.
   finish    1              capacity check
   ========= ============== ====================================================

After the last iteration elements 64 to 128 hold the locator Lambda
(``lambda``) and elements 0 to 63 hold Omega_h (``omega``), the
coefficients of degree n - k and above of Lambda(x) S(x), divided by
x^(n-k). Both carry one common nonzero scale against the algorithm of the
interface datasheet, which cancels in the error values. They do not overlap
while L <= 64, and a row with a larger L fails the capacity check.

The discrepancy delta_0 is a register of the array. gamma and the broadcast
operand come from registers, and so does the swap select, which is formed
from the value written to delta_0. The longest path of the stage is
therefore one multiply, one add and a select, and no GF(256) sum of
products lies in the key equation. The update of the requirements keeps
its single cycle.

The stage time runs from the cycle that takes the syndromes to the first
cycle that offers the locator. It depends only on f and k, which are
constant over a frame, as given below.

.. table:: Key equation stage time

   ================ ================ =====================================
   Erasures         Cycles           At k = 224, 192, 176
   ================ ================ =====================================
   f <= n - k       n - k + 3        19, 51, 67
   f > n - k        1                1, 1, 1
   ================ ================ =====================================

A row with zero syndromes runs every phase with its skip flag set and
reports L = 0. The outcome of the stage is given below.

.. table:: Key equation outcome

   ========================================= ============ ============== ==============
   Row                                       ``key_skip`` ``key_failed`` ``key_degree``
   ========================================= ============ ============== ==============
   zero syndromes                            1            0              0
   f > n - k, syndromes not zero             1            1              0
   2 L - f > n - k                           1            1              L
   otherwise                                 0            0              L
   ========================================= ============ ============== ==============

5.7.2 Error values
~~~~~~~~~~~~~~~~~~

The syndromes start at alpha^0, so Lambda(x) S(x) = Omega(x) +
x^(n-k) Omega_h(x), and at a root X^-1 of Lambda, Omega(X^-1) equals
X^-(n-k) Omega_h(X^-1). Stage 3 therefore forms each error value as below.

::

   e = X^-(n-k) Omega_h(X^-1) / Lambda_odd(X^-1),   X = alpha^(239-c)

Search step s tests column c = 239 - s, at X = alpha^s, so the factor is
alpha^(-(n-k) s). A register starts at 1 with each row and is multiplied at
every step by the frame's constant below. The omega sum is multiplied by it
in the pipeline stage that registers the sum for the division, so stage 3
keeps its cycle count.

.. table:: Forney factor step

   ======= ======= ===============================
   k       n - k   Step alpha^-(n-k), hexadecimal
   ======= ======= ===============================
   224     16      ``16``
   192     48      ``a6``
   176     64      ``41``
   ======= ======= ===============================

5.8 Row scheduling and counts
-----------------------------

``rs_scheduler`` starts its cycle count on ``decode_start`` and begins
dispatching when the locator is ready. For k = 240 it pulses ``decode_done``
with zero row counts once the locator is ready. Otherwise it hands row r to
lane r mod ``RS_LANES`` by a valid and ready pair, one row at a time, and
counts the failed and the corrected rows as lanes report them. With
``decode_done`` it holds, until the next ``decode_start``, the counts, the
decode cycles (``decode_start`` to ``decode_done``) and the row interval (the
longest gap between two consecutive row completions of one lane), each
saturating at 16 bits. These reach the status unit.

5.9 Parser and unit FIFOs
-------------------------

The parser reads one payload byte per read in column order, and skips
unselected sub-frames and padding without reading, at one position per
cycle or faster. It writes each unit as a header word followed by its data
words into the FIFO of its type, and the status unit into F2 at the end of
the parse, with ``status_new`` of section 5.2 in bit 1 of its byte 3 and
the parser's ``frame_kcode`` in bits 3:2. A FIFO takes a word in any cycle
where the parser's valid and its ready are both 1.

Each ``unit_fifo`` is a circular buffer on one ``bank_sram``, which serves
one access per cycle shared between the parser's writes and the read
prefetch. Its head word is held in a ``clk_core`` register, so FIFO read
data never crosses into ``clk_div4`` straight from the SRAM.

5.10 Transport hand-off
-----------------------

The core side of ``transport_port`` selects units from the FIFO heads in
the order of the interface datasheet, section 8.2, unpacks the words into
bytes, and offers each byte with its start, type and service on registers,
marked by a toggle as in section 5.1. These registers change only on edges
where ``div4_edge`` is 0. The ``clk_div4`` side loads a new byte when
``tp_valid`` is 0 or ``tp_ready`` is 1 and a byte is offered, and holds
every output while ``tp_valid`` is 1 and ``tp_ready`` is 0.


6. Floorplan
============

6.1 Outline and macro rows
--------------------------

The RTL froze at commit 813c8d2. The outline is 1.4:1, and both speed
grades use it. It was recomputed at RTL freeze from the placed area of run
place_07, which placed the one-lane netlist on the trial outline of
3,640 x 2,600 um at 46% utilization. Its placed area is given below (run
record outline).

.. table:: Placed area of run place_07

   ==================================== ============ ===========
   Item                                 Count        Area (um2)
   ==================================== ============ ===========
   standard cells after placement       80,536       763,308
   well taps                            74,350       93,027
   SRAMs                                12           3,414,462
   ==================================== ============ ===========

The taps cover 1.66% of the row area. The SRAMs with their 10 um keep-outs
block 3,621,786 um2 whatever the outline. At 55% utilization a core of area
A must then satisfy

::

   763,308 + 3,414,462 + 0.0166 (A - 3,621,786) = 0.55 A

which gives A = 7.72 mm2. The die is 3,351.0 x 2,393.6 um at 1.4:1, and the
core, inset by about 19 um, is 3,312.00 x 2,355.52 um (7.80 mm2). The core's
top edge is the whole row at which the north SRAM row's top edge lies within
0.2 um of 0.8 um above a multiple of 6.9 um, where sky130hd SRAM pins route
cleanly. Run place_08 placed the same netlist on this outline at 54.4%, and
after the clock tree and routing (run route_03) the cells take 796,241 um2,
54.9% of the core. Release 2.0 keeps the outline. On its layout route_11
the standard cells take 924,502 um2 after routing, 56.5% of the core by
the sign-off command's count (run rec108).

The macros stand in three rows of four, flush with the east core edge, with
60 um between the macros of a row. Four macros and three gaps take
4 x 683.1 + 3 x 60 = 2,912 um, which leaves a west strip of 398.8 um up to
the western SRAM column. The rows are listed below from north to south.

.. table:: Macro rows

   ====== ===================================== =========== =============== ===========================
   Row    Macros, west to east                  Orientation Pins face       Placed against
   ====== ===================================== =========== =============== ===========================
   north  B0, B1, B2, B3                        R0          south           north core edge
   middle B4, B5, B6, B7                        MX          north           north channel
   south  B8, F0, F1, F2                        MX          north           south core edge
   ====== ===================================== =========== =============== ===========================

The 60 um gaps reach the west-edge pins of the macros and carry soft
placement blockages, so that they are left to buffers and do not overflow
at their mouths. The floorplan, macro and pin placement scripts find the
SRAMs by master name and the ports by name prefix.

6.2 Channels
------------

The channels are sized by what they hold, not split evenly. The core height
left between the rows is 2,355.52 - 3 x 416.54 = 1,105.9 um. The south
channel keeps 238.98 um, a whole number of rows that puts the middle row's
top edge 0.8 um above the 6.9 um grid, and the north channel takes the other
866.9 um. Each channel loses 10 um of rows to the keep-out at either SRAM
edge. The contents of each region are given below, with the cell area of
each channel from the placed layout of run place_06 (run record
place_03_wire_rc).

.. table:: Regions

   ============= ============= =============================================== ========== =========
   Region        Size (um)     Contents                                        Cells      Fill
                                                                               (mm2)
   ============= ============= =============================================== ========== =========
   north channel 2,913 x 867   slices of B0 to B7, the lane, ``rs_erasure``,   0.597      about 24%
                               ``rs_scheduler``, reset synchronizer
   south channel 2,913 x 239   slice of B8, parser, FIFO control, transport    0.093      about 15%
                               port
   west strip    399 x 2,356   LDPC port, deinterleaver, configuration,        n/a        n/a
                               ``clk_core`` mux
   ============= ============= =============================================== ========== =========

The fill counts the rows inside the keep-outs, for example
0.597 / (2.913 x 0.847) = 24% for the north channel. The south channel is
not sized to its cells alone, because the pins of B8 and the three FIFOs
face it and the slice of B8 reaches the lane through it. Data therefore
flows from the west edge into the banks, through the lane in the north
channel, out to the parser and FIFOs in the south channel, and off the east
edge.

6.3 Fences and placement
------------------------

Without fences the placer broke the floorplan (run place_01). Every bank
slice sat between the two lanes of that build, up to 1.2 mm from its SRAM's
pins, and the LDPC port registers stood 2 mm from their pins. Each unit
below is therefore placed in a fence at half density, which is sized from
its cells' area.

.. table:: Fences

   ================== ================================================ ==================================
   Fence              Cells                                            Place
   ================== ================================================ ==================================
   ``slice_0`` to     the bank's ``bank_slice``                        along the bank's data pins
   ``slice_8``
   ``ldpc_port``      ``ldpc_port``                                    west edge, at the LDPC pins
   ``writer``         ``deinterleaver``, ``config_regs``               west strip, beside the LDPC port
   ``transport_port`` ``transport_port``                               east edge, mouth of the south
                                                                       channel
   ``clock_core``     ``clk_core`` mux                                 at the clock pin
   ``reset``          reset synchronizer and the gate that holds the   middle of the north channel
                      reset off in test mode
   ================== ================================================ ==================================

The fences guide global placement only and are removed before timing
repair. Repair buffers join no group, so a fence kept through repair pushed
them away from the cells they serve, and slack fell to -2.25 ns (run
place_02). The reset synchronizer stands in the middle of the north channel,
the centre of the registers that it clears, because from the southwest
corner its release crossed the die through 30 buffers and missed by 2.20 ns
(run place_03). Its test-mode gate goes with it, or the ``test_mode`` pin
pulls the release back to the corner (run place_04, -1.92 ns).

Before routing, the wire estimate prices signal wires as the mean of met2
and met3. The kit's own estimate prices every wire as met1, which made the
resizer string slew buffers along the long nets and left -1.36 ns (run
place_05) where the new estimate gives -0.13 ns (run place_06). This is a
choice made before routing, and only extraction after routing confirms it.
The fences cost 21% of wire length and 0.13 ns against a run without them
(place_06n). They are kept, because they hold each slice beside its data
pins for the half-cycle read path and the 27.6 fF load limit of ``dout0``,
and each port beside its pins.

Global routing leaves no edge above its capacity (run route_03). The
tightest place is the gap between B4 and B5, at 117% of the adjusted
capacity. On route_11 global routing leaves 326 congested gcell edges, none
of them short of tracks, and detailed routing ends with no violation.

6.4 Pins
--------

The LDPC port lies on the west edge, the transport port on the east edge
within the span of the south channel, and the clock, reset and scan pins at
the southwest corner. The written pin order is in the Weathervane-DMX
integration notes. Signals route on met1 to met5.

6.5 Compact derivative
----------------------

The compact derivative (release C1.0) lays the same netlist out in a
smaller die for a chip without room for the full outline. Its die is
3,038.66 x 2,170.56 um (6.596 mm2, 1.4:1 on whole sites), under the
6.6 mm2 that its limits allow, with the product's insets, row and site
grid. The core, 2,999.66 x 2,132.48 um (6.397 mm2), ends at the largest
whole row under the goal. Release 3.1's placed area of about 4.43 mm2
fills it to 68.3% at placement. The derivation and the candidates that were
judged at global routing are in run record outline_compact.

The SRAMs keep the product's three rows of four, rows and orientations,
flush with the east core edge. The gaps follow release 3.1's measured
crossings. The first column gap carries the crossings between the channels
(78% of its met4 tracks between B4 and B5 on release 3.1) and widens to
80.26 um. The second and third carry at most 16 um of wires and narrow to
20 um, which is exactly the two keep-outs, so they hold no rows. The north
row stands 4.82 um below the core's top edge, which keeps its top edge on
the 6.9 um grid. The regions are listed below.

.. table:: Regions of the compact derivative

   ============= ============= ===============================================
   Region        Size (um)     Contents
   ============= ============= ===============================================
   north channel 2,853 x 715   slices of B0 to B7, the lane, ``rs_erasure``,
                               ``rs_scheduler``, parser, deinterleaver,
                               configuration, reset synchronizer
   south channel 2,853 x 163   slice of B8, FIFO control, transport port
   west strip    147 x 2,132   LDPC port, ``clk_core`` mux and the trunk's
                               roots
   ============= ============= ===============================================

The south channel narrows to 162.82 um, the nearest width that keeps the
middle row's top edge on the grid, because the product's held 0.04 mm2 of
cells in 0.64 mm2 of rows. The writer and the configuration unit move to
the west end of the north channel. In the west strip their writes to all
nine banks crossed the strip and overflowed it at global routing. The
transport pins move 94 um south along the east edge, into the mouth of the
narrower south channel, and the scan pins 210 um west along the south
edge, over the clock corner's rows, since B8 covers their old places.
Every other pin keeps its place, and every pin its edge, layer, shape and
order. All of these inputs stand in the layout's
own files (``flow/layouts/compact.tcl`` and ``compact.mk``) beside the
product's, and one flow builds both.

7. Clock tree
=============

7.1 Targets
-----------

The clock targets, at the slow and the fast corner, are the specification's
limits below. They are the same in both speed grades.

.. table:: Clock targets

   ========================================================= ==========
   Target                                                    Limit (ns)
   ========================================================= ==========
   insertion delay from the ``clk_core`` pin, ``clk_core``   4.5
   insertion delay from the ``clk_core`` pin, divided clocks 5.0
   skew within each domain                                   0.6
   skew between launch and capture on crossing paths         0.7
   ========================================================= ==========

7.2 Trunk and taps
------------------

The far ``clk_core`` sinks, at the east end of the north channel, lie about
3.3 mm east and 1.5 mm north of the pin on the final outline, 4.8 mm
(Manhattan). The tree builder's own tree balanced all
11,404 sinks within 106 ps, but at 5.37 to 5.48 ns at ss, because it spent
3.6 ns in lightly loaded buffers on the way across the die (run cts_01).
The ``clk_core`` tree is therefore built in two parts (run record
clock_01_trunk).

A trunk is placed before the tree builder runs. Three roots stand beside
the ``clk_core`` mux, so that the mux drives no long wire. A spine runs
along the middle of each channel, with a spine cell and a tap about every
millimetre, three in each channel, and one tap serves the west strip. Each
trunk cell drives one long wire at most. Each sink is joined to its nearest
tap, and the tree builder builds only below the taps.

Each trunk stage drives about a millimetre of met3 and met4, 0.17 to
0.25 pF, and its delay is that of the cell driving the load, with only
0.03 to 0.05 ns in the wire. The north trunk and spines, on the far path,
are therefore ``clkinv_16`` cells, which take 0.26 ns at 0.2 pF at ss
against 0.48 ns for ``clkbuf_16`` (run record clock_04_budget). A tap on
an inverted spine net is an inverter, and the gate copies on such a net
hang behind a ``clkinv_8`` of their own, so that every tap net and every
gate input carries the clock true. The south and west trunks keep
``clkbuf_16`` cells, because their trees are early and every inverter
input loads the clock mux.

The three phase clock gates of section 10 are copied once for each tap
under which their registers lie, and each copy stands beside its spine
cell. A gate group of more than 1,000 registers is split along the long
side of its box into parts of equal count, each with a copy of its own,
so that no tree below a gate needs more than six levels. No branch passes
more than one clock gate, and ``clk_core`` carries no added delay. The
stage budget set as the design target for the far sinks at ss is given
below, with the measured result.

.. table:: Far clk_core sink budget at ss

   ==================================================== =====
   Stage                                                ns
   ==================================================== =====
   clock mux                                            0.4
   trunk, repeated wire at about 0.37 ns/mm             2.1
   tree below a tap, at most 1 mm across                1.0
   one clock gate                                       0.5
   total (design target)                                4.0
   latest register, release 2.2 (run eco_03)            4.31
   latest register, release 3.0 (run int_05)            3.52
   ==================================================== =====

``make clock-budget`` traces the latest register's path stage by stage on
the layout's parasitics (``scripts/clock_budget.tcl``).

7.3 Divided trees
-----------------

The divided-clock gates hang on the trunk like the phase clock gates of
section 10. Each stands beside the spine cell of the tap nearest to its
port registers, in parallel with that tap, and the tree builder builds a
local tree below it. The divided gates are not copied per tap, because
their registers lie within one port's fence, and the constraints must name
the one gate that sources each forwarded clock. Every register of the three
domains therefore sits behind the clock mux, one trunk path, at most one
gate and one local tree, and no flop stands in a clock path.

``ldpc_clk`` and ``tp_clk`` are leaves of the divided trees. The output
buffer at each port is a sink of its gate's tree, so the port sees the same
tree depth as the port registers, and the port budgets hold at the pins. In
shift mode the same trees carry ``scan_clk``. The divided trees are aimed
0.10 ns before the ``clk_core`` trees, because their forwarded pins lie
about 0.3 ns after their registers and because the ``clk_core`` to
``clk_div2`` crossing holds the thinnest hold margin at ff.

7.4 Balancing
-------------

After the tree is built, each early tree is padded with delay cells at the
input of its root until its mean register latency lies within 80 ps of the
latest tree's, less the divided trees' lead. The latencies are estimated
from placement with the kit's max rules, which came within -0.13 to
+0.06 ns of sign-off's extraction for each tree, where the flow's own wire
values read 0.12 to 0.48 ns late (run record clock_04_budget). Cells are
tried from ``clkdlybuf4s50_2`` down to ``clkbuf_16``, and one that
overshoots is taken out. From release 3.1 each SRAM clock pin has a gate
of its own (section 10.3), whose tree is padded to the common latency like
any other, and lockup latches, which close on the other edge, do not
count in a tree's mean.

7.5 Trim after routing
----------------------

The balance of section 7.4 rests on wires estimated from placement, so a
trim step runs after detailed routing (``flow/clock_trim.tcl``). It writes
the routed layout as DEF and extracts it with sign-off's rules (the kit's
``rules.openrcx.sky130A.max.calibre`` and cut resistances at ss, as
``scripts/views/extract.tcl`` does), and measures each tree's mean
register latency. The target is the lowest latency that every tree reaches
with its own delay cells taken out. A late tree gives up delay cells, and
an early tree gets them. The changed nets are routed again, and a second
pass mends what the cell delays mispredicted. Delay cells come in steps of
about 0.2 ns, three times the tolerance, so a fine pass then tries each
delay cell of a tree still outside half the tolerance in nine sizes and
keeps the change that brings the tree nearest its aim, without leaving any
tree later than half the tolerance past it. The trim reads every tree
through all buffer and inverter kinds, and stops the flow on any other
cell in a tree. After the trim, hold between the clocks is read at ff in a
session of its own. On run int_05 the trim's target was 3.553 ns, and
every tree mean came within the tolerance of its aim. The fine pass keeps
no delay cell size that takes a pin of the pad chain or the root's input
past 0.40 ns at ss. On release 3.1's layout gate_02 the target was
3.588 ns, and the north tap 0 tree stayed 0.2 ns after it, because no
smaller delay cell ahead of that tap kept its slew (run record
layout_02_release_3.1).

7.6 Measured insertion
----------------------

The clock arrivals at ss and ff on release 3.1's layout (run gate_02) are
given below, from the project's clock report on the release runs'
parasitics, in func mode. The latencies are the same under the
constraints of both grades. The latest latency is judged with the
constraints' 5% late derate, so that the limits hold with or without it.

.. table:: Clock arrival, release 3.1 (run gate_02)

   ================================ ============== =========== ============== ==========
   Point                            ss (ns)        ss, derated ff (ns)        Limit (ns)
   ================================ ============== =========== ============== ==========
   ``clk_core`` registers and SRAMs 3.316 to 3.632 3.814       1.211 to 1.365 4.5
   ``clk_div2`` registers           3.311 to 3.312 3.478       1.194 to 1.195 5.0
   ``clk_div4`` registers           3.342 to 3.344 3.511       1.217 to 1.219 5.0
   ``ldpc_clk`` pin                 3.622          3.803       1.313          5.0
   ``tp_clk`` pin                   3.659          3.842       1.339          5.0
   ================================ ============== =========== ============== ==========

On run gate_02, skew within ``clk_core`` is 0.316 ns at ss and 0.154 ns
at ff, and within ``scan_clk`` in shift, with the forwarded pins,
0.349 ns at ss. Crossing flop pairs lie within 0.112 ns at ss and
0.099 ns at ff for every clock pair. The high time at the forwarded clock
pins is given below for each grade, against a ``clk_core`` high phase of
4.63 ns at 108 MHz and 4.17 ns at 120 MHz.

.. table:: High time at the forwarded clock pins, release 3.1 (run gate_02)

   ============ =========== =========== =========== ===========
   Pin          108 MHz, ss 108 MHz, ff 120 MHz, ss 120 MHz, ff
                (ns)        (ns)        (ns)        (ns)
   ============ =========== =========== =========== ===========
   ``ldpc_clk`` 4.94        4.71        4.47        4.24
   ``tp_clk``   4.93        4.72        4.46        4.26
   ============ =========== =========== =========== ===========

Release 3.0's layout int_05 had ``clk_core`` at 3.284 to 3.522 ns at ss
(3.698 ns derated), skew of 0.238 ns and crossing pairs within 0.221 ns
(run record signoff_06).

The compact derivative's arrivals on its release layout (run compact_02)
are given below in the same way. Its trunk and taps are laid out anew on
its own channels by the same scripts, with four taps on the north spine
(section 6.5), and its stages are traced in run record
layout_03_compact.

.. table:: Clock arrival, compact derivative (run compact_02)

   ================================ ============== =========== ============== ==========
   Point                            ss (ns)        ss, derated ff (ns)        Limit (ns)
   ================================ ============== =========== ============== ==========
   ``clk_core`` registers and SRAMs 3.346 to 3.595 3.775       1.228 to 1.375 4.5
   ``clk_div2`` registers           3.290 to 3.297 3.462       1.206 to 1.211 5.0
   ``clk_div4`` registers           3.331 to 3.337 3.504       1.227 to 1.231 5.0
   ``ldpc_clk`` pin                 3.580          3.759       1.320          5.0
   ``tp_clk`` pin                   3.692          3.877       1.362          5.0
   ================================ ============== =========== ============== ==========

On run compact_02, skew within ``clk_core`` is 0.249 ns at ss and
0.146 ns at ff, and within ``scan_clk`` in shift, with the forwarded
pins, 0.403 ns at ss. Crossing flop pairs lie within 0.243 ns at ss, from
the reset synchronizer in the middle of the north channel to the LDPC
port's registers. The high time at the forwarded clock pins is 4.92 ns at
ss and 4.69 to 4.72 ns at ff at 108 MHz, and 4.46 and 4.23 to 4.25 ns at
120 MHz.

Figures that involve an SRAM clock pin rest on its typical-only view.

8. Power grid
=============

The supply nets are ``VDD`` and ``VSS``. The cells use met1 rails, with
met4 straps running north-south and met5 straps running east-west, and the
met5 straps are the block's power pins. The straps are 1.6 um wide, at a
pitch of 27.14 um on met4 and 27.2 um on met5. Over each SRAM a grid of met5
straps at the same pitch joins the SRAM's met4 ``vccd1`` and ``vssd1``
pins. For IR analysis each SRAM counts 8 mW in the 108 MHz grade and
8.9 mW in the 120 MHz grade, scaled with the clock, which is 96 and
106.8 mW for the twelve. The static drop on each rail is held to 3% of the
supply in both grades. The block is one level, so the whole 3% is its own.
The chip grid uses met4 and met5 as well, so it can join a met5 strap only
at its ends, and the straps run out to the west and east die edges for it.
The drop is counted from both ends of every strap, 346 feed points, which
``make power-sources`` writes from the final DEF for the sign-off run. The
cells' power comes from each grade's sign-off run on the workload's
activity, which gives 179.8 mW at 108 MHz and 199.9 mW at 120 MHz on
route_11 (runs rec108 and rec120). The release runs of route_11 measured
a worst drop of 0.48% on VDD and 0.46% on VSS at 108 MHz, and 0.53% and
0.51% at 120 MHz (run record signoff_03). Every drop is an estimate, because the SRAM power rests on
their typical view (Weathervane-DMX integration notes, section 6).

The compact derivative keeps the same grid, layers and pitch on its own
outline, with 78 met5 straps per supply fed at both ends (312 points).
Its release runs measured a worst drop of 0.30% at 108 MHz and 0.33% at
120 MHz on both rails (run record signoff_08), well under the 2% at which
the grid would have been widened.

9. Timing budgets
=================

The budgets are at ss_100C_1v60 with 5% OCV on cells and nets, 10% on the
SRAMs (typical view only), setup uncertainty of 3% of each clock's period,
and scan flops in place. Hold is met at ss and at ff_n40C_1v95 with 50 ps of
uncertainty. Both grades judge the same layout, so each path must meet the
120 MHz budget. The budget for each kind of path at each grade is given
below.

.. table:: Path budgets

   ================================= ================================ ================================
   Path                              108 MHz                          120 MHz
   ================================= ================================ ================================
   ``clk_core`` register to register about 7.9 ns                     about 7.0 ns
   SRAM read to the slice register   about 3.4 ns                     about 2.9 ns, nearer 2.6 ns
                                                                      (below)
   ``clk_core`` to ``clk_div2``      9.259 - 0.556 - 0.7 =            8.333 - 0.5 - 0.7 =
                                     about 8.0 ns                     about 7.1 ns
   ``clk_core`` to ``clk_div4``      9.259 - 1.111 - 0.7 =            8.333 - 1.0 - 0.7 =
                                     about 7.45 ns                    about 6.6 ns
   divided clocks to ``clk_core``    9.259 - 0.278 - 0.7 =            8.333 - 0.25 - 0.7 =
                                     about 8.3 ns                     about 7.4 ns
   internal reset release            one cycle, 9.259 ns              one cycle, 8.333 ns
   ``rst_n`` to the synchronizer     at most 9.259 ns                 at most 8.333 ns
   ================================= ================================ ================================

A register-to-register budget is the logic and wire that remain after
clock-to-output, setup, uncertainty, OCV and local skew. The ``rst_n`` path
is bounded to one period because the pin is asynchronous and enters
through the synchronizer, and it is not timed for hold.

The paths below keep the cycle counts that the requirements or the locked
testbench fix, in both grades. At 120 MHz they are met by placement and
distribution and are not pipelined.

.. table:: Paths with a fixed cycle count

   ================================= ==============================================
   Path                              Rule
   ================================= ==============================================
   Berlekamp-Massey update           one cycle for the scale factor broadcast,
                                     GF(256) multiply, add and select into the
                                     locator, with the processing elements placed
                                     as one cluster
   SRAM read to the slice register   half a cycle, from the falling edge to the
                                     next rising edge, with one buffer at each
                                     ``dout0`` pin and the registers along the
                                     pin field
   slice queue to SRAM pins          one cycle through the arbiter and the port-0
                                     mux, local to the slice
   internal reset release            one ``clk_core`` cycle from the synchronizer,
                                     placed in the middle of the north channel, to
                                     every register that it clears, because the
                                     testbench fixes the edge counts of reset
                                     release
   ================================= ==============================================

The other paths follow the rules below in both grades.

.. table:: Path rules

   ================================= ==============================================
   Path                              Rule
   ================================= ==============================================
   Berlekamp-Massey discrepancy      the discrepancy and the evaluator are taken
   and evaluator                     from registers of the processing element
                                     array, so no GF(256) sum of products lies in
                                     a single-cycle path (section 5.7)
   requester to a slice queue        one cycle of repeated wire, up to about 3.5 mm
   port outputs, hold at ff          padded by at least 0.3 ns against ``ldpc_clk``
                                     and ``tp_clk``
   ================================= ==============================================

The SRAM read has half a cycle. The falling edge comes one ``clk_core``
high phase after the rising edge, 4.63 ns at 108 MHz and 4.167 ns at
120 MHz, and read data follows 0.53 ns later, or 0.58 ns with the 10%
derate. What remains for the wire and the register's setup is below, with
0.4 ns for 5% OCV on both branches of a 4 ns clock.

::

   108 MHz:  9.259 - 4.63  - 0.58 - 0.278 - 0.4 = about 3.4 ns
   120 MHz:  8.333 - 4.167 - 0.58 - 0.25  - 0.4 = about 2.9 ns

The figures count the falling edge at the SRAM clock pin one high phase
after the rising edge. If it lags there as at the forwarded clock pins,
where route_11 shows a high time at ss of 4.99 ns against a high phase of
4.63 ns at 108 MHz and 4.53 ns against 4.17 ns at 120 MHz, the figures are
nearer 3.0 and 2.6 ns. Both rest on the typical-only SRAM view and are
estimates. Each ``dout0`` pin drives one buffer, since about 200 um of wire
alone would be 30 to 40 fF against its 27.6 fF limit.

A crossing budget subtracts the capture clock's own setup uncertainty and the
crossing skew limit from the edge pair, one ``clk_core`` period apart. The
FIFO read data is registered on ``clk_core`` before it crosses, because at
108 MHz its 5.2 ns arrival would leave about 2.2 ns of the 7.45 ns budget.
The divided registers hang at the same tree depth as the ``clk_core``
registers, so a same-edge hold check into a divided clock sees the
crossing skew alone (0.32 ns at most on route_11, by the project's clock
report). At ff the port registers are clocked at about 1.4 ns and switch
about 0.25 ns later, which leaves about zero output hold slack before
padding.

Run route_03 meets setup at ss with 0.45 ns of slack and hold at ff with
0.087 ns, by the flow's own extraction (run record clock_01_trunk). Paths
through the SRAMs rest on the typical-only view, so their slack is an
estimate. Before the clock tree the worst path of every placement was the
Berlekamp-Massey discrepancy, a GF(256) product and an XOR tree of 15
levels, which is logic and not wire (runs place_01 and place_06). It was
also the worst path of release 1.0, which meets 108 MHz on route_09 with
+0.095 ns of setup slack at ss. At 120 MHz the period is 0.926 ns shorter
and the uncertainty 0.028 ns smaller, so the same path would miss by about
0.80 ns. Release 2.0 therefore takes the discrepancy and the evaluator from
the processing element array.

The worst slack of release 2.0's layout route_11 in each grade is given
below, from the sign-off command's slack check on its own extraction (runs
so108_run1 and so120_run1). Figures marked (estimate) end at the read data
of an SRAM.

.. table:: Worst slack, release 2.0 (run route_11)

   ============================ ====================== ======================
   Check                        108 MHz (ns)           120 MHz (ns)
   ============================ ====================== ======================
   setup, func, ss              +1.244 (estimate)      +0.446
   setup, func, ff              +3.155 (estimate)      +2.720 (estimate)
   hold, func, ss               +0.417                 +0.417
   hold, func, ff               +0.099                 +0.099
   recovery, func, ss           +2.613                 +1.743
   removal, func, ff            +0.486                 +0.486
   output setup, func, ss       +2.119                 +1.499
   output hold, func, ff        +0.351                 +0.351
   setup, shift, ss             +15.709 (estimate)     +15.709 (estimate)
   hold, shift, ff              +0.099                 +0.099
   ============================ ====================== ======================

At 120 MHz the worst setup path runs through the syndrome accumulators
(``u_syndrome.consume_half`` to ``syndromes[98]``). At 108 MHz it is the
read of FIFO F1's SRAM into its register. The worst path of the key
equation keeps +0.641 ns at ss at 120 MHz, and the worst slack of each
class of path is given in run record speed_01. The recovery figure is the
release of the internal reset into ``ldpc_ready``, the one-cycle path that
the testbench fixes. With ideal clocks the placement of route_11 read
-0.41 ns, and the flow's timing after global routing read +0.43 ns.

10. Scan and clock gating
=========================

10.1 Scan
---------

Every flop is a scan flop, the phase count, port registers and reset
synchronizer included. The SRAMs are not in the chains. There are 16 chains,
stitched by location after global placement. The stitch script groups the
flops by clock branch and puts a lockup latch where a chain passes from one
branch to another, but with the gated divided clocks every flop hangs
below the one clock mux, so the chains form one branch and need no latch.
No chain ends on a synchronizer's first stage. On route_11 the chains hold
11,400 scan flops, 705 to 713 to a chain, with no lockup latch (the flow's
scan chain report).

10.2 Phase clock gates
----------------------

Synthesis infers no clock gate behind the clock mux cell, and every
register of the block sits behind the ``clk_core`` mux (run place_01). The
RTL therefore instantiates the three phase gates in
``phase_clock_gates``, each a ``clock_gate`` wrapper around the kit's
``sdlclkp_4`` with ``scan_en`` on its test enable, so all three are open in
shift mode. Each gate is open only while its phase runs, as listed below.

.. table:: Phase clock gates

   =============== ================== ================ ===========================
   Gated clock     Unit               Opens            Closes
   =============== ================== ================ ===========================
   ``erasure_clk`` ``rs_erasure``     ``decode_start`` 8 cycles after its done
                                                       pulse
   ``lane_clk``    ``rs_lane``        ``decode_start`` 8 cycles after
                                                       ``decode_done``
   ``parser_clk``  ``parser``         ``decode_done``  8 cycles after
                                                       ``parse_busy`` falls
   =============== ================== ================ ===========================

The start pulse opens its gate in its own cycle, because the unit must see
the edge at which the pulse ends. Each gate stays open 8 cycles after its
phase ends, so that the unit's last pulses fall back to 0 before its clock
stops. Synthesis infers no register-level gate. The registers that release 3.1
gates one group at a time are listed in section 10.3, and the other units
run on the ungated ``clk_core``.

A gated clock formed by a flop in the RTL would rise a simulation step after
``clk``, so its registers would capture the new values of registers clocked
on the same edge, which is the race of section 4.3. The gate cell is
combinational after its latch, so its clock rises in the same step as
``clk``, before the non-blocking updates of that edge, and simulation keeps
the order of the layout. The twelve testbench runs pass with the gates in
place.

In the layout each gate is copied once for each clock tap under which its
registers lie (section 7.2).

10.3 Register-level clock gates
-------------------------------

Wide register groups that load on few edges, and the SRAM macros, have a
clock gate of their own. Each is a ``clock_gate`` instance with ``scan_en``
on its test enable, clocked by the ungated ``clk`` and listed below. A gate
of a lane register group replaces ``lane_clk`` for its registers, so its
enable is the lane phase condition ``lane_open`` (the enable of the lane
phase gate) ANDed with the group's load condition, and no register passes
two gates. The open share is the share of ``clk_core`` cycles in which the
enable is high in the ``workload`` run of the testbench (``make
power-shares``). ``lane_clk`` itself runs in 31.42% of them.

.. table:: Register-level clock gates

   =================== ==================== ============================== ======================================= =============
   Gated clock         Unit                 Registers                      Enable                                  Open
   =================== ==================== ============================== ======================================= =============
   ``array_clk``       ``rs_key_equation``  ``delta``, ``theta``,          ``lane_open`` and (``syndrome_take`` or 8.18%
                                            ``scale``, ``broadcast``       the state is SEED or ITERATE)
                                            (2,080 bits)
   ``accumulator_clk`` ``rs_syndrome``      ``syndromes``, ``slot_data``   ``lane_open`` and (a word is consumed   15.00%
                                            (640 bits)                     or a read returns to the lane)
   ``list_clk``        ``rs_chien_forney``  ``search_columns``,            ``lane_open`` and a root of a data      1.85%
                                            ``search_values`` (1,024 bits) column is pushed
   ``entry_clk``       ``rs_writeback``     ``entry_columns``,             ``lane_open`` and (a row is taken, an   3.61%
                                            ``entry_values``,              entry leaves the list, or a read
                                            ``slot_data`` (1,152 bits)     returns to the lane)
   ``queue_clk``       ``bank_slice``, each queue heads and tails,         a request is pushed, a granted head     6.59 to
                       of 9                 ``ret_id``, ``ret_tag``,       takes its tail, or read data is due     6.64%
                                            ``ret_data`` (229 bits)        (``pending_valid``)
   ``macro_clk``       ``bank_sram``, each  the SRAM macro's ``clk0``      frame banks: a queue head is valid,     banks 5.08 to
                       of 12                                               which the arbiter grants in the same    5.13%, FIFOs
                                                                           cycle; unit FIFOs: a write, or a read   0.51 to 1.19%
                                                                           that is wanted
   =================== ==================== ============================== ======================================= =============

Each enable is formed from ``clk_core`` registers outside its gate, and is
high before the edge that loads its group, so a stage that takes a row at
an edge has its clock on that edge. The registers keep their own load
conditions, so a gate that is open on an edge where its group holds
changes nothing, and a design assertion beside each gate checks on every
``clk_core`` edge that its enable equals the group's load condition, which
is written out apart from the enable. The four lane checks run on the
edges where ``lane_open`` is high, since the lane's gates are closed
otherwise. The SRAM view charges the same
energy on each ``clk0`` edge whether the macro is selected or not, and the
gate removes the edges of the cycles with no access. Read data leaves the
macro after the falling edge of the access cycle and is captured by the
bank slice (``pending_valid``) or the FIFO (``read_pending``) on the next
rising edge of ``clk``, as in release 3.0. An access in that next cycle
clocks the macro on the same edge, and its model marks ``dout0`` unknown
only 1 ns after that edge, after the capture. Without an access the macro
sees no edge and ``dout0`` holds.

None of the new registers has a reset, so a reset changes nothing in
section 4.4. An enable rises only after the internal reset is released,
since every term of it is reset to 0 or is ANDed with ``lane_open``. Each
gated clock is combinational after its latch and rises in the same
simulation step as ``clk``, as the phase clocks do (section 10.2), so its
registers count as ``clk_core`` registers for the phase rule of section
4.3. None of them is read by a divided-clock register.

10.4 Spare cells
----------------

Spare cells are designed into the layout, so that a later change can be
made in the interconnect alone. They are added to the synthesized netlist
by ``flow/spare_cells.py`` in clusters of the kinds below, with every
input tied by the cluster's own tie cell (reset high, all else low) and
every output unloaded. The clusters are kept by ``dont_touch`` from the
first layout step on, and each is fixed at its site after the taps and
before global placement.

.. table:: Cells of a spare cluster

   ============ ============================ ======
   Kind         Cell                         Count
   ============ ============================ ======
   flop         ``sdfrtp_1``                 0 or 1
   NAND2, NOR2  ``nand2_1``, ``nor2_1``      2 each
   AND2, OR2    ``and2_0``, ``or2_0``        1 each
   XOR2         ``xor2_1``                   1
   inverter     ``inv_1``                    2
   buffer       ``buf_1``                    1
   MUX2         ``mux2_1``                   1
   AOI21, OAI21 ``a21oi_1``, ``o21ai_0``     1 each
   tie          ``conb_1``                   1
   ============ ============================ ======

Every register must lie within 150 um (Manhattan, cell centres) of a
cluster. Registers of unfenced logic move between placements (the lane's
key equation moved 1.8 mm between two runs that differed only in the
spares), so the sites form a lattice of 140 um pitch over every stretch
of rows, not a grid that follows the registers of one placement. The
register density of a placed layout, kept in the generated table
``flow/register_density.tsv`` (``make spare-density``), decides which
redundant sites go and which clusters hold a flop: a cluster holds a flop
only where the table has registers within reach of its site. A spare flop
in a stretch without registers drew its tap's tree out by up to 1.6 mm and
left an SRAM clock pin 1.3 ns early (run int_01). Release 3.0 has 154
clusters of 2,259 cells, 2.2% of the other cells, and 103 flops (run
int_05).

A spare flop is a scan flop on ``clk_core``, with its clock pin on the
root net of the clock mux, so that the trunk gives it to its nearest tap
and the tree builder balances it with the other sinks. Its data, scan data
and scan enable are tied, and it stands in no scan chain.

A spare output has no net, so the router may cover it with other nets'
metal. Before detailed routing each unused spare output gets a met1
keep-out of one via pad over the access point farthest from the metal of
its neighbours, which stands through detailed routing and the clock trim
and goes before fill (``flow/spare_access.tcl``, ``flow/spare_release.tcl``).
``make spare-report`` gives, on the final layout, the clusters, the
farthest register from a cluster and from each kind of spare, and for
each kind the share of unused outputs where a via pad keeps the met1
spacing from every other net's metal. It fails on a register over 150 um
from a cluster and on any output without a free access point.

11. Throughput
==============

11.1 Frame rate
---------------

A 72-row frame holds 72 x 240 = 17,280 bytes, which is 30 blocks at rate 1/2
and 20 at rate 3/4. The writer takes at most one byte per two ``clk_core``
cycles, so a frame needs at least 34,560 cycles of input. The parser reads
at most one byte per cycle, and the transport port sends one byte per four
``clk_core`` cycles.

Every figure and limit in this section is counted in ``clk_core`` cycles
and holds in both speed grades. The limits of 256 cycles per row and
20,000 cycles with ``ldpc_ready`` low per frame are therefore 10% shorter in
time at 120 MHz, 166.7 us against 185.2 us for the ``ldpc_ready`` low time.

11.2 Decode time
----------------

With one lane the lane takes all 72 rows. The four stages hold four rows,
so the last row leaves after 72 + 3 = 75 stage times. Stage 3 takes all 240
steps on every row and paces the lane at one row per 244 cycles, stage 2
takes its full length on every row, and during Decode the lanes are alone
at the banks, so the interval does not depend on the data. The locator takes 242 cycles before the first row is dispatched.
The decode time is therefore

::

    D = 242 + 75 x 244 = 18,542 cycles

which counts the last row's write-back stage in full, while it closes the
row at cycle 232 of its stage time. At the stage limit of 256 cycles the
same count gives 242 + 75 x 256 = 19,442 cycles. This is the design's own
figure, against the requirement's estimate of about 9,300 cycles for two
lanes.

11.3 Time with ldpc_ready low
-----------------------------

``ldpc_ready`` is low while the writer is held and the skid buffer is full.
The writer is held for the decode time D and while it waits at the fence. It
loses nothing to bank grants, because with 72 rows it returns to a bank only
every 18 cycles and holds two credits there. The derivation below assumes a
source that offers a byte in every ``ldpc_clk`` cycle, ``tp_ready`` held at
1, a transport port that sends a byte in every ``tp_clk`` cycle across unit
boundaries, and selected sub-frames under a quarter of the frame, S < 4,320
bytes.

In steady state the FIFOs are empty when a parse starts. A frame's units
need at most 4 S < 17,280 cycles of the port, and the port is busy whenever
the parser is held. If the parser is held for H cycles in all, at most
4 S - H cycles of port work remain when the parse ends, at about cycle 72 k + H.
The writer of the next frame began with that parse and needs two cycles a
byte, so the next parse starts at least 34,560 - 72 k - H + D cycles after
the end. H appears on both sides, and 4 S < 17,280 <= 34,560 - 72 k for
every k, so the FIFOs drain first.

During Fill the parser is twice as fast as the writer, so the writer can
reach the parser's column only while the parser is held by a full FIFO. Let
C be the unit bytes that one FIFO holds: 2,048 less the header word, 2,044
for one long unit. The writer waits longest when every selected byte comes
first in the payload and goes to one FIFO, because later data or more FIFOs
only give the port more time. The port then runs from the start, and the
parser passes position S at cycle max(S, 4 (S - C)). The writer reaches that
position at cycle 2 S, so the fence holds it for at most

::

    W = 4 (S - C) - 2 S = 2 S - 4 C = 2 x 4,320 - 4 x 2,044 = about 460 cycles

Shorter units waste FIFO space on header words and zero fill, but each costs
the parser three bytes of index. Taking both into account, the worst unit
length is about 70 bytes and gives about 480 cycles. Lost grants, about one
cycle whenever the writer meets the parser at a bank, slow the parser by
about 6% and do not move it past the port's limit, so they add nothing. The
first column of each frame makes the writer wait about 76 cycles for the
parser to finish its column 0, which is covered by W, because the writer's
waits do not add.

The largest ``ldpc_ready`` low time in a frame interval is therefore about
D + W = 18,542 + 480 = about 19,020 cycles, 5% below the limit of 20,000.
A lane held at the stage limit of 256 cycles would leave 19,442 + 480 =
19,922 cycles, within the limit by under 1%.

11.4 Measured figures
---------------------

The testbench prints the figures below, which the sign-off command reads
from the ``workload`` run as ``bench_ready_low_cycles``,
``bench_row_cycles`` and ``bench_decode_cycles``. Both grades hold the
same limits, in cycles. The measured values are those of the ``workload``
run on release 2.0's RTL with one lane, the same in the recording runs
rec108 and rec120.

.. table:: Measured figures

   ============================= ========================================================= ======== ========
   Line                          How the testbench obtains it                              Measured Limit
   ============================= ========================================================= ======== ========
   ``FIGURE ready_low_cycles N`` counts the ``clk_core`` cycles with ``ldpc_ready`` low in 18,302   20,000
                                 each frame interval (from the transfer of one frame's
                                 first data byte at the LDPC port to the next), and prints
                                 the largest over the run
   ``FIGURE row_cycles N``       reads bytes 6 and 7 of each status unit (the longest gap  244      256
                                 between two row completions of one lane), and prints the
                                 largest over the run
   ``FIGURE decode_cycles N``    reads bytes 4 and 5 of each status unit (the length of    18,239   none
                                 the frame's Decode phase), and prints the largest over
                                 the run
   ============================= ========================================================= ======== ========

The margin on the ``ldpc_ready`` low time is 8%. The workload's selected
sub-frames come to about 2,900 bytes a frame, below 2 C, so its
``ready_low_cycles`` measures the decode time D and not the fence's worst
case, which rests on the derivation of section 11.3. The ``worst_rows`` run
holds its row interval to 256 cycles as well, on the rows that load stage 4
most, without printing the figure.

12. Verification
================

12.1 Model and testbench
------------------------

A reference model in Python, written from the interface datasheet, turns
each case's input stream into the expected transport bytes. Its 59 tests
check the RS decoder against an independent Euclid decoder, the CRC-32, the
multiplex parser and the block handling, and all pass. The cases are made by
a seeded generator and kept in ``tests/cases/``. The self-checking
top-level testbench is written from the specification, independently of the
RTL. It compares each unit type's byte stream separately, because types may
interleave, and checks the status units' counts, the hold of every output
under back-pressure, the pulse widths of the forwarded clocks and that no
output is unknown after reset. Each run keeps the RTL's assertions on
(phase rule, queue overflow). The runs are listed below. They must stay
within 12 runs and 40 seconds together.

.. table:: Testbench runs

   ====================== ===========================================================================
   Run                    Content
   ====================== ===========================================================================
   ``workload``           three 72-row frames at k = 176 at full rate, rows with up to 32 errors,
                          two erased blocks in one frame, the figures of section 11.4, power activity
   ``worst_rows``         12-row frames with 64 erased columns, 32 errors in distinct words of every
                          row, a row of 40 errors left as received, 70 erased columns, and rows
                          whose syndromes point past the shortened row
   ``reconfigure``        rows, k, rate and service selection changed on consecutive frames
   ``lanes_out_of_step``  k = 224 with columns 8 to 15 erased and rows of mixed kinds
   ``blocks``             short and long blocks, a frame start in mid-frame, rate 3/4 blocks
   ``mid_reset``          a reset in mid-frame, then realignment by a frame-start packet
   ``stalls``             long stalls on ``tp_ready`` and gaps on ``ldpc_valid``, units of
                          3,000 and 5,000 bytes
   ``headers``            CRC errors, invalid frame and sub-frame headers, ignored configuration
                          packets, empty and full indexes
   ``reset_phases``       resets of minimum length in each ``clk_core`` phase of a ``clk_div4``
                          period, with a transfer in the first cycle after, and checks on the
                          forwarded clocks
   ``no_parity_and_rate`` k = 240 with rate 3/4 and changing rows, padding bytes at the output
   ``protocol``           the protocol models' counterexamples: late corrections, configuration
                          packets during Decode, the fence's clamp below the last column
   ``short_frames``       frames of one and two rows behind a transport port that refuses for long
                          stretches, so that the writer waits at the parser's column
   ====================== ===========================================================================

All twelve runs pass on the current RTL in under 10 s of simulation
together. ``worst_rows`` also holds a frame that fills the 64-entry
correction buffer in four banks of every row. With one lane,
``lanes_out_of_step`` no longer runs two lanes out of step. ``make
lanes-check`` therefore builds the same testbench from copies of the RTL
with two and three lanes and runs all twelve runs on each, in CI. It fails
on a failing run, a row interval over 256 cycles or a missing figure, and
the two-lane ``workload`` run reaches a write-back read that waits for its
credit at a bank (run record lanes_01).

The fence's term for the parser's outstanding reads is reached by no run.
``short_frames`` holds the writer on it for 1,122 cycles, but a copy of the
RTL without it passes every run: with one writer and one parser at a bank
the arbiter alternates, so the parser's read always reaches the SRAM first
(run record verification_02). It stays an untested term.

12.2 Unit testbenches
---------------------

Each unit has a testbench of its own under ``tests/unit/``, run by
``make unit-test``. The core testbenches also corrupt what each check
observes, one fault at a time, and pass only when the check catches it.
They are listed below.

.. table:: Unit testbenches

   ======== ============================================== ========================================
   Folder   Units                                          Content
   ======== ============================================== ========================================
   core     ``clock_reset``, ``ldpc_port``,                each unit against its contract, with
            ``config_regs``, ``deinterleaver``,            injected faults, and the slice and
            ``bank_slice``, ``rs_scheduler``               scheduler also with one and three lanes
   rs       ``rs_erasure``, ``rs_lane``                    rows from a vector generator against a
                                                           bank model, 872 rows
   output   ``parser``, ``unit_fifo``,                     each unit, and the three together on
            ``transport_port``                             three seeds
   ======== ============================================== ========================================

Every unit testbench passes on the current RTL. The gated units of
section 10.3 run with their real clock gates, the lane's stages behind the
phase gates, and each of their runs is repeated with ``scan_en`` at 1,
which opens every gate, and must print the same. Each gate is also forced
open and held closed in a broken run, which its design assertion or the
testbench's data checks must catch (run record verification_07). A closed
run of the RS folder offers loads to the lane's four gates with
``lane_open`` low, at the lane's ports where they can be offered (the read
returns) and to each stage as a unit for the rest, and every gate must
stay closed with no gated edge and no register changed. With
``lane_open`` held high, or no load offered, it fails.

12.3 Protocol models
--------------------

Two small Murphi models in ``model/murphi/`` check the protocols. The first
holds the frame buffer's ownership across the writer, the lanes and the
parser, with the phases and the fence, and treats a message that a state
does not expect as an error. The second follows a bank slice's request
pipeline cycle by cycle, with its queues, credits, merge, arbiter and tags,
for two lanes, the writer and the parser on two banks. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide, and both keep two lanes, which the one-lane build no longer uses.
``make model`` runs both outside CI, each within five minutes, and
``make model-faults`` plants one fault at a time and passes only when
every copy fails. Their results, what each leaves out, and the decisions
their writing needed are in ``model/murphi/README.rst``. Their
counterexamples became the ``protocol`` run.

12.4 Sign-off command
---------------------

Each speed grade has a sign-off configuration of its own (section 4.1),
which includes that grade's locked limits and defines the modes ``func``
and ``shift``. Both configurations judge the one layout, and the full
sign-off run runs both. The sign-off command checks the testbench on the RTL
and on the netlists, coverage (90% of lines and branches) and mutants,
equivalence, clock-domain crossings, setup and hold in every mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets and
the arrival of port registers, slew, capacitance and fanout, placement,
routing, antennas, the power grid and static IR drop, DRC and LVS, and the
goals of section 11.4. A surviving mutant is answered with a better test.

CI runs the lock, design and testbench checks of both configurations on
every landing, the mutants from the first landing whose testbench passes,
and coverage from RTL freeze. It also runs the flow at full size through
detailed routing, the early sign-off check of both configurations on the
placed design, and equivalence checking of the flow's last netlist against
the RTL. The full sign-off run rebuilds every level
from a clean checkout and runs outside CI.

The checks recorded for release 3.1 on its layout gate_02 are given below,
for both grades. The release runs of both grades, from a clean clone with
the lock compared, ended in SIGNOFF PASS with 32 checks passed each, the
function checks, coverage and mutants, equivalence, antennas, the power
grid and static IR drop, DRC, LVS, the faults and the workload power goals
among them (run record signoff_07). Earlier releases are recorded in run
records signoff_02 to signoff_06.

.. table:: Recorded checks, release 3.1 (run gate_02)

   ============================ =============== ==============================================
   Check                        Run             Result
   ============================ =============== ==============================================
   testbench and size           release runs    pass at both grades, 12 of 12 runs, 94,611
                                                cells with the spares by sign-off's count
   placement and routing        release runs    pass, 56.8% utilization, no open net and no
                                                router violation
   power on the workload        release runs    127.5 mW at 108 MHz and 141.7 mW at 120 MHz,
                                                within the goals of 170.0 and 189.0 mW
                                                (estimates)
   sdc, constrained, exceptions release runs    pass, 9 exceptions with their reasons, 48,115
                                                timed endpoints
   slack, 108 MHz               release run     pass, setup +1.096 ns at ss (estimate), hold
                                                +0.095 ns at ff
   slack, 120 MHz               release run     pass, setup +0.289 ns at ss, hold +0.095 ns
                                                at ff
   clocks and electrical        release runs    pass at both grades, mean clock latency
                                                3.42 ns, clock skew 0.32 ns, port skew
                                                0.10 ns, clock slew 95 ps
   clock and exit reports       project reports CLOCK REPORT PASS and EXIT REPORT PASS at both
                                on gate_02      grades, in both modes at ss and ff
   power breakdown              project report  within 0.001% of ``power_mw`` at both grades,
                                                standard cells 29.8 and 33.1 mW
   two- and three-lane runs     lanes-check     12 of 12 runs pass with two and three lanes,
                                                244 cycles between rows
   ============================ =============== ==============================================

12.5 Project scripts
--------------------

The project's own scripts cover what the command does not measure. They are
listed below. Each was shown to fail on a bad input (run records
check_floorplan, checks_01_bringup, verification_02 and power_01). Each
layout check has a fault entry in the sign-off configuration that the
release run plants and must see it catch. The load shares and the power
breakdown have none, since they read a sign-off run's output, which a
fault's copy of the project does not hold. The clock and exit-criteria reports run once with each
grade's functional constraints (``make clock-report-120`` and ``make
exit-report-120`` for the 120 MHz grade). On release 3.1's layout gate_02,
after the release runs, the scan shift simulation passed through all 16
chains (11,403 flops), and the clock and exit-criteria reports at both
grades in both modes at ss and ff, the four-state run, the floorplan and
scan check, the pin comparison, the spare report, the load shares and the
power breakdown of both grades passed (run record signoff_07). The two- and three-lane runs hold the row interval to 244
cycles. The reports kept in ``runs/reports/`` are those of the release
runs.

.. table:: Project checks

   ================================== =======================================================
   Check                              What it does
   ================================== =======================================================
   scan shift                         shifts a pattern through each of the 16 chains in the
                                      simulator and compares it at ``scan_out``
   four-state reset                   a short four-state simulation in which no control
                                      output is unknown after reset
   clock report                       insertion delay per clock and at the forwarded clock
                                      pins with the late derate, their high time, skew
                                      within each domain with the pins, on crossing flop
                                      pairs per clock pair, and slew at every pin of the
                                      clock network against 0.40 ns, at ss and ff, against
                                      section 7.1
   clock budget                       the latest ``clk_core`` register's clock path stage
                                      by stage against section 7.2 (not a pass or fail)
   exit-criteria report               setup and hold slack for each ordered pair of clocks
                                      at both corners, crossing skew, and a miss for a
                                      functional crossing left without a timed path
   two- and three-lane runs           the testbench on copies of the RTL with two and three
                                      lanes, with the row interval held to 256 cycles
   floorplan and scan                 in CI, holds the placed design to its utilization
                                      (52 to 58%), keep-outs, pin sides, macro
                                      orientations, chains and routing layers
   pins                               the built abstract's pins and the written pin order
                                      against release 3.0's (``views/release_3.0``)
   spare report                       the reach of the spare clusters from every register
                                      and the free access points of every unused spare
                                      output, section 10.4
   load shares                        the ``workload`` run of the testbench with a monitor
                                      that counts, for each clock gate and each register
                                      group of 32 bits or more, the cycles in which its
                                      clock runs and those in which it loads a new value,
                                      and each SRAM's accesses
   power breakdown                    the workload power of the release layout at tt by
                                      group, unit, gate domain and register group, from
                                      the release run's parasitics and activity, within 1%
                                      of its ``power_mw``, and the standard cells' share
                                      against 43.5 mW at 108 MHz and 48.3 mW at 120 MHz
   ================================== =======================================================

Flat timing across a hierarchy does not apply, since the block is one level.
The constraints set no slew limit on clock paths. The clock report reads the
slew at every pin of the clock network and judges it against 0.40 ns, the
worst being trunk inputs at the ends of millimetre wires. Each miss of a
target stands in the pending list with its figure until it is met. The
list is empty for release 3.1.
