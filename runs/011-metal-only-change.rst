.. ==========================================================================
.. 011-metal-only-change.rst   Module gate reset term on metal alone
.. ==========================================================================

=====================================
Flow run 011: metal-only change
=====================================

1 Cause
=======

The flat row of release 1.1 met setup by +0.043 ns at slow, from ``rst_n``
to the enable of the module clock gate of lane 2 in ``u_omp2``. The worst
paths from ``rst_n`` on that row, timed flat as ``make check-row`` times
them (func, slow, layout of flow run 009), are given in the following table.

======================================================  ============  ======================
Endpoint (in each of the four blocks)                   Slack (ns)    Check
======================================================  ============  ======================
``g_lane[2].u_lane.u_module_gate.u_cell/GATE``          +0.043 to     clock gate setup
                                                        +0.067
``g_lane[3].u_lane.u_module_gate.u_cell/GATE``          +0.082 to     clock gate setup
                                                        +0.106
``u_bank3.read_q/RESET_B``                              +0.195 to     recovery
                                                        +0.219
``g_lane[1].u_lane.u_module_gate.u_cell/GATE``          +0.517 to     clock gate setup
                                                        +0.541
``g_lane[2].u_lane.bank_addr[7]/D``                     +0.639 to     setup
                                                        +0.664
======================================================  ============  ======================

The module gates of release 1.1 open during reset on ``~core_rst_n``, and
``core_rst_n`` is ``reset_seen | rst_n``, so its rise follows the port
through the OR gate and the block's reset buffers to the gates' enables.
Their clock pins sit at the top of the gated trees, about 0.8 ns earlier
than the registers behind them, so the enable has 0.8 ns less than a
register's data input would have. Release 1.0 had no module gates, and its
worst release path was ``bank_addr[8]`` at +0.106 ns.

2 Change
========

``eco/module-gate-reset.patch`` lets the module gates of the four lanes and
the refit open during reset on ``~reset_seen``. ``reset_seen`` is the second
stage of the ``rst_n`` synchronizer, low in every cycle in which
``core_rst_n`` is low, so each module gate still opens whenever a gate
behind it does. The gates of the intake and the residual file take no reset
term. The locked bench passes on the patched RTL (S18, and CI).

``flow/metal_eco.tcl`` makes the change on the routed database of flow run
010 and writes flow run 011. It finds the compute reset's nets from
``reset_seen`` (the OR gate with the buffered port, 208 nets behind it with
their polarity), traces each module gate's enable back to them and rebuilds
the cells on that path that also feed other logic from spares, with
``reset_seen`` in place of the compute reset. The paths that it found are
given in the following table.

=====================  ==============================================  =========================
Gate                   Path from the compute reset to ``GATE``         Spares
=====================  ==============================================  =========================
Lanes 0, 2, 3          NAND2 (shared) to OR4 (shared) to NAND2B        NAND2, then NOR2, NOR2
                                                                       and NAND2 for the OR4
Lane 1                 NAND2B (shared) to OR4 (shared) to NAND2B       As above, the NAND2B as
                                                                       a NAND2 on ``reset_seen``
Refit                  NAND2                                           None, input rewired
=====================  ==============================================  =========================

``reset_seen`` reaches the five new inputs through a spare ``buf_8`` beside
its register and a spare ``buf_2`` beside each input.

With the module gates off the port's path, the read register of bank 3 set
the margin of the release at +0.062 ns in the flat row, because the
compute reset reaches it through some twenty small repair buffers across
the core. The script therefore also drives the clear pins within 0.2 ns of
the worst recovery slack from ``rst_n`` (here only ``u_bank3.read_q``, at
+0.652 ns in the block) from a branch of two spare ``buf_8``, one beside
the OR gate and one beside the register.

3 What changed
==============

The change used 24 spares and added, moved, resized or removed no cell
(``frozen`` of S18). The spares are given in the following table by
group.

=========  ===============================================  ===============
Group      Spares                                           Used for
=========  ===============================================  ===============
g043       ``buf_2``, 2 ``nand2_1``, 2 ``nor2_1``           Lane 0
g060       ``buf_2``, 2 ``nand2_1``, 2 ``nor2_1``           Lane 1
g080       ``buf_2``, ``nand2_1``                           Lane 2
g087       ``nand2_1``, 2 ``nor2_1``                        Lane 2
g102       ``buf_2``, 2 ``nand2_1``, 2 ``nor2_1``           Lane 3
g056       ``buf_2``                                        Refit
g068       ``buf_8``                                        ``reset_seen``
g135       ``buf_8``                                        Compute reset
                                                            branch
g119       ``buf_8``                                        Bank 3 read
                                                            register
=========  ===============================================  ===============

61 nets lost their wires and were routed again: 24 new nets
(``eco_*``), the 13 tie nets of the groups whose spares were taken, and
24 nets of the base whose pins changed (``reset_seen``, the compute reset
net ``_001698_`` at the OR gate and the refit's reset buffer net, the lanes'
``reading`` and ``bank_en``, their ``start`` and access terms and the
nets into and out of the rebuilt OR4 paths). The router found no violation
and no antenna, so no spare diode was used. The list is in
``build/omp_eco/eco_record.txt``.

The masks of the two GDS files are compared by ``mask_diff`` (``make
check-block-eco``). Metal2 to Metal5 and Via1 to Via4 differ, and every
other mask (TopMetal1 and TopVia1, Metal1, the contacts, poly, diffusion and
wells) is unchanged. All eight signal metal masks change because the new
branch of ``reset_seen`` runs from the north of the core to the lanes in
the south and the refit in the east, and the rerouted nets of the base
used every signal layer.

4 Result
========

The change was judged by its own configuration ``signoff/omp_eco.toml`` in
S18, and the row laid out on its views by S19 and ``make check-row``, in
the call of ``make signoff`` of ``runs/s17-release-1.2.rst``. The worst
release of ``rst_n`` in the flat row (``flat_timing``, func, slow) is given
in the following table.

=====================================  ==========  ===================================
Layout                                 Slack (ns)  Endpoint
=====================================  ==========  ===================================
Release 1.1 (flow run 009)             +0.043      Module gate of lane 2, ``u_omp2``
Run 011, module gates only             +0.062      ``u_omp1/u_bank3.read_q``
                                                   (recovery)
Run 011                                +0.226      ``u_omp1/g_lane[3].u_lane.valid2``
                                                   (recovery)
=====================================  ==========  ===================================

The middle line is the change without the branch of section 2, timed in
the working build before that part was added. The worst setup path of the
flat row is now the read of bank 0 into ``u_omp2/u_bank0.rdata_q[14]`` at
+0.104 ns, inside the block, and its worst hold path +0.103 ns at fast.

The block's figures before and after the change are given in the
following table.

===========================================  ===========  ===========
Figure                                       Base (S17)   Change (S18)
===========================================  ===========  ===========
Setup, slow                                  +0.027 ns    +0.033 ns
Hold, fast                                   +0.090 ns    +0.091 ns
Recovery from ``rst_n``, slow                +0.606 ns    +0.750 ns
Power, four-target load, typical             22.801 mW    22.804 mW
Static IR drop                               0.138%       0.138%
Cells added, removed, moved or resized       none         none
===========================================  ===========  ===========

The worst setup path of both is the read of bank 0 (``u_bank0.u_mem`` to
``rdata_q``), whose margin comes from the base (``runs/010-spare-cells.rst``).

The locked bench passed on the patched RTL and on the synthesized and
final netlists (bench and gatesim of S18), equiv proved the change's
netlist equal to the patched RTL synthesized, and the mutants of the
patched RTL were caught 30 of 30 and 20 of 20.

5 Decisions
===========

- The ``[frozen]`` table of ``signoff/omp_eco.toml`` starts from the base's
  final DEF, not its database: the command's OpenROAD stopped on the
  router's database (schema revision 0.139 against 0.129, a ``--only
  frozen`` run in the working build). From the DEF the check passed 11 of
  11.
- The spare map bounds the reach of the groups as placed and gives the
  reach of the free spares beside it. On the changed layout the taken
  spares left a cell 128.9 um from the nearest free ``buf_8`` while every
  group still stood within 91.4 um, and the check would have failed on the
  use of spares itself. It now also fails when a base type has no free
  spare left.
- The second part of the change (the branch for the clear pin of bank 3)
  was added after the flat row of the first part gave +0.062 ns, below the
  +0.106 ns target. A stronger fix of the compute reset's repair chain in
  the base would have changed the base, which is frozen once signed off.
- All eight signal masks were accepted. The new ``reset_seen`` branch runs
  across the core, and no routing of the change on fewer layers was tried.
- ``signoff/omp_row.toml`` reads the change's views (``block_views``), since
  the row is laid out on them. Its RTL checks keep the frozen RTL.

The run 011 of ``runs/runs.csv`` was built at commit ab70b3b, and the call
of S17 to S19 built it again at 269a393 with the same figures (setup
+0.104 ns, hold +0.103 ns at the flow's timer).

