.. ==========================================================================
.. 003-bank-congestion.rst   Lane fences and global routing overflow
.. ==========================================================================

=========================================
Run 003: lane fences and routing overflow
=========================================

1 Cause
=======

The first placement of the full design routed without overflow, but the
lanes did not stand over their own banks. The lane registers were found by
name after global routing:

::

    g_lane[0].u_lane   313 cells  centre  994.4  368.9
    g_lane[3].u_lane   310 cells  centre 1401.1  423.7

Lane 0 sat over bank 1 and lane 3 over bank 2, so each bank's capture
register fed a lane one bank away. Each lane's registers and clock gates
were then fenced into a column 260 um tall directly north of its bank, as
wide as the bank and half of each gap beside it. After that every lane
centre lies within 45 um of its bank centre, but global routing overflowed
at the bank tops, and the clock skew passed its cap:

::

    clock clk: insertion 2.154 ns, skew 0.654 ns at the slow corner
    global route overflow: 76 congested cells

2 Diagnosis and fixes
=====================

The congestion report placed the overflow at the north corners of the
banks, where Metal2 to Metal4 end at the SRAM edge and the pin escapes, the
dictionary write buses and the lane address nets meet. Each fix below was
made against the cells and nets that the report named at that spot.

* The pin side of each SRAM got a 30 um halo, and a 40 um band above the
  halo is filled to at most 40 %, which gives the escapes room.
* The shared tie nets that reached 62 constant pins of every bank were
  replaced by two tie cells at each SRAM. Ties for every constant load were
  tried first and gave 7,220 tie cells, because every register without a
  reset holds its reset pin high, so that was dropped.
* The channels between the south macros were closed to cells. The overflow
  then moved to the tops of the lane fences.
* The placement density target went from 0.62 to 0.58, and the global
  router's reserve on each layer from 0.3 to 0.25. Routing takes under a
  minute, so the larger reserve bought nothing.
* The TopMetal1 columns went from 4.0 um to 2.2 um. The stacked vias from
  each rail to each column block Metal2 to Metal4 under the column, and the
  last overflow sat where the lanes' score nets ran vertically past them.
* The gated clock branches were evened out after the tree was built, which
  brought the skew back under its cap.

Two tries made things worse and were taken back. Fences 360 um tall gave
79 congested cells. A fence that held the residual file and the argmax over
lanes 1 and 2, as the plan places them, met the bus channel at mid-height
and gave 307 congested cells with 0.775 ns skew.

3 Results
=========

The global routing figures before and after are compared in the following
table, at the slow corner with placement parasitics. The lane centre in
the last column is that of the routed layout of run 005.

===========================  ===========  ===========  ===========
Figure                       No fences    Fences       Fixed
===========================  ===========  ===========  ===========
Overflowing cells            0            76           0
Setup WNS (ns)               +1.025       +0.590       +0.757
Hold WNS (ns)                +0.100       +0.100       +0.100
Insertion delay (ns)         1.62         2.15         1.94
Skew (ns)                    0.37         0.65         0.48
Lane 0 register centre (um)  994, 369     674, 393     645, 418
===========================  ===========  ===========  ===========

Detailed routing then finished with no violation.

4 Open
======

In the routed layout of run 005 the residual file stands west of the
middle (register centre at x = 545 um) and the argmax east of it (1,566
um), not together over lanes 1 and 2 (x about 1,160 um). The broadcast and
the scores therefore cross up to 1,100 um in one cycle. They meet timing
now, but they are the first paths to watch when the RTL changes. Lanes 1
to 3 have their register centres at x = 995, 1,321 and 1,687 um, each
within 45 um of its bank centre.
