..
   ==========================================================================
   extraction_01.rst : the ECO stage's own extraction against sign-off's
   ==========================================================================

===============================================
Run extraction_01: parasitics of the ECO stage
===============================================

1. Cause
========

When no sign-off parasitics are newer than its database, the ECO stage
extracts the wires itself. On route_09 it then read setup at ss 0.157 ns
below the figure from the sign-off run's parasitics (section 6 of run
record eco_01). The gap was studied on the trial layout of release 1.0's
RTL closed at 120 MHz, with the 120 MHz functional constraints. Sign-off
with ``--only slack`` gives these lines on it:

::

   fail setup/func/ss_100C_1v60: -0.066285 ns (at least 0), gen_bank[1].u_slice.ret_valid$_DFF_PN0_/Q to u_parser.tag_byte[2]$_DFFE_PP_/D
   figures: period_ns=8.333 setup_slack_ns=-0.066285 hold_slack_ns=0.079017

The stage, with its own extraction, read the same worst path lower:

::

   slack before ss_100C_1v60   setup  -0.101 ns  tns    -0.317 ns  hold   0.473 ns  tns     0.000 ns

The gap lies in the SPEF file alone. The stage's session was given
sign-off's file and read -0.069 ns, and sign-off's timer was given the
stage's file and read -0.098 ns. The router's extractor is a different
engine from OpenRCX, which sign-off runs, although both read the same
rules file (``rules.openrcx.sky130A.max.calibre``). It puts more
capacitance on short nets. A 3.2 um met1 net between two cells
(``net14776``) gets 0.878 fF against sign-off's 0.699 fF, with nearly the
same resistance. Over all 85,127 nets the excess shrinks with net size,
as the next table shows.

.. table:: Capacitance by net size at ss, router against sign-off

   ====================== ======= =================
   Sign-off net total     Nets    Router / sign-off
   ====================== ======= =================
   under 0.3 fF           4,984   1.60
   0.3 to 1 fF            24,009  1.43
   1 to 3 fF              25,141  1.22
   3 to 10 fF             15,177  1.16
   10 to 32 fF            7,798   1.08
   32 to 100 fF           6,118   1.03
   over 100 fF            1,900   1.00
   all nets               85,127  1.05
   ====================== ======= =================

The largest nets (``net2660`` 0.502 against 0.487 pF, ``net661`` 0.497
against 0.467 pF) come out slightly lower, and their resistance is 6 and
29% lower. Total resistance is 9.29 against 9.70 Mohm. Clock trunks and spines
are large nets, so the clock arrives 0.03 to 0.06 ns early in the router's
file, at launch and capture alike. Paths of many small gates lose most. Most of the 22 data stages of the
Berlekamp-Massey discrepancy path (``u_key_equation.state[2]`` to
``delta[5]``) drive 3 to 14 fF and are 2 to 15 ps slower each. The next
table gives the three worst endpoints at ss in the stage's session.

.. table:: Worst setup paths at ss, one session, only the SPEF changed (ns)

   ================================= ============ ============ =========
   Endpoint                          Sign-off     Router       Gap
   ================================= ============ ============ =========
   ``u_parser.tag_byte[2]``          -0.069       -0.102       0.032
   ``u_key_equation.delta[5]``       +0.063       -0.082       0.145
   ``u_parser.tag_byte[4]``          +0.117       +0.037       0.080
   ================================= ============ ============ =========

On ``delta[5]`` the data path is 0.139 ns longer, and the launch and
capture latencies are 0.037 and 0.041 ns shorter. The 0.157 ns of route_09,
whose worst path was this discrepancy, fits.

2. Hypotheses tested
====================

Each run below changes one thing in the stage's session on the trial
layout. Setup is the worst at ss.

.. table:: One-change runs at ss (ns)

   ========================================================== ========
   Run                                                        Setup
   ========================================================== ========
   Stage as it was (both corners, router's extraction)        -0.1015
   Only the ss corner loaded                                  -0.1015
   Cut resistances of sign-off (mcon 9.3 to via4 0.38 ohm)    -0.1033
   Layout read from the DEF and the platform LEF              -0.1003
   Older versions of the router's extractor (three)           +0.0115
   Extraction with ``-context_depth 2``                       -0.0955
   Extraction with ``-cc_model 3``                            -0.0991
   Sign-off's SPEF, two corners and read_spef -corner         -0.0693
   Sign-off's SPEF, one corner                                -0.0693
   ========================================================== ========

Two corners in one session, ``read_spef -corner``, the derates and the
constraints do not move setup at ss. The timers of the router and of
sign-off differ by 3 ps on the same file. The router's database holds the
cut resistances of the platform's ``setRC.tcl`` (via3 0.377 and via4
0.0058 ohm, against 3.41 and 0.38 ohm in sign-off), which are worth 2 ps
here. No option of the router's extractor brings its file near sign-off's.
The older versions move the worst path up and the discrepancy path down.
The clock trim is not the cause, because both extractions read the same
routed trees.

3. Fix
======

``flow/eco.tcl`` now extracts each corner in OpenROAD from the DEF that it
has already written, with ``scripts/views/extract.tcl``. That script sets
the kit's cut resistances and the corner's rules file, as sign-off does.
It runs both before the repair and for the figures after it. On the trial
layout the stage's SPEF files at ss and ff equal sign-off's, apart from
the date line. A failed extraction stops the stage with exit code 1. The
four extractions add about two minutes to the stage.

4. Before and after
===================

The next table gives ``make eco ECO_SPEF_DIR=build/none ECO_THREADS=4`` on
the trial layout against sign-off.

.. table:: ECO stage figures against sign-off, functional mode (ns)

   ====================== ============= ============ ========== =========
   Figure                 Stage before  Stage after  Sign-off   Gap after
   ====================== ============= ============ ========== =========
   setup, ss              -0.101        -0.069       -0.066     0.003
   hold, ss               +0.473        +0.477       +0.477     0.000
   setup, ff              +2.629        +2.620       +2.619     0.001
   hold, ff               +0.078        +0.079       +0.079     0.000
   ====================== ============= ============ ========== =========

With the fix the stage resized one cell on the worst path
(``u_parser._05612_``, or2b_1 to or2b_4) and rerouted 15 nets. It read
+0.063 ns after the repair. Sign-off gave these lines on the output DEF:

::

   PASS  slack        42 of 42 items passed, 205 s
   figures: period_ns=8.333 setup_slack_ns=0.064083 hold_slack_ns=0.079017

Before the fix the stage resized 9 cells, rerouted 34 nets and read
+0.006 ns by its own extraction.

5. The flow's own extraction
============================

The clock trim (``flow/clock_trim.tcl``) and the flow's final report
extract with the router, so they carry the same bias. Run record
clock_03_extraction later found that they read the platform's own rules
file, which the platform's settings put in place of the kit's
``RCX_RULES`` of ``flow/config.mk``, and that the error between trees is
0.225 ns at ss.
On the paths above the router's extraction reads setup at ss 0.03 to
0.15 ns below sign-off, and it was never seen above sign-off's figure, so
no margin is needed for safety. A post-route miss of up to 0.15 ns on the
flow's own extraction must be judged by sign-off before it is repaired.
The trunk and spine stages read 0.004 to 0.024 ns early each in the
router's file. Trees under one spine share that error, so the trim does
not see it, and the error between trees was not measured here. The cut resistances in the router's
database would match sign-off's with ``set_layer_rc -via via3 -resistance
3.41e-3`` and ``set_layer_rc -via via4 -resistance 0.38e-3`` after the
platform's file in ``flow/wire_rc.tcl``. That is worth 2 ps here and was
not changed.

6. Not checked
==============

* Route_09 was not run again. Its 0.157 ns is explained only through the
  discrepancy path of the trial layout.
* The stage's two-corner session was compared at ss setup and at both
  corners' worst hold only. Hold on divided-clock paths at ff was not
  compared path by path.
* Shift mode was not compared.
* The flow's final report on the trial layout gives ``worst slack max
  0.12``, where sign-off gives -0.066 ns. That report times the flow's
  written constraints, and the difference was not traced.
* The hand-off views ran ``scripts/views/extract.tcl`` in the router when
  they were built without sign-off parasitics, and then gave the router's
  file. They now run it in OpenROAD as the ECO stage does, and their ss
  file was compared with sign-off's on route_11 (section 4 of run record
  speed_01).
