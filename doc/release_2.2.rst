..
   ==========================================================================
   release_2.2.rst : release notes of Weathervane-DMX 2.2
   ==========================================================================

=================================
Weathervane-DMX 2.2 release notes
=================================

1. Release
==========

Release 2.2 of Weathervane-DMX adds the frame's k code to the status unit
as a change in the interconnect of release 2.1's layout alone. Every cell,
tap, tie and fill cell of release 2.1 keeps its place and size, nine of
its spare cells take new connections where they stand, and only wires and
vias change, on met3 and below, so that a chip revision needs new masks
from mcon to met3 only (section 5). The metal layout is that of commit
f1724a9, with a final DEF of sha256 93d29eba42bc, and it is signed off at
both grades: ``signoff/weathervane_dmx_metal.toml`` under the 108 MHz
limits and ``signoff/weathervane_dmx_metal_120.toml`` under the 120 MHz
limits.

``make signoff`` ran once from a clean clone with an empty build folder and
the locked folder beside it. It rebuilt ``route_11`` from release 2.0's
unchanged sources (DEF sha256 ea1b021eeb73), release 2.1's ECO layout from
its unchanged patches and stage (DEF sha256 f8e437b82d3f, which the metal
stage checks), and the metal layout, the same DEF as the working build's,
wrote the feed points and the hand-off views of the metal layout, and ran
the release check of both metal configurations and the project's own
checks on the metal layout. Both release runs ended in SIGNOFF PASS (33
checks passed, the frozen check among them with base_layers and the four
held layers; levels not applicable), with the lock compared, and the
project's own checks passed on the metal layout at both grades. The
pending list holds one item, the reach of the spare cells at two bank
slices (section 7), which no check of the sign-off command judges. Later
commits change only documents and records.

Release 2.1 (the ECO layout of commit 9162cac, DEF sha256 f8e437b82d3f)
stays runnable: ``make signoff-2.1`` runs its release checks on its
rebuilt layout, and ``make signoff-2.0`` those of release 2.0 on
``route_11`` (commit c835f52). Release 1.0 (layout ``route_09``) is rebuilt
from its commit 73a05f2.

2. Change
=========

Bits 3:2 of status byte 3, 0 in release 2.1, carry the k code of the
frame's latched descriptor: 0 for k = 240, 1 for 224, 2 for 192 and 3 for
176, the code into which the configuration unit turns the setup packet's
k byte. The parser holds the code for the frame from the start of its
parse, so a setup during the frame's Fill, Decode or Parse changes only
the pending descriptor, and a frame whose header is invalid reports its
descriptor's k too. The rows corrected and failed can then be read
against the frame's own t = (240 - k) / 2. Bits 1:0 and every other
field, port and cycle count are unchanged. The rule is in the patched
interface datasheet, section 8.4.

The change is held as four patches in ``eco/``, applied after release
2.1's four by ``make metal-sources`` to a copy in ``build/metal/src``:

.. table:: Patches of release 2.2

   ================================ ===============================================
   Patch                            Content
   ================================ ===============================================
   ``eco/k_code_doc.patch``         the datasheet's status unit and the
                                    specification's parser
   ``eco/k_code_model.patch``       the reference model's code and six model tests
   ``eco/k_code_cases.patch``       the case generator, the regenerated case data
                                    and six frames appended to ``blocks``
   ``eco/k_code_rtl.patch``         the parser's first status word takes
                                    ``frame_kcode``
   ================================ ===============================================

The locked bench and its models run the patched cases unchanged. Within
release 2.1's frames the patched data differ only in status byte 3 bits
3:2 (``make metal-case-check``), and the six appended frames report every
code, a setup that changes k in a frame's Fill and others in its Parse,
and an invalid header at k = 176 (run record verification_05).

3. Metal-only stage
===================

The stage starts from release 2.1's ECO layout as make rebuilds it and
stops unless its DEF has the released checksum. It compares the netlists
synthesized from the 2.1 and 2.2 RTL, finds the two changed ``fifo_wr_data``
bits, and builds each new function from nets that the layout already has:
the parser's k code registers and the load of the first status word. The
functions go onto spare cells chosen by output pin access and then by
distance, and the two k code bits reach them through spare buffers. Only
the 18 touched nets are rerouted, on met1 to met3, with every other wire
fixed (run record eco_03).

.. table:: Metal-only figures

   ========================== ======= ============================================
   Figure                     Value   Content
   ========================== ======= ============================================
   cells added, removed       0, 0
   cells moved, resized       0, 0    fill included
   spares used                9       a MUX2, an AND2, an OR2, four buffers and
                                      two inverters of clusters 043, 086, 087, 088
   nets rerouted              18      bound 20, derived in run record eco_03
   router, antenna violations 0, 0    antennas cured by metal bridges alone
   start gates without loads  none
   ========================== ======= ============================================

``make metal-spare-report`` lists the used spares and the reach of those
left: 2,150 spare cells remain in 144 clusters.

4. Figures
==========

The figures of the metal layout are given below for each grade, each with
the run that made it. The release runs are recorded in run record
signoff_05 and the figures in ``runs/signoff.csv``.

.. table:: Release figures

   ================================ ====================== ====================== ==============================
   Figure                           108 MHz grade          120 MHz grade          Run
   ================================ ====================== ====================== ==============================
   setup slack at ss, OCV           +1.245 ns (estimate)   +0.450 ns              metal release runs
   hold slack at ss and ff          +0.426, +0.098 ns      same                   metal release runs
   crossing paths, setup and hold   all met                all met                metal exit reports
   ``clk_core`` insertion at ss     4.31 ns, 4.53 derated  same                   metal clock report
   forwarded clock pins at ss       4.15 and 4.35 ns       same                   metal clock report
   skew within a domain             0.43 ns func,          same                   metal clock report
                                    0.49 ns shift
   crossing skew                    0.32 ns at most        same                   metal clock report
   static IR drop, VDD and VSS      0.48%, 0.46%           0.53%, 0.51%           metal release runs
   power on the workload            180.4 mW               200.5 mW               metal release runs
   ``ldpc_ready`` low per frame     18,302 cycles (20,000) same                   testbench, workload run
   row interval                     244 cycles (256)       same                   testbench, workload run
   cells after synthesis            92,489                 same                   metal release runs (size)
   lines and branches covered       99.86%, 98.24%         same                   metal release runs
   mutants caught                   26 of 30, 17 of 20     same                   metal release runs
   cells added, removed, moved,     0, 0, 0, 0             same                   metal release runs (frozen)
   resized
   nets rerouted                    18 (at most 20)        same                   metal release runs (frozen)
   ================================ ====================== ====================== ==============================


The clock report of the metal layout gives the same tree as release 2.1 in
every mode and corner, since the change adds no clock sink and no clock
wire; one forwarded clock pin's high time in shift mode differs by 1 ps.
Insertion is judged without derate, as in the earlier releases, and with
the constraints' 5% late derate the latest ``clk_core`` register lies at
4.530 ns in func mode and 4.547 ns in shift mode at ss, 30 and 47 ps over
the 4.5 ns limit, as in release 2.1.

5. Masks
========

``make mask-list`` compares every layer and datatype of the flattened GDS
files of releases 2.1 and 2.2, with the layer names of the kit's layer
map. Every layer below li1 and every other layer of the front end is
unchanged, and so are via3, met4, via4 and met5. The interconnect layers
that differ form the mask list of the revision:

.. table:: Mask list

   ============ ========= =========================
   Mask         GDS       XOR area (um2)
   ============ ========= =========================
   mcon         67/44     1.18
   met1         68/20     50.53
   via          68/44     1.80
   met2         69/20     92.09
   via2         69/44     1.36
   met3         70/20     180.80
   ============ ========= =========================

li1 is unchanged, since the router drew no li1. The comparison fails on a
copy of the GDS with one spare moved by 5 um, naming the front-end layers,
and on a copy with one met4 shape added.

6. Views
========

The hand-off views are built by ``make metal-views`` from the metal
layout. The small views are in ``views/metal/``, and both release runs
compared them with the ones just built. ``make metal-pins-check`` shows
that the written pin order and the abstract's 73 pins equal release
2.1's. The large views are listed with the checksums of the release build
below.

.. table:: Large views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.gds``                     3fe36138ca7b740e
   ``weathervane_dmx.v``                       15efc5e2b25cf4b1
   ``weathervane_dmx_physical.v``              2043f34894f7364e
   ``weathervane_dmx_ss_100C_1v60.spef``       d560cbe7910f88ba
   ``weathervane_dmx_tt_025C_1v80.spef``       686c0009f1798186
   ``weathervane_dmx_ff_n40C_1v95.spef``       ca23182d12ece70a
   =========================================== ===================

The GDS holds the time that it was written, so its checksum belongs to
that build alone. The small views of ``views/metal/`` have the checksums
below, equal in the working build and the clean clone.

.. table:: Small views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.lef``                     85f18bb93000b50a
   ``weathervane_dmx_ss_100C_1v60.lib``        361a286868181872
   ``weathervane_dmx_tt_025C_1v80.lib``        37e87aabbdd801e8
   ``weathervane_dmx_ff_n40C_1v95.lib``        476b951c8d4f79f3
   ``weathervane_dmx_func.sdc``                6ad6e51353247bab
   ``weathervane_dmx_func_120.sdc``            297a05a9eb040403
   ``weathervane_dmx_shift.sdc``               67f93bead2cfc5e3
   ``pin_order.rst``                           712c6a7c69d6dbd8
   =========================================== ===================

7. Open items and caveats
=========================

* The registers of bank slices 5 and 6 lie up to 189.7 um from a spare
  cluster against about 150 um (``tb/pending``, ``spare_reach``), as in
  release 2.1.
* The derated ``clk_core`` insertion is 30 ps (func) and 47 ps (shift)
  over 4.5 ns at ss, as in release 2.1; without derate it meets the limit.
* No testbench run shows that reset counts as a setup (review finding
  N1); the model's test and equivalence hold it.
* The mutant draw has no mutant in the status word, so the code is guarded
  by the case data and the two faults of the metal configurations.
* SRAM timing and power rest on a typical-only view and are estimates,
  and the IR drop assumes feed points at both ends of every met5 strap.
* Release 2.0's caveats stand: the fence's term for the parser's
  outstanding reads is reached by no run, and the flow's clock trim
  extracts with the platform's rules file (run record
  clock_03_extraction).
