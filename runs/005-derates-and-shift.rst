.. ==========================================================================
.. 005-derates-and-shift.rst   Derates, shift hold and the routed result
.. ==========================================================================

============================================
Run 005: derates, shift hold and the result
============================================

1 Cause
=======

The sign-off command's early run on the placed DEF failed its constraint
check, because the constraints set no on-chip variation:

::

    FAIL  sdc  19 of 21 items passed
      fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock,
        -early -cell_delay -data and 5 more: derated 0% on the whole design

A timing report of the routed layout in the shift mode also showed hold
misses of up to 0.216 ns at the slow corner. They lie on the functional
crossings from hclk to clk, such as ``u_ahb.cfg_threshold`` into
``u_seq.energy_floor``, which the shift mode times because both clocks
share one source there.

2 Fix
=====

``constraints/omp_electrical.sdc`` now derates every cell and net by 5 %,
early and late, in both modes. A stage after the clock trees repairs hold
with the shift constraints alone, in a session of its own, so the
functional exceptions never mix with the shift clocks.

The clock caps are judged on the tree without derates, because the derates
widen every latency by 5 % each way. The script prints both figures.

3 Results
=========

The routed figures before and after are compared in the following table.
Timing is at the slow and fast corners on extracted wires.

=================================  =================  =================
Figure                             Run 004            Run 005
=================================  =================  =================
Cells after synthesis              55,231             55,489
Functional setup WNS (ns)          +0.630             +0.596
Functional TNS (ns)                0                  0
Functional hold WNS (ns)           +0.100             +0.099
Shift setup WNS (ns)               not run            +17.265
Shift hold WNS (ns)                -0.216             +0.091
Insertion delay (ns)               1.883              2.069 (2.173)
Skew (ns)                          0.457              0.505 (0.687)
Global route overflow              0                  0
Router DRC violations              0                  0
Cell area (um2)                    1,050,862          1,068,090
Utilization                        56.6 %             57.4 %
=================================  =================  =================

Figures in parentheses include the derates. The early sign-off run then
passed:

::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL omp (not signed off): 4 passed

Every SRAM read path, from the clock pin through the data output into the
capture register, is listed in the following table at the slow corner. The
capture registers are clocked 0.03 to 0.15 ns after their SRAM, except at
bank 3, where they are clocked 0.03 ns before it.

===========  ==========  =======================  ======================
SRAM         Slack (ns)  Clock pin arrival (ns)   Capture arrival (ns)
===========  ==========  =======================  ======================
``u_bank0``  +0.921      1.649                    1.799
``u_bank1``  +0.692      1.703                    1.774
``u_bank2``  +0.596      1.700                    1.789
``u_bank3``  +0.802      1.777                    1.747
``u_queue``  +0.766      1.700                    1.757
``u_basis``  +2.139      1.642                    1.768
===========  ==========  =======================  ======================

The read path of bank 2 is the worst path of the design.

The equivalence check proved the placed, stitched netlist equal to the RTL
in 27 s, with scan held off and the scan outputs removed. Its first two
runs could not decide: the reference holds an unknown value where
``omp_refit.sv`` reads ``mu_i`` and ``mu_q`` past the end of their six
entries (lines 1136 and 1137), so the job takes such values as free, and
the mode needs the resets named. A copy of the netlist with one AND gate
turned into an OR was not proved and failed the target (exit 2 after
1,417 s).

The kit's KLayout deck was run on the merged GDS without its extra rules
and without density. It found one rule broken, ``metal1_pin_Offgrid``, in
1,792 places, all inside the kit's own SRAM layouts (1,024 in the 64x64,
512 in the 512x32 and 256 in the 512x16 macro). The routing and the
standard cells broke no rule.

4 Not checked
=============

The full sign-off run was not made, so slack with the sign-off command's
own extraction, IR drop, antennas, LVS and the extra and density rules of
the GDS are unchecked. The off-grid pins inside the SRAMs need a decision,
because the sign-off DRC allows no waiver on this kit.
Shift hold after routing was not repaired again, and ends at +0.091 ns,
just under the 0.1 ns margin at the fast corner, as does functional hold
at +0.099 ns. The extraction uses one rule
set for both corners.
