.. ==========================================================================
.. power-recovery.rst   Power of the block at the four-target load
.. ==========================================================================

======================================
Power recovery at the four-target load
======================================

1 Where the power goes
======================

Release 1.0 of ``omp`` draws 30.98 mW in sign-off run S11, at the typical
corner over the steady four-target window of the workload test. Release 1.1
is to draw 15% less, at most 26.3 mW. Before any change, the power of the
S11 layout (flow run 008, commit 2919119) was broken down by cell group and
by module, under the load and at idle.

1.1 Method
----------

``scripts/power_breakdown.py`` runs the block testbench on the layout's
netlist with the kit's cell models and no cell delays. A first run of each
test prints its window. A second run stops at the end of the window, and the
simulator writes the toggle counts and high times of every net of
``omp_tb.dut`` from its start as SAIF. The script gives the activity of each
net to every pin on it and has OpenROAD's timer report the power of every
cell. It reads the typical Liberty of the cells and of the kit's SRAMs,
``final_typ.spef`` and ``final.sdc``, whose driving cells are taken from the
typical library. A second power run holds every register pin other than the
clock still, with its duty kept, to separate the clock pins of the
registers.

The cells are grouped and split over the modules by the following rules,
which the script also prints with its tables.

* Register clock pins are the internal power of each register in the run
  with its other pins held still. Register data is the rest of its power.
* A clock net switches in the cell that drives it, so the load of the
  register clock pins counts with the clock buffers and gates.
* Registers, clock gates, SRAMs and cells with a hierarchical name go to the
  module of their name.
* A clock buffer or inverter is split over the modules of the register and
  SRAM clock pins below it, by count.
* Any other cell is split equally over its load pins. A register, clock
  gate or SRAM pin gives its module, and a logic load passes its own split
  on. A cell that reaches only ports takes the split of the registers and
  SRAMs that drive it.

The modules are the lanes (``g_lane[*]``), the bank ports (``u_bank*``),
refit (``u_refit``), residual (``u_residual``), argmax (``u_argmax``),
queue and intake (``u_intake``, ``u_result``), link stages (``u_link``),
AHB (``u_ahb``) and sequencer (``u_seq``). The rest is ``top``, which
holds the reset synchronizer and the scan lockup latch with the clock
buffers in front of them.

The windows are those that the bench prints in this simulator. The load
window runs from 229,689 to 1,043,554 ns of the workload run. S11's
simulator printed 229,698 to 1,043,563 ns, a window of the same 813,865 ns.
The idle window runs from 1,588 to 21,588 ns of the idle run, as the
``idle_power`` check takes it.

The runs of this section are listed in the following table. Each is
``power_breakdown.py`` on the layout of flow run 008, commit 2919119, as
S11 judged it. P2 and P3 read the activity that P1 wrote.

====  =====================================  ===========  ==========
Run   Change from P1                         Timer        Time
====  =====================================  ===========  ==========
P1    none                                   OpenROAD     7 min 3 s
P2    ``--timer`` set to the router's timer  the router   46 s
P3    ``--spef`` set to S11's own typical    OpenROAD     2 min 30 s
      extraction
====  =====================================  ===========  ==========

P1 is the following command, on 4 threads. The two simulator options hold
the simulator's bench command (with ``{filelist}`` and ``{top}``) and its
options that write a scope's net activity as SAIF (with ``{saif}``,
``{scope}`` and ``{start}``)::

    python3 scripts/power_breakdown.py --def final.def --lef KIT_LEFS \
        --liberty TYPICAL_CELL_AND_SRAM_LIBS --sdc final.sdc \
        --spef final_typ.spef --verilog final.v --scope omp_tb.dut \
        --models CELL_AND_SRAM_MODELS tb/omp_tb_pkg.sv tb/omp_sram_models.sv \
        --bench tb/omp_tb.sv --sim SIMULATOR --sim-activity SAIF_OPTIONS \
        --timer openroad --work WORK

1.2 By group
------------

The power of each group in P1 is given in the following table. The
figures below the table are from P1 too.

=============================  ==========  =========  ==========
Group                          Load (mW)   Share (%)  Idle (mW)
=============================  ==========  =========  ==========
Clock buffers and inverters        5.265       17.1       1.755
Clock gates                        0.507        1.6       0.356
Register clock pins                4.270       13.8       0.057
Register data                      6.225       20.2       0.326
Logic                              5.597       18.1       0.005
SRAMs                              6.488       21.0       0.001
Other buffers and inverters        2.506        8.1       0.254
Total                             30.858      100.0       2.754
=============================  ==========  =========  ==========

The clock buffers, the clock gates and the register clock pins together
draw 10.04 mW, a third of the block. Clock nets switch 2.74 mW of the clock
buffers' and gates' power, and 0.53 mW of that goes into register clock
pins by their Liberty capacitance. The rest is wire and buffer inputs.
The 3,219 clock buffers and inverters and 203 clock gates drive the 8,000
register and SRAM clock pins.

At idle the standard cells draw 2.753 mW, 11.3% of their 24.370 mW under
load at the typical corner. The clock buffers and gates are 77% of it.

1.3 By module
-------------

The power of P1 under load is split over modules and groups in the
following table, in mW. The columns are the groups of section 1.2 in their
order.

========  =======  ========  =======  ========  ======  ======  ======  ======
Module    Clk buf  Clk gate  Reg clk  Reg data  Logic   SRAM    Buf     Total
========  =======  ========  =======  ========  ======  ======  ======  ======
lanes       2.950     0.144    2.980     3.111   3.376   0.000   1.197  13.758
banks       0.352     0.036    0.219     0.229   0.000   6.410   0.083   7.329
refit       0.682     0.115    0.332     1.823   1.412   0.078   0.638   5.078
residual    0.301     0.054    0.224     0.337   0.125   0.000   0.063   1.103
argmax      0.226     0.016    0.288     0.350   0.644   0.000   0.250   1.773
intake      0.371     0.100    0.012     0.011   0.000   0.001   0.004   0.499
link        0.073     0.016    0.001     0.328   0.000   0.000   0.254   0.672
ahb         0.097     0.007    0.013     0.000   0.000   0.000   0.000   0.117
seq         0.188     0.020    0.188     0.037   0.039   0.000   0.018   0.490
top         0.025     0.000    0.013     0.000   0.000   0.000   0.000   0.038
total       5.265     0.507    4.270     6.225   5.597   6.488   2.506  30.858
========  =======  ========  =======  ========  ======  ======  ======  ======

The same split at idle is given in the following table, in mW.

========  =======  ========  =======  ========  ======  ======  ======  ======
Module    Clk buf  Clk gate  Reg clk  Reg data  Logic   SRAM    Buf     Total
========  =======  ========  =======  ========  ======  ======  ======  ======
lanes       0.176     0.043    0.000     0.001   0.001   0.000   0.000   0.220
banks       0.185     0.014    0.000     0.000   0.000   0.000   0.000   0.200
refit       0.497     0.108    0.000     0.002   0.003   0.000   0.001   0.610
residual    0.161     0.043    0.000     0.001   0.000   0.000   0.000   0.205
argmax      0.059     0.009    0.000     0.000   0.001   0.000   0.000   0.069
intake      0.364     0.099    0.000     0.001   0.000   0.000   0.000   0.464
link        0.073     0.016    0.000     0.321   0.000   0.000   0.253   0.663
ahb         0.097     0.007    0.013     0.000   0.000   0.000   0.000   0.117
seq         0.118     0.016    0.031     0.000   0.000   0.000   0.000   0.166
top         0.025     0.000    0.013     0.000   0.000   0.000   0.000   0.038
total       1.755     0.356    0.057     0.326   0.005   0.001   0.254   2.754
========  =======  ========  =======  ========  ======  ======  ======  ======

1.4 Clock cycles removed by the gates
-------------------------------------

For each register the share of clock cycles removed is one less the ratio
of its clock pin toggles to those of its root clock port (``clk`` or
``hclk``). The mean over each module's registers in P1 is given in the
following table.

========  =========  ========  ========
Module    Registers  Load (%)  Idle (%)
========  =========  ========  ========
lanes          1116      33.7     100.0
banks            68      17.6     100.0
refit          3053      97.4     100.0
residual        747      92.5     100.0
argmax          339      79.6     100.0
intake         1806      99.9     100.0
link            411     100.0     100.0
ahb             150      96.0      96.0
seq             301      87.6      98.0
top               3       0.0       0.0
all            7994      86.9      99.8
========  =========  ========  ========

The link's data stages stay off under load because the workload test
sends every cell to this instance, so nothing passes through.

The register groups of most power under load in P1 are given in the
following table, with lane and bit indices folded.

==================================  =====  =========  =======  ========
Registers                           Count  Gated (%)  Reg clk  Reg data
==================================  =====  =========  =======  ========
``g_lane[*].u_lane.sum_i``            100       18.2    0.319     0.314
``u_refit.g_work[*].entry_i``         288       99.7    0.003     0.628
``g_lane[*].u_lane.sum_q``            100       18.2    0.319     0.308
``u_refit.g_work[*].entry_q``         288       99.7    0.003     0.619
``g_lane[*].u_lane.product_qi``        80       18.2    0.256     0.316
``g_lane[*].u_lane.product_qq``        80       18.2    0.256     0.306
``g_lane[*].u_lane.product_ii``        80       18.2    0.256     0.303
``g_lane[*].u_lane.product_iq``        80       18.2    0.256     0.300
``g_lane[*].u_lane.held_i``            48       18.2    0.153     0.221
``g_lane[*].u_lane.held_q``            48       18.2    0.153     0.216
``g_lane[*].u_lane.bank_wdata``        64       17.4    0.275     0.003
``g_lane[*].u_lane.score_i``          100       94.9    0.020     0.238
``g_lane[*].u_lane.score_q``          100       94.9    0.020     0.232
``u_link.s1_res_data``                 64      100.0    0.000     0.157
``u_link.s1_cell_data``                64       99.9    0.000     0.156
==================================  =====  =========  =======  ========

1.5 Against the grouping of the release
---------------------------------------

The release commit grouped S11's power by cell type. Its figures and those
of P1 are compared in the following table, in mW.

=============================  ==========  ======  ==========
Group                          Release     P1      Difference
=============================  ==========  ======  ==========
Registers                          10.6    10.495      -0.105
Clock buffers                       5.2     5.265      +0.065
Clock gates                         0.5     0.507      +0.007
SRAMs                               6.6     6.488      -0.083
Logic                               5.6     5.597      -0.003
Other buffers and inverters         2.5     2.506      +0.006
Total                              30.98   30.858      -0.127
=============================  ==========  ======  ==========

Every group is confirmed within 0.11 mW. The grouping needs one
correction in reading. Of the 10.5 mW in registers, 4.27 mW is the
internal power of their clock pins, which the clock gates and not the data
decide. Clocking thus draws 10.04 mW, against the 5.7 mW of the release's
clock buffers and gates.

The 0.13 mW left between P1 and S11 has three causes.

* S11 reads its own typical extraction, where P1 reads the layout's
  ``final_typ.spef``. That file is the same byte for byte as
  ``final_slow.spef`` and ``final_fast.spef``. P3, with S11's extraction,
  gives 5.715 mW for the clock buffers and gates, as S11 does, and 0.09 mW
  less in logic and buffers than P1.
* S11 reads its own copies of the SRAM typical Liberty, where P1 reads the
  kit's files. With the kit's files OpenROAD gives the SRAM outputs no
  switching power, which the router's timer puts at 0.084 mW (P2), and the
  bank read registers (``u_bank*.rdata_q``) draw 0.11 mW less internal
  power than in S11 at the same pin activity.
* Each simulator draws its own random bytes for the idle west buses, so the
  toggle rates of ``cell_in_data`` and ``res_in_data`` bits differ from
  S11's by up to 1.3%.

The router's timer gives 27.61 mW at the same activity (P2). Its clock
buffers, gates, logic and buffers agree with P1 within 0.09 mW each, but its
register power is 7.15 mW (2.71 mW clock pins, 4.44 mW data) against 10.50
mW, because it reads the conditional internal power tables of the scan
flops differently. The sign-off's power check uses OpenROAD's timer, so the
figures of this record are those of P1.

1.6 Where the clock and register power sits
-------------------------------------------

The figures of this section are from P1. The lanes hold 6.07 mW of the
10.04 mW of clocking (2.95 mW clock buffers, 0.14 mW gates, 2.98 mW register
clock pins) and 3.11 mW of register data. Their gates remove only a third of
the clock cycles. The pass registers (``sum``, ``product`` and ``held``, 616
registers) are clocked in 81.8% of cycles and draw 1.97 mW at their clock
pins. The dictionary write registers (``bank_wdata``, 64 registers) are
clocked in 82.6% of cycles but hold still, so their 0.275 mW of clock pin
power buys nothing under load.

The refit holds 3,053 registers and its gates remove 97.4% of their
cycles, so its clocking is 1.13 mW. Its register data is 1.82 mW, and
1.25 mW of that is in the work registers (``g_work[*].entry_i`` and
``entry_q``, 576 registers), whose inputs change while their clocks are
off. The lane score registers show the same at 0.47 mW.

The clock tree drives 2.5 clock pins for every buffer. Its buffers and
gates draw 5.77 mW under load and 2.11 mW at idle, which is 77% of the idle
power.

The link's data registers and its input buffers draw 0.58 mW under load
and at idle, from the random bytes that the bench drives on the west buses
while their valid bits are low. A neighbour that holds its bus still would
not cost this.

Most of the clock and register power therefore sits in the lanes'
clocking and pass registers, then in the clock tree's buffers, then in the
inputs of the refit work registers, and this order decides the changes. The
SRAMs draw 6.49 mW, 6.41 mW of it in the four banks.

1.7 Not run or not checked
--------------------------

* Glitch power is left out, as in S11, because the netlist runs without
  cell delays.
* At idle 68% of net time is unknown, on registers that no write has
  reached since reset and the logic behind them. Unknown time counts as no
  toggles. No register clock net is unknown in either window, which the
  script checks.
* The split of logic and buffers over modules follows the rules of
  section 1.1 and is not measured. About 1,500 cells carry a hierarchical
  name and go by name.
* The tables were not repeated at the slow corner or with the extraction of
  S11 beyond the group totals of P3.
* The script's own tests in ``tests/checks/run.sh`` (group
  ``power_breakdown``) run on the small link block with OpenSTA. The script
  is not part of ``make check-block``.

2 Changes
=========

Three changes were taken from section 1, in the order of the power that
they answer. Each was laid out in full on its own trial, since a layout
from synthesis to GDS takes about four minutes here, and the power of each
trial was measured by ``signoff run signoff/omp.toml --only power`` on the
routed trial, over the same window and at the same corner as S11.

* **Lane pass registers (section 1.6, 1.97 mW of clock pins).** The
  product registers, 80 in each lane, are gone, and the lanes accumulate
  straight from the bank's read register and the held sample. The held
  sample was the same broadcast word in all four lanes, so one copy of it
  now serves them. The dictionary write registers load only with a
  dictionary access. The lanes lose one pipeline stage, so a cell takes one
  cycle less a pass (2,500 cycles in the workload run against 2,504).
* **Refit work registers (section 1.6, 1.25 mW of data).** The refit's work
  registers and multiplier operands took every bank word of a pass, although
  only a fetch uses one. Outside a fetch the work registers now see the
  built value and the operands are zero.
* **Clock trunk (section 1.6, 77% of idle power).** Each lane, the refit,
  the residual file and the intake have a module gate ahead of their group
  gates. Its enable is the union of the enables behind it, so it never
  removes an edge that a group gate would pass. The trunks of ``clk`` and
  ``hclk`` now reach 61 gates and 14 registers instead of 203 gates and 15
  registers.

The figures of the trials are given in the following table. T1 to T3 are
layouts of the working tree with the changes applied in turn, and flow run
009 is T3's RTL at commit f231305, laid out again in the build folder with
identical results.

=====================================  =====  ========  ========  ========
Trial                                  Run    Power     Setup     Hold
                                              (mW)      (ns)      (ns)
=====================================  =====  ========  ========  ========
Release 1.0                            S11    30.98     +0.346    +0.089
Lane pass registers                    T1     26.08     +0.024    +0.103
and refit work registers               T2     23.43     +0.393    +0.099
and module gates (flow run 009)        T3     22.52     +0.459    +0.112
=====================================  =====  ========  ========  ========

Setup and hold are the layout flow's own final figures (slow and fast
corners, func mode). The sign-off's power check grouped by cell type gives
the following figures for the same four runs, in mW. Registers, gates and
SRAMs are named by their instances. Clock buffers are the cells named
``clkbuf*`` and ``sram_clock*``, and logic and other buffers carry no module
in the flat netlist.

=======================  ======  ======  ======  ======
Group                    S11     T1      T2      T3
=======================  ======  ======  ======  ======
Registers of the lanes    6.086   2.572   2.548   2.555
Registers of the refit    2.160   2.158   0.842   0.838
Other registers           2.354   2.419   2.469   2.451
Clock buffers             5.210   3.182   3.533   2.812
Clock gates               0.505   0.449   0.328   0.328
SRAMs                     6.571   6.584   6.585   6.584
Logic                     5.598   5.790   4.790   4.957
Other buffers             2.501   2.922   2.259   1.989
Total                    30.985  26.077  23.434  22.515
=======================  ======  ======  ======  ======

The lane change cut 3.5 mW of lane registers and 2.0 mW of clock buffers,
and added 0.6 mW of logic and buffers, since the multipliers now feed the
accumulators in the same cycle. The refit change cut 1.3 mW of refit
registers and 1.0 mW of logic, the multipliers that followed the bank
words. The module gates cut 0.7 mW of clock buffers. T2's clock buffers drew
0.35 mW more than T1's with the same tree settings, which is the spread of
placement between trials.

3 After the changes
===================

``power_breakdown.py`` on flow run 009 (run P4, commit f231305, the same
command as P1) gives the following figures, in mW, against P1.

=============================  ==========  ==========  ==========  ==========
Group                          Load, P1    Load, P4    Idle, P1    Idle, P4
=============================  ==========  ==========  ==========  ==========
Clock buffers and inverters        5.265       2.843       1.755       1.023
Clock gates                        0.507       0.330       0.356       0.100
Register clock pins                4.270       2.616       0.057       0.056
Register data                      6.225       3.120       0.326       0.324
Logic                              5.597       4.778       0.005       0.005
SRAMs                              6.488       6.509       0.001       0.001
Other buffers and inverters        2.506       2.190       0.254       0.242
Total                             30.858      22.386       2.754       1.751
=============================  ==========  ==========  ==========  ==========

By module, under load, in mW:

========  ==========  ==========  =========================
Module    Load, P1    Load, P4    Gated cycles, P1 and P4
========  ==========  ==========  =========================
lanes       13.758       8.355    33.7% and 52.3%
banks        7.329       7.332    17.6% and 17.4%
refit        5.078       2.012    97.4% and 97.4%
residual     1.103       1.007    92.5% and 92.5%
argmax       1.773       1.794    79.6% and 79.6%
intake       0.499       0.288    99.9% and 99.9%
link         0.672       0.760    100% and 100%
ahb          0.117       0.067    96.0% and 96.0%
seq          0.490       0.503    87.6% and 87.6%
top          0.038       0.268    0% and 16.1%
total       30.858      22.386    86.9% and 91.5%
========  ==========  ==========  =========================

The held sample is now in ``top``. The lanes hold 660 registers against
1,116. The clock tree has 2,852 buffers and inverters and 207 gates for
7,568 clock pins, against 3,219, 203 and 8,000. At idle the clock buffers
and gates draw 1.12 mW against 2.11 mW, and the link's 0.75 mW from the
bench's random west bus bytes is now the largest share of idle power.

The SRAMs are now the largest group at 6.5 mW. The banks are read once a
cycle in every pass, which the algorithm needs, so they were left as they
are.

4 Timing and the other bars
===========================

The worst paths of flow run 009 are those of the following table, from the
layout flow's final report.

============  ========  ===============================================
Check         Slack     Path
============  ========  ===============================================
Setup, slow   +0.459    ``u_bank1.u_mem`` to ``u_bank1.rdata_q[6]``
Setup, slow   +0.539    ``u_refit.d_vector[3][1]`` to
                        ``u_refit.product_qq[21]``
Hold, fast    +0.112    ``g_lane[3].u_lane.count2[8]`` to
                        ``g_lane[3].u_lane.score_atom[4]``
============  ========  ===============================================

The module gates put a second gate into most clock paths, so the clk
insertion delay at the slow corner rose from 1.893 ns to 2.252 ns, within
the 2.7 ns bar, and the skew fell from 0.397 ns to 0.335 ns (``make
check-block`` clock tree checks on flow run 009). T1 met setup by only
+0.024 ns, on the path from bank 0's macro to its read register, which was
placed 330 um from the macro's pins outside the lane fence. Moving the read
registers into the lane fences was prepared, but T3 placed them so that the
path met by +0.459 ns, so the change was left out.

On T3's layout the ``idle_power`` check gave 1.31 mW at idle against
11.45 mW under load with the router's timer at the slow corner, 11.4%
against the bar of 15%. The block's function checks (``signoff run
signoff/omp.toml --only lock,design,bench,coverage,mutants``) passed on
commit f231305: bench 2,500 cycles a cell and 48,000 cells/s, coverage
99.52% of lines and 98.86% of branches, mutants 30 of 30 and 20 of 20.

The release layout is flow run 009 built again in a fresh clone, and the
sign-off's power check gave 22.51 mW on it in S14 and S16, against the
target of 26.3 mW (``runs/s14-release-1.1.rst``). All three changes were
kept, because each lowered the power of its trial and T3 met setup and
hold (+0.337 ns and +0.098 ns in S14, against +0.346 ns and +0.089 ns in
S11).

5 Tried and not paid, and not done
==================================

* The fence change of section 4 was not needed and was left out.
* Smaller clock buffers, other clustering of the tree's sinks and
  downsizing in the ECO stage were not tried, because the three changes met
  the target with 3.8 mW to spare.
* The four banks draw 6.4 mW, and no change reaches them without fewer
  reads.
* The link's data registers follow the random bytes of the bench's idle west
  bus (0.32 mW of register data and 0.24 mW of input buffers, under load and
  at idle). Isolating them would cost an AND gate a bit on the input paths
  and was not done.
* Each trial was laid out in full rather than judged at placement.
