..
   ==========================================================================
   hold_02_clock_core_ff.rst : hold within clk_core at ff on gate_02 and int_05
   ==========================================================================

=====================================================================
Run hold_02: hold within clk_core at ff on releases 3.1 and 3.0
=====================================================================

1. Layouts
==========

The worst hold slack within ``clk_core`` at ff fell from 0.143 ns on
release 3.0 (run int_05) to 0.095 ns on release 3.1 (run gate_02), and
neither figure had been traced. Release 3.1's layout was read as the
product's build folder holds it, whose final DEF has release 3.1's
sha256. Release 3.0's layout was rebuilt at its commit, c87e406, with
``make gds LAYOUT_CORES=4 SYNTH_THREADS=4`` in a clone with a build folder
of its own, in 773 s, and its final DEF has int_05's sha256. The table
below lists the two layouts.

.. table:: The two layouts

   ======= ======= ======== ================ ====================
   Run     Release Commit   Final DEF sha256 Hold within
                                             ``clk_core`` at ff
   ======= ======= ======== ================ ====================
   int_05  3.0     c87e406  ef879c542f79     0.143 ns
   gate_02 3.1     69a8a2c  e66f29b27d7d     0.095 ns
   ======= ======= ======== ================ ====================

Both layouts were extracted at ff and ss with the views' rule
(``scripts/views/extract.tcl``, the kit's min rules at ff and max rules at
ss). ``make exit-report`` passed at ff in both modes on both layouts, with
``CHECK_SPEF_DIR`` naming a folder that holds the ff file. Its gate_02
reports equal those in ``runs/reports/exit``, and its int_05 reports equal
those of release 3.0's release runs (run record signoff_06), apart from
the line that names the parasitics. The paths were read with
``scripts/hold_trace.tcl`` in a timing session of the exit report's layout
script, at ff in both modes and at ss in functional mode. It groups the
worst hold slack by endpoint pin and by the capture register's clock
branch (its last clock gate, or its tap where no gate stands above it),
lists the worst paths with both clock arrivals, and reports them with the
clock paths expanded.

2. Paths
========

On both layouts the figure is set by scan data inputs (SCD), where a scan
chain passes from one register's output straight to the next register's
scan input. The constraints hold ``scan_en`` low in functional mode, but
the SCD hold check of the scan flop has no condition, so these hops are
timed in both modes and give the same paths and slack in shift mode, where
they are real. The worst slack of each group of endpoints is given below.

.. table:: Worst hold slack within clk_core by endpoint pin, functional mode (ns)

   ========================= ========= ====== ======= ====== =======
   Endpoint pin              Endpoints int_05 gate_02 int_05 gate_02
                             (gate_02) ff     ff      ss     ss
   ========================= ========= ====== ======= ====== =======
   SCD                       11,346    0.143  0.095   0.439  0.550
   D                         11,358    0.164  0.165   0.701  0.716
   SRAM inputs (estimate)    552       0.216  0.233   0.692  0.804
   ``scan_out`` ports        16        0.255  0.238   0.943  0.771
   RESET_B                   1,127     0.414  0.377   1.125  1.133
   clock gate enables (GATE) 47        0.560  0.668   1.731  2.054
   ========================= ========= ====== ======= ====== =======

The functional data inputs did not move (0.164 and 0.165 ns), and no hold
repair buffer stands on any path in the tables below. At ss the worst path
of each layout is another scan hop, from ``scan_in[5]`` into the parser on
int_05 and between two write-back entries of the lane on gate_02. The
endpoint counts are gate_02's, and int_05 has the same counts apart from
15 gate enables and 11,347 scan inputs. The five worst paths of gate_02
and the three worst of int_05 are listed in the next table. Launch is the
early clock arrival at the launching register, capture the late arrival
at the capturing register, and the requirement the 0.050 ns hold
uncertainty less the reconvergence credit, plus the library hold time, so
that the slack is launch plus data less capture less requirement.

.. table:: Worst hold paths within clk_core at ff, with derates (ns)

   ======= ========================================== ================================================ ====== ===== ======= =========== =====
   Run     Startpoint                                 Endpoint (SCD)                                   Launch Data  Capture Requirement Slack
   ======= ========================================== ================================================ ====== ===== ======= =========== =====
   int_05  ``u_parser.column[7]``                     ``u_key_equation.theta[541]``                    1.195  0.206 1.334   -0.076      0.143
   int_05  ``u_writeback.wb_req_addr[5]``             ``u_writeback.slot_address[14]``                 1.204  0.197 1.331   -0.073      0.143
   int_05  ``gen_bank[0].u_slice.ret_valid``          ``u_chien_forney.search_values[187]``            1.199  0.207 1.329   -0.067      0.144
   gate_02 ``gen_bank[5].u_slice.tail[87]``           ``gen_bank[5].u_slice.rd_credit``                1.180  0.223 1.431   -0.124      0.095
   gate_02 ``gen_bank[5].u_slice.tail[12]``           ``gen_bank[5].u_slice.p_credit``                 1.185  0.221 1.430   -0.123      0.098
   gate_02 ``gen_bank[4].u_slice.ret_id[0]``          ``gen_bank[4].u_slice.rd_credit``                1.183  0.217 1.417   -0.120      0.102
   gate_02 ``gen_bank[6].u_slice.tail[92]``           ``u_key_equation.theta[606]``                    1.186  0.198 1.360   -0.080      0.105
   gate_02 ``u_writeback.entry_columns[310]``         ``u_writeback.entry_columns[363]``               1.178  0.206 1.354   -0.076      0.106
   ======= ========================================== ================================================ ====== ===== ======= =========== =====

The lane's registers are named below ``gen_lane[0].u_rs_lane``. On int_05
the three paths end under copies of the ``lane_clk`` phase gate and start
under a copy of ``lane_clk`` or ``parser_clk`` or on the ungated tree, and
their capture clocks lie 0.13 to 0.14 ns after their launch clocks. On
gate_02 the three worst paths each start at a queue register of a bank
slice, which release 3.1 gates
(``queue_clk``, the specification's section 10.3), and end at a credit
register of the same slice, which stays on the ungated ``clk_core`` of
the north tap 0. The next two start and end under register-level gates of
the lane, the key equation array's copy at the north tap 1 and the
write-back entry gate, whose copies land 0.05 ns apart.

3. Clock paths
==============

Release 3.1's gates moved most registers of the slices of banks 0, 1, 4
and 5 from the tree of the north tap 0 onto their queue gates, and the
tree builder copies each gate once for each tap that its registers lie
under, beside that tap's spine cell (run record layout_02_release_3.1).
The table below gives the ``clk_core`` arrival at ff at the registers of
the branches that meet on the worst paths.

.. table:: clk_core arrival at ff by clock branch, late with derate (ns)

   ================================================== ========= ====== ========= =======
   Branch                                             int_05    int_05 gate_02   gate_02
                                                      registers mean   registers mean
   ================================================== ========= ====== ========= =======
   north tap 0, ungated                               654       1.335  161       1.417
   ``gen_bank[5]`` queue gate, copy at north tap 0    none             102       1.306
   ``gen_bank[4]`` queue gate                         none             121       1.306
   latest other branch                                733       1.406  64        1.364
   earliest branch                                    32        1.261  1         1.272
   ================================================== ========= ====== ========= =======

The latest other branch is the north tap 1 on int_05 and the north tap 2
on gate_02. The earliest is ``erasure_clk`` on int_05 and the west copy of
the bank 8 queue gate on gate_02. On int_05 the north tap 0 drove 618
slice registers, and the chains hopped between neighbours of one slice on
one tree, often on one leaf. On gate_02 it drives 161 registers, of which
53 are slice registers that no gate takes (credits, valid flags and
pending tags), 80 are registers of ``u_rs_scheduler`` and 28 are spare
flops. That tree is now the latest of all, 0.11 ns after the queue gate
trees of banks 4 and 5, and the chains still hop between them. The
clock paths of the worst path of each layout are compared below, as
arrivals at the output of each stage.

.. table:: Clock paths of the worst path at ff, arrival after each stage (ns)

   ======================= ================================================= ===== ================================================ =====
   Stage                   int_05                                            ns    gate_02                                          ns
   ======================= ================================================= ===== ================================================ =====
   **launch, early**
   mux, trunk and spine    ``mux2_8``, two ``clkinv_16``,                    0.505 the same cells                                   0.497
                           ``clock_spine_north_0``
   gates' tap              ``clock_gates_tap_north_0`` clkinv_8              0.577 the same cell                                    0.586
   balance padding         clkdlybuf4s25_2, clkbuf_2                         0.794 clkdlybuf4s25_2, clkbuf_2                        0.813
   gate copy               ``parser_clk`` at north tap 0, sdlclkp_4          0.885 ``gen_bank[5]`` queue gate at north tap 0,       0.908
                                                                                   sdlclkp_4
   gated tree              buf_12, inv_16, inv_16, buf_12 leaf               1.195 buf_12, inv_16, clkinv_16 leaf                   1.180
   **capture, late**
   mux, trunk and spine    the same cells                                    0.558 the same cells                                   0.549
   gates' tap or padding   ``clock_gates_tap_north_0``, clkdlybuf4s25_2      0.819 ``clock_pad17171`` clkdlybuf4s50_2               1.004
   gate copy or tap        ``lane_clk`` at north tap 0, sdlclkp_4            0.934 ``clock_tap_north_0`` clkinv_16                  1.157
   tree                    six inverters, the last an inv_8 leaf             1.334 inv_16, inv_4, inv_16, clkinv_16 leaf            1.431
   ======================= ================================================= ===== ================================================ =====

Both paths share the trunk to the spine of the north channel's first
tap, and on int_05 also the gates' tap below it, so the reconvergence
credit is 0.061 ns on int_05 and 0.052 ns on gate_02. The capture clock
therefore lies 0.078 ns after the launch clock on int_05 and 0.199 ns
after it on gate_02, credit taken.

The trim's log gives the same trees at ss, as tree means with the late
derate on the trim's extraction. On int_05 the north tap 0 tree lay at
3.536 ns against a target of 3.553 ns, with two delay cells. On gate_02 it
lies at 3.782 ns against a target of 3.588 ns, with one
``clkdlybuf4s50_2`` (``keep clock_net_tap_north_0 3.782 ns``), while the
bank 5 queue gate copy lies at 3.566 ns. That is the delay cell that the
trim's fine pass keeps since gate_01, because the lighter cell that it
chose there broke the 0.40 ns slew limit at the tap's input (run record
layout_02_release_3.1). The tree was left 0.194 ns after the target and
0.216 ns after the bank 5 copy at ss, which the branch table shows as
0.11 ns at ff.

4. Cause
========

The hold within ``clk_core`` at ff fell because release 3.1's queue gates
split each bank slice at the north tap 0 over two trees that the trim left
0.2 ns apart at ss, and the scan chains run straight from the queue
registers on the earlier tree into the credit registers on the later one.
The worst paths of the two layouts differ as follows.

.. table:: Worst path within clk_core at ff, int_05 against gate_02 (ns)

   ============================ ====== ======= ===============
   Figure                       int_05 gate_02 Change of slack
   ============================ ====== ======= ===============
   launch clock, early          1.195  1.180   -0.015
   data (clock to Q and wire)   0.206  0.223   +0.017
   capture clock, late          1.334  1.431   -0.097
   reconvergence credit         0.061  0.052   -0.009
   library hold time (SCD)      -0.065 -0.121  +0.056
   hold uncertainty             0.050  0.050   0
   slack                        0.143  0.095   -0.048
   ============================ ====== ======= ===============

The clocks take 0.121 ns, mostly by the later capture clock. The
capturing ``sdfrtp_1`` of the credit register has a hold time at SCD
0.056 ns more negative than the ``sdfxtp_1`` of int_05's worst endpoint,
and the launching register's output takes 0.017 ns longer, which gives
back 0.073 ns. The same endpoints read as follows on the other layout.

.. table:: Worst hold path into the same endpoints at ff (ns)

   ================================= ============================== ====== =============================== =======
   Endpoint (SCD)                    int_05 startpoint              int_05 gate_02 startpoint              gate_02
   ================================= ============================== ====== =============================== =======
   ``gen_bank[5].u_slice.rd_credit`` ``tail[17]``, same leaf        0.285  ``tail[87]``, queue gate        0.095
   ``gen_bank[5].u_slice.p_credit``  ``u_parser.credit[13]``        0.258  ``tail[12]``, queue gate        0.098
   ``gen_bank[4].u_slice.rd_credit`` ``ret_data[24]``, same tap     0.397  ``ret_id[0]``, queue gate       0.102
   ``u_key_equation.theta[541]``     ``u_parser.column[7]``         0.143  ``theta[542]``, same leaf       0.336
   ``u_writeback.slot_address[14]``  ``u_writeback.wb_req_addr[5]`` 0.143  ``slot_address[35]``, same leaf 0.240
   ================================= ============================== ====== =============================== =======

The chains are stitched by location and grouped by clock root, which is
the clock mux for every flop, so a register-level gate does not keep a
chain on its own tree. Repair buffers play no part, since every path
above is a direct wire from an output to a scan input.

No fix was made. Both grades meet hold at both corners with the 0.050 ns
uncertainty, and the functional data inputs keep 0.165 ns at ff. Two
changes would give the margin back, and neither was tried: a delay cell
ahead of the north tap 0 that meets the slew limit and lands nearer the
target, or chains that keep a gated group's registers apart from the
ungated registers of their slice.

5. Crossings at ff
==================

The two crossings with ``clk_div2`` were traced on both layouts at ff in
functional mode. Their worst slack by endpoint pin is given below.

.. table:: Worst crossing hold slack at ff by endpoint pin, functional mode (ns)

   ============= ======= ====================== ====== =======
   Launch to     Pin     Endpoints              int_05 gate_02
   capture               (int_05, gate_02)
   ============= ======= ====================== ====== =======
   core to div2  SCD     5, 3                   0.233  0.244
   core to div2  D       14, 14                 0.608  0.533
   core to div2  RESET_B 14, 14                 0.992  1.732
   div2 to core  D       101, 101               0.299  0.271
   div2 to core  SCD     5, 3                   0.410  0.432
   ============= ======= ====================== ====== =======

Here core stands for ``clk_core`` and div2 for ``clk_div2``. The worst
paths of gate_02 are listed below with the figures of section 2. For the
scan pin the launch column holds the port's arrival.

.. table:: Worst crossing hold paths of gate_02 at ff, with derates (ns)

   ============ ====================================== ================================= ====== ===== ======= =========== =====
   Launch to    Startpoint                             Endpoint                          Launch Data  Capture Requirement Slack
   capture
   ============ ====================================== ================================= ====== ===== ======= =========== =====
   core to div2 ``scan_in[0]``                         ``u_ldpc_port.skid[6]`` SCD       1.215  0.274 1.253   -0.008      0.244
   core to div2 ``u_deinterleaver.erased_columns[19]`` ``u_ldpc_port.byte_data[7]`` SCD  1.218  0.278 1.254   -0.115      0.357
   core to div2 ``u_deinterleaver.byte_accept``        ``u_ldpc_port.skid_full`` D       1.220  0.529 1.254   -0.037      0.533
   div2 to core ``u_ldpc_port.byte_data[0]``           ``u_deinterleaver.cfg_data[0]`` D 1.135  0.463 1.349   -0.022      0.271
   div2 to core ``u_ldpc_port.byte_data[6]``           ``u_deinterleaver.cfg_data[6]`` D 1.135  0.477 1.350   -0.022      0.284
   ============ ====================================== ================================= ====== ===== ======= =========== =====

The scan entry still sets the ``clk_core`` to ``clk_div2`` figure, as on
int_05 (run record hold_01), and the reverse figure is still set by the
writer's configuration registers on the west tap. Both equal the trim's
own hold session on gate_02 (0.244 and 0.271 ns). The ``clk_div2``
registers capture at 1.253 to 1.255 ns and the west tap's registers at
1.348 to 1.353 ns.

6. Commands
===========

The commands below were run, in each clone with its own build folder. The
release 3.1 clone took a copy of the product's final database and DEF,
the SRAM views and the chain report, and the ``-o`` keeps make from
rebuilding the layout.

::

   make -o build/flow/6_final.def build/views/weathervane_dmx_ff_n40C_1v95.spef \
        build/views/weathervane_dmx_ss_100C_1v60.spef
   mkdir -p build/hold/parasitics
   cp build/views/weathervane_dmx_ff_n40C_1v95.spef build/hold/parasitics/ff_n40C_1v95.spef
   make -o build/flow/6_final.def exit-report CHECK_CORNERS=ff_n40C_1v95 \
        CHECK_SPEF_DIR=build/hold/parasitics
   CHECK_DEF=build/flow/6_final.def CHECK_SPEF=build/hold/parasitics/ff_n40C_1v95.spef \
     CHECK_LEFS="..." CHECK_LIBS="... ff_n40C_1v95.lib build/flow/views/...lib" \
     CHECK_SDC=constraints/func.sdc CHECK_MODE=func CHECK_CORNER=ff_n40C_1v95 CHECK_TREE=1 \
     CHECK_WIRE_RC=flow/wire_rc.tcl CHECK_WORK=build/hold/trace CHECK_REPORT=build/hold/trace/func.rpt \
     HOLD_ENDPOINTS="..." $TIMING_SHELL -exit -no_init -threads 1 scripts/hold_trace.tcl

Here TIMING_SHELL is the timing shell that ``tools/flow.mk`` names, and
the trace ran likewise in shift mode and at ss. The release 3.0 clone ran
``make gds LAYOUT_CORES=4 SYNTH_THREADS=4`` at commit c87e406 first, and
then the same commands, with the trace script taken from the release 3.1
clone. The exit report's scripts and the
functional constraints are the same at both commits.

7. Not checked
==============

* Sign-off and the clock report were not run on either layout here. The
  exit reports were compared with the release runs' reports instead.
* The extracted files were not compared with the release runs'
  parasitics, which the build folders do not hold.
* The exit report ran at ff only. The ss figures of section 2 come from
  the trace script alone.
* The 120 MHz constraints were not read. Hold does not depend on the
  period, and both grades' release runs gave 0.095 ns.
* The ``clk_div4`` crossings were judged by the exit report's verdicts
  only (0.298 and 0.531 ns on gate_02).
* Neither change of section 4 was tried.

8. Compact derivative
=====================

The same trace on the compact derivative's layout follows in that layout's
own run record.
