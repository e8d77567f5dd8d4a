..
   ==========================================================================
   verification_03.rst : core unit testbenches over ten seeds
   ==========================================================================

===========================================================
Run unit_01: core unit testbenches over seeds 1 to 10
===========================================================

1. Failing runs
===============

The core unit testbenches of ``tests/unit/core`` were built with the
simulator's compiler (``VERILATE`` of the simulator's make include) and with
plain Verilator, on the RTL and testbenches of commit 5a9344b, where the
core units have not changed since d25d680. Each seed was run on its own with the
command below, with ``VERILATE`` set to the simulator's compiler or to
``verilator``. The Verilator runs used an export of the commit's testbenches
in ``build/seeds_orig``.

::

   VERILATE=... BUILD_DIR=build/seeds_before/s$seed SEED=$seed JOBS=4 sh tests/unit/core/run.sh

Verilator passed every seed. The simulator's compiler failed seeds 5, 7 and
9 with the lines below, and passed the other seven (``unit_core: all
passed``).

::

   seed 5   FAIL deinterleaver did not catch injection map
            FAIL rs_scheduler did not catch injection done_twice
            unit_core: 2 failures
   seed 7   FAIL ldpc_port  (see .../ldpc_port.log)
            unit_core: 1 failures
   seed 9   FAIL ldpc_port  (see .../ldpc_port.log)
            unit_core: 1 failures

A sweep of seeds 1 to 60 with the same binaries found no other kind of
failure. ``ldpc_port`` failed on 16 of the 60 seeds, and the two injections
were missed only on seed 5.

2. Causes
=========

**ldpc_port.** On seeds 7 and 9 the log holds ``ERROR 0: ldpc_ready high in
reset``. With the initial-edge option, the check on the falling edge of
``clk`` runs at time 0, before ``clk_core`` has risen. At that time the two
synchronizer flops and the ``ldpc_ready`` register still hold their
power-up values. On these seeds the synchronizer starts at 0 and
``ldpc_ready`` at 1. The register is cleared only when its block wakes, on
a fall of ``reset_n`` or an edge of ``clk_div2``, and at time 0 the check
ran first. The reset sections of the specification (section 4.4) and of
the interface datasheet (section 3.2) let the port outputs hold their
power-up values until the third ``clk_core`` edge, so the check was wrong,
not the RTL. Verilator draws other start values for the same seeds (on
seed 7 both start at 0), and it passed seeds 1 to 10.

**deinterleaver map.** The injection moves the 5000th bank write to its
neighbouring address (address XOR 1). On seed 5 that write is byte 0x54 for
bank 4, address 385, lane 2, row 55 of the first 72-row frame. The model's
memory there still held its start value 0x7854869e, whose lane 2 byte is
also 0x54, and the later write of address 384 overwrote the moved byte. The
frame therefore read back correctly, and the check had nothing to see.

**rs_scheduler done_twice.** The injection adds a completion on lane 0 in
the first cycle without one after the 30th completion of a frame, but only
while the count is still exactly 30. On seed 5 every frame that reached 30
completions had another one in the next cycle, so the injection never
fired. Once the injection was moved as in section 3, seed 1 still passed:
the extra completion made the scheduler end the frame while one row was
still in a lane, and that row came back only after the frame's checks. No
check compared the rows handed to the lanes with the rows that had come
back at ``decode_done``.

3. Fixes
========

Only the testbenches and ``run.sh`` were changed. The RTL is unchanged.

* ``tb_ldpc_port`` counts the rising edges of ``clk_core`` at which it is
  high (the time-0 wake-up finds it low) and checks ``ldpc_ready`` in reset
  from the falling edge after the third one on. From then on the check is
  the same as before, also through the four resets in mid-traffic. A new
  injection, ``ready``, forces ``ldpc_ready`` high from the third edge to
  just after the next falling edge, so the first checked edge is tested on
  every seed.
* ``tb_deinterleaver`` moves the first write from the 5000th on whose byte
  differs from the byte already at its address, so the moved write always
  leaves a wrong byte behind.
* ``tb_rs_scheduler`` adds its extra completion on the first cycle without
  one from the 30th completion on, once per run and only while rows of the
  frame are outstanding, which the first frame (72 rows) always has. At
  ``decode_done`` it now also checks that every row handed to a lane has
  come back (``decode_done while lane N holds M rows``).
* ``run.sh`` builds each testbench once and runs every run and injection on
  each seed of ``SEEDS``. An injection passes only when the run fails and
  its log holds the line of the check that the injection aims at, so a
  failure of some other check no longer counts as a catch. ``make
  unit-test`` runs the core units through the new target ``unit-core`` on
  ``UNIT_SEEDS`` (1 to 10) with the compiler that ``VERILATE`` names, and
  ``UNIT_CORE_DIR`` sets the build folder.

Before the change, the ``corrupt``, ``duplicate`` and ``slow`` injections of
``ldpc_port`` failed first on the time-0 line on the 16 failing seeds of the
sweep. Their own checks failed there too, but the count of catches did not
depend on it. Each of them now needs its own line.

4. Runs after the change
========================

The commands below were run after the change.

::

   make unit-core UNIT_CORE_DIR=build/seeds_make
   VERILATE=verilator BUILD_DIR=build/seeds_after_verilator SEEDS="1 2 3 4 5 6 7 8 9 10" \
     sh tests/unit/core/run.sh
   VERILATE=... BUILD_DIR=build/seeds_sweep SEEDS="1 ... 60" sh tests/unit/core/run.sh

Each seed gave 10 runs and 20 caught injections, and each command ended on
its verdict line. The verdicts are given below.

.. table:: Verdicts by seed

   ====== ====================== ====================== ====================== ======================
   Seed   Simulator's compiler   Verilator              Simulator's compiler   Verilator
          before                 before                 after                  after
   ====== ====================== ====================== ====================== ======================
   1      all passed             all passed             all passed             all passed
   2      all passed             all passed             all passed             all passed
   3      all passed             all passed             all passed             all passed
   4      all passed             all passed             all passed             all passed
   5      2 failures             all passed             all passed             all passed
   6      all passed             all passed             all passed             all passed
   7      1 failures             all passed             all passed             all passed
   8      all passed             all passed             all passed             all passed
   9      1 failures             all passed             all passed             all passed
   10     all passed             all passed             all passed             all passed
   ====== ====================== ====================== ====================== ======================

::

   unit_core: all passed on seeds 1 2 3 4 5 6 7 8 9 10
   unit_core: all passed on seeds 1 2 3 4 5 6 7 8 9 10
   unit_core: all passed on seeds 1 2 3 4 5 6 7 8 9 10 11 ... 60

On seed 5 the moved write now gives ``frame 5 byte (56, 14) wrong``, and
the extra completion gives ``decode_done 0 cycles after the last row``. In
the 60-seed sweep the ``done_twice`` runs were caught 23 times by the new
outstanding-row check, 55 times by the ``decode_done`` timing check (the
two overlap), and twice by the testbench's time-out, where two real
completions in one cycle took the scheduler's count past the row count.
The ``ready`` injection fails at 30 ns, the falling edge after the third
``clk_core`` edge, on every seed.

``make unit-core`` took 26 s for the ten seeds with the simulator's
compiler, the builds included, and the 60-seed sweep took 2 min 25 s.

5. Checks seen to fail
======================

The changed ``ldpc_ready`` check was run on two copies in
``build/seeds_faults``, on seeds 1 and 7. A copy of ``ldpc_port.sv`` whose
reset sets ``ldpc_ready`` to 1 failed with ``ERROR 30000: ldpc_ready high
in reset``. A copy of the testbench that starts the check one edge later
passed the ``ready`` injection (``tb_ldpc_port: PASS``), so the injection
holds the check to the third edge. The outstanding-row check of
``tb_rs_scheduler`` was seen to fail alone on seed 1 with ``decode_done
while lane 1 holds 1 rows``.

The line check of ``run.sh`` was run on the testbenches of commit 5a9344b
in ``build/seeds_check``, in a copy whose ``corrupt`` injection of
``ldpc_port`` was switched off. Seed 1 gave ``FAIL ldpc_port did not catch
injection corrupt seed 1``. Seed 7, where the earlier script would have
counted the time-0 line as a catch, gave the line below.

::

   FAIL ldpc_port injection corrupt seed 7 failed without 'byte [0-9a-f]+ offered, [0-9a-f]+ expected'

6. Not checked
==============

The RS, output and gate order unit testbenches, which ``make unit-test``
also runs, were not run for this record, and neither was the top-level
testbench. Seeds above 60 were not run.
