.. ==========================================================================
.. 013-lane-registers.rst   Shared lane registers, timed at placement
.. ==========================================================================

=================================================
Flow run 013: lane registers held once, placement
=================================================

Release 2.0 draws 28.20 mW at typical on the sustained workload (S21)
against the grade's bound of 25.33 mW. The breakdown of its layout puts
10.77 of 26.22 mW in the four lanes. Several lane registers held the same
value in every lane, and the held sample at the top was a third register
stage of the broadcast in front of the lanes' operand registers. Flow run
013 lays out commit da797fc, in which these registers are held once, and
stops at placement. No layout of it was routed and no power run was made.

1 Cause
=======

The register groups that the change touches are listed in the following
table with their load power in release 2.0's breakdown (register clock and
data pins, mW).

===============================  ==========  =======  ========  =====
Registers                        Count       Clock    Data      Sum
===============================  ==========  =======  ========  =====
``held_i``, ``held_q``           24          0.076    0.159     0.235
``count`` in the lanes           36          0.115    0.069     0.184
``count1`` in the lanes          36          0.115    0.059     0.174
``count2`` in the lanes          36          0.115    0.059     0.174
``count3`` in the lanes          36          0.115    0.069     0.184
===============================  ==========  =======  ========  =====

The lanes start from one ``lane_start`` and stop on one ``lane_abort``, so
their read flag, read count and count tags were equal in every cycle in
which a valid bit used them. A dictionary access, which reaches one bank
alone and only between cells or between passes, differs only in the valid
bits and the bank port registers.

2 Changes
=========

* ``rtl/omp_lane_control.sv`` holds ``reading``, ``count`` and the tags
  ``count1`` to ``count3`` once, with two delayed copies of ``reading`` for
  the gate of the tags. Each lane keeps its bank port registers, its valid
  bits and a flag ``atom_first`` that it loads from ``count2``, so the
  first-product select stays a local path into the adders. The unit has a
  release register of its own.
* ``rtl/omp_residual.sv`` starts the broadcast count on ``lane_start``, one
  cycle after ``start1``, and the lanes' operand registers load the
  rounding stage's output directly. The held sample and its gate at the top
  are gone. Reads of the residual file now trail its writes by three cycles.

Synthesis gives 8,466 registers against 8,594, which is 24 held registers
and 148 lane registers removed and 44 added (39 in the shared unit, one
flag in each lane and one release register).

3 Results
=========

Release 2.0's RTL (commit 66c0627) was built again to placement at four
threads for the comparison, and gave the figures of release 2.0's own build
at eight. The layout flow's figures at placement are given in the following
table (slow corner, ideal clocks, placement parasitics).

=====================  ============  ============
Figure                 66c0627       da797fc
=====================  ============  ============
Registers              8,594         8,466
Setup WNS              +0.161 ns     +0.171 ns
TNS                    0             0
Hold WNS               -0.624 ns     -0.628 ns
Cell area              1,089,482     1,078,517
Utilization            58.25%        57.79%
=====================  ============  ============

The worst setup path is the queue read into its capture register in both,
and the worst hold path is the basis write data before the clock tree. The
lanes' paths at placement are listed in the following table, by the same
timer on each placed database.

==========================================  ============  ============
Path                                        66c0627       da797fc
==========================================  ============  ============
Bank word to the lane sums, worst lane      +0.635 ns     +0.582 ns
Operand sample to the lane sums, worst      +0.680 ns     +0.683 ns
First-product select to the sums, worst     +0.661 ns     +0.837 ns
Read control to a bank port register        +2.723 ns     +3.415 ns
Broadcast sample to the operand registers   +4.925 ns     +5.511 ns
==========================================  ============  ============

In 66c0627 the select comes from each lane's ``count3`` and the read control
is each lane's own ``count``. In da797fc they come from ``atom_first`` and
from ``u_read``, whose registers the placer put around (885, 545) um, just
north of the lane fences at the west end of lane 1's column. The sums moved by
-0.05 to +0.09 ns from lane to lane, which is within the spread of one
placement to the next.

The saving is an estimate from release 2.0's breakdown. The removed
registers drew about 0.75 mW in clock and data pins, after the 44 added
registers are taken off at the rates of their neighbours. Their share of
the lanes' clock buffers, split by count as in the breakdown, is about
0.3 mW. The shared read address and count tags now run about 1 mm across
the lane columns, which adds an estimated 0.1 mW of wire switching, so the
net figure is about 0.95 mW.

4 Not checked
=============

The layout was not taken to the clock tree, routing or sign-off, so the
margin that routing leaves on the lane sums is not known. In release 2.0
the sums kept +0.28 ns after routing against +0.68 ns at placement. The
power figure is not measured. One copy of the operand sample for two lanes
was not tried, because it would add the wire between lane columns to the
sums.
