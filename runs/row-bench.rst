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

7 Pass ending on a picked atom
==============================

The argmax takes the four lanes' scores one a cycle, and every pass ends
with the take of atom 127 in the last window of lane 3. The takes just
before it are atoms 95 and 63, the last atoms of lanes 2 and 1. When atom
127 was picked in an earlier pass of the same cell, its take is skipped and
sets no valid bit. In the RTL of release 2.1 the enable of the argmax's
control clock gate held the valid bits but not the last tags
(``last1`` to ``last3``). The gate then closed with the tag in ``last3``,
``done`` never rose and the cell never finished. The enable now holds all
three last tags. No vector set picked atom 127, so neither testbench ran
into the hang.

The ``last127`` set of ``tests/cases`` has seven cells on the steering
dictionary with LIMIT 4. The first is 200 times atom 127 and stops on a
zero score in its second pass. In the other six atom 127 is picked first,
second or third of four targets. One of them picks atoms 127, 95 and 63 in
its first three passes, so its third pass ends on two skipped takes and its
fourth on three. Without that cell the valid bits of atoms 95 and 63 keep
the gate open for ``last1`` and ``last2``, and only the ``last3`` term is
needed. The run ``test=last127`` sends the whole set to each of the four
instances and checks every result word, the solve cycles of every cell and
the counters.

The run was made through the sign-off command with ``--only design,bench``
on the RTL of release 2.1 (``rtl/`` of commit cea2d03) in a copy of the
tree and on the RTL with the fix (commit d4a9079). The two enables that
lack one term were run on ``test=last127`` alone in Verilator, also in
copies of the tree. The results are given in the following table.

=============================  ===============  ===============  ==================
RTL                            ``last127``      Other runs       Bench time
=============================  ===============  ===============  ==================
Release 2.1                    BENCH FAIL       8 of 8 pass      37.2 s
Enable without ``last1``       BENCH FAIL       not run          not measured
Enable without ``last2``       BENCH FAIL       not run          not measured
Fix                            BENCH PASS       8 of 8 pass      27.4 s
=============================  ===============  ===============  ==================

On the RTL of release 2.1 every instance hung on its first cell::

    instance 0: 25 words missing, next 52e6be7f00c80000 (tag 0a5cd7 final 1 hit 1 target 0 atom 127 amp 200 0), 0 beats unsent
    BENCH FAIL last127: clk cycle 52695, 395216.2 ns: result words missing after 28000 cycles

The two partial enables finished the first six cells and hung on the cell
with atoms 127, 95 and 63 (``4 words missing``). Both passed on the set as
first committed, which had no such cell.

With the fix the run took 309 us of simulated time and 3.7 s of wall time,
and all 28 cells were timed exactly. It also passed from seeds 2 and 3 with
``+verilator+rand+reset+2`` and with ``+verilator+rand+reset+1``. The bench
time is the figure ``rtl_simulation_s`` of the nine runs, against the 40 s
that the command allows. Earlier on a busier machine, the nine runs with
the set as first committed took 33.5 s and the eight runs before it took
28.0 s. The watchdog of the run is 600 us, about twice a passing run.

The cell with atoms 127, 95 and 63 follows the take order of four lanes,
which the row's instances have. The order at two lanes was not checked.
The gate-level, coverage and mutant checks of the row were not run with
the new run, and the block's own testbench, whose vectors are locked, still
picks no atom 127.
