..
   ==========================================================================
   clock_04_budget.rst : clk_core stage budget and the release 3.0 trees
   ==========================================================================

=====================================================
Runs clock_04: stage budget and the release 3.0 trees
=====================================================

1. Budget of release 2.2
========================

The latest ``clk_core`` register of release 2.2 was traced stage by stage
with ``make clock-budget`` (``scripts/clock_budget.tcl``) on the metal
layout and the parasitics of the 108 MHz release run, at ss in functional
mode. The path is listed below. Each stage counts its cell and the wire
that it drives.

.. table:: Latest clk_core path of release 2.2 at ss, without derates

   ====== ============================================ ============ ====== ======= =========
   Stage  Cell                                         Master       Stage  Arrival Wire (um)
                                                                    (ns)   (ns)
   ====== ============================================ ============ ====== ======= =========
   mux    ``u_clock_reset.u_core_mux.u_cell``          mux2_8       0.382  0.382   40
   trunk  ``clock_trunk_north``                        clkbuf_16    0.446  0.828   1,295
   trunk  ``clock_trunk_north_0``                      clkbuf_16    0.546  1.374   1,061
   trunk  ``clock_spine_north_0``                      clkbuf_16    0.636  2.010   1,070
   trunk  ``clock_spine_north_1``                      clkbuf_16    0.574  2.585   1,011
   pad    ``clock_pad18067``                           clkbuf_2     0.292  2.877   7
   gate   lane gate, tap north 1 copy                  sdlclkp_4    0.381  3.258   56
   tree   five inverter levels                          inv, clkinv  0.874  4.132
   leaf   ``clkbuf_leaf_97__2188__tap_north_1``        clkinv_16    0.182  4.314   383
   ====== ============================================ ============ ====== ======= =========

The mux stage holds 0.053 ns of port wire. The register is
``gen_lane[0].u_rs_lane.u_writeback.slot_data[14]``, at 4.530 ns with the
late derate (4.547 ns in shift mode, over the same path). The next table
sets the stages against the budget of the specification's clock tree
section.

.. table:: Stage totals of release 2.2 against the budget (ns)

   ===================== ======== ======== ========
   Stage                 Measured Budget   Over
   ===================== ======== ======== ========
   clock mux             0.382    0.4      -0.019
   trunk                 2.203    2.1      +0.103
   delay cells           0.292    none     +0.292
   clock gate            0.381    0.5      -0.119
   tree below the gate   1.056    1.0      +0.056
   total                 4.314    4.0      +0.314
   ===================== ======== ======== ========

The delay cell on the latest path is the largest excess. The trim put it
there because the router's extraction read the far trees up to 0.24 ns
early (run record clock_03_extraction), so it is mended in the trim, not
in a stage. Of the designed stages the trunk is furthest over. It spends
2.20 ns on 4.44 mm of wire, 0.50 ns/mm against the 0.37 ns/mm of the
budget, so it was redesigned first.

2. Trunk
========

Each trunk stage is loaded by its wire's capacitance, not its resistance.
The delay calculation of ``clock_trunk_north_0`` at ss reads:

::

   Pi model C2=0.023 Rpi=0.166 C1=0.181, Ceff=0.185
   ------- input_net_transition = 0.298
   Table value = 0.510

Each trunk stage drives about a millimetre of met3 and met4, 0.17 to
0.25 pF at sign-off, with only 0.03 to 0.05 ns of wire delay, while the
``clkbuf_16`` that drives it takes 0.41 to 0.59 ns. A double-width rule halves a
resistance that costs little and adds area capacitance, so it was not
tried. The Liberty tables at ss give the choice below, at 0.2 pF.

.. table:: Trunk cells at ss, 0.2 pF load and 0.2 ns input slew

   ============= ============ ========= ==========
   Cell          Input (pF)   Delay (ns) Slew (ns)
   ============= ============ ========= ==========
   clkbuf_16     0.0075       0.484     0.321
   clkinv_16     0.038        0.258     0.208
   inv_16        0.034        0.313     0.282
   ============= ============ ========= ==========

``flow/clock_trunk.tcl`` now builds the north trunk and spines of
``clkinv_16`` cells. The south and west trunks keep ``clkbuf_16``
cells, because their trees are early and every inverter input loads the
clock mux. A tap on an inverted spine net is an inverter, and the gate
copies on such a net hang behind a ``clkinv_8`` of their own
(``clock_gates_tap_north_*``), so that every tap net and every gate input
carries the clock true. The stock tree step copies clock inverters out to
their loads before it builds, which removed the inverting taps in the
first trial (``CTS-0056``), so the trunk cells are held as built until
the step after the tree frees the taps for delay cells.

Run ``clock_04_trunk`` measured the first inverter trunk after the tree,
on the router's estimate from placement with the kit's max rules. The
trunk to the first north spine took 0.93 ns, against 2.01 ns in release
2.2, and the latest register lay at 3.587 ns. Its path then passed a
lane gate tree of 3,626 registers with eight levels, 1.53 ns below the
gate with its leaf, the stage furthest over its budget.

3. Trees below the gates
========================

On release 3.0's netlist with release 2.2's trunk (run ``clock_04_base``)
the latest path already spent 1.42 ns below its gate, with the leaf. A
gate group of more than 1,000 registers is now split along the long
side of its box into parts of equal count, each with a gate copy of its
own beside the spine. The lane gate's groups of 3,626 and 2,361 registers
became four parts of 907 and three of 787. The table below gives the tree
builder's own figures after the tree at ss, for runs ``clock_04_trunk``
(one gate a tap) and ``clock_04_split``.

.. table:: Lane gate trees after the tree (ns)

   ============================ ========= ====== =====================
   Tree                         Registers Levels Latency below the gate
   ============================ ========= ====== =====================
   tap north 0, one gate        3,626     8      1.35
   tap north 1, one gate        2,361     5      1.33
   tap north 0, four parts      907 each  5 to 6 0.94 to 1.02
   tap north 1, three parts     787 each  5 to 6 0.87 to 1.06
   ============================ ========= ====== =====================

Run ``clock_04_split`` gave 1.16 ns below the gate on the latest path,
with the leaf, and 3.533 ns at the latest register.

4. Balance and trim on sign-off's extraction
============================================

The balance after the tree pads each tree up to the latest. On release
3.0's netlist with release 2.2's trunk (run ``clock_04_base``) the
latency of each tree without its delay cells was taken three ways: from
placement after the tree on the flow's wire values, from placement with
the kit's max rules, and on sign-off's extraction of the routed layout.
The table below gives the spread over the 19 trees.

.. table:: Tree latency after the tree against sign-off's, ss (ns)

   ================================== =================
   Estimate                           Sign-off less it
   ================================== =================
   flow's wire values                 -0.48 to -0.12
   kit's max rules                    -0.13 to +0.06
   ================================== =================

With the kit's rules 15 of the 19 trees lay within 0.04 ns. The balance
therefore estimates with them (``tools/clock_estimate.tcl``), and the
repair after it goes back to the flow's values. Lockup latches, which
close on the other edge, no longer count in a tree's mean.

``flow/clock_trim.tcl`` now writes the routed layout as DEF after each
pass and extracts it in OpenROAD with ``scripts/views/extract.tcl``, the
kit's ``rules.openrcx.sky130A.max.calibre`` and the kit's cut
resistances, as the views and sign-off do. The rules files are named by
``CLOCK_TRIM_RULES_SLOW`` and ``CLOCK_TRIM_RULES_FAST`` in
``flow/config.mk``, because the platform's settings replace
``RCX_RULES``. The target stays the lowest latency that every tree
reaches with its own delay cells taken out. Delay cells come in steps of
about 0.2 ns, three times the tolerance, so a fine pass then tries each
delay cell of a tree still outside half the tolerance in nine sizes and
keeps the one change that brings it nearest its aim, as the timer reads
it on the extracted wires. After the trim, hold between the clocks is
read at ff by ``scripts/exit_timing.tcl`` in a session of its own. A
first version read it in the router's session with both corners loaded
and gave 1.069 ns from ``clk_core`` to ``clk_div2``, where the session at
ff alone gave 0.142 ns, because the divided clocks took the slow
corner's latency up to their gates.

The trim log of run ``clock_04_fine`` shows the passes:

::

   target 3.506 ns
   pass 1: removed 7, added 3 delay cells, 14 nets routed again
   pass 2: removed 1, added 1 delay cells, 2 nets routed again
   resize   _2187__tap_north_1_2                          clock_pad10122 sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_4, 0.005 ns off the target
   fine trim: 11 delay cells added or resized, 26 nets routed again

The means of the 24 trees at ss with the late derate spread as below.

.. table:: Tree means on sign-off's extraction at ss, with the late derate (ns)

   ================== ============== ============== ==============
   Run                Before trim    After pass 2   After fine pass
   ================== ============== ============== ==============
   clock_04_route     3.37 to 3.67   3.37 to 3.58   not run
   clock_04_fine      3.37 to 3.67   3.37 to 3.58   3.45 to 3.62
   clock_04_lead      3.37 to 3.68   3.31 to 3.59   3.38 to 3.61
   clock_04_ceiling   3.37 to 3.68   3.31 to 3.59   3.37 to 3.58
   ================== ============== ============== ==============

On ``clock_04_lead`` the fine pass gave an early tree without delay cells
(tap north 2) a new one that overshot its aim by 0.11 ns, and that tree
held the latest register. The fine pass now leaves no tree later than
half the tolerance past its aim, since the latest tree sets the insertion
delay (run ``clock_04_ceiling``).

5. Divided trees
================

On run ``clock_04_fine`` the hold from ``clk_core`` to ``clk_div2`` at ff
fell to 0.150 ns, against 0.207 ns in release 2.2, and in shift mode the
forwarded pins lay 0.31 ns after the divided registers and set the skew
within ``scan_clk`` (0.415 ns). The divided trees are now aimed 0.10 ns
before the others, in the balance and in the trim
(``flow/clock_trees.tcl``). Run ``clock_04_lead`` moved that hold to
0.221 ns, the hold from ``clk_div2`` to ``clk_core`` from 0.276 to
0.210 ns and the forwarded pins from 3.67 to 3.53 ns at ss.

6. Results
==========

The next table compares every clock figure of the clock report on
sign-off's parasitics: release 2.2's release run, release 3.0's netlist
with release 2.2's trunk and trim (``clock_04_base``), and run
``clock_04_ceiling``, whose SPEF files were extracted with
``scripts/views/extract.tcl`` as sign-off does. Figures are at ss in
functional mode unless marked.

.. table:: Clock figures before and after (ns)

   ============================================ =========== ============== ============== =====
   Figure                                       Release 2.2 clock_04_base  clock_04_ceil. Limit
   ============================================ =========== ============== ============== =====
   ``clk_core`` registers                       3.888-4.314 3.920-4.319    3.116-3.438
   latest ``clk_core``, late derate             4.530       4.535          3.610          4.5
   same, shift                                  4.547       4.527          3.601          4.5
   ``clk_div2`` registers, late derate          4.054       4.122          3.387          5.0
   ``clk_div4`` registers, late derate          4.224       4.359          3.392          5.0
   ``ldpc_clk`` pin, late derate                4.356       4.455          3.706          5.0
   ``tp_clk`` pin, late derate                  4.566       4.716          3.734          5.0
   skew within ``clk_core``                     0.427       0.399          0.323          0.6
   skew within ``clk_div2``, with pin           0.292       0.320          0.309          0.6
   skew within ``clk_div4``, with pin           0.329       0.348          0.328          0.6
   skew within ``scan_clk``, shift, with pins   0.493       0.572          0.440          0.6
   crossing ``clk_div2`` to ``clk_core``        +0.185      +0.053         +0.129         0.7
   crossing ``clk_div4`` to ``clk_core``        +0.155      -0.138         +0.120         0.7
   crossing ``clk_core`` to ``clk_div2``        -0.319      -0.324         -0.185         0.7
   crossing ``clk_core`` to ``clk_div4``        -0.157      +0.125         -0.177         0.7
   worst clock slew                             0.429       0.377          0.325          0.40
   latest ``clk_core`` at ff, late derate       1.680       1.671          1.383          4.5
   skew within ``clk_core`` at ff               0.158       0.148          0.168          0.6
   skew within ``scan_clk`` at ff, with pins    0.203       0.224          0.168          0.6
   forwarded pins at ff, late derate            1.673       1.732          1.378          5.0
   worst clock slew at ff                       0.184       0.166          0.151          0.40
   ============================================ =========== ============== ============== =====

Crossing skew is the pair of largest magnitude, capture less launch.
Release 2.2 and ``clock_04_base`` were read by the clock report before
it judged slew, so their slew has no verdict. Every report of
``clock_04_ceiling`` ends in ``CLOCK REPORT PASS`` at ss and ff in both
modes, and every exit report in ``EXIT REPORT PASS``.

The next table gives hold at ff between the clocks, from the exit report
in sessions at ff alone.

.. table:: Hold slack at ff, functional mode (ns)

   ============================ =========== ============= ============= ================
   Launch to capture            Release 2.2 clock_04_fine clock_04_lead clock_04_ceiling
   ============================ =========== ============= ============= ================
   ``clk_core`` to ``clk_core`` 0.098       0.077         0.090         0.101
   ``clk_core`` to ``clk_div2`` 0.207       0.150         0.221         0.217
   ``clk_core`` to ``clk_div4`` 0.276       0.286         0.314         0.314
   ``clk_div2`` to ``clk_core`` 0.262       0.276         0.210         0.210
   ``clk_div4`` to ``clk_core`` 0.489       0.343         0.478         0.478
   ============================ =========== ============= ============= ================

Sign-off's slack check (``signoff run ... --only slack``) gave the
figures below. Release 2.2's are those of its release runs.

.. table:: Sign-off slack (ns)

   ================ ============= ============= ============= =============
   Grade            Release 2.2   Release 2.2   clock_04_     clock_04_
                    setup         hold          ceiling setup ceiling hold
   ================ ============= ============= ============= =============
   108 MHz          +1.245        +0.098        +1.108        +0.101
   120 MHz          +0.450        +0.098        +0.434        +0.101
   ================ ============= ============= ============= =============

The 120 MHz check on ``clock_04_lead`` gave +0.434 and +0.090 ns.

The last stage budget, of ``clock_04_ceiling`` at ss on sign-off's
extraction, is below. The latest register
(``gen_lane[0].u_rs_lane.u_writeback.slot_data[75]``) hangs below the
lane gate copy of tap north 1.

.. table:: Stage totals of clock_04_ceiling against the budget (ns)

   ===================== ======== ======== ========
   Stage                 Measured Budget   Over
   ===================== ======== ======== ========
   clock mux             0.459    0.4      +0.058
   trunk, four stages    1.298    2.1      -0.802
   delay cell            0.267    none     +0.267
   clock gate            0.368    0.5      -0.132
   tree below the gate   1.047    1.0      +0.047
   total                 3.438    4.0      -0.562
   ===================== ======== ======== ========

The trunk now takes 0.30 ns/mm over its 4.39 mm. The clock mux is
0.06 ns over, because it drives the input of a ``clkinv_16``. The delay
cell stays because the tree without it would lie 0.20 ns before the
target. Its tree is the latest of the trim at 3.583 ns with the late
derate, against a target of 3.502 ns.

7. Clock report and fault
=========================

From this release the clock report judges the latest register and the
forwarded pins with the constraints' late derate, against 4.5 and 5.0 ns,
in both modes at both corners, and slew at every pin of the clock network
against 0.40 ns at both corners. The fault ``clock_root_derated_late``
adds 0.33 pF at the clock mux output in the ss SPEF. On
``clock_04_ceiling`` the report then read:

::

   clk_core  clk_core   11371    12   3.992-4.379      4.598   4.50   0.387  FAIL (estimate)
   MISS insertion_clk_core insertion of clk_core through the clk_core tree is 4.598 ns with the late derate

The figure without derate stays under 4.5 ns, so the report as it stood
in release 2.2 would have passed it. The same change also takes four
trunk inputs over the slew limit. The added capacitance is fixed, so the
fault keeps the figure without derate between 4.29 and 4.5 ns only while
the latest register lies within about 0.09 ns below and 0.12 ns above
today's 3.438 ns. The fault ``clock_tap_delay_cell`` now names
``clock_tap_north_1``, the north tap that is still a buffer, and reads
6.364 ns on the same layout.

8. Not checked
==============

* Sign-off's slack check ran on ``clock_04_ceiling`` at both grades and on
  ``clock_04_lead`` at 120 MHz only. No other sign-off check was run on
  these layouts.
* The faults were played by hand with the configuration's commands on
  ``clock_04_ceiling``, not by sign-off's fault check.
* A double-width rule on the trunk, and more taps per channel, were not
  tried.
* The spare flops planned for release 3.0 are not in this netlist. They
  join the trees below the taps as ordinary registers, and the gate split
  and the trim take them as they come.
* The trim was measured in functional mode only. Shift mode was judged by
  the clock report.
* The estimate that the balance uses was compared with sign-off's on
  ``clock_04_base`` only.
