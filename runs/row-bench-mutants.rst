.. ==========================================================================
.. row-bench-mutants.rst   Row testbench runs and the row's mutant draw
.. ==========================================================================

====================================
Row testbench and the mutant draw
====================================

1 Runs
======

The row testbench was one short run, and the sign-off draw of mutants,
which places each mutant in one of the four instances, caught 16 of 30 and
13 of 20 (run S09). ``tb/omp_row_tb.sv`` now gives every instance the same
tests at once, each over its own AHB port and through the cell, result and
credit chains of the row. It was measured with ``signoff run
signoff/omp_row.toml --only bench,mutants`` on four cores of a shared
machine, at commit e7aae66.

The runs are listed in the following table. The wall times are those of the
sign-off logs, with the machine busy, and the figure ``rtl_simulation_s``
of the same run was 30.5 s. Alone on the machine the seven runs take 23 s.

============  ==============================================================  ==========  ========
Run           Content                                                         Simulated   Wall
============  ==============================================================  ==========  ========
workload      Ten workload cells on each instance, all four solving at once,  421 us      6.1 s
              with the throughput and the steady window for power
steering      Edge and limit sets whole and a quarter of basic on each        632 us      9.8 s
              instance, four dictionary writes cut by ``hresetn``,
              ``hresetn`` and ``rst_n`` each in mid-traffic
randdict      The randdict set whole on each instance, ``CTRL`` cleared in    589 us      9.7 s
              mid-traffic
sparse        The sparse set whole on each instance, ``rst_n`` in             440 us      5.3 s
              mid-traffic
credits       Queue full, a frame without a credit, seven malformed frames    64 us       2.0 s
              on each instance, every pattern of east credit bits,
              ``rst_n`` in the cycle of a frame end
passthru      West words alone and among own words, every slot taken for      18 us       0.6 s
              800 cycles
ahb           Registers, errors, wait states and dictionary words on every    11 us       0.2 s
              port
============  ==============================================================  ==========  ========

Every run passed. The runs printed these figures::

    bench_cell_cycles=2506 bench_cells_per_s=47921 bench_row_cells_per_s=1.9169e+05
    bench_steady_start_ns=2.3056e+05 bench_steady_end_ns=4.1835e+05
    bench_credit_cycles=12 bench_passthru_cycles=12 rtl_simulation_s=30.486

Both resets fall between clock edges and never on one, so the runs do not
rely on a synchronous assertion of ``rst_n``. The runs also passed from
seeds 2 and 3 with ``+verilator+rand+reset+2``. On damaged copies of the
vectors outside the checkout (a changed result word, a short cell file, a
changed dictionary entry and a missing configuration file) the runs failed
with BENCH FAIL as they should.

2 Draw
======

The figures before and after are given in the following table.

=========================  ==============  ==============
Figure                     Run S09         Seven runs
=========================  ==============  ==============
Mutants, all modules       16 of 30        22 of 30
Mutants, control logic     13 of 20        17 of 20
Bench time                 3.2 s           30.5 s
=========================  ==============  ==============

The command reported::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors of the first draw that the new runs catch are listed in the
following table.

======  =================================================  ==========  =========================================
Number  Change                                             Run         Test that catches it
======  =================================================  ==========  =========================================
6       ``INST_ID`` read goes through the handshake on     ahb         Local registers answer without wait
        instance 3                                                     states
8       Early ``cell_in_last`` no longer ends a frame on   credits     A lone header with last high and a good
        instance 0                                                     cell at once behind it
16      Norm floor never flagged on instance 1             randdict    Near-copy cells 16 and 17
21      No positive saturation of the 12-bit broadcast on  steering    Full-scale edge cells
        instance 0
23      Lane 0 drops channel 2 from its sums on instance   workload    Result words of instance 0
        0
27      Read-back bank follows the argmax on instance 3    ahb         Dictionary words read from every bank
97      ``LIMIT`` and ``THRESHOLD`` stuck at their resets  ahb         Values other than the reset values
        on instance 1
104     Slot stays busy after a one-beat frame on          credits     A lone header with last high
        instance 2
108     ``STATUS`` keeps an old queue count under          sparse      ``STATUS`` read while ``rst_n`` is low
        ``rst_n`` on instance 0
109     Result word register reloaded while the cell       passthru    Own words held back by a full bus
        waits on instance 2
======  =================================================  ==========  =========================================

3 Survivors
===========

The command replaces a mutant that its proof shows to change no output. On
the row every proof runs on the flattened design of 419,266 cells, whose
preparation alone takes 59 s, and each is stopped at its CPU limit of 20 s
with an empty log. No mutant of the row is therefore proved or replaced,
and the survivors below stay in the draw although none of them changes an
output. Each was checked against the RTL by hand.

The survivors are listed in the following table.

======  ===========================================  ==================================================
Number  Change                                       Why no output changes
======  ===========================================  ==================================================
2       Score registers of a lane load whenever the  The count of a lane reads 15 with its data valid
        count reads 15                               only, or after an abort until the next pass
                                                     starts, when the argmax takes no score.
3       Residual entry 5 written whenever the write  Between writes the index rests at the update
        index is 5                                   index, which ends at 0 after every sweep.
10      Sum registers of a lane clocked always       The first sum of every atom starts from the
        (test enable stuck at 1)                     product alone, and passes never pause.
15      Bit 10 cleared in the saturation test of a   Clearing a bit never moves a value across
        built entry                                  +131071.
18      Bit 16 cleared in the saturation test of a   Clearing a bit never moves a value across
        solved coefficient                           -131072.
20      The refit's idle assignment of its inner     The inner index is zero in every state outside
        index made in the drain state instead        the build sweep.
22, 92  Lane port registers clocked always           The count restarts at every pass, and the bank
                                                     pins change only while the bank is disabled.
25      The broadcast runs on without end            Lanes take samples only in their own read
                                                     windows, which start from the pass start.
101     First valid bit of lane 3 stuck at 1         Lane 3's score valid is not used, and every sum
                                                     restarts at the first channel of an atom.
106     Dictionary access under ``rst_n`` also       The ERROR path wins, and the next handshake
        loads the handshake address                  loads the address again.
======  ===========================================  ==================================================

4 After the reset change
========================

The fall of ``rst_n`` now takes effect at the second clk edge (commit
d273d5a), so the bench failed in the ``sparse`` run on traffic that the
design still carries at the first two edges. The bench now judges those two
edges as normal traffic and requires cleared outputs from the third on
(commit c6d1f25). The draw then caught 23 of 30 and 16 of 20. Survivor 105
was a real gap: a dictionary access on a stopped instance while ``rst_n``
held the compute domain took two wait states before its ERROR under the
mutant, and no run made such an access. The ``ahb`` run now makes a word
and a halfword read and write on every port in that state and requires the
two-cycle ERROR with no wait state and the stored words unchanged (commit
2f7040c), which catches it. The draw of that bench caught 23 of 30 and 17
of 20::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught

The survivors over all modules are those of section 3 numbered 2, 3, 10,
15, 18, 20 and 25. One run of the draw with twenty times the command's
time-outs (``patience = 20`` in a scratch copy of the configuration, not
committed) proved none of them either, so the time-out is not what stops the
proofs. The control survivors are 92 and 100 of section 3 and 110, where a
solve starts a cycle late and repeats on the same data. The bench bounds
the cell time only from above, so it cannot see that delay.

The best figure over three benches (16, 22 and 23 of 30) stays below the
bar of 26, and the item stays open in ``signoff/pending``.

5 Not done
==========

The bar of 26 of 30 over all modules is not met, and no test can meet it on
this draw while the seven survivors stay in it. The control bar is met. The
equivalence of the survivors rests on reading of the RTL and was not
proved by any own check. Every tag names an
instance, so no beat crosses the whole row, and the cell pass-through is
checked only through the intake of the instance further east. The row's
power is now taken over the steady window of the workload run.

6 The late solve and the survivors' proofs
==========================================

6.1 Solve cycles
----------------

Control survivor 110 of S12 starts a solve a cycle late and repeats it on
the same data, and the bench bounded a cell's time only from above. The
cycles of a solve are fixed by the design, and ``doc/interface.rst`` section
6.3 now states them: the count from a cell's last beat to its final result
word, by number of targets, by the test that ended the loop and by
``LANES``, with the conditions under which it is exact. The row bench models
the queue and the result buffer from the words that it sees and checks the
count of every cell whose start it knows to the cycle (commit aefa3d5). Of
the 530 cells of the seven runs, 512 are checked exactly and the rest, the
first cell after an enable or ``hresetn`` and cells behind upstream words,
are bounded.

On the mutated row netlist of S12 (release 1.0), built as that run's
``mutants/runs/110.log.cmd`` builds it, with the bench's lane depth set to
release 1.0's, mutant 110 fails the workload (1 error), steering (6),
randdict (4) and sparse (1) runs, and every run passes without the mutant.
The credits, passthru and ahb runs carry no cell with a target, so the
mutant cannot show there. The same bench built with the wrong lane depth
for release 1.1 fails the workload run with 12 errors, the final words
arriving four cycles early.

6.2 Proofs on one block
-----------------------

The command's proofs never finish on the flattened row, so
``scripts/mutant_proof.py`` proves each listed survivor on one ``omp``
block instead: the RTL with the mutant against the RTL without it, every
output compared in every step from the same start, by one-step induction
over the registers paired by name or, where that fails, by ABC's PDR on
the merged miter. Both are unbounded proofs. The model, its assumptions
(registers start at zero, all inputs and both resets free, scan held off,
SRAM macros cut with shared read data and compared pins) and the file
format are given in ``tests/cases/mutants/README.rst``. The check fails
while any listed mutant is unproved. In ``tests/checks/run.sh`` it fails
on mutants 1 and 23 of S12, which the bench catches (a counterexample at
``ahb_hrdata`` for mutant 1, no proof for mutant 23), and on five broken
mutant files. The team's equivalence tool pairs registers of a netlist
with the RTL and ended without an answer on mutants 10 and 20
(``tools/README.rst``), so the proofs use Yosys and ABC.

The survivors of S12 (release 1.0, commit d89257e) gave the following
verdicts, with a limit of 60 s a mutant on four processes (``python3
scripts/mutant_proof.py tests/cases/mutants/row-1.0``, 3 of 7 proved).

======  ===========================================  ==========  ===============================
Number  Change                                       Verdict     Prover
======  ===========================================  ==========  ===============================
2       Score registers of lane 2 load whenever      Undecided   induction fails at the lane's
        the count reads 15                                       score registers, PDR leaves 57
                                                                 properties open
3       Residual entry 5 written whenever the write  Undecided   PDR leaves 32 open, also at
        index is 5                                               900 s
10      Sum gate of lane 2 always open               Undecided   the sums really differ, PDR
                                                                 leaves 50 score properties open
15      Bit 10 cleared in a saturation test          Proved      one-step induction, 5 s
18      Bit 16 cleared in a saturation test          Proved      one-step induction, 4 s
20      The refit clears its inner index in DRAIN    Proved      PDR, 10 s
        instead of IDLE
25      The broadcast runs on without end            Undecided   PDR leaves 60 open, also at
                                                                 900 s
======  ===========================================  ==========  ===============================

6.3 Draws of release 1.1
------------------------

The RTL of release 1.1 (commit f231305) gives the command another draw.
With the row bench of commit aefa3d5, ``signoff run signoff/omp_row.toml
--only bench,mutants`` with its own output folder caught 23 of 30 and 17 of
20, with survivors 2, 5, 10, 15, 18, 20 and 23 over all modules and 92, 98
and 101 in control logic. S15, the row's whole run in ``make signoff`` with
``--record``, set mutant 2 aside by its rule and drew mutant 30 in its
place, and again caught 23 of 30 and 17 of 20::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught

Mutant 110 is not in the draw of release 1.1. The survivors of S15 gave the
following verdicts (``make check-row``'s set, ``tests/cases/mutants/row-1.1``,
3 of 10 proved).

======  ===========================================  ==========  ===============================
Number  Change                                       Verdict     Prover
======  ===========================================  ==========  ===============================
5, 92   Control gate of lane 0 (lane 3) open         Undecided   PDR leaves 21 open at the lane's
        whenever its module gate is                              count and port registers
10      Sum gate of lane 2 always open               Undecided   PDR leaves 50 open
15      Bit 10 cleared in a saturation test          Proved      one-step induction, 5 s
18      Bit 16 cleared in a saturation test          Proved      one-step induction, 5 s
20      The refit clears its inner index in DRAIN    Proved      PDR, 10 s
23      The broadcast runs on without end            Undecided   PDR leaves 745 open
30      ``cm_valid[1]`` left out of the refit's      Undecided   PDR leaves 3,063 open
        module gate enable
98      ``solve_done`` inverted in the refit's       Undecided   PDR leaves 3,063 open
        module gate enable
101     ``valid1`` of lane 3 reads 1                 Undecided   time limit in round 9
======  ===========================================  ==========  ===============================

6.4 Answers
-----------

The eight survivors of release 1.0 are answered as follows.

* 110: caught by the exact solve cycles (section 6.1).
* 15, 18 and 20: proved to change no output (section 6.2).
* 2, 3, 10 and 25: still open. Their proofs are undecided, and no test was
  added. By reading of the RTL none of them changes an output (section 3
  gives the reason for each), and a test cannot catch a change that reaches
  no output.

The survivors of release 1.1 stand the same way: 15, 18 and 20 are proved,
and 5, 10, 23, 30, 92, 98 and 101 are open with undecided proofs, with no
test added. By reading of the RTL:

* 5 and 92 open a lane's control gate whenever its module gate is open, so
  the read counter and the bank port registers also load in the drain
  cycles after a pass. The counter restarts at every pass, and the bank pins
  move only while the bank is disabled.
* 10 lets lane 2's sums load in every cycle, and 101 holds ``valid1`` of
  lane 3 at 1, so that lane's sums also load outside a pass. Every atom's
  sum restarts from its first product, the score registers load only at an
  atom's last channel, and lane 3's score valid is not used.
* 23 keeps the broadcast running, and the lanes take samples only in their
  own read windows.
* 30 leaves ``cm_valid[1]`` out of the refit's module gate enable, and 98
  replaces ``solve_done`` there by its inverse. Each changes an output only
  in a cycle in which that signal is the only active term of the enable,
  and no run of either bench reached such a cycle. The proofs did not settle
  whether one is reachable.

``omp_row:mutants`` therefore stays a listed miss in ``signoff/pending``,
at 23 of 30 over all modules (bar 26) and 17 of 20 in control logic. It is
not stated as a fault of the command, because seven of its survivors are
neither caught nor proved.

6.5 Not done
------------

* The open proofs need invariants that tie counters across the lanes, the
  argmax, the refit and the sequencer. PDR did not find them within 60 s,
  nor within 900 s for mutants 3 and 25 of release 1.0 and mutants 30 and
  98 of release 1.1 (3,063 properties left open for each of the last two).
* The proof holds ``scan_en`` and ``test_mode`` at 0 and starts every
  register at zero rather than at arbitrary equal values.
* Mutant 23 of S12, which the bench catches, ends undecided rather than with
  a counterexample, because its first output difference comes after a whole
  dictionary pass, beyond the bounded search. The negative cases therefore
  rest on mutant 1's counterexample.
* The first cell after each enable or ``hresetn``, about four a run, is only
  bounded, and for a cell with targets the bench accepts whichever of the
  energy, zero-score and norm-floor counts fits.

7 Draw of release 2.0
=====================

7.1 Runs
--------

The row's mutants were run alone, each run with its own output folder, on
four cores of a shared machine. The RTL is that of release 2.0 (commit
ccf42a5), unchanged at the commits of these runs. The runs are listed in
the following table.

=============================  ========  ========================  ===========  ===========
Run and folder                 Commit    Bench                     All          Control
=============================  ========  ========================  ===========  ===========
``--only mutants``,            66c0627   Seven runs                25 of 30     17 of 20
``build/so_rowmut0``
``--only mutants --seed 2``,   66c0627   Seven runs                28 of 30     14 of 20
``build/so_rowmut_seed2``
``--only bench,mutants``,      b0ef0ce   Eight runs, ``queue``     25 of 30     17 of 20
``build/so_rowmut1``                     added
``--only mutants --seed 2``,   63fab7c   Eight runs                28 of 30     15 of 20
``build/so_rowmut_seed2b``
=============================  ========  ========================  ===========  ===========

The first run took 12 min 45 s of wall time (763 s in the check), the run
with seed 2 took 13 min 28 s (806 s), the third took 13 min 48 s, of which
171 s went to the bench check with its build and 827 s to the mutants, and
the second run with seed 2 took 14 min 16 s (854 s). The draw of the first and the last run is that of S22, with the
same survivors. The last run reported::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its bench check passed 12 of 12 items with ``rtl_simulation_s`` 28.1 s for
the eight runs. The ``queue`` run took 0.64 s of it.

7.2 Survivors of the draw
-------------------------

Each survivor was read in the report and traced through the RTL and the
specification to the row's ports. None changes an output in any cycle, so
no test at the ports can catch it. The survivors are listed in the following
table with the proof verdict of ``scripts/mutant_proof.py`` on one block
(60 s for each, on four processes, run on the report of ``so_rowmut1``).

======  =======================================  ==============================================  ==========
Number  Change                                   Why no output changes                           Proof
======  =======================================  ==============================================  ==========
2       Score gate of lane 2 opens whenever its  The count reads 15 outside a pass only after    Undecided
        count reads 15                           an abort, and each pass rewrites the score
                                                 before the argmax takes it
3       Residual entry 5 loads whenever the      The write index rests at the last update        Undecided
        write index is 5                         index, which ends at 0 after every sweep
22      The refit's idle clear of its inner      The inner index is 0 in every state outside     Proved
        index made in the drain state            the build sweep
23, 92  Control gate of lane 0 (lane 3) open     The read count runs on in the drain cycles and  Undecided
        whenever its module gate is              the bank pins move while ``A_MEN`` is low.
                                                 Every pass restarts the count
27      The broadcast runs on without end        The lanes take samples only in their own read   Undecided
                                                 windows, which every pass start restarts
103     ``valid1`` of lane 3 reads 1             Lane 3's score valid is not used, and its sums  Undecided
                                                 and score are rewritten before they are taken
104     ``solve_done`` inverted in the refit's   ``solve_done`` can stay high until the next     Undecided
        module gate enable                       refit start, and the sequencer reads it only
                                                 in its solve state
======  =======================================  ==============================================  ==========

Mutants 23 and 92 first gave a counterexample at the pins of the bank
macro: the address moved in a cycle with ``A_MEN`` low. The proof now
compares the address, data, mask and enable pins of a macro only while its
``A_MEN`` is high in either copy, which is the condition under which the
kit's model acts on them, and both became undecided. The bar of 26 of 30
over all modules therefore cannot be met on this draw: the five survivors
over all modules are equivalent by reading, and one of them is proved. The
control bar is met.

7.3 Draw of seed 2
------------------

A second draw (``--seed 2``) was made to look for gaps of the bench beyond
the sign-off draw. It caught 28 of 30 over all modules, with two others
proved equivalent by the command and one set aside, and 14 of 20 in
control logic, at the bar. Its survivors were traced in the same way.

* 97, the gate of tag entry 19 in instance 2 opening whenever the write
  pointer is 19 and no queue write ends, was a real gap. While the queue is
  full, the write pointer rests on the head's place, and the tag of a cell
  waiting in the staging slot overwrites the head's tag. The seven runs
  filled the queue only from place 0.
* 29 (``wide_valid`` of the refit without reset), 31 (``~abort`` stuck at
  1 in the broadcast), 94 (``update_valid`` of the refit without reset),
  100 (the refit's scale step skipped) and 105 (the norm floor flag set
  throughout the norm state) change no output by reading.
* 93 leaves out the abort of a pass that the energy test ends. The pass
  then runs on until the next cell's pass restarts the lanes, and scores
  still in the argmax can enter the next cell's running maximum. A stale
  score only changes a pick where it is larger than every score of the
  next cell, so a test needs a cell just below the energy test followed by
  a weaker one. No such test was written.
* 104, a credit lost when a queue write and a malformed frame that claims
  the freed slot end in the same cycle, needs a one-beat frame in exactly
  that cycle. No test was written.

7.4 Queue run
-------------

The ``queue`` run fills every instance's queue with 32 quick cells and one
more in the staging slot with the solvers disabled. It then enables each
solver for one ``hclk`` cycle at a time, 32 times, so that one cell leaves
the queue, the waiting cell takes its place and a new cell waits behind
it. The head of a full queue with a claimed slot behind it thus stands at
every place of the ring. ``STATUS`` must read 32 cells before each step, and
every result word, credit and count is checked as in the other runs. The
run takes 45 us of simulated time.

The seed-2 netlist with the new bench (the command's build of the draw,
repeated by hand with the bench of commit b0ef0ce) passes the run without a
mutant and fails it on mutant 97 with::

    BENCH FAIL queue: clk cycle 3698, 27731.2 ns: instance 2: result word expected
      a8009c0000000000 (tag 150013 ...) seen a8019c0000000000 (tag 150033 ...)

The other survivors of that draw pass it. The draw of seed 2 repeated
through the command with the eight runs then caught mutant 97 in the
``queue`` run and 15 of 20 in control logic, with the other survivors as
before. The run does not catch any survivor of the sign-off draw.

7.5 Proof set
-------------

``make check-row`` now reads the survivors from the row's latest draw
(``build/signoff/omp_row/mutants/mutants.csv``, or ``ROW_MUTANT_REPORT``)
and proves the set ``tests/cases/mutants/row-2.0``, whose files carry the
report's own description of each survivor. The check fails on a survivor
without a file, on a file that is no survivor of the report and on every
proof that does not close. A file may list its survivor with the reason it
stays, and the last line counts listed survivors apart from those neither
proved nor listed, but a listed survivor with an undecided proof still
fails. On the report of ``so_rowmut1`` the check failed, as it must while
proofs are open, in 3 min 29 s on four processes::

    mutant proofs: 1 of 8 proved, 7 listed as undecided, 0 neither proved nor listed

``tests/checks/run.sh mutant_proof`` passed 13 of 13 in 5 min. Its new cases
are a report whose one survivor is proved (the check passes), a listed
survivor with an undecided proof, the same without a report, a survivor
without a file, a survivor described by another draw, a file that is no
survivor, a garbled header and a missing report, and each of the last
seven fails with the expected line, for example::

    FAIL mutant_proof: survivor 99 of tests/cases/mutants/reports/uncovered.csv (control)
      has no mutant file, so it is neither proved nor listed: ...
    mutant proofs: 1 of 1 proved, 0 listed as undecided, 1 neither proved nor listed

7.6 Not done
------------

* The bar of 26 of 30 is not met, and ``omp_row:mutants`` stays a listed
  miss. Seven of the eight survivors stay unproved within 60 s, and their
  equivalence rests on reading of the RTL.
* Survivors 93 and 104 of the draw of seed 2 have no test.
* The ``queue`` run reaches every place of the ring only while a one-cycle
  ``hclk`` enable takes exactly one cell, as the RTL does because a quick
  cell outlasts the synchronized enable. The specification does not state
  it, so the run does not check it, and a place skipped would pass
  unnoticed.
* The proof holds ``scan_en`` and ``test_mode`` at 0 and starts every
  register at zero.

8 Draw of release 2.1
=====================

8.1 Figures
-----------

Sign-off run S27 (``signoff run signoff/omp_row.toml`` in a fresh clone of
the release 2.1 candidate, the RTL of commit 7d36d3f) caught 27 of 30
mutants over all modules and 18 of 20 in control logic, as counted from its
``mutants.csv``. Both bars are met for the first time. The draw set aside mutants 24, 92 and 98 by the
command's rule, and the command proved mutant 111 equivalent. The figures
of the two draws are given in the following table.

=========================  ==============  ==============
Figure                     S22 (2.0)       S27 (2.1)
=========================  ==============  ==============
Mutants, all modules       25 of 30        27 of 30
Mutants, control logic     17 of 20        18 of 20
Survivors                  8               5
=========================  ==============  ==============

8.2 Survivors and proofs
------------------------

The set ``tests/cases/mutants/row-2.1`` holds one file for each survivor,
with the report's own description. Mutants 3, 23, 103 and 104 are the
same changes as 3, 22, 103 and 104 of S22 at the lines of release 2.1.
Mutant 13 is new, because the read sequence of the lanes moved into its
own module in release 2.1. The proofs ran as ``make check-row`` runs them,
with ``ROW_MUTANT_REPORT`` set to the copy of S27's ``mutants.csv`` (60 s
for each mutant on four processes, 2 min 40 s of wall time). The survivors
and their verdicts are listed in the following table.

======  =======================================  ==============================================  ==========
Number  Change                                   Why no output changes                           Proof
======  =======================================  ==============================================  ==========
3       Residual entry 5 loads whenever the      The stored update index rests at 0 after        Undecided
        write index is 5                         every sweep, and ``rst_n`` clears it
13      Control gate of the shared read          The count differs only while ``reading`` is     Undecided
        sequence always open                     low. Its tags are used only with valid bits
                                                 that imply ``reading``, and the bank pins move
                                                 only while ``A_MEN`` is low
23      The refit's idle clear of its inner      The inner index is 0 in every state outside     Proved
        index made in the drain state            the build sweep
103     ``valid1`` of lane 3 reads 1             None given. The last score of lane 3 in a       Undecided
                                                 pass is lost (section 8.3)
104     ``solve_done`` inverted in the refit's   ``solve_done`` can stay high until the next     Undecided
        module gate enable                       refit start, and the sequencer reads it only
                                                 in the solve state of a cell with targets
======  =======================================  ==============================================  ==========

The check failed, as it must while proofs are open::

    ok   mutant_proof: mutant 23 (7d36d3f, tests/cases/mutants/row-2.1/23.json): PROVED in 10 s, PDR, ...
    FAIL mutant_proof: mutant 103 (7d36d3f, tests/cases/mutants/row-2.1/103.json): UNDECIDED in 60 s,
      PDR left 158 properties open at its limit; induction step fails at bank_addr, bank_wdata, ...
    mutant proofs: 1 of 5 proved, 3 listed as undecided, 1 neither proved nor listed

Its first run stopped before any proof, because S27's report gives
mutant 111 the verdict ``equivalent``, which ``scripts/mutant_proof.py``
did not know::

    FAIL mutant_proof: line 54 of /var/cache/meshwork-omp/s27/mutants/mutants.csv has the verdict 'equivalent'

The script now takes ``equivalent`` as a verdict that needs no file. The
report case ``equivalent.csv`` of ``tests/checks/run.sh`` passes with it
and failed with the old script, and ``verdict.csv`` still fails on a
verdict that the command does not write.

8.3 Mutant 103 and atom 127
---------------------------

Mutant 103 of S22 was listed as changing no output. On the RTL of release
2.1 that reading is wrong. After a whole pass ``count3`` rests at 511, whose low four bits read
15. With ``valid1`` at 1, lane 3's ``valid3`` stays high, so its score
registers load a single product in every cycle after the last atom's score.
The argmax takes lane 3 three cycles after lane 0's score valid, and by
then the score of atom 127 is gone. No cell of either bench picks atom
127 (the result words of the six vector sets hold none, and the row
bench's quick cells pick nothing), so neither bench can see it.

A scratch run showed it. The block bench's ``basic`` test ran on a copy of
the checkout outside the repository, with the ``basic`` vectors replaced by
six cells whose one strong target is atom 127 (amplitude 40 to 60, noise 4,
written with the functions of ``model/gen_cases.py``) and ``LIMIT`` 1.
The RTL passed, and the RTL with mutant 103 failed with 6 errors, for
example::

    BENCH FAIL basic: clk cycle 25669, 192513.8 ns: result word expected 8d883e7fffe80023
      (tag 11b107 final 1 hit 1 target 0 atom 127 ...) seen 8d883e7efff60028 (... atom 126 ...)

Neither the vectors nor a test were added, so the survivor stays open and
its file lists no reason.

8.4 Hang after a pick of atom 127
---------------------------------

The same cells with ``LIMIT`` 4 stop the RTL itself. No result word came
within the bench's 24,000 cycles::

    BENCH FAIL basic: clk cycle 49060, 367946.2 ns: 24 result words missing after 24000 cycles,
      next expected 8d883a7fffe80024 (tag 11b107 final 0 hit 1 target 0 atom 127 ...)

The first pass picks atom 127 and the refit runs, but the argmax never
ends the second pass. Its control gate enable (``start | abort | active |
valid1 | valid2 | valid3 | done | ~rst_n`` in ``rtl/omp_argmax.sv``) does
not hold ``last1`` to ``last3``. Atom 127 is the last atom taken in a pass,
and once it is picked it is skipped, so ``valid1`` stays low behind it. The
gate then closes one cycle after ``last3`` is set, ``done`` never rises and
the sequencer waits in its run state until a reset. Signals printed from a
copy of the bench showed ``last3`` held at 1 with the gate enable at 0. The
same enable stands in every release since 1.0. The RTL is unchanged here.
On a scratch copy with ``last1 | last2 | last3`` added to the enable, the
same cells and the ``workload`` test passed. No other test was run on that
copy. A vector set also needs a cell that picks atom 127 among several
targets.

8.5 Not done
------------

* The hang of section 8.4 is not fixed, and no test of the project shows
  it. It was seen only in the scratch run.
* Mutant 103 has no test. Mutants 3, 13 and 104 stay undecided at 60 s,
  and their equivalence rests on reading of the RTL. The reasons given for
  them were not checked by simulation.
* The file of mutant 103 in ``row-2.0`` carries the reason now known to be
  wrong for release 2.1. The RTL of release 2.0 was not checked.
* ``make check-row`` was not run as a whole. Only its proof step ran, and
  no layout or sign-off run was made.
* ``signoff/pending`` still lists ``omp_row:mutants`` with the figures of
  S22. S27 meets both bars, so that row now has nothing under it that
  fails. It was left as it is.

9 Draw of the release layout
============================

9.1 Figures
-----------

Sign-off run S32 (the call of ``make signoff`` on a fresh clone of commit
3ffe0f3, the RTL of commit c307dea with the argmax fix of design review X1)
caught 27 of 30 mutants over all modules and 19 of 20 in control logic,
as counted from its ``mutants.csv``. The draw set aside mutants 24, 92 and
98 by the command's rule, and the command proved mutant 111 equivalent, as
in S27. The figures of the three draws are given in the following table.

=========================  ==============  ==============  ==============
Figure                     S22 (2.0)       S27 (run 017)   S32 (2.1)
=========================  ==============  ==============  ==============
Mutants, all modules       25 of 30        27 of 30        27 of 30
Mutants, control logic     17 of 20        18 of 20        19 of 20
Survivors                  8               5               4
=========================  ==============  ==============  ==============

9.2 Mutant 103 and the last127 run
----------------------------------

The ``last127`` vector set (``model/gen_cases.py``) holds cells whose
targets include atom 127, among them one that picks atoms 127, 95 and 63,
and the row bench runs it on every instance (``+test=last127``). It failed
on the RTL before the argmax fix, with the hang of section 8.4, and passes
on the fix (``runs/row-bench.rst``). In S32 the run catches mutant 103,
which S22 and S27 left: with ``valid1`` of lane 3 at 1 the score of atom
127 is lost, and the result words of the ``last127`` cells change. The
hang of section 8.4 is fixed in release 2.1, and the items of section 8.5
on mutant 103 and the hang are closed by this run.

9.3 Survivors and proofs
------------------------

The survivors of S32 are mutants 3, 13 and 23 over all modules and 104 in
control logic, the same changes, at the same lines, as those of S27. The
set ``tests/cases/mutants/row-2.1-s32`` holds them with the revision
c307dea and the reasons of ``row-2.1``, and ``make check-row`` proves it by
default (commit f012288). The first ``make check-row`` of the call still
read the set of S27 and failed on the file of mutant 103, which is no
survivor of S32, as the check must. Run again in the same clone with the
new set, it gave::

    mutant  revision  verdict    listed  seconds
         3  c307dea   UNDECIDED  yes          61
        13  c307dea   UNDECIDED  yes          60
        23  c307dea   PROVED     yes           6
       104  c307dea   UNDECIDED  yes          60
    mutant proofs: 1 of 4 proved, 3 listed as undecided, 0 neither proved nor listed

The three undecided proofs were run again with 30 times the check's limit
(``scripts/mutant_proof.py`` with ``--limit 1800`` on a scratch copy of the
three files, three processes, not a project target)::

    mutant  revision  verdict    listed  seconds
         3  c307dea   UNDECIDED  yes        1800
        13  c307dea   UNDECIDED  yes        1800
       104  c307dea   UNDECIDED  yes        1801

PDR left the same properties open as at 60 s (32, 50 and 3,819), and for
mutant 3 it stopped in frame 12 with 9,508 of 9,540 proved. The one-step
induction fails at the registers that the listed reasons name (entry 5 of
the residual file, the read count, the refit's basis port), so the proofs
need an invariant of the refit's update order or of the read count that
the script does not state. The time limit is not what stops them.

9.4 Not done
------------

* Mutants 3, 13 and 104 stay unproved, and their equivalence rests on
  reading of the RTL. The reasons given for them were not checked by
  simulation. ``make check-row`` fails on them, as it must.
* The locked block bench picks no atom 127, so the argmax fix is tested
  only by the row bench's ``last127`` run, on all four instances.
