..
   ==========================================================================
   power_01_breakdown.rst : release 3.0's workload power and the measures
   ==========================================================================

===================================================================
Run power_01: workload power of release 3.0 and the measures ranked
===================================================================

1. Breakdown of release 3.0
===========================

``make power-breakdown`` and ``make power-breakdown-120`` were run on
release 3.0's layout (run int_05, final DEF sha256 ef879c542f79) with the
tt parasitics and the workload activity of the two release runs of
``runs/signoff_06.rst``. Both totals agree with sign-off's ``power_mw``
(183.185 and 203.650 mW) within 0.001%. ``make power-shares`` ran the
``workload`` test of the bench on release 3.0's RTL and counted, for
every register group of 32 bits or more, the ``clk_core`` edges on which
its clock ran and those on which its value changed (174,220 edges after
reset). The groups of the 108 MHz breakdown are given below.

::

   Group                                Cells  Internal Switching   Leakage     Total   Share
   clock network cells and wires         1108     6.159    13.482    0.0000    19.640   10.7%
   clock gates                             15     0.068     0.022    0.0000     0.090    0.0%
   registers, clock pins                11506    24.261     0.000    0.0000    24.261   13.2%
   registers, data pins and leakage     11506     0.430     0.000    0.0001     0.430    0.2%
   registers, output switching          11506     0.000     0.657    0.0000     0.657    0.4%
   combinational logic                 584182     1.539     4.559    0.0002     6.099    3.3%
   SRAM Liberty view                       12    35.792     0.003    0.2127    36.008   19.7%
   SRAM model (macro_mw)                   12                                  96.000   52.4%
   total                               596823    68.249    18.723    0.2131   183.185  100.0%

The standard cells take 51.2 mW at 108 MHz and 56.9 mW at 120 MHz, not
87.2 and 96.8 mW. The rest of the Liberty power, 36.0 and 40.0 mW, is the
SRAMs' own view, which charges 13.8 pJ on every edge of ``clk0`` whatever
``csb0`` is, so each macro takes 3.0 mW at 108 MHz on a clock that runs in
every cycle. The fixed model of 8.0 (8.9) mW per macro comes on top. The
goals of 170.0 and 189.0 mW therefore need 13.2 and 14.7 mW less, which is
26% of the standard cells' share, or a smaller clock share of the SRAMs.

Register clock pins (24.3 mW) and the clock network (19.6 mW) take 85% of
the standard cells. Logic takes 6.1 mW. The gate domains are below.

.. table:: Gate domains of release 3.0 at 108 MHz (mW)

   ========================== ======== ================== ========== =====
   Domain                     Clock    Registers          Registers  Tree
                              runs                        clock pins
   ========================== ======== ================== ========== =====
   ungated ``clk_core``       100%     3,384 and 12 SRAMs 15.07      13.55
   ``lane_clk``               31.42%   6,364              8.64       5.71
   ``parser_clk``             8.48%    1,175              0.45       0.27
   ``erasure_clk``            0.43%    539                0.01       0.01
   ``clk_div2``, ``clk_div4`` 50%, 25% 44                 0.08       0.10
   ========================== ======== ================== ========== =====

The ungated tree includes the trunk, spines and taps that feed every
domain. The wide groups whose load share lies far under their clock share
are listed below (load share: edges with a new value).

.. table:: Register groups of 32 bits or more, release 3.0, 108 MHz

   =================================== ===== ====== ======= ========= =======
   Group                               Bits  Clock  Load    Clock pin Domain
                                             runs   share   (mW)
   =================================== ===== ====== ======= ========= =======
   ``u_key_equation.delta``            1,032 31.42% 8.18%   1.393     lane
   ``u_key_equation.theta``            1,032 31.42% 1.79%   1.393     lane
   ``u_deinterleaver.erased_columns``  240   100%   0.01%   1.032     ungated
   ``u_syndrome.syndromes``            512   31.42% 14.88%  0.691     lane
   ``u_chien_forney.search_columns``,  1,024 31.42% 1.85%   1.380     lane
   ``search_values``
   ``u_writeback.entry_columns``,      1,024 31.42% 1.97%   1.380     lane
   ``entry_values``
   ``u_chien_forney.lambda_term``,     1,032 31.42% 24.2%   1.393     lane
   ``omega_term``
   ``u_slice.head``, each of 9         96    100%   5.1%    0.412     ungated
   ``u_slice.tail``, each of 9         96    100%   0.00%   0.413     ungated
   ``u_slice.ret_data``, each of 9     32    100%   1.55%   0.138     ungated
   ``u_config_regs.next_services``,    120   100%   0.00%   0.568     ungated
   ``services_field``
   ``u_deinterleaver.frame_services``  64    100%   0.00%   0.275     ungated
   ``u_syndrome.slot_data``,           256   31.42% 7.4%,   0.346     lane
   ``u_writeback.slot_data``                        1.8%
   ``u_fifo.rd_data``, ``spare_data``, 64    100%   0.3 to  0.275     ungated
   each of 3                                        0.6%
   ``u_parser`` header tables and      666   8.48%  0.00 to 0.24      parser
   CRC                                              0.16%
   =================================== ===== ====== ======= ========= =======

The SRAMs are accessed in 5.1% of the cycles (each frame bank, 69% of
those writes) and in 0.5 to 1.2% (the unit FIFOs).

Both checks were seen to fail on bad inputs in scratch copies, each with
make's exit 2 and no table left behind:

* ``report.json`` with ``power_mw`` 2% higher: ``POWER BREAKDOWN FAIL:
  total 183.185 mW differs from sign-off's power_mw 186.849 mW by
  -1.96 %, beyond 1 %``.
* The activity file cut after 300,000 lines: it ends without the loop
  that applies it, 17.89% of the pins have no activity, and the total is
  1.24% off. One line of other text in it is named with its line number.
* A missing parasitics file, constraints that stop the session, and the
  120 MHz grade named against the 108 MHz run each end in a named failure.
* The standard cells' bar (43.5 mW at 108 MHz, added after the review's
  finding V1) fails on release 3.0's own layout: ``the standard cells take
  51.176 mW, over their target of 43.5 mW``.
* ``make power-shares`` with a register group that the RTL lacks
  (``POWER_SHARES_EXTRA=u_parser.no_such_register``) stops before the run,
  and a run cut to 20,000 cycles stops on the testbench's time-out.

The load shares keep no fault entry in the sign-off configuration, and
neither does the breakdown, because a fault's copy of the project holds no
sign-off run to read.

2. Measures and predicted savings
=================================

Each measure gates a group at the share of edges on which it loads, with
the registers' own load conditions kept. Its saving is predicted from the
breakdown as the group's clock-pin power, plus its local tree at
2.86 uW a register at full rate (the lane domain's tree over its
registers and clock share), each times 1 - e / c, where c is the group's
clock share today and e the enable's share on the workload. For an SRAM
it is the macro's Liberty power times 1 - e. A gate and its copies cost
about 0.01 mW each, for some 40 copies. At 120 MHz each figure is 11.1%
larger.

.. table:: Measures ranked by predicted saving at 108 MHz

   ==== =================================== =========== ======= =========== ======
   Rank Measure                             Enable      Clock   Registers   Saving
                                            share e     share c and tree    (mW)
   ==== =================================== =========== ======= =========== ======
   1    SRAM clocks, 12 gates               5.1%, FIFOs 100%    36.01 of    34.55
                                            0.5 to 1.2%         Liberty
   2    bank slice queues and return        6.6%        100%    8.86 + 5.89 13.78
        data, 9 gates of 229 registers
   3    key equation array, 2,080 registers 8.2%        31.42%  2.81 + 1.87 3.46
   4    write-back list and slot data,      3.6%        31.42%  1.55 + 1.03 2.29
        1,152 registers
   5    correction list of the search,      1.85%       31.42%  1.38 + 0.92 2.16
        1,024 registers
   6    syndrome accumulators and slot      15.0%       31.42%  0.86 + 0.57 0.75
        data, 640 registers
        gates added                                                         -0.4
        total of ranks 1 to 6                                               56.6
   ==== =================================== =========== ======= =========== ======

The prediction puts release 3.1 at about 126.6 mW at 108 MHz and
140.8 mW at 120 MHz, against the goals of 170.0 and 189.0 mW, with the
standard cells near 30 mW. Ranks 1 to 6 are taken. The groups below are
not, because the goal is met without them, and for the reasons given.

* The writer's column erasure flags (1.03 mW), the configuration
  registers and the writer's copy of the services (0.84 mW), about 2.4 mW
  with their tree. They sit in the west strip on both sides of the
  ``clk_core`` to ``clk_div2`` crossing whose hold at ff is the thinnest
  margin of the block (run hold_01), and their load condition starts on
  ``clk_div2``, so each enable would need the ``clk_core`` register that
  holds the transfer (design review, finding G4).
* The parser's header tables and CRC (0.24 mW under ``parser_clk``,
  which runs 8.5% of the time), below the gates' own cost.
* The search terms ``lambda_term`` and ``omega_term``, which load on 24%
  of 31% of the edges.
* Downsizing off the critical paths. The goals are met without it, and it
  would take margin from the 120 MHz grade.

The results of each measure on release 3.1's layout are given in the
release notes (``doc/release_3.1.rst``).
