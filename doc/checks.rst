.. ==========================================================================
.. checks.rst   The project's own layout, timing and netlist checks
.. ==========================================================================

==================
Project checks
==================

1 Purpose
=========

The sign-off command judges timing, layout, power grid and the testbench.
The scripts in ``scripts/`` measure the targets of :doc:`spec` that it does
not measure: the floorplan and pin plan, the compute clock tree with its
SRAM clock pins, the assertion of the compute reset at the SRAM pins, the
abutment of east and west pins, the DRC of the joins between abutted
blocks, the antenna ratios of the merged GDS with the metal inside the
SRAMs and the abutted blocks, the block models against routed timing of the row, flat timing
across the row, scan shift, the reset state of the control outputs, idle
power, the pass-through latency, the abstract's pins against an earlier
release, the equivalence of the row's surviving mutants, the spare cells
and the masks that a metal-only change alters. Each script takes its inputs as
explicit files, so the Makefile wires it to any stage of the flow, and
``--help`` prints its usage.

2 Checks
========

The checks are listed in the following table. Limits are the defaults of
each script and follow :doc:`spec` sections 6, 7, 8, 9 and 10. Every script
prints a line ``CHECK NAME PASS`` or ``CHECK NAME FAIL`` last, and exits 0
only on a pass.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Name
     - Measures
     - Limit
     - Command
   * - ``floorplan``
     - Utilization (cells and SRAMs over the core), outline aspect, SRAM
       keep-outs, bank order and orientation, queue and basis positions, pin
       edges and layers, bus band clear of SRAMs, scan chain ends, routing
       and supply layers
     - 53 +- 1.5 % before the clock tree, aspect 1.5 +- 1 %, 20 um keep-out,
       nothing on TopMetal2, bus pins on Metal3, 8 chains
     - ``floorplan.py --def DEF --lef LEF... [--scan] [--routed]``
   * - ``clock_tree``
     - Arrival of ``clk`` at every register clock pin, gated or not, and at
       every SRAM ``A_CLK`` pin, with propagated clocks and SPEF at the slow,
       typical and fast corners. The lead of each SRAM clock pin over the
       earliest of its capture registers (``rdata_q*`` beside ``u_mem`` in
       the SRAM wrapper)
     - Insertion 2.7 ns, skew 0.6 ns, lead 0 to 0.2 ns
     - ``clock_tree.py --def DEF --lef LEF... --liberty LIB... --sdc SDC
       --spef SPEF``
   * - ``clock_tree_hclk``
     - Arrival of ``hclk`` at every register clock pin, at the slow, typical
       and fast corners (the same script with ``--clock hclk``)
     - Figures only, since the specification gives ``hclk`` no caps. It fails
       when ``hclk`` is not defined or cannot be timed
     - ``clock_tree.py ... --clock hclk --macro-sinks 0``
   * - ``reset_timing``
     - Setup and hold of the assertion of the compute reset from
       ``reset_seen`` through the clear arcs of the registers to every SRAM
       input pin other than ``A_CLK``, in functional mode with propagated
       clocks and SPEF at the slow and fast corners
     - No negative slack, a path at each corner, 6 SRAMs found
     - ``reset_timing.py --def DEF --lef LEF... --liberty C=LIB...
       --sdc C=SDC --spef C=SPEF``
   * - ``abutment``
     - Each east pin against its west counterpart (y offset, layer, width,
       height, edge) in the abstract and the GDS, the GDS labels likewise,
       and the abstract's ports against the GDS pins and each Liberty model
     - Exact match
     - ``abutment.py --lef LEF --liberty SLOW TYP FAST --gds GDS --map MAP``
   * - ``join_drc``
     - The kit's main DRC deck on full-height windows of the row's GDS
       across each join and each end strip
     - No marker
     - ``join_drc.py --gds GDS --top omp_row --block omp``
   * - ``antenna_gds``
     - Cumulative metal and via area over gate area of every gate in a
       merged GDS, the SRAMs' and abutted blocks' metal included, by a copy
       of the kit's ``antenna.drc`` that counts a diode or driver on a layer
       only where the metal up to that layer joins it (``make check-block``
       on the block, ``make check-row`` on the row)
     - 200, the limit of the technology LEF and the deck; a ratio up to
       220 stands and is listed. No via or other antenna marker
     - ``antenna_gds.py --gds GDS --top CELL [--threads N]``
   * - ``liberty_vs_routed``
     - Worst slack through every port of the row's instances, with the
       blocks as Liberty models and as routed netlists with their SPEF,
       and the worst port of each corner
     - 100 ps at each corner
     - ``liberty_vs_routed.py ROW BLOCK --block-lib C=LIB ... --sdc SDC
       --hier``
   * - ``flat_timing``
     - Setup and hold of the flat row, and the worst path through each
       abutted pin, in each mode and corner
     - No negative slack in ``func`` and ``shift`` at slow, typical and
       fast
     - ``flat_timing.py ROW BLOCK --mode M=SDC ... --corner C ... --hier``
   * - ``scan_shift``
     - A random pattern shifted through every chain of the final netlist with
       ``scan_en`` and ``test_mode`` high
     - Each chain out after exactly its length, no X
     - ``scan_shift.py --netlist V --top omp --liberty LIB... --sim CMD``
   * - ``reset_check``
     - Control outputs after both resets, from an unknown state with clocks
       running, in a four-state simulator
     - No X or Z
     - ``reset_check.py --netlist V --top omp --liberty LIB... --sim CMD``
   * - ``idle_power``
     - Standard-cell power of the idle window against the load window,
       macros left out
     - 15 %
     - ``idle_power.py --def DEF --lef LEF... --liberty LIB... --sdc SDC
       --spef SPEF --load VCD --idle VCD --scope PATH``
   * - ``pass_latency``
     - ``FIGURE passthru_cycles`` in a bench log
     - Exactly 3 cycles
     - ``pass_latency.py LOG``
   * - ``pin_compare``
     - Outline, pin names and order, direction, use, layers and shapes of
       the abstract against those of an earlier release (release 1.0,
       commit d89257e, in ``make check-block``)
     - No difference
     - ``pin_compare.py --lef LEF --reference REVISION:PATH``
   * - ``mutant_proof``
     - Sequential equivalence of each listed mutant of the row's draw with
       the RTL, on one block, by induction or PDR (in ``make check-row``)
     - Every listed mutant proved within 60 s
     - ``mutant_proof.py FOLDER --liberty LIB... --jobs N --limit S``
   * - ``spare_map``
     - Spare groups (cells named ``spare_gNNN_*``) of a layout: each group's
       types, tie nets and kept bands, and the distance from every standard
       cell to the nearest group of each type. Writes the spare map, one
       line per spare with its group, place, region and state
     - Every group holds the base types, every spare free or used, none in
       the bus channel or an SRAM pin band, a free spare of each base type
       left, 100 um outside the bands and 180 um inside them
     - ``spare_map.py --def DEF --lef LEF... --types MASTER... --map CSV``
   * - ``mask_diff``
     - Shapes and labels of two GDS files of one block, mask by mask (``make
       check-block-eco``, the base against its metal-only change)
     - Only the masks given as ``--may-change`` differ
     - ``mask_diff.py --before GDS --after GDS --top omp --map MAP
       --may-change MASK...``
   * - ``power_breakdown``
     - Power under load and at idle by group and module at the typical
       corner, with the share of clock cycles that the gates remove, the
       clock buffers by the clock pins they drive, the power of leaf and
       other clock buffers and the routed clock wire length (``make
       power-breakdown``, a measurement and not part of ``check-block``)
     - Activity on 99% of the pins outside the spare map, every register
       outside it clocked from ``clk`` or ``hclk``, every module group
       found
     - ``power_breakdown.py --def DEF --lef LEF... --liberty LIB... --sdc
       SDC --spef SPEF --verilog V --spares CSV --scope PATH --bench TB
       --sim CMD``

In the row commands, ROW stands for ``--top-netlist V --top omp_row`` and
BLOCK for ``--block-netlist V --block omp`` with ``--kit-lib``,
``--block-spef`` and ``--row-spef``, each given as ``CORNER=FILE`` for every
corner.

3 Operation
===========

The floorplan check reads the DEF and LEFs in Python, or writes a DEF from a
database first (``--odb``). It takes a few seconds, so it suits CI on the
placed layout of the flow through global placement, as do the abutment
check on that layout and the latency check on a bench log. The core is the bounding box of the
rows. Filler and decap cells are left out of the cell area. After the clock
tree (``--after-cts``) only the lower utilization bound is held, because
tree buffers add area. The keep-out is measured from each SRAM to the
nearest row, since global placement leaves cells off the rows. Once the
cells are legalized, ``--legalized`` holds every cell to it as well.

In CI the floorplan check's items are held to ``tests/misses.txt`` by
``listed_misses.py``, which lists each item that fails as a miss of the
project with its reason. The step passes only when every failed item is
listed and every listed item still fails, so a new failure fails CI and a
mended one must come off the list. From release 2.0 the list holds the
utilization at the floorplan, 54.85% against 53 +- 1.5%, because the
grade's RTL fills the outline that the limits fixed at release 1.0.

The abutment check finds each pin of the GDS by its label on the pin's
label layer, both taken from the layer map with which the GDS was
written. Only the top cell's shapes count, because every standard cell
carries pins and labels of its own. Each label must stand at the same
place in its east pin as in its west pin.

The join DRC cuts one window across each join and one over each end strip
from the merged row GDS and runs the kit's ``run_drc.py`` on all of them
at once, without the extra rules and density, as at the row's sign-off.
A window reaches at least 40 um into each block, and further where needed
to hold the two TopMetal1 supply columns nearest to the block's edge
(about 60 um from the west edge and 69 um from the east edge of ``omp``).
Without them the wells of the two blocks become separate nets inside the
window, and NW.b1 then reports the 1.36 um gap between two ``VDD`` wells.
Markers within 20 um of a window's cut edge come from the cut itself and
are counted but left out, as are markers inside the kit's SRAM layouts
(``metal1_pin_Offgrid`` on their pins), which the sign-off takes as black
boxes. The deck reports a marker once in the cell that holds it, so the
check places it at every instance of that cell in the windows.

The antenna check writes its copy of the kit's deck into its work folder
at every run, with three edits: the net-wide diode flag is held at 0, so
that every gate meets the unprotected limit, and each layer's ratio is 0
where the net, as far as the metal up to that layer joins it, holds more
than 0.16 um2 of diffusion. The kit's own deck counts a net as protected
when a diffusion joins it on any layer, and so passes a gate whose lower
layers carry a long wire that a driver joins only through a higher metal,
as at the inputs of an abutted block whose neighbour drives them. Each edit
must match exactly once, or the check stops. A gate is reported with the
first metal whose cumulative ratio passes the limit, the ratio there and
its highest cumulative ratio, and with the direct instance of the top cell
that holds it. The deck took 15 minutes on the block and 19 on the row on
six threads.

The timing checks write a short Tcl driver into their work folder and run
the timer given by ``--timer`` on ``scripts/*.tcl``, which use OpenROAD's
commands. The clock check reads the arrival of the rising edge at each sink,
so its skew is the spread of latencies over all ``clk`` sinks.

An SRAM's read data go straight into its capture registers, and the read
path leaves under a nanosecond of the period for wire and clock skew
(:doc:`spec` section 9.3). The SRAM clock must therefore arrive no later
than its capture registers, and no more than 0.2 ns before the earliest of
them, because the lead comes off the address and write paths into the SRAM.
The clock check finds, for each SRAM clock pin, the registers whose names
match ``--capture-register`` (``rdata_q*``) in the instance that holds the
SRAM, for example ``u_bank0.rdata_q[3]`` beside ``u_bank0.u_mem``. The lead
is the arrival of the earliest of them less the arrival at the SRAM pin,
both late arrivals of the rising edge with the derates of the constraints.
Each run prints a table of every SRAM's arrival, the earliest and latest
capture register, the lead and the register count, and the figures
``clk_capture_lead_min_ns`` and ``clk_capture_lead_max_ns``. The limits are
the same at every corner, since the lead shrinks with the cell delays. The
check with ``--clock hclk`` finds no SRAM pin and so no lead.

``make check-block-eco`` runs the block checks on the metal-only change of
release 1.2 (``build/omp_eco/``) into ``build/checks/omp_eco/``, with the
spare map and the mask comparison against the base added. The spare map
classes a spare as free when its inputs are on its own group's tie nets and
its outputs are open, and as used when an output is connected. It bounds
the reach of the groups as placed and gives the reach of the free spares
beside it, because every fix takes spares out of the map. The mask
comparison folds the pin, fill and label layers of a metal into its mask
by the kit's layer map, and compares labels by text and place, since they
have no area.

The compute reset asserts when ``reset_seen`` falls just after a ``clk``
edge, and the registers that it clears change their outputs at once. The
timer ends such a path at the clear pin unless the clear and preset arcs are
enabled (``sta_preset_clear_arcs_enabled``), which no other timing run of
the flow does. The reset timing check enables them and times every path that
starts at ``reset_seen``, passes a register's clear or preset pin and ends
at an input pin of an ``RM_*`` instance. The clear and preset pins are taken
from the ``clear`` and ``preset`` attributes of the Liberty ``ff`` and
``latch`` groups. Each corner runs in a timer session of its own, with the
functional constraints, and the worst setup and hold path to each reached
SRAM pin is listed. In ``omp`` only pins of the queue SRAM are reached,
because the registers that drive the dictionary banks and the basis SRAM
have no asynchronous clear (:doc:`spec` section 6.2).

The bench writes no activity file, but it prints the bounds of its load
and idle windows (``FIGURE steady_start_ns`` and ``steady_end_ns``,
``idle_start_ns`` and ``idle_end_ns``). ``scripts/activity_window.py``
reads them from the log of a first run and writes a wrapper module into
``build/`` that dumps the block over one window and ends the run there. The
run is then repeated with the same seed and the wrapper as a second top
module, which gives the VCD that ``idle_power.py`` reads.

The simulation checks generate behavioural models of every cell that the
netlist uses from the Liberty ``function``, ``ff``, ``latch`` and clock-gate
attributes into the work folder. Outputs without a function, such as SRAM
read data, are driven unknown. ``--sim`` takes ``verilator``, ``iverilog``
or a command with ``{filelist}`` and ``{top}`` in it, so the Makefile passes
the project's simulator. The scan check traces each chain from
``scan_in[i]`` through buffers, inverters and lockup latches to
``scan_out[i]``. A chain file (``--chains-file``) may give each chain's
length as ``CHAIN LENGTH`` lines or its flops as ``CHAIN INSTANCE`` lines,
as the flow writes them, and the traced lengths must then agree with it.
The reset check refuses Verilator, because a two-state simulator cannot
show an unknown.

4 Failures
==========

A check fails on a missing file, tool, report section or unread line, on a
crash and on a time-out, as well as on a missed limit. The timing checks
fail when the timer leaves any driver without parasitics. The clock check
also fails when an SRAM clock pin has no capture register beside it, or when
fewer SRAM clock pins are found than ``--macro-sinks`` (6). The row checks
also fail when a run reports a port without both its setup and hold path, or
without its worst path of either kind. The reset timing check also fails
when a corner finds no path of either kind, when no pin matches its start
pattern or no clear pin is found, when the SRAM instances differ from
``--macros``, when a path passes no clear pin, and when a clock is ideal.
The power check fails when the activity covers less than 90% of the pins
(usually a wrong ``--scope``) or when the macros found differ from
``--macro-count``.
The power breakdown leaves the cells of its spare map out of the activity
coverage and the register clock item, because their outputs are open and
their flops' clock pins are tied. It stops when the map names a cell that
the layout lacks or gives a cell another master.
The join DRC fails when the deck ends without its verdict line, when one
of its tables fails, and when its report is missing, unreadable or lists no
rule. The antenna check fails when the kit's deck or its rule values are
missing or differ from those it edits, when its limit differs from the
deck's, when KLayout exits non-zero or without the deck's last rule, and
when the report is missing, unreadable or holds a marker without its shape
or ratio.

5 Row timing
============

The row's port delays count from the mean clock arrival at the registers,
as they do for the block. For each clock that the SDC names in
``at_mean_arrival``, the flat run creates a virtual clock with the same
period, waveform and uncertainty, and times the ports against it. Once
every SPEF is read and the clocks are propagated, the run measures the
mean arrival over the clock pins of the rising-edge registers of that clock
(midway between early and late, with macros and clock gates left out) and
sets it as the virtual clock's source latency. The registers inside the
instances are leaf cells of the flat row, so they all count. Paths between
instances keep the real clock. Every clock uncertainty and timing exception
that names a clock is applied to its virtual clock as well, so that a
crossing bound such as ``set_max_delay -from hclk`` also holds for the
ports that count from hclk. The mean arrival of each clock is printed as
``FIGURE mean_arrival_CLOCK_CORNER_ns``. A ``mean_clock_arrival`` number in
the SDC is refused, because it is needed before the parasitics are read,
and so is an explicit ``-reference_pin``. An SDC without
``at_mean_arrival`` is timed from the clock ports.

The flat runs read each instance's SPEF with ``read_spef -path``. The nets
that leave an instance by a port must be joined to the row's nets, which
needs a timer that links the hierarchy (``link_design -hier``, option
``--hier``). OpenSTA and OpenROAD leave such drivers partly annotated, and
the checks then fail. The model runs read no block netlist and use
``--model-timer`` (OpenSTA by default), with the virtual clocks at the mean
arrivals that the flat run measured at the same corner. Ports with no timed
path in either run fail unless ``--untimed`` names them. For ``omp_row`` in
functional mode the scan ports, ``test_mode`` and ``inst_id`` are expected
among them.
``--instances`` limits the port list to the named instances, such as one
abutted pair, which keeps the run short on the full row.

Every timer session loads the libraries of one corner only. With two
corners loaded, each cell links to the first library that holds it, so
the second corner would be read but never timed. Before each run the
checks hold every Liberty file of the corner, the block model included,
to one ``nom_voltage``, and after it they compare the libraries that the
timer lists with the files given.

The flat check runs one session for each mode and corner. For each it
prints the worst setup and hold path of the whole row, with its
startpoint, endpoint and check role, and the worst path through an
abutted pin, with the pin's data edge. Both are repeated in tables at
the end of the log. The row is timed in ``func`` and ``shift`` with
their own constraints at slow, typical and fast, because it has no
registers of its own and the flat check stands in for the sign-off
command's port slack items of the row.

The Liberty check prints, for each corner, the port with the largest
difference between the two runs, with its direction, path delay and data
edge and the slack of both runs, as a note line and in a closing table.

Where the worst path through a port in either run ends at a path delay
bound (``set_max_delay`` or ``set_min_delay``), that pair is printed but not
held to the tolerance, and the worst clocked paths through the port are
compared instead. Under ``-ignore_clock_latency`` the flat run drops the
clock latency of the capturing register, while the model's setup arc keeps
the block's own clock insertion folded in, so the two differ by that
insertion. The timers also differ in whether such a bound drops the virtual
clock's source latency at an input port. The bounds themselves are judged
by the flat timing check. In ``omp_row`` they are ``hresetn`` into the
compute reset synchronizer and ``scan_in[0]`` into the scan data pin of a
fabric-side register.

6 Tests
=======

``tests/checks/run.sh`` runs every script on small inputs that the project
writes under ``tests/cases/checks/``, one good input and one or more bad
inputs for each check, and prints ``N passed, N failed`` last. The layouts,
netlists and parasitics are generated into ``build/checks/tests``. The flat
row tests need the hierarchical timer in ``ROW_TIMER``, and fail without it.
When ``SIM`` holds the project's simulator command, the scan and reset
benches also run in it. The reset timing tests run in OpenSTA, and the good
and short-period cases run again in the project's timer when ``CHECK_TIMER``
holds its command. Group names as arguments run part of the set, for example
``tests/checks/run.sh floorplan abutment pass_latency``. CI runs the whole
set. The join DRC tests run the kit's deck twice on a
small row and take about two minutes. The antenna tests run the strict
copy on one-gate cells (``tests/cases/checks/antenna_cell.py``): a short
wire, a wire at ratio 210 that stands, and a diode on Metal1 pass; a wire
at ratio 300 fails, and so does the same wire with a diode that only
Metal2 joins, which the kit's deck passes.

A test of a bad input passes only when the check fails with the messages
that name the input's faults. The clock tests include a small SRAM read
(``tests/cases/checks/capture_clock.py``) in three forms: the SRAM clock
taken from the capture gate's clock net behind two buffers, which passes
with a lead of about 0.09 ns, a branch of its own that arrives 0.26 ns after
the capture registers, and the gate's clock net itself, which leads them by
0.31 ns. The last two must fail, as must a capture pattern that matches no
register. The first two run again in the project's timer when
``CHECK_TIMER`` holds its command. The small clock block of the other tests
has no SRAM wrapper, so they take its registers as capture registers at any
lead. ``tests/cases/checks/edit_timer.sh`` passes the timer's report through
a ``sed`` script, so that the tests can cut a report section or garble a
line.
