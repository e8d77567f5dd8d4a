..
   ==========================================================================
   clock_03_extraction.rst : clock trees on the trim's extraction and sign-off's
   ==========================================================================

===================================================
Run clock_03: the clock trim's extraction, route_11
===================================================

1. Cause
========

The clock trim (``flow/clock_trim.tcl``) runs after detailed routing. It
extracts the layout in the router, takes the mean register latency of each
tree below a tap or clock gate at ss, and adds or removes delay cells until
the trees meet one target within 0.06 ns. Sign-off judges the same trees on
OpenRCX's extraction, which reads short nets lower than the router does
(run record extraction_01). The tree of this release is frozen, so route_11
was measured on both extractions and left as it is. The figures are meant
for the next base-layer release.

2. The trim's extraction
========================

The flow settings set ``RCX_RULES`` to the kit's
``rules.openrcx.sky130A.max.calibre``. The platform's ``config.mk`` is read
after them and sets ``RCX_RULES`` to its own ``rcx_patterns.rules`` with a
plain assignment, and that assignment wins. The flow's environment under
the project's settings holds:

::

   RCX_RULES=$FLOW_HOME/platforms/sky130hd/rcx_patterns.rules

The clock trim and the flow's final report therefore extract with the
platform's rules file. That file holds one model, so it serves every
corner. Two checks show that this study reads what the trim read. The
router's extraction of ``6_final.odb`` with the platform's file equals the
flow's ``6_final.spef`` (935.6 pF in all, only node numbers differ). The
tree means taken on it, times the constraints' 1.05 late derate, equal the
trim's last figures in ``clock_trim.log`` within 1 ps on all 19 trees.
Section 5 of run record extraction_01 assumed that the trim reads the
kit's rules file, as the ECO stage then did. It does not.

The next table compares the total capacitance of each net on route_11 with
sign-off's figure at ss, for the platform's rules and for the kit's max
rules in the router.

.. table:: Capacitance by net size at ss, router against sign-off

   ====================== ======= =============== ===============
   Sign-off net total     Nets    Platform rules  Kit's max rules
   ====================== ======= =============== ===============
   under 0.3 fF           5,803   1.53            1.62
   0.3 to 1 fF            32,655  1.36            1.43
   1 to 3 fF              30,040  1.15            1.23
   3 to 10 fF             18,346  1.08            1.16
   10 to 32 fF            7,675   1.01            1.08
   32 to 100 fF           6,157   0.97            1.03
   over 100 fF            1,686   0.93            0.99
   all nets               102,362 0.99            1.06
   ====================== ======= =============== ===============

Both files read short nets 15 to 62% high. The clock is carried by large
nets, and there the platform's file reads low. On the 139 clock nets over
50 fF (trunk, spines, taps and the upper levels of the trees) it gives 0.88
times sign-off's capacitance and 0.77 times its resistance, where the kit's
rules give 0.98 and 0.90. Over all 1,188 clock nets the platform's file
gives 0.99 and 0.83. Part of the resistance gap is the via3 and via4
cut resistance that the router's database holds at the platform's values
(run record extraction_01, section 2).

3. Runs
=======

Three sets of parasitics of route_11 (final DEF sha256 ea1b021eeb73) were
read by ``make clock-report`` at ss and ff in both modes, each with its own
``CHECK_SPEF_DIR`` and ``CHECK_DIR``. They are listed below.

.. table:: Parasitics read by the clock report

   ================ ================================================ =================================
   Set              Extraction                                       Folders in ``build/trim_study``
   ================ ================================================ =================================
   sign-off         the 108 MHz release sign-off run's SPEF files    ``signoff``, ``checks_signoff``
   platform rules   the router's extraction of ``6_final.odb`` with  ``router``, ``checks_router``
                    the platform's file, as the trim runs it, the
                    same file for both corners
   kit rules        the same with the kit's max rules at ss and min  ``router_calibre``,
                    rules at ff, as the flow settings intend         ``checks_router_calibre``
   ================ ================================================ =================================

All twelve sessions end in ``CLOCK REPORT PASS``. The sign-off set gives
the released reports in ``runs/reports/clock`` line for line, apart from
the parasitics line. The tree means come from one more session per set and
corner in functional mode. It reads the layout as the clock report does
and walks each tree with the trim's own procedures (``flow/clock_trees.tcl``),
without derates. That session is not kept in the repository.

4. Clock report figures
=======================

The next table gives the clock report's figures on the trim's extraction
(platform rules) and on sign-off's, in functional mode. Crossing skew is
the capture latency less the launch latency of the pair of largest
magnitude.

.. table:: Functional mode, trim's extraction against sign-off's (ns)

   ===================================== =============== =============== =============== =============== =====
   Figure                                ss, trim        ss, sign-off    ff, trim        ff, sign-off    Limit
   ===================================== =============== =============== =============== =============== =====
   ``clk_core`` registers                3.799 to 4.114  3.882 to 4.280  1.464 to 1.638  1.442 to 1.591  4.5
   ``clk_div2`` registers                3.838 to 3.842  3.855 to 3.860  1.421 to 1.425  1.396 to 1.400  5.0
   ``clk_div4`` registers                3.877 to 3.879  4.019 to 4.021  1.488 to 1.490  1.466 to 1.467  5.0
   ``ldpc_clk`` pin                      4.127           4.147           1.536           1.510           5.0
   ``tp_clk`` pin                        4.206           4.348           1.621           1.593           5.0
   skew within ``clk_core``              0.315           0.398           0.174           0.149           0.6
   skew within ``clk_div2``, with pin    0.289           0.292           0.115           0.114           0.6
   skew within ``clk_div4``, with pin    0.330           0.329           0.133           0.127           0.6
   crossing ``clk_div2`` to ``clk_core`` +0.023          +0.080          +0.072          +0.078          0.7
   crossing ``clk_div4`` to ``clk_core`` +0.131          +0.148          +0.087          +0.086          0.7
   crossing ``clk_core`` to ``clk_div2`` -0.059          -0.318          -0.153          -0.136          0.7
   crossing ``clk_core`` to ``clk_div4`` -0.078          -0.155          -0.087          -0.070          0.7
   latest ``clk_core``, late derate      4.319           4.495           1.720           1.670
   ===================================== =============== =============== =============== =============== =====

Shift mode moves the same way, as the next table shows. Every register
and both pins carry ``scan_clk`` there, and no path crosses clocks.

.. table:: Shift mode, trim's extraction against sign-off's (ns)

   ===================================== =============== =============== =============== =============== =====
   Figure                                ss, trim        ss, sign-off    ff, trim        ff, sign-off    Limit
   ===================================== =============== =============== =============== =============== =====
   registers, all trees                  3.807 to 4.122  3.871 to 4.297  1.423 to 1.640  1.401 to 1.596  4.5
   ``ldpc_clk`` pin                      4.135           4.163           1.538           1.515           5.0
   ``tp_clk`` pin                        4.214           4.364           1.623           1.598           5.0
   skew within ``scan_clk``              0.407           0.493           0.217           0.197           0.6
   latest ``clk_core`` tree, late derate 4.328           4.512           1.722           1.675
   ===================================== =============== =============== =============== =============== =====

The derated latency is shown by the report and not judged, since the limit
applies to the latency without derates. At ss in shift mode it lies 12 ps
over 4.5 ns at sign-off and 0.17 ns under it on the trim's extraction.

The ``clk_core`` lines at ss in functional mode, on the trim's extraction
and then on sign-off's, are below.

::

   clk_core  clk_core   11368    12   3.799-4.114      4.319   4.50   0.315  pass (estimate)
   clk_core  clk_div2      28   -0.059   -0.019   0.70  pass   u_clock_reset.u_reset_sync.stage_2$_DFF_P_/CLK -> u_ldpc_port.byte_data[0]$_DFFE_PN0P_/CLK

   clk_core  clk_core   11368    12   3.882-4.280      4.495   4.50   0.398  pass (estimate)
   clk_core  clk_div2      28   -0.318   -0.042   0.70  pass   u_clock_reset.u_reset_sync.stage_2$_DFF_P_/CLK -> u_ldpc_port.byte_data[0]$_DFFE_PN0P_/CLK

5. What the trim leaves at sign-off
===================================

The trim sets each tree's mean latency. The next table gives those means
at ss on both extractions, by region from the clock pin at the southwest
corner outward, with the part of the difference that lies above the tree's
root (trunk, spine and tap).

.. table:: Tree means at ss, functional mode, without derates (ns)

   =========================== ============================== ===== ====== ======== ========== ==========
   Tree net                    Root                           Sinks Trim   Sign-off Difference Above root
   =========================== ============================== ===== ====== ======== ========== ==========
   *West strip*
   ``net176``                  ``clk_div2`` gate                 25  3.841    3.857     +0.017     +0.014
   ``clock_net_tap_west``      tap west                         696  3.856    3.904     +0.048     +0.016
   ``_2187__tap_west``         parser gate, tap west copy        64  3.949    3.979     +0.030     +0.011
   ``_2189_``                  erasure gate                     200  4.019    4.064     +0.045     +0.016
   *South channel*
   ``_2187_``                  parser gate                      893  3.889    4.003     +0.114     +0.090
   ``clock_net_tap_south_0``   tap south 0                      313  3.865    4.009     +0.143     +0.089
   ``clock_net_tap_south_1``   tap south 1                      147  3.898    4.021     +0.123     +0.119
   ``_2187__tap_south_1``      parser gate, tap south 1 copy     71  3.881    4.021     +0.141     +0.121
   ``clock_net_tap_south_2``   tap south 2                      214  3.976    4.143     +0.167     +0.132
   ``net178``                  ``clk_div4`` gate                 19  3.878    4.020     +0.143     +0.136
   *North channel*
   ``clock_net_tap_north_0``   tap north 0                      625  3.918    4.112     +0.194     +0.111
   ``_2187__tap_north_0``      parser gate, tap north 0 copy    114  3.885    4.035     +0.150     +0.114
   ``_2189__tap_north_0``      erasure gate, tap north 0 copy   339  4.107    4.266     +0.158     +0.113
   ``_2188_``                  lane gate                       3157  3.951    4.129     +0.178     +0.111
   ``clock_net_tap_north_1``   tap north 1                      710  3.887    4.128     +0.241     +0.179
   ``_2187__tap_north_1``      parser gate, tap north 1 copy     32  3.942    4.164     +0.222     +0.178
   ``_2188__tap_north_1``      lane gate, tap north 1 copy     2868  4.026    4.246     +0.220     +0.177
   ``clock_net_tap_north_2``   tap north 2                      587  3.995    4.237     +0.242     +0.197
   ``_2188__tap_north_2``      lane gate, tap north 2 copy      339  3.907    4.128     +0.222     +0.197
   =========================== ============================== ===== ====== ======== ========== ==========

At ss, sign-off reads every tree later than the trim did. The difference is
0.02 to 0.05 ns in the west strip, 0.11 to 0.17 ns in the south channel and
0.15 to 0.24 ns in the north channel, and 0.18 ns weighted by sinks. About
three quarters of it lies above the roots, in the met4 and met5 trunk and
spines whose capacitance and resistance the platform's file reads low. The
error grows with the trunk's length from the pin, so a trim aimed at one
target on the router's figures leaves the far trees late at sign-off. The
error varies by 0.225 ns between trees, nearly four times the trim's
tolerance. On route_11 the spread of the tree means grows from 0.267 to
0.408 ns and the skew within ``clk_core`` from 0.315 to 0.398 ns. The
latest ``clk_core`` register moves from 4.114 to 4.280 ns, which leaves
0.22 ns under the 4.5 ns limit where the trim saw 0.39 ns. It lies above
the design target of 4.0 ns (section 7.2 of the specification) on both
extractions.

The crossings move with the trees. The reset synchronizer's last stage
(``u_clock_reset.u_reset_sync.stage_2``) hangs in the tree of tap north 1
and launches into the LDPC port registers below the ``clk_div2`` gate in
the west strip. Sign-off reads it 0.275 ns later than the trim's extraction
does, and the capture register 0.016 ns later, so the ``clk_core`` to
``clk_div2`` skew grows from -0.059 to -0.318 ns. The ``clk_div4`` gate
lies at the east end of the south channel and moves by 0.14 ns, like
``tp_clk``, so the skew within ``clk_div4`` hardly changes.

At ff the trim's file is the same one, while sign-off extracts with the
kit's min rules. There the trim's extraction reads every tree 0.02 to
0.05 ns later than sign-off, and the skew within ``clk_core`` is 0.174 ns
against 0.149 ns. The trim does not aim at ff, and no ff figure comes near
a limit.

With the kit's rules in the router, as the flow settings intend, the error
is smaller but has the same pattern. The next table compares the three
sets.

.. table:: The three extractions, functional mode (ns)

   ======================================= ============ ============ ========= ============ ============ =========
   Figure                                  ss, platform ss, kit      ss,       ff, platform ff, kit      ff,
                                           rules        rules        sign-off  rules        rules        sign-off
   ======================================= ============ ============ ========= ============ ============ =========
   latest ``clk_core`` register            4.114        4.237        4.280     1.638        1.552        1.591
   skew within ``clk_core``                0.315        0.346        0.398     0.174        0.115        0.149
   spread of tree means                    0.267        0.343        0.408     0.204        0.140        0.185
   sign-off less router, by tree           +0.017 to    -0.051 to              -0.052 to    -0.005 to
                                           +0.242       +0.069                 -0.020       +0.040
   crossing ``clk_core`` to ``clk_div2``   -0.059       -0.197       -0.318    -0.153       -0.082       -0.136
   ======================================= ============ ============ ========= ============ ============ =========

With the kit's rules, sign-off reads the north trees 0.03 to 0.07 ns later
and the west and south trees 0.01 to 0.05 ns earlier than the router. The
error still varies by 0.12 ns between trees, twice the trim's tolerance.

6. Next base-layer release
==========================

The trim must balance the trees on sign-off's extraction. The ECO stage
already extracts each corner in OpenROAD from the DEF that it writes, with
``scripts/views/extract.tcl``, the kit's cut resistances and the corner's
rules file (run record extraction_01, section 3). The trim should extract
the same way at ss, which removes the error of 0.02 to 0.24 ns between
trees found here. Should the router's extraction stay, ``RCX_RULES`` must
be given on the flow's make command line, because a flow setting is
overridden by the platform's. That alone still leaves 0.12 ns between
trees.

The trim's own figures must not be counted as insertion margin. At ss the
latest ``clk_core`` register lies 0.17 ns later at sign-off, and the
divided trees up to 0.14 ns later. The design target of 4.0 ns at ss is
missed on both extractions, and any step toward it must be read on
sign-off's figures. The clock report on sign-off's parasitics, which
``make signoff`` runs, stays the judge of every trimmed tree.

7. Not checked
==============

* The trim was not run again on any extraction, because the tree of this
  release is frozen. The skew that a trim on sign-off's extraction would
  reach was not measured.
* Setup and hold were not compared. The exit report was not run on the
  router's files.
* The 120 MHz constraints were not run.
* Both router sets keep the cut resistances of the router's database. An
  extraction in the router with the kit's cut resistances was not made.
* The tree means were taken in functional mode only. Shift mode was judged
  by the clock report alone.
* The sign-off command was not run. The sign-off set is the parasitics of
  the 108 MHz release run of route_11.
