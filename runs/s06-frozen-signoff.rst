.. ==========================================================================
.. s06-frozen-signoff.rst   Block sign-off on the frozen RTL
.. ==========================================================================

==========================================
Runs S06 to S08: block on the frozen RTL
==========================================

1 Runs
======

The layout of the frozen RTL (flow run 007) was given three whole sign-off
runs. The first two were stopped once their failures were known, and the
third passed::

    S06  FAIL  electrical  1 pin over slew, 1 pin over capacitance
         FAIL  gatesim     test=ahb, from three random starts
    S07  FAIL  electrical  u_bank0.u_mem/A_DIN[14] 0.6224 ns (at most 0.5952)
    S08  SIGNOFF PASS omp: 30 passed; not applicable: frozen, levels,
         faults, record

2 Causes and fixes
==================

The gate-level failure was in the new directed test of the ``ahb`` run. It
read back the dictionary word at 0x40 against the vector file's
dictionary, which that run never loads, so the word held whatever the SRAM
started with. The RTL simulation had started from a memory that happened to
match. The test now writes a known word first.

Sign-off extracts the slow corner with 12% more capacitance than the router.
The ECO stage now repairs slew and load to 15% inside their limits, which
cleared the capacitance miss of S06 but not the slew miss. That pin was
driven by a single-strength hold buffer 400 um away, added by the shift
pass's hold repair after the slew repair, and the repair's own wire
estimate read its slew 6% lower than the extraction::

    hold18514/X (sg13g2_buf_1)  0.066 pF  0.420 ns
    u_bank0.u_mem/A_DIN[14]               0.561 ns  (flow, limit 0.595)

A second slew repair behind the hold repair, with a 25% margin, rebuilt the
reset tree and cost 1 ns of recovery slack at the slow corner, so it was
taken back. Each hold buffer of single strength on an SRAM input is now
swapped for a ``sg13g2_buf_4`` in place, and that input reads 0.170 ns.

3 Figures
=========

The figures of S03 (run 006) and S08 (run 007) are compared in the
following table.

==================================  ==============  ==============
Figure                              S03             S08
==================================  ==============  ==============
Setup slack, worst (slow, func)     +0.450 ns       +0.460 ns
Hold slack, worst (fast)            +0.092 ns       +0.092 ns
Clock skew over registers           0.407 ns        0.365 ns
Port register spread from mean      0.146 ns        0.196 ns
Power, steady workload (typical)    31.32 mW        32.83 mW
Static IR drop                      0.25 %          0.25 %
Synthesized cells                   55,384          55,481
Utilization after routing           57.5 %          58.2 %
Mutants caught                      28 of 30        28 of 30
==================================  ==============  ==============
