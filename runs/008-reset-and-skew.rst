.. ==========================================================================
.. 008-reset-and-skew.rst   Layout after the reset fixes and SRAM clock delays
.. ==========================================================================

==========================================================
Run 008: layout after the reset fixes and SRAM clock delay
==========================================================

1 Cause
=======

Two directed cases of the testbench failed on the frozen RTL. The ``rreset``
run, with ``rst_n`` falling 40% into a clk period, saw every SRAM's pins move
3.333 ns after an edge (design review R19)::

    BENCH FAIL rreset: ... SRAM input pins of omp_tb.dut.u_bank0.u_mem.u_pin_check changed at 249960.828 ns,
        3.333 ns after the last rising A_CLK edge (0.500 ns allowed): A_MEN 1->0 A_REN 1->0 A_ADDR 12a->0 A_DIN f90d->0
    BENCH FAIL rreset: 56 errors

The ``hreset`` sweep showed a cell loaded while ``hresetn`` was low running
with the default limit and threshold (design review R21)::

    BENCH FAIL hreset: ... limit sweep: the errors above follow hresetn at -4 cycles from the leader's final word,
        0.5 ns before an hclk edge
    BENCH FAIL hreset: 10 errors

The RTL was changed at commit d273d5a. The fall of ``rst_n`` now passes a
two-flop synchronizer and the bank and basis port registers are cleared on
an edge. The limit and threshold defaults load from a flop on the second
``hclk`` edge after ``hresetn`` rises.

The clock tree report of run 007 showed that the six SRAM clock pins alone
set the skew over all ``clk`` sinks. They were 0.25 ns ahead of the earliest
register, because the tree builder gives them branches of their own::

    earliest   1.398 ns  u_refit.u_basis.u_mem/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
    earliest   1.407 ns  u_bank3.u_mem/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
    earliest   1.663 ns  u_refit.u_basis.read_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    latest     1.992 ns  g_lane[1].u_lane.held_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

2 Fix
=====

After the tree, the clock tree stage now puts a buffer in front of the
earliest SRAM clock pin, one at a time, until the placed spread over all
sinks is within 0.30 ns (commit 3e8550b). The placed estimate reads about
0.08 ns below the routed spread, so the target sits below the 0.5 ns aim. On
this layout seven buffers were placed. The SRAM read path, the slowest in
the block, loses the same time, which the routed slack still covers.

For R19 the preferred fix was taken over keeping a synchronous assertion
of ``rst_n`` as a rule of use, because the SoC's usual reset synchronizer
asserts asynchronously. The synchronized fall clears the whole ``clk``
domain, not only the SRAM port registers. Otherwise the registers ahead of
the port registers would still clear between edges, and a bank write in
flight could be captured with a half-cleared address. The rise of ``rst_n``
passes straight through, so no port holds off a transfer after reset, and
clock must run for three cycles while ``rst_n`` is low. For R21 the
defaults load on the second ``hclk`` edge after release from a flop that
``hresetn`` only clears, because any enable or select driven by
``hresetn`` itself moves when it falls. Reads in between return the
defaults, so the bus sees no difference.

The whole flow was run again from synthesis, since the RTL changed.

3 Results
=========

The figures before and after are compared in the following table. The
clock figures are from ``make check-block`` on each final layout, over
every register and SRAM clock pin, with the late derate of the constraints
as that check applies it.

===============================  =============  =============
Figure                           Run 007        Run 008
===============================  =============  =============
Cells, synthesized               55,481         55,872
Flops                            7,989          7,993
Setup WNS, flow, slow (ns)       +0.492         +0.595
Hold WNS, flow, fast (ns)        +0.108         +0.102
Scan shift setup, flow (ns)      +17.0          +17.318
Global route overflow            1 (reserve)    1 (reserve)
Router violations                0              0
Insertion delay, slow (ns)       1.992          1.893
Skew, slow (ns)                  0.594          0.397
Skew, typical (ns)               0.382          0.258
Skew, fast (ns)                  0.249          0.166
Idle power / load power          13.6 %         12.1 %
Cell area (um2)                  1,089,471      1,081,569
Utilization after routing        58.2 %         57.9 %
===============================  =============  =============

An intermediate build with the RTL change and a spread target of 0.45 ns
placed no buffer, because the placed spread was 0.352 ns, and gave a routed
skew of 0.460 ns at the slow corner. The reset change alone moved the tree,
but left the SRAM clock pins earliest, so the buffers were kept.

The reset timing check (``scripts/reset_timing.py``) times the compute
reset from ``reset_seen`` through the clear arcs to the queue SRAM's pins:
setup +1.343 ns at the slow corner and hold +0.957 ns at the fast corner.
The other five SRAMs are driven by registers without a clear, so no clear
arc reaches them. Every check of ``make check-block`` passed (10 of 10),
with eight scan chains of 1,000 and 7 x 999 flops.

Not run here: the whole sign-off, which is recorded separately.
