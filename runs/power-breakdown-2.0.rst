.. ==========================================================================
.. power-breakdown-2.0.rst   Power breakdown of release 2.0 with spares
.. ==========================================================================

==========================================
Power breakdown of release 2.0 with spares
==========================================

1 Cause and fix
===============

The layout of release 2.0 (flow run 012) holds 159 spare groups of 3,582
cells. Their outputs are open, and the clock pins of the 81 spare flops are
tied low, as ``runs/010-spare-cells.rst`` describes. ``make
power-breakdown`` in the call of S21 therefore ended FAIL on two of its own
items, once for each of the four power runs in the first case:

.. code-block:: text

   FAIL power_breakdown: load activity covers 98.98% of pins (247001 of 249548), below 99.0%; check --scope
   FAIL power_breakdown: 81 registers have no clock from clk or hclk (spare_g001_sdfrbpq_1_0, ...)

Every one of the 2,547 unannotated pins is an open output of a spare. The
script now reads the layout's spare map (``--spares``, given by the make
rule as ``omp_spares.csv`` of the layout folder). Every cell of the map is
counted in a group of its own (spare cells) and is left out of the activity
coverage and of the register clock item. A map that names a cell the layout
lacks, or gives a cell another master, stops the run, and a register
outside the map without a clock still fails. The output also gained the
clock tree figures of section 3.

2 Run
=====

Run B1 is ``scripts/power_breakdown.py`` at commit cdda609 with the
arguments of the make rule, on copies of the layout's ``final.def``,
``final.v``, ``final.sdc``, ``final_typ.spef`` and ``omp_spares.csv``. The
netlist equals ``omp.v`` of the release folder (same SHA-256). The
simulator and the timer ran on 3 threads instead of the rule's 4. B1 took
7 minutes and gave ``CHECK power_breakdown PASS (17 passed)``.

The items and totals before and after are given in the following table.

==============================  ======================  ======================
Item                            S21 call                B1
==============================  ======================  ======================
Activity coverage               98.98% of 249,548 pins  100.00% of 241,025
                                                        pins, 8,523 spare
                                                        pins left out
Registers without a clock       81                      0 of 8,595
Clock gates                     303                     222
Load power, typical             26.225 mW               26.225 mW
Idle power, typical             2.149 mW                2.149 mW
Verdict                         FAIL, 5 failed          PASS, 17 passed
==============================  ======================  ======================

The power by group is given in the following table (mW). The spares move
0.001 mW out of register data and draw 0.001 mW in all, which is leakage.

===========================  ======  ======
Group                        Load    Idle
===========================  ======  ======
Clock buffers and inverters  4.429   1.317
Clock gates                  0.418   0.110
Register clock pins          3.412   0.119
Register data                4.120   0.324
Logic                        4.665   0.005
SRAMs                        7.011   0.001
Other buffers and inverters  2.169   0.272
Spare cells                  0.001   0.001
Total                        26.225  2.149
===========================  ======  ======

The module tables are unchanged apart from the spare column, which holds
0.001 mW under top in both windows. The lanes take 10.771 mW under load.

3 Clock tree
============

A leaf buffer drives register or SRAM clock pins on its own output net.
The buffers of the ``clk`` and ``hclk`` trees are counted by the register,
clock gate and SRAM clock pins on that net in the following table.

==========  ====  =====
Clock pins  Leaf  Other
==========  ====  =====
0           0     690
1 to 3      1220  79
4 to 7      1054  20
8 to 11     77    0
12 or more  0     0
==========  ====  =====

The 2,351 leaf buffers drive 8,589 clock pins, 3.7 on average and 8 at
most. The other buffers drive the 222 clock gates and the leaf buffers. The
clock nets are given by their driver in the following table, with the
routed length of each net's paths in the DEF (centre lines, without patches
and vias).

=============  =====  ==========  ========  ========  ========
Driver         Cells  Clock pins  Wire um   Load mW   Idle mW
=============  =====  ==========  ========  ========  ========
Leaf buffers   2351   8589        133,409   1.748     0.082
Other buffers  789    222         159,770   2.681     1.234
Clock gates    222    12          6,964     0.418     0.110
Ports          0      0           597       0.000     0.000
Total          3362   8823        300,740   4.847     1.427
=============  =====  ==========  ========  ========  ========

At idle 1.234 of the 1.427 mW of the clock cells is drawn by the buffers
that drive no register or SRAM pin, and 0.082 mW by the leaf buffers. Under
load the leaf buffers draw 1.748 mW, and 1,220 of them (52%) drive three
clock pins or fewer.

4 Unchecked
===========

The wire length sum was compared by hand with the DEF for the ``clk`` net
alone (168.775 um). It is not the router's own figure. The spare cells are
judged apart by name, every cell of the map, so a spare that a metal-only
change connects is still left out of the coverage and the register clock
item. The run used the typical corner only, as the make rule does.
