===================================
r12: the layout at 0.833 ns
===================================

r12 is the first layout of the 1.2 GHz grade. The RTL is that of release 1.3,
unchanged. Synthesis and every layout stage took the grade's constraints
(clk_core at 833 ps), in release 1.2's outline, pin positions, layers and
floorplan scripts, and the layout closed at 0.833 ns on this first run. No
configuration copy, Vt script, stage cut or ECO was needed.

.. image:: r12_layout.png
   :width: 600

The routed layout, small. The floorplan picture, with the cell density and
the pins, is r12_floorplan.png.

Cause
-----

The census of run r11 timed the release 1.3 layout with clk_core at 833 ps
and found 103 failing endpoints, worst -36.3 ps. That layout was synthesized
and repaired against 909 ps, and synthesis and every repair step stop working
on a path once it meets its clock. At 909 ps the merge lanes' products kept
only +39.7 to +62.5 ps (own extraction), which is the margin that the period
asked for and no more, so every one of those classes failed once 76 ps were
taken away. The census therefore measured the clock that the layout was built
for, not what the design can reach.

So the first step was to build the layout for the grade's clock, before any
RTL or cell change. The run used the flow as committed, with the grade's
constraints written by scripts/constraints.py, which differ from the 1.1 GHz
set only in the one line that sets the clk_core period. It was first made in
a scratch folder with that line changed by hand, then repeated from the
committed files in build/flow. The synthesized netlist, the placed and
clock-tree DEFs and the final DEF of the two runs are byte-identical, so the
figures below are those of the committed flow.

Report lines
------------

The sign-off command's slack and electrical checks as ``venosa_hdr_1200mhz``
on this layout (``--only slack,electrical``, 6 minutes):

::

   PASS  electrical   13 of 13 items passed, 339 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 340 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   figures: period_ns=0.833 setup_slack_ns=0.052247 hold_slack_ns=0.008433

``make census``, own extraction, func at SS:

::

   class                        group    slack 909   slack 833   shift  failing by worst
   merge_ratio_product          census      +126.6       +50.6   -76.0        0        0
   merge_motion_product         census      +135.4       +59.4   -76.0        0        0
   merge_saturation_product     census      +126.2       +50.2   -76.0        0        0
   median_sort                  census      +138.8       +62.8   -76.0        0        0
   configuration_to_merge       census      +117.9       +41.9   -76.0        0        0
   configuration_to_corrector   census      +177.5      +101.5   -76.0        0        0

   at 909 ps: 0 failing endpoints, WNS +117.9 ps, TNS 0.0 ps
   at 833 ps: 0 failing endpoints, WNS +41.9 ps, TNS 0.0 ps

   Configuration fields with failing paths at 833 ps
   field              bits reader    failing   worst
   none

On the sign-off command's parasitics the census reads +51.9 ps at 833 ps and
+127.9 ps at 909 ps.

The project's own checks (``make own-checks``):

::

   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.54% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 10.54% SLVT of 65276 cells
   PASS hold buffers: 0.87% of the standard-cell area

The plan's fixes
----------------

The plan orders three fixes, cheapest first, each to be made only where a path
report shows it needed. We judged each against this layout.

1. Configuration copies. The census lists every configuration field with a
   failing path, and for this layout the list is empty. The fields' fan-out
   into the merge lanes is still the worst class (nine of the ten worst paths
   at SS, ``cfg_mot_slope[3]`` and ``cfg_sat_slope[3]`` into
   ``motion_product_5`` and ``sat_product_3``, +51.9 to +58.2 ps on the
   sign-off parasitics), but it keeps more margin than the whole layout of
   release 1.3 had at 1.1 GHz (+48.0 ps). No copy is made, so no flip-flop is
   added and the outline keeps its 196.6 um2 of room.
2. Vt. Synthesis at 833 ps put SLVT cells on the critical cones by itself:
   10.54% of the cells are SLVT, against 5.99% in r11, well under the 32% cap.
   The synthesized area did not grow (22,181 against 22,182 um2, cells and
   macros), and neither did the starting utilization (54.54%). Hold at FF was
   measured again: +8.5 ps worst in ``func`` (``pix_data[25]`` into the
   framer), +8.4 ps in the sign-off check, with hold buffers at 0.87% of the
   standard-cell area (1.03% in r11).
3. Rebalance or a narrow cut. No stage fails, so none is made. The merge
   stages keep +50.2 to +68.2 ps and the median stages +62.8 and +117.1 ps.

The routed database has no setup or hold violation in either mode at any
corner, so the scripted ECO stage that would mend the last violations had
nothing to do and was not written.

Clock tree
----------

The tree is built by the same scripts. Insertion is 331.5 ps at SS and
217.6 ps at FF against the 350 ps limit, register skew 38.8 and 37.6 ps, and
the port registers lie within 21.7 and 20.4 ps of the mean. The SRAM clock
offsets stay as planned (100 ps at SS, 55 ps at FF), and the skew schedule's
worst error is 14.3 ps against 15 ps (13.6 ps in r11). That margin is small,
and a later tree must keep it.

Routing
-------

The global route left 283 gcell edges over the adjusted capacity by 294
tracks, all with free tracks, so no edge overflows its real capacity. The
router ended with no violation.

What was not done
-----------------

The whole sign-off of both configurations, power and IR drop are not part of
this run. They are run r13. No cycle changed, and ``make bench`` on the same
sources measured the binner's queue slack at five lanes again: 2 cycles in
every run with a frame at 0.909 and at 0.833 ns, as in r11, with all twelve
runs passing at both periods.
