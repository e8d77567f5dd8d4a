..
   ==========================================================================
   signoff_01.rst : first full sign-off runs on the routed layout
   ==========================================================================

=====================================================
Runs route_03 to route_06: first full sign-off runs
=====================================================

1. What was run
===============

The whole sign-off command was run in both modes on four routed layouts,
each built from the floorplan to the GDS by ``make gds``, with
``signoff run signoff/weathervane_dmx.toml --out build/signoff_full``. The
table below lists the runs.

.. table:: Sign-off runs

   ====== ========= ======================================== =========== ========
   Run    Layout    Verdict                                  Checks      Time
   ====== ========= ======================================== =========== ========
   1      route_03  SIGNOFF FAIL (crossings, electrical,     27 passed   45 min
                    record)
   2      route_04  stopped before drc and lvs (electrical)  25 of 31    23 min
   3      route_05  SIGNOFF PASS                             29 passed   37 min
   4      route_06  SIGNOFF PASS                             29 passed   36 min
   ====== ========= ======================================== =========== ========

2. Run 1
========

Run 1 failed three checks. The report's lines are below.

::

   FAIL  crossings    3 of 4 items passed, 169 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry
           has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  electrical   16 of 19 items passed, 621 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst _2543_/A 1.527 ns
           (at most 1.5), load_slew16143/A 1.518 ns (at most 1.5)
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: scan_in[4]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for weathervane_dmx

Each had its own cause.

* The configuration's shift-mode entry for ``rst_n`` matched nothing,
  because the command does not search the shift mode for crossings. The
  entry was removed.
* ``scan_in[4]`` was unread in the synthesized netlist, so it had no port
  buffer when the chains were stitched after global placement, and its
  chain's first flop took the port directly. The stitch now puts a
  ``buf_4`` behind every scan input that lacks one.
* The slew misses lay on the ``test_mode`` net, which runs from the
  southwest corner to the clock muxes and the reset gate. The flow holds
  ``test_mode`` at 0 by case analysis, under which its net shows no slew,
  so repair never buffered its long wires. Antenna diodes also load nets
  after the last repair. A repair of slew and capacitance, 20% inside the
  limits, now follows antenna repair after global routing, with the case
  on ``test_mode`` lifted for it.
* The record check needs a first run with ``--record``.

3. Run 2
========

Run 2 (layout ``route_04``, the scan buffer and the repair after global
routing, with the case still on ``test_mode``) passed crossings and the
port buffers, and left one pin:

::

   FAIL  electrical   17 of 19 items passed, 363 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst _2543_/A 1.514 ns
           (at most 1.5)

A trial on ``route_04``'s global routes showed the cause: with the case in
force the pin read 0.21 ns and repair changed nothing, and without it the
pin read 1.35 ns and repair brought it to 0.08 ns. The run was stopped
before drc and lvs, and run 3 was started on ``route_05``, which lifts the
case for that repair.

4. Run 3
========

Run 3 passed every check that applies, in both modes, and wrote the first
row of ``runs/signoff.csv``:

::

   PASS  electrical   19 of 19 items passed, 474 s
   PASS  slack        42 of 42 items passed, 479 s
   PASS  clocks       16 of 16 items passed, 668 s
   PASS  lvs          10 of 10 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 2175 s
   SIGNOFF PASS weathervane_dmx: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

The project's clock report, run on the same parasitics, then failed the
specification's skew limit within ``clk_core`` in both modes:

::

   clk_core   11354    3.001    4.365   1.364   0.60  FAIL
             1 sinks lie more than 0.6 ns before the latest:
               u_clock_reset.u_div4.gen_quarter.toggle$_DFF_P_/CLK (3.001)

The trunk script had put every flop of the dividers on the dividers' early
taps, the divide-by-4 toggle flop included, although only the flop that
drives each clock mux needs the lead. The exit-criteria report and the scan
shift simulation passed.

5. Run 4
========

``flow/clock_trunk.tcl`` now puts on a divider's tap only the flop whose
output reaches the clock mux, with the mux's shift input, and the toggle
flop joins its nearest ordinary tap (layout ``route_06``). Run 4 passed
every check that applies, in both modes, and its figures replaced run 3's in
``runs/signoff.csv``:

::

   PASS  electrical   19 of 19 items passed, 412 s
   PASS  slack        42 of 42 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  lvs          10 of 10 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 2140 s
   SIGNOFF PASS weathervane_dmx: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

The project's clock report on run 4's parasitics passes in the functional
mode at both corners and in shift mode at ff. The table below gives its
figures at ss, without derates.

.. table:: Clock report at ss, run 4 (ns)

   ================================ ============ ============ ===========
   Item                             func         shift        Limit
   ================================ ============ ============ ===========
   clk_core registers               3.93-4.31    2.99-4.30    4.5
   clk_core, latest with derate     4.53         4.52
   clk_div2 registers               4.71         3.89         5.0
   clk_div4 registers               4.24         3.48         5.0
   skew within clk_core / scan_clk  0.38         1.31         0.6
   crossing skew, worst pair        0.50         none         0.7
   ================================ ============ ============ ===========

In shift mode the two divider flops that source the divided clocks are
plain scan flops, and they keep the early taps that the functional mode
needs, so skew within ``scan_clk`` misses its limit (pending list). Their
lead can fall below 0.6 ns only if the delay from the divider flop to the
divided registers (1.35 ns at ss: clock to output 0.76 ns, mux 0.34 ns,
local tree 0.25 ns) falls below 1.3 ns, since the crossing skew into
``clk_div2`` grows by what the lead loses. The latest ``clk_core``
register reads 4.31 ns, and 4.53 ns with the late derate, against the
4.5 ns limit, which the clock report judges without derates.

The exit-criteria report (setup and hold for each ordered pair of clocks at
both corners, in both modes) and the scan shift simulation through all 16
chains pass on run 4's layout, as they did on run 3's.

6. Figures
==========

The table below gives the main figures of runs 1, 3 and 4.

.. table:: Sign-off figures

   ================================== ========= ========= =========
   Figure                             Run 1     Run 3     Run 4    
   ================================== ========= ========= =========
   setup slack, func ss (ns)          0.455     0.369     0.362    
   hold slack, func ss (ns)           0.275     0.314     0.267    
   hold slack, func ff (ns)           0.052     0.079     0.063    
   hold slack, shift ff (ns)          0.084     0.120     0.112    
   mean clk_core arrival, ss (ns)     4.27      4.24      4.19     
   mean clk_div2 arrival, ss (ns)     4.58      4.72      4.72     
   mean clk_div4 arrival, ss (ns)     4.34      4.25      4.24     
   clock skew figure (ns)             1.32      1.51      1.50     
   port register skew (ns)            0.68      0.75      0.70     
   clock pin slew, tt (ps)            107       99        100      
   cell area (um2)                    796241    793865    792269   
   utilization (%)                    54.9      54.8      54.8     
   wire length (mm)                   4704      4769      4787     
   power (mW)                         181.4     181.2     181.2    
   static IR drop (mV)                0.98      0.98      0.98     
   DRC markers                        0         0         0        
   ================================== ========= ========= =========

The command's clock skew figure spans every register of a clock, the
divider flops included, and its static drop comes from supplies held ideal
at all 86 met5 pin shapes of each rail. The SRAMs add 96 mW of the power.

7. Not checked
==============

The SRAM timing and power rest on a typical-only view, so every figure
that involves an SRAM is an estimate. The command checks the clock slew,
the registers on port paths and the arrival of each clock, but not the
specification's insertion, skew and crossing-skew limits, which the
project's clock report measures from the same parasitics. Its figures are
in the pending list where they miss.
