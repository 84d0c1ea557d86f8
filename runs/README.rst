====
Runs
====

Each row is one layout or synthesis run of ``venosa_hdr`` that decided
something. Slack is at SS (setup) and the worst of SS, TT and FF (hold) in
either mode, as the sign-off command read it on extracted parasitics, unless the
row says otherwise. Overflow is the global route's, against the layers' real
capacity. DRC is the router's count at the end of detailed routing, or the
sign-off deck where it ran. Area is standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Outcome
   * - r01 trial netlist
     - 4
     - placement
     - +38.0 (placed, ideal clocks)
     - 0
     - not timed
     - not run
     - not run
     - 7,561
     - placement timing met at 1.1 GHz, no RTL change needed
   * - r02 lane count
     - 4 and 5
     - synthesis
     - not timed
     -
     -
     -
     -
     - 42,966 and 55,246 cells
     - five lanes, nearer 50,000 cells
   * - r03 first route
     - 4
     - routed, sign-off timing
     - +29.2, then +37.2
     - 0
     - -174.5 (shift), then +12.0
     - not kept
     - 0 (router)
     - 7,866
     - shift-mode hold and 47 unbuffered ports found and fixed
   * - r04 five lanes
     - 5
     - routed, sign-off timing, power, IR
     - +33.1
     - 0
     - +12.5
     - not kept
     - 0 (router)
     - 9,979
     - utilization, SRAM offset and IR drop over their targets
   * - r05 grid and outline
     - 5
     - routed, sign-off of layout, timing, DRC and LVS
     - +55.5
     - 0
     - +12.1
     - 0
     - 0 (deck, 96 of 480 windows)
     - 10,030
     - every group run passes, all own checks pass
   * - r06 clean sign-off
     - 5
     - whole sign-off from a clean checkout
     - +55.5
     - 0
     - +12.1
     - 0
     - 0 (deck, 96 of 480 windows)
     - 10,030
     - SIGNOFF PASS, all own checks pass

   * - r07 chains in leaf clusters
     - 5
     - whole sign-off from a clean checkout
     - +36.1
     - 0
     - +12.4
     - 0
     - 0 (deck, 96 of 480 windows)
     - 9,823
     - SIGNOFF PASS, hold buffers down to 1.04%
   * - r08 release 1.0
     - 5
     - whole sign-off and release bars from clean checkouts, limits provided
     - +52.5
     - 0
     - +11.1
     - 0 (276 edges over the adjusted capacity, all with free tracks)
     - 0 (deck, 96 of 480 windows)
     - 10,065
     - SIGNOFF PASS in both runs, all own checks pass
   * - r09 release 1.1
     - 5
     - whole sign-off and release bars from a clean checkout, limits provided
     - +57.7
     - 0
     - +12.1
     - 0 (268 edges over the adjusted capacity, all with free tracks)
     - 0 (deck, 96 of 480 windows)
     - 10,065
     - SIGNOFF PASS in ``make signoff`` and ``make release``, all own checks pass
   * - r10 release 1.2, ECO on r09's routed database
     - 5
     - ECO to GDS, whole sign-off of both databases and release bars from a
       clean checkout, limits provided
     - +58.1
     - 0
     - +12.1
     - 0 (527 tracks over the adjusted capacity in the incremental global
       route, all routed clean in detailed routing)
     - 0 (router and deck, 96 of 480 windows)
     - 10,115
     - SIGNOFF PASS of both databases in ``make signoff`` and ``make release``,
       all own checks pass on both
   * - r11 release 1.3, revision 2 laid out afresh
     - 5
     - GDS, views, whole sign-off and release bars from a clean checkout,
       limits provided
     - +48.0
     - 0
     - +11.0
     - 0 (79 edges over the adjusted capacity, all with free tracks)
     - 0 (router and deck, 96 of 480 windows)
     - 10,087
     - SIGNOFF PASS in ``make signoff`` and ``make release``, all own checks
       pass; release 1.2 rebuilt by ``make release-1.2``, both databases
       SIGNOFF PASS
   * - r12 the layout at 0.833 ns
     - 5
     - GDS, views, the sign-off command's slack and electrical checks as
       ``venosa_hdr_1200mhz``
     - +52.2 at 0.833 ns
     - 0
     - +8.4
     - 0 (283 edges over the adjusted capacity, all with free tracks)
     - 0 (router)
     - 10,110
     - closed at 0.833 ns on the first run with the release 1.3 RTL; no
       configuration copy, cut or ECO needed
   * - r13 release 2.0, both grades
     - 5
     - GDS, views, whole sign-off of ``venosa_hdr`` and
       ``venosa_hdr_1200mhz`` and release bars from a clean checkout, limits
       provided
     - +128.2 at 0.909 ns, +52.2 at 0.833 ns
     - 0
     - +8.4
     - 0 (the r12 layout)
     - 0 (router and deck)
     - 10,110
     - SIGNOFF PASS for both configurations in ``make signoff`` and ``make
       release``, all own checks pass; releases 1.3 and 1.2 rebuilt by
       ``make release-1.3`` and ``make release-1.2``, every database SIGNOFF
       PASS
   * - r14 release 2.1 layout, spare cells
     - 5
     - GDS, views, whole sign-off of ``venosa_hdr`` and
       ``venosa_hdr_1200mhz`` in the working build
     - +129.8 at 0.909 ns, +53.8 at 0.833 ns
     - 0
     - +11.8
     - 0 (72 edges over the adjusted capacity, all with free tracks)
     - 0 (router and deck, 96 of 480 windows)
     - 10,229
     - SIGNOFF PASS for both configurations in ``make signoff``, all own
       checks pass with 59 spare groups placed; release 2.0 rebuilt by
       ``make release-2.0``, both configurations SIGNOFF PASS
   * - r15 release 2.1, both grades
     - 5
     - GDS, views, whole sign-off of ``venosa_hdr`` and
       ``venosa_hdr_1200mhz`` and release bars from a clean checkout, limits
       provided
     - +129.8 at 0.909 ns, +53.8 at 0.833 ns
     - 0
     - +11.8
     - 0 (the r14 layout)
     - 0 (router and deck)
     - 10,229
     - SIGNOFF PASS for both configurations in ``make signoff`` and ``make
       release``, record compared, all own checks pass, layout byte-identical
       to r14's
   * - r16 release 2.2 frame-done metal fix
     - 5
     - change list applied to r14's routed database, 14 nets routed with the
       others held, GDS, views, whole sign-off of ``venosa_hdr_frame_done``
       and ``venosa_hdr_frame_done_1200mhz`` in the working build
     - +129.8 at 0.909 ns, +53.8 at 0.833 ns
     - 0
     - +11.8
     - 0 (global route of the 14 nets)
     - 0 (router over the whole die, and deck)
     - 10,229
     - SIGNOFF PASS for both configurations with ``--record``, frozen check
       and goals pass (no cell added, removed, moved or resized, 15 nets
       rerouted of at most 16), masks M2 to M5 and V1 to V4 changed, all own
       checks pass
   * - r17 release 2.2, four configurations
     - 5
     - GDS, views, whole sign-off of all four configurations from a clean
       checkout, limits provided, and release bars; release 2.1 rebuilt; CI
     - +129.8 at 0.909 ns, +53.8 at 0.833 ns
     - 0
     - +11.8
     - 0 (the r14 and r16 layouts)
     - 0 (router and deck)
     - 10,229
     - SIGNOFF PASS for all four configurations in ``make signoff`` and
       ``make release``, record compared, all own checks pass, both layouts byte-identical to r14's
       and r16's; ``make release-2.1`` SIGNOFF PASS for both of its
       configurations; CI 13 passed

   * - r18 release 2.2 with the used cells out of the RTL
     - 5
     - RTL patch that takes the used cells out of their group, checks before
       routing, whole sign-off of all four configurations from a clean
       checkout with ``--record``, limits provided, and release bars; CI
     - +129.8 at 0.909 ns, +53.8 at 0.833 ns
     - 0
     - +11.8
     - 0 (the r14 and r16 layouts)
     - 0 (router and deck)
     - 10,229
     - SIGNOFF PASS for all four configurations in ``make signoff`` and
       ``make release``, record compared, equivalence and RTL checks match ``u_reg_file.status[5]``
       to the inverted spare flip-flop, both layouts byte-identical to r14's
       and r16's; CI 13 passed
   * - r19 release 3.0, SRAM clock gates
     - 5
     - release 2.2 folded, a clock gate at each SRAM, two routed layouts,
       GDS, views, whole sign-off of both configurations with ``--record``;
       ``make release`` from a clean checkout, limits provided; CI
     - +126.1 at 0.909 ns, +50.1 at 0.833 ns
     - 0
     - +11.2
     - 0 (134 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (router and deck)
     - 10,165
     - first routed layout failed the skew schedule (gates not planned, a
       framer register 15.2 ps early), fixed in the flow; then SIGNOFF PASS
       for both configurations, workload power 38.75 and 41.98 mW against
       44.0 and 48.0, all own checks and ``make sram-enables`` pass; from
       the clean checkout SIGNOFF PASS for both under the release bars,
       record compared, layout byte-identical; CI 10 passed
   * - r20 release 3.0 from a fresh clone
     - 5
     - run r19's layout built again from a clean checkout, limits provided;
       ``make signoff`` then ``make release``; power breakdown of r15's and
       r19's sign-off outputs; enable paths at 0.909 ns; CI
     - +126.1 at 0.909 ns, +50.1 at 0.833 ns
     - 0
     - +11.2
     - 0 (as r19)
     - 0 (router and deck)
     - 10,165
     - netlists and DEF byte-identical to r19's, GDS with the same shapes;
       SIGNOFF PASS for both configurations in both runs, lock and record
       compared, power breakdown, enabled cycles and every own check pass;
       timing models of both grades within 0.0001 ps of each other; CI 10
       passed
   * - r21 release 3.1, framer fixes and scan window
     - 5
     - the framer's finish and early-eof fixes, the scan capture window in
       ``shift``, three routed layouts from a fresh clone, limits provided;
       whole sign-off of both configurations with ``--record``, then
       ``make release``; CI
     - +135.8 at 0.909 ns, +59.8 at 0.833 ns
     - 0
     - +10.8
     - 0 (79 gcell edges one or two tracks over the adjusted capacity)
     - 0 (router and deck)
     - 10,159
     - first layout failed the skew schedule (three gates 17.4 ps early, two
       leaves 15.5 ps late), fixed in the tree and the final stage; second
       failed only the sign-off's constraints check on a port's source
       latency, moved to the clock; third SIGNOFF PASS for both
       configurations, power 38.63 and 41.85 mW, every own check passing;
       CI 10 passed

runs/signoff.csv holds the main figures of r21 under ``venosa_hdr`` and
``venosa_hdr_1200mhz``, which later sign-off runs are compared with. Those of
r19 stand in commit 271ccd1, those of r14 in commit ab08cf6, those of r16 and
r18 in commit 3c305d3, those of r13 in commit 9defff0, those of r11 in commit
04cd538, and the rows of r09 and of the r10 ECO layout in commit c243d04, and
each commit's own sign-off compares with them.
