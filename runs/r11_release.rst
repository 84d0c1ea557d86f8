=====================
r11: release 1.3
=====================

r11 is the sign-off of release 1.3: block revision 2, with release 1.2's
defect count folded into the RTL, model and testbench, laid out afresh at
1.1 GHz with the floorplan scripts, outline, pin positions and layers of
releases 1.1 and 1.2. The run also rebuilt release 1.2 from its own commit
and took a timing census of the layout at the 1.2 GHz grade's period.

.. image:: r11_layout.png
   :width: 600

The routed layout, small. The floorplan picture, with the cell density and
the pins, is r11_floorplan.png.

Sign-off from a fresh checkout
------------------------------

A fresh clone of commit 9f7e071 with the specification's locked limits
provided built the layout and views with ``make final views`` on 8 threads in
7 minutes. Its synthesized netlist and final DEF are byte-identical to those
of the working build, whose sign-off (with ``--record``) wrote
runs/signoff.csv in that commit, so the record check had figures to compare.
The clone then ran ``make signoff`` (without ``--record``), which rebuilt no
stage, in 15 minutes, and ``make census``. It was then brought forward to
the release commit 04cd538, which changes documents and adds the pictures
only, and ran ``make release``, which rebuilt no stage either, in 15
minutes. Every figure of both runs equals its row in runs/signoff.csv, and
every figure of the two sign-off reports is the same, the bench's run time
aside.

``make signoff``:

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  clocks       13 of 13 items passed, 774 s
   PASS  sdc          21 of 21 items passed, 774 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make release`` (release bars):

::

   signoff 1.6d: venosa_hdr (block, asap7); logs in build/signoff-release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   hold cells: 1699 new (561 reach an SI pin), 2150 HB cells (584 reach an SI pin), written to build/flow/reports/hold_cells.txt

The project's own checks, the same in both runs:

::

   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.54% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 5.99% SLVT of 65591 cells
   PASS hold buffers: 1.03% of the standard-cell area
   NOT APPLICABLE clock-path slew: no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc
   hold cells: 1699 new (561 reach an SI pin), 2150 HB cells (584 reach an SI pin), written to build/flow/reports/hold_cells.txt

Release 1.2 rebuilt
-------------------

``make release-1.2`` checked commit c243d04 out under build/release-1.2/ of
the working checkout and ran its own ``make signoff`` there, in 51 minutes on
8 threads. It laid out release 1.1, applied the ECO and signed off both
databases:

::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_defect_count: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Goals (4 of 4 and 6 of 6, with ``cells_added`` 707), frozen (7 of 7) and
record (22 of 22 each) were compared, and every own check passed on both
layouts. The lock was not compared, because no locked copy of the limits lies
beside a checkout under build/. Both limits files of that commit are
byte-identical to the locked ones. The rebuilt final DEFs of both databases
and both LEFs are byte-identical to those of run r10, and ``make
pin-reference`` wrote the pin table from the rebuilt 1.2 LEF equal to the
committed reference/venosa_hdr_1.2_pins.tsv.

What changed in the layout
--------------------------

The folded RTL synthesizes to 58,201 cells, as the ECO's patched copy did,
with 12,735 registers. The flow ran unchanged and met every limit on its
first run, so nothing was fixed for the new netlist. The worst setup path
at SS moved from the configuration fan-out into the merge lanes
(``cfg_mot_slope`` to ``motion_product_5``, +58.1 ps in r10) to the fan-out
of ``cfg_defect_thresh`` into the five corrector lanes
(``centre_plus_threshold``, +48.0 ps). By the project's own extraction that
class read +85.1 ps on the ECO layout and +43.1 ps now, and the merge lanes'
multiplier stages lost 15 to 21 ps against r10's placement. We did not trace
these moves further, since every class keeps its margin at 1.1 GHz. The skew
schedule's worst error grew from 11.0 to 13.6 ps against the 15 ps limit, on
a pool write-data register that launches 13.6 ps after the mean at SS. The
SRAM clock pins themselves are within 9.4 ps of plan.

The LEF keeps release 1.2's 331 pins, layers and outline. It covers 131 M4
and 46 M5 block shapes inside pin openings (143 and 48 in r10), and the trial
route connected all 331 nets with no violation.

Before and after, against the release 1.2 ECO layout (r10), sign-off command
unless marked own:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (1.2, ECO)
     - r11 (1.3)
   * - setup, func SS / TT / FF
     - +58.1 / +281.8 / +321.4 ps
     - +48.0 / +272.9 / +320.1 ps
   * - setup, shift SS / TT / FF
     - +241.1 / +317.1 / +357.5 ps
     - +215.0 / +299.4 / +348.0 ps
   * - hold, both modes, SS / TT / FF
     - +30.5 / +18.1 / +12.1 ps
     - +28.7 / +18.0 / +11.0 ps
   * - ``scan_en`` setup SS, hold FF (own)
     - +5,084.7, +22.2 ps
     - +5,032.2, +30.2 ps
   * - clock insertion SS / FF, latest register (own)
     - 329.3 / 204.1 ps
     - 332.9 / 210.9 ps
   * - register skew SS / FF (own)
     - 27.9 / 20.3 ps
     - 31.6 / 26.7 ps
   * - SRAM offset, worst error (own)
     - 11.0 ps
     - 13.6 ps
   * - hold buffers (own)
     - 1.07%
     - 1.03%
   * - new hold cells since the tree, reaching SI
     - 1,774, 528
     - 1,699, 561
   * - SLVT cells (own)
     - 5.85%
     - 5.99%
   * - synthesized / placed cells
     - 58,201 / 65,879
     - 58,201 / 65,591
   * - starting utilization (own)
     - 54.50% (the 1.1 floorplan)
     - 54.54%
   * - standard-cell area
     - 10,115.2 um2
     - 10,086.9 um2
   * - wire length
     - 593,725 um
     - 557,393 um
   * - workload power
     - 62.6 mW
     - 62.1 mW
   * - static IR drop, worst rail
     - 0.64%
     - 0.64%

Worst slack by path class (``make path-classes``, own extraction), setup at
SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - r10 setup / hold
     - r11 setup / hold
   * - pixel_to_framer
     - +269.8 / +17.8
     - +279.2 / +19.6
   * - framer_to_align
     - +263.3 / +38.2
     - +217.6 / +44.6
   * - merge_to_row_write
     - +308.6 / +17.8
     - +239.7 / +19.9
   * - pool_write_data
     - +186.4 / +36.0
     - +165.1 / +37.3
   * - pool_to_corrector
     - +304.4 / +146.9
     - +343.0 / +149.4
   * - write_back
     - +183.3 / +22.9
     - +222.5 / +19.7
   * - binner_to_windows
     - +266.0 / +37.9
     - +215.8 / +30.1
   * - windows_to_ports
     - +164.2 / +31.9
     - +154.4 / +24.2
   * - port_to_core
     - +57.1 / not timed
     - +171.6 / not timed
   * - scan_chains (func)
     - +504.9 / +12.2
     - +503.4 / +11.1

The classes not listed moved by less than 30 ps and keep more than 100 ps.

Census at 0.833 ns
------------------

``make census`` timed the final layout in one session at SS in ``func`` with
clk_core at 833 ps, every other constraint unchanged, beside the same
session at 909 ps. The bounds that the constraints derive from the period
(the resets and the register-port crossings) follow it, as they will in the
grade's constraints, and the port budgets stay absolute. The sessions use the
project's own extraction, which reads the worst setup 8 ps below the sign-off
command's (+39.7 against +48.0 ps at 909 ps). This is a what-if, not a
sign-off. Every class loses exactly 76 ps.

::

   class                        group    slack 909   slack 833   shift  failing by worst
   merge_ratio_product          census       +65.8       -10.2   -76.0       12        5
   merge_saturation_distance    census       +74.8        -1.2   -76.0        1        1
   merge_motion_product         census       +39.7       -36.3   -76.0       22       15
   merge_saturation_product     census       +43.7       -32.3   -76.0       21        8
   merge_weight_product         census       +62.5       -13.5   -76.0        2        2
   merge_blend_product          census       +48.9       -27.1   -76.0       11       11
   median_sort                  census       +73.8        -2.2   -76.0        1        1
   median_threshold             census       +71.9        -4.1   -76.0        1        0
   configuration_to_merge       census       +43.4       -32.6   -76.0       82       57
   configuration_to_corrector   census       +43.1       -32.9   -76.0        3        3
   merge_to_row_write           path        +239.7      +163.7   -76.0        0        0
   pool_write_data              path        +165.1       +89.1   -76.0        0        0
   pool_to_corrector            path        +343.0      +267.0   -76.0        0        0
   windows_to_ports             path        +154.4       +78.4   -76.0        0        0
   other                                                                               0

   at 909 ps: 0 failing endpoints, WNS +39.7 ps, TNS 0.0 ps
   at 833 ps: 103 failing endpoints, WNS -36.3 ps, TNS -1422.1 ps

   Configuration fields with failing paths at 833 ps

   field              bits reader    failing   worst
   cfg_defect_thresh    16 corrector       3   -32.9
   cfg_mot_slope        12 merge          26   -32.6
   cfg_ratio            11 merge          27   -20.7
   cfg_sat_level        12 merge           1    -0.7
   cfg_sat_slope        12 merge          28   -28.4

   Ten worst setup paths at 833 ps, one per endpoint

   rank   slack  class                      startpoint                                       endpoint
      1   -36.3  merge_motion_product       u_merge.g_lane[2].u_lane.motion_excess_4[5]$_DFF_P_/QN u_merge.g_lane[2].u_lane.motion_product_5[13]$_DFF_P_/D
      2   -33.8  merge_motion_product       u_merge.g_lane[6].u_lane.motion_excess_4[11]$_DFF_P_/QN u_merge.g_lane[6].u_lane.motion_product_5[12]$_DFF_P_/D
      3   -32.9  configuration_to_corrector u_reg_file.cfg_defect_thresh[0]$_DFF_P_/QN       u_back_end.u_corrector.g_five.u_corrector.g_lane[0].u_lane.centre_plus_threshold[15]$_DFF_P_/D
      4   -32.3  merge_saturation_product   u_merge.g_lane[6].u_lane.knee_excess_2[10]$_DFF_P_/QN u_merge.g_lane[6].u_lane.sat_product_3[12]$_DFF_P_/D
      5   -30.1  merge_motion_product       u_merge.g_lane[6].u_lane.motion_excess_4[11]$_DFF_P_/QN u_merge.g_lane[6].u_lane.motion_product_5[13]$_DFF_P_/D
      6   -29.7  merge_motion_product       u_merge.g_lane[7].u_lane.motion_excess_4[2]$_DFF_P_/QN u_merge.g_lane[7].u_lane.motion_product_5[13]$_DFF_P_/D
      7   -28.9  merge_saturation_product   u_merge.g_lane[6].u_lane.knee_excess_2[10]$_DFF_P_/QN u_merge.g_lane[6].u_lane.sat_product_3[13]$_DFF_P_/D
      8   -27.9  configuration_to_merge     u_reg_file.cfg_mot_slope[3]$_DFF_P_/QN           u_merge.g_lane[3].u_lane.motion_product_5[13]$_DFF_P_/D
      9   -27.6  configuration_to_merge     u_reg_file.cfg_sat_slope[4]$_DFF_P_/QN           u_merge.g_lane[0].u_lane.sat_product_3[13]$_DFF_P_/D
     10   -27.1  merge_blend_product        u_merge.g_lane[1].u_lane.weight_6[1]$_DFF_P_/QN  u_merge.g_lane[1].u_lane.blend_7[14]$_DFF_P_/D

   core 42893.7 um2, cells 9351.1 um2, macros 14044.8 um2, utilization 54.54%.
   Within one point of 54%: 55% x 42893.7 - 23395.9 = 195.6 um2, or 536 scan flip-flops.

   fix                            flip-flops      um2 utilization room left
   1 configuration copies                456    166.2      54.93%     +29.4
   2 stage cuts                         2412    879.2      56.59%    -683.5
   1 and 2                              2868   1045.4      56.98%    -849.8
   3 Vt swap                               0      0.0      54.54%    +195.6

Stage cuts cannot all fit: one cut at every failing merge and median stage
needs 2,412 flip-flops (879 um2) against 196 um2 left within one point of
54%, and five merge cuts would add five cycles of merge latency where the
plan allows one. Configuration copies of the five failing fields fit (456
flip-flops, 166 um2), but the lanes' own multiplier stages fail without
them (motion -36.3 ps, saturation -32.3 ps), so the grade needs SLVT on
those cones or a narrower cut as well. These are the figures that release
2.0's plan starts from.

Testbench at both periods
-------------------------

``make bench`` ran all twelve runs at 0.909 ns (5 s) and at 0.833 ns (5 s),
each BENCH PASS, with the binner's queue slack at 2 cycles in every run with
a frame. The reset hold case of ``make test-units`` runs ``reset_core`` and
``reset_reg`` at 0.833 ns with the hold forced to 96 cycles, and both fail
with ``BENCH FAIL reset: rst_core_n held low 79.968 ns, under the 80.0 ns
minimum`` (``rst_reg_n`` for the second). CI (``make ci`` through .ci/run with an empty HOME, in a fresh clone)
passed on commit 9f7e071 and on the release commit 04cd538 (9 of 9 targets,
9 minutes each).

What failed or went unchecked
-----------------------------

Nothing failed in the fresh checkout. The lock was not compared in the
release 1.2 rebuild (see above). The sign-off command's bench, mutants and
coverage run at 0.909 ns only, and the 0.833 ns runs are the project's own
(``make bench``). The census uses the own extraction and is not a sign-off.
The SRAM figures remain estimates from its typical-only view.
