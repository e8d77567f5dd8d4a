..
   ==========================================================================
   check_floorplan.rst : floorplan check and early run on bad inputs
   ==========================================================================

==========================================
Floorplan check and early run on bad input
==========================================

1. Floorplan check
==================

``scripts/check_floorplan.tcl`` was run on a copy of run place_06's DEF
with two faults typed in: the SRAM of B4 turned from MX to R0, and the
scan input of one flop in chain 15 taken off its net. It failed on both
and on nothing else:

::

   FAIL sram_placement: gen_bank\[4\].u_sram.u_macro is R0, not MX
   FAIL scan_chains: chain 15 forks or stops after 94 flops; 616 scan flops are in no chain
   11 passed, 2 failed

During bring-up on the stand-in netlist it also failed on real faults:
lockup latches added after the power grid had no supply connection
(``supply_pins``), and the chain check found no reset synchronizer first
stage because the reset reached it through an inverter pair. Both were
mended in the scan scripts.

2. Early sign-off run
=====================

The early run was given a copy of the functional constraints in which the
clk_div4 mux was misnamed. It stopped at that line in every timing check:

::

   ERROR sdc          0 of 1 items passed, 29 s
           error run: openroad exited with 1: Error: build/flow/bad/func.sdc:24: empty ports/pins/nets argument.

On run place_06's DEF with the real constraints it passed lock,
constrained, exceptions, sdc and placement in both modes (SIGNOFF
PARTIAL, 5 passed).

3. Utilization window on the final outline
==========================================

With the outline sized at 55% (run place_08), the utilization window was
narrowed from 40 to 62% to 52 to 58%. The check was run on a copy of
place_08's DEF without the rows north of y = 1,500 um, which shrinks the
core under the north SRAM row. It failed on both faults and on nothing
else:

::

   FAIL utilization: 86.5% of the core (target 52 to 58%)
   FAIL sram_placement: gen_bank\[0\].u_sram.u_macro leaves the core; ...
   11 passed, 2 failed

Run place_07, on the trial outline, stood at 46.0% and would also fail the
new window. Run place_08 passes all 13 items at 54.4%.
