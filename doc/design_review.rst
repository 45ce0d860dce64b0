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
release 1.1 and is covered by a metal-only change in release 1.2. The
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
     - ``flat_timing`` of ``make check-row`` on the row of release 1.2, and the locked bench, equivalence and frozen checks of ``signoff/omp_eco.toml``.
