.. ==========================================================================
.. spec.rst   Meshwork-OMP block specification
.. ==========================================================================

==============================
Meshwork-OMP specification
==============================

1 Design
========

Meshwork-OMP is the angle solver of the radar SoC. One instance, ``omp``,
takes range-Doppler cells of 16 virtual-channel samples, finds up to four
angle targets in each cell by orthogonal matching pursuit over a 128-atom
steering dictionary, and reports the angle index and complex amplitude of
each target. Four instances are abutted in a row, ``omp_row``, across the
digital edge of the die. The ports, registers and transfers are specified in
:doc:`interface`. This document gives the structure, the arithmetic, the
clocking and the floorplan.

The block is built in IHP SG13G2. The compute clock ``clk`` runs at 133.3 MHz
(7.5 ns) at the slow corner (1.08 V, 125 C), the speed grade of release 2.0
(section 11), the fabric clock ``hclk`` at 50 MHz, and scan shift at 25 MHz
on both. Releases 1.0 to 1.2 ran ``clk`` at 120 MHz.

2 Units
=======

The units, one module each, are listed in the following table.

=====================  ========  ============================================
Module                 Clock     Function
=====================  ========  ============================================
``omp_link``           clk       Three register stages west to east for the
                                 cell and result buses, three east to west
                                 for the credits
``omp_intake``         clk       Framing, staging slot, queue writes, tag
                                 store, queue pointers, credit pulses
``omp_sequencer``      clk       Cell load, configuration copy, pass start,
                                 stop tests, result hand-over
``omp_residual``       clk       Residual file, update, 12-bit broadcast,
                                 energy
``omp_lane_control``   clk       Read count and count tags shared by the
                                 lanes
``omp_lane``           clk       Bank port, capture, complex MAC, one score
                                 per atom
``omp_argmax``         clk       Squared magnitude, running maximum, picked
                                 atoms skipped
``omp_refit``          clk       Gram-Schmidt, reciprocal, residual update
                                 coefficient, amplitude solve
``omp_result_fifo``    clk       Eight result words
``omp_ahb``            hclk      AHB-Lite slave, registers, handshake
``omp_sram_*``         clk       Wrappers of the kit's single-port SRAMs
``omp_clock_gate``     any       Wrapper of the kit's clock gate
``omp_sync``           any       Two-stage synchronizer
=====================  ========  ============================================

3 Memories
==========

The six memories are single-port kit macros, listed in the following table.
Every wrapper ties ``A_DLY`` high and the BIST inputs inactive, and holds
``A_MEN`` low while the memory is idle.

==============  ================================  ===============================
Instance        Macro                             Content and word
==============  ================================  ===============================
``u_queue``     RM_IHPSG13_1P_512x32_c2_bm_bist   Sample n of queue slot s at
                                                  address 16s+n, I in 31:16
``u_bank0..3``  RM_IHPSG13_1P_512x16_c2_bm_bist   Channel n of atom 32l+m at
                                                  address 16m+n in bank l
``u_basis``     RM_IHPSG13_1P_64x64_c2_bm_bist    Entry n of basis vector k at
                                                  address 16k+n, I in 35:18,
                                                  Q in 17:0
==============  ================================  ===============================

Each SRAM output goes straight into a capture register with no logic
between, fenced against the output pins. The slow clock-to-output of 5.2 to
6.5 ns leaves 0.15 to 1.43 ns of the 7.5 ns period for wire and skew
(section 11.2).

The read enable of an SRAM is high only for a read. A write never reads
the written word back through the macro's write-through path, and the
capture register and its clock gate change only after a read, to avoid
read power on every dictionary, queue and basis write.

4 Arithmetic
============

4.1 Notation
------------

All values are integers. A complex value x has parts xI and xQ. conj(x)*y
is (xI*yI + xQ*yQ, xI*yQ - xQ*yI), and x*y is (xI*yI - xQ*yQ, xI*yQ +
xQ*yI). Operations on a complex value act on each part. ``rne(x, s)`` is x /
2^s rounded to the nearest integer, ties to even. ``sat(x, w)`` clamps x to
the range of a w-bit two's complement number. ``lz(x)`` is the bit position
of the leading one of a positive integer x (so 2^lz(x) <= x < 2^(lz(x)+1)).

The stored formats are given in the following table.

============  ======  ==================  =========================================
Quantity      Bits    Value               Meaning
============  ======  ==================  =========================================
A[n]          8       A                   Atom entry
R[n]          16      R                   Residual sample
V[n]          18      V * 2^-6            Basis vector entry, in atom units
D             40      D * 2^-12           Squared norm of a basis vector
X             18      X * 2^-(s+17)       Reciprocal of D, with s = lz(D)
MU            18      MU * 2^-14          Projection coefficient
Z             18      Z * 2^-2            Coefficient of a basis vector
AMP           16      AMP                 Output amplitude
============  ======  ==================  =========================================

4.2 Scores
----------

For each pass the residual is broadcast rounded to 12 bits. For each part,
``r12 = sat(rna(R, 4), 12)``, where ``rna`` rounds x / 16 to the nearest
integer with ties away from zero. Atom j gets

    C_j = sum over n of conj(A_j[n]) * r12[n]      (25 bits per part)

    S_j = C_jI^2 + C_jQ^2                         (48 bits, unsigned)

The pick of the pass is the atom with the largest S_j among those not yet
picked in this cell. Equal scores go to the lower atom index. If the largest
score is zero, the cell stops and the pass adds no target.

4.3 Reciprocal
--------------

The reciprocal of D (D >= 2^16) is X with exponent s = lz(D). The 18-bit
mantissa is y = floor(D / 2^(s-17)) for s >= 17 and y = D * 2^(17-s) for s
= 16, so 2^17 <= y < 2^18. With t = bits 16:11 of y, the table gives

    T[t] = round(2^34 / (2^17 + 2^11 * t + 2^10))

rounded to the nearest integer, and one Newton step gives

    X = sat_u18(rne(T[t] * (2^35 - y * T[t]), 34))

where sat_u18 clamps to 0 to 2^18-1. 1/D is then X * 2^-(s+17).

4.4 Refit of pick k
-------------------

Pick k (k = 1 to 4) with atom a = A_j for the picked j is orthogonalized
against the earlier basis vectors V_1 to V_(k-1), each with its D_i, X_i and
s_i.

1. Projection sums, for i < k: ``P_i = sum over n of conj(V_i[n]) * A[n]``,
   exact.
2. Coefficients, for i < k: ``MU_ik = sat(rne(P_i * X_i, s_i - 3), 18)``, for
   each part.
3. Basis vector, for each n:
   ``V_k[n] = sat(A[n] * 2^6 - rne(sum over i < k of MU_ik * V_i[n], 14), 18)``,
   with the sum taken exactly before rounding.
4. Norm: ``D_k = sum over n of V_kI[n]^2 + V_kQ[n]^2``, exact. If D_k <
   2^16, the cell stops, pick k adds no target, and steps 5 to 7 are skipped.
5. Reciprocal: s_k and X_k from D_k as in 4.3.
6. Coefficient: ``Q_k = sum over n of conj(V_k[n]) * R[n]``, exact, and
   ``Z_k = sat(rne(Q_k * X_k, s_k + 9), 18)``.
7. Residual and energy: ``R[n] = sat(R[n] - rne(Z_k * V_k[n], 8), 16)`` for
   each n, then ``E = sum over n of R_I[n]^2 + R_Q[n]^2`` (36 bits).

4.5 Stop tests
--------------

The threshold T is the 32-bit ``THRESHOLD`` copied at cell load, and the
limit L is ``LIMIT`` + 1 copied at the same time. The energy E0 of the cell
as loaded is computed first, and the cell stops with no target if E0 < 16 T.
After the refit of pick k the cell stops if k = L or E < 16 T. A cell also
stops as given in 4.2 and in step 4 of 4.4. Tests are made in this order:
zero score, norm floor, limit, energy.

4.6 Amplitudes
--------------

When the cell stops with K >= 1 targets, the amplitudes are solved by
back-substitution:

    X_K' = Z_K

    X_i' = sat(Z_i - rne(sum over j > i of MU_ij * X_j', 14), 18), for i = K-1
    down to 1

and target i reports ``AMP = sat(rne(X_i', 2), 16)`` for each part, with the
atom index of pick i. The result words are then written in target order,
target number i-1, with ``final`` on the word of target K.

5 Pipeline and cycle budget
===========================

A dictionary pass broadcasts residual samples 0 to 15 in turn, one a cycle,
32 times over, through two register stages (select, then rounding) to every
lane, where an operand register takes it beside the multipliers. Lane l reads bank l at address 16m+n in the cycle in which
sample n of atom 32l+m is broadcast, captures the word at the macro pins,
takes it into the same operand register, multiplies and accumulates, and
hands one C to the argmax every 16 cycles. A pass is 512 cycles of broadcast and never stalls. The
lanes run in step from one start pulse, so the read count and its three
pipeline tags are held once for all four in ``omp_lane_control``. Each lane
keeps its own bank port registers and valid bits, because a dictionary
access reaches one bank alone, and its own flag for the first product of an
atom, which stays beside its adders.

Refit reads the picked atom through its lane's bank port into a working
register, sums the projections in one sweep of the basis SRAM and subtracts
them in a second, which costs 32(k-1) reads. D, Q and the new V are formed
in the second sweep. The residual is then updated one sample a cycle in
sample order, and the next pass starts as soon as sample 0 is updated. A
pass is abandoned when the energy test ends the cell. The new vector is
written into the basis SRAM during the next pass.

The worst-case budget of a four-target cell is shown in the following table.

=======================================  ============  =======  ========
Step                                     Cycles each   Times    Cycles
=======================================  ============  =======  ========
Residual load from the queue             20            1        20
Dictionary pass                          512           4        2,048
Pass drain and argmax                    11            4        44
Refit on the loop, without projections   40            4        160
Projection sweeps, pick k                32(k-1)+8     k=2..4   216
Amplitude solve and hand-over            24            1        24
Total                                                           2,512
=======================================  ============  =======  ========

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks are listed in the following table.

=========  ==========  =============================  ===========================
Clock      Period      Uncertainty, setup and hold    Sinks
=========  ==========  =============================  ===========================
``clk``    7.5 ns      0.25 ns and 0.05 ns            Everything but ``omp_ahb``,
                                                      SRAM clock pins included
``hclk``   20 ns       0.6 ns and 0.05 ns             ``omp_ahb``
shift      40 ns       0.6 ns and 0.05 ns             Both, from one tester source
=========  ==========  =============================  ===========================

In ``shift`` the tester drives ``clk`` and ``hclk`` at 25 MHz from one
source, and the constraints time them as one group. The hclk flops form the
head of chain 0, and a lockup latch stands between them and its clk flops.

Every register group has one clock gate (``sg13g2_slgcp_1``, test enable on
``scan_en``) whose enable combines the unit's activity with the group's own
load condition. The link's data stages are gated by their valid bits, and
lanes, argmax, refit, residual file, staging buffer and result buffer stop
when idle. Each lane, the refit, the residual file and the intake also have
one module gate ahead of their group gates. Its enable is the union of the
enables behind it, so it never removes an edge that a group gate would pass,
and the trunk of the tree stops at it while the unit is idle. No register
sits behind more than two gates in series. The module gates of the lanes,
the refit and the residual file open during reset on ``reset_seen``, the
second stage of the ``rst_n`` synchronizer (section 6.2), which is low
whenever the compute reset is low, and the intake's gates on its own copy
of that stage. ``rst_n`` therefore reaches no gate's enable. Release 1.2
made this change on metal alone for the lanes and the refit, and from
release 2.0 it is in the RTL. From release 2.1 every other gate ahead of
cleared registers also opens while their clear is low (section 12.2).

The ``clk`` tree has at most 2.7 ns insertion delay and 0.6 ns skew over all
sinks, SRAM clock pins included, at the slow corner. Each SRAM clock pin is
balanced with its capture register rather than given part of the skew
allowance: it branches from its capture gate's clock input and arrives
0 to 0.2 ns before its capture registers (section 11.2). The ``clk`` pin is on the north edge next to the centre line,
which bounds the longest branch to about 1.6 mm.

6.2 Resets
----------

``rst_n`` and ``hresetn`` are released synchronously to their own clocks by
the SoC's reset controller, and either can be asserted asynchronously at any
time. ``hresetn`` is the asynchronous reset of the ``hclk`` domain. The fall
of ``rst_n`` passes a two-flop synchronizer without reset, and the compute
reset that it gives clears the ``clk`` domain just after the second rising
``clk`` edge that samples ``rst_n`` low. The rise of ``rst_n`` passes
straight through, so no port holds off a transfer in the first cycle after
either reset rises, and recovery and removal are timed from the ports.
``clk`` must run for at least three cycles while ``rst_n`` is low, at
power-up too, because the compute reset needs two edges to assert. The link
and the intake take the compute reset directly, and every other unit is
released one edge later by a release register in its own region (section
11.6).

The registers that drive the enable, write, address and data pins of the
four dictionary banks and of the basis SRAM have no asynchronous clear. They
are cleared on the first ``clk`` edge after the compute reset asserts. The
pins of the queue SRAM are decoded from registers that the compute reset
clears just after an edge. No SRAM pin therefore moves between ``clk`` edges
when ``rst_n`` falls, and the dictionary survives a reset of ``rst_n``
alone (design review R19).

Each reset state is synchronized into the other domain. ``compute_reset``
lets the slave answer ERROR to transfers that need the compute domain, and
the fabric reset state forces the synchronized enable low in the compute
domain.

6.3 Crossings
-------------

The crossings between ``hclk`` and ``clk`` are listed in the following
table. Every synchronizer is ``omp_sync``, two flip-flops.

==============================  ================  ===============================
Signal                          Direction         Scheme
==============================  ================  ===============================
``enable``                      hclk to clk       Synchronizer
``limit``, ``threshold``        hclk to clk       Held, copied at cell load
                                                  while the synchronized enable
                                                  is high
Handshake request               hclk to clk       Synchronizer, four-phase
Handshake address, data, kind   hclk to clk       Held, captured on the
                                                  synchronized request edge
Handshake acknowledge           clk to hclk       Synchronizer
Handshake read data             clk to hclk       Held, captured on the
                                                  synchronized acknowledge edge
``stopped``                     clk to hclk       Synchronizer
``rst_n`` state                 to hclk           Synchronizer
``hresetn`` state               to clk            Synchronizer
``inst_id``                     strap             Static
==============================  ================  ===============================

The held registers have no reset, so a reset of one side never changes a
value that the other side is about to capture. A receiver acts only on a
request edge that it sees after its own reset ends, so no transfer is
replayed or invented.

7 Floorplan
===========

7.1 Outline
-----------

Utilization is the standard-cell area of the scan-inserted netlist plus the
SRAM area, over the core area. The outline is a rectangle whose east-west
width is 1.5 times its north-south height, at 53% utilization from the
first full synthesis. It was fixed at RTL freeze, and its figures are kept
in ``flow/settings.tcl`` and as goals in ``signoff/omp.toml``.

The plan's estimate and the first full synthesis are compared in the
following table.

====================================  ===================  ===================
Item                                  Plan                 First synthesis
====================================  ===================  ===================
Flops                                 About 5,100          7,989
Cells                                 About 33,000         55,231
Standard cells after scan (um2)       631,000              966,255
Six SRAMs (um2)                       311,446              311,446
Total (um2)                           942,000              1,277,701
Core at 53% (um2)                     1,778,000            2,405,160
====================================  ===================  ===================

The core is 1,899.36 um (3,957 sites of 0.48 um) by 1,266.30 um (335 rows
of 3.78 um), and the die is 1,901.28 by 1,273.86 um. The flops exceed the
plan mainly in the staging slot (512 bits), the tag store (672), the result
buffer (512), the link (411), the residual file (512) and the refit's
working register and coefficients.

7.1.1 Lane count
~~~~~~~~~~~~~~~~

The lane count is 4. The trial synthesis at two lanes gave 50,546 cells and
7,442 flops, 8.5% fewer than four lanes, because the refit, the queue path
and the link dominate the count. Both settings lie more than 50% above the
plan's estimate of about 33,000 cells, so the estimate cannot choose between
them. Two lanes would take 4,599 cycles for a four-target cell against
the goal of 2,600, and would miss the throughput goal of 46,000 cells per
second, for an area saving that the outline barely notices.

The planned size is corrected to about 55,000 cells at four lanes. The
sign-off configuration keeps 66,000 cells as the block's size, and the
sign-off command passes up to 1.5 times that figure (99,000 cells), which is
the command's own bar and not a limit of this specification.

7.2 Placement
-------------

The macros are placed from the data flow.

- The four dictionary banks stand along the south edge, mirrored so that
  their pins face north, lanes 0 to 3 from west to east, each lane's logic
  directly above its bank.
- The queue SRAM is in the south-west corner, with the intake above it next
  to the west pins.
- The basis SRAM is flush against the north and east core edges with its pins
  facing south and the refit logic below it. Its 784 um width with halos does
  not fit in the east half of the north edge otherwise.
- Each lane's registers are fenced in a column 130 um tall directly north of
  its bank. The lane's logic stands above the fence, south of the cell bus.
- The residual file stands in the west half and the argmax in the east half
  of the core, left to the placer. A fence over lanes 1 and 2 congested the
  bus channel at mid-height (run 003), and the broadcast and score paths meet
  timing from where they stand.
- Every SRAM has a halo of at least 20 um.

The 137 bus and credit bits cross the core at mid-height on Metal3 through
standard-cell rows only, never over an SRAM. Link stage 1 is at the west
edge, stage 2 at the centre and stage 3 at the east edge, so each hop is
about a third of the width. West and east pins of a bus bit have the same y
offset, layer and width, and ``credit_out[i]`` is opposite ``credit_in[i]``.
The north pins (AHB, clocks, resets, straps and scan) are in the west half of
the north edge, clear of the basis SRAM, with ``clk`` at their east end next
to the centre line and ``omp_ahb`` below them.

8 Power
=======

The grid has Metal1 rails, horizontal Metal5 straps over the SRAMs that join
their Metal4 supply pins, and vertical TopMetal1 straps over the whole
height, which are the block's supply pins. The rails reach the TopMetal1
straps through via stacks. Metal5 straps across the standard-cell rows were
tried and left out, because the via stacks from the rails could not pass
east-west Metal5 straps (run 006). There is no ring, so the west
and east edges stay free for abutment. TopMetal2 belongs to the SoC. Static IR
drop is 3% of the supply per rail in total, shared as 2.0% inside the block
(fed at its TopMetal1 pins) and 1.0% in the row (its TopMetal2 straps
standing in for the SoC grid).

Idle standard-cell power, with clocks running and the queue empty, must be at
most 15% of the power under the sustained four-target load, because the
solver idles most of each frame in a sealed module. Clock gating closes every
unit that has no cell.

9 Timing budgets
================

9.1 Neighbour ports
-------------------

Each neighbour port has 3.0 ns outside the block. Between two abutted
instances the outside of one is the inside of the other, so each side keeps
its own part within 3.0 ns. Otherwise the composed path could take 4.25 +
4.25 ns against 7.25 ns. The constraints therefore set

    7.5 - 0.25 - 3.0 = 4.25 ns

as input and output delay on the ``cell_*``, ``res_*`` and ``credit_*``
ports. The link registers stand against the pins, so either side needs well
under 1 ns. The flat timing of ``omp_row`` checks the composed path.

9.2 Bus ports
-------------

AHB ports have 11 ns outside, leaving 20 - 0.6 - 11 = 8.4 ns inside. The
slave registers its inputs and drives its outputs from registers.

9.3 SRAM reads
--------------

Section 11.2 derives the SRAM budget at 7.5 ns: 0.29 ns for the banks,
0.15 ns for the queue and 1.43 ns for the basis are left for wire and clock
skew. Every SRAM output therefore goes straight into its capture register,
which is fenced against the output pins, and each macro clock is scheduled
0 to 0.2 ns ahead of its capture registers.

9.4 Pass-through
----------------

West pin to east pin is exactly three cycles for a beat that passes through
and for a result word that the instance does not delay.

10 Verification
===============

The reference model (``model/omp_model.py``) implements section 4 exactly and
writes the vector sets in ``tests/cases``. The self-checking testbench
(``tb/omp_tb.sv``) was written from :doc:`interface` and this document. Its
``workload`` run is the sustained four-target load, which gives the
throughput figures and the activity for power, and its ``idle`` run gives the
idle window for the idle-power figure. The review findings and the run that
covers each are listed in :doc:`design_review`.

11 Speed grade of 133 MHz
=========================

11.1 Grade
----------

Release 2.0 runs ``clk`` at 7.5 ns (133.3 MHz) at the slow corner in the
block and in the row. Every other limit of the 120 MHz design stays: ``hclk``
at 20 ns, shift at 40 ns, the uncertainties, 3.0 ns outside on the neighbour
ports and 11 ns on the bus ports, 2,600 cycles for a four-target cell,
exactly three cycles west to east, the outline, every pin and the pin order
of release 1.0, 2.7 ns insertion and 0.6 ns skew, the IR drop shares, full
scan in eight chains and the spare cells of release 1.2. The block stays a
drop-in replacement for release 1.2 in the row and in the SoC. The bench
counts cells per second at 120 MHz, so the grade's rate is that figure
times 10/9 and must reach 51,111 (46,000 scaled to the grade).

11.2 SRAM budget
----------------

The slow clock-to-output of each macro at 0.19 ns clock slew and 5 fF, with
the 5% late derate, and what remains of a period after 0.25 ns setup
uncertainty and about 0.33 ns setup of a scan flop, are given in the
following table.

================  =============  ========  ===============  ================
Macro             Clock to out   Derated   Left at 7.5 ns   Left at 7.14 ns
================  =============  ========  ===============  ================
512x16 (banks)    6.31 ns        6.63 ns   0.29 ns          -0.07 ns
512x32 (queue)    6.45 ns        6.77 ns   0.15 ns          -0.21 ns
64x64 (basis)     5.23 ns        5.49 ns   1.43 ns          1.07 ns
================  =============  ========  ===============  ================

For example, the banks leave 7.5 - 6.63 - 0.25 - 0.33 = 0.29 ns. At 140 MHz
(7.14 ns) the banks and the queue fail before any wire, so 133 MHz is the
fastest grade at which these macros are read in one cycle.

The remainder must pay for three things. The wire from the output pins to the
capture register costs about 0.02 ns over 40 um, which sets the capture
register against the pins. Every clock branch that the macro and its
capture register do not share is derated 5% on both sides, about 0.1 ns per
nanosecond of unshared branch. A macro clock that arrives after its capture
register's is lost in full. In release 1.2 at 8.333 ns, the bank 0 read lost
about 0.95 ns on a 330 um route to a capture register above the lane fence
and 0.14 ns on a macro clock that arrived late, which left +0.033 ns.

The clock is therefore scheduled for the reads. Each macro clock pin
branches from the net on its capture gate's clock input, which is the
latest point that the macro and its capture registers share, since the
capture registers sit behind the gate that opens only after a read. Delay
buffers in front of the macro pin bring its arrival to between 0 and
0.2 ns before the earliest capture register, and the project's clock
script checks that window for every macro at slow, typical and fast. The
unshared branches are then the delay buffers and the gate with its leaf
buffers, together under 1 ns, or about 0.05 ns of derate. The assured bank
read slack, with the macro at the window's late end, is therefore
0.29 - 0.05 - 0.02 = 0.22 ns, and the queue read slack
0.15 - 0.05 - 0.02 = 0.08 ns. A macro 0.1 ns early adds 0.1 ns to each.

Each capture register, with its gate and the read strobe flop, is fenced in
a region directly in front of its macro's output pins, which the floorplan
script finds from the placed macro. The strip of release 1.2's read
registers above the lane fences is gone, and the spare groups keep out of
the capture regions.

11.3 Queue read
---------------

The queue read stays single-cycle with the clock schedule of section 11.2,
at an assured 0.08 ns and an expected 0.18 ns. The read slack is read at
the first placement with the schedule and at every layout after it. A two-cycle read would cost 16 cycles of each
cell's residual load and a multicycle exception on the macro-to-capture
path. Such a read is safe only with the memory and read enables high in the
first cycle alone, the address held and no queue write in the second cycle,
because enables held high start a second access at the second edge, which
launches the captured word one cycle before capture and leaves the path a
single-cycle path under a two-cycle constraint (design review G1). It is the
fallback if the single-cycle read misses at sign-off.

11.4 Changed paths
------------------

The paths that change for the grade, with their slack at 7.5 ns before the
change and the cycles each change adds to a four-target cell, are listed in
the following table. The slacks before are those of release 1.2's base layout
(flow run 010) timed at 7.5 ns at the slow corner by the router's timer
with the layout's own extraction, which differs by a few tens of
picoseconds from sign-off's.

=============================================  ============  ==========================================  ==============
Path                                           Before        Change                                      Cycles added
=============================================  ============  ==========================================  ==============
Bank read into the capture register            -0.73 ns      Capture region and clock schedule           0
                                                             (section 11.2), a second register stage
                                                             in the lane ahead of the multipliers
Queue read into the capture register           -0.17 ns      Capture region and clock schedule           0
Basis read into the capture register           Met           Capture region and clock schedule           0
Broadcast ``held_i`` to the lane sums          -0.41 ns      One register stage of the broadcast         4
                                                             sample in each lane, in step with the
                                                             bank's second stage
Refit products and sums                        -0.35 ns      One more stage in each multiplier, the      32
                                                             refit's inputs registered where they
                                                             arrive, back-substitution rows overlapped
Residual update and energy                     -0.14 ns      The refit's update registered in the        3
                                                             residual file, broadcast select and
                                                             rounding in separate stages
Release of ``rst_n``, block and flat row       See 11.6      Regional release                            0
=============================================  ============  ==========================================  ==============

A pass keeps 512 cycles of broadcast. The lane's operand stage delays each
score by one cycle, so each of the four pass drains grows by one cycle. The
refit's stages add 5 cycles to the first refit and 8 to each later one, and
with the residual file's update stage the next pass starts 2 cycles later
after each refit. The lanes' 8-bit by 12-bit products, the residual's
16-bit squares and the argmax's magnitudes stay single-cycle, because they
met timing at placement.

11.5 Cycle budget
-----------------

The cycles of a four-target cell before and after the changes of section
11.4 are compared in the following table. The solve cycles are those of
:doc:`interface` section 6.3, counted from the cell's last beat to its final
word at the target limit, and the bench's count runs from the cell's first
queue read to its final word entering the result buffer, over the workload's
four-target cells.

=======================================  ============  ============
Count                                    120 MHz       133 MHz
=======================================  ============  ============
Four dictionary passes with drains       2,088         2,092
Refit stages, four picks                 0             32
Residual update stages                   0             3
Solve cycles at the limit, K = 4         2,520         2,559
Bench ``cell_cycles``                    2,500         2,539
=======================================  ============  ============

The 2,539 cycles leave 61 of the 2,600 allowed. The bench's rate of 47,262
cells per second at 120 MHz gives 52,513 at the grade, against 51,111.

11.6 Reset release
------------------

At 8.333 ns the release of ``rst_n`` met recovery by +0.750 ns in the block
and +0.226 ns in the flat row, so about -0.08 and -0.61 ns at 7.5 ns. Moving
an end point from a clock gate to its registers does not shorten the path
(design review G2), so the release itself is restructured.

Only the registers that must take a transfer in the first cycle after
``rst_n`` rises take the compute reset directly. These are the link's
stages, which carry every beat, result and credit, and the intake, whose
framing takes a header in that cycle and whose staging slot returns the
credit. The intake takes its reset from a second copy of the synchronizer's
last stage, placed among its registers, because its clears reach the queue
SRAM's pins within the cycle in which the compute reset asserts (section
6.2), and a tree across the block left that path 0.086 ns short at slow. Every other unit (sequencer, residual file, argmax, the lanes' read
control, each lane with its banks, the refit with the basis, and the result
buffer) takes a release
register of its own on the ungated ``clk``, which the compute reset clears
asynchronously and which releases its unit one edge after the compute reset
rises. Assertion stays asynchronous through that clear. The release of
``rst_n`` then reaches the link, the intake and ten release registers, and
each unit's release is a register-to-register path inside its own region. No unit but the link and
the intake can see a transfer in the first cycle, since a cell needs nine
beats before it reaches the queue and the result buffer is empty after
reset. The module gates open during reset on ``reset_seen`` (section 6.1).
The release registers stand in the scan
chains, so under ``test_mode`` every unit takes the compute reset directly
and no scan cell drives a clear during capture.

Recovery and removal are timed at every register of the block by sign-off
and at every register of the four blocks in the flat row by the project's
row timing check. The bench's reset tests put an access in the first cycle
after each reset ends.

11.7 Power
----------

Power scales with the clock at the same energy per cycle. The bound at the
typical corner on the sustained workload is release 1.2's 22.80 mW times
10/9, or 25.33 mW, and it must hold the registers that the grade adds. Synthesis
gives 8,593 registers against 7,561 for the same netlist flow on release
1.2's RTL, so the grade adds 1,032 flops, most of them data behind gates that
open only in the cycles in which their units work. Idle stays at most 15% of the load.

12 Release 2.1
==============

Release 2.1 keeps every limit of release 2.0 (section 11.1) and replaces it
in the row and in the SoC. It brings the block's power on the sustained
workload under the grade's bound of 25.33 mW at the typical corner, lets
every unit clear from any power-up state, and routes without global-route
overflow.

12.1 Power plan
---------------

Sign-off measured 28.20 mW on release 2.0 (run S21): SRAMs 7.03, registers
8.48, logic 7.51 and clock nets 5.18 mW. The project's breakdown
(``make power-breakdown``, run B1 of ``runs/power-breakdown-2.0.rst``) reads
the same layout and activity with its own timer and gives 26.23 mW, which
it splits by group and by module. Sign-off reads 1.075 times the
breakdown's figure on that layout, so the bound is about 23.56 mW in the
breakdown's terms. The groups are listed in the following table.

===============================  ==========  ==========
Group (release 2.0, run B1)      Load (mW)   Idle (mW)
===============================  ==========  ==========
Clock buffers and inverters      4.429       1.317
Clock gates                      0.418       0.110
Register clock pins              3.412       0.119
Register data                    4.120       0.324
Logic                            4.665       0.005
SRAMs                            7.011       0.001
Other buffers and inverters      2.169       0.272
Spare cells                      0.001       0.001
Total                            26.225      2.149
===============================  ==========  ==========

The modules are listed in the following table.

==========  =========  =========  =========  =========  =======  =======  =======  =======
Module      Clock      Clock      Register   Register   Logic    SRAM     Other    Total
            buffers    gates      clock      data                         buffers
==========  =========  =========  =========  =========  =======  =======  =======  =======
Lanes       1.937      0.162      1.857      2.085      3.350    0.000    1.380    10.771
Banks       0.467      0.046      0.217      0.290      0.000    6.928    0.082    8.031
Refit       0.433      0.040      0.437      0.590      0.487    0.082    0.191    2.260
Residual    0.297      0.059      0.251      0.295      0.133    0.000    0.064    1.099
Argmax      0.294      0.019      0.284      0.331      0.617    0.000    0.175    1.719
Intake      0.235      0.038      0.012      0.010      0.000    0.001    0.003    0.300
Link        0.219      0.018      0.001      0.323      0.000    0.000    0.273    0.833
Bus slave   0.054      0.007      0.013      0.000      0.000    0.000    0.000    0.074
Sequencer   0.306      0.023      0.192      0.037      0.077    0.000    0.002    0.637
Top         0.187      0.006      0.147      0.160      0.000    0.000    0.000    0.502
==========  =========  =========  =========  =========  =======  =======  =======  =======

The clock buffers are the largest group that the layout sets. The tree had
3,071 buffers for 8,444 sinks, and 2,405 of them were leaves that drove 3.5
sinks on average, because the tree builder aimed at a slew of 84 ps at the
registers. The lanes are the largest module, and several of their
registers held the same value in all four lanes. The SRAMs take 7.0 mW in
reads that every pass needs: the macros draw 19.6 pJ a read at typical and
nothing on a clock edge with the enables low, so no enable outside a read
or write cycle costs power.

The changes are listed in the following table with the saving expected in
the breakdown's terms.

==========================================  ==========  ==============================
Change                                      Expected    Basis
==========================================  ==========  ==============================
Clock leaves of up to 8 sinks at 0.15 ns    1.8 mW      Layout of the 2.0 netlist with
slew, within 100 um                                     the new tree (run 014)
Read count and its tags held once for the   0.74 mW     Register power of the removed
four lanes (``omp_lane_control``)                       registers in run B1, and their
                                                        share of the clock buffers
Held broadcast sample removed               0.24 mW     Register power in run B1
Total                                       2.8 mW      23.4 mW expected
==========================================  ==========  ==============================

The layout of release 2.1 (flow run 018) reads 23.17 mW in the breakdown
and 24.85 mW in sign-off's power check, against 23.4 mW expected
(``runs/014-grade-power.rst``). A third change, which held the score
registers' data pins still between loads, saved 0.32 mW of register data,
but the tree that the builder made for its placement took 0.51 mW more, so
it was not taken.

These ideas were judged and not taken. Sizing cells down after routing
(``repair_timing -recover_power``) changed 1,017 cells of the 2.0 netlist's
routed layout, saved 0.3% at the slow corner with default activity, and cost
0.1 ns of setup slack. One operand copy for two lanes would save about
0.36 mW, but the multiply-accumulate path kept only 0.28 ns in release
2.0's routed layout, and the copy would add about 340 um of wire to it.

Registers that are the same in all four lanes are held once. The read count
and its three tags stand in ``omp_lane_control``, and the broadcast count
starts with ``lane_start``, one cycle after ``start1``, so that the rounding
stage feeds the lanes' operand registers directly and the held register of
release 2.0 is gone. Synthesis of flow run 013 gives 8,466 registers, 128
fewer than release 2.0's 8,594. By the register power of release 2.0's
breakdown, the removed registers drew about 0.75 mW in clock and data pins
under the load, and their share of the clock buffers, split by count, is
about 0.3 mW more. The shared nets that now cross the lane columns take an
estimated 0.1 mW back. These figures are estimates until a power run on a
routed layout with the change (``runs/013-lane-registers.rst``).
12.2 Clears from any power-up state
-----------------------------------

Every unit must reach its reset state from any power-up state of its
registers, also when ``rst_n`` and ``hresetn`` are low from the first cycle.
A release register or a flop of the ``rst_n`` synchronizer can power up at 0.
The clear that it drives is then low from power-up and never falls. A
register behind a clock gate that stays closed then sees neither a falling
clear nor a clock edge, and both the RTL and cell models built from the
kit's Liberty files act on an asynchronous clear only at one of those
events. Release 2.0 failed in this
way in the row's gate-level runs from a random start (run S22, where the
``CELLS`` counter of instance 2 kept its start value) and in the RTL row
testbench from random starts. An AND of the release register with the
compute reset does not help, because it is low from power-up as well.

Every clock gate ahead of registers with a clear, asynchronous or
synchronous, therefore passes the clock while that clear is low. Each unit's
gates take the term in the following table. Within a unit, ``rst_n`` is the
unit's own clear, which is its region's release register in functional mode
and ``core_rst_n`` under ``test_mode``.

==============  ===================================================  =========================
Unit            Gates with the term                                  Term in the enable
==============  ===================================================  =========================
Sequencer       Control, configuration, picks, cells, handshake,     ``~rst_n``
                bank and stopped
Residual file   Update control, energy control and broadcast         ``~rst_n``
Residual file   Module                                               ``~reset_seen``
Argmax          Control                                              ``~rst_n``
Lane            Control, write and pipeline                          ``~rst_n``
Lane            Module                                               ``~reset_seen``
Lane read       Control and pipeline                                 ``~rst_n``
control
Refit           Command, control, fetch, access, basis port, and     ``~rst_n``
                the control of the product, wide multiplier, use,
                complex multiplier and update stages
Refit           Module                                               ``~reset_seen``
Result buffer   Control                                              ``~rst_n``
Intake          Module, control, pointer and drop counter            ``~reset_seen_intake``
Bus slave       Settle, control, enable and defaults                 ``~hresetn``
Link            None                                                 None
SRAM wrappers   None                                                 None
==============  ===================================================  =========================

An open gate gives the registers behind it a clock edge in every cycle in
which their clear is low. In silicon the asynchronous clears act on their
level and the synchronous clears of the bank and basis pins act at that
edge. An edge-triggered model evaluates the register at the edge, finds the
clear low and loads the reset value. Every clear has such an edge, because
``clk`` runs for at least three cycles while ``rst_n`` is low (section 6.2)
and ``hresetn`` is low for at least four ``hclk`` cycles.

The link and the SRAM wrappers take no term. Each cleared valid and credit
register of the link, and the read strobe register of each SRAM wrapper, is
part of its own gate's enable, so a register away from its reset value opens
its gate and clears at the next edge. In an edge-triggered model whose
clear never falls, the last and tag registers of link stage 3 keep their
power-up value until the first beat passes, and they are don't-care while
``cell_out_valid`` is low. The clears of the link and the
intake follow the ``rst_n`` port, whose release would reach a gate enable
early in the clock tree, as it reached the module gates in release 1.1
(design review R22). The intake's gates therefore take its register copy of
``reset_seen``, which stays low for the first two edges after ``rst_n``
rises. On those edges a gate of the intake that its own enable would close
loads every register with its own value, except ``frame_beats`` and
``frame_claim``, which are read only inside a frame. The drop counter adds
``drop_event`` rather than one for this reason. Every other term is exactly
the clear of the registers behind the gate, so no unit behaves differently
once its reset ends.

The assertion of the compute reset stays asynchronous through the clears,
each region is still released by its own retimed release register (section
11.6), and under ``test_mode`` every unit still takes ``core_rst_n`` from the
port. The test enables stay on ``scan_en``. In functional mode ``rst_n``
reaches no gate enable, since the region terms come from the release
registers and the module and intake terms from ``reset_seen`` and its copy.
The row testbench is run from power-up and random starts by ``make
reset-tests``.
