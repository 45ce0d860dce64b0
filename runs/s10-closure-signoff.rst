.. ==========================================================================
.. s10-closure-signoff.rst   Sign-off of both levels after the reset fixes
.. ==========================================================================

==================================================
Runs S10 to S13: both levels after the reset fixes
==================================================

1 Runs
======

The layout of flow run 008 (RTL of commit d273d5a, SRAM clock delays of
commit 3e8550b) was judged in four whole sign-off runs, each from a fresh
clone of the repository with an empty build folder:

- S10, ``signoff run signoff/omp.toml --record`` on a clone of commit
  4e06fc3, after ``make all views row-final``.
- S11 and S12, the block and row runs of ``make signoff
  SIGNOFF_ARGS="--record -j 8"`` on a clone of commit 2919119, followed by
  ``make check-block check-row`` in the same call.
- S13, ``signoff run signoff/omp.toml --release`` in the same clone after
  S11 and S12.

The verdicts were::

    S10  SIGNOFF PASS omp: 29 passed; not applicable: lock, frozen, levels, faults, record
    S11  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels, faults, record
    S12  SIGNOFF OPEN omp_row (not signed off): 26 passed; open: mutants, parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S13  SIGNOFF PASS omp: 31 passed; not applicable: frozen, levels, faults

The lock check of S10 had nothing to compare, because that clone did not
stand beside the specification's lock. S11 to S13 ran in a clone that does.
``make signoff`` took 89 minutes and ended with exit status 0. S13 compared
every recorded figure of S11 (record, 22 of 22) under the release bars.
The block's layout and views are the same in every run, since each stage of
the flow is rebuilt from the same file contents and the flow is
deterministic at its pinned thread count.

2 Block
=======

The worst paths of the block at S10 are the following, from the sign-off
command's timing reports::

    setup  func  slow  +0.346 ns  u_bank3.rdata_q[6] -> u_refit.product_iq[23]
    hold   func  fast  +0.089 ns  g_lane[1].u_lane.score_valid -> g_lane[1].u_lane.sum_q[18]
    hold   shift fast  +0.089 ns  the same path

The SRAM read paths, the worst of run 007, lost the 0.06 ns of the new SRAM
clock delay but are no longer the worst. The figures of S08 (flow run 007)
and S10 (flow run 008) are compared in the following table.

==================================  ==============  ==============
Figure                              S08             S10
==================================  ==============  ==============
Setup slack, worst (slow, func)     +0.460 ns       +0.346 ns
Hold slack, worst (fast)            +0.092 ns       +0.089 ns
Scan shift setup (slow)             +17.0 ns        +17.27 ns
Power, steady workload (typical)    32.83 mW        30.98 mW
Static IR drop                      0.25 %          0.27 %
Cells, synthesized                  55,481          55,866
Wire length                         3.82 m          3.70 m
Mutants, all and control            28/30, 20/20    30/30, 20/20
Coverage, lines and branches        99.5, 98.8 %    99.5, 98.8 %
==================================  ==============  ==============

The two mutants that survived S08 are caught by new tests:

- ``rtl/omp.sv:340``, ``refit_access_en`` stuck at 0 in
  ``~refit_access_en``, so no dictionary write reached lane 0. No run left a
  dictionary write as the last bus access before the solver read the banks.
  The bench's dictionary load now rewrites word 0 after its read-back, and
  the ``basic`` and ``edge`` runs catch the mutant.
- ``rtl/omp_sram_512x16.sv:23``, ``~we`` stuck at 1 in ``en & ~we``, which
  reads every written word back through the macro's write-through path. The
  specification now says that no write also reads (section 3), and the
  bench's SRAM models flag any clock edge with the enable, write and read
  pins high together. Every run that writes the dictionary catches it.

3 Row
=====

The row was laid out again on the block's views of run 008 and judged in
S12 with the row bench of seven runs (``runs/row-bench-mutants.rst``). It
passed DRC, LVS, IR (0.036%, within its 1.0% share), power (124.6 mW at
typical, the four blocks with their own runs' power), gate-level runs and
the levels check against S11. It is open on three items, all listed in
``signoff/pending``.

The port slack of the row still fails as in S09, now with signoff 1.6d::

    fail output_setup/func/slow_1p08V_125C: -0.67943 ns, u_omp3/res_out_data[3] to res_out_data[3]
    fail hold/func/slow_1p08V_125C: -1.9171 ns, cell_in_data[56] to u_omp0/cell_in_data[56]

The row has no registers, so ``at_mean_arrival`` gives the bare clock edge,
while the blocks' models carry their clock insertion in every port arc.
The item stays a ``tool:`` row. The flat timing check, which counts the
row's port budgets from the mean arrival at the blocks' registers (2.343 ns
at slow), covers both modes at three corners and passes. Its worst paths
are the following::

    func  slow  setup  +0.106 ns  rst_n -> u_omp0/g_lane[3].u_lane.bank_addr[8]/D
    func  fast  hold   +0.102 ns  u_omp1/g_lane[2].u_lane.sum_i[2] -> u_omp1/g_lane[2].u_lane.score_i[2]/SCD
    shift slow  setup  +18.81 ns  u_omp2/u_ahb.haddr_q[8] -> u_omp2/scan_lockup/D

The first is new with the R19 change. The release of ``rst_n`` now also
reaches the synchronous clear of the bank and basis port registers through
the compute reset's OR gate, and the row's balanced reset tree adds its
delay ahead of the block's.

The parasitics of the 411 abutted bus nets stay a ``tool:`` row: those nets
join by touching pins and carry no wire to extract. The mutants are 23 of 30
over all modules (bar 26) and 17 of 20 in control logic (bar 14). The
seven survivors over all modules change no output by reading of the RTL,
and the command's proofs never finish on the flattened row, also with
twenty times the time-outs.

4 Own checks
============

``make check-block`` and ``make check-row`` ran in the same call as S11 and
S12. Their figures are given in the following table.

==================================  ======================================
Check                               Figure
==================================  ======================================
``clock_tree`` slow / typ / fast    1.893 / 1.169 / 0.787 ns insertion,
                                    0.397 / 0.258 / 0.166 ns skew
``clock_tree_hclk`` slow / typ /    0.935 / 0.554 / 0.378 ns insertion,
fast                                0.062 / 0.043 / 0.028 ns skew
``reset_timing``                    +1.343 ns setup (slow), +0.957 ns
                                    hold (fast)
``abutment``                        137 of 137 pins, LEF, GDS, 3 models
``scan_shift``                      8 chains, 1,000 and 7 x 999 flops
``reset_check``                     pass
``idle_power``                      2.08 of 17.18 mW, 12.12 %
``pass_latency``                    3 cycles
``floorplan``                       pass
``flat_timing``                     +0.106 ns setup, +0.102 ns hold
``liberty_vs_routed``               51 / 29 / 20 ps at
                                    ``u_omp3/ahb_hrdata[1]``
``join_drc``                        0 markers in 3 joins and 2 ends
==================================  ======================================

5 Not run or left open
======================

The row's three open items are listed above and in ``signoff/pending``. The
kit's DRC extra rules and density were not run at either level, as the
command leaves them out for a design of over 10,000 cells. Z saturation of the refit is reached by no vector set.
The block's GDS differs from build to build only in its time stamps.
