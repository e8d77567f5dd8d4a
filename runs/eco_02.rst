..
   ==========================================================================
   eco_02.rst : functional ECO of the new setup mark on route_11
   ==========================================================================

==================================================
Run eco_02: new setup mark as an ECO on route_11
==================================================

1. Run
======

Release 2.1 adds the status unit's new setup bit (interface datasheet,
section 8.4) to the routed layout ``route_11`` of release 2.0. Release
2.0's RTL, constraints and scripts are unchanged, and make rebuilt
``route_11`` from them with its final DEF checksum ea1b021eeb73, which the
stage checks before it starts. The RTL change is the patch
``eco/new_setup_rtl.patch``, which make applies to a copy, and the patched
RTL was synthesized by release 2.0's synthesis script and constraints.

The stage runs in five sub-stages on the router's database, each saved and
redone only when its inputs change. The times below are those of the last
run, on 8 threads, from ``make eco-layout``.

.. table:: ECO sub-stages

   ============= =============================================================== ========
   Sub-stage     Result                                                          Time (s)
   ============= =============================================================== ========
   e1 netlist    7 changed endpoints, 3 new flops, 10 cone gates, 13 start         4
                 nets reused, 2 dead gates removed
   e2 placement  13 new cells placed with every start cell locked, 3 flops on      9
                 their nearest leaves and chains, 144 spare clusters
   e3 repair     13 limit violations to 0, 16 buffers added, setup at ss from     20
                 -2.555 ns to +0.446 ns (func, 120 MHz)
   e4 routing    487 nets routed, 0 router violations, 0 antenna violations,       6
                 102,189 start nets' wires kept, fill placed again
   e5 GDS        merged GDS of ``6_eco.def``, pins copied to metal                22
   ============= =============================================================== ========

2. Netlist
==========

``flow/eco_diff.py`` compares the synthesized netlists of release 2.0 and
of the patched RTL. Gate names differ throughout, and synthesis maps some
unchanged units differently, so cones are compared by function: every
register, macro input and output port is evaluated over 8,192 random
patterns of the registers, ports and macro outputs that feed it, and a
cone that differs, or that reads a new register, is taken as changed.
Seven endpoints changed::

   changed  u_config_regs.next_new$_DFFE_PN1P_/D                         new
   changed  u_config_regs.next_new$_DFFE_PN1P_/SET_B                     new
   changed  u_deinterleaver.frame_new$_DFFE_PN0P_/D                      new
   changed  u_deinterleaver.frame_new$_DFFE_PN0P_/RESET_B                new
   changed  u_parser.fifo_wr_data[25]$_DFFE_PN0P_/D                      reads a new register
   changed  u_parser.status_new$_DFFE_PN0P_/D                            new
   changed  u_parser.status_new$_DFFE_PN0P_/RESET_B                      new

The cones of these endpoints are copied from the patched netlist into the
database (``flow/eco_netlist.tcl``). A net of a cone whose function equals
a net of ``route_11`` over the same patterns is taken from ``route_11``
instead of copied, so 10 gates were copied and 13 start nets gained loads.
Copying whole cones without that reuse took 147 gates. New gates start at
the smallest drive, and buffers of the cones are left out. The old driver
of ``fifo_wr_data[25]`` and one gate behind it then drove nothing and were
removed. A random pattern can miss a difference, so the result is proved
by equivalence checking, not taken on trust: ``make eco-equiv`` proves the
ECO database equal to the patched RTL (EQUIVALENT, 32 s).

3. Placement, chains and clocks
===============================

All 439,085 fill cells are removed, every start cell is locked and every
start wire is held as fixed metal. Each new cell is placed at the centroid
of the pins that it connects and legalized. The flop ``frame_new``, whose
centroid fell on SRAM B4, was legalized 134 um away in the row south of it.
The new flops hang on the nearest leaf of their own clock, reset and scan
enable net, taken from the registers that share that net in the patched
netlist, and each enters the chain of its nearest scan flop just ahead of
it::

   u_config_regs.next_new$_DFFE_PN1P_ enters chain 0 ahead of u_deinterleaver.w_req_addr\[1\]$_DFF_P_, 14.7 um away
   u_deinterleaver.frame_new$_DFFE_PN0P_ enters chain 2 ahead of gen_bank\[8\].u_slice.tail\[62\]$_DFFE_PP_, 175.0 um away
   u_parser.status_new$_DFFE_PN0P_ enters chain 6 ahead of u_rs_scheduler.decode_done$_DFF_PN0_, 15.1 um away

The stage writes its own chain report, ``build/eco/flow/scan_chains.tsv``,
with 11,403 flops in 16 chains of 705 to 714.

4. Spare cells
==============

144 clusters of fifteen cells are placed in free sites, 2,159 cells and
14,923 um2, 2.12% of the 102,007 other cells. A cluster holds the
design's scan flop with asynchronous reset (``sdfrtp_1``), two NAND2, two
NOR2, AND2, OR2, XOR2, two inverters, a buffer, a MUX2, an AOI21, an OAI21
and the tie cell whose outputs hold every input (reset high, the rest low).
Outputs are open and every cell and tie net is dont_touch. Sites come from
the bank slices, the clock corner, a 200 um grid over the registers and
the register farthest from any site, which leaves every register within
140 um of a site. Each spare flop hangs on the ``clk_core`` leaf, gated
by a phase clock gate or not, that needs the least wire (the distance to
the nearest pin of the leaf), one to a leaf, at most 180.5 um from it.
The clock corner holds no register and the nearest leaf lies 0.76 mm from
it, so its cluster has no flop.

The first layout hung the spare flops on the nearest ungated leaf, two to
a leaf. Ungated leaves are few in the north channel, where the lanes'
trees are gated, so some leaves took up to 450 um of wire, the clock
corner's flop 0.76 mm, and the clean clone's 108 MHz release run failed
sign-off's clock check::

   fail slew/func/tt_025C_1v80: 210.18 ps (at most 150), spare_139_flop/CLK; 439 of 11547 pins over

With the leaves of the phase clock gates counted, 821 leaves in all, the
check passes (``--only clocks,electrical`` on the 120 MHz configuration,
16 of 16 and 19 of 19 items).

``make spare-report`` lists the clusters by region and, for each kind, the
farthest register from its nearest instance. It fails on release 2.0's
own DEF (``MISS spare_cells the layout has no spare cell``) and when the
west strip's clusters are deleted from a copy. On the ECO layout it gives
the figures below, in um.

.. table:: Farthest register from each kind of spare

   ========= ====== ======== ===========================================
   Kind      Cells  Distance Register
   ========= ====== ======== ===========================================
   cluster   144    189.7    ``gen_bank[5].u_slice.rs_mask[0]``
   inverter  288    159.3    ``gen_lane[0].u_rs_lane.u_writeback.slot_data[91]``
   buffer    144    161.2    ``gen_bank[5].u_slice.tail[43]``
   NAND2     288    172.0    ``gen_bank[6].u_slice.tail[44]``
   OAI21     144    186.8    ``gen_bank[5].u_slice.last_class[0]``
   OR2       144    190.8    ``gen_bank[6].u_slice.tail[65]``
   tie       144    190.4    ``gen_bank[6].u_slice.tail[65]``
   MUX2      144    192.8    ``gen_bank[6].u_slice.tail[47]``
   AND2      144    208.5    ``gen_bank[5].u_slice.ret_data[8]``
   XOR2      144    215.3    ``gen_bank[6].u_slice.tail[68]``
   flop      143    231.5    ``gen_bank[5].u_slice.rs_mask[0]``
   NOR2      288    247.3    ``gen_bank[5].u_slice.head[34]``
   AOI21     144    285.6    ``gen_bank[5].u_slice.tail_valid[2]``
   ========= ====== ======== ===========================================

The plan asks for every register within about 150 um of a cluster, and
the registers of bank slices 5 and 6 miss it. The slices lie in 41 um
fences along the SRAMs' pin edges, under dense routing, and a cell placed
under the fixed start wires has pins that no route can reach. Three
attempts were made:

1. Sites 140 um from every register, legalized once. On the development
   copy with its wires left routed every register was within 141 um, but
   with the start wires fixed the placer carried 481 cells up to 230 um
   from their sites, and the report gave 189.7 um.
2. The reach measured again from the legalized cells, with a further
   cluster tried at the farthest register and at 16 points 60 and 110 um
   around it. None came nearer than 177 um (the stage's own measure, from
   the mean of a cluster's cells) and the extra clusters were taken out
   again.
3. The spares legalized with the start wires as routed metal and fixed
   again after. Every register was then within 141 um, but the router
   found no access point for 777 spare pins, so this was
   dropped.

The miss is listed in the pending list under ``spare_reach`` with its
figure. A spare flop used by a later metal-only change already has its
clock on a leaf. It joins a chain in metal by taking over a chain member's
scan data net and moving its scan enable from the tie to ``scan_en``, and
the change must first clear dont_touch on the cells that it uses.

5. Repair
=========

The repair sub-stage reads both corners (ss at 100 C with the kit's
maximum RC rules, ff at -40 C with its minimum) and both modes under the
120 MHz constraints in one session of four timing scenes. Start nets keep
``route_11``'s parasitics, from the views' extraction, and the 143 new and
changed nets their placement estimates. Every start cell and net is
dont_touch, so only new cells are sized and only new and changed nets
buffered. Limits are kept with 30% margin on slew and capacitance, since
at 10% one new net routed round an SRAM read 85.9 fF against 77.8 fF in
sign-off. A start net that gains a load more than 100 um from its driver
first gets a buffer of its own for that load, so that the start driver
sees one small pin. Before repair ``frame_new`` drove 0.20 pF against
0.12 pF with a slew of 2.51 ns (review finding E3).

.. table:: Slack before and after repair, 120 MHz constraints, estimated new wires

   ============= ==================== ==================== ====================
   Scene         setup before (ns)    setup after (ns)     hold after (ns)
   ============= ==================== ==================== ====================
   func, ss      -2.555               +0.446 (new +0.787)  +0.426
   func, ff      +2.726               +2.726 (new +5.556)  +0.088 (new +0.246)
   shift, ss     +15.730              +15.730              +0.426
   shift, ff     +17.613              +17.613              +0.088
   ============= ==================== ==================== ====================

No hold buffer was needed. The design-wide hold at ff reads 0.088 ns here
against 0.099 ns in release 2.0's sign-off, because the leaves that gained
sinks carry estimates.

6. Routing and GDS
==================

Only the 487 new and changed nets are routed, incrementally in global and
detailed routing, with every other wire fixed. The stage checks after
routing that all 102,189 other nets keep their wires unchanged. Antennas
are cured by metal jumpers alone. Fill is then placed again, and the
start cells and wires get back their own placement and wire states. The
GDS merge repeats the base flow's finish step, and the same steps run on
``route_11``'s DEF give release 2.0's GDS with no XOR difference.

7. Changes and goals
====================

The stage logs every cell added, removed and resized and every net routed
in ``build/eco/flow/eco_changes.log``, from which ``make eco-frozen``
writes the frozen table's exceptions (the 2 removed gates, the 3 new flops
and the spares). The ECO's own figures are goals in its sign-off
configurations, bounded from what the change and the spares need. The
figures below are sign-off's, from the release build, which counts two
more rerouted nets than the stage's 487. The bound on rerouted nets was
first 470, set on a layout whose spare flops shared ungated leaves two to
one. With one spare flop to a leaf (section 4) the first release run
counted 489 and failed that goal alone, and the bound was raised to 520
from the count above.

.. table:: ECO figures and goals

   ================= ============================================ ========= ========
   Figure            What it holds                                Stage     Goal
   ================= ============================================ ========= ========
   cells_added       3 flops, 10 cone gates, 16 repair buffers,   2,188     <= 2,300
                     2,159 spares
   cells_removed     2 dead gates of the changed cone             2         <= 10
   cells_resized     start cells resized                          0         <= 10
   cells_moved       start cells moved                            0         0
   nets_rerouted     new and changed nets: 288 spare tie nets,    489       <= 520
                     143 clock leaves of spare flops, and the
                     change's own and loaded nets
   ================= ============================================ ========= ========

8. Parasitics by content
========================

Release 2.0's repair stage (``flow/eco.tcl``) took sign-off's parasitics
when their files were newer than its input database. It now takes them
only when the checksum of the DEF that sign-off read, written beside the
parasitics by ``make signoff``, equals that of the DEF of its own input.
On ``route_11`` with matching checksums it read sign-off's files in 6 s
and gave setup and hold of 0.446 and 0.417 ns at ss and 2.721 and
0.099 ns at ff. With a wrong checksum and newer files, which the date rule
would have taken, it extracted both corners itself (98 s) and read the
same slack.

9. Not checked here
===================

* The spare flops' effect on clock skew is judged by the clock report of
  the ECO release (run record signoff_04), not here.
* The repair's slack rests on placement estimates for new nets. Sign-off's
  figures on the routed ECO layout are in run record signoff_04.
