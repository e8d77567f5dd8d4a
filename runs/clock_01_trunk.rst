..
   ==========================================================================
   clock_01_trunk.rst : clk_core trunk, taps and balanced trees
   ==========================================================================

=================================================
Runs cts_01 to route_03: clock trunk and routing
=================================================

1. Stock tree
=============

Run ``cts_01`` built the tree with the tree builder's own settings on run
``place_08``. It balanced all 11,404 sinks to within 106 ps, but at a
latency of 5.37 to 5.48 ns at ss, with 13 to 15 levels. The far path spent
3.6 ns in eight buffers of one or two loads each on its way across the die,
and the dividers became ordinary leaves:

::

   clkbuf_0__2185_/X       (clkbuf_16)  0.543   1.135
   clkbuf_2_0_0__2185_/X   (clkbuf_16)  0.520   1.655
   ...
   clkbuf_leaf_50__2185_/X (clkbuf_8)   0.344   5.710
   u_clock_reset.u_div2.gen_half.divided$_SDFF_PP0_/CLK    5.2
   u_ldpc_port.skid[4]$_DFFE_PP_/CLK                       6.8

Run ``route_01`` routed that tree. It met setup and hold, but every
insertion delay was over its limit, and the divided registers stood about
1.5 ns after their ``clk_core`` partners.

2. Trunk and taps
=================

``flow/clock_trunk.tcl`` (before the tree) builds a trunk of
``clkbuf_16`` cells. Three roots stand beside the clock mux. The north and
south spines run along the middle of each channel with a spine cell and a
tap about every millimetre (three per channel), and one tap serves the west
strip. Each sink goes to its nearest tap. The three phase clock gates are
copied once for each tap under which their registers lie (3, 4 and 3
copies), and each copy stands beside its spine cell, so that no branch
passes two gates. Each divider, with the shift input of its clock mux, has a
tap of its own on the nearest spine. The tree builder then builds only below
the taps, the gate copies and the divided clocks.

The first trials showed that a trunk cell driving several long wires costs
more than a stage. A root that drove 2.2 mm of wire to four loads took
0.85 ns, while a cell with one long wire of about 1 mm took about 0.5 ns,
so the trunk gives each cell one long wire at most.

``flow/clock_balance.tcl`` (after the tree) pads each early tree with delay
cells at the input of its root until its mean register latency lies within
80 ps of the latest tree's (4.39 ns at ss, estimated). Cells are tried from
``clkdlybuf4s50_2`` down to ``clkbuf_16``, and one that overshoots is taken
out. The dividers are aimed 0.95 ns earlier. The clock muxes and the divider
flops are sized up first.

Run ``route_02`` used this tree. Two hold paths remained at -0.26 ns, both
scan hops out of a divider flop, whose output is a clock net that hold
repair leaves alone. ``flow/divider_scan.tcl`` puts a delay cell before each
scan input that a divider drives, and run ``route_03`` closed them.

3. Results
==========

The table below gives the clock arrival at register clock pins at ss
(derates on, parasitics extracted by the flow) for the routed runs.

.. table:: Clock arrival at ss (ns)

   ================================== ========== ========== ===========
   Item                               route_01   route_03   Limit
   ================================== ========== ========== ===========
   clk_core, 1% to 99% of registers   5.30-5.69  3.97-4.29
   clk_core, latest register          5.78       4.37       4.5
   divider flops                      5.36       3.03-3.29
   clk_div2 registers                 7.10       4.78       5.0
   clk_div4 registers                 7.02       4.34       5.0
   ``ldpc_clk`` port                  7.42       5.08
   ``tp_clk`` port                    7.38       4.69
   ================================== ========== ========== ===========

At ff the ``clk_core`` registers lie between 1.58 and 1.73 ns, and the
``clk_div2`` and ``clk_div4`` registers at 1.75 and 1.63 ns.

The table below gives the flow's own figures after routing.

.. table:: Routed runs

   ========= ========== ============= ============ ===== ======== ==========
   Run       Tree       Setup WNS ss  Hold WNS     DRC   Overflow Cells
   ========= ========== ============= ============ ===== ======== ==========
   route_01  stock      +0.49         +0.45 (ss)   0     0        82,895
   route_02  trunk      +0.55         -0.26 (ss)   0     0        n/a
   route_03  trunk      +0.45         +0.087 (ff)  0     0        82,714
   ========= ========== ============= ============ ===== ======== ==========

Global routing leaves no edge above its real capacity in any run. The
tightest place is the 60 um gap between B4 and B5, at 117% of the adjusted
capacity. Antenna repair after global routing put in 77 diodes and 56
repeaters, and the router's checker found no violation and no antenna fault.
Each run from the floorplan to the GDS took 3 to 4 minutes on 8 cores.

4. Open points
==============

The divider flops lead the rest of ``clk_core`` by about 1.0 ns, not the
0.5 ns of the plan, because the divider's clock to output time at ss
(0.76 ns for ``sdfxtp_4``), its mux and the local tree take about 1.35 ns.
A smaller lead would put the ``clk_div2`` registers over the 5.0 ns limit
and the ``clk_div2`` crossings over 0.7 ns. In shift mode these two flops
are plain scan flops, and the lead becomes skew within ``scan_clk``. The
sign-off runs and the project's clock report give the figures (sign-off
record of runs route_03 to route_06).

The latencies above come from the flow's extraction and estimates.
