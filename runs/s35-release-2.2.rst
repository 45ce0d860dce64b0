.. ==========================================================================
.. s35-release-2.2.rst   Sign-off of release 2.2
.. ==========================================================================

======================================
Runs S35 to S42: release 2.2
======================================

1 Runs
======

Release 2.2 is the layout of flow run 023 (``runs/019-status-relayout.rst``)
with the ``STATUS`` mend. Each call below was ``make signoff
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone with an empty build folder.

- S35, ``signoff/omp.toml`` in the call on commit 6f07f1a. Its design check
  failed (``bench/runs: 13 runs (at most 12)``), because the STATUS sweep
  had been added as a thirteenth bench run. The call was stopped before the
  block's verdict. The sweep now ends the ``rreset`` run (commit 2816556).
- S36 to S38, the call on commit 2816556: S36 the block, SIGNOFF PASS (30
  passed); S37 the row, SIGNOFF OPEN (27 passed, parasitics and slack
  open); S38 the own checks, ``make check-block`` 15 of 15 and ``make
  check-row`` 3 of 5. Besides the listed mutant proofs, the Liberty check
  failed at ``ahb_hreadyout`` of every instance (below). The call took 36
  minutes.
- S39 to S41, the call on commit 9583ad6, which adds the views hook and
  the models written with it: S39 the block, S40 the row, S41 the own
  checks. The call took 38 minutes (exit 2, ``make check-row``).
- S42, ``signoff run signoff/omp.toml --release --out
  build/signoff/omp_release`` in the same clone after the call, with the
  ``runs/signoff.csv`` that S39 and S40 had written.

The verdicts were::

    S36  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S37  SIGNOFF OPEN omp_row (not signed off): 27 passed; open: parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S39  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S40  SIGNOFF OPEN omp_row (not signed off): 27 passed; open: parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S42  SIGNOFF PASS omp: 31 passed; not applicable: frozen, levels, faults

S42 took 13 minutes. It compared every recorded figure of S39 under the
release bars (record, 23 of 23) and found the rebuilt views equal to those
committed (6 of 6).

2 Block
=======

S39 equals S36 in every figure: setup +0.254 ns at slow, hold +0.100 ns at
fast (``g_lane[2].u_lane.bank_wdata[13]`` to ``u_bank2.u_mem``, func and
shift), scan shift setup +16.918 ns, power 24.87 mW at typical (0.46 mW
under the grade's bound), static IR drop 0.120% on ``VSS`` and 0.077% on
``VDD``, 56,121 synthesized cells and 8,466 registers, 1,124,594 um2 of
standard cells. The bench ran its 12 runs, ``rreset`` with the STATUS
sweep among them, at the grade's clock (2,539 cycles for a four-target
cell, 47,262 cells per second at 120 MHz). The mutant draw caught 28 of 30
and 20 of 20; the survivors 3 and 30 are S31's, which the directed tests of
``tests/mutants`` catch. Coverage rose to 99.0% of lines and 97.2% of
branches (96.9% in S31). The gate-level runs passed 24 of 24.

``make check-block`` (S41) passed 15 of 15: ``clk`` insertion 1.730 to
2.266 ns and skew 0.537 ns at slow over 8,322 sinks, the earliest being
bank 3's SRAM clock; SRAM clock leads 0.092 to 0.152 ns at slow, 0.064 to
0.101 at typical and 0.039 to 0.068 at fast; ``hclk`` 0.881 to 0.917 ns;
idle 12.99% of load at slow (1.499 against 11.534 mW of standard cells);
reset assertion at the SRAM pins +0.906 ns setup and +2.099 ns hold at
slow, +4.557 and +0.867 ns at fast; scan chains of two times 1,059 and six
times 1,058 flops, each flushed; 387 of 387 pins as in release 1.0; spare
reach 92.3 um outside the kept bands, 159.8 um inside and 160.8 um to a
spare flop and gate (147 groups, 3,315 cells). ``make power-breakdown`` in
the same clone passed 17 of 17 with 23.212 mW at typical (clock buffers
and inverters 2.839, clock gates 0.385, register clock pins 2.985, register
data 3.792, logic 4.429, SRAMs 7.011, other buffers 1.771).

3 Row
=====

S40 ends SIGNOFF OPEN on the command's two faults alone, tried again with
signoff 1.6d: port slack -1.294 ns setup and -2.066 ns hold at slow, and
411 of 1,823 loaded nets without parasitics. Its mutant draw caught 27 of
30 and 19 of 20, and its survivors are S32's (3, 13, 23 and 104), so the
proof set ``row-2.1-s32`` still covers them. The row draws 100.19 mW at
typical with 0.044% IR drop, both estimates on the block's views.

In S38 the Liberty check of ``make check-row`` failed at ``ahb_hreadyout``
of all four instances::

    FAIL liberty_vs_routed: slow: u_omp2/ahb_hreadyout (min) slack 0.972 with the model, 1.285 flat, -314 ps

The model had marked the pin ``behind_joint_inputs``. The bus slave's
decode of ``hreadyout`` is an AOI whose inputs all come from ``state[0]``
and ``state[2]``, and the model writer times inputs that carry one signal
as switching together, while path timing, which the flat row reads, times
them one by one. The block's own path timing gave 1.999 ns for that arc
where the model gave 1.767 ns on the same load. Written with the inputs
timed one by one (commits 092f5f0 and 9583ad6), the model gives 2.000 ns.

``make check-row`` in the call (S41) passed 4 of 5: flat row setup
+0.253 ns (func, slow, ``u_omp0/u_intake.u_queue.u_mem/A_DOUT[8]``) and
hold +0.113 ns (func and shift, fast, ``u_omp0/u_bank2.rdata_q[0]`` to
``g_lane[2].u_lane.atom_word[0]``); the release of ``rst_n`` +0.451 ns at
slow (recovery at ``u_omp1/u_link.s3_cell_valid``, bar +0.106 ns);
Liberty against routed timing 39, 21 and 15 ps, worst at
``u_omp0/credit_in[0]``; abutment of 137 pairs; no DRC marker at the three
joins and two ends. Its mutant proofs closed 1 of 4 (mutant 23) and left
3, 13 and 104 undecided at 60 s, as listed.

The closest path from ``hclk`` to ``clk`` in shift, which
``doc/integration.rst`` section 4 quotes, was timed apart from the checks
on the views of run 023 at fast: +0.186 ns of hold in the block alone, from
``u_ahb.hs_dict`` to ``u_seq.hs_ack`` (the router's timer on the final
database with the shift constraints less their driving cells and the fast
SPEF), and +0.160 ns on the same path in the flat row (the shift script of
the flat check with the report added). In release 2.1 the closest such path
kept +0.084 and +0.021 ns.

4 Views
=======

``make views`` in the clone built the views committed in ``views/`` at
9583ad6 (``rebuilt`` of S39, 6 of 6). Their sums are tabled in
``doc/release_notes.rst``, section 1.4, and the pin order's SHA-256 is that
of release 1.0. The three SPEF files are each extracted in their corner's
session and differ from the slow one in 7 (typical) and 11 (fast) of
67,490 nets, in the last digits; a second build gave the same three files.

5 CI
====

``.ci/run`` with an empty ``HOME`` passed 11 of 11 on fresh clones of
commit 2816556 (636 s) and of commit 9583ad6 (695 s), each beside a call,
and of commit 8fb8ef8 (644 s) after the release run.

6 Decisions
===========

- The block was laid out anew rather than changed on metal, since the
  flow rebuilds it in minutes and the spare groups stay for a later fix.
- The bench keeps 12 runs, the command's bound, so the STATUS sweep ends
  the ``rreset`` run; ``+test=status_reset`` still runs it alone.
- The timing models time gate inputs one by one, as the flat timing that
  the requirements hold them to. This makes the early arc of
  ``ahb_hreadyout`` 0.23 ns later than the model writer's own setting
  would, at the same load.
- The 130 um lane fences and the skew bound of 0.4 ns were judged at
  global routing and at sign-off power (runs 021 to 023); the band of
  lower density above the fences was dropped.
- The call on 2816556 was not reused for the release: once the views
  changed, the whole call was run again on 9583ad6 (S39 to S41), and the
  release run S42 followed in its clone.
- The row's port slack and parasitics stay in ``signoff/pending`` as faults
  of the command after the retry in S40; the flat row check stands in for
  them.
- The utilization miss stays listed, now with its one figure, 54.53%,
  because the outline is a locked limit of the drop-in block.
- The sentence of ``doc/interface.rst`` section 5.3 that gives a handshake
  of typically 6 to 10 ``hclk`` cycles was left, since the documents of
  this release were changed only where named; the bench sees 4 or 5 wait
  states on a ``STATUS`` read, and the README listed it. The sentence was
  corrected after the release, in commit 3dd31a2
  (``runs/handshake-length.rst``).
- Tag ``v2.2`` marks commit 1597c71. The commits after it name the tag,
  mend a table of ``runs/019-status-relayout.rst`` and add these records.

7 Not run
=========

The kit's extra DRC rules and density were not run, as in every release.
No ATPG rule check was run. The older releases were not built again for
this release. The hold of the closest ``hclk`` to ``clk`` path was not
timed by the sign-off command itself.
