.. ==========================================================================
.. 006-ports-antennas-views.rst   Port buffers, antennas, chain ends and views
.. ==========================================================================

==================================================
Run 006: port buffers, antennas, chain ends, views
==================================================

1 Cause
=======

The whole sign-off run S01 on the routed layout of run 005 failed two
checks that the flow owns, and the project's reset check failed on the
final netlist:

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: net11459 on Metal2 at u_bank2.u_mem/A_ADDR[8] (ratio 245.00, at most 200.00), net12618 on Metal2 at u_bank2.u_mem/A_ADDR[3] (ratio 225.37, at most 200.00)
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 78 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[1] and 73 more
    FAIL reset_check: scan_out is X or Z in 91 of 91 samples after reset, first at 191.7 ns

The block also had no hand-off views and no scripted ECO stage.

2 Diagnosis and fixes
=====================

Port buffers
------------

The flow had no port buffering, so 78 ports met logic directly. The
placement stage now buffers every input and output port
before the buffer trees are built (201 inputs and 179 outputs). The clock
ports are left to the clock trees. ``scan_en`` is held by case analysis in
both modes, which port buffering skips, so its buffer is inserted by name
at its pin and the scan enable tree grows from it. ``test_mode`` reaches no
cell and gets none.

Antennas
--------

The router's own antenna check found nothing on the routed layout of run
005, while the open checker found the two nets above. The SRAM views give
each input's gate area with a layer clause (``ANTENNAGATEAREA 0.20085
LAYER Metal3`` on ``A_ADDR[3]``), and the router then judges the gate only
from that layer up. The open checker judges every layer, so the Metal2
escape wires into the address pins counted. The floorplan stage now reads
a run-time copy of the three SRAM views under ``build/`` without the layer
clause. The router's check on the old layout then found four nets, the two
above with ratios of 297 and 279 and ``u_bank1.u_mem/A_ADDR[2]`` at 240, so
it is now stricter than the open checker.

Antennas are repaired 30 % below the ratios after the last global route
and again after the global route of the routing stage (19 and 3 diodes).
After each detailed route the check runs and any net left is repaired
and routed again, up to three rounds. The finish stage stops on any
violation. Run on a database of the old layout, it failed as intended:

::

    4 antenna violations in the final layout, see final_antennas.rpt

Scan chain ends
---------------

Every chain ended on a flop without a reset, so ``scan_out`` stayed
unknown after reset. The chain ends before and after are listed in the
following table.

=====  ==========================================  ======================================
Chain  Run 005                                     Run 006
=====  ==========================================  ======================================
0      ``u_refit.g_mu[3].entry_q[9]``              ``u_refit.basis_wdata[63]``
1      ``u_refit.g_vector[3].z_entry_q[4]``        ``u_refit.d_sample[3][2]``
2      ``u_refit.g_work[3].entry_q[13]``           ``u_refit.cm_first[2]``
3      ``u_residual.g_entry[7].entry_q[0]``        ``u_seq.energy_floor[3]``
4      ``u_argmax.low_q[31]``                      ``u_seq.picked_atom[27]``
5      ``u_link.s2_cell_last``                     ``u_argmax.serial``
6      ``u_intake.g_stage[2].beat_q[40]``          ``u_intake.wr_ptr[4]``
7      ``u_bank3.rdata_q[12]``                     ``u_bank3.read_q``
=====  ==========================================  ======================================

Stitching now ends each chain on the nearest ``clk`` flop from the end of
its placement order whose reset pin is not tied and which is no first
synchronizer stage. That flop changes places with the last one, so the
chains keep 999 and 998 flops and the ``hclk`` flops stay in chain 0 behind
the lockup latch.

ECO stage
---------

``flow/eco.tcl`` runs on the routed database in every build and its
database is the one that the finish stage reads. A functional pass repairs
slew, capacitance and fanout, setup and hold, and a shift pass in a session
of its own repairs hold with the shift constraints. Each repair runs only
where its check fails, because the hold repair also pads endpoints that
already meet the margin. Both passes were run once more on copies of their
own results. The shift pass changed nothing. The functional pass tried
three endpoints under its setup target and kept no change, but the nets
that it tried had lost their wires, and the extraction stopped on 265 open
nets. The router therefore runs after every pass and wires only the nets
without wires. With that, both repeated passes ended clean:

::

    eco: 0 electrical violations, setup 0.599, hold 0.102
    eco: cells unchanged
    antenna violations: 0
    detailed route violations: 0

The functional pass repairs setup to 0.6 ns rather than to zero. A first
layout of this run had +0.525 ns in the flow but +0.235 ns at sign-off, on
the read of bank 0 into lane 0, where a single-strength capture register
(``u_bank0.rdata_q[4]``) drives 125 fF to the lane. Sign-off extracts the
slow corner with 12 % more capacitance than the flow. The capture
register's output then slews in 0.79 ns against 0.71 ns in the flow, and
the path reads 0.29 ns worse.

In this run the functional pass resized 17 cells for one slew violation
and upsized 4 cells for setup (``u_bank0.rdata_q[4]`` among them). The
shift pass inserted 677 hold buffers, which took shift hold at the fast
corner from +0.066 ns to +0.101 ns. Both passes routed without a
violation.

Views
-----

``make views`` writes the abstract, the three timing models, a SPEF for
each corner, the netlist, the constraints, the GDS and the pin-order file.
Each model is written in a session with one corner loaded, from the
functional constraints without the port driving cell. ``make handoff``
copies the abstract, the models and the pin-order file into ``views/``,
and the sign-off configuration compares them with the build.

3 Results
=========

The figures before and after are compared in the following table. Flow
figures are at the slow and fast corners on extracted wires. The sign-off
figures of run 005 come from run S01, and those of this run from ``--only electrical,antenna,slack,clocks,rebuilt``, which
passed every item.

======================================  =================  =================
Figure                                  Run 005            Run 006
======================================  =================  =================
Ports without a buffer (sign-off)       78                 0
Antenna nets (sign-off)                 2                  0
Chains ending on a flop with reset      0 of 8             8 of 8
``reset_check``                         FAIL               PASS
``scan_shift``                          not run            PASS
Functional setup WNS (ns)               +0.596             +0.599
Functional hold WNS (ns)                +0.099             +0.101
Shift hold WNS (ns)                     +0.091             +0.101
Sign-off setup slack (ns)               +0.540             +0.450
Sign-off hold slack (ns)                +0.061             +0.092
Insertion delay (ns)                    2.069              1.876 (1.970)
Skew (ns)                               0.505              0.514 (0.676)
Global route overflow                   0                  0
Router DRC violations                   0                  0
Cell area (um2)                         1,068,090          1,071,436
Utilization                             57.4 %             57.5 %
======================================  =================  =================

Figures in parentheses include the derates. ``scripts/clock_tree.py`` on
the final layout gave 1.970 ns insertion and 0.540 ns skew, and
``scripts/floorplan.py`` passed all 39 items on the routed DEF. The
equivalence check proved the new placed netlist equal to the RTL, and the
placement checks of ``make ci-flow`` passed.

The worst sign-off setup path now runs from the residual file into refit
(``u_residual.read_i[2]`` to ``u_refit.cross_low[0][25]``), and the worst
hold from ``g_lane[0].u_lane.bank_en`` into the ``A_MEN`` pin of bank 0 at
the fast corner, in both modes. The port buffers lie on none of the worst
paths.

4 Floorplan
===========

Metal5 straps across the whole core, as the plan asks, were tried twice
in the grid stage, once centred on rails of their own net and once between
rails, each time at a pitch of 20 rows and joined to the TopMetal1 columns.
Both times the grid generator stopped with an error, because it could not
close the channels that it found in the Metal1 rails along every strap,
each as wide as the core and about 15.6 um tall (the lines are kept in
``tools/logs/layout.txt``). The Metal5 straps therefore still stop at the SRAMs. The rails are fed by
the TopMetal1 columns through via stacks, and the sign-off grid and IR
checks passed on that grid in the whole run on the layout of run 005.
The residual file and the argmax stay where placement puts them, for the
congestion that a fence over lanes 1 and 2 gave in run 003.

5 Not checked
=============

The kit has one extraction rule set, so the three SPEF files hold the same
parasitics, and the fast and typical models rest on them. Grid, IR, DRC,
LVS, structure, crossings and the rest of the sign-off checks were not
run on this layout, and the run has no row in the sign-off record yet.
The row has not been laid out on these views, so the models are not yet
compared with flat timing.
