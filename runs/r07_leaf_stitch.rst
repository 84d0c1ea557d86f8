=============================
r07: chains in leaf clusters
=============================

The chains of r06 were cut into strips by location after the first global
placement, before the clock tree existed, so only 59.5% of consecutive flops
in a chain shared a leaf clock net. Every other shift path crossed two
branches of the tree, and hold repair spent 4,372 cells (259.6 um2) on scan
paths alone. The flow now stitches the chains a second time right after the
tree is built and before hold repair. The flops are grouped by their leaf
clock net, the 614 clusters are cut into 15 strips by their centres, and each
cluster is strung in the direction of travel. Chain lengths and domains are
as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - consecutive chain pairs on one leaf net
     - 59.5%
     - 95.0%
   * - hold-buffer area (own check)
     - 3.16%
     - 1.04%
   * - hold cells on scan paths
     - 4,372
     - 576
   * - placed cells
     - 67,747
     - 64,012
   * - setup WNS at SS, func
     - +55.5 ps
     - +36.1 ps
   * - hold WNS at SS, TT and FF (both modes)
     - +29.6, +17.6, +12.1 ps
     - +29.5, +17.5, +12.4 ps
   * - SLVT share
     - 5.09%
     - 4.43%
   * - skew schedule, worst error
     - 8.1 ps
     - 9.3 ps

Setup at SS lost 19 ps. The worst paths of the two runs were not compared, so
the cause is not settled. The placed slack before the tree is the same +94.9 ps
as in r06, so the loss came with the tree stage's rewiring and repair. The scan-path figures come from a measurement script that
was not kept. The equivalence proof in CI runs on the placed netlist, before
the second stitch. The sign-off command's own equivalence and RTL checks ran on
the final netlist and passed.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
bdaceaa and took 26 minutes:

::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS venosa_hdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

As in r06, the clone had no locked limits beside it. The lock check passes in
the working checkout and in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF, func
     - +36.1, +266.8 and +318.5 ps
   * - setup slack at SS, TT and FF, shift
     - +203.9, +295.6 and +347.3 ps
   * - hold slack at SS, TT and FF (both modes)
     - +29.5, +17.5 and +12.4 ps
   * - clock latency and skew (sign-off's reading)
     - 285 ps and 18.7 ps
   * - port register skew
     - 8.2 ps
   * - clock slew at registers, TT
     - 23.4 ps
   * - power, workload
     - 61.5 mW (43.8 mW of it the SRAMs)
   * - static IR drop
     - 0.58% (4.1 mV)
   * - synthesized and placed cells
     - 56,757 and 64,012
   * - die and core
     - 296.35 x 151.2 um and 292.03 x 146.88 um
   * - wire length
     - 531,867 um
   * - DRC and router violations
     - 0 and 0 (DRC on 96 of 480 windows, as the command draws them)

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift through all 16 chains
     - 16 of 16 deliver
   * - reset from an unknown start, both netlists
     - no control output unknown
   * - utilization at the floorplan
     - 53.97%
   * - insertion delay, SS and FF
     - 307.0 ps and 184.4 ps
   * - register skew, SS and FF
     - 19.5 ps and 14.3 ps
   * - port registers from the mean, SS and FF
     - 7.6 ps and 6.4 ps
   * - skew schedule, worst error
     - 9.3 ps (SRAMs 97.5 to 106.8 ps early at SS, 54.3 to 60.2 ps at FF)
   * - SLVT share of cells
     - 4.43%
   * - hold-buffer area
     - 1.04%
   * - clock-path slew
     - not applicable, no limit set

Figures that rest on the SRAMs are estimates, as in r06.

.. image:: r07_layout.png

.. image:: r07_congestion.png

The second picture marks in yellow the 59 gcell edges that the first global
route filled past their adjusted capacity, again in the pin channel between
pool banks 4 and 5. All had free tracks, and detailed routing ended with no
violation.
