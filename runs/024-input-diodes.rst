.. ==========================================================================
.. 024-input-diodes.rst   Flow run 024 and calls S43 to S46: input diodes
.. ==========================================================================

================================================
Run 024 and S43 to S46: antenna diodes at inputs
================================================

1 Fault
=======

The router and the sign-off's antenna check judge an SRAM and an abutted
block by its abstract, so the metal inside them is never summed with the
wire that reaches a gate. A strict copy of the kit's antenna deck, in
which a diode or driver counts on a layer only where the metal up to that
layer joins it (``scripts/antenna_gds.py``), was run with KLayout on the
merged GDS of commit 370b16e (run A1, 6 threads):

- block ``build/omp/final.gds``: no marker (14.0 minutes);
- row ``build/row/final.gds``: 90 gates over 200, in pairs at 45 places
  just inside the west edges of the second to fourth blocks, where the
  abutted nets arrive; all first pass the limit at Metal3, the worst at
  276.0 (17.4 minutes).

2 Mend
======

``flow/diodes.tcl`` (commits e538a26 and 3ef9602) gives each input of the
block a diode beside its pin and beside each gate that the pin drives, and
each SRAM input a diode in the rows of its pin halo beyond the cut rows,
which become a fence for those diodes alone. The diodes go in after every
repair that can put a cell on such a net, and the grt, route, ECO and
finish stages stop on an input without a diode in reach (20 um for pins
and gates, 40 um for SRAM pins). The row does the same for its own inputs.
On the layout of 370b16e the check finds 1,204 of 1,213 targets without a
diode in reach.

Trials on uncommitted states before the committed one, each at the grt
stage: diodes placed at their targets and legalized left 186 targets out
of reach (port pins lie outside the core, SRAM diodes pushed along full
capture rows, up to 79 um); firm diodes under the halo's hard blockage were
refused by the placement check (802 cells); a soft halo band let
legalizing fill it with 1,028 other cells, 593 of them tie cells; firm
diodes may not stand in partial blockages (94 refused), and placed ones
there were lifted out to 75 to 83 um. The fence of the halo rows served
every target. With a reach of 10 um, 8 block and 50 row targets stood
10.0 to 14.8 um away in the full link fences and end strips, so the reach
is 20 um. The incremental second global route kept wires that the diodes'
pins left over capacity in 6 gcells; it now routes afresh (overflow 0).

3 Figures
=========

Flow run 024 is the build of commit 3ef9602 (the same design files as
f8880c7): 1,154 diodes at the grt stage, 9 at detailed routing, none at the
ECO; finish stage setup +0.258 ns, hold +0.105 ns, no DRC or antenna
violation, cell area 1,129,930 um2 (run 023: 1,124,594), no supply pin on
no net. The row adds 389 diodes at its inputs. The abstract's input pins
carry the diodes' diffusion (``cell_in_data[41]``: 4.03 um2 on Metal3).

Calls of ``make signoff SIGNOFF_ARGS="--record -j 8"`` in fresh clones:

- S43, commit d82e1dd: stopped after the block's ``pins`` check found
  2,350 supply pins of the new diodes on no net (mended in 3ef9602).
- S44 to S46, commit b36f5b8, 50 minutes, exit 2. The clone stood outside
  the folder that holds the locked limits, so the ``lock`` check was not
  applicable (the command found no lock folder beside the clone) and
  nothing was compared with the lock.

  - S44 block: SIGNOFF PASS, 29 passed; not applicable lock, frozen,
    levels, faults, record. Setup +0.260 ns, hold +0.083 ns, power
    24.87 mW at typical, antenna 1 of 1.
  - S45 row: SIGNOFF OPEN, 26 passed; open parasitics and slack, the two
    'tool:' rows of ``signoff/pending`` (port setup -1.156 ns, hold
    -2.128 ns from the bare clock edge).
  - S46: ``make check-block`` 16 of 16, ``antenna_gds`` no gate over 200
    (12.7 minutes); ``make check-row`` 5 of 6, ``antenna_gds`` no gate
    over 200 (15.8 minutes), ``mutant_proof`` failing as listed
    (mutants 3, 13 and 104 undecided, 23 proved).

4 Not run
=========

A call with the lock compared was started in a clone beside the working
tree and stopped when the session ran out, before any verdict. CI was not
run on these commits. The integration datasheet and the release notes
still give the figures of flow run 023 and S39 to S42; no release was
made of run 024.
