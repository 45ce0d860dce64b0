.. ==========================================================================
.. 019-status-relayout.rst   Flow runs 019 to 023, the STATUS mend
.. ==========================================================================

==========================================
Runs 019 to 023: layout of the STATUS mend
==========================================

1 Start
=======

Release 2.2 mends the STATUS read of ``omp_ahb`` (commit 57e8322): bits
13:8 are zero while ``compute_reset`` is high, which adds a few gates on
``ahb_hrdata[13:8]``. The block was laid out anew rather than changed on
metal, since the flow rebuilds it in minutes. Each run below was one
``make all views`` at eight threads from the synthesized netlist of that
commit, which fills the floorplan to 54.53% (release 2.1: 54.51%).

2 Spare reach
=============

Run 019 routed clean but failed the spare map, which ``make views`` runs::

    FAIL spare_map: a standard cell outside the kept bands is 113.4 um from
         the nearest group of a base type (at most 100.0)

The cell was one of lane 3's bank port registers at (1512, 278) um. The
spares stage had put a grid group at (1503.1, 296.1) um and reported a
reach of 87.9 um, but that site lies in the 0.26 um sliver between the
``lane_2`` fence (to x = 1,502.832) and the ``lane_3`` fence (from
1,503.088). The group joined no fence, and legalization, which keeps other
cells out of a fence, lifted all of it 191 um north to y = 487.6 um.

A group now joins the nearest fence within 5 um of its site, its row is
kept inside that fence's box, and the stage stops if legalization moves any
group more than 60 um from its row (commit 859f518, with the bound raised
in 9a3f4be for the groups that fold into the 60 um link fences). On run
019's placement the largest move is 16.3 um; with the snap turned off the
stage stops on a group moved 194.1 um.

3 Routing overflow
==================

Run 020 ended global routing with two gcell edges over the adjusted
capacity, both above lane 1::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks
    bbox = (1029.6000, 518.4000) - (1036.8000, 525.6000)   capacity:20 usage:20
    bbox = (1036.8000, 532.8000) - (1044.0000, 540.0000)   capacity:20 usage:21

Run 019 had its tightest area at the same place, at 107% of what detailed
routing fills with ease. The congested nets were lane 1's logic and the
cell bus from link stage 2 (x = 920 um) to stage 3 (x = 1,861 um), whose
flops stand at 514 to 551 um. The lane fences held only their 186
registers each, at 16% of the 260 um columns, and keep every other cell
out, so each lane's logic gathered along the fence top (485 um) at 80 to
92% density, in the rows that the bus crosses.

Run 021 capped a 45 um band above the fences at 50% density. It only
lifted the gathering into the bus (tightest area 109% at (1310, 532) um)
and cost 18,500 um2 and 34 ps at global routing, so it was dropped after
that stage. Run 022 fenced the lanes in 130 um columns instead, which puts
the lanes' logic well south of the bus: no overflow, tightest area 94%.

4 Clock power
=============

Run 022's sign-off power was 25.313 mW, 0.43 mW over run 019's. The
breakdown put 0.41 mW of it in clock buffers, spread over every module,
and the tree held 224 ``sg13g2_buf_16`` and 919 ``sg13g2_buf_4`` against
27 and 276 in run 020. The builder had made its first tree at 284 ps of
skew, and its sizing round ended at 339 ps and was undone against
``max_skew`` of 0.3 ns::

    [INFO CTS-0905] Round 1 undone: skew of clk 339.4 ps, ... It is made again without clk.

With ``max_skew`` 0.4 ns (run 023) both sizing rounds stand (380 ps), and
the finished tree has 0.512 ns of skew at slow against the cap of 0.6 ns.

5 Figures
=========

The runs are compared in the following table. Setup and hold are the
flow's own at slow and fast after the last repair (run 021 at global
routing), the cell area is that of the final layout (run 021 at global
routing), power is ``signoff run signoff/omp.toml --only power`` on the
run's layout, and the breakdown is ``make power-breakdown`` (run 023's in
the clone of the release call).

======================  =============  =============  =============  =============  =============
Figure                  019            020            021            022            023
======================  =============  =============  =============  =============  =============
Change                  STATUS mend    Spare fence    Band 50%       Fence 130      Skew 0.4 ns
Stage reached           Final          Final          Global route   Final          Final
Overflow, tightest      0, 107%        2, 104%        0, 109%        0, 94%         0, 96%
Setup, slow             +0.237 ns      +0.251 ns      +0.186 (grt)   +0.258 ns      +0.253 ns
Hold, fast              +0.110 ns      +0.103 ns      +0.100 (grt)   +0.106 ns      +0.113 ns
Cell area (um2)         1,134,991      1,130,745      1,132,064      1,133,575      1,124,594
``clk`` skew, slow      0.384 ns       0.449 ns       not run        0.399 ns       0.512 ns
Spare reach             113.4 um       90.2 um        not run        92.3 um        92.3 um
Power, typical          24.88 mW       not run        not run        25.313 mW      24.87 mW
Breakdown total         not run        23.291 mW      not run        23.614 mW      23.212 mW
DRC after routing       0              0              not run        0              0
======================  =============  =============  =============  =============  =============

Run 023 is the layout of release 2.2. A second build from commit 9a3f4be
gave the same final DEF and netlist, and ``make check-block`` on it passed
15 of 15: ``clk`` insertion 2.266 ns and skew 0.537 ns at slow, SRAM clock
leads 0.092 to 0.152 ns, idle 12.99% of load, spare reach 92.3 um. The
sign-off runs of the release are recorded in ``runs/s35-release-2.2.rst``.

6 Not checked
=============

Run 021 was stopped after global routing and never timed after routing.
The sign-off power of run 020 was not measured, since its overflow ruled
it out. Runs 019 to 023 were not compared with each other in the router's
congestion map beyond the reports quoted above.
