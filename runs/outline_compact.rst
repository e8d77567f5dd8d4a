..
   ==========================================================================
   outline_compact.rst : compact derivative's outline and arrangement
   ==========================================================================

=================================================================
Runs outline_b, outline_a and outline_a1 to a4: compact outline
=================================================================

1. Cause
========

The compact derivative lays release 3.1's netlist out in a die of 6.6 mm2
or less at 1.4:1, against the product's 8.021 mm2. Release 3.1's layout
(run ``gate_02``) places 56.8% of its 7.80 mm2 core, about 4.43 mm2, of
which the twelve SRAMs take 3.414 mm2 (3.62 mm2 with their 10 um
keep-outs). The outline is derived below from that area and from what each
region of release 3.1 carries, and the SRAM arrangement is chosen at global
routing from two candidates and four variants of the one chosen.

2. Gap crossings of release 3.1
===============================

``scripts/gap_crossings.tcl`` read release 3.1's rebuilt final DEF (sha256
e66f29b27d7d, equal to the release's) and counted the nets with wire in
each gap between SRAMs and in each band of the west strip. Every gap is
60.26 um wide. Each carries ten port-0 control wires of the SRAM east of it
(``clk0``, ``csb0``, ``web0``, ``addr0[2..8]`` on met3) and six or nine tie
wires of port 1 of the SRAM west of it. The table below gives the through
signals between the channels and the busiest horizontal cut's share of
each layer's tracks.

.. table:: Gap crossings of release 3.1 (run gate_02)

   ============== ======= ===== ======== ======= ======== ============
   Region         Through Clock met2     met4    Cells    Width needed
                  signals nets  use      use     (um2)    (um)
   ============== ======= ===== ======== ======= ======== ============
   B4 to B5       125     6     73.7%    77.6%   440      56.0
   B5 to B6       16      0     8.3%     23.9%   54       16.4
   B6 to B7       9       0     6.0%     17.9%   46       12.0
   north row gaps 0       0     5 to 8%  4 to 8% 38 to 86 5.2 or less
   south row gaps 0       0     4 to 11% 6 to 8% 38 to 56 5.2 or less
   strip, B4 band 88      108   39.9%    43.8%   33,929   148 of rows
   ============== ======= ===== ======== ======= ======== ============

The width needed is the routing width that carries the gap's signals on
the busier of met2 and met4 with today's share of strap tracks. At its
busiest cut the B4 to B5 gap holds 52 met4 wires on 67 tracks, 93% of the
56 that the straps leave, so the first column gap cannot narrow. The second
and third column gaps need at most 16.4 um. A gap of exactly two keep-outs
(20 um) holds no rows, so no tap or strap can miss one, and still gives
about 20 um of routing. The west strip holds 58,332 um2 of logic in
929,525 um2 of rows (6.3%), most of it the writer and the configuration
unit, and its B4 band carries the writer's traffic to the banks.

3. Outline
==========

The die keeps the product's insets (19.32 um west, 19.68 um east, 19.04 um
south and north) and its row and site grid. The largest core under the goal
ends at 784 rows (2,151.52 um), so the die is 2,170.56 um high and, at
1.4:1 on whole sites, 3,038.66 um wide. That is 6,595,639 um2 (goal
6,600,000) with a core of 2,999.66 x 2,132.48 um (6.397 mm2), which the
placed area fills to about 69%. The core's top edge lies 2.08 um off the
6.9 um grid on which sky130hd SRAM columns route, so the north SRAM row
stands 4.82 um lower, at 2,146.70 um, inside its own keep-out.

Four SRAM columns take 2,732.4 um of the width, which leaves 267.26 um for
the gaps and the west strip. Three SRAM rows and the sliver take
1,254.44 um of the height, which leaves 878.04 um for the two channels.
Release 3.1's south channel held 0.039 mm2 of cells in 0.637 mm2 of rows
(6%), so it narrows to 162.82 um, the nearest width at which the middle
row's top edge keeps the 6.9 um grid (0.16 um off), and the north channel
takes 715.22 um.

4. Candidates at global routing
===============================

All runs below used the same netlist, flow and settings, eight threads,
spare clusters on a lattice of the layout's rows alone, and the 120 MHz
layout constraints. Overflow is given as global routing first left it and
after the repair's rerouting (the last congestion report). Slack is the
flow's report after global routing, with the tree not yet balanced. The
register density and trunk come from ``make layout-figures`` at global
routing.

.. table:: Candidates at global routing

   ========== =========================================== ========= ======== ======== ========== ======== ========
   Run        Arrangement                                 Overflow  Overflow WNS/TNS  North      Trunk    Farthest
                                                          first     last     (ns)     channel    (um)     register
                                                                                      density             (um)
   ========== =========================================== ========= ======== ======== ========== ======== ========
   gate_02    product, release 3.1 rebuilt                765       136      0/0      34.3%      21,689   5,025
   outline_b  (b) banks 3 x 3, FIFOs turned east,         6,753     6,200    -3.39/   45.5%      18,035   4,233
              strip 263, FIFO gaps 41.6                                      -95.4
   outline_a  (a) 4 x 3, gaps 50, strip 117,              2,506     1,824    -0.80/   44.4%      26,886   4,499
              south 239, writer north
   outline_a1 (a) gaps 60.26, strip 86, south 162.82,     2,200     755      0/0      43.3%      20,078   4,493
              writer north
   outline_a2 (a) gaps 60.26/20/20, strip 167, writer in  4,612     3,496    0/0      43.4%      21,767   4,499
              strip
   outline_a3 (a) gaps 60.26/20/20, strip 167, writer     1,686     326      0/0      43.1%      22,639   4,497
              north
   outline_a4 (a) gaps 80.26/20/20, strip 147, writer     717       556      0/0      43.2%      20,347   4,494
              north (chosen)
   ========== =========================================== ========= ======== ======== ========== ======== ========

Arrangement (b) overflowed three times as much as (a) at once. Its south
channel holds three bank slices, so the lane's and the writer's traffic to
them crosses the middle bank row through two gaps and the FIFO channel,
whose 150 um also carry the FIFOs' data pins; the worst overflow lay there
(near 2,594, 1,007 um) and in the middle row's first gap. Its worst paths
ran from the north row's slices to the parser (-2.10 ns) and from the reset
synchronizer to the south row's slices (-1.25 ns). The turned FIFOs also
need a power grid of their own, since their met4 rings run east-west
under the met5 straps and no via can join them. Arrangement (a) was
therefore taken further.

Every variant of (a) overflowed in the middle row's first gap, the product's
busiest place. The writer in the west strip (outline_a2) made the strip
overflow too, because its writes to all nine banks crossed the strip north
and south, so the writer stands at the west end of the north channel. A
wider first gap (outline_a4) cut the overflow that global routing first
left from 1,686 to 717 tracks. The repair's rerouting then left 556 against
326, a spread that follows where the repair buffers go rather than the
floorplan, so the measured need of the first gap decides. Outline a4 is
the compact derivative's floorplan (``flow/layouts/compact.tcl``).

Outline_b and outline_a ran ``flow/layouts/compact_banks.tcl`` and
``compact_rows.tcl`` at commit c75c0ec. Outlines a1 to a3 ran versions of
``compact.tcl`` that were not committed; each differs from a4 only in the
figures that the table gives (column places, blockages, regions, the
writer's fence and the trunk's west x). Outline a4 is commit 4a50711.

5. Result
=========

The chosen floorplan is given below.

.. table:: Compact floorplan (um)

   ======================= =========================================
   Item                    Value
   ======================= =========================================
   die                     3,038.66 x 2,170.56 (6.596 mm2), 1.39994:1
   core                    2,999.66 x 2,132.48 (6.397 mm2)
   west strip              147.0 (LDPC port, clock corner)
   column gaps             80.26, 20.0, 20.0
   south channel           162.82 (slice of B8, FIFO control,
                           transport port)
   north channel           715.22 (lane, erasure locator, eight
                           slices, parser, writer, configuration)
   SRAM rows               north R0 at 1,730.16, middle MX at 598.40,
                           south MX at 19.04
   transport pins          east edge, 94 um south of release 3.1's
                           places, in the south channel's mouth
   ======================= =========================================

What was not judged at global routing: the clock tree's balance, hold, the
power grid's drop and detailed routing, which the routed runs of the
derivative give.
