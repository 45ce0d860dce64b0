.. ==========================================================================
.. integration.rst   Notes for placing omp in the SoC
.. ==========================================================================

=====================================
Meshwork-OMP integration notes
=====================================

1 Block
=======

``omp`` is a hard macro of 1,901.28 by 1,273.86 um in IHP SG13G2. Four
copies are abutted west to east with identical orientation, as ``omp_row``
shows, and the row is the form in which the SoC takes the block. The ports
and transfers are specified in :doc:`interface`, the structure and the
arithmetic in :doc:`spec`.

2 Views
=======

``make views`` writes the hand-off views listed in the following table.
Copies of the abstract, the models and the pin order are kept in
``views/`` and are checked against each new build by the sign-off
configuration.

==========================  ==================================================
View                        File
==========================  ==================================================
GDS                         ``build/omp/final.gds``
Abstract                    ``build/omp/omp.lef``, ``views/omp.lef``
Netlist                     ``build/omp/final.v``
Liberty, slow (1.08 V,      ``build/omp/omp_slow.lib``, ``views/omp_slow.lib``
125 C)
Liberty, typical (1.20 V,   ``build/omp/omp_typ.lib``, ``views/omp_typ.lib``
25 C)
Liberty, fast (1.32 V,      ``build/omp/omp_fast.lib``, ``views/omp_fast.lib``
-40 C)
Parasitics                  ``build/omp/final_slow.spef`` and the other corners
Constraints                 ``build/omp/final.sdc``
Pin order                   ``views/omp.pins``
==========================  ==================================================

3 Abutment
==========

Each west pin and its east counterpart have the same y offset, layer
(Metal3) and width, with ``credit_out[i]`` opposite ``credit_in[i]``, so the
pins of neighbouring instances touch and need no routing. The west and east
edges carry no supply ring. ``scripts/abutment.py`` checks this on the
abstract, the DEF and the GDS. In the GDS each pin is found by its label,
which must stand at the same place in the east pin as in the west one. The
pins and labels of the GDS and the ports of the three models must agree
with the abstract.

The wells of two abutted blocks stand 1.36 um apart at a join, and both
are ``VDD``. ``make check-row`` runs the kit's DRC deck across each join and
each end of the row, with both blocks' supply columns in the window.

The SoC connects only the west ports of the westmost instance, the east
ports of the eastmost one, one AHB port per instance, the scan ports and
the shared clocks, resets and test pins, all on the north edge of the row.
Instance k needs ``inst_id`` tied to k.

4 Power
=======

The supply pins are the vertical TopMetal1 columns of ``VDD`` and ``VSS``
over the whole height. TopMetal2 is left free for the SoC grid, which must
cross every column. Static IR drop is 3% of the supply per rail in all, of
which the block takes 2.0% fed at its TopMetal1 pins and the row 1.0%.

5 Clocks and resets
===================

``clk`` (120 MHz) and ``hclk`` (50 MHz) are asynchronous. Both resets can
be asserted asynchronously and must be released synchronously to their own
clock, with a least pulse of four ``hclk`` cycles while ``clk`` runs. The
block takes the fall of ``rst_n`` through its own two-flop synchronizer, so
it clears the compute domain two ``clk`` edges later and never moves an SRAM
pin between edges. The release passes straight through, so a port accepts a
transfer in the first cycle after its reset rises, and the SoC's reset
controller must provide the synchronous release. The dispatcher and all four
instances share ``rst_n``.

In scan shift both clocks run at 25 MHz from one tester source.
``scan_en`` and ``test_mode`` must be low in functional operation.

6 Timing at the ports
=====================

The neighbour ports (``cell_*``, ``res_*``, ``credit_*``) are constrained
with 5.08 ns inside the block, so each abutted side uses at most 3.0 ns of
the 8.333 ns period and the composed path between two instances fits. The
link registers stand next to the pins. The AHB ports have 11 ns outside
and 8.4 ns inside of the 20 ns ``hclk`` period.

7 Simulation
============

Most registers sit behind clock gates. A testbench that drives inputs with
non-blocking assignments on the rising edge of ``clk`` or ``hclk`` races the
gated clocks in a two-state simulator, and the design then appears to take
inputs a cycle late. Drive inputs a little after the edge. The kit's clock
gate model uses a latch primitive that some simulators cannot read, so a
behavioural latch model of ``sg13g2_slgcp_1`` is needed there.

8 Known limits
==============

The following behaviours are part of the design and must be respected by
the SoC.

- A malformed cell can count as two dropped frames and return two credits
  (:doc:`interface`, section 3.4). The dispatcher must send only well-formed
  cells.
- For seven ``hclk`` cycles after a ``CTRL`` write, guarded accesses get
  ERROR even when the solver is stopped.
