.. ==========================================================================
.. 007-rtl-freeze.rst   Layout of the frozen RTL
.. ==========================================================================

=====================================
Run 007: layout of the frozen RTL
=====================================

1 Cause
=======

The bus interface changed (commit 65f2841, design review R20 and R21):
a guarded write right behind an enable is refused, and the limit and
threshold registers lost their asynchronous reset. The block was
synthesized and laid out again from that RTL with the settings of run 006.

2 Global routing
================

Global routing left one congested gcell edge, over the reserved capacity by
one track, at the top of lane 2's fence::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (1267.2000, 482.4000) - (1274.4000, 489.6000) on Layer -

The routing stage refused to start on any overflow. The routability check,
which routes a copy of the placed design in detail, found the design
routable, with the tightest area at 102% of what detailed routing fills
with ease. The edge has free tracks, since the overflow counts against the
capacity less the 25% reserve. The routing stage now starts on overflow
only where that check finds the design routable, and the finish stage
still stops on any violation that the router leaves. The stages before
global routing were not run again, since their scripts did not change;
two rebuilds of run 006 had given byte-identical layouts.

3 Results
=========

The figures before and after are compared in the following table.

===========================  =============  =============
Figure                       Run 006        Run 007
===========================  =============  =============
Setup WNS, flow (ns)         +0.599         +0.492
Hold WNS, flow (ns)          +0.101         +0.108
Global route overflow        0              1 (reserve)
Router violations            0              0
Insertion delay (ns)         1.970          1.992
Skew, all clk sinks (ns)     0.540          0.594
Cell area (um2)              1,071,436      1,089,471
Utilization after routing    57.5 %         58.2 %
===========================  =============  =============

The figures are those of the final layout, after the ECO stage's changes of
sign-off runs S06 and S07 (runs/s06-frozen-signoff.rst), measured by the
flow and by ``make check-block``.
