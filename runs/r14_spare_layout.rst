=============================================
r14: the release 2.1 layout with spare cells
=============================================

r14 is the layout of release 2.1: release 2.0's RTL with 59 spare-cell groups
and the revision ties (commits 94f52b4 to 1bb1f4f), synthesized and laid out
at 0.833 ns in release 2.0's outline, pin positions, layers and floorplan
scripts, and signed off in the working build as ``venosa_hdr`` and as
``venosa_hdr_1200mhz``. The layout failed checks on the way, and each was
fixed in the flow before the next layout. The figures below are those of the
final layout, made by the committed flow. The run also rebuilt release 2.0
with ``make release-2.0``. The sign-off of release 2.1 from a fresh clone, at
commit ab08cf6, is run r15 and is not part of this record.

.. image:: r14_spares.png
   :width: 600

The final floorplan with every spare group and the revision ties marked in
red: the grid over the logic band and over the rows east of the SRAM row, two
groups in each pin channel, and the clk_reg groups and the revision row beside
the register port. ``make pictures`` writes this picture and the other two
from the final DEF. The floorplan with the cell density and the pins is
r14_floorplan.png, and the routed layout, small, is r14_layout.png.

Five layouts
------------

The run made five layouts from the same flow, each after a fix to the flow or
the RTL. Four failed a check, and the fifth is the final layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - What failed
     - Fix for the next
   * - 1
     - 49 + 2
     - repair gave every spare input a tie cell of its own
     - the dont_touch pattern in flow/spare_cells.tcl
   * - 2
     - 49 + 2
     - scan shift on chains 1 to 4; a register 66.0 um from a group
     - no chain ends on a spare; groups in the rows east of the SRAM row
   * - 3
     - 57 + 2
     - skew schedule, SRAMs up to 17.8 ps early at SS; a register 29.5 um
       from a group
     - the SRAM branch aims short of plan; upper channel groups at 65 um
   * - 4
     - 57 + 2
     - skew schedule, four SRAMs up to 17.4 ps late at SS
     - a delay buffer that overshoots comes out again
   * - 5
     - 57 + 2
     - nothing
     -

Spare cells without dont_touch
------------------------------

In the first layout a pattern error in flow/spare_cells.tcl left every spare
cell without dont_touch in the layout stages. Placement's tie repair then gave
each spare input a tie cell of its own, 1,237 cells in all, named after their
loads in the final DEF. The layout was stopped there. With the pattern fixed,
the final layout keeps every spare cell and tie net, and repair left the 118
tie nets of the groups as they were. tools/README.rst gives the place log's
lines for both cases.

Chains that ended on a spare
----------------------------

In the second layout four chains ended on a spare flip-flop. A spare is
dont_touch, so placement could not put the buffer of the chain's ``scan_out``
port behind it, and those ports had no buffer. The scan shift check failed on
chains 1 to 4 ("net scan_out[1] has no driver" for the first).
scripts/scan_stitch.py now never ends a chain on a spare flip-flop and moves
another flip-flop of the chain to its end. The final layout's chains:

::

   chain  length  flops  inverting  compared  missed  result
       0     853    853          1       847       0  delivers
       3     854    854          0       846       0  delivers
      14     854    854          0       846       0  delivers
      15      54     54          0      1646       0  delivers
   PASS scan shift: all 16 chains deliver their pattern after exactly their length

The 15 clk_core chains hold 853 or 854 flip-flops and the clk_reg chain 54,
against 845 or 846 and 50 in release 2.0.

Rows east of the SRAM row
-------------------------

The first two layouts had 51 groups as the specification first counted them:
39 on the grid over the logic band, 10 in the pin channels and 2 beside the
register port. In the second, the spare-cell check found a window register at
(292.6, 118.9) um 66.0 um from the nearest group. The five macro pairs take
237 um of the 292 um core, so the core rows east of the SRAM row, from
x = 240.4 um, reach the north edge, and no group stood in them. The grid now
goes on at the same pitch over those rows, 2 columns by 4 rows, which adds 8
groups. The floorplan log of the final layout:

::

   spare cells: 57 clk_core groups, 47 on a 22.5 x 20.6 um grid, 10 in the pin channels

The 8 groups take 15.4 um2. With synthesis's own variation between netlists
the starting utilization is 54.95%, 0.05 points under its bound (Venosa-HDR
specification, section Spare cells and the metal revision).

SRAM clock branch
-----------------

The third layout failed the skew schedule check. Six SRAMs were 15.1 to
17.8 ps early against their plan of 100 ps at SS, although the tree stage had
put them within 5 ps of it on the placement estimate. The routed tree reads
the branch earlier against the registers than that estimate: by 10.6 to
15.8 ps in run r12, 11.6 to 14.9 ps in the third layout and 7.4 to 9.2 ps in
the fourth. The fourth layout aimed the branch 13 ps short of plan, and then
the pool pairs 0/1 and 4/5 came out 16.7 to 17.4 ps late. A delay buffer on
the branch is worth 15 to 20 ps, more than the 12 ps step that the tuning
loop assumed, so a pair just outside half a step took a buffer that carried
it past the target.

flow/cts.tcl now takes a delay buffer out again when it leaves its pair
further from the target than before, and the branch aims 12 ps short of plan
(``sram_route_allowance`` in flow/settings.tcl). In the final layout the tree
stage aims at an offset of 88 ps on the placement estimate
(build/flow/reports/4_cts_sram_clock.txt):

::

   mean register arrival 324.0 ps, planned SRAM offset 100 ps
   u_align.u_even_bank.u_macro 233.3 90.7
   u_back_end.u_pool.g_bank\[0\].u_bank.u_macro 229.8 94.1
   u_back_end.u_pool.g_bank\[2\].u_bank.u_macro 240.9 83.0
   u_back_end.u_pool.g_bank\[5\].u_bank.u_macro 228.8 95.1

On the routed layout every SRAM is within 8.7 ps of plan at SS and 7.2 ps at
FF, and the worst error of the schedule is 10.9 ps, at the grant registers
at FF (build/checks/skew_schedule.txt):

::

   SS: mean register latency 303.1 ps over 12799 registers
   sram_pool_2            1   -100   -91.3   -91.3    8.7
   sram_pool_5            1   -100  -103.4  -103.4    3.4
   FF: mean register latency 187.7 ps over 12799 registers
   sram_pool_5            1    -55   -62.2   -62.2    7.2
   grant                 88      0     0.7    10.9   10.9
   PASS

Channel group height
--------------------

In the third layout the farthest register from a group was 29.5 um away: a
merge register at the top of the westernmost channel, at (30.6, 148.1) um,
above the upper channel group at 55 um over the band. flow/settings.tcl now
puts the upper channel groups 65 um above the band, within 20 um of the
registers at the channel's top. The spare-cell check of the final layout:

::

   largest distance from a register to its nearest group: 20.5 um, u_merge.g_lane[1].u_lane.merged_pixel[8]$_DFF_P_ at (77.79, 108.95), nearest g_spare_core[50].u_spare; 12735 registers (not judged)

The check reports this distance and does not hold it to a limit.

Sign-off in the working build
-----------------------------

``make signoff`` with ``--record`` ran in 37 minutes, and both configurations
ended in SIGNOFF PASS (28 passed each). The record check was not applicable,
because ``--record`` writes runs/signoff.csv instead of comparing with it
(20 figures each). Commit b87570b holds that file.

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in /var/cache/venosa_hdr/build/signoff/venosa_hdr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  crossings    9 of 9 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 256 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 383 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  macros       7 of 7 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 621 s
   PASS  power        4 of 4 items passed, 775 s
   PASS  routing      6 of 6 items passed, 823 s
   PASS  clocks       13 of 13 items passed, 884 s
   PASS  exceptions   3 of 3 items passed, 884 s
   PASS  sdc          21 of 21 items passed, 885 s
   PASS  constrained  19 of 19 items passed, 886 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 1.6d: venosa_hdr_1200mhz (block, asap7); logs in /var/cache/venosa_hdr/build/signoff/venosa_hdr_1200mhz
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 277 s
   PASS  placement    4 of 4 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 347 s
   PASS  corners      11 of 11 items passed, 356 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  grid         7 of 7 items passed, 361 s
   PASS  macros       7 of 7 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  rtl          7 of 7 items passed, 640 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  exceptions   3 of 3 items passed, 871 s
   PASS  clocks       13 of 13 items passed, 871 s
   PASS  sdc          21 of 21 items passed, 872 s
   PASS  constrained  19 of 19 items passed, 872 s
   PASS  routing      6 of 6 items passed, 927 s
   PASS  gatesim      24 of 24 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is ``u_reg_file.cfg_mot_slope[3]`` into
``u_merge.g_lane[5].u_lane.motion_product_5[6]``, as in release 2.0. The
worst hold path, +11.8 ps at FF in both modes, is now a scan path from
``u_reg_file.core_read_data[14]`` into the SI pin of
``u_core_reset_sync.stages[1]``. The pixel input into the framer, the worst
in r13 at +8.4 ps, keeps +23.1 ps (``make path-classes``, own extraction).

The global route left 72 gcell edges over the adjusted capacity by 72 tracks,
all with free tracks, and the router ended with no violation.

The project's own checks
------------------------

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
   hold cells: 1510 new (540 reach an SI pin), 1882 HB cells (551 reach an SI pin), written to build/flow/reports/hold_cells.txt

The utilization check allows two points around 54%. The floorplan check in
the flow holds it to one point, and on the placed layout it reported:

::

   note: die 296.352 x 151.200 um (44,808 um2), core 292.03 x 146.88 um, utilization at the floorplan 54.95%
   note: spare: 901 cells in 59 groups and the revision ties, all fixed
   floorplan check: build/flow/3_place.def meets the floorplan and scan targets

Spare cells
-----------

The spare-cell check (checks/spare_cells.py) on the synthesized netlist, the
floorplan and the final DEF:

::

   FIGURE spare_groups 59
   FIGURE spare_cells 885
   FIGURE spare_area_um2 113.55
   FIGURE revision_ties 16
   FIGURE spare_register_distance_um 20.5
   planned: 59 groups of 15 cells (57 g_spare_core on clk_core, 2 g_spare_reg on clk_reg), 16 revision ties, revision 0x02
   final DEF: 59 complete groups, 885 spare cells, 113.55 um2, 16 revision ties

The 118 spare flip-flops sit on 13 of the 15 clk_core chains, up to 20 on
one chain (chains 8 and 11 hold none), and 4 on the clk_reg chain. The clk_reg
rows start at (115.56, 14.04) and (139.59, 14.04) um and the revision ties at
(120.31, 28.62) um. The check's case (tests/cases/checks_spare_cells) fails it
on a netlist with a group removed and on eleven other faults.

No mutant of the sign-off command's draw lies in the spare cells, because its
reading of the RTL drops cells that drive no load. Only the 8 revision ties
in use remain there. The structure check finds nothing to excuse with the
spares in place (6 of 6 items). The sign-off command refuses an entry that
excuses nothing, so the configurations have neither a keep entry for
``spare_group`` nor an allow row for the spare outputs. Tried on scratch
copies, they fail with:

::

   fail keep/spare_group: the design has 0 instances of this module
   fail listed: 1 [[allow]] names that match no finding: constant_output g_spare_core*

Revision tie swap
-----------------

tests/cases/revision_tie_swap.sh, in ``make test-units``, runs the bench's
registers run on the RTL as written, where it passes, and then with each
revision bit's net moved to its other tie. Each of the 8 mutants fails the
bench's ID read, bit 0 with "BENCH FAIL register 00 read 7e03, expected 7e02
under mask ffff" and the others with these reads:

.. list-table::
   :header-rows: 1

   * - Bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ID read
     - 0x7E03
     - 0x7E00
     - 0x7E06
     - 0x7E0A
     - 0x7E12
     - 0x7E22
     - 0x7E42
     - 0x7E82

Before and after
----------------

Against release 2.0 (run r13 for the sign-off command's figures, run r12 for
the own checks, on the same layout). Slack is the sign-off command's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12/r13 (2.0)
     - r14 (2.1)
   * - setup at 0.909 ns, func SS / TT / FF
     - +128.2 / +282.6 / +320.4
     - +129.8 / +289.2 / +329.8
   * - setup at 0.909 ns, shift SS / TT / FF
     - +262.4 / +328.6 / +366.4
     - +247.4 / +316.6 / +356.7
   * - setup at 0.833 ns, func SS / TT / FF
     - +52.2 / +206.6 / +244.4
     - +53.8 / +213.2 / +253.8
   * - setup at 0.833 ns, shift SS / TT / FF
     - +186.4 / +252.6 / +290.4
     - +171.4 / +240.6 / +280.7
   * - hold, func SS / TT / FF, both periods
     - +22.0 / +12.4 / +8.4
     - +29.7 / +17.9 / +11.8
   * - hold, shift SS / TT / FF, both periods
     - +30.0 / +17.5 / +11.4
     - +29.7 / +17.9 / +11.8
   * - mean clock arrival SS / FF (sign-off)
     - 278.3 / 172.8 ps
     - 299.7 / 183.9 ps
   * - clock insertion SS / FF, latest register (own)
     - 331.5 / 217.6 ps
     - 337.6 / 213.3 ps
   * - register skew SS / FF (own)
     - 38.8 / 37.6 ps
     - 21.4 / 21.4 ps
   * - port registers from the mean, SS / FF (own)
     - 21.7 / 20.4 ps
     - 11.2 / 9.2 ps
   * - skew schedule, worst error (own)
     - 14.3 ps
     - 10.9 ps (8.7 ps at the SRAMs)
   * - SLVT cells (own)
     - 10.54% of 65,276
     - 9.85% of 66,818
   * - hold buffers (own)
     - 0.87%
     - 0.92% (1,510 new hold cells)
   * - synthesized / placed cells
     - 57,791 / 65,276
     - 59,622 / 66,818
   * - timed endpoints
     - 66,681
     - 67,035
   * - starting utilization (own)
     - 54.54%
     - 54.95%
   * - standard-cell area
     - 10,110.0 um2
     - 10,228.8 um2
   * - wire length
     - 583,542 um
     - 553,787 um
   * - workload power at 1.1 / 1.2 GHz (estimate)
     - 62.6 / 68.0 mW
     - 62.4 / 67.8 mW
   * - static IR drop, worst rail, 1.2 / 1.31 mW per SRAM (estimate)
     - 0.64% / 0.70%
     - 0.71% / 0.78% (4.98 / 5.43 mV)

The mean clock arrival grew by 21.4 ps at SS, and the latest register by
6.1 ps to 337.6 ps, 12.4 ps under the 350 ps limit, while register skew fell
from 38.8 to 21.4 ps. IR drop rose by 0.07 points, with its worst point at a
clock buffer at (78.1, 111.0) um, in the second pin channel from the west. We
did not trace either change further.

Release 2.0 rebuilt
-------------------

``make release-2.0`` checked commit 9defff0 out under build/release-2.0/ and
ran its own ``make signoff`` there, once, in 42 minutes on 8 threads:

::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared its figures with that commit's runs/signoff.csv
(22 of 22 for each configuration), and every own check passed, with
utilization at 54.54%. Its setup, hold, cell counts and power equal those of
run r13. The lock was not compared, because no locked copy of the limits lies
beside a checkout under build/.

What failed or went unchecked
-----------------------------

The failures on the way are given above, and each was fixed in the flow
before the final layout. This run is the sign-off in the working build only.
The sign-off of release 2.1 from a fresh clone and ``make release`` with the
release bars are run r15. No CI run is part of this record, and neither is
``make bench``, so the binner's queue slack was not measured on these
sources. The SRAM figures rest on the SRAM's typical-only view and are
estimates, and so are power and IR drop. No metal fix has been tried with the
spares, so whether a fix's wires can reach a group through the routing around
it is not known. The spare-cell check reports the largest distance from a
register to a group (20.5 um) and does not hold it to a limit.
