.. ==========================================================================
.. 012-speed-grade.rst   Layout of the 133 MHz grade
.. ==========================================================================

==================================
Flow run 012: 133 MHz speed grade
==================================

Release 1.2 met setup at 120 MHz by +0.033 ns on the read of bank 0, and
timed at 7.5 ns its base layout missed by 0.73 ns. Flow run 012 lays out the
RTL of the grade (commit cbb6123) with ``clk`` at 7.5 ns: capture regions
against every SRAM's output pins, each SRAM clock scheduled from its capture
gate, and the pipeline and reset changes of :doc:`../doc/spec` section 11.
The layout is deterministic at eight threads. The call of ``make signoff``
for S21 built it again from commit ccf42a5 with the same figure at every
stage.

1 Cause
=======

Release 1.2's base layout (flow run 010) was timed at 7.5 ns with the
router's timer and its own slow extraction before any change. The worst
paths by class are listed in the following table.

==============================  ===========  ==========================================
Class                           Slack        Worst path
==============================  ===========  ==========================================
Bank read                       -0.730 ns    ``u_bank0.u_mem`` to ``rdata_q[12]``, 0.95 ns
                                             on seven buffers to a register 330 um away
Queue read                      -0.167 ns    ``u_queue.u_mem`` to ``rdata_q[22]``
Lane sums and scores            -0.413 ns    ``held_i`` across the block to ``sum_i``
Refit                           -0.349 ns    ``norm_term`` to ``norm``
Argmax                          -0.219 ns    ``part_i`` to ``low_i``
Residual file                   -0.143 ns    ``square_q`` to ``energy``
Neighbour outputs               -0.123 ns    ``credit_out[1]`` at 4.25 ns outside
==============================  ===========  ==========================================

The bank 0 macro's clock also arrived 0.135 ns after its capture register's,
behind the delay buffer that the tree stage put in front of the earliest
SRAM clock pin to bound the skew over all sinks.

2 Changes
=========

The RTL changes are those of :doc:`../doc/spec` section 11.4: an operand
register in each lane for the bank word and the broadcast sample, one more
stage in every refit multiplier with the refit's inputs registered where
they arrive, the refit's update registered in the residual file, and the
regional reset release of section 11.6. The flow changes are these:

* ``flow/floorplan.tcl`` finds each macro's loaded ``A_DOUT`` pins and
  fences the capture register, its gate and the read strobe in a region
  three rows deep just past the 30 um pin halo. The lane fences and the
  escape band give way to the regions.
* ``flow/cts.tcl`` builds the tree with the SRAM clock pins off. Each pin
  then joins its capture gate's clock net, and delay cells in the region
  bring it about 0.1 ns ahead of the capture registers at slow. A sink more
  than 0.45 ns ahead of the latest gets a buffer on its leaf net, so the
  skew stays under the cap.
* ``flow/spares.tcl`` keeps the spare groups out of the capture regions in
  place of release 1.2's read-register strip, and legalizes them in their
  own stage and holds them there. A first build of this run left ten
  spares of one group in the bus channel after the later legalization
  lifted the group by 36 um, which the spare map check failed.
* ``rtl/omp.sv`` gives the intake its own copy of ``reset_seen``. The first
  build of this run met every sign-off check, but the reset assertion
  reached the queue SRAM's ``A_DIN[0]`` 0.086 ns late at slow
  (``reset_timing`` of ``make check-block``), over 2.6 ns of reset tree
  spanning the block and 1.0 ns of hold delay at the pin.

3 Results
=========

The layout flow's own figures at each stage are given in the following
table (slow corner, the router's timer).

=====================  ===================
Stage                  Run 012
=====================  ===================
Placement, setup       +0.161 ns
Tree, setup            +0.118 ns
Global route, setup    +0.154 ns
Global route overflow  22 cells
Final, setup / hold    +0.179 / +0.104 ns
Cell area              1,157,682 um2
Utilization            61.1%
=====================  ===================

Global routing left 22 congested cells after its own passes, and the flow
judged the design routable and went on, so detailed routing started with
overflow against the rule of no overflow. Detailed routing closed with no
violation and sign-off's DRC passes. The congestion lies near the centre
link fence, away from the SRAMs.

The capture regions and the SRAM clocks at slow are listed in the
following table (leads from the flow's report after legalization).

==========  =========================================  =====  ==========
SRAM        Region (um)                                Cells  Lead (ns)
==========  =========================================  =====  ==========
queue       (11.52, 226.80) to (407.04, 238.14)        35     0.118
bank 0      (535.20, 226.80) to (751.20, 238.14)       19     0.135
bank 1      (879.36, 226.80) to (1095.36, 238.14)      19     0.094
bank 2      (1223.04, 226.80) to (1439.04, 238.14)     19     0.080
bank 3      (1567.20, 226.80) to (1783.20, 238.14)     19     0.060
basis       (1126.08, 1164.24) to (1575.36, 1175.58)   39     0.042
==========  =========================================  =====  ==========

The worst path of each class at slow after the change, timed by the router's
timer on the final layout with its slow extraction, is compared in the
following table.

==============================  ===========  ===========
Class                           Before       After
==============================  ===========  ===========
Bank 0 to 3 reads               -0.730 ns    +0.335 ns
Queue read                      -0.167 ns    +0.179 ns
Basis read                      Met          +1.477 ns
Broadcast into the lanes        -0.413 ns    +4.995 ns
Lane sums and scores            -0.089 ns    +0.281 ns
Refit                           -0.349 ns    +0.246 ns
Argmax                          -0.219 ns    +0.383 ns
Residual file                   -0.143 ns    +0.677 ns
Neighbour outputs               -0.123 ns    +1.694 ns
Neighbour inputs                Met          +1.472 ns
AHB inputs and outputs          +4.403 ns    +2.999 ns
``rst_n`` recovery              +1.916 ns    +0.935 ns
``rst_n`` removal               Not timed    +1.117 ns
Release registers' recovery     None         +3.436 ns
==============================  ===========  ===========

The broadcast ended at the lane sums before the change (``held_i`` to
``sum_i``) and now ends at each lane's operand register, with a full cycle
for the 1 mm of wire. The lane sums start from that register, and before
the change their worst path started at bank 1's capture register
(``score_i``). The
queue read is the worst path of the block. It meets single-cycle, so the
two-cycle read of design review G1 is not built. The recovery before the
change is the router's figure on the 1.2 layout at 7.5 ns; the project's
reset timing gave +0.750 ns at 8.333 ns.

Sign-off's own figures for the release are in the run record of S21.

4 Not done
==========

* The skew bound rests on about 340 clock buffers that lift the early
  sinks, since the tree builder alone leaves 0.58 to 0.69 ns among ordinary
  registers.
* The leads at the fast corner are small (about 0.02 ns for the basis), and
  routing could push one below zero. ``clock_tree`` of ``make check-block``
  judges them on the routed layout at three corners.
* Global route overflow was not brought to zero before detailed routing.
