==============================
r15: release 2.1, both grades
==============================

r15 is the sign-off of release 2.1: the layout of run r14, with its spare
cells and revision ties, signed off from a fresh clone as ``venosa_hdr``
against the 1.1 GHz limits and as ``venosa_hdr_1200mhz`` against the 1.2 GHz
grade's limits, first with ``make signoff`` and then with ``make release``
and its release bars.

.. image:: r14_spares.png
   :width: 600

The floorplan of run r14 with the spare groups and revision ties marked. The
layout is byte for byte that of r14, so r14's pictures stand.

Sign-off from a fresh checkout
------------------------------

A fresh clone of commit ab08cf6, with the specification's locked limits and
testbench provided beside it, built the layout and views and ran ``make
signoff`` (without ``--record``) in 41 minutes on 8 threads. Its synthesized
netlist and its final DEF are byte-identical to those of run r14's working
build. Both configurations ended in SIGNOFF PASS, 29 passed each, with the
lock and the record compared (22 of 22 figures within their bound of
runs/signoff.csv, which commit b87570b wrote from r14). The same clone then
ran ``make release``, which rebuilt no stage, in 42 minutes, and both
configurations ended in SIGNOFF PASS under the release bars, 29 passed each,
with nothing open. tb/pending is empty.

``make signoff``:

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff/venosa_hdr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  crossings    9 of 9 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 282 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  macros       7 of 7 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  electrical   13 of 13 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 503 s
   PASS  corners      11 of 11 items passed, 507 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  rtl          7 of 7 items passed, 632 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  exceptions   3 of 3 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  clocks       13 of 13 items passed, 1019 s
   PASS  sdc          21 of 21 items passed, 1020 s
   PASS  constrained  19 of 19 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: venosa_hdr_1200mhz (block, asap7); logs in build/signoff/venosa_hdr_1200mhz
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  crossings    9 of 9 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  macros       7 of 7 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  corners      11 of 11 items passed, 470 s
   PASS  slack        36 of 36 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  routing      6 of 6 items passed, 769 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  drc          3 of 3 items passed, 984 s
   PASS  exceptions   3 of 3 items passed, 1008 s
   PASS  clocks       13 of 13 items passed, 1009 s
   PASS  sdc          21 of 21 items passed, 1009 s
   PASS  constrained  19 of 19 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1035 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make release`` (release bars):

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff-release/venosa_hdr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  crossings    9 of 9 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 284 s
   PASS  grid         7 of 7 items passed, 380 s
   PASS  macros       7 of 7 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  corners      11 of 11 items passed, 565 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  exceptions   3 of 3 items passed, 1273 s
   PASS  clocks       13 of 13 items passed, 1273 s
   PASS  sdc          21 of 21 items passed, 1274 s
   PASS  constrained  19 of 19 items passed, 1274 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: venosa_hdr_1200mhz (block, asap7); logs in build/signoff-release/venosa_hdr_1200mhz
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  crossings    9 of 9 items passed, 180 s
   PASS  placement    4 of 4 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  macros       7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   13 of 13 items passed, 420 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  corners      11 of 11 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  gatesim      24 of 24 items passed, 863 s
   PASS  routing      6 of 6 items passed, 930 s
   PASS  clocks       13 of 13 items passed, 972 s
   PASS  exceptions   3 of 3 items passed, 972 s
   PASS  sdc          21 of 21 items passed, 972 s
   PASS  constrained  19 of 19 items passed, 973 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  power        4 of 4 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks
------------------------

Each of the two runs ended with the own checks and the hold-cell report, with
the same lines, which equal r14's:

::

   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.95% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 9.85% SLVT of 66818 cells
   PASS hold buffers: 0.92% of the standard-cell area
   NOT APPLICABLE clock-path slew: no set_max_transition -clock_path in constraints/1200mhz/func.sdc constraints/1200mhz/shift.sdc
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned, fixed in place, revision 0x02 on its ties
   hold cells: 1510 new (540 reach an SI pin), 1882 HB cells (551 reach an SI pin)

The views step of ``make signoff`` passed its own checks as well:

::

   PASS views
   PASS LEF comparison: outline and every pin's layer and rectangle equal to reference/venosa_hdr_1.2_pins.tsv
   PASS trial route
   PASS skew view: build/flow/views/skew_schedule.rst, every offset within 15 ps of plan

The figures of every report equal those of run r14, since the layout is the
same. They are tabulated in the r14 record against release 2.0.

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of commit 8f02573 beside the
locked files, ran ``make ci`` in 18 minutes and ended with "ci: 10 passed,
0 failed". It ran the constraint check, ``make test-units`` (with the
revision tie-swap mutant, all 8 bits caught, and the cell models' case),
``make bench`` at 0.909 and 0.833 ns, the flow's and the checks' cases
(floorplan check 36 of 36, own checks 67 of 67), the early sign-off and the
lock, design, bench, mutant and coverage checks of both configurations, the
flow to global placement with its constraint and floorplan checks, and the
equivalence proof of the placed netlist (EQUIVALENT, exit 0). Commit ab08cf6
adds only documents and the r14 record to 8f02573.

An earlier fresh clone of commit b87570b ended ``make signoff`` of
``venosa_hdr`` in SIGNOFF PASS (29 passed) and was stopped during the grade's
run, because commit 8f02573 then gave the floorplan check's case spare cells
and turned a missing setting from a crash into a fault. That change touched
no stage of the layout.

What was not run
----------------

``make bench`` with the binner's queue probe ran in CI and not in this run.
There it measured the binner's queue slack at 2 cycles in every run with a
frame, at 0.909 and at 0.833 ns, as in release 2.0. The SRAM figures rest on the SRAM's typical-only view and are estimates, and
so are power and IR drop. No metal fix has been made with the spare cells.
