==========================
Venosa-HDR release notes
==========================

Venosa-HDR (``venosa_hdr``) is the HDR merge, defect-correcting and binning
block of the sensor's logic die, laid out in ASAP7 at 1.1 GHz with five
corrector lanes and ten fakeram_256x128 SRAMs on a 296.35 x 151.2 um die.
Release 1.2 adds a per-frame defect count as a functional ECO on the routed
database of release 1.1. It is cut at commit c243d04, and the sign-off of
both databases from a fresh checkout, first as ``make signoff`` and then
with the release bars as ``make release``, is run r10 in the run records. Release 1.1 was commit ed7fd74, signed off in run
r09, and release 1.0 was commit cb02c13, signed off in run r08.


Release 1.2
===========

Changes since release 1.1:

- DEFECT_COUNT (0x0A) gives the number of pixels that the corrector replaced
  in the last finished frame, saturating at 0xFFFF, and ID reads 0x7E02. The
  interface gives the register, its clear and copy cycles and the outcomes of
  a read in the update cycle and of a core reset in the finish cycle. The
  change was reviewed before its RTL was written (design review findings E1
  to E10).
- The change is an ECO on the routed 1.1 database. The RTL, model, testbench
  and flow scripts of release 1.1 are unchanged, and their changes for 1.2
  are patches in eco/defect_count/ that make applies to a copy. The ECO's
  stages (eco/eco.mk) find the changed registers with the equivalence tool's
  point search, copy their cones and the new registers into the database,
  remove the gates left without loads, place, stitch and clock the new cells
  without moving a start cell, repair and route the changed nets only, and
  fill.
- The ECO added 707 cells (615 copied gates, 49 flip-flops, 43 repair cells)
  and removed 274, moved and resized none, and rerouted 1,457 nets. The 49
  flip-flops joined clk_core chains 3 to 7 and 11 beside a flip-flop on a leaf
  of their own clock, and the ECO writes its own stitch report.
- The ECO has its own sign-off configuration,
  signoff/venosa_hdr_defect_count.toml, with the locked limits of its name,
  the patched netlist and design description, a frozen table on the 1.1
  database whose exceptions are written from the ECO's cone report, and
  goals of at most 1,000 cells added and no start cell moved.
- The testbench has a twelfth run, ``defect_count``, and reads the count after
  every frame in every run. The model counts each frame's replacements.
- The project's own layout sessions run in the place-and-route tool, which
  moved the own clock figures by about 11 ps against release 1.1's
  (tools/README.rst gives both on the 1.1 layout). The units' smoke tests and
  ``make bench`` run in the team's simulator. The reset check reads seven
  registers through the port after reset, ID and DEFECT_COUNT among them.
- ``make signoff`` and ``make release`` sign off both databases and run the
  own checks on both. The 1.2 views are checked to keep the 1.1 LEF's outline
  and pins.

Release 1.1
===========

Changes since release 1.0:

- ``scan_en`` is timed in ``shift`` as a data input on clk_shift with the
  4 ns budget of the scan ports, into the SE pin of every scan flip-flop and
  the test enable of every clock gate, for setup at SS and hold at SS, TT
  and FF. Release 1.0 held it at 1 by case analysis, which left these paths
  and the functional paths of the capture pulse untimed.
- The functional paths are timed at the capture pulse as one clock, those
  between the clk_reg and clk_core registers included, because the test
  controller pulses both clock ports together. The capture rules for the
  top's test controller are in the specification's Scan section and the
  integration notes.
- The scan-enable net is buffered at its port during placement, and the
  ``shift`` hold repairs see its hold checks. In run r09 its delay from the
  port to the SE pins runs from 102.9 to 752.7 ps at SS and from 57.6 to
  440.6 ps at FF.
- The ``shift`` timing models carry ``scan_en`` setup and hold arcs, which
  the views check holds to the block's own timing.
- The LEF covers every piece of block metal that lies inside a pin opening
  with an obstruction of its own, and ``make views`` routes the abstract at
  a small top level, which must end with every net connected and no
  violation in the router's DRC.
- The release notes no longer name a place for the locked limits outside the
  repository.

The RTL is unchanged since release 1.0.


Hand-off views
==============

``make views-1.2`` builds every view of release 1.2 from the ECO layout into
build/eco/flow/views/, and ``make views-1.1`` (or ``make views``) those of
release 1.1 into build/flow/views/. Each fails unless its check passes, and
the 1.2 LEF must also equal the 1.1 LEF in outline, class and every pin shape
(scripts/compare_lef.py). The integration notes describe how the top level
should use each view.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - How it is built and checked
   * - GDS
     - venosa_hdr.gds
     - the routed DEF streamed with the cells' layouts by KLayout
       (scripts/merge_gds.py). The views check only reads its header. The
       sign-off command's DRC and LVS checks judge the same GDS
   * - LEF abstract
     - venosa_hdr.lef
     - written by the layout tool, then opened around every pin on the pin's
       own layer by the layer's spacing, with the block metal inside each
       opening covered again (flow/opening_shapes.tcl,
       scripts/lef_openings.py). The check fails on an obstruction over or
       within spacing of a pin, on die area or block metal left open away
       from the pins, and on an abstract that the layout tool cannot read
       and place.
       A trial route at a small top level (scripts/trial_top.py,
       flow/trial_route.tcl, scripts/trial_route.py) must connect every
       signal pin and both supplies with no violation in the router's DRC
   * - Timing models
     - venosa_hdr_func_SS.lib to venosa_hdr_shift_FF.lib
     - one model for each mode at SS, TT and FF, each written in a session
       with one corner loaded from the mode's constraints without driving
       cells (flow/model.tcl). The check compares setup, hold and
       clock-to-output of the worst and the median port of each group, and
       of ``scan_en`` in the ``shift`` models, with the block's own timing of
       the same layout (flow/model_arcs.tcl) within 2 ps plus the table's
       interpolation error
   * - Netlist
     - venosa_hdr.v
     - the routed netlist, checked against the RTL top's ports
   * - Parasitics
     - venosa_hdr_SS.spef, _TT, _FF
     - extracted from the routed layout, checked to annotate every net
   * - Constraints
     - venosa_hdr_func.sdc, venosa_hdr_shift.sdc
     - written back by the timer with the port budgets resolved against the
       layout's clock arrivals. The written reasons of the exceptions are in
       the constraints folder
   * - Skew schedule
     - skew_schedule.rst
     - generated by scripts/skew_schedule_view.py from the final layout's
       clock arrivals and path classes. It fails when an achieved offset is
       more than 15 ps from plan


Sign-off figures
================

Release 1.2's figures are from run r10, of the ECO layout, release 1.1's from
run r09 and release 1.0's from run r08, each the sign-off of its release
commit from a fresh checkout. Timing is on extracted parasitics with 5% OCV,
setup at SS and hold at SS, TT and FF in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.0 (r08)
     - 1.1 (r09)
     - 1.2 (r10)
   * - setup slack, worst mode and corner
     - at least 0 with 27 ps uncertainty
     - +52.5 ps (func, SS)
     - +57.7 ps (func, SS)
     - +58.1 ps (func, SS)
   * - hold slack, worst mode and corner
     - at least 0 with 8 ps uncertainty
     - +11.1 ps (FF)
     - +12.1 ps (FF)
     - +12.1 ps (FF)
   * - ``scan_en`` setup and hold slack in ``shift``
     - at least 0
     - not timed
     - +5,124.3 ps (SS), +24.5 ps (FF) [#own]_
     - +5,084.7 ps (SS), +22.2 ps (FF) [#own]_
   * - timed endpoints, both modes
     -
     - 53,746
     - 66,436
     - 66,681
   * - clock insertion delay, SS and FF
     - at most 350 ps
     - 328.4 and 198.1 ps
     - 317.5 and 191.9 ps
     - 329.3 and 204.1 ps [#session]_
   * - register skew, SS and FF
     - at most 80 ps
     - 24.8 and 17.0 ps
     - 27.6 and 19.1 ps
     - 27.9 and 20.3 ps [#session]_
   * - SRAM clock offset, worst error against plan
     - within 15 ps
     - 11.7 ps
     - 11.2 ps
     - 11.0 ps [#session]_
   * - die area
     - at most 44,810 um2
     - 44,808 um2 (296.35 x 151.2 um)
     - 44,808 um2
     - 44,808 um2
   * - starting utilization
     - 54%
     - 54.50%
     - 54.50%
     - 54.50% (the 1.1 floorplan)
   * - hold buffers
     - under 8% of cell area
     - 1.27%
     - 1.05%
     - 1.07%
   * - SLVT cells
     - at most 32%
     - 5.76%
     - 5.89%
     - 5.85%
   * - static IR drop per rail
     - at most 2.5%
     - 0.61% (estimate)
     - 0.65% (estimate)
     - 0.64% (estimate)
   * - workload power
     -
     - 62.4 mW (estimate)
     - 62.5 mW (estimate)
     - 62.6 mW (estimate)
   * - corrector cycles per row
     - at most 1,408
     - 820
     - 820
     - 820
   * - latency
     - exactly 2,880 cycles
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
   * - binner queue slack
     - at least 1 cycle
     - 2 cycles (``make bench``)
     - 2 cycles (``make bench``)
     - 2 cycles (``make eco-bench``)
   * - synthesized cells
     - at most 100,000, planned 50,000
     - 58,121
     - 58,121
     - 58,201
   * - coverage, lines and branches
     - at least 90%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
   * - DRC, LVS, antenna
     - no error beyond a stock block's
     - pass, 7 of 7 LVS items, no antenna rules in the kit
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
   * - scan chains
     - every chain delivers
     - 16 of 16
     - 16 of 16
     - 16 of 16 (the ECO's stitch report)
   * - LEF trial route at a top level
     - every net connected, no DRC violation
     - not run
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
   * - ECO cells added, start cells moved
     - at most 1,000, none
     -
     -
     - 707, 0

.. [#session] From the project's own checks, whose extraction now runs in the
   place-and-route tool and reads about 11 ps more insertion delay than the
   one used for release 1.1 (tools/README.rst).
.. [#own] From ``make path-classes`` on the project's own extraction. The sign-off
   command times the same checks within its worst slack figures.


Known limits
============

- The SRAM has a typical-only timing view. Paths that touch it carry a 10%
  derate, and every SRAM-related figure (timing, the 1.2 mW per SRAM in
  power, IR drop) is an estimate.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  are the same wires, and TT and FF are optimistic against wire corners.
- DRC ran on 96 of the die's 480 windows, as the sign-off command draws them.
  The kit has no LVS deck, so LVS traces metal to the cells' pins without
  extracting devices.
- The test modes are timed at the shift period only, capture included, so no
  at-speed capture is timed. The pixel and register inputs have no budget in
  ``shift``. They are bounded by set_max_delay, their hold is not timed, and
  the sign-off command takes them as a static crossing on the written reason
  that the top holds them steady around the capture pulse, which it does not
  verify.
- The timing models turn the port bounds set by set_max_delay into ordinary
  clocked arcs. The integration notes list each and the way it errs.
- The LEF's pin openings are exactly the pin grown by the layer's spacing, so
  a top-level wire fits only over the pin, and the LEF58 corner rules are not
  read. A pin's own wire stays open for 0.048 um past the pin's end, the
  end-of-line keep-out of M4 and M5. The trial route runs straight onto each
  pin, so it shows that the openings can be used, but not that the covers
  are complete, which the views check judges. The router flags no wire drawn
  over an obstruction on a pin, and the trial's supply grid (Pad straps and
  V9 vias) is not checked against the deck.
- The binner's queue slack (2 cycles) is measured only by the project's own
  bench runs, since the sign-off command's bench may not reach inside the
  design. Its derivation takes the corrector's timing from the bench runs.
- The four-word queues took five lanes to 58,121 cells (58,201 with the
  defect count), so four lanes is now the count nearer 50,000. The count
  stays at five, as the plan fixes it once after the first synthesis.
- The ECO copies the five lane compares for the flags (171 of its 707 cells)
  instead of tapping the existing compare nets. Chain 3 grew from 842 to 861
  flip-flops, the longest chain, which lengthens shift by about 2%.
- The point search that finds the ECO's changed registers runs against a copy
  of the 1.1 netlist with a tied-low register for each new one, because the
  search refuses unpaired registers, and its result carries no certificate
  (tools/README.rst).
- The bench cannot aim a register read at the exact cycle in which
  DEFECT_COUNT is updated. It sweeps reads over 66 cycles around the finish
  and expects both outcomes, which appear. A mutant that removes only the
  counter's own reset would survive, because every accepted frame clears the
  counter first. Other draws of the sign-off command's mutants (seeds 2 and 3)
  caught 25 of 30, every survivor in logic that the ECO did not change.
- Three mutants survive that no specified input can tell apart, and at four
  lanes RELEASE_MARGIN cannot show an overtake. The specification's
  Verification section gives the reasoning for both.
- CI's equivalence proof covers the placed 1.1 netlist, before the second
  scan stitch. The sign-off command's equivalence and RTL checks cover both
  final netlists.
- The equivalence reference is built with unknown values taken as don't-care,
  because the RTL gives unknowns from an index and from exclusive if chains
  that cannot reach a register (tools/README.rst).


Rebuilding from a clean checkout
================================

The project needs the installed sign-off command ``signoff``, the tools in
tools/README.rst with the ASAP7 platform, OpenROAD for the pictures, KLayout,
Verilator, GNU patch and Python 3 with NumPy. The sign-off compares the specification's locked limits where they
are provided.

::

   git clone <repository> venosa_hdr && cd venosa_hdr
   mkdir -p /var/cache/venosa_hdr/build && ln -s /var/cache/venosa_hdr/build build
   make release THREADS=8

``make release`` synthesizes the RTL, builds the 1.1 layout to GDS stage by
stage, applies the ECO's patches to a copy and runs the ECO's stages on the
routed 1.1 database, writes and checks the hand-off views of both, and for
each runs the sign-off command with the release bars and then the project's
own checks. ``make signoff`` does the same without the release bars, and
``make ci`` runs the tests that CI runs. The layout stages repeat exactly at a
fixed thread count. Run r10 gives the time of each.
