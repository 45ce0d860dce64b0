.. ==========================================================================
.. row-bench.rst   First runs of the omp_row testbench
.. ==========================================================================

================================
Row testbench, first runs
================================

1 Run
=====

``tb/omp_row_tb.sv`` was run on the RTL through the sign-off command with
``--only design,bench`` (Verilator, one run ``test=workload``). The bench
loads the dictionary and configuration of every instance over its own AHB
port, sends six ``basic`` cells to instance 0 and two ``workload`` cells to
each of instances 1 to 3, puts result words on ``res_in`` while the solvers
run, and checks every word at the east port, the credit of every cell, the
idle east cell port and the counters of each instance.

2 Lost first beats
==================

The first run failed on the west result words. A word sent alone never
reached the east port, and in a burst of eight only the first was lost::

    BENCH FAIL workload: clk cycle 24701: west word ad2d2685c0de0001 not passed through, east shows 0 0000000000000000
    BENCH FAIL workload: clk cycle 25019: west word ad2dee78c0de0018 not passed through, east shows 0 ad2d97f3c0de0017

A trace of the link stages showed that stage 1 of instance 0 never loaded
a lone word. The bench drove its inputs on the rising edge of ``clk``, and
Verilator then evaluates the latch-based clock gate of that stage after the
gated clock, so the gate opened one cycle late. Words between instances
were not affected, because the block's own registers drive them. The bench
now changes every input on the falling edge of its clock. This is a matter
of the simulator and not of the RTL, whose gate latches are transparent for
the whole low phase.

3 Lost header
=============

The second run failed on instance 3, which gave the result words of its
second cell while the bench still waited for its first::

    BENCH FAIL workload: clk cycle 27157: unexpected result word a8c1d261fff80029 (tag 15183a final 0 hit 1 target 0 atom 97)

The first cell after reset went to instance 3, and the bench drove its
header beat for half a cycle only, so the intake framed eight beats with
``cell_in_last`` on the eighth, dropped the frame as malformed, counted it
and returned the credit 31 cycles after the send instead of 47. The
dispatcher now waits for a falling edge before its first beat. The row and
the block behaved as the interface specification requires.

4 Random start
==============

Sign-off repeats every run from three random starts and from all ones, so
the bench was also run with ``+verilator+rand+reset+2`` (seeds 2 and 3) and
``+verilator+rand+reset+1``. All three failed::

    BENCH FAIL workload: clk cycle 25871: unexpected result word 72175a58ffeeffe1 (tag 0e42eb final 0 hit 1 target 0 atom 88)
    BENCH FAIL workload: clk cycle 94: unexpected result word e779cc0000000000 (tag 1cef39 final 1 hit 0 target 0 atom 0)
    BENCH FAIL workload: clk cycle 33988: instance 0: register 1010 reads 0000ffff, expected 00000000 under 0000ffff

Both resets were low from time zero, so they never fell. A register with an
asynchronous reset behind a closed clock gate then kept its random start
value, and ``DROPS`` read 34,565 right after reset. Now both resets start
high and fall 1 ns into the run. Seeds 2, 3 and 4 and the all-ones start
then pass.

5 Result
========

The figures of the run that lost the header and of the run after the
fixes are given in the following table.

=======================================  ==============  ==========
Figure                                   Lost header     Now
=======================================  ==============  ==========
Verdict                                  BENCH FAIL      BENCH PASS
Result words from the instances          31 of 39        39 of 39
West words passed through in 12 cycles   all sent        705
Simulated time                           2 ms, watchdog  285 us
Wall time of the run                     23 s            3.3 s
Random and all-ones starts               not run         4 of 4 pass
=======================================  ==============  ==========

The bench was also run on two damaged copies of the vectors, outside the
checkout. One result word changed in ``basic.results.hex`` gave
``unexpected result word 8a2462ccffda0006``, and ``workload.cells.hex`` cut
to 60 lines gave ``tests/cases/workload.cells.hex lacks 300 lines``, both
with BENCH FAIL. After a wrong word the run waits for its instance's last
word until the watchdog ends it, so the watchdog was cut from 2 ms to
600 us, about twice a passing run, and a run now also stops at its 40th
error.

6 Not covered
=============

Every 2-bit tag names one of the four instances, so no cell can pass the
whole row. The bench checks instead that the east cell port never carries
a beat. The run covers no reset in mid-traffic, no AHB access in the first
cycle after a reset and no drop without a credit. Those are left to the
block's own testbench. The gate-level, coverage and mutant checks of the
row were not run.
