.. ==========================================================================
.. s26-release-2.1.rst   Sign-off of release 2.1
.. ==========================================================================

======================================
Runs S26 to S34: release 2.1
======================================

1 Runs
======

Release 2.1 was judged twice. The first candidate, the layout of flow run
017 (``runs/014-grade-power.rst``), was judged in one call of ``make
signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 1879f4d
with an empty build folder:

- S26, ``signoff/omp.toml``, the block.
- S27, ``signoff/omp_row.toml``, the row.
- S28, ``make check-block`` and ``make check-row`` in the same call.
- S29, ``signoff run signoff/omp_row.toml`` with its own output folder, in
  the same clone moved to commit dadf8b2, which takes the row's mutants off
  ``signoff/pending`` and changes no design, constraint, flow or view file.

While S27's surviving mutants were worked through, design review X1 found
that a cell hangs when a pass ends on an atom 127 picked earlier. The
release was therefore laid out again with the fix (flow run 018) and
judged in a second call of ``make signoff SIGNOFF_ARGS="--record -j 8"``
in a fresh clone of commit 3ffe0f3 with an empty build folder. Its design,
constraint, flow and view files are those of commit c307dea; the commits
between add run records and the row's mutant proof set of S27:

- S31, the block; S32, the row; S33, the project's own checks.
- S34, ``signoff run signoff/omp.toml --release`` with its own output
  folder (``build/signoff/omp_release``), in the same clone after the call
  and after it moved to commit 3b615fa, which records S31's and S32's
  figures in ``runs/signoff.csv``, gives the row's tool items S32's
  figures and sets the row's proof set to S32's draw. It changes no
  design, constraint, flow, view or configuration file.

S30 was not run. The verdicts were::

    S26  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S27  SIGNOFF FAIL omp_row (not signed off): 26 passed; failed: mutants; open: parasitics,
         slack; not applicable: frozen, rebuilt, goals, faults, record
    S29  SIGNOFF OPEN omp_row (not signed off): 27 passed; open: parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S31  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S32  SIGNOFF OPEN omp_row (not signed off): 27 passed; open: parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S34  SIGNOFF PASS omp: 31 passed; not applicable: frozen, levels, faults

S27 failed only on its pending row: its mutants passed both bars (27 of 30,
18 of 20), and the command fails a pending row under which nothing fails.
The first call took 89 minutes (exit 2). ``make check-block`` passed 15 of
15 and ``make check-row`` 4 of 5, because the mutant proof script could not
read the verdict ``equivalent`` of S27's report; the script reads it since
commit 447de67.

The second call took 55 minutes (exit 2). ``make check-block`` passed 15 of
15 and ``make check-row`` 4 of 5: its proof step read S32's draw against
the set of S27, in which mutant 103 is no longer a survivor, because the
``last127`` run of the row bench now catches it. The set ``row-2.1-s32``
covers S32's draw (commit f012288), and ``make check-row`` was run again in
the same clone with it: 4 of 5 again, the proofs closing 1 of 4 (mutant 23)
and leaving 3, 13 and 104 undecided at 60 s, each listed with its reason.
S31 and S32 renewed ``runs/signoff.csv``. S34 took 18 minutes and compared
every recorded figure of S31 under the release bars (record, 23 of 23), and
rebuilt the views equal to those committed (6 of 6).

2 Block
=======

The worst path of each class at the slow corner in S31, from the sign-off
command's timing items, and the worst hold and removal at fast, are::

    setup         func   slow  +0.266 ns  u_intake.u_queue.u_mem/A_DOUT[15] -> u_intake.u_queue.rdata_q[15]
    output setup  func   slow  +1.644 ns  u_link.s3_res_data[58] -> res_out_data[58]
    recovery      func   slow  +1.580 ns  rst_n -> u_intake.u_queue.read_q/RESET_B
    removal       func   slow  +0.647 ns  release_q[1] -> u_residual.lane_abort/RESET_B
    hold          func   slow  +0.314 ns  g_lane[0].u_lane.bank_addr[1] -> g_lane[0].u_lane.bank_wdata[14]/SCD
    output hold   func   slow  +0.671 ns  u_link.c3_credit[3] -> credit_out[3]
    pulse width   func   slow  +3.180 ns  g_lane[0].u_lane.bank_wdata[3]/CLK
    setup         shift  slow  +18.777 ns u_ahb.cfg_threshold[4] -> scan_lockup/D
    output setup  shift  slow  +17.155 ns inst_id[1] -> ahb_hrdata[1]
    hold          func   fast  +0.054 ns  g_lane[0].u_lane.bank_wdata[9] -> u_bank0.u_mem/A_DIN[9]
    removal       func   fast  +0.190 ns  release_q[1] -> u_residual.lane_abort/RESET_B

The block's figures, with those of release 2.0 (S21) and of the first
candidate (S26), are given in the following table.

=================================  ===============  ===============  ===============
Figure                             2.0 (S21)        S26 (run 017)    2.1 (S31)
=================================  ===============  ===============  ===============
Setup, slow                        +0.154 ns        +0.236 ns        +0.266 ns
Hold, fast                         +0.091 ns        +0.040 ns        +0.054 ns
Power, four-target load, typical   28.20 mW         25.08 mW         24.85 mW
Of which clock nets                5.18 mW          not read         3.20 mW
Of which registers                 8.48 mW          not read         7.77 mW
Of which logic                     7.51 mW          not read         6.84 mW
Of which SRAMs                     7.03 mW          not read         7.03 mW
Static IR drop, ``VDD``            0.16%            0.125%           0.122%
Cells, synthesized                 56,197           56,040           56,026
Registers                          8,594            8,466            8,466
Standard-cell area, placed         1,157,680 um2    1,123,749 um2    1,120,018 um2
Bench cell cycles                  2,539            2,539            2,539
Mutants, all and control           28/30, 20/20     28/30, 20/20     28/30, 20/20
Coverage, lines and branches       99.0%, 96.9%     99.0%, 96.9%     99.0%, 96.9%
=================================  ===============  ===============  ===============

The power bound of the grade, 25.33 mW, is met by 0.48 mW. The layout is
that of flow run 018 rebuilt from the checkout: its placed cell area equals
run 018's to the square micrometre, and ``make power-breakdown`` on it in
the same clone passed its 17 items with 23.170 mW, run 018's figure. By
group (mW, typical, breakdown's own timer): clock buffers and inverters
2.616, clock gates 0.414, register clock pins 2.981, register data 3.917,
logic 4.538, SRAMs 7.011, other buffers and inverters 1.694, spares 0. The
lanes draw 8.632 mW, the banks with their SRAMs 7.812 mW and the refit
2.155 mW. The draw left mutants 3 and 30, the same changes as S26's, which
the directed tests of ``tests/mutants`` catch (``make ci``, below).

``make check-block`` in the call (S33) gave these figures: ``clk`` insertion
1.806 to 2.321 ns and skew 0.515 ns at slow (1.041 to 1.365 and 0.325 ns at
typical, 0.700 to 0.912 and 0.213 ns at fast) over 8,322 sinks; every SRAM
clock 0.083 to 0.139 ns ahead of its capture registers at slow, 0.062 to
0.096 ns at typical and 0.035 to 0.061 ns at fast; ``hclk`` 0.908 to 0.944
ns over 151 sinks at slow; idle 11.18% of load at slow (1.289 against
11.528 mW of standard cells); reset assertion at the SRAM pins +1.485 ns
setup and +1.635 ns hold at slow and +4.868 and +0.606 ns at fast; scan
chains of two times 1,059 and six times 1,058 flops, each flushed; 387 of
387 pins as in release 1.0; the pass-through latency 3 cycles; the
four-state reset check; spare reach 94.5 um outside the kept bands and
160.4 um inside, 156.2 um to a spare flop and clock gate (153 groups, 3,450
cells, 79 of them with a flop and a gate); utilization 59.52% of the core
after placement.

3 Row
=====

S32 ends SIGNOFF OPEN on the command's two faults alone. Its port slack
(-1.188 ns setup, -2.150 ns hold at slow) and parasitics (411 of 1,827
loaded nets, the abutted bus nets) were tried again with signoff 1.6d and
fail as before; both stay in ``signoff/pending`` with the prefix
``tool:``. Its gate-level runs pass on the synthesized and the final
netlist from ``seed1`` to ``seed3`` and ``ones`` in all nine runs of the row
bench, ``last127`` among them. Its mutant draw catches 27 of 30 (bar 26) and
19 of 20 in control logic (bar 14). Mutant 103, a survivor of S27, is
caught by the ``last127`` run. The survivors are 3, 13 and 23 over all
modules and 104 in control logic (``runs/row-bench-mutants.rst``, section
9). The row draws 100.19 mW at typical with 0.040% IR drop, both estimates
on the block's views.

``make check-row`` in the call gave these figures: flat row setup +0.265 ns
(func, slow, ``u_omp2/u_intake.u_queue.u_mem/A_DOUT[1]``) and hold +0.021 ns
(shift, fast, ``u_omp1/u_ahb.hs_addr[2]`` to ``u_omp1/u_seq.hs_rdata[29]``),
both inside one block; the release of ``rst_n`` at every register of the
four blocks +1.038 ns at slow (recovery at ``u_omp2/u_intake.u_queue.read_q``,
bar +0.106 ns); the worst path through an abutted pin +1.131 ns hold at slow
and +0.429 ns at fast; Liberty against routed timing 66, 43 and 33 ps, each
at ``u_omp0/ahb_hrdata[1]``, the model pessimistic; abutment of 137 pairs;
no DRC marker at the three joins and two ends. The flat hold of +0.021 ns
runs from ``hclk`` to ``clk`` and is 63 ps under the same path in the block
alone (+0.084 ns at fast in S31's shift timing), because the row's two
clock trees reach the blocks apart.

4 Views
=======

``make views`` in the clone built the views that are committed in
``views/`` since commit 0c14e80 (``rebuilt`` of S31, 6 of 6). Their sums
are tabled in ``doc/release_notes.rst``, section 2.4, and the pin order's
SHA-256 is that of release 1.0.

5 Older releases
================

Each older release was built again by ``make views`` in a fresh clone of
its tag, with an empty build folder, beside the call. Every view but the
GDS has the SHA-256 sum that ``doc/release_notes.rst`` gives for that
release, and each GDS has the size given there. The GDS sums were not
compared, because the GDS holds the time stamps of its structures.

=======  =======  ===================================  ==========
Release  Commit   Views equal to the release notes      Built in
=======  =======  ===================================  ==========
2.0      66c0627  12 of 12, GDS 81,401,204 bytes       3 min
1.2      11d42a0  12 of 12, GDS 80,370,718 bytes       3 min
1.1      87ef584  11 of 11, GDS 78,067,802 bytes       2 min
1.0      d89257e  11 of 11, GDS 80,349,968 bytes       2 min
=======  =======  ===================================  ==========

Release 1.2 is the metal-only change on release 1.1's base, built in
``build/omp_eco/``. The views of releases 1.0 and 1.1 hold no spare map.

6 CI
====

``.ci/run`` on a fresh clone of commit 3ffe0f3, with an empty ``HOME``,
passed 11 of 11 in 920 s (15 minutes) beside the call, the tests and the
layout steps side by side. On a fresh clone of commit 0b5d52f, with the
machine otherwise idle, it passed 11 of 11 in 770 s (13 minutes).

7 Reset tests on release 2.0
============================

``tests/reset/run.sh --revision 66c0627`` ran the row bench on the RTL of
release 2.0 with this checkout's bench and harness, from the same 14
starts and three runs each as ``make reset-tests`` (``ahb``, ``credits``,
``passthru``). 12 of 42 runs passed. The starts are given in the following
table. CI ran the same 42 runs on the RTL of release 2.1 (commits 3ffe0f3
and 0b5d52f), and all passed.

=============================  ==============================  ==============
Start                          Registers at start              Release 2.0
=============================  ==============================  ==============
``zeros``                      All 0, power-up                 Pass
``ones``                       All 1, power-up                 Pass
``release_low``                Release registers and           Fail
                               synchronizer 0, others 1,
                               power-up
``sync_low``                   Release registers 1,            Fail
                               synchronizer 0, others 1,
                               power-up
``seed1`` to ``seed5``         Random                          1, 3, 5 fail;
                                                               2, 4 pass
``seed1_power_up`` to          Random, power-up                All fail
``seed5_power_up``
=============================  ==============================  ==============

With power-up both resets are low from time 0. The start with every
release register and synchronizer flop at 0 fails on 2.0, as the fault
needs. The start with all of them at 1 (``ones``) passes on 2.0 and
cannot show the fault. By reading of the RTL: the release registers start
at 1, the synchronizer's output falls two edges into reset, the release
registers are cleared, and every region's clear falls, which the
edge-triggered models take. The all-zero start passes on 2.0 too. Its
reason was not traced. Both stay in the tests as starts that the fix must
keep.

8 Decisions
===========

- The release is the layout of flow run 018, not run 017 that S26 to S29
  judged, because design review X1 found the argmax's hang after a pick of
  atom 127 while S27's survivors were worked through. The whole call of
  ``make signoff`` was run again on the fix.
- The score registers' data isolation (run 016, branch ``iso``) was not
  merged: it saved 0.32 mW of register data, and the tree that the builder
  made for its placement took 0.51 mW more (``runs/014-grade-power.rst``).
  Sizing cells down after routing was not taken either, since it spent the
  setup margin.
- The row's proof set follows S32's draw in a folder of its own
  (``row-2.1-s32``), and the set of S27 stays for its draw. The three
  undecided proofs were run at 30 times the limit to see whether time
  stopped them; it did not, and no invariant was written for them.
- The row's port slack and parasitics stay in ``signoff/pending`` as faults
  of the command after the retry in S32; the flat row check stands in for
  them.
- The utilization miss stays listed, because the outline is a locked limit
  of the drop-in block.
- The all-zero and all-one starts stay in the reset tests, though they
  cannot show release 2.0's fault, as starts that the fix must keep.
- The views of run 018 committed at 0c14e80 were not committed again, as
  S31's and S34's ``rebuilt`` found them equal to the build.
- Tag ``v2.1`` marks commit ca30ab4. Later commits change records,
  documents and the check tests' inputs: the small routed DEF of the power
  breakdown's wire length test is now written by ``tests/checks/run.sh``,
  and the check tests pass 200 of 200 with it.

9 Not run
=========

The kit's extra DRC rules and density were not run, as in every release
(``signoff/omp.toml``, ``[decks]``). No ATPG rule check was run on the
regional release (G9). The three SPEF corners are one extraction. No
invariant was written for the undecided proofs of row mutants 3, 13 and
104, which stayed undecided also at 1,800 s each
(``runs/row-bench-mutants.rst``, section 9.3).
