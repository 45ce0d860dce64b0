.. ==========================================================================
.. 002-ci-checks.rst   Placement checks seen failing on bad inputs
.. ==========================================================================

=======================================
Run 002: placement checks on bad inputs
=======================================

1 Cause
=======

``make ci-flow`` ends with ``flow/ci_check.tcl`` on the globally placed
database. It must fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. Each of these
was seen to fail once before the check was trusted.

2 Findings
==========

The first run of the check on the development top failed on real faults.
The lockup latch and its tie cell, which scan stitching adds after the grid,
had no supply connection, and the basis SRAM stood 0.34 um past the east
core edge because the macro placer snapped it to a track. ``gpl.tcl`` now
connects supplies after stitching, and the macros are placed at exact
locations. Cells that global placement leaves across a halo edge are not
judged, because legalization moves them. The grid is checked without the
cells, which stand off their rows before legalization.

::

    FAIL macro u_refit.u_basis.u_mem: outside the core
    FAIL supply: scan_lockup/VDD is not on VDD or VSS
    FAIL supply: VDD grid is cut

Faults were then put into copies of the constraints and of the placed
database outside the repository. The results are listed in the following
table.

==========================================  ===========================================
Fault                                       Check output
==========================================  ===========================================
Unknown port in an input delay list         ``get_ports strap_id matches nothing``
Maximum output delay of scan_out removed    ``There are 8 unconstrained endpoints.``
Bank moved within 5 um of its neighbour     ``within 20.0 um of u_bank0.u_mem``
Bank unlocked and turned to R0              ``placement status PLACED``, ``orientation R0``
Supply pin of a buffer disconnected         ``_19836_/VDD is not on VDD or VSS``
==========================================  ===========================================

3 Result
========

On the real design the check passes: the functional and shift constraints
match every name, no endpoint is unconstrained, the six macros are locked,
inside the core, in their orientations and 20 um apart, and every supply
pin is on VDD or VSS with an unbroken grid.

4 Not checked
=============

Unconstrained endpoints are judged in the functional mode only, because the
shift constraints are read after it into the same session. The shift mode's
endpoints are left to the sign-off command's early run.
