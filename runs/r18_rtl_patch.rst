===================================================
r18: release 2.2 with the used cells out of the RTL
===================================================

r18 signs release 2.2 off again after its RTL patch was written as a register
file change. In the patch of run r16 the used flip-flop stayed in its spare
group under its spare's name, and the group kept all fifteen cells. Now
FRAME_DONE is bit 5 of the register file's sticky status register
(``u_reg_file.status[5]``), and spare group 18 leaves out the six cells that
the fix uses, so no spare in the RTL keeps the name of a cell that carries
the fix (Venosa-HDR specification, section Frame-done metal fix, RTL). The
change list, the fix's layout and every figure of that layout are run r16's:
nothing in the layout's inputs changed, and the fresh clone below built it
again byte for byte.

.. image:: r16_fix.png
   :width: 600

The fix's nets, pictured for run r16 (``make eco-picture``); the layout of
this run has no shape that differs from it.

The run also adds three checks: ``make eco-precheck`` (the equivalence and
RTL checks on the change list applied before routing), the clear-wins case
in ``make eco-units``, and a read of FRAME_ACTIVE and FRAME_DONE together in
the patched registers run. The spare-cell check learned the new patch.

Probes in the working build
---------------------------

Before anything else, the sign-off command's equivalence and RTL checks of
``venosa_hdr_frame_done`` ran with ``--only equiv,rtl`` on run r16's layout
against the new patched RTL and its synthesis. They matched the RTL's
``u_reg_file.status[5]``, held true, to the layout's
``g_spare_core[18].u_spare.u_flop_0``, which holds the bit inverted, so the
bit needs no second group to be held true::

   PASS  equiv        6 of 6 items passed, 75 s
           pass registers: 12836 of 12836 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 432 s
           pass registers: 12237 of 12790 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 553 compare points that rest on random runs are the same count as in run
r16, and the status bit is not among them (points.txt of the check).

A copy of the patched RTL in which a STATUS clear wins over a finish in the
same cycle passed all twelve runs of the patched bench at 0.909 ns and
failed the register file's unit bench::

   FAIL at cycle 1334: finish 0 cycles from a clear, bit 0 before: register 0x02 = 0x0000, expected 0x0020

tests/cases/frame_done_clear_wins.sh now makes that copy and fails unless
the unit bench catches it. It was seen to fail on release 2.1's RTL, whose
status update it cannot change.

The patched registers run now starts a frame while FRAME_DONE is still set
by the frame before and reads STATUS a line before that frame's finish,
expecting 0x0120. All twelve runs passed at 0.909 and 0.833 ns. A copy of
the RTL that drops FRAME_ACTIVE while FRAME_DONE is set passed the registers
run with the earlier vectors and fails it with the new ones::

   registers        FAIL, simulator exit 1: BENCH FAIL register 02 read 0020, expected 0120 under mask ffff

The spare-cell check had read the patched netlist as one that keeps every
spare under its name. On the new patch it failed on the 348 fix-usable cells
that the patched netlist keeps inside a generate block of their group (6 in
each of 58 groups). With a change list it now requires each used cell to be
absent from its group, under its own name or in such a block, and finds the
others under either. It passes on the fix's layout with the patched netlist
and fails with release 2.1's netlist on all six used cells::

   FAIL spare cells: synthesized netlist: g_spare_core[18].u_spare.u_flop_0 is used by change list line 6, so the patched RTL must take it out of its group

Its fixture's patched netlist follows the new patch, and a new case keeps a
used flip-flop in its group's block (26 of 26 cases of both spare-cell
fixtures pass). ``make eco-own-checks`` passed in the working build before
the clone's sign-off was started again, and ``make eco-views`` passed there
in its first minutes.

Sign-off from a fresh clone
---------------------------

A clone of commit 77be4ae, with the specification's locked limits and
testbench provided beside it (rsync of the lock changed no file, LOCK PASS),
built release 2.1's layout with ``make final`` in 3.5 minutes on 8 threads.
Its ``make signoff`` was stopped in its second configuration when the
spare-cell check's failure above was found, and the clone was brought to
commit ebd7f34, which changes only that check, its fixture and cases and the
specification. The clone then ran ``make signoff SIGNOFF_FLAGS=--record``
from the start, in 121 minutes on 8 threads, with CI beside it for
part of the time. It ended with status 0, every own check passing on both
layouts::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_frame_done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record option writes each configuration's figures to runs/signoff.csv
instead of comparing them, so the record check reads N/A above. The four
configurations' figures equal the rows of runs/signoff.csv before the run
except one: ``synth_cells`` of both fix configurations, the patched RTL's
reference synthesis, went from 59,252 to 59,607. Commit 3c305d3
carries that change.

The checks before routing (``make eco-precheck``), on the apply stage's
DEF::

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          7 of 7 items passed, 519 s

and the fix's checks in ``venosa_hdr_frame_done``::

   PASS  frozen       15 of 15 items passed, 556 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 1514 s
   PASS  routing      6 of 6 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  lvs          7 of 7 items passed, 775 s
   PASS  goals        9 of 9 items passed, 0 s

The goals read 0 cells added, removed, moved and resized and 15 nets
rerouted of at most 16, as in run r16.

and the project's own checks on the fix's layout, among them::

   PASS eco nets: 12 rerouted nets in M1 M2 M3 M4 M5 V1 V2 V3 V4, 2 revision nets spliced locally
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned with the 15 changes
        of eco/frame_done/changes.tsv, fixed in place, revision 0x03 on its ties

The clone's synthesized netlists and final DEFs of both layouts, its patched
synthesis and its apply-stage DEF are byte-identical to the working build's.
Its GDS files differ in bytes, and the project's GDS comparison
(scripts/gds_layer_diff.py) finds no layer whose shapes differ between the
clone's fix GDS and the working build's.

The clone was then brought to commit 3c305d3 and ran ``make release``,
which ran no layout or synthesis stage again, in 111 minutes on 8 threads
with CI beside it for 22 of them. All four configurations ended in SIGNOFF
PASS under the release bars, with nothing open, and the target ended with
status 0::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

with, in ``venosa_hdr_frame_done``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  rtl          7 of 7 items passed, 918 s
   PASS  frozen       15 of 15 items passed, 449 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

CI
--

``.ci/run`` with an empty HOME and a bare PATH, in a clone of its own at
commit 77be4ae, ended with ``ci: 13 passed, 0 failed`` in 19.8 minutes,
beside the sign-off above. In another clone at commit 3c305d3 it ended
with ``ci: 13 passed, 0 failed`` in 22.4 minutes beside ``make release``,
the spare-cell check's new case and the clear-wins case among its passes::

   PASS checks_spare_cells_eco: the unpatched RTL's netlist given as the synthesized netlist
   PASS checks_spare_cells_eco: a used flip-flop left in its group's generate block by the patched RTL
   frame-done clear wins PASS: the unit bench catches the mutant: FAIL at cycle 1334: finish 0 cycles
   from a clear, bit 0 before: register 0x02 = 0x0000, expected 0x0020

Figures
-------

The layout is run r16's, byte for byte, so its timing, clock, power, IR,
cell and area figures are those of runs r16 and r17. What the patch changes
are the figures of the patched RTL: its reference synthesis has 59,607
cells (59,293 logic cells, 12,853 registers) against 59,252 in run r16. It
holds the bit in a register of its own with gates of its own, and the six
fix-usable cells of every group sit in a generate block. The mutants caught
stay 93.3% (28 of 30) and 95% (19 of 20), with the same three survivors as
in release 2.0, none of them in the status bit's logic. Line and branch
coverage stay 99.7% and 99.2%.

Not run
-------

``make release-2.1`` was not run again: release 2.1's commit and layout are
unchanged since run r17 rebuilt it. The software poll stays two reads at
fixed times, not a loop. The clear-wins copy was run through the top-level
bench at 0.909 ns only.
