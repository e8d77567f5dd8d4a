..
   ==========================================================================
   release_1.0.rst : release notes of Weathervane-DMX 1.0
   ==========================================================================

=================================
Weathervane-DMX 1.0 release notes
=================================

1. Release
==========

Release 1.0 of Weathervane-DMX is the routed layout ``route_09`` of commit
73a05f2, rebuilt by ``make signoff`` from a clean clone with an
empty build folder. The release run of the sign-off command ended in SIGNOFF PASS (31 checks passed; lock, frozen and levels not applicable), with the project's own checks passing on the same layout, and the pending list is empty.

Weathervane-DMX is the multiplex-frame demultiplexer and RS(240,k) outer
decoder of a CMMB mobile-TV receiver, one hard block per chip. It takes the
byte stream of the LDPC decoder on its west edge at 54 MHz, rebuilds each
RS frame of up to 72 rows by 240 columns in nine 512 x 32 SRAM banks,
corrects every row with one errors-and-erasures lane for k of 240, 224, 192
or 176, checks the CRC-32 of the frame and sub-frame headers, and sends the
video, audio and data units of the selected services out of its east edge
at 27 MHz. It runs at 108 MHz on sky130hd, in one flat level with twelve
SRAMs. The Weathervane-DMX interface datasheet defines its behaviour at the
ports, and the Weathervane-DMX integration notes what the chip must
provide.

2. Figures
==========

The figures of the release are given below, each with the run that made
it. Timing and power figures come from the release run of the sign-off
command on ``route_09`` (record in ``runs/signoff.csv`` and
``runs/signoff_02.rst``), clock figures from the project's clock report on
the same layout and parasitics.

.. table:: Release figures

   =================================== ========================= ====================================
   Figure                              Value                     Run
   =================================== ========================= ====================================
   die                                 3,351.0 x 2,393.6 um,     release run, route_09
                                       8.02 mm2
   cells after synthesis               73,148, 11,384 registers  release run (size), route_09
   setup slack at ss, OCV              +0.095 ns                 release run, route_09
   hold slack at ss and ff             +0.446, +0.118 ns         release run, route_09
   ``clk_core`` insertion at ss        4.21 ns, 4.42 ns derated  clock report, route_09
   forwarded clock pins at ss          4.17 and 4.24 ns          clock report, route_09
   skew within a domain                0.43 ns func, 0.45 ns     clock report, route_09
                                       shift
   crossing skew                       0.29 ns at most           clock report, route_09
   static IR drop                      0.48% VDD, 0.46% VSS      release run, route_09
   power on the workload               181.1 mW                  release run, route_09
   ``ldpc_ready`` low per frame        18,432 cycles (20,000)    testbench, workload run
   row interval                        244 cycles (256)          testbench, workload run; two and
                                                                 three lanes in ``make lanes-check``
   decode time, 72-row frame           18,369 cycles             testbench, workload run
   =================================== ========================= ====================================

3. What was checked
===================

The release run of the sign-off command judged every check that it
makes, the faults of the project's own checks included. The project's own
checks ran on the same layout: the scan shift simulation through all 16
chains, the clock report and the exit-criteria report at ss and ff in both
modes, and the four-state reset run. The exit-criteria reports are kept in
``runs/reports/``. CI runs the function checks, the two- and three-lane
runs, the flow through detailed routing with its routing and slack checks,
the early sign-off run, the floorplan and scan check, equivalence and the
four-state run on every landing.

The hand-off views are built by ``make views`` from the released layout.
The small views are in ``views/`` and the sign-off run compared them with
the ones just built. The large ones are rebuilt and listed with the
checksums of release run 2 below. The GDS holds the time it was written, so
its checksum belongs to that build alone, while the netlists and SPEF
repeat from one clean build to the next.

.. table:: Large views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.gds``                     c5f6fccbc4014142
   ``weathervane_dmx.v``                       d4257af61b489f51
   ``weathervane_dmx_physical.v``              38f0e5c6073fdcd5
   ``weathervane_dmx_ss_100C_1v60.spef``       6d61b59395f873b8
   ``weathervane_dmx_tt_025C_1v80.spef``       f8e36c34b1799535
   ``weathervane_dmx_ff_n40C_1v95.spef``       f9fe293be0b99a7f
   =========================================== ===================

4. What rests on an estimate
============================

* The SRAMs have a typical-only timing view. Paths through them, their
  power and therefore the IR drop are estimates, and the constraints give
  the SRAM cells a 10% derate in place of 5%.
* The IR drop assumes that the chip feeds each met5 strap at both of its
  ends and nowhere else.
* The SRAM LEF copy that the flow and sign-off read gives each input an
  antenna gate area of 0.06 um2, ten times below the gate behind each data
  pin, so the antenna check on those nets is stricter than the real gates.
* Power comes from a run without cell delays, so glitch power is left out.

5. Known gaps
=============

* The fence's term for the parser's outstanding reads is reached by no
  testbench run.
* Eight mutants survive, at the bars, each answered in run record
  verification_02.
* At power-on the forwarded clocks can pulse during the first two
  ``clk_core`` edges, which the integration notes cover with a reset rule
  for the neighbouring blocks.
