.. ==========================================================================
.. interface.rst   Ports, registers and transfers of omp
.. ==========================================================================

=====================================
Meshwork-OMP interface specification
=====================================

1 Overview
==========

One ``omp`` instance takes range-Doppler cells from the cell bus, finds up to
four angle targets in each cell and puts one result word for each target on
the result bus. Four instances are abutted west to east in ``omp_row``. The
cell bus and the result bus run through every instance from west to east, and
the credit chain runs from east to west. Software loads the steering
dictionary and the configuration over AHB-Lite on the fabric clock.

Everything in this document is seen at the ports of ``omp`` and is what the
testbench checks. The arithmetic of the solver is defined in
:doc:`spec`, section 4.

2 Ports
=======

2.1 Block ports
---------------

The ports of ``omp`` are listed in the following table. Bus ports are on the
compute clock ``clk`` unless marked otherwise.

============================  =====  =====  =====  ==================================
Port                          Dir    Bits   Edge   Function
============================  =====  =====  =====  ==================================
``cell_in_valid``             in     1      west   Cell beat present
``cell_in_last``              in     1      west   Final beat of a cell
``cell_in_tag``               in     2      west   Destination instance of the cell
``cell_in_data``              in     64     west   Beat payload
``res_in_valid``              in     1      west   Upstream result word present
``res_in_data``               in     64     west   Upstream result word
``credit_out``                out    4      west   Credit chain towards the dispatcher
``cell_out_valid``            out    1      east   Cell beat passed on
``cell_out_last``             out    1      east   Final beat passed on
``cell_out_tag``              out    2      east   Tag passed on
``cell_out_data``             out    64     east   Payload passed on
``res_out_valid``             out    1      east   Result word present
``res_out_data``              out    64     east   Result word
``credit_in``                 in     4      east   Credit chain from downstream
``ahb_hsel``                  in     1      north  AHB-Lite select (``hclk``)
``ahb_haddr``                 in     13     north  Byte address (``hclk``)
``ahb_htrans``                in     2      north  Transfer type (``hclk``)
``ahb_hwrite``                in     1      north  Write (``hclk``)
``ahb_hsize``                 in     3      north  Transfer size (``hclk``)
``ahb_hwdata``                in     32     north  Write data (``hclk``)
``ahb_hready``                in     1      north  Bus ready (``hclk``)
``ahb_hrdata``                out    32     north  Read data (``hclk``)
``ahb_hreadyout``             out    1      north  Slave ready (``hclk``)
``ahb_hresp``                 out    1      north  Slave response (``hclk``)
``clk``                       in     1      north  Compute clock, 120 MHz
``hclk``                      in     1      north  Fabric clock, 50 MHz
``rst_n``                     in     1      north  Compute reset, active low
``hresetn``                   in     1      north  Fabric reset, active low
``inst_id``                   in     2      north  Instance number strap
``scan_en``                   in     1      north  Scan shift enable
``test_mode``                 in     1      north  Test mode
``scan_in``                   in     8      north  Scan chain inputs
``scan_out``                  out    8      north  Scan chain outputs
============================  =====  =====  =====  ==================================

``scan_en`` and ``test_mode`` must be low in functional operation. During
scan test ``test_mode`` must be high: every unit then takes the compute
reset from ``rst_n`` directly rather than from its release register, so no
scan cell drives a clear during capture. The scan
chains are stitched after synthesis, so in the RTL ``scan_out`` is tied low
and ``scan_in`` is unused.

2.2 Row ports
-------------

``omp_row`` keeps the west ports of instance 0 and the east ports of instance
3 under the names above. It has one AHB port per instance, ``ahb0_*`` to
``ahb3_*``, with the suffixes of section 2.1, and shares ``clk``, ``hclk``,
``rst_n``, ``hresetn``, ``scan_en`` and ``test_mode``. Its ``scan_in`` and
``scan_out`` are 32 bits wide, and instance k owns bits 8k to 8k+7. The
``inst_id`` of instance k is tied to k inside the row.

3 Cell bus
==========

3.1 Beats
---------

A cell is nine beats on consecutive clock cycles with ``cell_in_valid`` high
and a constant ``cell_in_tag``. ``cell_in_last`` is high on beat 8 alone. The
beats are laid out as in the following table. A sample is 32 bits, with I in
bits 31:16 and Q in bits 15:0, each a 16-bit two's complement number.

======  ===============================  ===================
Beat    Bits 63:32                       Bits 31:0
======  ===============================  ===================
0       Zero                             Cell tag in 20:0, zero above
m=1..8  Sample 2m-1                      Sample 2m-2
======  ===============================  ===================

3.2 Pass-through
----------------

A beat whose ``cell_in_tag`` differs from ``inst_id`` appears unchanged on
the ``cell_out_*`` ports exactly three ``clk`` cycles after it was presented
at the ``cell_in_*`` ports. A beat whose tag equals ``inst_id`` is taken by
the instance and is never forwarded: ``cell_out_valid`` is low in its slot.
``cell_out_last``, ``cell_out_tag`` and ``cell_out_data`` are don't-care
while ``cell_out_valid`` is low.

3.3 Intake
----------

The intake frames the beats of its own tag. The first beat of its own tag
after an idle cycle, after a beat with ``cell_in_last`` high, or after a beat
of another tag opens a frame and is taken as the header. A frame is a good
cell when it has exactly nine beats on consecutive cycles, all of its own
tag, with ``cell_in_last`` high on the ninth beat and on no other. A frame
that ends otherwise (``cell_in_last`` before the ninth beat, no
``cell_in_last`` on the ninth, a gap or a change of tag) is malformed. A
malformed frame ends at the beat or gap that breaks it, and a beat of its own
tag that follows a break opens a new frame.

The intake has one staging slot. A frame that opens while the slot is free
claims the slot. A frame that opens while the slot is busy is dropped, and
the drop counter (``DROPS``) counts it once, at the cycle its frame ends. A
frame that claims the slot and is malformed is dropped, counted, and frees
the slot. A good cell in the slot is written into the 32-cell queue when the
queue has room, and the slot is then free.

3.4 Credits
-----------

A credit stands for the staging slot. The dispatcher holds one credit for
each instance after ``rst_n`` and sends a cell to instance k only while it
holds credit k. Instance k returns the credit by a one-cycle pulse on its own
bit k of the chain, when a good cell in its slot has been written into the
queue, or when a frame that claimed the slot is dropped as malformed. A
frame dropped because the slot was busy returns no credit. In an idle
instance the pulse is on ``credit_out`` 21 cycles after the cell's last beat
is on ``cell_in_*``, and the waits of section 6.3 delay it.

Note that a malformed transfer can make more than one frame. Ten beats with
``cell_in_last`` on the tenth, or nine beats with a gap inside, are two
malformed frames, and each that claims the free slot returns a credit. The
dispatcher must therefore never send a malformed cell, and the counts of
``DROPS`` and of returned credits are exact only for well-formed traffic.

Bit k of ``credit_out`` is the OR of bit k of ``credit_in`` delayed by three
cycles and the instance's own pulse delayed by the same three cycles, where k
equals ``inst_id``. Every other bit of ``credit_in`` appears on ``credit_out``
exactly three cycles later. Instances never set a bit other than their own.

4 Result bus
============

4.1 Result word
---------------

The instance gives one result word for each target it finds. A cell that
stops before its first target gives one word with ``hit`` low. The result
word is laid out as in the following table.

======  ===========  =================================================
Bits    Field        Meaning
======  ===========  =================================================
63:43   ``tag``      Cell tag from the header beat
42      ``final``    Last word of this cell
41      ``hit``      A target was found (low only in the single word
                     of a cell with no target)
40:39   ``target``   Target number, 0 to 3, in the order found
38:32   ``atom``     Angle index, 0 to 127
31:16   ``amp_i``    Amplitude I, 16-bit two's complement
15:0    ``amp_q``    Amplitude Q
======  ===========  =================================================

A word with ``hit`` low has ``final`` high and zero in ``target``, ``atom``,
``amp_i`` and ``amp_q``. The words of one cell leave in target order, and
cells leave in the order in which they entered the queue.

4.2 Pass-through and insertion
------------------------------

A word presented on ``res_in_*`` appears unchanged on ``res_out_*`` exactly
three cycles later. The instance inserts its own word only into a slot that
holds no upstream word, so upstream words are never delayed, dropped or
reordered. An own word that is ready waits in the eight-word result buffer
until a free slot passes. ``res_out_data`` is don't-care while
``res_out_valid`` is low.

5 AHB-Lite slave
================

5.1 Transfers
-------------

The slave decodes an 8 KB window (``ahb_haddr[12:0]``) and is selected by
``ahb_hsel``. Transfers follow AHB-Lite. ``IDLE`` and ``BUSY`` transfers get
a zero-wait OKAY response. Burst transfers are taken as a sequence of single
transfers. Responses are OKAY or a two-cycle ERROR. Read data is valid in the
cycle in which ``ahb_hreadyout`` is high with OKAY.

The address map is given in the following table.

=================  ===============  ==========================================
Range              Sizes            Content
=================  ===============  ==========================================
0x0000 to 0x0FFF   16 and 32 bits   Dictionary, one entry per halfword
0x1000 to 0x10FF   32 bits          Registers (section 5.2)
0x1100 to 0x1FFF   any              Reserved, ERROR
=================  ===============  ==========================================

A dictionary entry holds atom I in bits 15:8 and atom Q in bits 7:0, each an
8-bit two's complement number. The halfword at byte address 2h holds channel
h mod 16 of atom h / 16. A 32-bit transfer at a word-aligned address reaches
two entries, with the lower address in bits 15:0. A halfword read returns
the entry in both halves of ``ahb_hrdata``. A byte transfer, a transfer wider
than 32 bits, or an unaligned address in the dictionary range gets ERROR. In
the register range every transfer other than an aligned 32-bit one gets
ERROR, and writes to read-only registers are ignored with OKAY.

5.2 Registers
-------------

The registers are listed in the following table. Offsets are from 0x1000.
Reserved offsets inside 0x1000 to 0x10FF read as zero and ignore writes.
Bits outside the listed fields read as zero and ignore writes.

=======  ==============  ======  ========  =====================================
Offset   Name            Access  Reset     Fields
=======  ==============  ======  ========  =====================================
0x00     ``CTRL``        RW      0         0: ``enable``
0x04     ``LIMIT``       RW      3         1:0: target limit minus one
0x08     ``THRESHOLD``   RW      0         31:0: residual energy threshold
0x0C     ``STATUS``      RO      see text  0: ``stopped``, 1: ``compute_reset``,
                                           13:8: cells in the queue
0x10     ``DROPS``       RO      0         15:0: dropped frames
0x14     ``CELLS``       RO      0         31:0: cells finished
0x18     ``INST_ID``     RO      strap     1:0: ``inst_id``
=======  ==============  ======  ========  =====================================

``stopped`` is high when the synchronized ``enable`` is low and the compute
domain has no cell in progress. It reaches ``STATUS`` a few cycles of each
clock after the condition changes. ``compute_reset`` is high while ``rst_n``
holds the compute domain in reset, as seen through the synchronizer.

``LIMIT`` and ``THRESHOLD`` writes and every dictionary access are accepted
only while ``stopped`` is high. Otherwise the transfer gets ERROR and changes
nothing. Reads of ``LIMIT`` and ``THRESHOLD`` are always accepted. ``CTRL``
can be written at any time. During the data phase of a ``CTRL`` write, for
seven ``hclk`` cycles after it, and whenever ``enable`` is high, the slave
takes ``stopped`` as low, so a value of ``stopped`` older than the write
never lets a guarded access in, even one issued right behind it. Bit 0 of
``STATUS`` is ``stopped`` as the slave takes it, so it is low whenever
``enable`` is high, in the data phase of a ``CTRL`` write and for seven
``hclk`` cycles after it. ``DROPS`` saturates at 0xFFFF. ``CELLS`` counts
cells whose final result word has entered the result buffer, and wraps.
``DROPS``, ``CELLS`` and the queue count are cleared by ``rst_n``.

5.3 Accesses that reach the compute domain
------------------------------------------

Dictionary reads and writes, and reads of ``STATUS`` bits 13:8, ``DROPS`` and
``CELLS``, are carried out in the compute domain by a four-phase request and
acknowledge handshake. The slave holds ``ahb_hreadyout`` low until the
handshake ends, typically 7 to 10 ``hclk`` cycles for a dictionary access and
4 to 6 for a register read, with ``hclk`` at 50 MHz and ``clk`` at 120 MHz.
While ``compute_reset`` is high such a transfer gets ERROR, also when
``compute_reset`` rises during the handshake. A handshake that ends before
``compute_reset`` rises completes with OKAY and the value read before the
reset. A ``STATUS`` read is the exception: while ``compute_reset`` is high it
gets OKAY with no wait states, bit 1 set and bits 13:8 zero. A ``STATUS`` read
gets OKAY also when ``compute_reset`` rises during its handshake. Bits 1:0
show the state in its last data-phase cycle, and bits 13:8 are zero whenever
bit 1 is set. A dictionary write whose handshake the compute reset cuts gets
ERROR and may or may not have reached the bank, so software must repeat it. A
dictionary transfer that starts while ``compute_reset`` is high gets ERROR
without a handshake and changes nothing.

6 Solver
========

6.1 Operation
-------------

With ``enable`` high, the compute domain takes the oldest cell from the queue,
copies its tag, the target limit and the threshold, and runs the
matching-pursuit loop of :doc:`spec`, section 4. The loop ends at the target
limit, when the residual energy falls below the threshold, when the best
score of a pass is zero, or when the new basis vector's energy falls below
its floor. The result words then enter the result buffer. The next cell
starts as soon as the result words have entered.

With ``enable`` low, the cell in progress is finished with its own copy of
the configuration and its results are emitted, and no further cell is taken
from the queue. The intake keeps accepting cells until the queue is full.

6.2 Throughput
--------------

A four-target cell takes at most 2,600 ``clk`` cycles from its first queue
read to its final result word entering the result buffer when the buffer has
room for its words. With the queue never empty and the result bus free, an
instance finishes at least 46,000 four-target cells per second at 120 MHz.

6.3 Solve cycles
----------------

No step of the solver waits on data. A dictionary pass never stalls, each
refit step has a fixed length for a given pick, and the amplitude solve
depends only on the number of targets. The cycles that a cell takes
therefore follow from the number of targets K (the words with ``hit`` high),
from the test that ended its loop and from ``LANES``. The count C runs from
the cycle in which the cell's last beat (``cell_in_last`` high) is on the
``cell_in_*`` ports to the cycle in which its final word is on the
``res_out_*`` ports.

A pass takes P = 2048/LANES + LANES + D + 3 cycles from its start to the
argmax result. Each lane reads 2048/LANES words, and D = 4 is the number of
lane registers from the read counter to the score (the bank port register,
the SRAM capture register, the operand register and the score register).
The last scores enter the magnitude unit one lane a cycle, which takes
LANES - 1 cycles, and the argmax adds four stages. The pass that follows K
targets starts

    A_K = 23 + K (P + 55) + 16 K (K - 1) + 4 max(K - 1, 0)

cycles after the last beat. The first 23 cycles carry the beat through the
link stage, write the 16 samples into the queue, read them into the residual
file and start the broadcast. The refit of pick k (counted from 1) takes
15 + 32k + 4 min(k - 1, 1) cycles from the pass result to its own result, and
the next pass starts 8 cycles later. The hand-over H_K runs from the cycle
in which the solve begins to the final word on ``res_out_*``. H_0 = 4, and
H_K = 5 + K + 6 (K - 1) for K >= 1, of which 6 (K - 1) cycles are the
back-substitution and one cycle is taken by each word.

The count for each test that can end the loop is given in the following
table, where L is the target limit (``LIMIT`` + 1). The energy of the
residual is known 16 cycles after a pass starts, and a pass is abandoned
when the energy test ends the cell.

==================================  ========  ======================================
Loop ended by                       K         C
==================================  ========  ======================================
Energy test                         0 to L-1  A_K + 17 + H_K
Zero best score                     0 to L-1  A_K + P + 1 + H_K
Norm floor of pick K + 1            0 to L-1  A_K + P + F_K + H_K
Target limit                        L         A_K - 7 + H_K
==================================  ========  ======================================

F_K = 29 + 32K + 4 min(K, 1) is the time from the pass result to the end of
the norm test of pick K + 1.

A cell with no target ends on the energy test when the energy as loaded is
below 16 times ``THRESHOLD``, and on the zero score or the norm floor
otherwise. At four lanes P is 523, and the counts are those of the following
table. Release 1.2 and earlier, at 120 MHz, had D = 3, P = 522, a refit of
10 + 32k + min(k - 1, 1) cycles with the next pass 6 cycles later, a
back-substitution of (K - 1)(K + 8)/2 cycles, F_K = 27 + 32K + min(K, 1)
and A_K - 5 + H_K at the limit, for 2,520 cycles at K = 4.

=====  ======  ==========  ==========  =====
K      Energy  Zero score  Norm floor  Limit
=====  ======  ==========  ==========  =====
0      44      551         579
1      624     1,131       1,195       600
2      1,245   1,752       1,848       1,221
3      1,898   2,405       2,533       1,874
4                                      2,559
=====  ======  ==========  ==========  =====

The counts hold exactly for a cell that finds the instance idle and its
result slots free, which means:

* The synchronized ``enable`` is high, no other cell waits in the queue, and
  the final word of the cell before has been written into the result buffer
  no later than 18 cycles after the last beat, which is the cycle after the
  cell's own last queue write, and no load of another cell meets the cell's
  own queue writes.
* The result buffer holds no earlier word when the cell's first word is
  pushed, and no upstream word on ``res_in_*`` takes a slot in which one of
  the cell's words is due.

A cell that waits in the queue is taken in the cycle in which the final word
of the cell before is written into the result buffer, two cycles before that
word is on ``res_out_*`` if it leaves at once. When both final words leave at
once, the second comes C - 20 cycles after the first. Queue writes give way
to the solver's queue reads (section 8), so a frame that ends while the
solver loads another cell reaches the queue up to 16 cycles later for each
load that meets its writes, and at most two loads can, so up to 32 cycles
later. A word waits one cycle for each slot that an upstream word takes, and
the first word of a cell is not pushed until all of the cell's words fit into
the free entries of the result buffer. These waits add to C, while the solve
itself keeps its count. A cell that waits for ``enable`` gives its final word
C - 16 cycles after the first ``clk`` edge that follows the end of the
enabling ``CTRL`` write, or one cycle later when the two edges nearly
coincide.

At the ports of ``omp_row`` every count grows by nine cycles, because a beat
for instance k passes k instances and the words of instance k pass 3 - k, at
three cycles each.

7 Resets
========

Each reset is released synchronously to its own clock and can be asserted
asynchronously. The least pulse is four ``hclk`` cycles, with ``clk``
running. A fall of ``rst_n`` takes effect just after the second rising
``clk`` edge that samples it low, and ``hresetn`` takes effect at once.
Every port accepts a transfer in the first cycle after its reset rises.

A reset of ``rst_n`` alone clears the link stages, the intake, the queue, the
solver, the result buffer and the counters. A frame cut by ``rst_n`` is lost
whole. The dictionary and the configuration registers keep their values.
AHB transfers that need the compute domain get ERROR while it is in reset.

A reset of ``hresetn`` alone clears the slave and ``CTRL``, so the solver is
disabled. ``LIMIT`` and ``THRESHOLD`` keep their values while ``hresetn`` is
low, so the compute domain never copies a value that is changing. They read
as their reset values from the first ``hclk`` cycle after ``hresetn`` rises
and take them on the second ``hclk`` edge, unless a write lands on that edge.
The compute domain finishes the cell in progress with its own copy of the
configuration, emits its results, and then takes no more cells from the
queue. The intake keeps accepting cells. A handshake cut by either reset
neither repeats nor invents a transfer. A dictionary write cut by ``hresetn``
gets no response and may or may not have reached the bank.

8 Ordering
==========

Requests that meet on one resource are resolved as in the following table.

===========================================  ===========================================
Case                                         Outcome
===========================================  ===========================================
Upstream result word and own word ready      Upstream word passes, own word waits
in the same cycle
Staging-slot drain and solver queue read     Solver read first, drain waits a cycle
in the same cycle
Frame opens in the cycle the slot frees      Frame claims the slot
AHB write to ``CTRL`` while a cell runs      Write takes effect, cell finishes
Write to ``LIMIT`` while not stopped         ERROR, value unchanged
Two dictionary accesses                      In AHB order, one handshake each
Frame end as ``rst_n`` takes effect          Frame lost, no credit, not counted
===========================================  ===========================================
