.. ==========================================================================
.. design_review.rst   Faults found in the plan and their cover
.. ==========================================================================

================
Design review
================

1 Result
========

The plan was reviewed against the requirements before design work started.
Each fault R1 to R18 below was shown with a failing case and fixed in the
plan. A second review of the plan gave R19 to R21, which were checked
against the design as built. R22 was found in the flat timing of the row of
release 1.1 and is covered by a metal-only change in release 1.2. The plan
of the 133 MHz grade (release 2.0) was reviewed by reading against the
requirements, which gave G1 to G4, and the timing plan of
:doc:`spec` section 11 was reviewed a second time, against the requirements
alone, before its RTL changed, which gave G5 to G12. G13 was found by the
row's gate-level simulation in sign-off run S22. Release 2.0 was read as
landed, with one ``make signoff`` of it, which gave V1 to V6, and the plan
of release 2.1 (:doc:`spec` section 12) was reviewed against the
requirements alone, which gave W1 to W10. X1 was found while the row's
surviving mutants of release 2.1's first sign-off (S27) were worked through
by hand. The
last column names the bench run (``+test=NAME`` of ``tb/omp_tb.sv``), the
run record or the script that covers it. Severity is Serious where a
customer requirement or a locked goal fails, and Minor where only a budget
or a document was wrong.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Three cells back to back to one instance. Samples arrive at two a cycle and are written at one, so cells are dropped and each drop loses a credit for good.
     - Serious
     - A credit stands for the one-cell staging slot, returns once the cell is in the queue or dropped as malformed, and a full queue holds it back.
     - ``credits``: full rate to one instance until the queue is full, no cell lost and every credit back. A cell without a credit is dropped and counted.
   * - R2
     - Enable cleared during pass 1, then the dictionary is reloaded while the cell in flight still reads it, mixing two dictionaries.
     - Serious
     - ``stopped`` status. Dictionary accesses and LIMIT and THRESHOLD writes get ERROR until ``stopped``. Enable has its own register.
     - ``disable``: write refused mid-pass, accepted once ``stopped``, old cell's results equal the model's.
   * - R3
     - ``hresetn`` alone during pass 2 of a two-target cell clears limit and threshold under the stop test.
     - Serious
     - The sequencer copies limit and threshold at cell load and uses only the copy.
     - ``hreset``: results equal the model's for the configuration at load.
   * - R4
     - A transfer in the first cycle after a reset is lost behind an internal synchronizer, and a cell that lost its header is framed as seven beats.
     - Serious
     - Resets are used directly, with recovery and removal timed. Every port accepts a transfer in the first cycle after its reset. Frames of the wrong length are dropped and counted.
     - ``rreset`` and ``ahb``: each reset alone in mid-traffic, a transfer in the first cycle after each reset, a reset cutting a cell.
   * - R5
     - 200 times atom 17 with threshold 0. After pick 1 the residual rounds to zero, all scores tie at 0, atom 0 is picked twice and a zero norm is inverted.
     - Serious
     - Picked atoms are skipped, the cell stops on a zero best score or a basis norm below its floor.
     - Model tests and ``edge``: single exact target, all-zero cell, two equal targets.
   * - R6
     - +32,767 rounds to +2,048 at 12 bits and wraps to -2,048, flipping a channel's sign in every score.
     - Serious
     - Round, then saturate to +2,047 and -2,048. The residual update saturates to 16 bits.
     - Model tests and ``edge``: full-scale samples of both signs.
   * - R7
     - At two lanes a four-target cell takes about 4,560 cycles and misses both throughput goals.
     - Serious
     - Four lanes. Two are taken only if they come nearer to 33,000 cells, and then with goals restated.
     - First synthesis record in runs/ with both cell counts.
   * - R8
     - The cell limit of 66,000 lets 99,000 cells pass.
     - Serious
     - No change. Synthesis settings move the count by half, and the outline goals fixed at RTL freeze bind the real size.
     - Utilization check in CI on every placed run.
   * - R9
     - Insertion delay and skew are not locked, so a 3 ns tree could pass sign-off.
     - Serious
     - No change to the limits. The project's clock script measures every ``clk`` sink, SRAM clock pins included, and fails above 2.7 ns and 0.6 ns.
     - Clock-tree script on every routed layout.
   * - R10
     - Abutted ports with 3.0 ns outside leave 5.08 ns inside on each side, which can compose to 10.16 ns.
     - Serious
     - The SDC sets 5.08 ns on neighbour ports, leaving each side 3.0 ns.
     - Flat routed timing of ``omp_row`` across every abutted port.
   * - R11
     - The SRAM read margin was stated as 1.3 ns but is about 0.95 ns with real slew, load and setup.
     - Minor
     - Margin restated. Each SRAM clock pin is balanced with its capture registers.
     - Routed timing of every SRAM-to-capture path in the run record.
   * - R12
     - A die-area goal alone does not hold the 1.5 aspect ratio.
     - Minor
     - Width and height goals join the area goal at RTL freeze.
     - Floorplan check in CI.
   * - R13
     - The basis SRAM with halos is wider than the east half of the north edge.
     - Minor
     - Flush against the north and east core edges.
     - Floorplan check in CI.
   * - R14
     - Storage adds to about 5,100 flops, not 4,800.
     - Minor
     - Area table restated.
     - First synthesis record.
   * - R15
     - Enable and limit shared a register, so clearing enable was refused as a limit change.
     - Minor
     - Separate registers, limit stored minus one.
     - ``disable``.
   * - R16
     - The 16 basis writes per pick were missing from the cycle budget.
     - Minor
     - A working register holds v_k, written during the next pass.
     - ``workload``: FIGURE cell_cycles against 2,600.
   * - R17
     - The tag-store entry is reused long before the result needs the tag.
     - Minor
     - The sequencer copies the tag at load.
     - ``credits`` and ``workload``: the tag of every word under a full queue.
   * - R18
     - Handshake hold registers cleared by ``hresetn`` are captured as address 0 and data 0.
     - Minor
     - Hold registers have no reset.
     - ``hreset``: reset during a dictionary write, read back.
   * - R19
     - rst_n falls during a dictionary pass just before a clk edge. It clears the bank address and enable flops at once, so the SRAM pins change inside their setup and hold window and can disturb stored atoms, which must survive a reset of rst_n alone.
     - Serious
     - The fall of rst_n passes a two-flop synchronizer, and the compute reset clears the clk domain just after the second edge that samples it low. The bank and basis port registers have no asynchronous clear and are cleared on an edge. rst_n may now be asserted asynchronously.
     - ``rreset``: rst_n falls 40% into a clk period at three points of a four-target cell and at 20 points of a dictionary write, while the bench's SRAM models flag any input pin that moves more than 0.5 ns after a clock edge. The dictionary is read back whole and later cells match the model. The run failed on the design before the fix (56 pin errors). ``scripts/reset_timing.py`` times the queue SRAM's decoded pins through the clear arcs at slow and fast.
   * - R20
     - The solver is enabled and the threshold is written right behind it. The bus decided the second transfer while the enable write was still in its data phase, so an old stopped flag let it in while the compute domain could copy the threshold.
     - Serious
     - A CTRL write in its data phase now counts as not stopped, so the guarded transfer behind it gets ERROR.
     - ``ahb``: enable, then threshold, limit and a dictionary word back to back, each refused and unchanged. The run failed on the design before the fix.
   * - R21
     - hresetn alone clears limit and threshold at once while the synchronized enable stays high for a few clk cycles, so a cell loaded in that window copies changing values. The first fix still took the defaults on every hclk edge while hresetn was low, because the flag that hresetn set asynchronously enabled their clock gates.
     - Serious
     - Limit and threshold keep their values through hresetn and take their defaults on the second hclk edge after it, from a flop that hresetn only clears, so no enable or select of theirs moves when hresetn falls. Reads in between return the defaults.
     - ``hreset``: hresetn falls at each of nine clk cycles across the load of a queued cell, at two phases of hclk, with a non-default limit and threshold, and each result must use the old configuration or the cell must not start. The sweep failed on the first fix (10 errors, cells that ran with the defaults).
   * - R22
     - The SoC releases rst_n just before a clk edge. The release passes the compute reset's OR gate and the row's reset tree straight to the enables of the lanes' and refit's module clock gates, whose clock pins sit early in the tree, so the flat row met setup there by only 43 ps at slow (release 1.1, the module gates being new).
     - Minor
     - The module gates open during reset on reset_seen, a register that is low whenever the compute reset is, so rst_n no longer reaches their enables. Made on metal alone with spare cells (``eco/module-gate-reset.patch``, ``flow/metal_eco.tcl``).
     - ``flat_timing`` of ``make check-row`` on the row of release 1.2, and the locked bench, equivalence and frozen checks of that release's change. From release 2.0 the change is in the RTL.
   * - G1
     - A two-cycle queue read holds the memory and read enables high for both cycles. The macro starts a second access at the second edge, so the captured word is launched one cycle before capture and the path is the 0.15 ns single-cycle path, while a multicycle constraint reports 7.5 ns more slack than exists.
     - Serious
     - The queue read stays single-cycle with the clock schedule (:doc:`spec` section 11.3), so no multicycle exception exists. A two-cycle read, if ever needed, takes the enables high in the first cycle only, holds the address, writes nothing in the second cycle, asserts that pattern in the RTL and constrains the macro-to-capture path alone.
     - Sign-off timing of the queue read as a single-cycle path, and ``exceptions`` of sign-off, which finds no multicycle path.
   * - G2
     - The release of ``rst_n`` met recovery by +0.750 ns in the block and +0.226 ns in the flat row at 8.333 ns, so -0.08 and -0.61 ns at 7.5 ns. Moving the end point from a clock gate to its registers does not shorten the path.
     - Serious
     - Only the link and the intake take the compute reset directly. Every other unit takes a release register in its own region (:doc:`spec` section 11.6), assertion asynchronous.
     - Recovery and removal at every register in the block's sign-off and in the flat row (``flat_timing`` of ``make check-row``), and the bench's ``rreset``, ``hreset`` and ``ahb`` runs with an access in the first cycle after each reset.
   * - G3
     - The loss on the bank read in release 1.2 (1.09 ns used of 1.12 ns) is mostly the macro's clock arriving after its register's and the route to a distant capture register, and the budget leaves out the derate of unshared clock branches.
     - Minor
     - Each macro clock pin branches from its capture gate's clock input and arrives 0 to 0.2 ns before its capture registers, which are fenced against the output pins.
     - ``clock_tree`` of ``make check-block`` reports every macro's arrival against its capture registers' at slow, typical and fast, and fails outside the window.
   * - G4
     - 25.33 mW was called the energy per cell of release 1.2, but at 2,552 cycles that energy gives 24.82 mW.
     - Minor
     - The bound is stated as the same energy per cycle, the new registers included.
     - Sign-off power on the sustained workload at 7.5 ns.
   * - G5
     - The clock schedule places each macro clock against its capture registers only. Nothing bounds its arrival against the registers that drive the macro's address, enable and data pins, so a late macro clock could cost setup at slow, or hold at fast on short paths from the intake or a lane.
     - Minor
     - The window ties each macro clock to its capture registers, which are ordinary sinks of the balanced tree, so every macro clock stays within the tree's skew of the registers that drive its inputs. Setup and hold at every macro input pin are repaired by the flow and judged by sign-off.
     - Sign-off slack in ``func`` and ``shift`` at slow, typical and fast, which times every macro input pin, and the 0.6 ns skew bound of ``clock_tree``, SRAM clock pins included.
   * - G6
     - The expected read slacks count the macro clock 0.1 ns early, while the window accepts 0 ns, so only 0.22 ns (banks) and 0.08 ns (queue) are assured, before a slow edge at the macro clock pin or a load above 5 fF. The queue read is also decided only at sign-off.
     - Minor
     - The budget is judged at 0 ns early. The read slack of each macro and its clock arrival are read at the first placement with the schedule and at every layout after it, and the two-cycle queue read is chosen there if the single-cycle read cannot close.
     - The run record of the grade tables each SRAM read's slack at slow with the macro's arrival, and ``clock_tree`` reports the window.
   * - G7
     - The cycle budget charges the refit's extra stages to the refits on the loop alone, while the projection sweeps and the amplitude solve use the same multipliers, so the cell could exceed 2,600 cycles.
     - Serious
     - Every row of the budget is recounted from the RTL as built (:doc:`spec` section 11.5, :doc:`interface` section 6.3). A stage is added only where a path misses, and the measured count is held against 2,600 at each change.
     - The locked bench's ``cell_cycles`` (largest over the workload's four-target cells), and the row bench's exact solve counts from :doc:`interface` section 6.3.
   * - G8
     - A unit released one edge after the link could miss a transfer. A dictionary write could reach a lane still held by its release register, or the result buffer's release register could sit behind a gate that first opens with a hand-over.
     - Serious
     - The release registers run on the ungated ``clk``. The sequencer takes bus requests only through its synchronizer, and the bus side sees the compute reset end only after its own two-flop ``hclk`` synchronizer, so no request reaches a unit before its release. A reset of ``hresetn`` alone behaves as before (R18, R21).
     - The bench's ``ahb``, ``hreset`` and ``rreset`` runs, with a bus access and a cell beat in the first cycle after each reset.
   * - G9
     - The release registers stand in the scan chains. A pattern that loads 0 into one would clear its whole unit when ``scan_en`` falls for capture, so a scan cell drives almost every clear in the block.
     - Serious
     - Under ``test_mode`` every unit takes the compute reset from ``rst_n`` directly, so the clears are controlled from the port during test, as in release 1.2.
     - ``scan_shift`` of ``make check-block`` shifts every chain with ``test_mode`` high, and sign-off times the ``shift`` mode with ``test_mode`` free. No ATPG rule check was run.
   * - G10
     - The release regions do not show that recovery closes in the flat row, where about 0.52 ns was lost between the block and the row in release 1.2, and the link stages of every block still take ``rst_n`` directly.
     - Serious
     - The release reaches only the link, the intake and nine release registers in each block. The flat row's release is timed to every register of the four blocks and named with its slack.
     - ``flat_timing`` of ``make check-row`` (release of ``rst_n`` at least +0.106 ns at slow), and the row bench's first-cycle beats after ``rst_n``.
   * - G11
     - The power bound leaves no room for the registers that the grade adds, since leakage does not scale with the clock and the lanes' new stages work in most cycles of a pass.
     - Minor
     - The bound stays 25.33 mW as the requirements' energy per cycle. The added registers are counted from the synthesized netlist and their share is named by ``make power-breakdown``.
     - Sign-off power on the sustained workload at typical, and ``idle_power`` of ``make check-block``.
   * - G12
     - Static IR drop rises with the current at the faster clock inside a frozen outline.
     - Minor
     - Release 1.2 dropped 0.138% against the block's share of 2.0%, so 10/9 of that leaves ample margin. The grid is unchanged.
     - Sign-off ``ir`` on the sustained workload at 7.5 ns.
   * - G13
     - A unit's release register powers up at 0. Its region's clear is then low from power-up and never falls, so a simulator whose clears act on the falling edge never clears the unit, and registers such as the ``CELLS`` counter keep their start values. The row's gate-level runs from random start seed 1 and the RTL row bench from random starts show it.
     - Serious
     - None in release 2.0. The fix planned then does not work (V1); release 2.1 fixes it as V1 says.
     - As V1.
   * - V1
     - The fix planned for G13, a region clear equal to the release register AND the compute reset, fails G13's own case. From a release register at 0 with ``rst_n`` low from the first cycle the AND is 0 from power-up, never falls, and the registers behind gates that stay closed during reset get no clock edge.
     - Serious
     - Every clock gate ahead of registers with a clear passes the clock while that clear is low (:doc:`spec` section 12.2). The release stays retimed per region, assertion stays asynchronous and ``test_mode`` keeps the clears at the port.
     - ``make reset-tests``: the row bench with every release register and synchronizer flop at 0, and with the release registers at 1 and the synchronizer at 0, with ``rst_n`` low from time 0 and every other register at 1; with all registers at 0 and at 1; and from five random seeds with and without power-up. On release 2.0's RTL the first two starts and the five seeds with power-up fail, while the all-zero and all-one starts and seeds 2 and 4 without power-up pass (``runs/s26-release-2.1.rst``, section 7). Sign-off ``gatesim`` of ``omp`` and ``omp_row``.
   * - V2
     - The grade's power is 28.20 mW against 25.33 mW, and no reduction was tried. The clock nets take 5.18 mW, and the lanes' operand register copies the broadcast sample into all four lanes.
     - Serious
     - A plan from the breakdown of the 2.0 layout with each change's figure (:doc:`spec` section 12.1).
     - Sign-off power on the sustained workload at typical, and ``make power-breakdown`` before and after each change (``runs/014-grade-power.rst``).
   * - V3
     - Detailed routing started with 22 overflowed global-route cells, against the flow's rule. They lay east of bank 3, where 63 SRAM tie nets ran along the bank top and lane cells filled the strip between the bank and the core edge.
     - Minor
     - Each SRAM tie cell is placed at its pin, and the strip is kept free of cells like the channels between the banks.
     - The global-route report of the release layout with no overflow (``runs/014-grade-power.rst``).
   * - V4
     - ``make power-breakdown`` failed two of its own items on the spare cells, so its figures carried a reservation.
     - Minor
     - The script reads the spare map and judges the spares apart.
     - The script on the release layout, and its cases in ``tests/checks/run.sh``, one of which fails on a real unclocked flop (``runs/power-breakdown-2.0.rst``).
   * - V5
     - The README held four releases' view tables in about 33,000 characters.
     - Minor
     - The history and the view sums move to :doc:`release_notes`, and the README keeps the design, the picture, the current targets, the open items and how to build.
     - Reading the README.
   * - V6
     - The row bench caught 25 of 30 mutants (bar 26), and S22's survivors were not in the row's proof set.
     - Minor
     - Row tests written from the specification for the survivors, and a proof set that follows the current draw.
     - Sign-off ``mutants`` of ``omp_row`` and ``make check-row`` (``runs/row-bench-mutants.rst``).
   * - W1
     - The plan's own figures leave about 0.16 mW of margin, and the lanes' saving rests on register counts. The clock buffers' share of the removed registers, split by count, may be far below 0.3 mW.
     - Serious
     - Each change is measured on a routed layout with the breakdown, and more is found where the total stays near the bound.
     - ``make power-breakdown`` on each layout and sign-off power at typical (``runs/014-grade-power.rst``).
   * - W2
     - A clock slew of 0.15 ns at the registers moves clock-to-output, setup, hold and the SRAM clock schedule, and may add hold buffers, which the plan counts only as power.
     - Serious
     - The tree is judged by routed timing in both modes at three corners, insertion, skew and the SRAM leads, and its power by the total.
     - Sign-off ``slack`` and ``clocks``, and ``clock_tree`` of ``make check-block``.
   * - W3
     - One read count for four lanes drives four banks' address registers across the lane columns, and the rounding stage now drives all four lanes' operand registers directly.
     - Serious
     - Routed slack on those paths at slow; a count per lane if they miss.
     - Sign-off ``slack`` on the release layout (``runs/014-grade-power.rst`` names the paths).
   * - W4
     - Without the held sample, a stall could let a live rounding output into the operand registers, and ``lane_start`` one cycle after ``start1`` could add a cycle to each pass.
     - Minor
     - The pass has no stall once it starts, and the residual file takes no write during a pass. The cycle count is held at 2,539.
     - The locked bench, bit-exact with the model, ``cell_cycles`` 2,539, and the row bench's exact solve counts.
   * - W5
     - The bus slave's gates take ``~hresetn`` from the port, as R22's path did for ``rst_n``.
     - Minor
     - None. ``hresetn`` is released synchronously to ``hclk`` (:doc:`spec` section 6.2) and constrained at 3.0 ns, so the path to each gate's enable is a timed input path of a 20 ns clock.
     - Sign-off ``slack`` in ``func`` (clock gating checks at ``hclk``).
   * - W6
     - The last and tag registers of link stage 3 keep their power-up value until the first beat, so ``cell_out_last`` and ``cell_out_tag`` are unknown after reset.
     - Minor
     - None, as in every release. Both are don't-care while ``cell_out_valid`` is low (:doc:`interface` section 3.2), and that register is cleared.
     - ``reset_check`` of ``make check-block`` (four-state reset of the outputs that are read).
   * - W7
     - The intake's gates open on its copy of ``reset_seen`` for two edges after ``rst_n`` rises, and a register that does not hold its value then would change. The plan excuses ``frame_beats`` and ``frame_claim`` by argument.
     - Minor
     - The drop counter adds ``drop_event`` so that it holds, and every other intake register holds its value on those edges except ``frame_beats`` and ``frame_claim``, which are read only inside a frame and are loaded by its first beat (:doc:`spec` section 12.2).
     - The bench's ``rreset`` run and the row's reset tests put a beat at the west pins in the first cycle after ``rst_n`` rises.
   * - W8
     - The fix needs ``reset_seen``, its intake copy, the release registers and the synchronizer on ungated branches, and the module gates pass extra edges while ``reset_seen`` trails the release registers.
     - Minor
     - They are on the ungated ``clk`` (:doc:`spec` section 11.6). The extra edges of the module gates stood in releases 1.2 and 2.0 and reach only registers whose own gates are closed.
     - The reset tests from every start state (``make reset-tests``) and sign-off ``gatesim``. No structural check of the gate terms was written.
   * - W9
     - The compute reset asserts asynchronously, so a reset term could change a gate's enable near an edge and give a runt pulse to registers with synchronous clears, such as the SRAM pin registers.
     - Minor
     - None. Within the ``clk`` domain the term is the region's release register or ``reset_seen``, which change just after a ``clk`` edge, and the gates are latch-based. The bus slave's registers behind ``~hresetn`` have asynchronous clears.
     - Sign-off ``slack`` (clock gating checks) and the bench's reset runs during traffic.
   * - W10
     - The reset tests cover power-up and random starts in the RTL row bench only.
     - Serious
     - Gate-level runs of both levels from random starts, directed starts at 0 and at 1, and the bench's resets of ``rst_n`` and ``hresetn`` alone during traffic with an access in the first cycle after each.
     - Sign-off ``gatesim`` of ``omp`` and ``omp_row``, ``make reset-tests``, and the bench's ``rreset`` and ``hreset`` runs.
   * - X1
     - A cell picks atom 127 and then needs another pass. That pass ends with the take of atom 127, which is skipped because it was picked, so no valid bit follows it, and the argmax's control clock gate, whose enable left out the three last tags, closes one stage before ``done``. The cell never finishes and the queue stalls. The fault stood from release 1.0, and no vector set picked atom 127.
     - Serious
     - The gate also opens on the three last tags (``rtl/omp_argmax.sv``).
     - The row bench's ``last127`` run with a vector set whose cells pick atom 127 and go on, seen to fail on the RTL before the fix (``runs/row-bench.rst``), and run at gate level in sign-off run S32 from four start states. The locked block bench picks no atom 127.
