.. ==========================================================================
.. row-reset.rst   Reset distribution of omp_row and its recovery
.. ==========================================================================

===================================
Row reset distribution and recovery
===================================

1 Run
=====

The row was laid out on the block's final views with ``make row-final`` and
timed flat with ``make check-row``. The flat timing failed on one path
group only, the recovery of ``rst_n`` at the slow corner::

    FIGURE row_setup_slack_slow_ns -0.450
    FAIL flat_timing: slow setup slack -0.450 ns from rst_n to u_omp3/u_link.c2_credit[3]$_DFF_PN0_/RESET_B

Every other figure of the check passed. The budget of ``rst_n`` stays at
3.0 ns outside the row, and the blocks are unchanged.

2 Cause
=======

The row's port buffer drove the four ``rst_n`` pins over one net, and the
slew repair broke it into two chains of small buffers, one to the west and
one to the east. The path to ``u_omp0`` from the row's own timer (slow
corner, extracted) is given below::

    3.000    3.000 ^ input external delay
    0.006    3.006 ^ rst_n (in)
    0.248    3.253 ^ input351/X (sg13g2_buf_4)
    0.360    3.613 ^ load_slew703/X (sg13g2_buf_4)
    0.469    4.081 ^ load_slew704/X (sg13g2_buf_2)
    0.030    4.111 ^ u_omp0/rst_n (omp)

The chain to ``u_omp3`` (``load_slew705`` and ``load_slew706``) reached its
pin at 4.305 ns with a slew of 0.33 ns, about 1.3 ns after the budget edge.
The clock reaches the blocks' ``clk`` pins in about 0.7 ns. Each buffer of
a chain drives more than 1 mm of wire, and ``hresetn`` was built the same
way from a ``sg13g2_buf_2``. The shared pins sit at the centre line, so the
pin position was not the cause.

The repair that built the chains cannot see the miss. The row has no
registers, so its port delays count from the ideal clock edge, while the
blocks' models fold their own clock insertion into the recovery arc at
``rst_n``. The row's timer does report those arcs
(``report_checks -to u_omp3/rst_n`` shows 2.601 ns of library setup time
against ``u_omp3/clk``), but it gives the path 1.920 ns of slack. The flat
timing counts the same budget from the blocks' mean register arrival of
2.37 ns, which removes that slack. A timing-driven repair in the row would
need a margin of about 2.4 ns, and that margin would apply to every path,
including the bus ports whose block arcs already exceed the row's own view
of their budget.

3 Fix
=====

After the clock trees, the place stage builds a tree for ``rst_n`` and for
``hresetn`` in the way the clock tree is built. The port buffer becomes a
``sg13g2_buf_16`` beside the port, and it drives one ``sg13g2_buf_16`` midway
between the pins of each pair of blocks, in the channel just above them. Each
branch drives its two block pins. The tree nets are held out of the slew
and timing repair, and the antenna diodes then go in as before. The stage
stops when a reset port does not lead through exactly one port buffer to
the four block pins. That check was seen to fail when the tree was built a second time on
the placed row, whose trunk already ends at the branch buffers::

    rst_n: net351 does not run straight from the port buffer to the blocks

``scan_en`` was left as it is. It is held by case analysis in both modes,
so no path through it is timed, and it has no slew violation.

``flow/row/row.mk`` also gained a recipe for ``final.def`` and ``final.v``.
Without one, make kept their old dates after the final stage and merged
the GDS only at the next call. The recipe fails when either file is older
than the routed row, which was seen with ``final.def`` set back to 2000::

    build/row/final.def is older than the routed row

4 Result
========

The arrival and slew at the block pins from the row's timer (slow corner,
extracted, 3.0 ns of input delay included) are given in the following
table.

===================  ===============  ===============  =============  =============
Pin                  Arrival before   Arrival after    Slew before    Slew after
===================  ===============  ===============  =============  =============
u_omp0/rst_n (ns)    4.111            3.695            0.344          0.159
u_omp1/rst_n (ns)    3.635            3.678            0.230          0.146
u_omp2/rst_n (ns)    3.769            3.577            0.467          0.116
u_omp3/rst_n (ns)    4.305            3.572            0.327          0.112
u_omp0/hresetn (ns)  4.506            3.665            0.609          0.123
u_omp3/hresetn (ns)  4.514            3.574            0.506          0.114
===================  ===============  ===============  =============  =============

The sharper edge also lowers the recovery arc of the block model at
``u_omp3/rst_n`` from 2.601 ns to 2.513 ns. The figures of the whole row
before and after the change are given in the following table.

=========================================  ============  ============
Figure                                     Before        After
=========================================  ============  ============
Flat setup slack, slow (ns)                -0.450        0.197
Flat hold slack, slow (ns)                 0.308         0.308
Flat setup slack, fast (ns)                2.342         2.344
Flat hold slack, fast (ns)                 0.101         0.101
Worst model error, slow (ps)               45            45
Row setup slack, slow, extracted (ns)      -0.458        -0.463
Reset buffers                              10            6
Router violations                          0             0
Wire length (um)                           64,186        67,930
``check-row``                              1 failed      3 passed
=========================================  ============  ============

The worst flat path is now ``rst_n`` to
``u_omp0/u_link.c2_credit[3]$_DFF_PN0_/RESET_B`` at 0.197 ns. The row's own
setup slack is set by the bus ports, as before. The wire length grew by
3.7 mm because each trunk now runs from the centre to both branch points.

5 Not checked
=============

Sign-off was not run on the new layout, and neither the merged GDS's DRC nor
the scan shift mode was repeated. The load on the ``rst_n`` and ``hresetn``
ports rose from about 0.004 pF to 0.018 pF with the larger port buffer,
and the SoC's reset drivers must take it. Each trunk segment runs about
1.9 mm without a buffer, beyond the 1,472 um that the slew repair allows,
and the layer of that wire was left to the router. ``scan_en`` still
reaches the four blocks over one net from a ``sg13g2_buf_4``, and its
settling at a change of mode is not timed anywhere.
