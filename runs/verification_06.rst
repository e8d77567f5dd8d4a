..
   ==========================================================================
   verification_06.rst : function checks of the folded sources
   ==========================================================================

================================================================
Run fold_01: release 2.2's function folded into the head sources
================================================================

1. Fold
=======

Release 2.2's function was kept as eight patches on top of release 2.0's
sources: release 2.1's four (``new_setup_rtl``, ``_model``, ``_doc`` and
``_cases``) and then release 2.2's four (``k_code_doc``, ``_model``,
``_cases`` and ``_rtl``), applied in that order by ``make metal-sources``
at commit f1724a9. For release 3.0 the patched copy was written back over
``rtl/``, ``model/``, ``doc/`` (specification and datasheet) and
``tests/cases/``, so that each file holds its release 2.2 content, and the
patches, the release 2.1 and 2.2 configurations, design files and case
comparison left the head.

The folded files equal those of the patched copy of release 2.2's release
build byte for byte (``diff -r`` on ``rtl``, ``model`` and ``tests/cases``;
the specification and datasheet too). The case data equal the locked data:
``signoff lock`` reports 0 of 34 locked files missing or changed.

2. Equivalence with release 2.2's RTL
=====================================

Release 2.2's patched RTL was rebuilt in a scratch checkout of commit
f1724a9 with ``make metal-synth``, and its netlist was proved against the
folded RTL as reference with the synthesized-netlist job of
``tools/flow.mk``:

::

   make -o $REL22/metal/synth/weathervane_dmx.v equiv-synth EQUIV_WORK=build/fold_equiv \
        EQUIV_NETLIST=$REL22/metal/synth/weathervane_dmx.v SYNTH_DIR=$REL22/metal/synth

The job ended in ``Verdict: EQUIVALENT (exit 0)`` in 32 s, with
``scan_en`` and ``test_mode`` held at 0 and the twelve SRAMs compared at
their pins. The ``-o`` keeps make from synthesizing the folded RTL into
that folder, which would make the proof trivial. The netlist that the head
synthesizes from the folded RTL is also byte for byte the netlist of
release 2.2's patched RTL (sha256 35d59c738e19, 92,501 cells, 11,403
registers), both at the scratch commit and in release 2.2's release build.

3. Function checks
==================

The function checks of the 108 MHz configuration ran on the folded tree
(``make function-check``, 4 min 46 s). The figures equal release 2.2's
(run record verification_05).

.. table:: Function checks on the folded RTL

   ======================================== ===================
   Figure                                   fold_01
   ======================================== ===================
   lock                                     pass, 3 of 3
   testbench runs, 108 MHz                  12 of 12
   lines and branches covered               pass, 3 of 3 items
   mutants, all modules                     26 of 30
   mutants, control logic                   17 of 20
   ``bench_ready_low_cycles``               18,302
   ``bench_row_cycles``                     244
   ``bench_decode_cycles``                  18,239
   ======================================== ===================

The survivors are release 2.2's seven (3, 7, 19, 27, 93, 104 and 105),
which run record verification_02 answers, so no new survivor needs a test.
No drawn mutant lies in the status word: the draw holds none in the
parser's first status word, its ``frame_kcode`` and ``status_new``
registers, the writer's mark or the configuration unit's pending mark.
The k code and the new-setup bit are therefore guarded by the case data
and by the two faults ``k_code_unlatched`` and ``k_code_invalid_zero``,
which now patch ``rtl/parser.sv`` and stand in the faults of both grades'
configurations.

4. Unit tests and faults
========================

The unit testbenches were written against release 2.0's ports, and their
frame model expected 0 in bits 27:25 of the first status word. They now
connect the new ports of the configuration unit (``next_new``,
``new_taken``, ``new_returned``), the writer and the parser
(``setup_new``), model the new-setup mark through reset, setups, abandons,
frame starts between complete frames and the parser's take, and expect the
frame's latched k code in bits 27:26 and the mark in bit 25, also after an
invalid header. Each new check has a deliberately broken run that must
fail, and ``make unit-test`` now also runs the broken builds of the output
and gate order benches, which it left out before.

.. table:: New unit checks and the broken run that fails each

   ==================================================== ====================== ==========================================
   Check                                                Broken run             Failure printed (seed 1)
   ==================================================== ====================== ==========================================
   pending mark of the configuration unit               ``mark``               ``returned: new setup mark 1, expected 0``
   writer's mark at ``decode_done``                     ``return``             ``frame 2 new setup mark 0, expected 1``
   writer's copy cleared after the take                 ``clear``              ``frame 2 new setup mark still set ...``
   k code in bits 27:26 of the first status word        ``parser:kcode``       ``FIFO 2: word 06011a7a not as expected``
   new-setup bit in bit 25                              ``parser:new``         the same message
   an invalid header at a k code above 0 is met         ``parser:headers``     ``no invalid frame header at a k code ...``
   status byte 3 bits 3:1 at the transport port         ``output_path:status`` ``FIFO 2 byte 0c002, expected 0c00c``
   ==================================================== ====================== ==========================================

``make unit-test`` passed on the folded tree in 83 s (the core units on
ten seeds, the RS, output and gate order benches, and every broken build
caught), and ``make model-test`` gave 87 passed. The two configured faults
of the k code, ``k_code_unlatched`` and ``k_code_invalid_zero``, now patch
``rtl/parser.sv``. Applied to a copy of the tree, the first makes the
``reconfigure``, ``blocks``, ``stalls``, ``protocol`` and ``short_frames``
runs print BENCH FAIL and the second ``blocks`` and ``headers``, while the
unpatched copy passes all twelve runs. ``make function-check-120`` (18 s),
``make four-state`` and ``make lanes-check`` (88 s) passed as well.

5. Not checked
==============

* The fold was not reviewed against release 2.2's documents beyond the
  byte comparison of the patched copy.
* The unit checks of the mark were seen to fail on their broken runs and
  on hand faults in copies of the RTL, which are not kept.
