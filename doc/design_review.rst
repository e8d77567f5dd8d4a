..
   ==========================================================================
   design_review.rst : review findings of Weathervane-DMX and their cover
   ==========================================================================

=================================
Weathervane-DMX design review
=================================

1. Findings before design work
==============================

The architecture was reviewed before design work began, from the
requirements and the architecture alone. Concrete cases were worked through
it step by step, and only faults that a case could show were kept. Each was
fixed in the design, and the Weathervane-DMX design specification carries
the fix. The twelve testbench runs
named below pass on the current RTL, which has one RS lane. Layout figures
of route_09 come from the sign-off run's parasitics. The
findings are listed below.

.. list-table:: Findings R1 to R13
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A delay on ``clk_core`` to match the divider puts the far sinks,
       5.7 mm from the pin, at about 5.4 ns at ss (5.7 ns with OCV),
       against the 4.5 ns insertion limit.
     - serious
     - ``clk_core`` carries no added delay. The divided trees and the near
       ``clk_core`` sinks are padded up to the far latency. The trunk has at
       least three taps per channel, no tree below a tap spans more than
       1 mm, and no branch passes more than one clock gate. The stage budget
       totals 4.0 ns at ss. As built, a ``clkbuf_16`` trunk has three taps
       per channel and one in the west strip, each phase clock gate is
       copied beside the spine cell of each tap, and early trees are padded
       with delay cells at their roots.
     - run route_03: latest ``clk_core`` register at 4.37 ns at ss, against
       5.78 ns with the stock tree (run route_01). The project's clock report
       on route_09: latest ``clk_core`` register at 4.21 ns at ss, skew
       0.43 ns, crossing skew 0.29 ns at most, at ss and ff
   * - R2
     - Frame N has 72 rows at k = 176 and frame N+1 has 36 rows at k = 240.
       Parse of N runs with Fill of N+1, so settings applied at the start of
       N+1 make the parser of N skip rows 36 to 71 and read the parity
       columns 176 to 239 as payload.
     - serious
     - Each frame carries its own descriptor (rows, k, LDPC rate, service
       selection), latched by the writer at the frame's first data byte and
       taken by the lanes at Decode and by the parser at Parse. The fence
       uses the parser's frame.
     - the ``reconfigure`` testbench run, checked against the reference
       model, passes
   * - R3
     - No byte may be written before the Chien root count is known at cycle
       240, so a row with 32 errors in distinct words at k = 176 needs
       240 + 7 + 64 = 311 cycles in one stage, against 256.
     - serious
     - Write-back is a fourth lane stage, fed by a double-buffered correction
       buffer of 64 positions and values. Each stage then takes at most 256
       cycles, and a row finishes every 244 cycles in steady state.
     - ``bench_row_cycles`` of 244 from the ``workload`` run, and the
       ``worst_rows`` run (64 erased columns, 32 errors in distinct words, a
       row over capacity left as received), which passes
   * - R4
     - At k = 224 with columns 8 to 15 erased, lane 0 writing back row 2
       word 2 and lane 1 reading row 7 word 6 both need bank 4 in one cycle,
       and the slice holds one register per class. A lost grant also
       returns read data out of order.
     - serious
     - Each requester keeps at most two requests at each bank by credits.
       The lanes' requests are merged in rotating order into the RS class
       before the three-way arbiter. Read data carries a tag, and every
       requester restores its own order.
     - the slice's unit testbench with two and three lanes, which passes.
       The ``lanes_out_of_step`` run passes but has one lane, so it no
       longer meets two lanes at a bank. ``make lanes-check`` runs every
       testbench run with two and three lanes and passes, and its two-lane
       ``workload`` run reaches a write-back read that waits for its credit
       (run record lanes_01). The bank-slice Murphi model (two lanes,
       writer and parser on two banks) runs outside CI
   * - R5
     - An asynchronous clear of the dividers by the synchronized reset, 0.1
       ns after a divider output rises, sends a 0.1 ns pulse on the divided
       and forwarded clocks (minimum high pulse 0.37 ns at ss) to an LDPC
       decoder and a host that are not in reset.
     - serious
     - The dividers are cleared through D by the synchronized reset, so the
       clocks stop low on a ``clk_core`` edge and restart at phase 0. A
       divided clock that is high when reset arrives finishes its high
       time, none rises in reset, and a hard clear follows one edge later.
       ``clk_core`` must run during reset. The dividers were later replaced
       by clock gates whose enables the synchronized reset closes (D1), so
       a pulse that has begun is completed by the gate latch.
     - the ``reset_phases`` testbench run, with reset asserted in each
       ``clk_core`` phase of a ``clk_div4`` period and checks on the high
       and low times of the forwarded clocks, which passes
   * - R6
     - The shift constraints defined ``scan_clk`` alone, so the 32 data
       ports of both interfaces and the two forwarded clocks had no clock in
       shift, and in func ``scan_in`` and ``scan_out`` were timed against a
       clock that does not reach them. Both modes then have unconstrained
       endpoints.
     - serious
     - In shift, ``ldpc_clk`` and ``tp_clk`` are generated from
       ``scan_clk`` on their ports. In func, ``scan_in`` and ``scan_out``
       are timed against ``clk_core``.
     - the early sign-off run in both modes on run place_08, in which the
       constrained and sdc checks pass, and the constrained check of the
       release run on route_09, which passes in both modes
   * - R7
     - In shift the divider is bypassed, so the divided branches arrive
       about 0.9 ns ahead of ``clk_core`` at ss, beyond the 0.6 ns domain
       skew.
     - minor
     - In shift the divided-clock muxes took the output of the ``clk_core``
       mux, with a lockup latch where a chain changed branch. With the gated
       clocks of section 3, ``scan_en`` opens both divided-clock gates and
       every flop hangs on one tree.
     - the project's clock report in shift mode on route_09 (skew within
       ``scan_clk`` 0.45 ns), and the scan shift simulation through every
       chain, which passes
   * - R8
     - The crossing budget left out the capture clock's uncertainty.
       ``clk_core`` to ``clk_div4`` loses 1.111 ns and keeps about 7.45 ns,
       and FIFO read data at about 5.2 ns would then leave about 2.2 ns.
     - minor
     - Crossing budgets are given per capture clock. FIFO read data is
       registered on ``clk_core`` before it crosses.
     - run route_03 meets setup at ss (0.45 ns) and hold at ff (0.087 ns)
       by the flow's extraction. The exit-criteria report on route_09 meets
       setup and hold for every ordered clock pair at ss and ff
       (``runs/reports/``)
   * - R9
     - With the frame position as a plain byte count, one short LDPC block
       (575 of 576 bytes) or a reset in mid-traffic shifts every later byte,
       and every later frame fails its CRC.
     - minor
     - The position is counted in blocks by ``ldpc_block_end``. A short
       block is padded with erased bytes and the excess of a long block is
       dropped. A frame-start packet realigns the writer after reset.
     - the ``blocks`` and ``mid_reset`` testbench runs (short and long
       blocks, reset in mid-frame and realignment), which pass
   * - R10
     - A lane holds 65 processing elements with 195 GF(256) multipliers at
       about 130 cells each, 2,064 key-equation flops, syndromes, Chien
       search, Forney and the correction buffer, about 39,500 cells. The
       block then comes to about 103,000 cells with two lanes.
     - minor
     - The lane estimate is 39,000 cells. One lane is synthesized first,
       multipliers may be shared between the discrepancy and the update, and
       ``RS_LANES`` is set from the first count. A lane came to 52,824
       cells, and ``RS_LANES`` is 1, at 71,808 cells for the block.
     - the first synthesis with one and two lanes (run record rs_lanes)
   * - R11
     - At ff the forwarded clock and the port registers arrive at about
       1.9 ns. With 5% OCV on both and 50 ps of uncertainty against about
       0.25 ns of clock to output, ``ldpc_ready`` and the 19 transport
       outputs have about zero hold slack.
     - minor
     - The output paths are padded by at least 0.3 ns at ff.
     - output hold in the slack check of the release run on route_09,
       which passes at ff (worst hold of the block +0.118 ns)
   * - R12
     - ``dout0`` has a maximum load of 27.6 fF, while 200 um of wire is
       30 to 40 fF and the pins span x = 141 to 530 um of the macro.
     - minor
     - One buffer is placed at each ``dout0`` pin, and the read data
       registers lie along the pin field.
     - the electrical check of the release run on route_09, which passes
   * - R13
     - Three stages in flight gave 38 x 256 = 9,728 decode cycles, 4.6%
       above the requirement's estimate of about 9,300.
     - minor
     - The specification carries the design's own figure. With one lane the
       decode takes 242 + 75 x 244 = 18,542 cycles, and the worst
       ``ldpc_ready`` low time is about 19,020 cycles, within the limit of
       20,000.
     - ``bench_ready_low_cycles`` of 18,432 from the ``workload`` run

2. Later architecture changes
=============================

Changes to the architecture after the first review went through the same
review. The cases they answer are listed below, with the same columns.

.. list-table:: Cases C1 to C5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - On ``clk_core`` to divided-clock paths, RTL and zero-delay netlist
       simulation update the divider and the ``clk_core`` registers in one
       step and raise the divided clock after, so the divided-clock register
       captures the value launched on the same edge. Balanced silicon
       captures the old value.
     - serious
     - The phase rule: a ``clk_core`` register read by a ``clk_div2`` or
       ``clk_div4`` register changes only on edges that do not raise that
       clock. The RTL holds the qualifiers ``div2_edge`` and ``div4_edge``,
       and the crossing units assert the rule.
     - the phase-rule assertions in ``deinterleaver`` and
       ``transport_port``, active in the twelve testbench runs, which pass.
       With the gated divided clocks of D1 to D10 the race itself is gone
       (D3), and the rule stays
   * - C2
     - An asynchronous assertion of reset reaching the divider D inputs can
       make a runt or metastable divided clock.
     - serious
     - ``rst_n`` passes a two-stage ``clk_core`` synchronizer on both edges,
       without asynchronous clear, and all resets and the divided-clock
       gate enables are driven from its output. ``clk_core`` runs during
       reset.
     - the ``reset_phases`` testbench run with its checks on forwarded
       clock pulse widths, which passes (run record verification_02)
   * - C3
     - A unit larger than its 2,048-byte FIFO could hang the block if the
       transport port waited for whole units.
     - serious
     - The port starts a unit once its header word is stored, stays on that
       FIFO until the unit ends, and lowers ``tp_valid`` while the FIFO is
       empty.
     - the ``stalls`` testbench run with units of 3,000 and 5,000 bytes,
       which passes
   * - C4
     - With two equal channels of about 656 um, the north channel would be
       about 99% full with the logic assigned to it.
     - serious
     - The channels are sized by content. On the final outline the south
       channel keeps 238.98 um for the pins that face it and the north
       channel takes 866.9 um, which one lane fills to about 24%.
     - run place_06 (cell area per channel) and run place_08 (54.4%
       utilization). Run route_03 has no routing overflow, and its
       tightest place is the gap between B4 and B5 at 117% of the adjusted
       capacity
   * - C5
     - Dividers at the southwest corner cannot meet both the ``clk_core``
       skew limit and the insertion limit of the divided clocks.
     - serious
     - First, each divider and its mux were placed beside their port, on a
       tap balanced about 0.95 ns early. On route_06 the divider flops then
       led the other ``clk_core`` registers by about 1.2 ns, and skew within
       ``scan_clk`` in shift was 1.31 ns. The divided clocks are now made by
       clock gates at the taps (section 3), so no flop stands in a clock
       path.
     - the project's clock report on route_09 at ss and ff in both modes:
       skew within ``clk_core`` 0.43 ns, within ``scan_clk`` 0.45 ns,
       crossing skew at most 0.29 ns, all met

3. Review of the clock generation change
========================================

The divided clocks were changed from divider flops and clock muxes to clock
gates at the taps, enabled by the phase count (Weathervane-DMX design
specification, sections 4 and 7). A first reading of the change gave D1 to
D4. With the structure worked out in RTL, constraints and flow scripts,
and before its layout was judged, a reviewer with no part in it was given
the requirements, the specification's clock sections and that detail, and
worked cases through it: gate enable timing at both corners and at the
nearest and farthest tap, minimum pulse width, reset entry and release,
the simulation race, shift mode, and the timing definitions and
exceptions. That reading gave D5 to D10, all minor. Its layout figures came
from a clock-tree database with wires estimated from placement. The
findings are listed below.

.. list-table:: Findings D1 to D10
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The phase count is held at 0 in reset, where both ``div2_edge`` and
       ``div4_edge`` are 1, so gates enabled by the bare qualifiers pass
       every ``clk_core`` pulse, and ``ldpc_clk`` and ``tp_clk`` run at
       108 MHz for the whole reset.
     - serious
     - Each enable is its qualifier ANDed with the internal reset, a
       single-cycle ``clk_core`` path into the gate latch. The forwarded
       clocks stop low from the first edge of internal reset, never rise in
       reset, and first rise 3 edges after the first edge that samples
       ``rst_n`` high.
     - the ``reset_phases`` and ``mid_reset`` runs with the forwarded-clock
       checks, which fail on an RTL copy without the reset term (run record
       verification_02). Gate enable setup on route_09 is part of the
       sign-off slack check
   * - D2
     - A 50% forwarded clock from a divider flop lands 1.35 ns after the
       flop's clock pin, so it can meet neither the 5.0 ns insertion limit
       nor the 0.6 ns skew within its domain on any tap.
     - serious
     - The forwarded clocks are leaves of the gated trees beside their port
       registers.
     - the clock report on route_09: ``ldpc_clk`` at 4.17 ns and ``tp_clk``
       at 4.24 ns at ss (4.37 and 4.45 ns with the late derate), within
       0.29 and 0.33 ns of their registers
   * - D3
     - A divider-flop forwarded clock rises after the non-blocking updates
       of its edge, so a testbench sampling at that edge sees ``ldpc_ready``
       one cycle early.
     - minor
     - None needed with gated clocks, which rise in the same simulation
       step as ``clk``.
     - the testbench's port monitors and phase-rule assertions in the
       twelve runs, which pass
   * - D4
     - Gated forwarded clocks are high for one ``clk_core`` high phase, 25%
       and 12.5% of their periods, while the datasheet, the integration
       notes, the phase table and the reset checks stated half the period.
     - minor
     - Documents and checks rewritten to one ``clk_core`` high phase. The
       neighbouring blocks use the rising edge only.
     - the ``reset_phases`` run's pulse-width checks, and the clock
       report's high time at the ports on route_09 (4.99 and 4.88 ns at
       ss, 4.71 and 4.70 ns at ff)
   * - D5
     - Each forwarded clock pin sits behind the port's output buffer and
       its wire, about 0.27 ns at ss after its registers, while the
       specification said the port saw the registers' tree depth.
     - minor
     - The specification states the offset, and the clock report counts
       the ports in their domain's skew and insertion.
     - the clock report on route_09 (ports 0.29 and 0.33 ns after their
       registers at ss, within 0.6 ns)
   * - D6
     - At power-on, with ``clk_core`` starting and ``rst_n`` already low,
       the synchronizer is unknown for two edges, so the forwarded clocks
       can pulse while the port outputs still hold power-up values.
     - minor
     - The specification, datasheet and integration notes require the
       neighbouring blocks to stay in reset until 3 ``clk_core`` edges
       after ``clk_core`` starts. An asynchronous clear of the synchronizer
       is not used, because it could violate the gate latch's setup.
     - none by simulation: the testbench arms its forwarded-clock checks
       on the third edge of the first reset
   * - D7
     - The integration notes still gave the divider clocks' half-period
       waveform, the divider reset behaviour and the latencies of
       route_03.
     - minor
     - Rewritten from the datasheet's clock and reset sections and the
       clock report of route_09.
     - reading of the integration notes against the datasheet
   * - D8
     - The specification and the scan stitch script still spoke of
       dividers, their fences and per-branch lockup latches. With the
       gated clocks all 11,392 flops form one clock branch and the chains
       hold no lockup latch.
     - minor
     - Specification sections 2.1, 6.2, 6.3, 7.2 and 10.1 and the script
       comment rewritten, and the lockup latch allowance dropped from the
       sign-off configuration.
     - the scan shift simulation through all 16 chains on route_09, and
       the sign-off structure check
   * - D9
     - The stop of ``clk_core`` at the divided gates' loads is lost from the
       flow's stage constraints after the scan swap, and the timer already
       stops the master at a generated clock's pin, so the stop is
       redundant and the reason given for it was wrong.
     - minor
     - The reason is corrected: the timer takes the generated clock past
       the gate, and the stop states it for any reader. The flow reads the
       constraints again after the tree, so repair sees the stop.
     - sign-off's clocks, exceptions and constrained checks on route_09
   * - D10
     - On the clock-tree database the ``clk_core`` insertion estimate was
       4.79 ns at ss, and the flow's balance estimate and the report's
       disagreed.
     - minor
     - After routing, a trim step extracts the wires, measures each tree
       and takes delay cells out of late trees or adds them to early ones
       (run record clock_02_gated). Insertion is judged on extracted
       wires only.
     - the clock report on route_09: latest ``clk_core`` register at
       4.21 ns at ss, 4.42 ns with the late derate, within 4.5 ns

Checked and found met by the same reading: gate enable setup at ss
(2.45 ns of slack at the ``clk_div2`` gate) and hold at ff (0.79 ns at the
nearest case), no short pulse at any gate, register or pin (high times
4.62 to 4.85 ns), first rise on edge 3 after release in 16 resets in every
phase, no simulation race in three simulators, and single-cycle timing of
every path between the three functional clocks, recovery included.

4. Changes without a review
===========================

The changes below were made after the reviews above, from the results of
runs, and no review of them is recorded here. Each is described in the
Weathervane-DMX design specification with the runs that led to it.

* ``RS_LANES`` is 1, the count nearest the planned size (71,808 cells).
* The three phase clock gates are instantiated in the RTL, because synthesis
  infers no gate behind the clock mux.
* The unit fences are released before timing repair, the reset
  synchronizer stands in the middle of the north channel, and the wire
  estimate before routing prices signal wires as met2 and met3.
* The ``clk_core`` trunk, its taps and the delay cells that balance the
  trees. The delay cells before the divider flops' scan hops went with the
  dividers.
* The trim of the tree padding on extracted wires after detailed routing.
* The full key equation on rows with zero syndromes, which holds the row
  interval at 244 cycles with one, two and three lanes (run record
  lanes_01).
* The met5 supply straps run out to the die edges, where the chip grid
  joins them.
* The outline recomputed at RTL freeze, 3,351.0 x 2,393.6 um.

5. Review of the 120 MHz speed grade
====================================

Release 1.0 meets 108 MHz with +0.095 ns of setup slack at ss, limited by
the Berlekamp-Massey discrepancy tree. Release 2.0 adds a 120 MHz speed
grade of the same block, on one RTL, one netlist and one layout, which the
flow closes at 120 MHz and the sign-off command judges at 108 MHz and at
120 MHz. The key equation is reformulated for it (Weathervane-DMX design
specification, sections 4.1, 5.7 and 9). One reviewer, given the
requirements, the plan of the speed grade and the released specification,
worked cases through the change by reading. Each cover below names what
will be run, and the covers' results are those of the release 2.0 runs
named in the Weathervane-DMX 2.0 release notes. The findings are listed
below.

.. list-table:: Findings S1 to S3
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The released key equation loads ``delta`` from one XOR tree of 65
       products in both its discrepancy and its evaluator states, and the
       worst path of release 1.0 (``lambda[175]`` to ``delta[2]``) runs
       through it. Moving only the discrepancy leaves about -0.80 ns at
       120 MHz. Taking the evaluator from the processing element array
       instead gives x^(n-k) times the Forney evaluator, because the
       syndromes start at alpha^0, so at k = 176 every correction but the
       one at position 0 is wrong. At 64 errata the array also needs 129
       elements with two multipliers each, not 3t + 1 = 97 (t = 32).
     - serious
     - No GF(256) sum of products lies in a single-cycle path. The
       discrepancy comes from a register of the array, one iteration per
       cycle, through one multiply, one add and a select. The evaluator is
       taken from the array as the high part of the product of the locator
       and the syndromes, with the element count set by the largest
       errata count (65 locator and 64 evaluator terms at k = 176). The
       Chien and Forney stage corrects the x^(n-k) offset for each k. The
       erasure-seeded start is formed serially, one multiply and add per
       term. The one-cycle register update of the requirements is kept.
     - the unit tests of the key equation and of Chien-Forney against the
       reference model at every k, with errata at and beyond capacity,
       erasures only and zero syndromes (``tests/unit/rs/``, ``make
       unit-test``), the locked testbench, and the 120 MHz slack check of
       the sign-off run
   * - S2
     - The port budgets of 8.5 ns and 15 ns are the LDPC decoder's and the
       host's own timing at the pins and do not shrink with this block's
       clock. If the limits scaled them with the clock to 7.65 ns, a
       120 MHz constraint set would grant 16.667 - 0.5 - 7.65 = 8.52 ns
       inside the block, and an 8.0 ns input
       path would be signed off and fail against a decoder that launches
       at 8.5 ns.
     - serious
     - The 120 MHz limits and constraints keep 8.5 ns and 15 ns. Release
       1.0's layout keeps 4.57 ns of slack on the LDPC inputs with them at
       120 MHz. The Weathervane-DMX integration notes give the neighbours'
       60 and 30 MHz (section 4.1).
     - the port budget check of the sign-off run of the 120 MHz
       configuration, whose sdc check holds the port delays of the 120 MHz
       constraints to 8.5 ns and 15 ns
   * - S3
     - Release 1.0 catches 26 of 30 mutants against a bar of 26. The
       rewritten key equation draws new mutants, and one new survivor
       fails the mutant check, while the release allows no open row and a
       survivor's only remedy is a better test. The testbench also fixes
       the edge counts of reset release, so the internal reset release,
       once the worst path on early placements (-2.20 ns at 108 MHz, run
       place_03), cannot be pipelined.
     - serious
     - Only the testbench and its existing case data are locked, and new
       case folders and run names may be added. The reset release is
       budgeted at one 8.333 ns cycle and met by placement and
       distribution (Weathervane-DMX design specification, section 9).
     - the locked testbench, with the mutant check against its bars

Checked and found met by the same reading: the clock periods and
uncertainties of both grades, the crossings at 120 MHz on release 1.0's
layout, insertion and skew, the SRAM pulse width and period, hold on one
layout for both grades, the reset lengths in cycles, shift mode, the
throughput limits in cycles, the testbench's clock period argument and the
SRAM power model.

6. Review of the key equation detail
====================================

One reviewer, given the requirements, the specification's RS lane sections
and the detail of the reformulated key equation (the 129-element array and
the alpha^-(n-k)s Forney factor), worked cases through it by reading and
with small scripts of the reference model, and the findings are listed
below.

.. list-table:: Findings K1 to K4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - A swap select or broadcast copy of delta_0 that is not written on the
       last seeding cycle (m = f) starts iteration r = f with a stale value,
       and neither register has a reset. At k = 224, one error 0x37 at
       column 200 with f = 0 and a stale swap of 0 gives L = 2 and one
       root, and the row fails. The same error with erasures at columns 5,
       60 and 130 (f = 3) gives L = 5 and four roots. Errors 0x44 at
       columns 10 and 20 (S_0 = 0) with a stale swap of 1 set gamma to 0,
       so the locator is all zeros, all 240 columns test as roots, 224
       pushes overrun the 64-entry correction buffer and the root count
       wraps.
     - serious
     - None needed. On the last seeding cycle ``swap`` is written from the
       value being written to delta_0 (not 0, with ``surplus`` at 0 and
       L = f from the load), and ``broadcast`` takes that value in the same
       cycle. ``swap`` is also cleared by reset, at the load and at the
       finish.
     - the cases ``reset_f0_single``, ``reset_f3_single``,
       ``reset_s0_zero`` and ``s0_zero_after_swap`` of the key equation
       unit testbench (``tests/unit/rs/``), in which a reset cuts the frame
       at its first iteration with ``swap`` set and the frame is sent
       again. All four pass. On an RTL copy that does not write ``swap``
       on the last seeding cycle, ``reset_f0_single``,
       ``reset_f3_single`` and ``s0_zero_after_swap`` fail. On a copy
       whose ``swap`` keeps its value over reset and from row to row,
       ``reset_f3_single``, ``reset_s0_zero`` and ``s0_zero_after_swap``
       fail, their S_0 = 0 rows with 96 buffer entries and the buffer
       overflow assertion
   * - K2
     - A Forney factor stepped on the enable of the term registers and
       multiplied into the omega sum of the same step is alpha^-(n-k)(s+1)
       at step s. Every error value is then off by alpha^-(n-k), wrong
       bytes are written back and the row is marked corrected. At k = 224,
       0x01 at column 239 becomes 0x16, 0x5A at column 0 becomes 0x08 and
       0x37 at column 100 becomes 0xE5.
     - minor
     - None needed. The factor starts at 1 on the load and steps with the
       term registers, and the pipeline registers it beside the omega sum
       (``factor_sum``), so the division stage multiplies the sum of step
       s by alpha^-(n-k)s.
     - the cases ``forney_c239_k224`` and ``forney_c0_k224`` and the same
       at k = 192 and 176, single errors whose correction buffer values
       are checked against the reference model. All six pass. The three
       column 0 cases fail on an RTL copy whose factor is one step ahead.
       Column 239 is a parity column, whose value is neither buffered nor
       written, so its cases pass on that copy and fail on a copy that
       buffers parity columns
   * - K3
     - The specification's section 5.7 and section 9 of the
       Weathervane-DMX implementation plan said that
       the discrepancy is computed and registered in a cycle of its own,
       never in the update cycle. In the array the next discrepancy is
       element 0's own update.
     - minor
     - Section 5.7.1 of the specification gives the discrepancy as
       delta_0, a register of the array, and its section 9 takes the
       discrepancy and the evaluator from registers of the array. Neither
       gives it a cycle of its own.
     - reading of sections 5.7 and 9 of the specification
   * - K4
     - A 129-element array synthesized at ss for 8.333 ns in area mode has
       its worst endpoint at ``theta`` through the last-seeding copy (a
       multiply, an XOR and a four-source select), with 0.16 ns of slack.
       With the swap select registered, its path arrives at 7.21 ns
       against 6.81 ns into ``delta``.
     - minor
     - None yet. On the last seeding cycle ``theta`` takes the new delta
       (a multiply and an XOR), selected among the load value, that value,
       delta_(j+1) and its own value. ``swap`` is a register loaded from a
       zero test of the value being written to delta_0. ``broadcast`` is
       the one operand register for Gamma_m and delta_0, fed by a
       three-way select on its D. A copy of ``theta`` from the ``delta`` register one cycle
       later would take the stage from n - k + 3 to n - k + 4 cycles
       without changing the row interval.
     - sign-off's parasitics of route_11 at ss, 120 MHz (run record
       speed_01): ``theta`` keeps +0.765 ns, ``swap`` +0.962 ns and
       ``delta`` +0.941 ns, against +0.446 ns for the block's worst path
       in the syndrome accumulators, so no change was made

Checked and found met by the same reading: every k, with 520 rows equal to
the model, zero syndromes, errata at capacity for many pairs of errors and
erasures, one erratum beyond it (the row fails), erasures only, f > n - k,
the correction buffer at 64 entries from 64 erasures, a stage time that
depends only on f and k, element indices of at most 128 with no overlap of
locator and evaluator in 4,000 random sets, the ranges of ``surplus`` and
L, the Forney factor alpha^-(n-k)s with s = 239 - c, a common scale that is
never 0 but through K1, a reset in mid-decode (the load clears delta),
about 4.8 ns of arrival in a speed-mapped synthesis, and an area about
equal to release 1.0's key equation (40,308 against 40,136 cells).

7. Review of the functional ECO
===============================

Release 2.1 adds the status unit's new setup bit as an ECO on the routed
layout of release 2.0. The plan of the change was reviewed first, from the
requirements, the plan, the released specification, the RTL of the
configuration registers, the writer and the parser, and the ECO stage and
configurations (E1 to E5). A second reviewer, who had no part in the
change, then worked cases through the RTL patch and the reference model
patch cycle by cycle, with simulations of its own on the patched RTL (N1 to
N5). The findings of both are listed below.

.. list-table:: Findings E1 to E5 and N1 to N5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The sign-off command allows twelve testbench runs and the design
       file lists twelve, so a thirteenth run fails the design check. In
       the existing ``blocks`` data every abandoned frame is followed by a
       fresh setup, so the mark's return never decides a status bit.
     - serious
     - No run is added. The change's cases are frames appended to the
       patched copies of ``blocks`` and ``mid_reset``, generated from the
       patched model. A script holds release 2.0's frames to a change of
       status byte 3 bit 1 alone. Frames that reach the bank 7 write
       queue overflow are appended too.
     - ``make eco-case-check``, seen to fail on five bad copies, and the
       function checks of both ECO configurations (run record
       verification_04): 12 of 12 runs, mutants 26 of 30 and 17 of 20,
       the bank 7 credit mutant caught
   * - E2
     - About 130 spare flops with their clock pins tied are register clock
       pins with no clock, which the sign-off command's constrained check
       reports in every mode at both grades.
     - serious
     - Spare flops hang on a ``clk_core`` leaf, gated by a phase clock
       gate or not, the one that needs the least wire, one to a leaf, with
       D, scan data and scan enable tied and Q open. They are named in the
       frozen table's exceptions with their reason. Ungated leaves alone
       put 439 register clock pins over the clock slew limit (run record
       eco_02).
     - the constrained, clocks and frozen checks of both ECO release runs,
       and the project's clock report on the ECO layout (run record
       eco_02)
   * - E3
     - The mark crosses from the writer in the west strip to the parser in
       the south channel, 1.5 to 2.5 mm. A flop that drives about 400 fF
       of wire breaks its capacitance limit and the 1.5 ns slew limit, and
       new scan stitches between leaves need hold repair at ff.
     - serious
     - The ECO stage repairs new and changed nets for slew, capacitance,
       setup and hold in func and shift at ss and ff under the 120 MHz
       constraints, sizing and buffering new and changed cells alone.
     - the electrical and slack checks of both ECO release runs (run
       record eco_02)
   * - E4
     - The scan shift simulation reads chain lengths from the base flow's
       chain report, and the clock and exit reports and their faults read
       the base DEF and parasitics, so they would judge ``route_11`` and
       pass.
     - serious
     - The ECO stage writes its own chain report. The project's checks and
       their faults read the ECO layout, its chain report and the
       parasitics of the ECO release runs, and the ECO configurations take
       their file entries from a file of their own.
     - the scan shift simulation, clock report and exit report of the ECO
       release (run record eco_02), and the faults of both ECO
       configurations
   * - E5
     - A setup marks frame N, N completes and its parse begins, and a
       frame start arrives before the first byte of N + 1. If the mark
       returned on every frame start while the writer still held N's
       mark, N + 1 would report a setup that never came.
     - serious
     - The writer's copy of the mark is cleared when the parser takes it,
       and a frame start returns only a mark that the writer still holds,
       which exists only in a begun frame.
     - the patched ``blocks`` case, whose first appended frame follows
       such a frame start and reports 0, and the model test of the rule
   * - N1
     - Reset sets the pending mark, but every stream, and every stream
       after a reset, opens with a setup that sets it anyway. A copy of
       the RTL whose mark resets to 0 passes all twelve runs, and fails
       only where the first frame after a reset has no setup before it.
     - serious
     - Not fixed in the bench. The locked cases open every stream and
       every stream after a reset with a setup, and frames may only be
       appended, so no run can show the reset value. The rule is held by
       the reference model's test and by the RTL's reset value, which
       equivalence checking carries to the layout. Listed as a gap in the
       release notes.
     - the model test of reset as a setup (``make eco-model-test``) and
       the equivalence of the ECO layout with the patched RTL; no
       testbench run
   * - N2
     - The first patch set changed the RTL and the model but not the
       datasheet, whose section 8.4 still said that bits 3:1 of byte 3
       are 0.
     - serious
     - The documents patch gives the bit and its rule in the datasheet's
       status unit section and the mark's registers in the specification.
     - the patched documents of ``make eco-sources``
   * - N3
     - The writer's copy of the mark is set only in a begun frame and is
       cleared with the frame's begun flag, so the return's begun term
       and the copy's clear each hide the other: a copy of the RTL without
       either passes every run.
     - minor
     - The return takes the writer's copy alone, with no begun term (RTL
       patch of commit 61ac327), and the case of a frame start between
       two complete frames follows a frame that carried the mark.
     - the patched ``blocks`` case
   * - N4
     - No listed case abandons a frame that carries no mark, so a return
       on every abandon of a begun frame passes.
     - minor
     - A frame with no mark is abandoned in the patched ``blocks`` case,
       and the frame after it reports 0.
     - the patched ``blocks`` case
   * - N5
     - Four of the model's own tests still expected byte 3 at 0, and no
       model test covered the bit.
     - minor
     - The model patch updates them and adds ten tests of the mark.
     - ``make eco-model-test`` (81 tests), in CI

Checked and found met by the second reading: setups in Fill, after a
frame's last byte (held through Decode and committed in Parse), two in one
frame and with unchanged fields, an abandon with and without a newer setup,
an invalid frame header, no selected service, frames dropped before
alignment, short and long blocks, and resets in Fill, Decode and Parse. A
setup commit, a first data byte, a frame start and the end of decode never
fall in one cycle, and the parser's clock gate is open in the cycle that
it takes the mark. The model and the RTL agree in every case.

8. Review of the metal-only ECO
===============================

Release 2.2 adds the frame's k code to status byte 3 as a change in the
interconnect of release 2.1's layout, made on its spare cells. The plan of
the change was reviewed first, from the requirements, the plan and the
released layout (M1 to M4). A second reviewer, who had no part in the
change, then read the RTL patch, the patched cases, the spare mapping and
its connections, and the stage's reports, and evaluated the mapping's
select over every value of its register inputs (K1 to K7). The findings of
both are listed below.

.. list-table:: Findings M1 to M4 and K1 to K7
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A used spare's output gains its first li1-to-met1 via. If the front
       end that must not change takes in mcon, every correct layout fails
       the mask comparison; if it means licon1 alone, no interconnect layer
       is compared and the mask list leaves out mcon and met1.
     - serious
     - Every layer and datatype of both flattened GDS files is compared.
       The front end is every layer below li1, named from the kit's layer
       map, and must not differ. The interconnect layers that differ form
       the mask list, which must hold mcon and met1.
     - ``make mask-list`` on the release 2.2 GDS, and ``make
       mask-list-fault``, which moves one spare in a copy of the GDS and
       must fail
   * - M2
     - A rerouted net loses all of its wires, so a touched net that release
       2.1 routed partly on met4 changes via3 and met4 even when its new
       route stays on met3, and the frozen layers fail.
     - serious
     - The frozen layers are via3, met4, via4 and met5 from the start. The
       mapping takes sources only from nets with nothing above met3 and
       lists the layers of every touched net, the routing stops at met3,
       and the stage fails if a rerouted net has a wire or via on via3 or
       above.
     - the frozen check of both metal configurations, ``m2_layers.rpt``
       (run record eco_03), and its fault, which adds a met4 net to the
       change log
   * - M3
     - No spare output had a net in release 2.1, so other nets' fixed met1
       can cover it, and routing with every other wire fixed fails.
     - serious
     - Before any spare is assigned, every spare output is checked in the
       2.1 DEF for a free li1-to-met1 access point with a way out on met1
       or met2. Spares are ranked by access first and distance second, and
       those passed over are listed. 155 of 1,872 outputs have no free
       point; none of them was nearer than a chosen spare.
     - the stage's routing (0 router violations, no open net) and the
       routing check of both metal configurations
   * - M4
     - A patch that takes bits 3:2 from the pending k, or zeroes them on an
       invalid header, passes every case if k changes only between frames.
     - serious
     - Six frames are appended to ``blocks``: every k code is reported, a
       setup changes k in a frame's Fill and others in its Parse, and an
       invalid header comes at k = 176. The comparison with release 2.1's
       cases covers 2.1's frames only and lists the appended ones. Hand
       faults showed that the existing data also catch such patches, since
       several cases change k inside a frame.
     - ``make metal-case-check``, the bench runs of both metal
       configurations, the hand faults of run record verification_05, and
       the faults ``k_code_unlatched`` and ``k_code_invalid_zero`` of both
       configurations (run record signoff_05)
   * - K1
     - No RTL with a wrong source of the code had been run against the
       cases, so M4's cover rested on reasoning and the mutant draw.
     - minor
     - Four hand faults were run on the twelve runs (pending code,
       unlatched code, zero on an invalid header, bits swapped). Two of
       them stand as faults of both metal configurations.
     - run record verification_05, and the faults of both configurations
   * - K2
     - The cases' description said that both setups of the frame after the
       8-row frame are taken in its parse, which is a close race that no
       run shows.
     - minor
     - The row now names the setups without their timing. The frame's
       reported code is checked either way.
     - the patched cases' README
   * - K3
     - The mask comparison would pass a GDS whose via3, met4, via4 or met5
       differs, which the DEF-level frozen check cannot see.
     - minor
     - Those four layers fail the comparison as the front end does.
     - ``make mask-list``
   * - K4
     - The mask list, the k code comparison and the layer check of the
       stage had no failure on record in a release run.
     - minor
     - The mask list and the layer check have faults in both metal
       configurations. The k code comparison failed on eight bad copies,
       recorded in run record verification_05.
     - the fault check of both configurations
   * - K5
     - The bound of the rerouted nets was 40 and was not derived.
     - minor
     - The change needs 18 rerouted nets, derived in run record eco_03 and
       in the configuration. The bound is 20, room for two blocking nets.
     - the goal check of both configurations
   * - K6
     - No review section, run record or release notes of release 2.2.
     - minor
     - This section, run record eco_03 and the release notes.
     - the documents
   * - K7
     - The stage's per-net slew report looped over scenes without using
       them, kept an unused figure and promised a load check that it did
       not make.
     - minor
     - The report gives each changed net's worst slew for the record, and
       the check of the whole design's slew, capacitance and fanout limits
       holds them.
     - m3 of the stage (run record eco_03)

Checked and found met by the second reading: the parser loads its copy of
k when the frame's decode ends, and nothing can change it before the status
unit is written, since the writer stays below column 239 while the parser
is busy; the frame's own k is reported after an invalid header, with no
selected service, for setups in Fill, Decode and Parse, an abandoned frame,
a frame start between complete frames, back-to-back frames, reset in any
phase and a FIFO stall in the first status word. The mapping's select
equals the STATUS_FIRST load condition (state 18 with ``out_ready``) over
all 2,048 values of its eleven register inputs, unreachable state codes
included, and the old functions of both bits are 0 wherever it is high, so
the AND-OR form is exact. Equivalence from reset covers the select, the
polarity of the data and every endpoint; it does not cover whether the RTL
is right, scan shift, the geometry, timing or states that reset never
reaches.

9. Review of the all-layer revision
===================================

Release 3.0 lays release 2.2's block out again on every layer: the
function of release 2.2 folded into the head sources, the spare cells
designed into the netlist and placement, and the clock distribution
redesigned so that the derated insertion meets its limit again. The plan of
the revision was reviewed first, from the requirements and the plan (A1 to
A4). The findings are listed below.

.. list-table:: Findings A1 to A4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The unit testbenches' frame model expects 0 in bits 27:25 of the
       first status word and draws every k code, so with the folded parser
       a frame at k = 192 sets bit 27 and the parser and output path unit
       tests fail. The configuration, writer and parser benches leave the
       new ports open, and the two k code faults patch a file that leaves
       the head.
     - serious
     - The unit testbenches and their frame model are folded with the RTL:
       they connect every new port, model the new-setup mark and expect
       the frame's k code in bits 27:26 and the mark in bit 25, each new
       check with a broken run. The faults patch ``rtl/parser.sv`` and
       stand in both grades' configurations.
     - ``make unit-test`` in CI, and the fault check of both release runs
       (run record verification_06)
   * - A2
     - The lock now holds release 2.2's patched cases, so a sign-off run at
       commit f1724a9, whose ``tests/cases`` hold release 2.0's data,
       fails its lock check, and release 1.0's commit lacks the 120 MHz
       limits file.
     - minor
     - None in the lock, which compares one set of paths. Older releases
       are rebuilt at their commits and stand on their release records,
       and the README says why a sign-off run there fails its lock check.
     - the README's release table
   * - A3
     - The project's clock report passed release 2.2's latest ``clk_core``
       register on its figure without derate (4.314 ns), while the derated
       figure (4.530 ns) was over the 4.5 ns limit.
     - minor
     - The clock report judges the latest register and the forwarded pins
       with the constraints' late derate, in both modes at both corners,
       and a fault shows it failing on the derated figure alone.
     - the clock report in ``make signoff``, and the fault
       ``clock_root_derated_late`` of both configurations (run record
       signoff_06)
   * - A4
     - Release 2.2's CI took 44 minutes from an empty folder, and dropping
       the ECO and metal stages saves only about 3.
     - minor
     - The function list and the layout list run side by side at pinned
       thread counts, and the two grades' route checks run together.
     - ``.ci/run`` on a clean clone with an empty HOME: 10 passed, 0 failed
       in 19 min 49 s from an empty build folder at the fold commit, and
       11 passed, 0 failed in 22 min at commit 3ec4966, which adds the
       spare report

The clock redesign and the spare cells were then given to a reviewer who
had no part in them, with the requirements, the plan, the scripts, the run
records and the layouts of each change alone and of the first run that
joined them (int_01), before the release layout was built. The reviewer
worked far, near and divided-clock sinks, shift mode, hold at ff, spare
flops as sinks, clusters at SRAM edges and dense pins, and the checks'
failure paths through them, and recomputed the figures (C1, C2 and P1 to
P4). The findings are listed below.

.. list-table:: Findings C1, C2 and P1 to P4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - On run int_01 the clock report fails skew within ``clk_core`` at ss,
       1.319 ns in func and 1.396 ns in shift: B2's SRAM clock pin lies at
       2.438 ns, two levels below tap north 1, whose tree the tree builder
       left with 1.14 ns of skew, while ``spare_048_flop`` lies at
       3.757 ns. The balance and the trim judge only each tree's mean, in
       which B2 is one sink of 739.
     - serious
     - A cluster holds a spare flop only where the register density table
       has registers within reach of its site (P2). The trees' own skew
       then stayed under 75 ps on every tree (run int_05). The trim's reading
       of a tree follows every buffer and inverter kind and stops the flow
       on any other cell, since run int_02 showed a tree read through an
       inverting buffer that it missed.
     - the clock report at ss and ff in both modes on the release layout
       (run record layout_01_release_3.0)
   * - C2
     - The trim's coarse passes predict a delay cell from the mean of its
       master, while the delay follows its load: ``clock_net_tap_south_0``
       lost a ``clkdlybuf4s50_2`` of 1.046 ns and regained the same master,
       twice, and ended 0.081 ns past its aim, outside the 0.06 ns
       tolerance.
     - minor
     - None in the coarse passes. The fine pass tries each delay cell in
       place at its own tree, and the clock report judges the result.
     - the trim log and the clock report of the release layout
   * - P1
     - The 150 um reach holds only where registers land: 36 of 154
       clusters lie more than 5 um from their sites (up to 24.6 um), and
       some sites lie in SRAM keep-outs, so 98 row points lie beyond
       150 um of a placed cluster, where no register stood on int_01.
     - minor
     - None in the grid. The spare report judges the reach from every
       register of the final layout and fails over 150 um.
     - the spare report in ``make signoff`` and its fault
       ``spare_cluster_removed``
   * - P2
     - Spare flops in stretches without registers (the north end of the
       west strip, the east ends of the channels) hang on taps up to
       1.6 mm away, and drew tap trees out from 11.6 to 18.4 mm of wire.
     - minor
     - As C1: 103 of 154 clusters hold a flop, those with registers within
       reach in the density table.
     - the clock report; ``flow/spare_cells.py``'s site list
   * - P3
     - The access check of the spare report has no configured fault, so a
       regression in it would pass the release runs unseen.
     - minor
     - The fault ``spare_output_covered`` lays a met1 stripe over one
       spare inverter and expects ``MISS spare_access``.
     - the fault check of both configurations
   * - P4
     - The grid is a uniform 140 um lattice over all row area, not one
       derived from register density: the clock corner, with no
       register, gets 8 clusters, and the north channel, with 60% of the
       registers, gets 40% of the clusters.
     - minor
     - None in the lattice, because unfenced logic moves between
       placements (the lane's key equation moved 1.8 mm between two runs
       that differed only in the spares), so a density grid would lose the
       reach. Register density decides which clusters hold a flop and
       which redundant sites go, and the specification says so.
     - the specification's spare section

10. Review of the power recovery
================================

Release 3.1 recovers workload power from release 3.0 on every layer with
the same function, outline, macros, grid and pins. The plan of the
recovery was reviewed from the requirements and the plan (G1 to G5). The
findings are listed below.

.. list-table:: Findings G1 to G5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A correction buffer register at the east end of the north channel
       under ``lane_clk`` and a gate of its own passes two gates, and the
       far sink's budget becomes (4.0 + 0.5) x 1.05 = 4.73 ns derated
       against 4.5 ns.
     - serious
     - Each register-level gate replaces the phase gate for its registers:
       it is clocked by the ungated ``clk`` and its enable is ``lane_open``
       ANDed with the load condition. Its copies stand beside the spine
       cell of each tap that its registers lie under, as release 3.0's
       phase gates do, with the tree below them.
     - the clock report's derated insertion in ``make signoff``
       (release notes of 3.1, section 4)
   * - G2
     - An empty key equation stage takes a row at edge t while its
       occupancy flag rises only at t, so a gate enabled by occupancy gives
       no edge at t.
     - serious
     - Every enable is the group's load condition before the edge, formed
       from registers outside its gate (state, valid and head flags on
       ``lane_clk`` or ``clk``), so the loading edge always passes. No gate
       per whole stage is used.
     - the twelve testbench runs and the unit testbenches of the gated
       units (run record verification_07)
   * - G3
     - A correction buffer enable held at 1 opens the gate for the whole
       search, but the per-entry load conditions keep every value, so no
       port changes.
     - serious
     - Each gate has a design assertion that checks on every ``clk_core``
       edge that its enable equals its group's load condition, written
       apart from the enable. Forced open, each fails the testbench and
       the unit tests. Mutants are simulated without assertions, so a
       mutant that only widens an enable is left to the command's proof
       (finding V2).
     - the testbench and unit test runs with each enable forced open
       (run record verification_07)
   * - G4
     - The configuration registers and the erasure flags load from the
       LDPC port on ``clk_div2``, and an enable formed from them would be a
       crossing into a gate latch one gate and a subtree early.
     - serious
     - Every enable comes from ``clk_core`` registers. The groups loaded
       from ``clk_div2`` (the erasure flags, the configuration registers,
       the writer's services) are not gated in release 3.1, and run record
       power_01 gives why.
     - the crossing check of both release runs, and the exit reports,
       which show no path from ``clk_div2`` into a gate latch
   * - G5
     - Downsizing must keep 120 MHz setup at +0.15 ns and leave out the
       SRAM pins. Section 10 of the plan claimed inferred gates. The
       transport port runs on ``clk_core`` and ``clk_div4``. The 120 MHz
       SRAM model is 8.9 mW.
     - minor
     - No downsizing was done, since the goals are met without it. The
       other three are in the plan's text and the specification.
     - the specification, sections 10.2 and 10.3

The list of gates and their enables was then given to a reviewer who had
no part in it, with the requirements, the plan, the specification's new
section and the RTL change. The review ran while the first two layouts of
release 3.1 (runs gate_01 and gate_02) were routed, not before the first
of them, and its findings changed the power check and the specification
but not the RTL or the layout. The reviewer worked the loading edge, pipeline fill, the first access after
reset, phase start and end, pushes while a head is granted and returns in
the same cycle as a consume, refill or push, timed the paths into the gate
latches at 120 MHz on a trial layout, and recomputed the power (V1 to V3).

.. list-table:: Findings V1 to V3
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The plan counts release 3.0's standard cells at 87.2 mW, but the
       SRAMs' Liberty view takes 36.0 mW of that (13.8 pJ on every
       ``clk0`` edge, selected or not), so the cells take 51.2 mW. The
       twelve SRAM clock gates alone remove about 34 mW and meet both
       goals with no saving in the standard cells.
     - serious
     - The breakdown states the SRAM view apart (run record power_01),
       the SRAM gates' saving is reported on its own line, and the power
       breakdown holds the standard cells to 43.5 mW at 108 MHz and
       48.3 mW at 120 MHz, 15% below release 3.0's. Release 3.0's layout
       fails that bar.
     - ``make power-breakdown`` and ``power-breakdown-120`` in ``make
       signoff``
   * - V2
     - Mutant runs simulate a netlist without the design assertions, so a
       mutant that holds a gate open changes no port and is caught only if
       the command proves it harmless. Mutant 18 of the draw, the lane
       phase gate's test enable inverted, survived that way.
     - minor
     - None in the design. The record lists the drawn mutants in the new
       logic, and says that a survivor that only widens an enable has no
       answer by test.
     - the mutant checks of both release runs (run record
       verification_07)
   * - V3
     - The specification said that SRAM read data is held until the next
       access and read then, that no clock gate stands outside
       ``phase_clock_gates``, that SRAM clock pins are balanced with their
       slice, and that every check runs on every edge, and named an open
       share column that the gate table lacked.
     - minor
     - The specification's sections 5, 7.4 and 10.3 are corrected.
     - the specification

Checked by the same reading and found sound: each enable equals the union
of its registers' load conditions; every enable comes from ``clk_core``
registers outside its own gate; the paths into the gate latches keep
+0.99 ns or more at ss at 120 MHz on a trial layout, and hold +2.0 ns;
the SRAM read data paths keep +1.37 ns (frame banks) and +0.65 ns (FIFOs);
``scan_en`` drives every new test enable and every register stays in the
chains; and every enable term is reset to 0 or ANDed with ``lane_open``.

11. Review of the compact derivative
====================================

The compact derivative (release C1.0) lays release 3.1's netlist out in a
die of 6.6 mm2 or less beside the product's outline. Its plan was reviewed
from the requirements, the whole plan, the new limits and release 3.1's
floorplan scripts and records (K1 to K5). The findings are listed below.

.. list-table:: Findings K1 to K5 of the compact derivative's plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - Each SRAM has ``clk0``, ``csb0``, ``web0`` and seven ``addr0`` bits
       on met3 on its west edge, so every gap carries ten wires of the
       SRAM east of it. A west strip of 150 to 200 um at 6.6 mm2 leaves
       23 to 40 um per gap, about 180 to 300% of the capacity of the gap
       between B4 and B5, which already ran at 117% at 60 um.
     - serious
     - Release 3.1's crossings were measured gap by gap
       (``scripts/gap_crossings.tcl``). The first column gap widens to
       80.26 um, and only the two gaps whose crossings need 16.4 and
       12.0 um narrow, to 20 um without rows. The banks-in-three-rows
       arrangement was judged first and overflowed three times as much.
     - run record outline_compact, and global routing of every candidate
       before any was routed
   * - K2
     - The pin script set every pin to release 2.2's abstract, which puts
       ``tp_clk`` outside a 3,040 um die. The writer's fence, the trunk's
       channels and the SRAM rows were literals of the product.
     - serious
     - Every input that differs stands in the layout's own files
       (``flow/layouts``): outline, SRAM places and orientations,
       blockages, regions, fences, reset place, trunk spines and pin
       shifts along each edge. The product's values are today's.
     - ``make release-layout`` in CI (the product's final DEF equals
       release 3.1's by checksum)
   * - K3
     - The derated-insertion fault added 0.26 pF, sized to release 3.1's
       tree. On a shorter tree it passes the clock report, and the
       release run's fault check fails.
     - serious
     - The faults find their targets by role, and the derated fault's
       load is solved from each layout's own clock report for 4.375 ns
       without derate (0.248 pF on the product, 0.271 pF on the
       derivative). The crossing fault's swap of the ``clk_div2`` root
       gave only 0.50 ns on the derivative, so a load at the gate's
       output is solved from its exit report for 0.85 ns, and none is
       added on the product, where the swap gives 0.95 ns.
     - the fault checks of all four release runs
   * - K4
     - A second full-size layout in CI about doubles the layout work on
       the same cores.
     - minor
     - The derivative's checks run as a third list at four pinned
       threads beside the product's. Through detailed routing CI took
       36 minutes, but four routing checks at once ran out of memory, so
       CI takes the derivative through global routing with its early run.
       The README gives the measured time.
     - the README's CI time
   * - K5
     - The north channel's fill, the far sink's distance and the spare
       count were misstated, and a sign-off run at release 3.1's commit
       fails its lock check once the lock holds the derivative's files.
     - minor
     - The plan's text is corrected, the netlist's 154 clusters stand on
       the derivative's own lattice, and the README says that release 3.1
       stands on its record.
     - the spare report on the derivative, and the README

The chosen floorplan was then given to a reviewer who had no part in it,
with the requirements, the plan, the layout's files and scripts, the
outline record, release 3.1's measured crossings and the placed and
globally routed database, before the first routed run. The reviewer
recomputed the outline, the SRAM places, the gaps against their
crossings, the channels, the pins, the trunk and the grid (L1 to L4).

.. list-table:: Findings L1 to L4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The writer's fence (176.64 to 476.64 by 1,025.44 um up) overlapped
       the fence of B4's slice (1,024.94 to 1,065.74 um) over 300 x 40 um.
       The shared box placed at 82% density against 50% elsewhere, in
       front of 40 of B4's data pins.
     - minor
     - The writer's fence starts at 1,066.24 um, and the fence step stops
       the flow on any two fences that overlap (seen to stop on the old
       place).
     - the floorplan stage of every run
   * - L2
     - The balance after the tree put the derivative's latest tree at
       3.998 ns, 0.31 ns after the product's, because the key equation
       array's gate copy at the east north tap drove 972 registers across
       640 um and took 1.32 ns below the gate. Five spare flops stood in
       the west strip beside B0 with no register within 150 um.
     - minor
     - The north spine takes four taps (750 um between taps). The spare
       table was made again from the placement with the derivative's own
       lattice, and no spare flop stands beside B0 now.
     - the clock budget record and the clock report of the derivative
   * - L3
     - The scan pins stayed at x 327.75 to 356.27 on the south edge, under
       B8, 172 um from the nearest row, and six ``scan_out`` drivers were
       pushed into the gap east of B8, 540 to 590 um away.
     - minor
     - The south pins move 210 um west, over the clock corner's rows,
       keeping their order, layer and edge.
     - the floorplan check's corner reach and the pin check
   * - L4
     - The layout file said the 20 um gaps give about six times what their
       crossings need, where the measured needs (16.4 and 12.0 um) give
       1.2 and 1.7 times.
     - minor
     - The comment gives the measured ratios. On the placed derivative
       the second gap carries 30 signals and the third 24, against about
       43 met2 and 18 met4 tracks each.
     - run record outline_compact

Checked by the same reading and found sound: the die of 6,595,639 um2 at
1.39994:1, the core of 6.397 mm2 and 68.2% utilization at placement; every
SRAM flush with the east core edge, with its pins facing a channel and its
top edge within 0.16 um of the 6.9 um grid; the 20 um gaps without rows;
the transport pins centred in the south channel's mouth; three taps per
channel at 951 um (four on the north spine since L2) and about 3.86 mm of
trunk to the far tap against 4.29 mm on the product; the reset synchronizer within 2,382 um of every
register; and a grid of 78 met5 straps per supply fed at both ends, whose
drop per strap stays near release 3.1's. These are placement estimates,
and the SRAM figures rest on the typical-only view.
