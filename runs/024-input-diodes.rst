.. ==========================================================================
.. 024-input-diodes.rst   Flow run 024 and calls S43 to S52: input diodes
.. ==========================================================================

================================================
Run 024 and S43 to S52: antenna diodes at inputs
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

4 Call with the lock compared
=============================

S47 to S49 are one call of ``make signoff SIGNOFF_ARGS="--record -j 8"``
in a fresh clone of commit b8a2590 beside the working tree, so that the
command found and compared the locked limits (``lock`` 2 of 2 at both
levels). The design, constraint and flow files of b8a2590 are those of
3ef9602, and the clone rebuilt flow run 024 from them: the block's cell
area, setup and hold are those of S44 to the last digit. The call took
60 minutes and ended with exit 2.

- S47 block: SIGNOFF PASS, 30 passed; not applicable frozen, levels,
  faults and record (``--record`` writes the figures in place of comparing
  them). Setup +0.260 ns (slow, func), hold +0.083 ns (fast, func and
  shift, ``g_lane[2].u_lane.bank_wdata[10]`` to ``u_bank2.u_mem/A_DIN[10]``),
  shift output setup +16.914 ns, power 24.87 mW at typical (standard cells
  17.83 mW, SRAMs 7.04 mW, from the command's instance table), static drop
  0.078% on ``VDD`` and 0.120% on ``VSS``, mutants 28 of 30 and 20 of 20,
  lines 99.0% and branches 97.2%.
- S48 row: SIGNOFF OPEN, 27 passed; open parasitics and slack, the two
  'tool:' rows of ``signoff/pending``, tried again with signoff 1.6d:
  411 of 1,827 loaded nets without parasitics (1,823 before the row's
  diodes), port setup -1.156 ns and hold -2.128 ns at slow from the bare
  clock edge. Mutants 27 of 30 and 19 of 20, static drop 0.041%, estimate.
- S49: ``make check-block`` 16 of 16 and ``make check-row`` 5 of 6, as in
  S46. Block: ``clk`` insertion 1.752 to 2.320 ns and skew 0.567 ns at
  slow, ``hclk`` 0.904 to 0.940 ns; SRAM clock lead 0.089 to 0.149 ns at
  slow and 0.039 to 0.067 ns at fast; compute reset at the SRAM pins
  +0.940 ns setup and +2.100 ns hold at slow, +4.567 ns and +0.861 ns at
  fast; idle 13.02% of load; spares within 92.3 um, kept bands 161.6 um;
  ``antenna_gds`` no gate over 200 (1,005 s). Row: flat setup +0.258 ns
  (func, slow) and hold +0.105 ns (fast), release of ``rst_n`` +0.271 ns
  at slow (recovery at ``u_omp0/u_link.s3_cell_valid``; +0.451 ns in run
  023, see below); models against flat timing 34, 21 and 11 ps, worst
  at ``u_omp0/credit_in[0]``;
  ``antenna_gds`` no gate over 200 (1,135 s); mutant proofs 3, 13 and 104
  undecided at 60 s as listed, 23 proved.

The release of ``rst_n`` lost 0.180 ns against run 023 and still keeps
its bar of +0.106 ns. A path report of the flat row at slow (run A2 below)
shows the row's two ``sg13g2_buf_16`` taking 0.57 ns to the pin of
``u_omp0``, and the block's input buffer, 13 repair buffers and one gate
taking 2.76 ns from that pin to the register. The layout of run 023 was not
timed again, so which part of the path changed is not known.

The cell area of the row's own cells rose from 14,737 to 16,905 um2 and
its wire length from 68,053 to 69,904 um with the 389 diodes at its
inputs. With ``runs/signoff.csv`` of release 2.2, a call without
``--record`` fails the row's record check on these two figures (20 of 22
items); the file of this call is committed with these records.

Run A2, in the clone after the call, reported the ``rst_n`` path above
and the load of the row's ports ``rst_n`` and ``hresetn`` (0.0193 and
0.0192 pF; the driver script of the flat check's func session at slow with
the reports added) and timed the closest ``hclk`` to ``clk`` path in shift
apart from the checks, at fast, from ``u_ahb.hs_dict`` to
``u_seq.hs_ack``: +0.186 ns of hold in the block alone (the router's timer
on ``build/omp/final.odb`` with ``final_shift.sdc`` less its driving
cells and ``final_fast.spef``), and +0.179 ns in the flat row, at
``u_omp3`` (the driver script of the flat check's shift session at fast
with that report added). Run 023 gave +0.186 and +0.160 ns.
``make power-breakdown`` in the same clone: 23.21 mW under load and
2.03 mW idle at typical, as for run 023.

S50 to S52 are a call of ``make signoff`` with its default arguments
(no ``--record``) in a fresh clone of commit 2606598, which holds the
records of S47 and otherwise the files of b8a2590; 55 minutes, exit 2.
S50 block: SIGNOFF PASS, 31 passed, ``record`` 23 of 23. S51 row: SIGNOFF
OPEN, 28 passed, ``record`` 22 of 22, open parasitics and slack alone.
S52: ``make check-block`` 16 of 16 and ``make check-row`` 5 of 6 with the
listed mutant proofs. Every figure of the two levels equals S47's and
S48's, and ``clk`` insertion, skew and the flat row's slack equal S49's.

CI (``.ci/run`` with ``env -i`` and an empty ``HOME``, fresh clone of
b8a2590) passed 11 of 11 in 757 s; its floorplan check gives 54.53%, the
listed miss. The same on a fresh clone of f5deccd, which adds the records
of S50 to S52, passed 11 of 11 in 749 s.

Decided on these results: the two 'tool:' rows of the row stay pending
with S48 named in their reasons, since the command gave the same result
again; the README and ``doc/integration.rst`` describe run 024 with the
figures of S47 to S49 and run A2, and say where a figure is older; the
release notes are left as release 2.2 was handed off.

5 Not run
=========

No release was made of run 024, and its views carry no release number.
The release notes keep release 2.2 as it was handed off, with the figures
of flow run 023 and S39 to S42. The layout of run 023 was not timed again
for the release of ``rst_n``.
