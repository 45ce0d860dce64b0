.. ==========================================================================
.. release_notes.rst   Releases of the omp block
.. ==========================================================================

============================
Meshwork-OMP release notes
============================

The block ``omp`` is the orthogonal-matching-pursuit angle solver of
Meshwork-OMP, handed off as a hard macro in IHP SG13G2 and placed four
times in the row ``omp_row``. Each release is a tagged commit, judged by
whole sign-off runs of the block and the row (numbered S01 on), and
delivered as the views that ``make views`` writes into
``build/omp/release/``. The flow runs and the sign-off runs of every
release are listed with their main figures in ``runs/runs.csv``, and their
records are in ``runs/``. The newest release comes first. In every release the
GDS differs from build to build only in the time stamps of its structures,
so the sum given for it is that of the build behind the release's sign-off
runs.

1 Release 2.2
=============

1.1 Changes
-----------

Release 2.2 replaces release 2.1 in the row and in the SoC at the same
133.3 MHz grade. The outline, all 387 pins and the pin order are those of
release 1.0, and every limit of 2.1 holds.

A ``STATUS`` read whose handshake ended at the ``hclk`` edge at which the
synchronized ``compute_reset`` rose returned bit 1 set together with the
queue count captured at that edge (0x0000_0303 with three cells queued).
The bus slave now returns bits 13:8 as zero whenever the returned bit 1 is
set (:doc:`interface` section 5.3). The block bench's ``rreset`` run sweeps
the fall of ``rst_n`` across a ``STATUS`` read in quarter ``hclk`` steps
and fails on the RTL of release 2.1.

The block was laid out anew (flow run 023). Each lane's fence is 130 um
tall instead of 260 um, which keeps the lanes' logic off the cell bus and
global routing free of overflow, spare groups stay inside the fence at
their site, and the clock tree builder keeps its sizing rounds under a skew
bound of 0.4 ns. The timing models time the inputs of each gate one by
one, as path timing does. The flow runs are recorded in
``runs/019-status-relayout.rst``, and the sign-off runs in
``runs/s35-release-2.2.rst``.

1.2 Commit and tag
------------------

The design, constraint, layout, sign-off and view files of release 2.2 are
those of commit 9583ad6, on which S39 to S42 ran. Later commits change only
records and documents. Tag ``v2.2`` marks commit 1597c71.

1.3 Sign-off
------------

The release was judged in one call of ``make signoff`` on a fresh clone of
commit 9583ad6 with an empty build folder, which also ran the project's own
checks (S41). The release run S42 followed in the same clone. Two earlier
calls on the same layout were stopped or replaced (S35 to S38, see the run
record). The verdicts are given in the following table.

====  ======================  ============  ==========================================
Run   Configuration           Verdict       Checks
====  ======================  ============  ==========================================
S39   ``omp``                 SIGNOFF PASS  30 passed
S40   ``omp_row``             SIGNOFF OPEN  27 passed, parasitics and slack open
S41   Own checks              Fail          ``make check-block`` 15 of 15,
                                            ``make check-row`` 4 of 5
S42   ``omp``, release bars   SIGNOFF PASS  31 passed, record 23 of 23
====  ======================  ============  ==========================================

``make check-row`` fails on its mutant proofs alone: of S40's four
survivors, the same as S32's, mutant 23 is proved and 3, 13 and 104 stay
undecided, each listed with its reason. CI passed on a fresh clone of
commit 9583ad6 (11 of 11, 12 minutes). The block is signed off. The row
ends SIGNOFF OPEN on the command's two known faults, so the design as a
whole is not signed off.

The figures of release 2.1 against those of 2.2 are given in the following
table.

=================================  ===============  ===============
Figure                             2.1 (S31)        2.2 (S39)
=================================  ===============  ===============
``clk`` period                     7.5 ns           7.5 ns
Setup, slow                        +0.266 ns        +0.254 ns
Hold, fast                         +0.054 ns        +0.100 ns
Power, four-target load, typical   24.85 mW         24.87 mW
Four-target cell                   2,539 cycles     2,539 cycles
Idle over load, slow               11.2%            13.0%
``clk`` insertion and skew, slow   2.321, 0.515 ns  2.266, 0.537 ns
Static IR drop                     0.12%            0.12%
Cells, synthesized                 56,026           56,121
Standard-cell area, placed         1,120,018 um2    1,124,594 um2
Liberty against flat row timing    66 / 43 / 33 ps  39 / 21 / 15 ps
Flat row, release of ``rst_n``     +1.038 ns        +0.451 ns
Row, four blocks (S32, S40)        100.2 mW         100.2 mW
Row mutants, all and control       27/30, 19/20     27/30, 19/20
=================================  ===============  ===============

Release 2.2 was handed off with these open items:

- the starting utilization of 53%, against 54.53% at the floorplan in the
  outline that the limits fixed at release 1.0 (``signoff/pending``)
- the row's port slack (setup -1.294 ns, hold -2.066 ns in S40) and
  parasitics, both faults of the command (``signoff/pending``)
- the proofs of the row's surviving mutants 3, 13 and 104, undecided
- the power margin of 0.46 mW, against a spread of 0.44 mW between two
  placements of the same netlist.

1.4 Views
---------

The views of ``build/omp/release/`` and their SHA-256 sums are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 79,531,784
     - ``ed8043bd8c826c9181de3839db281f0ae4c2aaef5ee68c8ff8959997b0579cca``
   * - ``omp.lef``
     - Abstract
     - 670,987
     - ``af82ad87acf31f7266e002769325f213c637b0a6ce9c131e7c67f6e6ceef69db``
   * - ``omp.v``
     - Netlist with scan
     - 11,285,568
     - ``418d273e87687776058165cd2fb802f8ac10db579058fe0eba60b0440ab9bbe7``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,264,100
     - ``12829f22529f18a9c16a142c2c30c5b574c18276dbbdf85aea2c1c5b5933152c``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,267,287
     - ``09fb6283bf803ba0791cb6d053c7d68e5bd87746dbb74c37eec192452e675881``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,277,237
     - ``017b917d7d51859af8b68f5a2e59015f9a1d3c79312812ebf554ee2bc342c370``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 95,848,624
     - ``9444191d5b48637a024da72dd3439600213f1d0a499d696f0eba50d324856050``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 95,848,626
     - ``8e6d2731a184f0cede2deb132bab4935455cf4382b4e5df89d3a9765411913aa``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 95,848,620
     - ``1005b331dadf0dffa60222cab759721fb0881b7760cec522b74c5e4e07cbbf55``
   * - ``omp_func.sdc``
     - Constraints, func
     - 169,112
     - ``c5d634e0fe904da968101817044e672cccd8df0b4105a0f94073d25e65494b58``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 168,400
     - ``b0d31faa953e6f8f9b34d1bbe8df06eb1ca27a8ed0fe318a31e6cb1733c308c4``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``
   * - ``omp_spares.csv``
     - Spare map
     - 257,951
     - ``384b11ffdc66075bf395064834bf4231857280560fb3a99c60946cbe287cfb44``

The views were built by ``make views`` in the clone of S39 to S42. The
abstract, the three models, the pin order and the spare map are equal to
those committed in ``views/`` (``rebuilt`` of S39, 6 of 6), and the pin
order's sum is that of release 1.0. The three SPEF files are extracted with
the kit's one rule set, each in its corner's session, and differ only in the
last digits of a few values.

2 Release 2.1
=============

2.1 Changes
-----------

Release 2.1 replaces release 2.0 in the row and in the SoC at the same
133.3 MHz grade. The outline, all 387 pins and the pin order are those of
release 1.0, and every limit of 2.0 holds. Its plan is ``doc/spec.rst``
section 12, reviewed against the requirements in ``doc/design_review.rst``
(V1 to V6 and W1 to W10).

The block's power on the sustained workload at typical falls from 28.20 mW
to 24.85 mW (S31), under the grade's bound of 25.33 mW. The clock tree is
built with leaves of up to eight sinks at 0.15 ns slew, the lanes hold
their read count and its tags once, in ``omp_lane_control``, and the held
broadcast sample is gone. Every clock gate ahead of cleared registers
passes the clock while their clear is low, so every unit clears from any
power-up state in silicon and in edge-triggered models. The SRAM tie cells
stand at their pins and the strip east of bank 3 is kept free of cells, so
global routing ends without overflow. The tree stage repairs the release of
``rst_n`` with the row's reset buffers allowed for. The argmax keeps its
control clock running until the last tag of a pass is through, so a cell
no longer hangs when a pass ends on an atom 127 picked earlier, a fault
present since release 1.0 (``doc/design_review.rst``, X1). The flow runs
are recorded in ``runs/014-grade-power.rst``, and the sign-off runs in
``runs/s26-release-2.1.rst``.

2.2 Commit and tag
------------------

The design, constraint, layout, sign-off and view files of release 2.1 are
those of commit c307dea. S31 to S33 ran on commit 3ffe0f3 and S34 on
commit 3b615fa, which change none of them and add run records, the row's
mutant proof sets and the rows of ``signoff/pending`` and
``runs/signoff.csv``. The views are those committed at 0c14e80. Tag
``v2.1`` marks commit ca30ab4. Later commits change only records and documents.

2.3 Sign-off
------------

The first candidate, the layout of flow run 017, was judged in S26 to
S29 and then replaced by the layout of flow run 018 with the fix of X1. The
release was judged in one call of ``make signoff`` on a fresh clone of
commit 3ffe0f3 with an empty build folder, which also ran the project's own
checks (S33). The release run S34 followed in the same clone. The verdicts
are given in the following table.

====  ======================  ============  ==========================================
Run   Configuration           Verdict       Checks
====  ======================  ============  ==========================================
S26   ``omp``, run 017        SIGNOFF PASS  30 passed
S27   ``omp_row``, run 017    SIGNOFF FAIL  26 passed, mutants failed only as a
                                            pending row, parasitics and slack open
S29   ``omp_row``, run 017    SIGNOFF OPEN  27 passed, parasitics and slack open
S31   ``omp``                 SIGNOFF PASS  30 passed
S32   ``omp_row``             SIGNOFF OPEN  27 passed, parasitics and slack open
S33   Own checks              Fail          ``make check-block`` 15 of 15,
                                            ``make check-row`` 4 of 5
S34   ``omp``, release bars   SIGNOFF PASS  31 passed, record 23 of 23
====  ======================  ============  ==========================================

``make check-row`` fails on its mutant proofs alone: of S32's four
survivors, mutant 23 is proved and 3, 13 and 104 stay undecided, each
listed with its reason. CI passed on a fresh clone of commit 3ffe0f3 (11
of 11, 15 minutes). The block is signed off. The row ends SIGNOFF OPEN on
the command's two known faults, so the design as a whole is not signed off.

The figures of release 2.0 against those of 2.1 are given in the following
table.

=================================  ===============  ===============
Figure                             2.0 (S21)        2.1 (S31)
=================================  ===============  ===============
``clk`` period                     7.5 ns           7.5 ns
Setup, slow                        +0.154 ns        +0.266 ns
Hold, fast                         +0.091 ns        +0.054 ns
Power, four-target load, typical   28.20 mW         24.85 mW
Four-target cell                   2,539 cycles     2,539 cycles
Idle over load, slow               11.6%            11.2%
``clk`` insertion and skew, slow   2.239, 0.450 ns  2.321, 0.515 ns
Static IR drop                     0.16%            0.12%
Flat row, release of ``rst_n``     +0.260 ns        +1.038 ns
Row, four blocks (S22, S32)        113.5 mW         100.2 mW
Row mutants, all and control       25/30, 17/20     27/30, 19/20
=================================  ===============  ===============

Release 2.1 was handed off with these open items:

- the starting utilization of 53%, against 54.51% at the floorplan in the
  outline that the limits fixed at release 1.0 (``signoff/pending``)
- the row's port slack (setup -1.188 ns, hold -2.150 ns in S32) and
  parasitics, both faults of the command (``signoff/pending``)
- the proofs of the row's surviving mutants 3, 13 and 104, undecided
- the power margin of 0.48 mW, against a spread of about 0.3 mW between
  placements of nearly the same netlist.

2.4 Views
---------

The views of ``build/omp/release/`` and their SHA-256 sums are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 79,600,900
     - ``d823ff033d114abee62bc91f6f71268751d42cb92e895792205a71b0a06a3e1c``
   * - ``omp.lef``
     - Abstract
     - 636,802
     - ``53f214cc8fe0958904abbb02fc5ef077d72782520d5f77b9064d9ec15a67e540``
   * - ``omp.v``
     - Netlist with scan
     - 11,152,035
     - ``a68a76d6ace597ae6946b91d9c83f90287abca5853e7de5f1bd88c898f7b3679``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,271,662
     - ``f701f942d1f8094a13ed3bb8ffae0b1c67aa8521328a3310802907f7f46665d8``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,297,726
     - ``9c0ce6286de4c54da77461275c73738d4cf9153f6d494e984fe6b5b199dcbc24``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,313,404
     - ``9a89ef263b1380965e552cbd54d8f3a5d2f29a9548bd87191339cc03afd03e6e``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 97,690,004
     - ``44776046960a837f2b95d0929b2e1cd4ae53efc06c740764f19cfb22f5007181``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 97,690,004
     - ``44776046960a837f2b95d0929b2e1cd4ae53efc06c740764f19cfb22f5007181``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 97,690,004
     - ``44776046960a837f2b95d0929b2e1cd4ae53efc06c740764f19cfb22f5007181``
   * - ``omp_func.sdc``
     - Constraints, func
     - 174,732
     - ``2c6d7a9c911ca5c47cc758af7f40ca48351ef03a8016c6f53c603e06b39ee2d2``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 174,000
     - ``1519d4733a0e095968d7ef981e176a0a15dd6edad725a20232de783261a5d737``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``
   * - ``omp_spares.csv``
     - Spare map
     - 268,614
     - ``1a033d7c0225cbb3ad06cf52b4326e2fd11294009b28ac96687063b710fd5629``

The views were built by ``make views`` in the clone of S31 to S34. The
abstract, the three models, the pin order and the spare map are equal to
those committed in ``views/`` (``rebuilt`` of S31, 6 of 6), and the pin
order's sum is that of release 1.0. The three SPEF files are one extraction
and are identical.

3 Release 2.0
=============

3.1 Changes
-----------

Release 2.0 hands off the block ``omp`` at the 133.3 MHz (7.5 ns) speed
grade, where releases 1.0 to 1.2 ran ``clk`` at 120 MHz. It is a drop-in
replacement for release 1.2 in the row and in the SoC. The outline and all
387 pins of the abstract are those of 1.0 (``pin_compare`` of ``make
check-block``), and the pin order file has the same SHA-256 sum. The
Liberty models are written at the grade's 7.5 ns ``clk``.

The grade's plan is ``doc/spec.rst`` section 11, reviewed against the
requirements in ``doc/design_review.rst`` (G1 to G12). Each SRAM's capture
register stands in a region against its output pins, and each SRAM clock
branches from its capture gate's clock net 0 to 0.2 ns ahead of its capture
registers. The lanes take the bank word and the broadcast sample into an
operand register, every refit multiplier has one more stage, and every unit
but the link and the intake is released from ``rst_n`` one edge later by a
register in its own region. A four-target cell takes 2,539 cycles against
2,500 in release 1.2, and the row bench times 509 of 530 cells to the cycle
of ``doc/interface.rst`` section 6.3.

The queue read stays single-cycle and is the block's worst path at the
flow's timer (+0.179 ns in flow run 012). Flow run 012 and its worst paths
by class, before and after, are in ``runs/012-speed-grade.rst``. The SRAM
clock leads at the fast corner are small (0.019 ns for the basis at global
route), and global routing left 22 congested cells before detailed
routing, which closed clean. The spare groups of release 1.2 stay,
legalized in their own stage (159 groups, 3,582 cells), and the metal-only
stage, the spare map and the mask comparison stay in the flow for the next
fix.

The specification estimated about 33,000 cells, and the planned size is
corrected to about 55,000 at four lanes (``doc/spec.rst``, section 7.1.1).
The sign-off configuration keeps 66,000 cells as the block's size. The RTL
of 2.0 synthesizes to 56,197 cells (S21) with 8,594 registers, 1,032 more
than the same synthesis of release 1.2's RTL.

3.2 Commit and tag
------------------

The design, constraint, layout, sign-off and view files of release 2.0 are
those of commit ccf42a5, on which S21 to S24 ran. The later commits change
none of them. They add directed tests of the block's two surviving
mutants, the list of misses that CI holds its floorplan items to, the
Makefile rule that draws the README's picture at 800 pixels, the rows of
``signoff/pending`` and ``runs/signoff.csv``, run records and documents.
Tag ``v2.0`` marks commit 66c0627.

3.3 Sign-off
------------

The block and the row were judged in one call of ``make signoff`` on a
fresh clone of commit ccf42a5 with an empty build folder, which also ran
the project's own checks (S23). The release run S24 followed in the same
clone, and S25 judged the row again after the clone moved to commit
6cf087c, which adds the row's gate-level item to ``signoff/pending`` and
changes no design, constraint, flow, view or configuration file. The
verdicts are given in the following table.

====  ======================  ============  ==========================================
Run   Configuration           Verdict       Checks
====  ======================  ============  ==========================================
S21   ``omp``                 SIGNOFF PASS  30 passed
S22   ``omp_row``             SIGNOFF FAIL  25 passed, gatesim failed, mutants,
                                            parasitics and slack open
S23   Own checks              Fail          ``make check-block`` 15 of 15,
                                            ``make check-row`` 4 of 5
S24   ``omp``, release bars   SIGNOFF PASS  31 passed, record 23 of 23
S25   ``omp_row``             SIGNOFF OPEN  26 passed, mutants, gatesim,
                                            parasitics and slack open
====  ======================  ============  ==========================================

``make check-row`` failed on its mutant proofs alone (3 of 10 survivors
proved). CI passed on a fresh clone of commit 493593a (10 of 10, 17
minutes). The block is signed off, and the row and the design as a whole
are not.

The figures of release 1.2 against those of 2.0 are given in the following
table.

=================================  ===============  ===============
Figure                             1.2 (S18)        2.0 (S21)
=================================  ===============  ===============
``clk`` period                     8.333 ns         7.5 ns
Setup, slow                        +0.033 ns        +0.154 ns
Hold, fast                         +0.091 ns        +0.091 ns
Power, four-target load, typical   22.80 mW         28.20 mW
Four-target cell                   2,500 cycles     2,539 cycles
Idle over load, slow               11.3%            11.6%
``clk`` insertion and skew, slow   2.138, 0.328 ns  2.239, 0.450 ns
Static IR drop                     0.14%            0.16%
Flat row, release of ``rst_n``     +0.226 ns        +0.260 ns
Row, four blocks (S19, S22)        91.9 mW          113.5 mW
=================================  ===============  ===============

The block's two surviving mutants (3, the residual file's release register
stuck at 1, and 31, a saturation constant of the refit) escape the locked
bench, and their equivalence proofs were undecided at 600 s. The directed
tests of ``tests/mutants/run.sh``, which CI runs, catch both.

Release 2.0 was handed off with these open items, each kept in
``signoff/pending``:

- the power bound of the grade, 25.33 mW (release 1.2's 22.80 mW at the
  grade's clock), against 28.20 mW at typical in S21, with no reduction
  tried in this release
- the starting utilization of 53%, against 54.85% at the floorplan in the
  outline that the limits fixed at release 1.0
- the row's gate-level runs from random start seed 1 (S22), which fail in
  instance 2 because a release register that powers up at 0 holds its
  region's clear low, so the simulators' edge-triggered clears never act
  (``doc/design_review.rst``, G13)
- the row's port slack (setup -1.098 ns, hold -2.123 ns in S22) and
  parasitics, both faults of the command
- the row's mutants, 25 of 30 against 26 and 17 of 20 in control logic
  against 14 (S22).

The run records of the release are ``runs/s21-release-2.0.rst`` and
``runs/012-speed-grade.rst``.

3.4 Views
---------

The views were built by ``make views`` in the clone of S21 to S24 and are
listed in the following table with the names under which
``build/omp/release/`` holds them. The abstract, the three models, the pin
order and the spare map are equal to those committed in ``views/``. The
three SPEF files are one extraction, because the kit has one nominal rule
set. Unlike those of earlier releases, the three files are not identical
(their sizes differ by up to 5 bytes), and the difference was not
examined.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 81,401,204
     - ``5595576dad2af9468e5236fb794d00fd4e323435eeb0887be433269f742f3306``
   * - ``omp.lef``
     - Abstract
     - 679,250
     - ``b17d8e9f8e75a0be6453e56d4d34cf4fc5b297d97c085ef21830482e634ad0b7``
   * - ``omp.v``
     - Netlist with scan
     - 11,432,886
     - ``a38851836e856cb4800b3cb2bb89192257bcd5375bc8cf4aa3181465d3de5802``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,262,827
     - ``1b53c9a3f0d051fe98ef049b1c1225b75a81f856a54d542012211f5dcd464a5d``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,264,409
     - ``73ef25c16bf05549f4b9d887b7a8797b711e4f32450fb915e30ebbf8cad74b53``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,268,748
     - ``f72d0363aa9d897bd79922587ffc2ac30f8b28d76d602bf500247e17704266f5``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 101,638,197
     - ``d3e31deea0f59440776e4b25e26d8c2b71e31d3e8a5a8460c275f38471192e94``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 101,638,202
     - ``a9123f42c3cd2d1da0b76134c220bde819db493b0806e127d33bc2eb2047f00a``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 101,638,201
     - ``dac81c85f7a5e72e536dcd16fa5976cadd5ce08231e2f7e968d4147cb0ba96e5``
   * - ``omp_func.sdc``
     - Constraints, func
     - 174,732
     - ``a3e17f4546ed9842a339bacec51a51a74936048fbcffe839fcae1ed0f7186ae3``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 174,000
     - ``700678426690b6cc4b543e8200d43953e428048d2a9da76a006c80a872b15d51``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``
   * - ``omp_spares.csv``
     - Spare map
     - 278,876
     - ``b8dedd080a0b20ba206d2490f8e62325841b8c66c561b556265be5b0412b4ff6``

4 Release 1.2
=============

4.1 Changes
-----------

Release 1.2 hands off the block ``omp`` as a metal-only change of a new
base layout with spare cells. It is a drop-in replacement for releases 1.0
and 1.1 in the row. The outline and all 387 pins of the abstract are those
of 1.0 (``pin_compare`` of ``make check-block-eco``), and the pin order
file has the same SHA-256 sum.

The base, flow run 010, lays out the frozen RTL of release 1.1 again with
144 groups of spare cells placed after global placement by
``flow/spares.tcl``. They hold 3,252 cells of 35,678 um2, 4.6% of the
placed cells and 3.3% of the standard-cell area. Every standard cell
outside the bus channel and the SRAM pin bands lies within 91.4 um of a
group (``runs/010-spare-cells.rst``, ``doc/integration.rst`` section 11).
The map of every spare is ``views/omp_spares.csv`` at commit 269a393.

The change, flow run 011, makes ``eco/module-gate-reset.patch`` (at commit
269a393) on the base's routed database with ``flow/metal_eco.tcl``. The
module clock gates of the lanes and the refit take their reset term from
``reset_seen`` instead of the compute reset, and the farthest clear pin of
the compute reset gets a branch of its own. The change used 24 spares,
rerouted 61 nets and changed the masks of Metal2 to Metal5 and Via1 to
Via4, and it added, moved, resized or removed no cell
(``runs/011-metal-only-change.rst``). The worst release of ``rst_n`` in
the flat row went from +0.043 ns to +0.226 ns. From release 2.0 the change
is part of the RTL.

4.2 Commit and tag
------------------

The design, constraint, flow, sign-off and view files of release 1.2 are
those of commit 269a393, on which S17 to S20 ran, and the later commits
add records and documents. Tag ``v1.2`` marks commit 11d42a0.

4.3 Sign-off
------------

The base, the change and the row were judged in one call of ``make
signoff`` on a fresh clone of commit 269a393 with an empty build folder,
and the release run S20 followed in the same clone. The verdicts
(``runs/s17-release-1.2.rst``) are given in the following table.

====  =========================  ============  ====================================
Run   Configuration              Verdict       Checks
====  =========================  ============  ====================================
S17   ``omp``, base              SIGNOFF PASS  29 passed
S18   ``omp_eco``, change        SIGNOFF PASS  31 passed
S19   ``omp_row``                SIGNOFF OPEN  26 passed, mutants, parasitics
                                               and slack open
S20   ``omp_eco``, release bars  SIGNOFF PASS  32 passed, record 22 of 22
====  =========================  ============  ====================================

``make check-block`` passed 15 of 15 on the base and ``make
check-block-eco`` 16 of 16 on the change, and ``make check-row`` failed on
its mutant proofs (3 of 10 proved). ``.ci/run`` passed on a fresh clone of
commit 3c2636e (10 of 10, 931 s of ``make ci``), whose later commits change
documents and run records alone. The open items were the row's mutants,
parasitics and port slack.

The figures of release 1.1 against those of the change are given in the
following table.

=================================  ===============  ===============
Figure                             1.1 (S14)        1.2 (S18)
=================================  ===============  ===============
Setup, slow                        +0.337 ns        +0.033 ns
Hold, fast                         +0.098 ns        +0.091 ns
Power, four-target load, typical   22.51 mW         22.80 mW
Idle over load, slow               11.4%            11.3%
``clk`` insertion and skew, slow   2.252, 0.335 ns  2.138, 0.328 ns
Static IR drop                     0.12%            0.14%
Flat row, release of ``rst_n``     +0.043 ns        +0.226 ns
Row, four blocks (S15, S19)        90.7 mW          91.9 mW
=================================  ===============  ===============

Every figure holds its bar, but the setup margin is ten times thinner than
in release 1.1, on the read path of bank 0 (``runs/010-spare-cells.rst``).
The run records of the release are ``runs/s17-release-1.2.rst``,
``runs/010-spare-cells.rst`` and ``runs/011-metal-only-change.rst``.

4.4 Views
---------

The views were built by ``make views`` in the clone of S17 to S20 and are
listed in the following table with the names under which
``build/omp_eco/release/`` holds them. The abstract, the three models, the
pin order and the spare map are equal to those committed in ``views/`` at
commit 269a393. The three SPEF files are one extraction, because the kit
has one nominal rule set.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 80,370,718
     - ``c654ee94509a490553e98ebcb75e60658f8ea4cd4953fe8241e46f44ed729a9b``
   * - ``omp.lef``
     - Abstract
     - 613,893
     - ``ac236d1fbd674527184b8263083f13e535a06ab4bc3d44502c4129d561065822``
   * - ``omp.v``
     - Netlist with scan
     - 11,299,862
     - ``032f542316aba8a25b2181a281286b255605afa353640974158b6e0964496fb0``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,260,096
     - ``35fe3ac9c06c8dc4c2e5e65f16a90af9d3e61795c60b36ffb3ce0c82705a15d1``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,261,178
     - ``c28ea4b78b3210a564e4033055c4fd7bbe180ecbc948e66f10a3f9c9bbf0fd90``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,267,019
     - ``6bf81b014e9d3ba91daa51adde2a99f63b0ab4da8a9b529d8b179de6da8ee370``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 99,126,925
     - ``1b67aaee4c57f5691cdd9f7e427dc30c2f216b5f05f7ceee07b2ef9d7cc41d8a``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 99,126,925
     - ``1b67aaee4c57f5691cdd9f7e427dc30c2f216b5f05f7ceee07b2ef9d7cc41d8a``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 99,126,925
     - ``1b67aaee4c57f5691cdd9f7e427dc30c2f216b5f05f7ceee07b2ef9d7cc41d8a``
   * - ``omp_func.sdc``
     - Constraints, func
     - 172,472
     - ``113c80d0161b61e8dd1c647e44a85d233939fef7c5b4752c1ab2cded03fec820``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 171,764
     - ``22b451b98aa7dabfac8721e7cdda3984d2bffc2504a2336b11aaef0dc403d8dd``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``
   * - ``omp_spares.csv``
     - Spare map
     - 253,881
     - ``f00aaedd1b3e13a2ccd78c19eb51b2eb8ba6bed56c5c40e2e3f8d31c15275fbe``

5 Release 1.1
=============

5.1 Changes
-----------

Release 1.1 hands off the block ``omp`` at 22.51 mW under the four-target
load, against 30.98 mW in release 1.0. It is a drop-in replacement for
release 1.0 in the row. The outline and all 387 pins of the abstract are
those of 1.0 (``pin_compare`` of ``make check-block``), and the pin order
file has the same SHA-256 sum. The lanes lose one pipeline stage, so a
four-target cell takes 2,520 cycles from its last beat to its final word
against 2,524 (``doc/interface.rst``, section 6.3), and the clock
insertion at slow is 2.252 ns against 1.893 ns.

5.2 Commit and tag
------------------

Release 1.1 is commit 87ef584, marked by tag ``v1.1``. The views were
built from commit ebbb30f, whose design, constraint and flow files equal
those of the release.

5.3 Sign-off
------------

The block and the row were judged in one call of ``make signoff`` on a
fresh clone of commit ebbb30f with an empty build folder, and the release
run S16 followed in the same clone. The verdicts
(``runs/s14-release-1.1.rst``) are given in the following table.

====  ======================  ============  ====================================
Run   Configuration           Verdict       Checks
====  ======================  ============  ====================================
S14   ``omp``                 SIGNOFF PASS  30 passed
S15   ``omp_row``             SIGNOFF OPEN  26 passed, mutants, parasitics
                                            and slack open
S16   ``omp``, release bars   SIGNOFF PASS  31 passed, record 22 of 22
====  ======================  ============  ====================================

The open items were the row's mutants, parasitics and port slack, with the
figures of S15. ``.ci/run`` passed on a fresh clone of commit ef0d9f1 (9
of 9, 896 s of ``make ci``), and ``make check-row`` there failed only on
the mutant proofs (3 of 10 proved).

The power before and after is given in the following table (typical
corner, steady four-target window, sign-off's power check).

=======================  =========  =========
Figure                   1.0 (S11)  1.1 (S14)
=======================  =========  =========
Block                    30.98 mW   22.51 mW
Of which SRAMs           6.57 mW    6.58 mW
Idle over load (slow)    12.1%      11.4%
Row, four blocks (S12,   124.6 mW   90.7 mW
S15)
=======================  =========  =========

The run records of the release are ``runs/s14-release-1.1.rst``,
``runs/power-recovery.rst`` and ``runs/row-bench-mutants.rst``.

5.4 Views
---------

The views are listed in the following table with the names under which
``build/omp/release/`` holds them. The abstract, the three models and the
pin order are committed in ``views/`` at commit 87ef584. ``make all
views`` on a fresh clone of commit 87ef584 with an empty build folder gave
every view sum of this table again (the GDS aside) on 2026-12-20, during
the work on release 1.2. The three SPEF files are one extraction, because
the kit has one nominal rule set.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 78,067,802
     - ``e1a50d21cbefcc9a5ef03db3ccd2048de735a57ee496b70c5ab2ad050fa0dbbb``
   * - ``omp.lef``
     - Abstract
     - 636,396
     - ``9951d5d2efbcb46f38e098d05325eadad53c30815160be3731b2ce1e44d2fcd3``
   * - ``omp.v``
     - Netlist with scan
     - 11,007,328
     - ``701d2823e9acdb5304f0326939efbb778246aa8cd8b05e9c606a37aaf8c21b13``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,262,182
     - ``5864e1008625c59243928245705fbae3cd6b01cdd14df1da4f7341c75ba6fe57``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,259,029
     - ``da6528a009371cc9f2bb547eaa5d802a22be23f82d7fd0c48187dec09abcc6e5``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,268,942
     - ``47f92182722f022c36cf326ca41e0c460c0952ea897a17e60371382c3864dc8b``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 94,976,056
     - ``ecbc6b678fd217f0b0fcc5aba4fbeb596ef6397590addeb220213085e6ff2ae4``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 94,976,056
     - ``ecbc6b678fd217f0b0fcc5aba4fbeb596ef6397590addeb220213085e6ff2ae4``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 94,976,056
     - ``ecbc6b678fd217f0b0fcc5aba4fbeb596ef6397590addeb220213085e6ff2ae4``
   * - ``omp_func.sdc``
     - Constraints, func
     - 171,112
     - ``a7852b324026f4f088e71321a8f6cb1794fa690ac294eba7b244e2dfba2b5554``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 170,408
     - ``afb965eeae82e0dc1aa155dd015ab7a1aa94790728cffe5da22752f93b1276d7``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``

6 Release 1.0
=============

6.1 Changes
-----------

Release 1.0 is the first hand-off of the block ``omp`` at 120 MHz. Its
outline, pins and pin order are those that every later release keeps. The
layout differs from the plan in two places, and the run records give the
reason. The Metal5 straps cross the SRAMs only, because the router could
not join the Metal1 rails to the TopMetal1 columns through east-west
Metal5 straps over the core (run 006). The residual file and the argmax
stand at the west and east of the core, not over lanes 1 and 2, because a
fence there congested the bus channel (run 003). Both differences stand
in release 2.0 as well. The integration datasheet is
``doc/integration.rst``.

6.2 Commit and tag
------------------

Release 1.0 is commit d89257e, marked by tag ``v1.0``, and it stays
buildable from that commit. The views were built from commit 2919119,
whose design, constraint and flow files equal those of the release.

6.3 Sign-off
------------

The block and the row were judged in one call of ``make signoff`` on a
clone of commit 2919119, and the release run S13 followed in the same
clone. The verdicts (``runs/s10-closure-signoff.rst``) are given in the
following table.

====  ======================  ============  ====================================
Run   Configuration           Verdict       Checks
====  ======================  ============  ====================================
S11   ``omp``                 SIGNOFF PASS  30 passed
S12   ``omp_row``             SIGNOFF OPEN  26 passed, mutants, parasitics
                                            and slack open
S13   ``omp``, release bars   SIGNOFF PASS  31 passed, record 22 of 22
====  ======================  ============  ====================================

The block's worst setup slack is +0.346 ns at slow and its worst hold slack
+0.089 ns at fast (S11, ``runs/runs.csv``). It draws 30.98 mW under the
four-target load at typical (S11), and the row of four blocks 124.6 mW
(S12). The open items were the row's items of its time. The run records of
the release are ``runs/s10-closure-signoff.rst`` and
``runs/008-reset-and-skew.rst``.

6.4 Views
---------

The views are listed in the following table with the names under which
``build/omp/release/`` holds them. The abstract, the three models and the
pin order were also committed in ``views/`` at commit d89257e. ``make all
views`` on a fresh clone of commit d89257e gave every view sum of this
table again (the GDS aside) during the work on release 1.2. The three SPEF
files are one extraction, because the kit has one nominal rule set.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - File
     - View
     - Bytes
     - SHA-256
   * - ``omp.gds``
     - Layout
     - 80,349,968
     - ``3a16147adccc7a35f1a7248c48f4a37727ed5d439cdaefd62c06e949c2cac6fa``
   * - ``omp.lef``
     - Abstract
     - 605,944
     - ``733cc255708ab535877a70fabe400f3a6426d6f440fee458afc6d5f2e2ff0564``
   * - ``omp.v``
     - Netlist with scan
     - 11,286,847
     - ``1173795d38f9fb45911597f15944a8553e5b0d9525b040cfe85bcb0868474ac6``
   * - ``omp_slow.lib``
     - Liberty, slow
     - 1,271,612
     - ``7fdb094a45cb6e9de48093f31a12d5ae5ac00731dddbe4997220b65f987d0406``
   * - ``omp_typ.lib``
     - Liberty, typical
     - 1,273,963
     - ``c9ebf5d3c3159b8fb0dcd25751daae43a4dac8dd507fe9391274dd2bfbfcec98``
   * - ``omp_fast.lib``
     - Liberty, fast
     - 1,276,893
     - ``97195437801d96f51b97f30d731549f89f959193cdb7ed349b6b420c1a5d4977``
   * - ``omp_slow.spef``
     - Parasitics (slow)
     - 98,630,871
     - ``d0c1dd8d5fb427d158e51c639f18b3ee33deb8556a7c3433ed7843ed7192497c``
   * - ``omp_typ.spef``
     - Parasitics (typical)
     - 98,630,871
     - ``d0c1dd8d5fb427d158e51c639f18b3ee33deb8556a7c3433ed7843ed7192497c``
   * - ``omp_fast.spef``
     - Parasitics (fast)
     - 98,630,871
     - ``d0c1dd8d5fb427d158e51c639f18b3ee33deb8556a7c3433ed7843ed7192497c``
   * - ``omp_func.sdc``
     - Constraints, func
     - 169,342
     - ``ad17786f4df41789206956235efafa8657df688d6c8c983b34d9a4363ea128ea``
   * - ``omp_shift.sdc``
     - Constraints, shift
     - 168,638
     - ``0520f9adf1b576e6c19c3f493fdf0ae2d78bc688b6e96cff77d2af5114e8733f``
   * - ``omp.pins``
     - Pin order
     - 26,716
     - ``ce6bcf92aaa26b0b038c11aac0ab8ee8e5b61ee2ff4c5fa7e1e6b8988994250a``
