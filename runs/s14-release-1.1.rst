.. ==========================================================================
.. s14-release-1.1.rst   Sign-off of release 1.1
.. ==========================================================================

======================================
Runs S14 to S16: release 1.1
======================================

1 Runs
======

The layout of flow run 009 (RTL of commit f231305, the power changes of
``runs/power-recovery.rst``) was judged in three whole sign-off runs, in a
fresh clone of commit ebbb30f with an empty build folder, beside the
specification's lock:

- S14 and S15, the block and row runs of ``make signoff
  SIGNOFF_ARGS="--record -j 8"``, followed by ``make check-block
  check-row`` in the same call.
- S16, ``signoff run signoff/omp.toml --release`` in the same clone after
  S14 and S15.

The verdicts were::

    S14  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S15  SIGNOFF OPEN omp_row (not signed off): 26 passed; open: mutants, parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S16  SIGNOFF PASS omp: 31 passed; not applicable: frozen, levels, faults

``make signoff`` took 70 minutes and ended with exit status 0. S14 renewed
``runs/signoff.csv``, and S16 compared every recorded figure of S14 (record,
22 of 22) under the release bars. S16 wrote into the same output folder as
S14, so the report of S14 was replaced by that of S16. Both judged the same
files, and the figures below are S16's where they are not in the log of
S14.

Before the clone was made, a whole ``signoff run signoff/omp.toml`` on flow
run 009 in the working build, without ``--record``, passed every check but
the record, whose figures were still those of release 1.0 (power, cell
area, timed end points and wire length moved by more than 2%). The release
was therefore recorded with ``--record`` in S14 rather than compared.

The checkout of this work carried no tags, so tag ``v1.0`` was set again on
commit d89257e, the release commit of 1.0, and tag ``v1.1`` marks the last
commit of release 1.1's records. The files that name a revision (the mutant
files and the pin comparison) name commits, not tags, so they work in a
checkout without tags.

Release 1.0 was built again from its tag in another fresh clone (``make all
views`` at commit d89257e, 3 minutes). Its abstract, models, pin order,
netlist, constraints and parasitics have the sums of the release 1.0 table
in doc/release_notes.rst (in the README when this record was written), and the first four equal the views committed at 1.0.

2 Block
=======

The worst paths of the block are the following, from the sign-off
command's timing reports::

    setup  func  slow  +0.337 ns  held_i[2] -> g_lane[1].u_lane.sum_i[24]
    hold   func  fast  +0.098 ns  g_lane[0].u_lane.bank_wdata[8] -> u_bank0.u_mem/A_DIN[8]
    hold   shift fast  +0.098 ns  the same path

The held sample now drives the multipliers of all four lanes in the same
cycle, so its path is the worst. The figures of S11 (release 1.0) and S14
are compared in the following table.

==================================  ==============  ==============
Figure                              S11             S14
==================================  ==============  ==============
Setup slack, worst (slow, func)     +0.346 ns       +0.337 ns
Hold slack, worst (fast)            +0.089 ns       +0.098 ns
Scan shift setup (slow)             +17.27 ns       +17.01 ns
Power, steady workload (typical)    30.98 mW        22.51 mW
Static IR drop                      0.27 %          0.12 %
Cells, synthesized                  55,866          55,212
Registers                           7,993           7,561
Wire length                         3.70 m          3.51 m
Cell cycles, cells/s                2,504, 47,923   2,500, 48,000
Mutants, all and control            30/30, 20/20    30/30, 20/20
Coverage, lines and branches        99.5, 98.8 %    99.5, 98.9 %
==================================  ==============  ==============

3 Row
=====

The row was laid out again on the block's views of run 009 and judged in
S15 with the row bench that now checks the solve cycles of every cell
(``runs/row-bench-mutants.rst``). It passed DRC, LVS, IR (0.047%, within
its 1.0% share), power (90.7 mW at typical), gate-level runs and the levels
check. It is open on three items, all listed in ``signoff/pending``.

The port slack of the row fails as in S12, by more, since the blocks'
models now carry 2.25 ns of clock insertion at slow against 1.89 ns::

    fail output_setup/func/slow_1p08V_125C: -1.2211 ns, u_omp3/res_out_data[61] to res_out_data[61]
    fail hold/func/slow_1p08V_125C: -2.1829 ns, scan_in[19] to u_omp2/scan_in[3]

The flat timing check, which counts the row's port budgets from the mean
arrival at the blocks' registers (2.739 ns at slow), passes in both modes at
three corners. Its worst paths are the following::

    func  slow  setup  +0.043 ns  rst_n -> u_omp2/g_lane[2].u_lane.u_module_gate.u_cell/GATE
    func  fast  hold   +0.112 ns  u_omp1/g_lane[3].u_lane.count2[8] -> u_omp1/g_lane[3].u_lane.score_atom[4]/SCD
    shift slow  setup  +18.87 ns  u_omp2/u_ahb.hs_wdata[0] -> u_omp2/scan_lockup/D

The first is new with the module gates. The release of ``rst_n`` reaches
the enable of each lane's module gate, whose clock pin comes earlier in
the tree than the registers behind it, through the row's balanced reset
tree. It meets by 43 ps. The parasitics of the 411 abutted bus nets stay a
``tool:`` row. The mutants are 23 of 30 over all modules (bar 26) and 17 of
20 in control logic (bar 14).

4 Own checks
============

``make check-block`` and ``make check-row`` ran in the same call as S14 and
S15. Their figures are given in the following table.

==================================  ======================================
Check                               Figure
==================================  ======================================
``clock_tree`` slow / typ / fast    2.252 / 1.395 / 0.930 ns insertion,
                                    0.335 / 0.210 / 0.136 ns skew
``clock_tree_hclk`` slow / typ /    0.882 / 0.476 / 0.325 ns insertion,
fast                                0.049 / 0.038 / 0.022 ns skew
``reset_timing``                    +1.707 ns setup (slow), +1.011 ns
                                    hold (fast)
``abutment``                        137 of 137 pins, LEF, GDS, 3 models
``pin_compare``                     387 of 387 pins as in release 1.0
``scan_shift``                      8 chains, 946 and 7 x 945 flops
``reset_check``                     pass
``idle_power``                      1.31 of 11.45 mW, 11.43 %
``pass_latency``                    3 cycles
``floorplan``                       pass, 56.21 % after routing
``flat_timing``                     +0.043 ns setup, +0.112 ns hold
``liberty_vs_routed``               45 / 25 / 20 ps at
                                    ``u_omp3/ahb_hrdata[1]``
``join_drc``                        0 markers in 3 joins and 2 ends
==================================  ======================================

5 After the records
===================

The mutant proofs were added to ``make check-row`` after S15. ``make
check-row`` in the same clone, brought to commit ef0d9f1 without any stage
being rebuilt, passed flat timing, the Liberty comparison, abutment and the
join DRC again and failed the mutant proofs, as ``signoff/pending`` says::

    mutant proofs: 3 of 10 proved
    4 passed, 1 failed

``make check-row`` takes the survivors of the draw of release 1.1 (S15,
``tests/cases/mutants/row-1.1``). Those of release 1.0 were proved once for
``runs/row-bench-mutants.rst`` and are not rerun.

``.ci/run`` on a fresh clone of commit ef0d9f1 passed 9 of 9 steps, with
``make ci`` taking 896 s. The commits after ef0d9f1 change documents and
run records only.

6 Not run or left open
======================

The row's three open items are listed above and in ``signoff/pending``. The
kit's DRC extra rules and density were not run at either level, as the
command leaves them out above 10,000 cells. The three SPEF corners are one
nominal extraction. The flat row's setup margin on the release of
``rst_n`` is 43 ps at slow.
