.. ==========================================================================
.. 004-routed-hold.rst   Extracted timing and hold at the SRAM pins
.. ==========================================================================

=========================================
Run 004: extracted timing and SRAM hold
=========================================

1 Cause
=======

The first routed layout had no design rule violation, and the router's own
repair reported hold met by 0.057 ns. The finish stage, which extracts the
routed wires, then reported a hold miss at the slow corner into the queue
SRAM's address pins, and a setup slack 0.7 ns better than before routing:

::

    stage final corner slow setup 1.445 hold -0.140
    stage final corner fast setup 2.567 hold -0.062
    clock clk: insertion 1.204 ns, skew 0.417 ns at the slow corner

2 Diagnosis
===========

Every net reported a wire capacitance of 0 after extraction, the clock
nets included, so the insertion delay fell from 1.9 ns to 1.2 ns. The
extraction had not been handed to the timer, which sees extracted wires
only through a SPEF file that is written and read back. The router says so
in its log (``tools/logs/layout.txt``).

With the SPEF read back, the routed design met hold by only 0.052 ns at the
fast corner, under the 0.1 ns margin that the SRAM hold times call for
(0.8 ns library hold on the queue address pins at the slow corner).

3 Fix
=====

The detailed routing stage now extracts, writes and reads the SPEF, repairs
hold and setup on those parasitics, and routes the new buffers
incrementally. The finish stage reads its own extraction the same way.
The repair padded 40 endpoints with 248 buffers and the incremental route
left no violation.

4 Results
=========

The routed figures are compared in the following table.

=========================  ================  ================  ================
Figure                     Without wires     Extracted         Repaired
=========================  ================  ================  ================
Setup WNS, slow (ns)       +1.445            +0.630            +0.630
Hold WNS (ns)              -0.140 (slow)     +0.052 (fast)     +0.100 (fast)
Insertion delay (ns)       1.204             1.878             1.883
Skew (ns)                  0.417             0.450             0.457
Router violations          0                 0                 0
=========================  ================  ================  ================

5 Not checked
=============

The extraction uses the kit's single rule set for both corners, so the fast
corner's wires are those of the typical rules. No derate was applied in
these figures (see run 005).
