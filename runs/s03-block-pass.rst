.. ==========================================================================
.. s03-block-pass.rst   Block sign-off with the figures recorded
.. ==========================================================================

=================================
Run S03: block signed off
=================================

1 Run
=====

The layout of flow run 006 (commit d8029c7) was run again with the
corrected outline goals (commit c86bd65) as a whole ``signoff run
--record`` on eight cores, in 21 minutes. The verdict was::

    SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record

``frozen`` has nothing to compare, since no ECO on a frozen design was
asked for, ``levels`` has no hardened block below ``omp``, ``faults`` lists
no planted fault, and ``record`` wrote the run's 20 main figures into
``runs/signoff.csv``. The kit's extra DRC rules were left out, as a release
of over 10,000 cells leaves them out. The SRAMs are the kit's black boxes
in DRC and LVS.

The project's own block checks (``make check-block``) passed on the same
layout, 7 of 7.

2 Figures
=========

The main figures are given in the following table.

==================================  ==============  ==============
Figure                              Value           Limit
==================================  ==============  ==============
Setup slack, worst (slow, func)     +0.450 ns       0
Hold slack, worst (fast)            +0.092 ns       0
Clock skew over registers           0.407 ns        none
Port register spread from mean      0.146 ns        0.5 ns
Insertion delay, all clk sinks      1.970 ns        2.7 ns
Skew, all clk sinks                 0.540 ns        0.6 ns
Power, steady workload (typical)    31.32 mW        none
Idle standard-cell power / load     11.3 %          15 %
Static IR drop                      0.25 %          2.0 %
Synthesized cells                   55,384          99,000
Utilization after routing           57.5 %          none
Mutants caught                      28 of 30        26 of 30
Lines and branches covered          99.5 %, 98.8 %  90 %
==================================  ==============  ==============

3 Unchecked
===========

Density rules, the kit's extra DRC rules and the inside of the kit's SRAMs
were not checked. The kit's SRAM layouts hold 1,792 off-grid Metal1 pin
shapes, which the kit's deck reports when run on the merged GDS. The
equivalence with the RTL rests for 1,317 of 24,937 compare points (the
lane multipliers) on 64 random runs of 20,000 cycles.
