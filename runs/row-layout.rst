.. ==========================================================================
.. row-layout.rst   First omp_row layouts on trial views
.. ==========================================================================

=====================================
Row layout on trial views
=====================================

1 Run
=====

The row flow (``flow/row``) was run from its netlist to a merged GDS before
the block had its hand-off views. The first runs read an abstract and
models written from the block's global-route database. The last runs read
an abstract, slow, typical and fast models written from a copy of the
block's routed database, and the block's GDS of the same run. None of these
views is kept, and every figure below is an estimate until the row is laid
out on the block's final views. The row's netlist came from a synthesis
command given on the make command line, because ``tools/`` holds no row
synthesis yet.

The row outline is 7,655.04 x 1,315.44 um. It holds four blocks of
1,901.28 x 1,273.86 um, two strips of 24.96 um and a channel of 11 rows, of
which 9 carry cells. A whole run from netlist to extracted timing takes
about 12 s on four threads.

2 Rows at the edges
===================

The first grid put the channel's lowest Metal1 rail half on the blocks,
whose Metal1 obstruction ends exactly at their edge::

    [WARNING PDN-9522] The rail VDD (0.0000, 1273.6400) - (7655.0400, 1274.0800) on Metal1 lies on an obstruction of macro u_omp0.
    [WARNING PDN-0252] The grid shorts to 4 other shapes. The first is (24.9600, 0.0000) - (1926.2400, 1273.8600) on Metal1.

The rows are now cut one row and two sites clear of the blocks. The merged
GDS then showed that the strips' cells reached past the outline, pSD by
0.07 um and NWell by 0.24 um at the west and east edges, and the rails by
0.22 um at the south and north edges. The strips' rows now stop two sites
inside the west and east edges, as the blocks' rows do, and the rows on the
south and north edges are removed. Every layer then lies inside the
outline.

3 Grid over the blocks
======================

With the block's plain abstract, which shows only the block's own shapes,
the row's TopMetal1 columns ran over the blocks from the first TopMetal2
strap to the channel. The flow now adds an obstruction to the block's
master on every layer from Metal1 to TopMetal1, 1 um inside the block's
edges. The columns then stop at the blocks, and no row wire lies over a
block. The TopMetal2 straps still land on every supply column of every
block (3,412 TopVia2 arrays), and both supply nets pass
``check_power_grid``.

A first version covered Metal1 and TopMetal1 to the very edges. The
obstructions of two neighbours then met, and the router's checker gave the
DRT-9957 warning of section 4 on all three joins. With the 1 um margin on
every layer the warning is gone.

4 Touching pins
===============

Each boundary between neighbours carries 137 nets whose two block pins
touch, 411 nets in all. Global routing gives them no guide, and the
detailed router leaves them without a wire. Its wiring check counts them
joined by the pins' metal (``check_wiring: 0 faults``), and its checker
finds no marker on them. How the block's abstract is written matters, as
the following table shows.

======================================  =================  ===============
Figure                                  Bloated abstract   Plain abstract
======================================  =================  ===============
Router violations                       0                  0
Abutted nets with a router wire         0                  0
check_wiring faults                     0                  0
DRT-9957 on abutted blocks              3 pairs            none
======================================  =================  ===============

With the obstruction covering each layer whole (``-bloat_occupied_layers``)
the checker reports that the pins of each block meet the obstruction of
its neighbour::

    [WARNING DRT-9957] 3 pair(s) of macros abut, and their pins or obstructions meet or are too near (first: u_omp0 and u_omp1).

The obstructions that the flow adds stop 1 um inside the edges for that
reason. A bloated abstract brings its own obstructions to the edges, so the
row needs the block's abstract written without that option. The route
stage now fails when an abutted net gets a wire. It was seen to fail with
the blocks set 0.48 um apart, where the router wired all 411 nets and left
3 violations::

    Error: route.tcl, 72 router wires on abutted nets: _0001_ _0002_ _0003_ _0004_ _0005_ _0006_ _0007_ _0008_ _0009_ _0010_

In the merged GDS the touching pins join on the Metal3 drawing layer, which
the kit's map writes for every DEF pin.

5 Clock trees
=============

The first trees took the antenna diodes beside the blocks' clock pins as
sinks, eight a clock, and left 252 ps of skew on ``clk`` and 628 ps on
``hclk``. The diodes now go in after the trees and the repairs, and the
tree builder gets ``-max_skew 0.1``. The four block clock pins then lie
within 0.1 ps of each other on both clocks in the builder's estimate.

6 Port timing
=============

The row has no registers, so its port delays count from the ideal clock
edge, while each block's model holds its own insertion delay of about
2.1 ns in every arc. Output ports then miss setup, and input ports miss
hold by most of that insertion (slow corner, extracted, first trial
views, no derates)::

    u_omp3/clk (omp)                  0.429
    u_omp3/cell_out_valid (omp)       2.892
    cell_out_valid (out)              3.061   required 3.003   slack -0.058
    u_omp0/res_in_valid (omp)         0.124   required 1.958   slack -1.835

The first place stage ran hold repair on these ports. It stopped at its
buffer limit and left the worst hold slack at -2.41 ns::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 292 buffers, because its limit is 293.

Hold repair was taken out of the row flow. Padding the row's inputs by
2 ns would move the blocks' budget onto the dispatcher and would not make
the composed path any safer. The composed paths are checked by the flat
timing of the row, where the blocks' registers are seen. The extracted
figures first came out with no wire at all, because the timer sees an
extraction only once its SPEF is read back, which the final stage now
does. The figures of the last run, on the views from the routed block and
with 5% derates, are given in the following table. The worst output is
``cell_out_valid``, whose block arc alone takes 2.666 ns after 0.787 ns of
the row's clock tree.

==================================  ============  ============
Figure                              Place stage   Extracted
==================================  ============  ============
Setup slack, slow (ns)              -0.759        -0.619
Hold slack, slow (ns)               -2.172        -2.047
Setup slack, fast (ns)              1.316         1.443
Hold slack, fast (ns)               -1.051        -0.931
Clock latency to the blocks (ns)    0.87          0.79
Router violations                                 0
Wire length (um)                                  64,212
==================================  ============  ============

The paths between abutted neighbours, timed on the blocks' models and the
extracted row, are given in the following table. Both ends carry the same
insertion delay there, so the margins are wide.

==========================  ===========  ==========  ===========  ==========
Path                        Setup, slow  Hold, slow  Setup, fast  Hold, fast
==========================  ===========  ==========  ===========  ==========
u_omp0 to u_omp1 (ns)       5.960        0.934       7.202        0.363
u_omp1 to u_omp2 (ns)       5.913        0.904       7.178        0.350
u_omp2 to u_omp3 (ns)       5.966        0.930       7.208        0.359
u_omp1 to u_omp0 (ns)       5.830        1.141       7.161        0.430
==========================  ===========  ==========  ===========  ==========

The netlist holds 688 port buffers, 2 buffers on ``scan_en`` and
``test_mode``, 18 clock buffers, 8 repair buffers, 8 tie cells and 710
antenna diodes.

7 DRC of the joins
==================

Five windows of the merged GDS were cut out and run through the kit's DRC
deck (without the extra rules and density): the bus pins and the channel
at the boundary of ``u_omp0`` and ``u_omp1``, the west and east strips at
the bus pins, and the shared pins at the centre. Markers that the cut
itself makes at the window's edges were left out. The results are given in
the following table.

=====================  ==========================  ======================
Window                 Markers inside              Note
=====================  ==========================  ======================
West strip             0 (39 pSD.c1 before)        After the edge margin
East strip             0 (39 pSD.c1 before)        After the edge margin
Centre pins            0
Bus pins at a join     3 NW.b1                     Window cuts the grid
Channel at a join      1 NW.b1                     Window cuts the grid
=====================  ==========================  ======================

NW.b1 asks for 1.8 um between wells of different nets. The wells of the
two blocks' edge cells lie 1.44 um apart and are both VDD, but inside a
window the TopMetal2 straps that join the blocks' grids are cut off, so the
deck sees two nets. NW.b, for one net, asks for 0.62 um.

The whole merged GDS was then run through the same deck on four
processes, once on the first routed trial and once on the last layout with
the block's own GDS, each in about 50 minutes. Both gave no marker in the
row's own cells, at the joins or in the strips, and NW.b1 was clean. The
only markers were 1,792 of ``metal1_pin_Offgrid``, all inside the kit's
three SRAM layouts (1,024 in the 64x64, 512 in the 512x32 and 256 in the
512x16 macro), which the block brings with it.

8 Not checked
=============

LVS, the deck's extra rules and density, the stricter antenna deck and the
static IR drop of the row were not run. Sign-off was run only with
``--early`` on the placed DEF (SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passed).
