.. ==========================================================================
.. s04-row-signoff.rst   First whole sign-off runs of the row
.. ==========================================================================

======================================
Runs S04 and S05: row sign-off
======================================

1 Runs
======

The row was laid out from the block's views of flow run 006 with the
balanced reset trees of the row-reset record, and given a whole ``signoff
run`` on eight cores (S04, 23 minutes). The block's own pass (S03) was
found for the ``levels`` check. The verdict was SIGNOFF FAIL, with 23 checks
passed and seven failed::

    FAIL  mutants      0 of 2 items passed
    ERROR size         the configuration has no cells
    FAIL  crossings    scan_in[24] (clk) to u_omp3.scan_in[0] (hclk)
    FAIL  drc          rule/NW.b1: 599 markers at x = 7630.08 um
    FAIL  parasitics   411 of 1823 loaded nets have no or partial parasitics
    FAIL  slack        output_setup -0.540 ns, hold -1.844 ns
    ERROR record       runs/signoff.csv has no row for omp_row

2 Diagnosis and fixes
=====================

The failures and what followed are listed in the following table.

==============  =====================================================  ==========================================
Check           Cause                                                  Fix or state
==============  =====================================================  ==========================================
size            The row's limits plan no cell count.                   ``cells = 264000`` (four blocks of the
                                                                       planned 66,000).
crossings       Chain 0 of each block starts on its hclk flops, and    Listed as a crossing of scheme other, with
                the row times its scan inputs on clk.                  its reason.
drc             The strip rows stood two sites from the blocks, so     The strip rows stand six sites off.
                the strips' wells came within 1.8 um of the wells of
                the blocks' edge cells.
parasitics      The 411 bus nets between blocks join by touching       Open, as a fault of the command. Routing
                pins and carry no wire.                                finds no open and LVS passes on them.
slack           The row has no registers, so its port budgets count    Open, as a fault of the command. The flat
                from the bare clock edge, while the blocks' models     row check counts from the mean arrival at
                carry their own 1.7 to 2.4 ns clock insertion.         the blocks' registers and passes.
mutants         The row bench is one short run, and the draw mutates   Open. The block's bench catches 28 of 30
                the block's modules in all four instances (17 of 30,   at the block's level.
                13 of 20 in control logic).
record          No recorded figures.                                   The next run, S05, was made with
                                                                       ``--record``.
==============  =====================================================  ==========================================

3 Flat timing
=============

The project's own row checks (``make check-row``) pass on the same
layout, 3 of 3, as the following lines of their logs show::

    PASS flat_timing (27 s)
    PASS liberty_vs_routed (79 s)
    PASS abutment (1 s)

Flat setup slack is +0.197 ns at the slow corner and hold slack +0.101 ns at
the fast corner, with every abutted pin met. The models lie within 45 ps of
flat routed timing at every port at the slow corner, 31 ps at typical and
18 ps at fast.

4 Unchecked
===========

The row's DRC takes the blocks as black boxes that passed at their own
level, so it does not look at the joins between two blocks. The block's
wells reach 0.69 um from its west edge and 0.67 um from its east edge, so
the wells of two abutted blocks stand 1.36 um apart. NW.b1 asks 1.8 um only
between wells of different nets, and both wells are ``VDD``, joined through
the row's TopMetal2 straps. This was measured on the block's GDS and not run
through the kit's deck at a join.

5 Run S05
=========

With the strip rows six sites off, the planned cells stated and the
scan-input crossing listed, the whole run with ``--record`` (S05, 24
minutes) passed DRC, size and crossings, and listed the open items of
section 2 as open::

    SIGNOFF FAIL omp_row (not signed off): 25 passed; failed: levels;
    open: mutants, parasitics, slack

``levels`` failed because ``rtl/omp_ahb.sv`` changed during the run (the
fix of design review R20 and R21), so the block's pass no longer matched
the RTL. The block was laid out and signed off again on the changed RTL,
and the row run repeated on its views (run S09).

6 Run S09
=========

The row was laid out again from the views of the block's signed-off layout
(run S08) and given a whole run with ``--record`` (29 minutes). The block's
pass was found for ``levels``, and every failure is on the open list::

    SIGNOFF OPEN omp_row (not signed off): 26 passed; open: mutants,
    parasitics, slack

The open items' figures are given in the following table, with the
project's flat row check on the same layout beside them.

=================================  ====================  =====================
Item                               Sign-off (S09)        Flat row check
=================================  ====================  =====================
Output setup at the row's ports    -0.748 ns (slow)      +0.492 ns (slow)
Input hold at the row's ports      -1.854 ns (slow)      +0.108 ns (fast)
Parasitics on abutted nets         411 nets without      not needed: the pins
                                   wire                  touch
Mutants, all and control           16 of 30, 13 of 20    not measured
=================================  ====================  =====================
