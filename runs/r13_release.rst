==============================
r13: release 2.0, both grades
==============================

r13 is the sign-off of release 2.0: the layout of run r12, closed at
0.833 ns, signed off as ``venosa_hdr`` against the 1.1 GHz limits and as
``venosa_hdr_1200mhz`` against the 1.2 GHz grade's limits. The run also
rebuilt releases 1.3 and 1.2 from their own commits.

.. image:: r12_layout.png
   :width: 600

The routed layout, small, the same as in r12. The floorplan picture is
r12_floorplan.png.

Sign-off from a fresh checkout
------------------------------

First the working build at commit 28707c0 ran ``make signoff`` with
``--record``, in 32 minutes, and both configurations ended in SIGNOFF PASS.
Its figures went into runs/signoff.csv, which commit 9defff0 holds, so that
the record check has figures to compare with. A fresh clone of 9defff0 with
the specification's locked limits and testbench provided then built the layout
and views and ran ``make signoff`` (without ``--record``) in 35 minutes. Its
synthesized netlist and final DEF are byte-identical to those of the working
build and of run r12. The same clone then ran ``make release``, which rebuilt
no stage, in 32 minutes. The record check found every recorded figure of both
runs within its bound of runs/signoff.csv (22 of 22 for each configuration),
and every figure of the four sign-off reports equals that of the working
build's report of the same configuration, the bench's run time aside.

``make signoff``:

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff/venosa_hdr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  crossings    9 of 9 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 231 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  macros       7 of 7 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 427 s
   PASS  parasitics   3 of 3 items passed, 430 s
   PASS  corners      11 of 11 items passed, 432 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  rtl          7 of 7 items passed, 613 s
   PASS  power        4 of 4 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  routing      6 of 6 items passed, 817 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  exceptions   3 of 3 items passed, 910 s
   PASS  clocks       13 of 13 items passed, 910 s
   PASS  sdc          21 of 21 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 911 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: venosa_hdr_1200mhz (block, asap7); logs in build/signoff/venosa_hdr_1200mhz
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  crossings    9 of 9 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 217 s
   PASS  grid         7 of 7 items passed, 280 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  macros       7 of 7 items passed, 329 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  parasitics   3 of 3 items passed, 445 s
   PASS  electrical   13 of 13 items passed, 445 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  corners      11 of 11 items passed, 448 s
   PASS  power        4 of 4 items passed, 549 s
   PASS  rtl          7 of 7 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 668 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  routing      6 of 6 items passed, 785 s
   PASS  drc          3 of 3 items passed, 821 s
   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  clocks       13 of 13 items passed, 842 s
   PASS  sdc          21 of 21 items passed, 843 s
   PASS  constrained  19 of 19 items passed, 843 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make release`` (release bars):

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff-release/venosa_hdr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  crossings    9 of 9 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 242 s
   PASS  grid         7 of 7 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  corners      11 of 11 items passed, 487 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 591 s
   PASS  macros       7 of 7 items passed, 619 s
   PASS  power        4 of 4 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  routing      6 of 6 items passed, 888 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  clocks       13 of 13 items passed, 963 s
   PASS  exceptions   3 of 3 items passed, 963 s
   PASS  sdc          21 of 21 items passed, 964 s
   PASS  constrained  19 of 19 items passed, 964 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: venosa_hdr_1200mhz (block, asap7); logs in build/signoff-release/venosa_hdr_1200mhz
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 239 s
   PASS  grid         7 of 7 items passed, 279 s
   PASS  macros       7 of 7 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 434 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  corners      11 of 11 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  power        4 of 4 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  drc          3 of 3 items passed, 802 s
   PASS  exceptions   3 of 3 items passed, 861 s
   PASS  clocks       13 of 13 items passed, 861 s
   PASS  sdc          21 of 21 items passed, 861 s
   PASS  constrained  19 of 19 items passed, 862 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  routing      6 of 6 items passed, 889 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold cells: 1450 new (616 reach an SI pin), 1835 HB cells (636 reach an SI pin), written to build/flow/reports/hold_cells.txt

The project's own checks, the same in both runs:

::

   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.54% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 10.54% SLVT of 65276 cells
   PASS hold buffers: 0.87% of the standard-cell area
   NOT APPLICABLE clock-path slew: no set_max_transition -clock_path in constraints/1200mhz/func.sdc constraints/1200mhz/shift.sdc
   hold cells: 1450 new (616 reach an SI pin), 1835 HB cells (636 reach an SI pin), written to build/flow/reports/hold_cells.txt

Release 1.3 rebuilt
-------------------

``make release-1.3`` (as added in commit e19f750) checked commit 04cd538 out
under build/release-1.3/ of the working checkout and ran its own ``make
signoff`` there, in 22 minutes on 8 threads. It laid out revision 2 at
1.1 GHz and signed it off:

::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS utilization: 54.54% against 54.0%
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner

The record check compared its figures with that commit's runs/signoff.csv
(22 of 22), and every own check passed. Its synthesized netlist and final DEF
are byte-identical to those of run r11. The lock was not compared, because no
locked copy of the limits lies beside a checkout under build/. The target's
recipe was later shared with ``make release-1.2`` (commit 8aac87b), with the
same commands.

Release 1.2 rebuilt
-------------------

``make release-1.2`` checked commit c243d04 out under build/release-1.2/ of
the working checkout at commit a084ae2 and ran its own ``make signoff``
there, in 41 minutes on 8 threads. It laid out release 1.1, applied the ECO
and signed off both databases, so the removal of the ECO's locked limits from
this release's signoff/ does not touch it:

::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_defect_count: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check passed on both layouts, and ``make pin-reference`` wrote the
pin table from the rebuilt 1.2 LEF equal to reference/venosa_hdr_1.2_pins.tsv.
The lock was not compared, for the same reason as above.

The bench at both periods
-------------------------

``make bench`` ran all twelve bench runs with the binner's queue probe at
0.909 ns and at 0.833 ns on the same sources, 24 of 24 passing, in 5 s at
each period. The figures are the same at both periods:

::

   FIGURE latency_cycles 2880
   FIGURE row_cycles 820
   FIGURE release_margin_cycles 1
   FIGURE queue_slack_cycles 2

The queue slack is 2 cycles in every run with a frame, as in r11, because no
cycle changed. The grade's sign-off bench runs the same locked testbench at
0.833 ns from the grade's design file, with 97-cycle resets.

Before and after
----------------

Against the release 1.3 layout (r11), sign-off command unless marked own.
r11 was signed off at 0.909 ns only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (1.3) at 0.909 ns
     - r13 at 0.909 ns (``venosa_hdr``)
     - r13 at 0.833 ns (``venosa_hdr_1200mhz``)
   * - setup, func SS / TT / FF
     - +48.0 / +272.9 / +320.1 ps
     - +128.2 / +282.6 / +320.4 ps
     - +52.2 / +206.6 / +244.4 ps
   * - setup, shift SS / TT / FF
     - +215.0 / +299.4 / +348.0 ps
     - +262.4 / +328.6 / +366.4 ps
     - +186.4 / +252.6 / +290.4 ps
   * - hold, func SS / TT / FF
     - +28.7 / +18.0 / +11.0 ps (both modes)
     - +22.0 / +12.4 / +8.4 ps
     - +22.0 / +12.4 / +8.4 ps
   * - hold, shift SS / TT / FF
     - (as above)
     - +30.0 / +17.5 / +11.4 ps
     - +30.0 / +17.5 / +11.4 ps
   * - clock insertion SS / FF, latest register (own)
     - 332.9 / 210.9 ps
     - 331.5 / 217.6 ps
     - the same layout
   * - register skew SS / FF (own)
     - 31.6 / 26.7 ps
     - 38.8 / 37.6 ps
     - the same layout
   * - SRAM offset, worst error (own)
     - 13.6 ps
     - 14.3 ps
     - the same layout
   * - SLVT / LVT cells (own)
     - 5.99% / 94.01%
     - 10.54% / 89.46% (6,883 and 58,393 cells)
     - the same layout
   * - hold buffers (own)
     - 1.03%
     - 0.87%
     - the same layout
   * - synthesized / placed cells
     - 58,201 / 65,591
     - 57,791 / 65,276
     - the same layout
   * - starting utilization (own)
     - 54.54%
     - 54.54%
     - the same layout
   * - standard-cell area
     - 10,086.9 um2
     - 10,110.0 um2
     - the same layout
   * - wire length
     - 557,393 um
     - 583,542 um
     - the same layout
   * - workload power (estimate)
     - 62.1 mW
     - 62.6 mW
     - 68.0 mW
   * - static IR drop, worst rail (estimate)
     - 0.64% (1.2 mW per SRAM)
     - 0.64% (4.5 mV, 1.2 mW per SRAM)
     - 0.70% (4.9 mV, 1.31 mW per SRAM)

Hold at FF fell from +11.0 to +8.4 ps. The worst hold path is now the pixel
input ``pix_data[25]`` into the framer's input register. The input delay
counts from the mean register arrival, 163.4 ps at FF, and that register's
clock arrives 28.7 ps later (own extraction), so hold repair put two HB cells
on the input and stopped at the flow's 10 ps margin on its own estimate. The
sign-off extraction reads 8.4 ps. In r11 the worst hold at FF was a scan
path at +11.0 ps. Register skew at FF grew from 26.7 to 37.6 ps. Both stay
inside their limits, and we did not trace the tree's change further.

By path class, the census (``make census``, own extraction, func at SS),
worst setup in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - r11 at 0.909
     - r11 at 0.833
     - r12/r13 at 0.909
     - r12/r13 at 0.833
   * - merge ratio product
     - +65.8
     - -10.2
     - +126.6
     - +50.6
   * - merge saturation distance
     - +74.8
     - -1.2
     - +137.0
     - +61.0
   * - merge motion product
     - +39.7
     - -36.3
     - +135.4
     - +59.4
   * - merge saturation product
     - +43.7
     - -32.3
     - +126.2
     - +50.2
   * - merge weight product
     - +62.5
     - -13.5
     - +144.2
     - +68.2
   * - merge blend product
     - +48.9
     - -27.1
     - +131.0
     - +55.0
   * - median sort
     - +73.8
     - -2.2
     - +138.8
     - +62.8
   * - median threshold
     - +71.9
     - -4.1
     - +193.1
     - +117.1
   * - configuration to merge
     - +43.4
     - -32.6
     - +117.9
     - +41.9
   * - configuration to corrector
     - +43.1
     - -32.9
     - +177.5
     - +101.5
   * - merge to row write
     - +239.7
     - +163.7
     - +266.3
     - +190.3
   * - pool write data
     - +165.1
     - +89.1
     - +183.3
     - +107.3
   * - pool to corrector
     - +343.0
     - +267.0
     - +228.6
     - +152.6
   * - windows to ports
     - +154.4
     - +78.4
     - +178.4
     - +102.4
   * - failing endpoints, WNS
     - 0, +39.7
     - 103, -36.3
     - 0, +117.9
     - 0, +41.9

Every class of the new layout gains 60 to 100 ps against r11 at the same
period, except pool to corrector, which loses 114 ps and keeps +152.6 ps at
0.833 ns. That class starts at an SRAM read and ends in the corrector's row
readers, whose placement moved with the rest of the logic. The SRAM classes
keep their margins, so the offsets stay as planned.

CI
--

``make ci`` through .ci/run, with an empty HOME in a fresh clone and the
locked files beside it, passed at commit 0400ad6 in 13 minutes and at commit
922a6e5 in 11 minutes, 10 of 10 targets each. It checks the generated
constraints, runs the lock, design and bench checks of both configurations
with mutants and coverage of ``venosa_hdr``, the flow through global
placement and the early sign-off of both configurations on the placed
design.

What failed or went unchecked
-----------------------------

Nothing failed in the fresh checkout. The lock was not compared in the release
1.3 rebuild (see above) or the release 1.2 rebuild. The census uses the own
extraction and is not a sign-off. The SRAM figures remain estimates from its
typical-only view, and so do power and IR drop. The whole sign-off runs the
bench, mutants and coverage of each configuration at its own clk_core period,
while CI runs mutants and coverage under ``venosa_hdr`` only, at 0.909 ns.
