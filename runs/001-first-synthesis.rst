.. ==========================================================================
.. 001-first-synthesis.rst   First synthesis, lane trial and outline
.. ==========================================================================

====================================
Run 001: first synthesis and outline
====================================

1 Cause
=======

The first complete RTL was synthesized at the slow corner with registers
kept by name, true polarity and the technology LEF for wire loads. The
trial at ``LANES = 2`` was synthesized from the same sources, and the
outline was fixed from the scan-inserted netlist of the four-lane build.

2 Cell counts
=============

The two lane settings are compared in the following table. Areas include
the six SRAMs (311,446 um2).

==============  =========  =========  ===============  ===============
Setting         Cells      Flops      Area (um2)       Estimate slack
==============  =========  =========  ===============  ===============
LANES = 4       55,231     7,989      1,161,478        +0.20 ns
LANES = 2       50,546     7,442      1,093,640        +0.13 ns
==============  =========  =========  ===============  ===============

Both settings lie far above the estimate of 33,000 cells and 5,100 flops,
and both stay under the limit of 66,000 cells. Two lanes save only 4,685
cells (8.5 %), because the refit unit, the queue path and the link
dominate the count, while a four-target cell takes about 4,560 cycles
against the goal of 2,600. Two lanes come nearer to 33,000 cells, which by
the plan's rule would call for restating the throughput goals before RTL
freeze. The layout continues at ``LANES = 4``. The lane count must be
confirmed before the outline joins the limits. The synthesis summary lines
are kept in ``tools/logs/synth.txt``.

3 Outline
=========

After the swap to scan flops the standard cells cover 966,255 um2, so with
the SRAMs the placed area is 1,277,701 um2. At 53 % the core needs
2,410,757 um2, which at a width of 1.5 times the height gives a height of
1,267.7 um. The core is rounded to whole rows and sites as shown in the
following table.

==================  ================  =========================
Item                Value             Basis
==================  ================  =========================
Core height         1,266.30 um       335 rows of 3.78 um
Core width          1,899.36 um       3,957 sites of 0.48 um
Core area           2,405,160 um2
Utilization         53.1 %            at the floorplan
Die                 1,901.28 x        0.96 um west and east,
                    1,273.86 um       3.78 um north and south
==================  ================  =========================

The plan's estimate of 1,633 x 1,089 um rested on 33,000 cells and is
replaced by these figures in ``flow/settings.tcl``.

4 Not checked
=============

The lane trial was synthesized only. Neither netlist was simulated in this
run.
