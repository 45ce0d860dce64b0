.. ==========================================================================
.. 010-spare-cells.rst   Spare cell groups in the base of release 1.2
.. ==========================================================================

==============================
Flow run 010: spare cells
==============================

Release 1.1 had no spare cells, so no later change could be made on metal
alone. Flow run 010 lays out the frozen RTL of release 1.1 again with groups
of spare cells, placed by ``flow/spares.tcl`` between global placement and
repair. It is the base of release 1.2 (commit c79e5a9 for the flow). The
call of ``make signoff`` for S17 built it again at commit 269a393 with the
same figures at every stage (placement +0.403 ns, global route +0.095 ns,
final +0.099 ns, 1,080,753 um2), and the same views.

1 Groups
========

The stage reads the globally placed design and sets out the groups from it.
The core is cut into tiles of 130 um, and each tile that holds at least three
cells gets a group at the centre of its cells. A tile with at least 40
control registers (registers of up to 10 bits in the sequencer, the AHB
slave, the refit and the lanes) gets a second group at the centre of those
registers. Groups are then added at the farthest cell until every cell
outside the kept bands is within 88 um of one, before legalization. The
kept bands are the bus channel (the span of the west bus pins, 523.0 to
751.7 um), the 70 um band beside each SRAM's pins, and the strip between
the lane fences and the bus channel, where the banks' read registers stand.
A group that falls in a band moves five rows clear of it.

Every group holds ``inv_1``, ``inv_4``, ``buf_2``, ``buf_8``, two
``nand2_1``, two ``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1``,
``o21ai_1``, ``mux2_1``, ``xor2_1``, ``tiehi`` and two ``antennanp``, with
a tie-low cell for every eight inputs. Every other grid group and every
control group also holds a scan flop (``sdfrbpq_1``) and a clock gate
(``slgcp_1``). NAND2 and NOR2 come twice because a wide OR of the design is
rebuilt from them (an OR4 takes two NOR2 and a NAND2), and the diodes
serve the long nets that a change adds, since the repair of antennas would
otherwise add cells. Inputs are tied low, outputs open, and the cells and
their tie nets are kept from the repairs. The spares are in no scan chain,
since the chains are stitched before them, and the flops' clock pins are
tied, so no spare is a sink of the clock tree.

2 Placement against flow run 009
================================

Flow run 009 was built again from commit 87ef584 as far as global routing
to judge the groups at placement. The layout flow's own figures are given
in the following table (slow corner, the router's timer).

=====================  ==============  ==============
Stage                  Run 009         Run 010
=====================  ==============  ==============
Placement, setup       +0.430 ns       +0.403 ns
Tree, setup            +0.142 ns       +0.144 ns
Global route, setup    +0.328 ns       +0.095 ns
Global route overflow  0               0
Cell area after tree   1,024,508 um2   1,060,067 um2
=====================  ==============  ==============

The groups cost 35,678 um2 of cells and no routing overflow. Setup at global
routing is lower because the banks' read paths lie nearer their margin (see
below), and it rose again at detailed routing (+0.256 ns).

3 Trials
========

The group plan was changed in the order of the following table, each time
for a finding of the spare map (``scripts/spare_map.py``) or of the layout.
All are full layouts of the same RTL at 8 threads, and the setup slack is
the flow's final figure at slow.

======  =========================================  ======  =======  =====================
Trial   Change                                     Groups  Setup    Finding
======  =========================================  ======  =======  =====================
B1      Grid of 130 um, tiles with 60 cells        112     +0.584   Cells at the SRAM
                                                                    pin bands 300 um
                                                                    from a group
B2      Tiles with 3 cells, channel tiles get a    157     +0.424   Two groups at each
        group at each edge                                          channel edge
B3      One group per channel tile, groups added   140     +0.537   Hold buffers added
        for reach to 90 um                                          after placement
                                                                    124 um from a group
B4      Reach to 80 um                             157     +0.458   Still 122 um, at the
                                                                    queue's pin band
B5      Points along the pin bands count for       146     -0.054   Bank 0 read path,
        reach, groups five rows off the bands                       read register 330 um
                                                                    from the SRAM
B6      Strip of the read registers kept clear     143     +0.601   120 um at the bus
                                                                    pins, group off
                                                                    centre
B7      Groups centred on their point, points      144     +0.310   Reach group legalized
        along the channel count                                     into the channel
010     Reach groups moved five rows off the       144     +0.099   Map passes
        bands
======  =========================================  ======  =======  =====================

The setup slack moves by up to 0.65 ns between trials on one path, the read
of bank 0 into ``u_bank0.rdata_q[14]``, whose register stands about 330 um
from the SRAM's pins above the lane fence. The functional ECO pass repairs
that net's load to 15% inside the SRAM's limit with a chain of buffers, and
the clock delay buffer that the tree stage puts before the SRAM's clock pin
left the SRAM clocked 0.135 ns after its read registers on the routed tree
of run 010. Two fixes were tried and left out:

- The read registers in the lane fences, next to the SRAM pins (trial
  B8), gave +0.587 ns. But the clock trees grew (insertion 2.627 ns and
  skew 0.573 ns against 2.7 and 0.6 ns, ``clock_tree`` of ``make
  check-block``), and the power rose to 23.634 mW (``signoff run --only
  power``), over the bound of 22.96 mW, 2% above release 1.1.
  ``make power-breakdown`` put 0.85 mW of the rise in the lanes' clock
  buffers.
- No SRAM clock delay where it would clock the SRAM after its read
  registers, first at the tree stage and then at the ECO pass. At the tree
  stage every SRAM was still more than one buffer ahead of its registers,
  and at the routed stage bank 0 was 0.040 ns ahead. The ECO pass's repairs
  then moved it behind, so neither rule removed a buffer.

Run 010 keeps +0.099 ns at the flow's timer. Sign-off's timer gave +0.027
ns setup and +0.090 ns hold on it (``signoff run --only slack`` on the same
layout), and 22.801 mW (``--only power``, 1.3% above release 1.1). The
figures of S17 on the base stand in ``runs/s17-release-1.2.rst``.

4 Spare map
===========

``scripts/spare_map.py`` reads the final DEF and gives the following
figures for run 010, which ``make check-block`` checks against 100 um
outside the kept bands and 180 um inside them (the bus channel is 229 um
tall).

=================================  ===================================
Figure                             Run 010
=================================  ===================================
Groups, spare cells                144, 3,252 (4.6% of 70,184 cells)
Spare area                         35,678 um2 (3.3% of 1,080,753 um2)
Farthest cell outside the bands    91.4 um (at 130, 270 um)
Farthest cell in the bus channel   165.8 um
Farthest cell in a pin band        100.7 um
Farthest cell from a scan flop or  155.8 um (in 76 groups)
clock gate
=================================  ===================================

The regions, named after the module with the most registers near each
group, are refit 65 groups, intake 14, lanes 0 to 3 with 9, 10, 6 and 12,
residual 7, argmax 7, link 4, result buffer 4, AHB slave 3 and sequencer 3.
