.. ==========================================================================
.. s17-release-1.2.rst   Sign-off of release 1.2
.. ==========================================================================

======================================
Runs S17 to S20: release 1.2
======================================

1 Runs
======

The base of flow run 010 (``runs/010-spare-cells.rst``), its metal-only
change of flow run 011 (``runs/011-metal-only-change.rst``) and the row on
the change's views were judged in one call of ``make signoff
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 269a393 with an
empty build folder, beside the specification's lock. The call built every
level from the checkout, ran the three configurations one after the other,
and then ``make check-block``, ``make check-block-eco`` and ``make
check-row`` side by side:

- S17, ``signoff/omp.toml``, the base.
- S18, ``signoff/omp_eco.toml``, the change.
- S19, ``signoff/omp_row.toml``, the row.
- S20, ``signoff run signoff/omp_eco.toml --release`` with its own output
  folder (``build/signoff/omp_eco_release``), in the same clone after the
  call.

The verdicts were::

    S17  SIGNOFF PASS omp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    S18  SIGNOFF PASS omp_eco: 31 passed; not applicable: levels, faults, record
    S19  SIGNOFF OPEN omp_row (not signed off): 26 passed; open: mutants, parasitics, slack;
         not applicable: frozen, rebuilt, goals, faults, record
    S20  SIGNOFF PASS omp_eco: 32 passed; not applicable: levels, faults

The call took 108 minutes and ended with exit status 2, because ``make
check-row`` failed on its mutant proofs (3 of 10 proved, as listed). S17 to
S19 renewed ``runs/signoff.csv``, where the change is recorded under
``omp_eco`` for the first time, and S20 compared every recorded figure of
S18 under the release bars (record, 22 of 22). Four earlier calls on commits before
269a393 were stopped before their end, each for a fix that the working
build had shown: the second part of the change (the clear pin of bank 3),
the spare map's bound on the changed layout, the views of the change not
yet committed, and the row's configuration still reading the base's views.

2 Base and change
=================

The worst paths of the two block runs, from the sign-off command's timing
reports, are::

    S17  setup     func   slow  +0.027 ns  u_bank0.u_mem/A_DOUT[12] -> u_bank0.rdata_q[12]
    S17  hold      func   fast  +0.090 ns  cell_in_data[60] -> u_link.s1_cell_data[60]
    S17  recovery  func   slow  +0.606 ns  rst_n -> u_bank3.read_q/RESET_B
    S18  setup     func   slow  +0.033 ns  u_bank0.u_mem/A_DOUT[12] -> u_bank0.rdata_q[12]
    S18  hold      func   fast  +0.091 ns  cell_in_data[60] -> u_link.s1_cell_data[60]
    S18  recovery  func   slow  +0.750 ns  rst_n -> g_lane[3].u_lane.count2[2]/RESET_B
    S18  setup     shift  slow  +17.15 ns

The block's figures, with those of release 1.1 (S14), are given in the
following table. The own checks are those of the same call.

================================  =============  =============  =============
Figure                            1.1 (S14)      Base (S17)     Change (S18)
================================  =============  =============  =============
Setup, slow                       +0.337 ns      +0.027 ns      +0.033 ns
Hold, fast                        +0.098 ns      +0.090 ns      +0.091 ns
Power, typical                    22.51 mW       22.80 mW       22.80 mW
Static IR drop                    0.12%          0.14%          0.14%
Coverage, lines and branches      99.5, 98.9%    99.5, 98.9%    99.5, 98.9%
Mutants, all and control          30, 20         30, 20         30, 20
``clk`` insertion, skew (slow)    2.252, 0.335   2.136, 0.328   2.138, 0.328
Idle over load                    11.4%          11.31%         11.32%
Reset timing at the queue SRAM    +1.707 ns      +1.018 ns      +0.797 ns
Cells added, removed or moved     n/a            n/a            none
================================  =============  =============  =============

``make check-block`` passed 15 of 15 on the base and ``make
check-block-eco`` 16 of 16 on the change (``spare_map`` on both,
``mask_diff`` on the change). The frozen check of S18 found no change in
ports, base layers, placement, clock tree, pins, pin order, outline and the
top metal, and 61 nets rerouted. The equivalence check proved the change's
netlist equal to the patched RTL synthesized (55,085 cells), and the locked
bench passed on the patched RTL, its synthesized netlist and the final
netlist. The mutants of S18 were drawn from the patched RTL.

The setup margin of the block fell from +0.337 ns to +0.027 ns with the new
base, on the read of bank 0, and it is the release's thinnest figure. The
causes and the fixes that were tried are in ``runs/010-spare-cells.rst``.

3 Row
=====

S19 is open on the same items as S15, with the figures of the following
table. The tool: rows of ``signoff/pending`` (port slack and parasitics)
failed again in S19 in the same way.

================================  ============  ============
Figure                            S15           S19
================================  ============  ============
Output setup from the bare edge   -1.221 ns     -1.118 ns
Hold from the bare edge           -2.183 ns     -2.250 ns
Mutants, all                      23 of 30      23 of 30
Mutants, control                  17 of 20      17 of 20
Power, typical                    90.7 mW       91.9 mW
Static IR drop                    0.047%        0.040%
================================  ============  ============

The survivors of S19 are 2, 5, 10, 15, 18, 20 and 23, and 92, 98 and 101
in control logic. The draw holds no mutant 30, which survived S15, and its
mutant 2 (the clock gate enable of residual entry 5 in ``u_omp0`` stuck at
1) survives. ``make check-row`` proves the listed survivors of S15 only
(``tests/cases/mutants/row-1.1``): 15, 18 and 20 proved, the other seven
undecided. A proof of survivor 2 with ``scripts/mutant_proof.py`` ran
outside the call and ended undecided at 120 s. It is not in the check's set.

``make check-row`` gave the figures of the following table (4 of 5 passed).

=========================================  =========================================
Check                                      Result
=========================================  =========================================
``flat_timing``                            Setup +0.104 ns (slow, bank 0 read in
                                           ``u_omp2``), hold +0.103 ns (fast)
``flat_timing``, release of ``rst_n``      +0.226 ns, recovery at
                                           ``u_omp1/g_lane[3].u_lane.valid2``
``liberty_vs_routed``                      23, 13 and 10 ps, worst at
                                           ``u_omp3/credit_in[2]``
``abutment``                               137 of 137
``join_drc``                               No marker in 3 joins and 2 ends
``mutant_proof``                           3 of 10 proved (fails)
=========================================  =========================================

4 Not run
=========

The kit's extra DRC rules and density were left out, as in every working
run (``[decks]`` of the block's configuration). No layout of the base was
timed flat in a row. The three SPEF corners are one nominal extraction.
