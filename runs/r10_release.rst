=====================
r10: release 1.2
=====================

r10 is the sign-off of release 1.2, the defect-count ECO on the routed
database of release 1.1 (r09). The frozen RTL, model, testbench and flow
scripts build the 1.1 database as before. The patched copy adds 49 flip-flops
(the lane flags, the last-step tag, the flag sum, the counter and
DEFECT_COUNT) and changes the cone of the 16 read data bits. The ECO's stages
copy those cones into the routed 1.1 database before fill, place, stitch,
clock, repair and route the changed part only, and fill. Both databases are
signed off, each under its own configuration, and the project's own checks
run on both.

.. image:: r10_eco_cells.png
   :width: 600

The ECO's 707 cells are marked in red over the placed cells. Most sit
between the corrector and the register file, below the fourth SRAM pair, and
a group of 31 cells beside the fifth pair holds the first stages of the
last-step tag and their logic, near the corrector's step control. The floorplan and the small layout picture are r10_floorplan.png and
r10_layout.png.

Sign-off from a fresh checkout
------------------------------

A fresh clone with the specification's locked limits provided built the 1.1
layout and views at commit da47a4f, was brought forward to commit 64623ac,
which adds the ECO, its configuration and its rows in runs/signoff.csv, and
ran ``make signoff`` (without ``--record``) on 8 threads. That built the
patched copy, the ECO layout and both sets of views, then signed off both
databases and ran the own checks and the hold-cell report on each, in 36
minutes. The ECO layout equals, header aside, the one of the working build
whose figures runs/signoff.csv records, so the lock, goals and record checks
had something to compare in both configurations. The clone was then brought
forward to the release commit c243d04, which changes documents, the tools'
notes, pictures and a picture target only, and ran ``make release``, in which
no stage was rebuilt.

``make signoff``, release 1.1 (``venosa_hdr``), with the same checks passing
as in r09:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``, release 1.2 (``venosa_hdr_defect_count``):

::

   signoff 1.6d: venosa_hdr_defect_count (block, asap7); logs in build/signoff-eco
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  frozen       7 of 7 items passed, 284 s
   PASS  placement    4 of 4 items passed, 301 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  macros       7 of 7 items passed, 331 s
   PASS  crossings    9 of 9 items passed, 347 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 444 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  corners      11 of 11 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  power        4 of 4 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 659 s
   PASS  routing      6 of 6 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  clocks       13 of 13 items passed, 993 s
   PASS  sdc          21 of 21 items passed, 993 s
   PASS  constrained  19 of 19 items passed, 993 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_defect_count: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals were ``cells_added pass 707 (at most 1000)``, ``cells_moved pass 0
(at most 0)``, ``die_area_um2 pass 44808 (at most 44810)`` and the three
bench goals of the limits. The frozen check passed ports, pins, pin order,
outline, placement and clock tree with the 274 removed cells and 49 added
clock sinks of its exception list, and found no listed name without its
change. The own checks on the ECO layout:

::

   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.50% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 5.85% SLVT of 65879 cells
   PASS hold buffers: 1.07% of the standard-cell area
   hold cells: 1774 new (528 reach an SI pin), 2152 HB cells (545 reach an SI pin)

The own checks on the 1.1 layout passed as well, with the figures in the
table below.

``make release`` ran the same with ``--release`` at commit c243d04, in 30
minutes, with the same results:

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff-release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold cells: 1737 new (522 reach an SI pin), 2115 HB cells (539 reach an SI pin)

   signoff 1.6d: venosa_hdr_defect_count (block, asap7); logs in build/signoff-eco-release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 259 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr_defect_count: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold cells: 1774 new (528 reach an SI pin), 2152 HB cells (545 reach an SI pin)

Every own check passed again on both layouts with the same figures.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
   * - changed registers (point search of the 1.1 netlist against the
       patched one)
     - 16, the read data bits of ``reg_file``, and nothing else
   * - new registers
     - 49, as scan flip-flops, on chains 3 to 7 and 11
   * - cells added
     - 707: 615 copied gates (298 of the read cone, 171 of the five flag
       compares, 146 of the mask, sum, counter and register), 49 flip-flops,
       43 repair cells (7 buffers and 36 hold cells)
   * - cells removed
     - 274, the old read cone
   * - cells resized, start cells moved
     - 0, 0
   * - nets rerouted
     - 1,457 by the ECO's own count of changed nets, 1,820 by the sign-off
       command's, which also counts neighbours whose wires the router
       changed
   * - router DRC after detailed routing
     - 0
   * - longest scan chain
     - 861 flip-flops (chain 3, 842 in r09)

Against r09, the sign-off of the 1.1 layout. The own clock figures of both
columns come from this run, since the own extraction now runs in the
place-and-route tool (r09 read 317.5 and 191.9 ps of insertion, 27.6 and 19.1
ps of skew and 11.2 ps of offset error on the same 1.1 layout with the
earlier extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 layout (r09, and r10's own checks)
     - 1.2 ECO layout (r10)
   * - setup, func SS / TT / FF
     - +57.7 / +280.7 / +321.0 ps
     - +58.1 / +281.8 / +321.4 ps
   * - setup, shift SS / TT / FF
     - +241.0 / +317.0 / +357.3 ps
     - +241.1 / +317.1 / +357.5 ps
   * - hold, SS / TT / FF, both modes
     - +30.5 / +18.1 / +12.1 ps
     - +30.5 / +18.1 / +12.1 ps
   * - clock insertion, SS and FF (own)
     - 328.9 and 203.9 ps
     - 329.3 and 204.1 ps
   * - register skew, SS and FF (own)
     - 28.8 and 20.3 ps
     - 27.9 and 20.3 ps
   * - SRAM offset, worst error against plan (own)
     - 11.7 ps
     - 11.0 ps
   * - hold buffers, share of cell area
     - 1.05%
     - 1.07%
   * - SLVT cells
     - 5.89%
     - 5.85%
   * - synthesized cells (sign-off count)
     - 58,121
     - 58,201
   * - placed cells
     - 65,446
     - 65,879
   * - cell area
     - 10,065 um2
     - 10,115 um2
   * - timed endpoints
     - 66,436
     - 66,681
   * - wire length
     - 588,180 um
     - 593,725 um
   * - workload power (estimate)
     - 62.5 mW
     - 62.6 mW
   * - static IR drop (estimate)
     - 0.65%
     - 0.64%
   * - hold cells new since the tree (to SI)
     - 1,737 (522)
     - 1,774 (528)

The worst setup and hold paths are the same 1.1 paths in both layouts
(setup from ``u_reg_file.cfg_mot_slope[3]`` into merge lane 3, hold into the
SI pin of ``u_merge.g_lane[1].u_lane.motion_product_5[11]``), so no path of
the ECO is the worst in any mode or corner.

How the ECO reached this state
------------------------------

The cones were first told apart by structure, random patterns and an open
tool's combinational check. The equivalence tool's point search, with a
tied-low register in the 1.1 netlist for each new one (the search refuses
unpaired registers), gave the same 16 changed and 49 new registers, so the
stage now takes its list from that search and writes a byte-identical plan.

The first repair used the 10 ps hold margin of the 1.1 flow, and a partial
sign-off read +9.9 ps of hold at FF on the new last-step tag
(``out_last_step[5]`` to ``[6]``), below the 1.1 layout's +12.1 ps. A 15 ps
margin on the changed nets brought every new path above the 1.1 worst.

The first whole sign-off of the ECO layout in the working build failed
``parasitics`` (177 of 69,868 loaded nets without parasitics) and could not
run ``power`` and ``ir`` (``instance u_reg_file.defect_count\[5\]$_DFFE_PP_:SI
not found``). The ECO had created its new cells under their plain names,
while the database keeps the names of flattened registers with escaped
brackets, so the DEF wrote the new flip-flops as bus bits and the parasitics
named instances that the netlist does not have. The stage now escapes the
brackets (``eco_db_name`` in flow/eco_common.tcl), and the next sign-off
passed with every other figure unchanged. Its figures were recorded into
runs/signoff.csv under ``venosa_hdr_defect_count`` with ``--record`` in commit
64623ac, and the fresh-clone runs above compared with them. Every figure of
both configurations in the ``make release`` run equals its row there, as
written, so the commit that records r10 leaves runs/signoff.csv as it is.

What failed or went unchecked
-----------------------------

- The first ECO sign-off's parasitics failure and power error, above, fixed
  at the cause.
- The ECO copies the five lane compares (171 cells) instead of tapping the
  existing compare nets, which would have kept the cells added lower.
- Chain 3 is now the longest, at 861 flip-flops, so shift takes about 2%
  longer.
- The own checks' clock figures moved by about 11 ps with the change of
  extraction tool. Both layouts are compared here with the same tool.
- The point search's result carries no certificate, like the open tool's
  check that it replaced.
- The bench's read sweep shows that a read next to the update returns either
  count, but cannot aim at the exact update cycle.
- DRC ran on the 96 of 480 windows that the sign-off command draws. SRAM
  timing, power and IR drop are estimates on the typical-only SRAM view.
