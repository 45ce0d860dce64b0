.. ==========================================================================
.. s02-block-signoff.rst   Whole sign-off of the block after run 006
.. ==========================================================================

=======================================
Run S02: block sign-off after run 006
=======================================

1 Run
=====

The layout of flow run 006 (commit d8029c7) was given a whole
``signoff run`` on eight cores. With the kit's extra DRC rules left out, as
a release of this size does, the run took about 20 minutes. Every check of
the design passed. Two project checks did not::

    ERROR goals        this run measured no figure width_um
    ERROR record       runs/signoff.csv has no row for omp: run once with
                       --record, and commit it

2 Fix
=====

The outline goals named ``width_um`` and ``height_um``, which the command
does not measure. They now name ``die_width_um`` and ``die_height_um``.
The next whole run was made with ``--record``, which writes the figures of
the block into ``runs/signoff.csv``.

3 Figures
=========

The figures of this run and of run S01 are compared in the following table.

==================================  ============  ============
Figure                              S01           S02
==================================  ============  ============
Setup slack, worst                  +0.540 ns     +0.450 ns
Hold slack, worst                   +0.061 ns     +0.092 ns
Clock latency, mean (slow)          1.986 ns      1.740 ns
Clock skew over registers           0.343 ns      0.407 ns
Power, steady workload (typical)    24.22 mW      31.32 mW
Static IR drop                      0.23 %        0.25 %
Antenna violations                  2             0
Ports without a buffer              78            0
Failed checks                       5             2
==================================  ============  ============

The power of S01 was taken over the whole workload run, dictionary load
included, and that of S02 over the steady window of four-target cells that
the bench prints, so the two are not alike. The setup slack fell because the
ECO stage repairs to 0.6 ns in the flow, and the worst path moved to the
residual file's read into the refit.
