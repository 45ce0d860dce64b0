.. ==========================================================================
.. s01-first-signoff.rst   First whole sign-off of the routed block
.. ==========================================================================

==================================
Run S01: first whole sign-off
==================================

1 Run
=====

The first routed layout of the block (flow run 005, commit 069fb43 with the
flow then uncommitted) was copied aside and given a whole ``signoff run`` on
six cores. It took 73 minutes, of which 60 were the kit's DRC deck with its
extra rules. The verdict was SIGNOFF FAIL, with 25 checks passed and five
failed, as the report's summary shows::

    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   18 of 19 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL omp (not signed off): 25 passed; failed: structure,
    crossings, antenna, electrical, record

Timing, clocks, routing, DRC, LVS, power, IR drop, equivalence with the
RTL, gate-level simulation, coverage and mutants passed.

2 Failures and fixes
====================

The failures and what followed are listed in the following table.

===============  ============================================  ===========================================
Check            Report                                        Fix
===============  ============================================  ===========================================
structure        ``scan_lockup`` latch and the unread inputs   Listed under ``[[allow]]`` with reasons.
                 ``ahb_htrans[0]`` and ``test_mode``           Bursts are taken as single transfers, and
                                                               ``test_mode`` is a strap the block leaves
                                                               unused.
crossings        427 crossings with no entry                   Synchronizers, the two reset-state
                                                               synchronizers and the held configuration
                                                               and handshake registers listed under
                                                               ``[[crossing]]``.
antenna          Two nets into ``u_bank2`` ``A_ADDR[8]`` and   Antenna repair after global routing and a
                 ``A_ADDR[3]``, ratios 245 and 225 against     check after detailed routing in the flow.
                 200 on Metal2
electrical       78 ports meet logic with no buffer            A buffer at every switching port in the
                                                               flow.
record           No row for omp in ``runs/signoff.csv``        A ``--record`` run on the next layout.
===============  ============================================  ===========================================

The DRC check took the kit's SRAMs as black boxes. The kit's own SRAM
layouts hold 1,792 off-grid Metal1 pin shapes, which the kit's deck finds
when it is run on the merged GDS outside sign-off.

3 Figures
=========

The main figures of this run are given in the following table.

==================================  ==============
Figure                              Value
==================================  ==============
Setup slack, worst (slow, func)     +0.540 ns
Hold slack, worst (fast, shift)     +0.061 ns
Clock latency, mean (slow)          1.986 ns
Clock skew over registers           0.343 ns
Power, steady workload              24.22 mW
Of which SRAMs                      4.28 mW
Static IR drop                      0.23 %
Synthesized cells                   55,483
Utilization after routing           57.4 %
Mutants caught                      28 of 30
Lines and branches covered          99.5 % and 98.8 %
==================================  ==============
