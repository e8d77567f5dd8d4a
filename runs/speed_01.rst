..
   ==========================================================================
   speed_01.rst : closing the layout at 120 MHz
   ==========================================================================

=================================================
Runs route_10 and route_11: closure at 120 MHz
=================================================

1. Run route_10: release 1.0's RTL at 120 MHz
=============================================

The first run took release 1.0's RTL unchanged through the flow with the
120 MHz functional constraints (``constraints/func_120.sdc`` in synthesis,
in the flow's repair constraints and in the ECO stage), to find which
paths besides the key equation miss at the new period. Synthesis
estimated the miss as below.

::

   [FLOW-040] 73564 cells, 11384 of them registers, area 4068192.3; the clock of 8.33 ns is missed by 0.51 ns
   [FLOW-046] the latest path runs from gen_lane[0].u_rs_lane/u_key_equation.state[0]$_DFFE_PN0P_/Q
              to gen_lane[0].u_rs_lane/u_key_equation.delta[2]$_DFFE_PP_/D

Placement gave a worst slack of -1.14 ns with ideal clocks, and the
routed layout read +0.12 ns by the flow's own final report. The sign-off
command's slack check on the routed layout (run record extraction_01,
section 1) gave -0.066 ns at ss:

::

   fail setup/func/ss_100C_1v60: -0.066285 ns (at least 0), gen_bank[1].u_slice.ret_valid$_DFF_PN0_/Q to u_parser.tag_byte[2]$_DFFE_PP_/D

The Berlekamp-Massey discrepancy (``u_key_equation.state[2]`` to
``delta[5]``, 22 data stages) stood at +0.063 ns after repair had upsized
it, and the worst path was a read return into the parser's tag byte. The
release 1.0 structure therefore met 120 MHz only by the width of its
repair, with no margin for the bias found in run record extraction_01.
The key equation was replaced as the specification's RS lane section
gives it, and that change is cited in the run record of RTL changes.

2. Run route_11: the reformulated key equation
==============================================

The second run is the release 2.0 RTL, with the key equation as a
129-element array. Synthesis gave the figures below. The lane grew by
19,446 cells, mostly the second multiplier of every element and the
array's theta registers, and the outline of release 1.0 was kept.

::

   [FLOW-040] 92908 cells, 11400 of them registers, area 4203529.6; the clock of 8.33 ns is missed by 0.69 ns
   [FLOW-046] the latest path runs from gen_lane[0].u_rs_lane/u_syndrome.consume_word[0]$_DFFE_PN0P_/Q
              to gen_lane[0].u_rs_lane/u_syndrome.syndromes[470]$_DFFE_PP_/D

The estimate's worst path had moved to the syndrome accumulators, which
synthesis times with longer wires and less repair than the layout. At
placement, with scan flops, clock gates, OCV and uncertainty in and ideal
clocks, the worst slack was -0.41 ns (TNS -5.50 ns), against -1.14 ns for
route_10. Global routing left 326 congested gcell edges and no edge short
of tracks (route_09: 1,931), and its timing report read +0.43 ns.
Detailed routing finished with no violation.

The sign-off command's routing, slack, clocks and electrical checks passed
on route_11 at both grades, with these figures:

::

   weathervane_dmx_120  setup_slack_ns=0.44584 hold_slack_ns=0.098632 clock_skew_ns=0.4267 clock_latency_ns=4.1498
   weathervane_dmx      setup_slack_ns=1.243696 hold_slack_ns=0.098632

3. Worst paths by class
=======================

The worst setup slack of each class of path at ss, in the 120 MHz
functional mode with sign-off's parasitics of route_11, is given below.
The classes whose cycle count the requirements or the locked testbench
fix are marked.

.. table:: Worst setup slack by class at ss, 120 MHz (ns)

   =================================== ========= ================================================================
   Class                               Slack     Path
   =================================== ========= ================================================================
   syndrome accumulators               +0.446    ``u_syndrome.consume_half`` to ``u_syndrome.syndromes[98]``
   parser length sum                   +0.461    ``u_parser.length_sum[0]`` to ``length_sum[18]``
   erasure locator                     +0.533    ``u_rs_erasure.column[1]`` to ``scaled[460]``
   key equation                        +0.641    ``u_syndrome.syndromes[325]`` to ``u_key_equation.key_degree[5]``
   SRAM read to its register (fixed)   +0.809    ``gen_fifo[1]`` ``dout0[0]`` to ``rd_data[0]`` (estimate)
   bank slice registers                +1.012    ``u_writeback.wb_req_bank[1]`` to ``gen_bank[0].u_slice.head[93]``
   Chien search and Forney             +1.040    ``u_chien_forney.odd_sum[0]`` to ``divide_inverse[3]``
   reset release (fixed)               +1.743    ``u_reset_sync.stage_2`` to ``u_ldpc_port.ldpc_ready`` (recovery)
   grant to the bank pins (fixed)      +2.255    ``gen_bank[6].u_slice.head_valid[2]`` to ``u_macro/din0[1]``
   =================================== ========= ================================================================

No class misses, so no further RTL change was made for timing. The array
itself is not among the worst paths of the key equation, whose worst
endpoint is the length register loaded with the zero-syndrome test at the
row's start. Into the array's registers the worst slack is +0.765 ns at
``theta`` (from ``broadcast[5]``, the last seeding cycle's copy),
+0.941 ns at ``delta``, +0.962 ns at ``swap`` and +0.675 ns at
``broadcast``. Every crossing between the three
functional clocks keeps at least 1.737 ns at ss in the project's exit
report, and crossing skew is at most 0.148 ns.

4. Parasitics of the views
==========================

The hand-off views now extract in OpenROAD with the kit's cut resistances,
as the ECO stage does (run record extraction_01, section 3). On route_11
their ss file equals the sign-off run's, apart from the date line:

::

   diff <(grep -v '^*DATE' build/views/weathervane_dmx_ss_100C_1v60.spef) \
        <(grep -v '^*DATE' build/so120_run1/parasitics/ss_100C_1v60.spef) | wc -l
   0

5. Not checked
==============

* The figures above come from a run of four sign-off checks, not a whole
  run. The release runs are in run record signoff_03.
* Paths through the SRAMs rest on their typical-only view and are
  estimates.
