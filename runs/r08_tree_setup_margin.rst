===============================
r08: setup margin after the tree
===============================

Setup at SS fell from +55.5 ps (r06) to +36.1 ps (r07) when the scan chains
were stitched a second time within the clock tree's leaf clusters. We compared
the two layouts path class by path class with ``make path-classes``, reading
the sign-off's own parasitics of each run. The worst setup path is in the same
class in both, a configuration register of the register file into a
multiplier of a merge lane, and the SRAM classes barely moved. The ten worst
setup paths at SS of both runs are all of that class, except one corrector
path in r06.

The r07 worst path, ``u_reg_file.cfg_mot_slope[3]`` to
``u_merge.g_lane[7].u_lane.motion_product_5[12]``, exists in both layouts.
Its clocks are the same in both to a picosecond, and it carries no hold cell.
Only its data arrival grew:

::

   r06   launch clock 308.0   data arrival 1060.8   slack +72.3
   r07   launch clock 307.0   data arrival 1092.7   slack +36.1

Every cell of that path had the same master in both runs when the tree was
built (``4_1_tree``, the same DEF but for its header). The difference comes from
the setup repair that follows the tree. Two endpoints into the pool's write
data missed their estimate there (-4.3 ps in r06, -8.7 ps in r07, where the
second stitch hangs the next scan input straight on the holding registers'
outputs), and
once any endpoint fails, the repair sizes every cell for slack and area
together (the router's message RSZ-9969). With a setup margin of 0 it takes
met paths down towards that margin. In r07 it took this path's XOR2x2 to
XOR2x1, three SLVT cells to LVT and a BUFx6f to BUFx3, and it stopped at an
estimated +14.5 ps against +23.9 ps in r06:

::

   r06   Resized 12123 instances: 2004 up, 0 up match, 3746 down, 6373 VT
   r07   Resized  9661 instances: 1421 up, 0 up match, 3406 down, 4834 VT

So the loss is the repair's design-wide sizing landing lower, not a new path
class, the SRAM clock offset, hold cells on shared paths or cells moved by the
stitch. The stitch only changed where that sizing started.

The fix gives the repair after the tree a setup margin of 30 ps
(``tree_setup_margin`` in the flow settings), so that it keeps met paths 30 ps
above its own estimate. The placement and routing repairs keep a margin of 0.
The layout was rebuilt with ``make final THREADS=4`` and judged with
``signoff run signoff/venosa_hdr.toml --only timing`` (SIGNOFF PARTIAL, all 8
groups run passed) and ``make own-checks`` (all passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
     - r08
   * - setup WNS at SS, func
     - +55.5 ps
     - +36.1 ps
     - +56.7 ps
   * - setup WNS at TT and FF, func
     - +269.5, +320.2 ps
     - +266.8, +318.5 ps
     - +281.6, +327.9 ps
   * - setup WNS at SS, shift
     - +209.3 ps
     - +203.9 ps
     - +232.0 ps
   * - hold WNS at SS, TT and FF (both modes)
     - +29.6, +17.6, +12.1 ps
     - +29.5, +17.5, +12.4 ps
     - +28.9, +16.9, +12.0 ps
   * - repair after the tree (cells resized, down, Vt)
     - 12,123, 3,746, 6,373
     - 9,661, 3,406, 4,834
     - 6,912, 2,537, 3,446
   * - SLVT share
     - 5.09%
     - 4.43%
     - 6.45%
   * - hold-buffer area (own check)
     - 3.16%
     - 1.04%
     - 1.02%
   * - standard-cell area
     - 10,030 um2
     - 9,823 um2
     - 9,850 um2
   * - skew schedule, worst error
     - 8.1 ps
     - 9.3 ps
     - 7.2 ps
   * - router violations, wire length
     - 0, 525,473 um
     - 0, 531,815 um
     - 0, 531,923 um

With the floor raised, the worst ten setup paths spread over three classes
(the register file into the merge lanes and the corrector, and a merge lane's
own pipeline), from +56.7 to +61.8 ps. The endpoint of the r07 worst path
(lane 7's ``motion_product_5[12]``) now has +61.2 ps. The path-class slacks of the SRAM paths are within a few
picoseconds of r07.

Only the timing groups and the own checks ran on r08. Power, IR drop, DRC,
LVS, the bench and equivalence were not rerun, so r08 is not signed off; the
SLVT share rose by two points, which adds leakage that no run has measured.
Figures that rest on the SRAMs are estimates, as in r06.

Hold cells on scan paths
------------------------

The scan-path figures of r07 (4,372 cells, 259.6 um2, before the second
stitch and 576 after) come from a measurement that was not kept.
``make hold-cells`` now makes it from the database: each cell's fanout is
followed through the logic to flip-flop, clock-gate and SRAM pins and the
ports. It reproduces both figures exactly when it counts every HB cell of the
final layout whose cone reaches an SI pin, which includes buffers of the tree
and placement that the repair resized to HB. Counted as the hold-area check
counts hold cells (new since the tree), the same layouts give 4,318 and 560.

.. list-table::
   :header-rows: 1

   * - Cells reaching an SI pin
     - r06
     - r07
     - r08
   * - every HB cell of the final layout
     - 4,372 of 5,721
     - 576 of 2,086
     - 585 of 2,070
   * - hold cells new since the tree
     - 4,318 of 5,299
     - 560 of 1,660
     - 566 of 1,634
