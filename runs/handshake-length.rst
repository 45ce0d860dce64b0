.. ==========================================================================
.. handshake-length.rst   Wait states of the handshake transfers
.. ==========================================================================

======================================
Wait states of the handshake transfers
======================================

1 Question
==========

``doc/interface.rst`` section 5.3 gave a handshake of typically 6 to 10
``hclk`` cycles for every transfer that reaches the compute domain, while
the block bench of release 2.2 saw 4 or 5 wait states on a ``STATUS`` read
(``runs/s35-release-2.2.rst``, section 6). The counts below were made to
give the sentence figures for each kind of access.

2 Method
========

Runs W1 and W2 use a copy of ``tb/omp_tb.sv`` outside the repository, on
the RTL of commit 3dd31a2 (the same as release 2.2, commit 9583ad6), with
two lines added: one in ``execute_requests`` and one at the end of
``status_read``, each printing the address, direction, response and wait
states (cycles with ``ahb_hreadyout`` low in the data phase) of every
transfer that completes. The copy ran under the simulator with the kit's
cell and SRAM models, no cell delays, seed 1, ``hclk`` at 20 ns and the
bench's random ``hclk`` phase. Only transfers that got OKAY are counted.
The copy is not committed, since it adds no check.

3 Counts
========

=====  ========  ===========================================  ============  ============  =================
Run    ``clk``   Tests                                        Dict. read    Dict. write   Register read
=====  ========  ===========================================  ============  ============  =================
W1     8.333 ns  basic, randdict, rreset, hreset, ahb,        7: 133        7: 77         4: 613
                 status_reset, workload                       8: 13         8: 23         5: 746
                                                              9: 1,121      9: 7,140
W2     7.5 ns    ahb, randdict, status_reset, workload        7: 34         7: 21         4: 137
                                                              8: 42         8: 3,069      5: 144
                                                              9: 3
=====  ========  ===========================================  ============  ============  =================

Each entry is wait states: transfers. Register read means a ``STATUS``,
``DROPS`` or ``CELLS`` read through the handshake. Beside these, ``STATUS``
reads took 1 to 3 wait states only where ``compute_reset`` rose during the
handshake (W1 24, W2 12) and none while it was high (W1 119, W2 49), as
section 5.3 states; all other register accesses took none.

W1 and W2 show 7 to 9 and 4 or 5. Ten wait states for a dictionary access
and six for a register read were counted with random ``clk`` periods of
7.5 to 8.3 ns and random phases over several thousand transfers in a count
that was not repeated here; W1 and W2 do not show them.

4 Decision
==========

The sentence gives both kinds, typically 7 to 10 ``hclk`` cycles for a
dictionary access and 4 to 6 for a register read, with ``hclk`` at 50 MHz
and ``clk`` at 120 MHz (commit 3dd31a2), and the README no longer lists
it. No design, constraint or view file changed, so no layout or sign-off
run was made; the figures of release 2.2 (S39 to S42) stand.

5 CI
====

``.ci/run`` with an empty ``HOME`` passed 11 of 11 on a fresh clone of
commit 3dd31a2 in 1,394 s. The longest steps were ``check_tests`` (711 s),
``reset_tests`` (540 s) and ``signoff_function`` (526 s); the run took
about twice as long as those of release 2.2, and its cause was not looked
into.
