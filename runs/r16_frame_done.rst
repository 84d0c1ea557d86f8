========================================
r16: the frame-done metal fix, layout
========================================

r16 is the layout of release 2.2: the change list of eco/frame_done applied to
release 2.1's routed database (run r14's layout, rebuilt byte for byte by
``make final``), the changed nets routed with every other net held, and the
result signed off in the working build as ``venosa_hdr_frame_done`` and as
``venosa_hdr_frame_done_1200mhz`` with ``make eco-signoff
SIGNOFF_FLAGS=--record``. The layout was first made stage by stage with the
scripts of commit 466dcf4, and ``make eco-final`` then made it again from the
committed rules with a byte-identical DEF.
The sign-off of release 2.2 from a fresh clone is run r17 and is not part of
this record.

.. image:: r16_fix.png
   :width: 600

The fix's 16 nets over the cells around them (``make eco-picture``): the 14
rerouted nets, which meet at group ``g_spare_core[18]`` right of centre, and
revision bit 0's net, whose wiring is release 2.1's and runs on M6 (blue)
from the tie pair to the read multiplexer at the left. Every other net's
wiring is left out of the picture.

The fix in three steps
----------------------

The apply step read release 2.1's 6_final.odb and moved the 15 pins of the
change list (2 s). The 14 nets that it names, other than the revision bit's,
lost their wiring there. The splice step then moved revision bit 0's V1 via
from the tie-low's pin to the tie-high's, 0.162 um to the left on the same M2
track, and cut the M2 segment back to it::

   u_reg_file.u_revision.g_bit\[0\].low: via 120609,28773 on u_reg_file.u_revision.g_bit\[0\].u_low/L
   moved to 120447,28773 on u_reg_file.u_revision.g_bit\[0\].u_high/H; M2 120213..120609 now 120213..120447

The routing session turned the other 70,911 nets into special nets and routed
the 14 on M2 to M5 in 10 s. The first pass of the detailed router ended with
5 violations and the second with none. The router's check over the whole
spliced layout and the antenna check found nothing::

   eco: 14 nets to route, 70911 nets held
   [INFO GRT-0018] Total wirelength: 286 um
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.

Before the list was applied, scripts/eco_nets.py read each net's wiring in
release 2.1's DEF. The 7 rerouted nets that had wiring, and the group's two
tie nets, lie in M1 to M5 with V1 to V4. The other 5 are spare outputs that
had none. The bit 0 net, with its V5 and M6, is spliced and not rerouted.

Sign-off in the working build
-----------------------------

Both configurations ended in SIGNOFF PASS, 29 passed each, and their figures
were written to runs/signoff.csv (commit c3e958f)::

   PASS  frozen       15 of 15 items passed, 389 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 727 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS venosa_hdr_frame_done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in ports, clock tree, placement, base
layers, pins, pin order, outline or any of M6 to M9 and V6 to V9. The goals
read 0 cells added, removed, moved and resized and 15 nets rerouted against
the bound of 16, one below it because revision bit 0's open net
(``_015592_``) changes its pin and has no wiring. The equivalence and RTL
checks matched the used flip-flop by its spare's name. The same RTL check,
run on the list applied before any routing (1_apply.def), had passed first.

The changed-mask list of ``make eco-views`` compares release 2.1's GDS with
the fix's, held to M1 to M5 and V1 to V4::

   layers that differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0),
   V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0)

M1 is not among them, because the new V1 vias land on the cells' own M1 pins
and no M1 shape is drawn. Eight masks change.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r14)
     - Release 2.2 (r16)
   * - setup at SS, 0.909 ns and 0.833 ns (ps)
     - +129.8, +53.8
     - +129.8, +53.8
   * - hold, worst of SS, TT and FF (ps)
     - +11.8
     - +11.8
   * - timed endpoints
     - 67,035
     - 67,037
   * - clock insertion SS and FF, skew (ps)
     - 337.6, 213.3, 21.4
     - 337.6, 213.3, 21.4
   * - skew schedule's worst error (ps)
     - 10.9
     - 10.9
   * - scan chains delivering
     - 16 of 16
     - 16 of 16
   * - workload power at 1.1 and 1.2 GHz (mW, estimate)
     - 62.4, 67.8
     - 62.4, 67.8
   * - IR drop at 1.1 and 1.2 GHz (estimate)
     - 0.71%, 0.78%
     - 0.71%, 0.78%
   * - wire length (um)
     - 553,787
     - 553,931
   * - spare groups used, cells used
     - 0, 0
     - 1, 6
   * - ID
     - 0x7E02
     - 0x7E03

The timer counts two more endpoints than in release 2.1, which we did not
trace. Each grade's slack and hold stay on the
paths of release 2.1 (setup from a configuration copy into a merge lane's
motion product, hold on a scan path into the core reset synchroniser). The
layout's own timing at the fast corner gives the fix's own worst hold path,
from the framer's finish flip-flop through both NAND2 into the spare
flip-flop, +28.0 ps, so no spare BUFx2 was needed. The read path from the
address through the INV and AO22 into the read data register keeps 342.9 ps
of slack under its bound of one clk_core period (0.833 ns) at SS. Both
figures come from the layout's own extraction under the 1.2 GHz constraints
(reports/eco_paths.txt of the finish stage), not from the sign-off.

The own checks on the fix's layout all passed: scan shift on 16 chains, the
four-state reset run on the patched synthesis and the fix's netlist,
utilization 54.95%, the clock tree, the skew schedule, Vt share 9.85%, hold
buffers 0.92%, and the spare-cell check with the change list (59 groups and
16 revision ties in place, the 15 changes wired as listed, revision 0x03).

What was not checked here
-------------------------

The fix's layout was not made with another thread count. Hold was not
repaired, because no path needed it, so the spare BUFx2 route is untried. The
bench can place a clear only near the finish cycle, not in it, so the rule
that a finish in the clear cycle keeps the bit rests on the register file's
unit bench (``make eco-units``).
