..
   ==========================================================================
   equiv_01.rst : equivalence of the synthesized and routed netlists
   ==========================================================================

================================================================
Run equiv_01: equivalence of the synthesized and routed netlists
================================================================

1. Cause
========

The equivalence job on the synthesized netlist of about 73,000 cells ran
for over 29 minutes without a verdict. Run again with a budget of 240 s on
the same inputs, it ended undecided and named cells of the deinterleaver
and the transport port as suspects. The RTL then read past the end of
arrays (the credit counters of the deinterleaver and the parser, and the
FIFO outputs in the transport port), which the reference writes as x. The
job required the netlist to agree with every value of such an x, which no
netlist can. The same inputs passed in 21 s once an x was allowed to take
any value. The size of the design was not the cause.

The RTL has since been changed and holds no such read. The job keeps the
stricter reading of x, and now runs in its own folder under ``build/``
by real path, lists both input clocks and uses 4 threads with a budget of
300 s.

2. Layout netlist
=================

The netlist of the layout is written from the last database of the flow.
The scan outputs are taken off it and off the reference, and scan enable
is held low. After placement it passed directly in 22 s. After clock tree
synthesis the tree builder had copied the three phase clock gates once
for each tap (7 copies), and the check with free registers found no
partner for the copies and ended undecided at its budget. Checked
register by register, the copies were accepted but the two scan lockup
latches had no partner in the synthesized netlist.

The RTL is therefore proved against the layout netlist with the copies
folded back into their gates, and a second job proves that folded netlist
against the layout netlist register by register. Together they prove the
RTL against the layout netlist itself.

3. Results
==========

The runs before and after the change are listed below, on 4 threads.

.. table:: Equivalence runs

   ==================================== =============== ==============
   Netlist                              Before          After
   ==================================== =============== ==============
   synthesized                          no verdict      passed, 17 s
   placed                               not run         passed, 22 s
   routed                               no verdict      passed, 21 s
   ``make equivalence``, all jobs       not run         passed, 47 s
   ==================================== =============== ==============

Each job was also run once on a netlist with one gate changed, or with one
clock gate copy moved to another enable. None passed, and each named the
changed cell. A fault in the logic ends undecided at the budget of 300 s
rather than as a difference, so a faulty netlist costs about five minutes
of CI for each job that sees it.

4. Not checked
==============

Scan shift, the scan chains and the lockup latches are outside the proof,
since scan enable and test mode are held low. Glitches on the divided and
gated clocks and the crossings between clocks are left to timing and
crossing checks. Copies of a clock gate are taken to power up alike.
