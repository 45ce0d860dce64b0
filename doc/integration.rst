.. ==========================================================================
.. integration.rst   Datasheet of omp for chip integration
.. ==========================================================================

=====================================
Meshwork-OMP integration datasheet
=====================================

1 Block
=======

``omp`` is a hard macro of 1,901.28 by 1,273.86 um in IHP SG13G2 that finds
up to four angle targets in each range-Doppler cell. The SoC takes it as the
row ``omp_row``, in which four copies are abutted west to east in one
orientation. The cell and result buses pass through each instance west to
east and the credit chain east to west, by pins that touch across each join.
The ports and transfers are specified in :doc:`interface`, and the
structure, clocking and floorplan in :doc:`spec`.

This datasheet describes the layout of flow run 024, which this commit
builds: the design of release 2.2 with an antenna diode beside every input
of the block, beside each gate that such an input drives and beside every
SRAM input. It has not been released; release 2.2 was handed off with the
layout of flow run 023 (:doc:`release_notes`). The design runs ``clk`` at
133.3 MHz (7.5 ns), the speed grade of :doc:`spec` section 11 that release
2.0 introduced, where releases 1.0 to 1.2 ran it at 120 MHz. The block
keeps the power under the grade's bound, every unit clears from any
power-up state (:doc:`spec` section 12), and a ``STATUS`` read shows no
queue count while ``compute_reset`` is set (:doc:`interface` section 5.3).
The outline, every pin and the pin order are those of release 1.0, so the
block is a drop-in replacement for release 2.2 in the row and in the SoC,
and the SoC's clock and reset timing must meet the same budgets of sections
4 to 6. The hand-off views come from flow run 024, which holds the spare
cells of section 11. Each figure below names the run that made it. The
sign-off figures come from one call of ``make signoff`` on a fresh clone
of commit b8a2590, which ran S47 on the block and S48 on the row, and the
figures of the project's checks from ``make check-block`` and ``make
check-row`` in the same call (together S49).

2 Views
=======

``make views`` builds the hand-off views and copies them under the
integrator's names into ``build/omp/release/``, with their SHA-256 sums
in ``SHA256SUMS``. The views are listed in the following table. The
abstract, the three models, the pin order and the spare map of run 024 are
also committed in ``views/`` by ``make handoff``, and the block's sign-off
compares them with each build. The Liberty models are written at the
grade's 7.5 ns ``clk``, so a timer that reads them times the block at
133.3 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 28 22 30

   * - File
     - Made by
     - Corner
     - Rests on
   * - ``omp.gds``
     - ``flow/merge_gds.py``, from the final DEF with the kit's cell and
       SRAM layouts
     - None
     - Routed layout of flow run 024
   * - ``omp.lef``
     - ``flow/abstract.tcl``, a plain abstract without bloated obstructions
     - None
     - Routed layout of flow run 024
   * - ``omp.v``
     - ``flow/finish.tcl``, with the scan chains stitched
     - None
     - Routed layout of flow run 024
   * - ``omp_slow.lib``
     - ``flow/views.tcl``
     - 1.08 V, 125 C
     - Routed layout of flow run 024 and its SPEF, the kit's slow cell and
       SRAM models
   * - ``omp_typ.lib``
     - ``flow/views.tcl``
     - 1.20 V, 25 C
     - As above, typical models
   * - ``omp_fast.lib``
     - ``flow/views.tcl``
     - 1.32 V, cells at -40 C, SRAMs at -55 C
     - As above, fast models
   * - ``omp_slow.spef``, ``omp_typ.spef``, ``omp_fast.spef``
     - ``flow/views.tcl``
     - Nominal RC
     - One extraction with the kit's single rule set
   * - ``omp_func.sdc``
     - ``flow/finish.tcl``, from ``constraints/omp_func.sdc``
     - Names the slow library
     - Functional constraints as read on the routed layout, clocks
       propagated
   * - ``omp_shift.sdc``
     - ``flow/shift_report.tcl``, from ``constraints/omp_shift.sdc``
     - Names the slow library
     - Scan shift constraints as read on the routed layout
   * - ``omp.pins``
     - ``scripts/pin_order.py``
     - None
     - ``omp.lef``
   * - ``omp_spares.csv``
     - ``scripts/spare_map.py``
     - None
     - Final DEF of flow run 024

Each Liberty model is written in a separate session with only its
corner's libraries loaded. Its constraints are the functional ones without
the port driving cell, which would otherwise count into every input arc. The
model writer leaves out path exceptions that name an end point (``-to``),
among them the bounds between ``clk`` and ``hclk``. Where such a bound
applies, the models may be tighter than the block. The model writer times
the inputs of each gate one by one, as path timing does. Against flat routed
timing of the row's four abutted instances the models were within 34 ps at
slow, 21 ps at typical and 11 ps at fast, each time worst at
``u_omp0/credit_in[0]`` (input, hold), where the model is pessimistic
(``make check-row`` on the views of flow run 024, S49).
Each of the 206 input pins of the abstract carries the diffusion area of
the block's diodes on its net (``ANTENNADIFFAREA``), so a tool that reads
the abstract can count them against the SoC's wire. The row gives each of
its own inputs a diode beside the pin and beside each gate that the pin
drives (``flow/row/place.tcl``), and no gate of its merged GDS is over 200
in the strict copy of the kit's antenna deck (S49).

The kit has one extraction rule set, nominal only. The three SPEF files are
extracted with it, each in its corner's session, and differ only in the last
digits of a few values (5 of 67,408 nets in each against the slow file, flow
run 024). The sign-off command derives its slow and fast RC from it as 1.12
and 0.88 times the capacitance. The kit provides each SRAM model at all
three corners, and no figure here rests on a typical-only SRAM model. Its
fast SRAM models are characterized at -55 C against -40 C for the cells.
Figures of the row that rest on the block's abstract are marked as
estimates.

When the kit's DRC deck is run on the merged GDS it reports 1,792
``metal1_pin_Offgrid`` markers, all inside the kit's SRAM layouts (1,024 in
the 64x64, 512 in the 512x32 and 256 in the 512x16 macro). Sign-off takes
the SRAMs as black boxes (run S03).

3 Placement in the row
======================

The instances are placed at a pitch equal to the block width, 1,901.28 um,
with the same orientation (R0, DEF ``N``) and no flip, so that each east pin
lands on its neighbour's west pin. The placement of ``build/row/final.def``
(``flow/row/floorplan.tcl``) is given in the following table, with the
origin of each instance from the row's south-west corner.

============  =====================  ===========  ===================
Instance      Origin x, y (um)       Orientation  ``inst_id``
============  =====================  ===========  ===================
``u_omp0``    24.96, 0.00            R0           0 (``2'b00``)
``u_omp1``    1,926.24, 0.00         R0           1 (``2'b01``)
``u_omp2``    3,827.52, 0.00         R0           2 (``2'b10``)
``u_omp3``    5,728.80, 0.00         R0           3 (``2'b11``)
============  =====================  ===========  ===================

The row is 7,655.04 by 1,315.44 um. It adds a strip of 24.96 um (52 sites)
at the west and east ends and a channel of 11 rows (41.58 um) along the
north edge. The straps are tied in ``rtl/omp_row.sv``, and the row's
placement gives each strap bit a separate tie cell beside its block. A new
integration must tie ``inst_id`` of instance k to k, because the cell tag of
the bus selects the instance by this number.

Each west pin and its east counterpart have the same y offset, layer
(Metal3) and width, with ``credit_out[i]`` opposite ``credit_in[i]``. The
west and east edges carry no supply ring. ``scripts/abutment.py`` checks
the abstract, the GDS with its pin labels, and the ports of the three
models. It passed on the views of flow run 024 (137 of 137 pairs, S49),
and ``scripts/pin_compare.py`` found the outline and all 387 pins of the
abstract equal to those of release 1.0, so this layout takes the place of
releases 1.0 to 2.2 in the row unchanged.
The wells of two abutted blocks stand 1.36 um apart at a join, and both are
``VDD``. ``make check-row`` runs the kit's DRC deck across each join and
each end of the row.

The SoC connects only the west ports of ``u_omp0``, the east ports of
``u_omp3``, one AHB port for each instance, the scan ports and the shared
clocks, resets and test pins, all on the north edge of the row. The row
places the shared pins at its centre line and each instance's AHB and scan
pins straight above the block's pins.

4 Clocks
========

``clk`` (133.3 MHz) and ``hclk`` (50 MHz) are asynchronous to each other. The
SoC's clock tree ends at the block's ``clk`` and ``hclk`` pins, and the
block's tree adds the insertion delay given in the following table. The
figures are the arrival of the rising edge at every register clock pin and,
for ``clk``, at the six SRAM ``A_CLK`` pins, with propagated clocks and the
extracted SPEF. The slow corner uses the final SDC with its
``sg13g2_buf_4`` port driver, and typical and fast use an ideal edge at the
pin. The cells and nets of the trees carry the late derate of 1.05, and
without it the figures are the given ones divided by 1.05 (2.210 ns for the
latest ``clk`` sink at slow). All figures come from the ``clock_tree*``
entries of ``make check-block`` on the layout of flow run 024 (S49). Each
SRAM clock pin arrives 0.089 to 0.149 ns ahead of its capture registers at
slow, 0.062 to 0.100 ns at typical and 0.039 to 0.067 ns at fast.

=======  ========================  ==========  ========================  ==========
Corner   ``clk`` insertion (ns),   ``clk``     ``hclk`` insertion (ns),  ``hclk``
         earliest to latest        skew (ns)   earliest to latest        skew (ns)
=======  ========================  ==========  ========================  ==========
slow     1.752 to 2.320            0.567       0.904 to 0.940            0.036
typ      1.066 to 1.423            0.357       0.463 to 0.492            0.029
fast     0.728 to 0.940            0.212       0.324 to 0.340            0.016
=======  ========================  ==========  ========================  ==========

``clk`` reaches 8,322 sinks, most of them behind two clock gates in
series (:doc:`spec`, section 6.1). The earliest is the clock pin of bank 3's
SRAM at every corner, and the latest a bank address register of lane 2. ``hclk`` reaches 151 sinks, the
150 flops of the bus slave and the scan lockup latch, and no SRAM. The
specification caps the ``clk`` tree at 2.7 ns insertion and 0.6 ns skew at
the slow corner. It gives no cap for ``hclk``, whose figures are measured
only. The Liberty models hold this insertion in their port arcs, so a
timer that reads them needs no further latency for the block. A clock tree
builder that balances the block against other sinks must take these
figures as the latency behind each clock pin.

In scan shift the tester drives ``clk`` and ``hclk`` at 25 MHz from one
source. ``scan_en`` and ``test_mode`` must be low in functional operation.
The block's shift constraints time the two clocks against each other with
their pin edges aligned and 0.05 ns of hold uncertainty. The closest such
path, from the bus slave's ``hs_dict`` (``hclk``) to the sequencer's
``hs_ack`` (``clk``), keeps +0.186 ns of hold at fast in the block alone,
and a ``clk`` edge that reaches the block later than its ``hclk`` edge takes
from that margin one for one. In the row, whose two clock trees reach the
blocks separately, the same path keeps +0.179 ns in flat timing at fast
(both timed on the layout of flow run 024, run A2 of
``runs/024-input-diodes.rst`` section 4), so a SoC's trees must not let
``clk`` lag ``hclk`` at a block's pins in shift by more than the row's trees
do.

5 Port timing
=============

Port delays count from the arrival of the clock at the block's registers.
The released SDC names a reference register near the mean arrival
(``-reference_pin``), not the clock pin. Each abutted side of a neighbour
port keeps 3.0 ns of the 7.5 ns period inside the block. The path between
two abutted instances then composes to at most 6.0 ns against 7.25 ns. The
budgets of the functional constraints are given in the following table.

=======================================  =======  ================  ================
Ports                                    Clock    Outside (ns)      Inside (ns)
=======================================  =======  ================  ================
``cell_*``, ``res_*``, ``credit_*``      clk      4.25              3.0
``ahb_*``                                hclk     11.0              8.4
``rst_n``, ``scan_in``, ``scan_en``,     clk      3.0               rest of period
``test_mode``, ``scan_out``
``hresetn``                              hclk     3.0               rest of period
``inst_id``                              clk and  3.0               rest of period
                                         hclk
=======================================  =======  ================  ================

At the westmost and eastmost instance the SoC's logic gets the 4.25 ns
outside the block. The link registers stand against the pins, and the
block uses well under its 3.0 ns. Inputs are driven by an ``sg13g2_buf_4``,
outputs carry 10 fF and AHB outputs 20 fF, and cells and nets are derated
by 5%. In scan shift each port has 10 ns outside of the 40 ns
period, on ``clk`` or ``hclk`` by its domain.

6 Resets
========

Either reset can be asserted asynchronously, and each is released
synchronously to its own clock by the SoC's reset controller. What each
reset does on its own is given in the following table (:doc:`interface`,
section 7, and :doc:`spec`, section 6.2).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Takes effect
     - Clears
     - Keeps
   * - ``rst_n``
     - Just after the second rising ``clk`` edge that samples it low,
       through a two-flop synchronizer. The release passes straight through
       to the link and the intake, and reaches every other unit one edge
       later through its release register.
     - Link stages, intake, queue, solver, result buffer, ``DROPS``,
       ``CELLS`` and the queue count. A frame cut by it is lost whole.
     - Dictionary, ``CTRL``, ``LIMIT``, ``THRESHOLD``
   * - ``hresetn``
     - At once, asynchronously
     - The bus slave and ``CTRL``, so the solver is disabled after its
       current cell
     - ``LIMIT`` and ``THRESHOLD`` while it is low, dictionary, compute
       domain and queue

Every unit reaches its reset state from any power-up state of its
registers, also when ``rst_n`` and ``hresetn`` are low from the first cycle
(:doc:`spec` section 12.2). Each clock gate ahead of cleared registers
passes the clock while their clear is low, so every clear meets a clock
edge while the clocks run in reset, as required below. The gate-level runs
of the block and the row pass from the start states ``seed1`` to ``seed3``
and ``ones`` (S47 and S48). The requirements on the SoC are those of
release 2.0.

The SoC must provide the following.

- The release of each reset synchronous to its own clock, within the 3.0 ns
  outside budget of section 5, because recovery and removal are timed from
  the ports.
- ``clk`` running while ``rst_n`` is low, for at least three cycles, at
  power-up too, because the compute reset needs two edges to assert.
- A least pulse of four ``hclk`` cycles on either reset, with ``clk``
  running.
- The dispatcher's credits reset with ``rst_n``, since after ``rst_n`` it
  holds one credit for each instance.

Every port accepts a transfer in the first cycle after its reset rises.
While the compute domain is in reset, AHB transfers that need it get ERROR,
and ``STATUS`` shows ``compute_reset``. After ``hresetn`` rises, ``LIMIT``
and ``THRESHOLD`` read as their reset values (3 and 0) from the first
``hclk`` cycle and take them on the second ``hclk`` edge, unless a write
lands on that edge. The dictionary survives a reset of ``rst_n`` alone,
because no SRAM pin moves between ``clk`` edges when it falls. The
assertion of the compute reset at the SRAM pins keeps 0.940 ns of setup and
2.100 ns of hold slack at slow, and 4.567 ns and 0.861 ns at fast
(``reset_timing`` of ``make check-block`` on the layout of flow run 024,
S49).

In the row, ``rst_n`` and ``hresetn`` each reach the four blocks through a
balanced tree of ``sg13g2_buf_16`` from a port buffer of the same size.
Each of these ports loads the SoC's reset driver with 0.019 pF, the port
buffer, its input diode and the wire (flat row timing at slow on the layout
of flow run 024, run A2 of ``runs/024-input-diodes.rst`` section 4; the
distribution is recorded in ``runs/row-reset.rst``).

7 Supply
========

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and the
SRAM array supply is joined to ``VDD`` inside it. The supply pins are
vertical TopMetal1 columns over the whole height, as given in the following
table (``flow/settings.tcl`` and ``omp.lef``).

=======  =======  ==================  ===========  ==========
Net      Columns  West edge of the    Pitch (um)   Width (um)
                  first column (um)
=======  =======  ==================  ===========  ==========
``VSS``  25       18.76               75.6         2.2
``VDD``  25       56.56               75.6         2.2
=======  =======  ==================  ===========  ==========

The columns of the two nets alternate every 37.8 um. Static IR drop is 3%
of the supply per rail in all. The block takes 2.0% from its TopMetal1 pins
down, and the SoC grid above them 1.0%. The row stands in for the SoC grid
with the TopMetal2 straps of ``flow/row/pdn.tcl``, given in the following
table, and its 1.0% share assumes a grid no weaker than these straps.

=========  ===========  ==========  ============  ===============================
Layer      Direction    Width (um)  Pitch (um)    Centres from the row's south
                                                  edge
=========  ===========  ==========  ============  ===============================
TopMetal2  horizontal   10.0        80.0 per net  ``VSS`` at 20 + 80k um,
                                                  ``VDD`` at 60 + 80k um
=========  ===========  ==========  ============  ===============================

The SoC grid must cross every column and join it with TopVia2, as the row's
straps do over each block. The measured drops are given in the following
table.

==================  ======  ===================  ================================
Level               Share   Measured             Run
==================  ======  ===================  ================================
Block, ``VDD``      2.0%    0.078% (0.93 mV)     Sign-off run S47 on the layout
                                                 of flow run 024
Block, ``VSS``      2.0%    0.120% (1.45 mV)     As above
Row                 1.0%    0.041%, estimate     Sign-off run S48 on the views of
                                                 flow run 024
==================  ======  ===================  ================================

The block's drop is static, at the typical corner and the sign-off power of
section 8, with ideal supplies at the 76 TopMetal1 pin shapes of each net.
The row's figure rests on the block's abstract and models and is an
estimate.

8 Power
=======

Power is taken over the steady window of the testbench's sustained
four-target workload (``+test=workload``, about 230 to 1,055 us in the
project's checks and 207 to 950 us in sign-off's own run) and over
the window of its idle run (``+test=idle``, 1.6 to 21.6 us, clocks running
and queue empty), on the final netlist with the extracted SPEF. The figures
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 12 18

   * - Figure
     - Corner
     - Includes
     - Value
     - Run
   * - Four-target load, sign-off
     - typical
     - Standard cells and the six SRAMs, no glitch power
     - 24.87 mW at 133.3 MHz, under the grade's bound of 25.33 mW
     - Sign-off run S47 on the layout of flow run 024
   * - Of which standard cells
     - typical
     - Standard cells
     - 17.83 mW
     - As above
   * - Of which SRAMs
     - typical
     - Six SRAMs
     - 7.04 mW
     - As above
   * - Four-target load, standard cells
     - slow
     - Standard cells
     - 11.53 mW
     - ``make check-block`` on the layout of flow run 024 (S49)
   * - Idle, standard cells
     - slow
     - Standard cells
     - 1.50 mW
     - As above
   * - Idle over load
     - slow
     - Standard cells
     - 13.02% (limit 15%)
     - As above
   * - Four-target load, breakdown
     - typical
     - Standard cells and the six SRAMs
     - 23.21 mW
     - ``make power-breakdown`` on the layout of flow run 024, in the clone
       of S47 to S49
   * - Idle, breakdown
     - typical
     - Standard cells and the six SRAMs
     - 2.03 mW
     - As above

The idle check times the block at the slow corner, not at typical, and
leaves the SRAMs out, because the specification's idle limit counts standard
cells only. The breakdown reads the same layout with the project's own
timer at typical, and sign-off reads 1.07 times its load figure. Of the
breakdown's 23.21 mW, 8.4 mW are in the lanes, 7.8 mW in the banks with
their SRAMs and 2.8 mW in the clock buffers and inverters. The power of
release 1.1 was cut from that of 1.0 by the changes recorded in
``runs/power-recovery.rst``, and that of release 2.1 from 2.0's by those of
``runs/014-grade-power.rst``. The clock tree settings that keep the layout
under the bound are recorded in ``runs/019-status-relayout.rst``, and the
input diodes in ``runs/024-input-diodes.rst``.

9 Scan
======

The block has eight scan chains between ``scan_in[i]`` and ``scan_out[i]``.
``scan_en`` high selects shift and opens the clock gates. ``test_mode`` must
be high throughout scan test, so that every unit takes its clear from
``rst_n`` rather than from a release register in a chain. Shift runs at
25 MHz with ``clk`` and ``hclk`` from one source
(``constraints/omp_shift.sdc``). The chains and their lengths are given in
the following table (``scan_shift`` of ``make check-block`` on the layout of
flow run 024, S49). No spare flop is in a chain.

=======  =======  ==========================================================
Chain    Flops    Content
=======  =======  ==========================================================
0        1,059    The 150 ``hclk`` flops of the bus slave, the lockup latch,
                  then 909 ``clk`` flops
1        1,059    ``clk`` flops
2 to 7   1,058    ``clk`` flops
=======  =======  ==========================================================

The lockup latch ``scan_lockup`` (``sg13g2_dllrq_1``) is open while ``hclk``
is low. It stands where chain 0 passes from the ``hclk`` flops to the
``clk`` flops. It holds the bit of the last ``hclk`` flop while ``hclk`` is
high, so a ``clk`` edge that comes later than the ``hclk`` edge still takes
the old bit, and it adds no shift cycle. It is the one latch that the
block's sign-off configuration allows by name. Each chain ends on a flop
with a reset, which makes ``scan_out`` known after reset. In the row,
instance k owns bits 8k to 8k+7 of the 32-bit ``scan_in`` and ``scan_out``,
and the four instances share ``scan_en`` and ``test_mode``.

10 Layers and keep-outs
=======================

The block owns Metal1 to TopMetal1 over its whole outline, and TopMetal2 is
left free for the SoC. The abstract's obstructions cover Metal1 to
TopMetal1 but follow the block's shapes. A gap in them is not free
routing space, so the SoC must block the outline on these layers, as the
row does 1 um inside the edges. The layers are given in the following
table.

============  ==================================  ==================================
Layer         Block                               SoC over the block
============  ==================================  ==================================
Metal1        Rails, cells, SRAMs                 Nothing
Metal2        North pins, signal routing          Nothing
Metal3        West and east pins, signal routing  Nothing
Metal4        Signal routing, SRAM supply pins    Nothing
Metal5        Signal routing, SRAM supply straps  Nothing
TopMetal1     Supply columns (the supply pins)    Nothing
TopMetal2     Nothing                             Supply grid and routing
============  ==================================  ==================================

The pins are given in the following table, as ``omp.pins`` lists them with
their centres. No pin is on the south edge.

==========  ======  =======  ================  ==========  ============  ===========
Edge        Pins    Layer    Offset (um)       Pitch (um)  Size x by y   Content
                                                           (um)
==========  ======  =======  ================  ==========  ============  ===========
West        137     Metal3   y 523.11 to       1.68        0.8 x 0.2     Cell and
                             751.59                                      result in,
                                                                         credit out
East        137     Metal3   y 523.11 to       1.68        0.8 x 0.2     Cell and
                             751.59                                      result out,
                                                                         credit in
North       111     Metal2   x 513.36 to       3.84        0.2 x 0.8     Scan, test,
                             935.76                                      straps, AHB,
                                                                         resets,
                                                                         clocks
==========  ======  =======  ================  ==========  ============  ===========

On the north edge the pins run from west to east as ``scan_out``,
``scan_in``, ``test_mode``, ``scan_en``, ``inst_id``, the AHB inputs and
outputs, ``hresetn``, ``hclk``, ``rst_n`` and ``clk``, with ``clk`` nearest
the centre line.

The row keeps its standard-cell rows six sites (2.88 um) from the west
and east edges of the blocks and one row (3.78 um) from their north and
south edges, and other cells of the SoC need the same clearance. The
block's wells reach 0.69 um from its west edge and 0.67 um from its east
edge, and a gap of two sites did not keep a neighbour's wells on another
net 1.8 um away (NW.b1). The clearance of one row keeps a neighbour's
rails off the block's Metal1 obstruction, which reaches the block's edges.

11 Spare cells and metal-only changes
=====================================

The layout holds 147 groups of spare cells, 3,315 cells and 36,261 um2
(3.2% of the standard-cell area), so that a fix after the base layers are
made needs new metal only. Every group holds the cells of the following
table, and 76 groups also hold a scan flop (``sg13g2_sdfrbpq_1``) and a
clock gate (``sg13g2_slgcp_1``).

==================================  ========  ===============================
Cells                               In group  Use
==================================  ========  ===============================
``inv_1``, ``inv_4``                1 each    Inversion, drive
``buf_2``, ``buf_8``                1 each    Long nets, added load
``nand2_1``, ``nor2_1``             2 each    Any gate, wide OR and AND
``and2_1``, ``or2_1``               1 each    Gating terms
``a21oi_1``, ``o21ai_1``            1 each    Select and enable terms
``mux2_1``, ``xor2_1``              1 each    Selection, parity
``tiehi``                           1         A constant one
``antennanp``                       2         Antenna on a new long net
``tielo``                           1 per 8   Ties the group's inputs
                                    inputs
==================================  ========  ===============================

Every spare input is tied low by its group's tie cells, outputs are open, no
spare is in a scan chain, and the clock pins of the spare flops and gates
are tied, so none is a sink of the clock tree. Groups stand at the centre
of the cells of each 130 um tile, with a second group where the control
registers are dense, and keep clear of the bus channel (y 523.0 to 751.7
um), the 70 um band beside each SRAM's pins and the SRAMs' capture regions.
A group joins the fence at its site, and its row stays inside that fence.
They are legalized in their own stage and held there. Every standard cell
outside these bands lies within 92.3 um of a group, cells in a kept band
within 161.6 um, and every cell within 160.8 um of a spare flop and clock
gate (``spare_map`` of ``make check-block`` on flow run 024, S49).

The spare map ``views/omp_spares.csv`` lists every spare of the hand-off
layout with its group, place, region and state (free, or used by a fix), and
is written by ``scripts/spare_map.py``. The layout of run 024 uses none.
Release 1.2 used 24 spares on its own base layout, and its change has been
in the RTL since release 2.0.

A later metal-only fix follows the procedure of release 1.2.

1. The RTL change is a patch under ``eco/`` against ``rtl/``, which stays
   frozen. ``make eco-rtl`` applies the patches in name order to a copy in
   ``build/omp_eco/rtl/``, and ``make eco-synth`` synthesizes the copy.
2. The layout change is a script stage on the base's routed database
   (``build/omp/final.odb``), as ``flow/metal_eco.tcl``. It takes free
   spares from the groups nearest to the cells that it changes, unties
   their inputs, connects them, removes the wires of every net whose pins
   changed and routes those nets again. It adds, moves, resizes and removes
   no cell, and a spare diode of the nearest group takes an antenna on a
   new net. Each release adds its change to the same stage.
3. A sign-off configuration of the change (``signoff/omp_eco.toml`` of
   release 1.2, retired in 2.0 and written again for the next change)
   judges it with the block's limits. Its
   ``[frozen]`` table starts from the base's final DEF and keeps ports,
   base layers, placement, clock tree, pins, pin order, outline and the top
   metal, and its goals hold the cells added, removed, moved and resized at
   zero. equiv compares the changed layout with the patched RTL
   synthesized.
4. ``make check-block-eco`` runs the block checks on the change, with the
   spare map and the comparison of its masks with the base's.

Such a change alters the masks of Metal2 to Metal5 and Via1 to Via4 at
most. Release 1.2 altered all eight, and left Metal1, TopMetal1, TopVia1
and every base layer as they were.

12 Simulation
=============

Most registers sit behind clock gates. A testbench that drives inputs with
non-blocking assignments on the rising edge of ``clk`` or ``hclk`` races the
gated clocks in a two-state simulator, and the design then appears to take
inputs a cycle late. Inputs must be driven a little after the edge. The
kit's clock gate model uses a latch primitive that some simulators cannot
read, so a behavioural latch model of ``sg13g2_slgcp_1`` is needed there.
The SRAMs of ``omp.v`` are the kit's macros, whose functional models come
with the kit.

Every unit but the link and the intake is cleared through its release
register (section 6). A two-state simulation can start a release register
at 0, which holds that unit's clear low from power-up, so the clear never
falls. Because each clock gate ahead of cleared registers passes the clock
while their clear is low, flip-flop models that act on a clear only at its
falling edge or at a clock edge still clear every unit on the first
``clk`` and ``hclk`` edges of reset. The last and tag registers of link
stage 3 keep their start value until the first beat passes, and they are
don't-care while ``cell_out_valid`` is low. Release 2.0 had to be started
from zeros, or from an unknown state in a four-state simulator, for its
clears to act in such models. The silicon's clears are level-sensitive.

13 Known limits
===============

The following behaviours are part of the design and must be respected by
the SoC.

- A malformed cell can count as two dropped frames and return two credits
  (:doc:`interface`, section 3.4). The dispatcher must send only
  well-formed cells.
- For seven ``hclk`` cycles after a ``CTRL`` write, guarded accesses get
  ERROR even when the solver is stopped.
- At power-up the bank port registers hold unknown values until the
  compute reset clears them on the third ``clk`` edge, so each bank can
  take up to three stray writes. The dictionary must be loaded after
  power-up, as it is unknown anyway.

14 Open items
=============

The items of integration and their state are listed in the following
table. The row's open items stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State and reason
   * - Power bound of the grade
     - Met. The sustained workload draws 24.87 mW at typical (S47) against
       25.33 mW, release 1.2's 22.80 mW at the grade's clock. The margin is
       0.46 mW. The clock tree builder's sizing moved the total by 0.44 mW
       between two placements of the same netlist
       (``runs/019-status-relayout.rst``), so any later change of the
       netlist must be measured again.
   * - Starting utilization
     - Open. The RTL fills the outline of release 1.0 to 54.53% at the
       floorplan against 53% (CI's floorplan check). The outline is
       unchanged, so integration is not affected.
   * - Row gate-level runs from random starts (sign-off)
     - Closed. Every unit clears from any power-up state (section 6), and
       the row's gate-level runs on the synthesized and the final netlist
       pass from ``seed1`` to ``seed3`` and ``ones`` (S48).
   * - Hang after a pick of atom 127
     - Closed. Releases 1.0 to 2.0 hung a cell when a pass ended on an atom
       127 picked earlier (``doc/design_review.rst``, X1). The row bench's
       ``last127`` run, which fails on the RTL of those releases, passes
       (S48).
   * - Row port slack (sign-off)
     - Open as a fault of the command. The row has no registers, so its
       port budgets count from the bare clock edge while the blocks' models
       carry their own clock insertion (setup -1.156 ns, hold -2.128 ns,
       run S48). The flat row check passes in both modes at all corners
       (+0.258 ns setup at slow, +0.105 ns hold at fast, S49).
   * - Row parasitics (sign-off)
     - Open as a fault of the command. The 411 bus nets between abutted
       blocks join by touching pins and carry no wire to extract (411 of
       1,827 loaded nets, run S48). Routing finds no open, and LVS passes on
       them.
   * - Row mutants (sign-off)
     - Met. The row bench catches 27 of 30 mutants over all modules
       (bar 26) and 19 of 20 in control logic (bar 14, run S48). The
       block's bench catches 28 of 30 and 20 of 20 (S47), and directed
       tests catch the other two.
   * - Proof of the row's survivors (``make check-row``)
     - Open. Of the four survivors of S48, mutant 23 is proved equivalent
       and 3, 13 and 104 stay undecided, so ``make check-row`` passes 5 of
       its 6 checks (S49). Their equivalence rests on reading of the RTL
       (``runs/row-bench-mutants.rst``, section 9).
   * - ``scan_en`` at a change of mode
     - Not timed. In the row it reaches the four blocks over one net from
       an ``sg13g2_buf_4`` and is held by case analysis in both modes.
