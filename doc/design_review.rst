========================
Venosa-HDR design review
========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below has a failing case, and the fix is
part of the Venosa-HDR specification and the Venosa-HDR interface. Findings
R12 to R15 came from a second reading of the plan, and R16 and R17 were found
while the interface was specified. R18 is a later change to the architecture,
the scheduler's order at five lanes, found in a trial of the five-lane
corrector. R19 came from measuring the binner's queue slack at five lanes
after the RTL was frozen, and R20 from timing the scan enable for release
1.1. Bench runs are named as in the testbench's run list.
A named run or check covers the case, and its result is in the testbench log
or the run records, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A saturated long pixel (L = 4,095) over a bright, static scene
       (S' = 16,000) counts as motion, so w = 0 and the output is 4,095
       instead of 16,000. Bright areas never rise above about 4,700.
     - high
     - The motion test compares L with S' clipped to SAT_LEVEL.
     - directed bench run (saturated static patch expects 16,000), and the
       reference model's test case for the same pixel
   * - R2
     - At four lanes, row-write conflicts with the corrector's below-row read
       and the binner's read of row r+1 are never made up on binning lines.
       After about 28 lost cycles the counter releases pairs ahead of their
       write-back, and the binner reads stale data.
     - high
     - Time-critical reads are issued a cycle early into a one-word buffer and
       retried next cycle. They rank just below the row write and above the
       write-back. The stall budget on binning lines is the 28-cycle latency
       slack.
     - RTL assertion that the binner never reads a word before its
       write-back, and the workload bench run (every binned pixel against the
       model over all slot rotations, release margin above 0)
   * - R3
     - The below-row read of row r+2 and the write-back of row r+1 always
       share a bank, and the row write joins them in about 62 two-cycle
       windows a line.
     - medium
     - The below-row read ranks above the write-back, which can wait a cycle.
       The stall counts are kept in registers.
     - workload bench run (STALL registers), with the figures in the
       Venosa-HDR specification, section Line-buffer pool
   * - R4
     - The throughput figure of at most 1,408 corrector cycles a row cannot
       catch a latency miss. A row with 60 scattered stalls takes 1,084
       cycles and passes, while the binner has already overtaken the
       write-back.
     - medium
     - The 1,408 bound stays for throughput, and the RELEASE_MARGIN register
       measures the latency slack.
     - workload bench run, which fails when the release margin is 0 or
       less. The register is not reliable once a read comes before its
       write-back (Venosa-HDR interface, section Register map), so the RTL
       assertion of R2 is the check that catches an overtake.
   * - R5
     - Clock gates freeze the merge flush and skip reset. The last words of a
       row sit in the merge pipeline when the short row ends and are written a
       line late. With synchronous resets, a register behind a shut gate is
       not reset.
     - high
     - A gate's enable covers its pipeline until the last stage drains, and
       the synchronised reset opens every gate.
     - workload bench run (last words of every row), the four-state reset
       simulation (no unknown control output), and the reset bench runs from a
       random start state
   * - R6
     - A core reset can follow the acknowledge of a write that it then erases.
       The core writes and acknowledges, ``rst_core_n`` falls, and the port
       raises ``reg_ack`` while the register already holds its reset value.
     - medium
     - The port keeps its own synchronised copy of the core reset,
       acknowledges only with it inactive, and withdraws and reissues an
       unacknowledged request. A risen ``reg_ack`` always completes. The
       residual window is specified.
     - crossing_core bench run (core reset moved through every clk_reg cycle
       of a write and of a read)
   * - R7
     - Pairing rows by order swaps long and short for the rest of the frame
       after one lost row, and every later line moves by 512 to 896 cycles.
     - medium
     - Each row is classified by start time against the line timer, which
       restarts at every accepted ``pix_sof``. An unpaired row is merged from
       the exposure present and sets a sticky status bit.
     - protocol_rows bench run (one long and one short row dropped
       mid-frame, rows sent with ``pix_valid`` low, which are not present,
       and a lost short row with MOT_SLOPE 0, which must still give out = L)
   * - R8
     - One SRAM clock offset for both corners loses about half its hold credit
       at FF, because the offset is cell delay. With register skew around the
       mean the credit can vanish, and about five hold buffers per macro input
       would cost 6.9% of cell area.
     - medium
     - The offset is planned per corner (100 ps at SS, about 55 ps at FF) and
       held within 15 ps at each. Registers launching into the macros are held
       near the mean latency. HB delay cells are allowed, and scan is stitched
       within leaf clusters.
     - skew schedule check at SS and FF on the routed design (within 9.3 ps
       of plan in run r07), and the hold-buffer area check (1.04% of cell
       area in run r07, with 95% of consecutive chain pairs on one leaf clock
       net)
   * - R9
     - The reset synchronisers delay both edges. A ``pix_sof`` one cycle after
       the reset ends is dropped with its frame, and the windows run on into
       a reset.
     - low
     - The interface gives both windows in clk_core cycles (``pix_sof`` taken
       from edge E+4, outputs 0 in cycle F+3 and later).
     - reset_core bench run (``pix_sof`` at E+1 and E+4, outputs after the
       reset edge)
   * - R10
     - ``win_eof`` never comes when the frame ends above the region's last
       row, so a full-image window on a 6-row frame has no end mark.
     - low
     - A region ends at its last row or the frame's last binned row,
       whichever comes first. Empty, inverted and out-of-frame regions send
       nothing.
     - edges bench run (full-image, edge, one-pair, empty, inverted and
       out-of-frame regions on short frames)
   * - R11
     - A lane count chosen by cell count alone can leave four lanes with no
       margin for slips.
     - low
     - Four lanes must meet the latency with the R2 fix. The lane count is
       still set by cell count, and the reason is recorded.
     - workload bench run at both lane counts, and run r02 lane count in the
       run records
   * - R12
     - A ``pix_sof`` between two register writes gives the frame half of a new
       configuration. Moving a window from pairs 0 to 99 to pairs 500 to 599
       loads start 500 with end 99, and the window sends nothing for a frame.
     - medium
     - A COMMIT bit. An accepted frame start loads every shadow at once only
       when COMMIT is pending, then clears it. The outcome of a COMMIT write in
       the load cycle is specified.
     - registers bench run (a one and a zero walked through every writable
       bit, frame start between two writes, COMMIT, COMMIT withdrawn, COMMIT
       during a frame)
   * - R13
     - Losing the last short row also loses ``pix_eof``, so nothing ends the
       frame. The last binned row has no ``win_eof``, and stale lines follow
       until the next ``pix_sof``.
     - medium
     - A frame ends at ``pix_eof`` or at the first line with neither exposure,
       whichever is first. The second case sets FRAME_CUT, and later rows are
       ignored until the next ``pix_sof``. A middle row that loses both
       exposures therefore cuts the frame.
     - protocol_rows bench run (last short row lost, and both exposures of a
       middle row lost)
   * - R14
     - A core reset can repeat a write that was already acknowledged. If the
       core request follows ``reg_req``, it is still high after the reset, and
       the core performs the write again on the reset registers.
     - medium
     - The port withdraws the core request during every core reset and issues
       it again only if ``reg_ack`` has not risen. An acknowledged access is
       never repeated.
     - crossing_core bench run (reset after ``reg_ack`` leaves the reset
       value)
   * - R15
     - The distance from long-row start to short-row start was not fixed, yet
       the framer needs it to classify rows and to place S(r) when a short row
       is missing. A wrong guess moves binned row 0 by up to 192 cycles
       against the formatter's header timing.
     - medium
     - The distance is a pixel-port rule of 704 cycles, and S(r) is derived
       from ``pix_sof`` plus that distance.
     - protocol_rows bench run (short row 0 missing)
   * - R16
     - In the residual window a read is acknowledged after the core's reset
       has begun, and the core's read data can change under the clk_reg
       sample. The read data can then be the old value, the reset value or a
       mix of the two.
     - low
     - Fixed. The read data register holds through a core reset, so a read
       in the residual window returns the value read before the reset.
     - register smoke test, which fails if the core's read data changes
       under an acknowledged request, a core reset included, and the
       crossing_core and crossing_reg bench runs. The bench runs accept the
       old or the reset value for a read in the window, so only the smoke
       test checks the hold.
   * - R17
     - A master that holds ``reg_req`` through a clk_reg reset has its access
       taken as a new request when the reset ends, so an access cut by the
       reset can be performed twice (a W1C write twice can clear a newer
       event).
     - low
     - No design change. The interface requires the master to drop
       ``reg_req`` while ``rst_reg_n`` is low.
     - reset_reg and crossing_reg bench runs, whose master follows the rule.
       A master that breaks it is not simulated.
   * - R18
     - At five lanes the plan's order ranks the binner's read of row r+1
       above the write-back and the corrector's other reads. The slower
       binner stream then holds the faster corrector to its pace once they
       meet on a bank. In a trial the corrector fell to 1,009 cycles a row,
       and the binner read a word of row r+1 before its write-back.
     - high
     - At five lanes the order is the row write, the corrector's below-row
       read, the write-back, the corrector's above and centre reads, then
       the binner's three reads, which read ahead into queues (four words deep since R19). At
       four lanes the plan's order holds.
     - RTL assertion that the binner never reads a word before its
       write-back, the workload bench run, and the back-end smoke test at
       both lane counts
   * - R19
     - At five lanes RELEASE_MARGIN reads 1 only because the first reads of
       row r+1 follow the write-back, and nothing measured how near the
       binner's queues come to running dry. With the three-word queues of
       the RTL freeze, the row write, the corrector's above-row read and the
       write-back took the bank of the binner's below-row read in three
       cycles running, once every 64 cycles while the row write runs. Words
       28 + 32j and 29 + 32j (j = 0 to 6) of row r+1 then landed in the
       cycle of their window load, with 0 cycles of slack. One more refused
       cycle would have emptied the queue and put a stale word into the
       window.
     - high
     - Fixed. The binner's queues at five lanes are four words deep, an RTL
       change made after freeze for this failing test. The longest run of
       refusals is then three cycles, at words 17 + 32j of row r-1, and
       leaves 2 cycles of slack. The slack is derived in the Venosa-HDR
       specification, section Queue slack at five lanes.
     - the bench's own runs with the binner's queue probe (``make bench``),
       which print ``FIGURE queue_slack_cycles`` and fail below 1 cycle.
       They measured 0 with three-word queues and measure 2 with four in
       every run with a frame (workload, reset_core, reset_reg, reset_both,
       registers, protocol_rows, protocol_marks, edges, directed), first at
       word 17 of row r-1 in binned row 1. Sign-off's build of the bench
       leaves the probe out.
   * - R20
     - The plan held ``scan_en`` at 1 by case analysis in ``shift``, so the
       4 ns budget bound only ``scan_in`` and ``scan_out``. The path from
       ``scan_en`` to the SE pins of the 12,686 scan flip-flops and to the
       test enables of the clock gates had no check at any corner, and the
       functional paths that capture at the end of a pattern were not timed
       either. On the release 1.0 layout, timed with ``scan_en`` live, one
       SE pin hung on the port's own net missed hold by 54 ps at SS and 31
       ps at FF, and 63 more missed it by up to 13 ps at SS.
     - high
     - Fixed. ``scan_en`` is a data input in ``shift`` with the 4 ns budget
       and is buffered at its port, and the ``shift`` hold repairs see its
       checks. Both functional domains capture on the same clk_shift pulse,
       so the paths between them are timed as one clock with no exception,
       and the clock's source latency of -10 to +10 ps holds them to the
       20 ps that the two ports' edges may stand apart. The capture rules
       are in the Venosa-HDR specification, section Scan.
     - sign-off's ``shift`` timing at SS, TT and FF; ``make path-classes``
       (classes scan_enable and capture_*); the ``shift`` models' scan_en
       arcs in ``make views``.

Worked through in the same review and found sound: pool capacity and slot
reuse, the bank-cycle total, the alignment buffer's even and odd access, merge
bit widths, binner centring and the 2,880-cycle latency, the frame tail within
three blank lines, five-lane rates, the four-phase port in normal use,
shadowing at frame start, area and utilization (about 53.7% at 280 x 140 um),
pin counts (102 west, 148 east, 79 south), both macro setup paths, the port
budgets, and static IR with the M9 straps as block pins.

Release 1.2: defect count
=========================

The defect-count ECO changes the architecture, so its specification change was
reviewed in the same way before the RTL patch was written, against the
requirements, the plan's ECO section, the specification and the RTL. The cases were worked on the release 1.1 netlists
and on a stand-in implementation of the specification outside the project.
E1 to E5 were raised with the plan and E6 to E10 in this review. Each fix is
in the Venosa-HDR specification (sections Defect corrector and Register file),
the Venosa-HDR release notes (section Defect-count ECO) or the Venosa-HDR
interface (Register map). The ECO's checks named below belong to release 1.2
(commit c243d04), which ``make release-1.2`` rebuilds. From release 1.3 the
count is part of the sources, and the ECO and its checks are retired.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - At five lanes the last step of a row covers columns 4,095 to 4,099. A
       hot pixel H at column 4,095, with neighbours A <= B < H above and
       below, is flagged by lane 0 and by the four lanes past the edge, which
       see the replicated column: a count of 5 for one defect. A flag sum on
       the gated corrector clock would hold its last value while the gate is
       closed and saturate the counter within about nine lines.
     - high
     - Fixed. A lane-valid mask travels beside the output valid with lanes 1
       to 4 cleared on the last step, and only masked flags are added, in a
       register stage on clk_core, the counter's own clock.
     - bench run defect_count (one hot pixel at column 4,095 reads 1, and
       planted defects in every lane of the first and last steps); every run
       with a frame reads the count after each frame against the model
   * - E2
     - An ECO configuration named ``venosa_hdr_defect_count`` that includes
       ``venosa_hdr.limits.toml`` fails the lock check, since a configuration
       must include the locked limits of its own name, and one named
       ``venosa_hdr`` would empty the 1.1 run's report folder.
     - high
     - Fixed. The ECO configuration has its own name and includes
       ``venosa_hdr_defect_count.limits.toml``, which holds the same limits.
     - sign-off's lock check on the ECO configuration (CI and run r10)
   * - E3
     - A goal of twice the netlists' cell difference cannot hold. The read
       multiplexer cone changes on every bit for 0x0A and the ID, so its
       whole cone is copied (371 cells in the 1.1 netlist, not the 225 first
       estimated), and copied flag cones repeat the five 17-bit compares
       (about 175). The netlists differ by only about 95 cells.
     - medium
     - Fixed. The goal counts the copied cones and the repair cells, at most
       1,000, derived in the specification.
     - the ECO's ``cells_added`` figure against its goal (run r10)
   * - E4
     - A chain that gains flip-flops traces more than the 1.1 stitch report
       gives (843 against 842 with one more), so the scan shift check fails.
       The DEFECT_COUNT flip-flops near ``reg_file`` could join the clk_reg
       chain of ``reg_port``, mixing domains.
     - medium
     - Fixed. New flip-flops join only clk_core chains, next to a flip-flop
       on the same leaf clock net, and the ECO writes its own stitch report,
       which the scan check reads.
     - ``make`` own scan shift check on the ECO netlist, all 16 chains (run
       r10)
   * - E5
     - The bench's frames have 6 to 12 rows, at most 49,152 pixels, so
       0xFFFF is never reached and a mutant that removes the saturation
       survives (it reads 4,086 for a 17-row random frame at threshold 0 and
       matches every shorter frame).
     - medium
     - Fixed. A bench frame of 17 rows of random data at DEFECT_THRESH = 0
       expects 0xFFFF.
     - bench run defect_count (17 rows at threshold 0 read 0xFFFF); the
       sign-off command's mutants on the patched RTL
   * - E6
     - The first text added the flags under the mask without saying that
       only cycles with the output valid count. The lanes hold their last
       output through stalls and between rows, so read as written the count
       grows every cycle: 5,103 for 456 replacements at five lanes and 4,480
       at four.
     - high
     - Fixed. The sum stage adds in cycles with the output valid and holds
       0 otherwise. The corrector gate closes at least three cycles after the
       last valid output, so the output valid is 0 while the gate is closed.
     - every bench run with a frame, the workload with its scheduler stalls
       among them, compares each frame's count with the model
   * - E7
     - The first text let a new flip-flop take the clock of whichever chain
       neighbour it joined. Near ``reg_file`` 16 leaf nets carry the shadow
       registers' gated clock, on which DEFECT_COUNT would never load. Beside
       the corrector the leaves carry the corrector's gated clock, on which the
       counter would miss its clear, since the gate is closed at frame start.
     - medium
     - Fixed. Each new flip-flop takes a leaf of its own clock in the
       patched netlist and joins the chain next to a flip-flop on that leaf.
     - sign-off's equivalence and the ECO's clock-tree check (run r10)
   * - E8
     - The first text cleared the counter in the cycle of the shadow load,
       which happens only with COMMIT pending, so a frame without COMMIT
       would add to the previous frame's count.
     - low
     - Fixed. The counter clears at every accepted frame start.
     - bench run defect_count (69 frames without COMMIT, each read against
       the model)
   * - E9
     - The plan did not say which netlist the ECO configuration names as
       synthesized. With the 1.1 netlist, equivalence with the ECO layout
       fails.
     - low
     - Fixed. The configuration names the patched copy's netlist.
     - sign-off's equivalence on the ECO configuration (run r10)
   * - E10
     - The interface left the output of a frame under 4 rows unspecified but
       defined DEFECT_COUNT for every finished frame, so a testbench could
       not tell whether to check it.
     - low
     - Fixed. DEFECT_COUNT of such a frame is unspecified as well.
     - none needed (a bench must not check it)

Worked through in the same review and found sound: normal, cut and
missing-exposure frames (each row corrected and counted once), the top and
bottom rows and corners, the last row against the copy at S(n+2) (the last flag
lands about 1,760 to 1,980 cycles before it), frames that cannot overlap, the
threshold taken at frame start while the corrector is idle and a change through
COMMIT between frames, a core reset mid-frame and in the finish cycle, a
clk_reg reset alone, a read in the update cycle, four lanes (exactly 4,096
columns), the 16-bit saturating add at 1.1 GHz (about 17 gates deep, an
estimate), and the unchanged read-data crossing.


Release 1.3 and the 1.2 GHz speed grade
=======================================

Release 1.3 carries release 1.2's function in its sources as revision 2, so
that later work starts from one RTL, and the 1.2 GHz speed grade (release
2.0) starts from release 1.3. The plan for both was reviewed against the
requirements, both sets of locked limits, and the specification, interface and
run records of release 1.2. The plan first locked release 1.2's testbench and
started the speed work from it. Finding S1 moved the lock to the testbench of
release 1.3, which no longer depends on the clk_core period. S1, S6 and S7
are fixed in release 1.3. S2 to S5 were left to release 2.0, where the
clk_core period is 0.833 ns (1.2 GHz), and release 1.3 records the census
that S3 and S4 need.

Release 2.0 lays out the RTL of release 1.3 unchanged, closed at 0.833 ns
(run r12), and signs the one layout off at both grades (run r13). It changes
no RTL and no cycle at the ports, so the architecture needed no new review.
The last column names what covers each finding in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The vectors held every reset for 89 clk_core cycles, and the bench
       fails any reset under 80 ns. At 0.833 ns that hold is 74.1 ns, so the
       three reset runs would end in a bench failure. Run at 0.909 ns
       instead, the bench never simulates the grade's 97-cycle reset or its
       24:1 ratio to clk_reg, and a locked bench could not be repaired.
     - high
     - Fixed in release 1.3. The bench derives each reset hold from the
       period as the smallest whole number of cycles that covers 80 ns (89
       at 0.909 ns, 97 at 0.833 ns) and times what follows a reset from its
       release. This testbench is the one locked for release 2.0.
     - ``make bench`` in CI, all twelve runs at 0.909 and at 0.833 ns (runs
       r11 and r13); the reset hold case of ``make test-units``, in which
       ``reset_core`` and ``reset_reg`` held 96 cycles at 0.833 ns
       (79.968 ns) must fail; the sign-off command's bench at 0.909 ns as
       ``venosa_hdr`` and at 0.833 ns as ``venosa_hdr_1200mhz``, from the
       grade's own design description (run r13)
   * - S2
     - A configuration copy inside a gated unit misses its load. When KNEE is
       committed before the first frame, the shadow loads at L(0) + 3 while
       the merge lane's gate stays shut until S(0), so row 0 merges with the
       old knee (for L = 3,000, w_sat 0 in place of 15). After a
       mid-frame core reset, a copy that follows only shadow loads keeps the
       old value while the shadows are back at reset.
     - high
     - No copy is made in release 2.0, because no configuration field has a
       failing path at 0.833 ns, so the hazard cannot arise. A later change
       that adds a copy must clock it by the free-running clk_core, load it
       in the cycle after any shadow change, and reset it with its domain to
       the shadow's reset value (Venosa-HDR specification, section
       Configuration copies).
     - the census of run r12, whose line "Configuration fields with failing
       paths at 833 ps: none" is the reason no copy exists; the locked
       bench's reset and register runs, which pass at 0.909 and at 0.833 ns
       (``make bench`` and the sign-off benches of run r13). The
       ``reset_core`` run commits every merge and corrector field just
       before a first frame and runs a frame after a mid-frame core reset
       without COMMIT, so a later copy that breaks either case fails it. The
       four-state reset run with no unknown copy has no copy to check
   * - S3
     - The corrector's median sort (``middle_high`` to ``median``, +66.9 ps
       at 0.909 ns in run r08) would read about -9 ps at 0.833 ns, and no
       planned fix touched it. Every endpoint under about +81 ps at 0.909 ns
       fails at 0.833 ns, and only the ten worst were counted.
     - medium
     - Release 2.0. The failing endpoints were counted by class at 0.833 ns
       on the release 1.3 layout before the fixes were chosen, and the median
       classes have rows of their own in the census. On the layout closed at
       0.833 ns no median path fails, so the median needs no fix.
     - the census in run r11's record (103 failing endpoints, worst
       -36.3 ps in the merge's motion product, the median sort at -2.2 ps);
       the census of run r12 at 0.833 ns (no failing endpoint, median sort
       +62.8 ps, median threshold +117.1 ps); the sign-off of both grades in
       run r13
   * - S4
     - The fixes can overflow the fixed outline. Utilization is held within
       one point of 54%, and 54.50% (run r10) leaves about 212 um2. Splitting the
       motion products (about 72 bits a lane, 576 scan flip-flops, 210 um2)
       reaches 55.04% before any copy, and per-lane copies of three fields
       add 272 flip-flops more (55.3%).
     - medium
     - Release 2.0 adds no flip-flop. No configuration copy and no stage cut
       is made, and the netlist synthesized at 0.833 ns keeps release 1.3's
       area, so the outline's utilization does not move.
     - the flip-flops of each fix against the area left, in run r11's record
       (copies of the five failing fields 456, 166 um2; a cut at every
       failing stage 2,412, 879 um2; 196 um2 left at 54.54%); the
       utilization check of run r12 (54.54%); the floorplan and utilization
       checks of the sign-off in run r13
   * - S5
     - Re-deriving the SRAM offsets serves no failing path. Both sides of the
       macros lose the same 76 ps, so the best offset does not move, and
       each picosecond taken from it at SS costs about 0.56 ps of FF hold at
       the 1,316 macro inputs.
     - low
     - Release 2.0 keeps the planned offsets (100 ps at SS, 55 ps at FF). No
       SRAM class fails at 0.833 ns, so they are not re-derived.
     - the skew schedule check of run r12 (every offset within 14.3 ps of
       plan, against 15 ps), and the SRAM path classes of run r12 at
       0.833 ns; the sign-off of run r13
   * - S6
     - The constraints held 909 ps bounds on both resets and the
       register-port crossings, written as one clk_core period, and 545 and
       500 ps bounds in ``shift``, written as 909 ps less a budget. At
       0.833 ns the values and their written reasons would be wrong.
     - low
     - Fixed in release 1.3. Every such bound is computed from the clk_core
       period in both modes, and the register port's bounds in ``shift``
       from the clk_reg period, with reasons that name the period. At
       1.1 GHz the values are unchanged (909, 545, 500 and 10,000 ps).
     - the constraints, as run r11's sign-off times them at 1.1 GHz; in
       release 2.0 both grades' constraints are written from one source per
       mode and CI compares them with the generator's output; the sign-off
       command's slack check as ``venosa_hdr_1200mhz`` at 0.833 ns (run
       r12) and the sign-off of both grades (run r13)
   * - S7
     - Only the ECO's make compared a LEF with the one before it, against
       the 1.1 LEF built in the same make. With the ECO retired, nothing
       would catch a new layout that no longer fits release 1.2's slot.
     - low
     - Fixed in release 1.3. Release 1.2's LEF outline and pin table (name,
       direction, layer, rectangle) is committed with its generator, and
       ``make views`` compares every new LEF with it. ``make pin-reference``
       writes the table again from the LEF of the release 1.2 rebuild and
       compares.
     - ``make views`` of run r11 and of release 2.0 (run r13), which fails
       on a moved pin, a changed layer or outline, or a pin missing or added; the
       comparison's own failing cases (a pin moved, a pin on another layer,
       the outline grown, a pin removed, the table or the LEF missing)

Worked through in the same review and found sound: the absolute port budgets
at 0.833 ns (about +136 ps in and +108 ps out at SS, estimates), the SRAM
classes at the current offsets, the copies' timing at frame accept (the first
uses come after the copy holds the new value), one added merge stage against
the 12-cycle pool write, the counter-timed release at 2,880 cycles, IR at
1.31 mW per SRAM (about 0.70% against 2.5%, an estimate), a single list of
open items, and rebuilding release 1.2 under build/.


Release 2.1: spare cells and the metal revision
===============================================

Release 2.1 adds spare cells and a metal revision to the base layers of
release 2.0, so that a later fix can be made in the metal layers alone
(Venosa-HDR specification, section Spare cells and the metal revision).
Function, registers, ports, cycle counts, outline and pins stay those of
release 2.0. The change was reviewed against the requirements, the whole
specification with its release 2.1 section, the sources, flow scripts and run
records of release 2.0, the sign-off command's description of its logic and
function checks, and the kit's LEF and Liberty. Every finding is fixed in
release 2.1. Run r14 is the release 2.1 layout and run r15 its sign-off from
a fresh clone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Synthesis keeps a cell only for what it drives. A spare NAND2 with
       both inputs tied and its output open is a constant with no load, so it
       is removed with its ties. A revision tie that feeds the read
       multiplexer is folded into it, as the whole ID word was in release
       2.0, and the netlist has no tie left for a metal fix to move.
       Equivalence still passes, because nothing observable changes. The
       scan swap then replaces every DFFHQNx1 by a new SDFHx1 without a
       location, so groups placed before it come back unplaced and without
       dont_touch.
     - high
     - Fixed. Synthesis and every layout stage keep the spare and revision
       cells and their tie nets (dont_touch). The groups are placed and fixed
       after the scan swap. A project check finds every spare and revision
       cell in the synthesized netlist and the final layout, and each
       revision bit's net on its tie.
     - the spare-cell check in ``make signoff`` on the synthesized netlist,
       the floorplan and the final layout (run r14: 59 groups, 885 cells and
       16 revision ties, revision 0x02; run r15 from a fresh clone); its case
       in tests/cases, which fails it on a netlist with a group removed and
       on eleven other faults
   * - M2
     - A grid over the logic band alone leaves the pin channels without
       spares. The scheduler's grant and address registers sit near the SRAM
       pins at the top of the channels, about 80 um above the band and
       several grid pitches from the nearest band group. A spare flip-flop on
       another leaf would also miss the listed latency that those registers
       are held to.
     - medium
     - Fixed. Two groups stand in each of the five channels, 25 and 65 um
       above the band, clocked from the leaf clusters of the channel's
       registers and not from the SRAM clock branch. The grid also covers
       the core rows east of the SRAM row. The spare-cell check reports the
       largest distance from any register to a group.
     - the spare-cell check's register distance: 20.5 um on the layout of
       run r14, and 66.0 um on its first layout, before the rows east of the
       SRAM row got groups; the skew schedule check of run r14 (worst error
       10.9 ps)
   * - M3
     - The release 2.1 plan first lifted the testbench lock, to add
       simulation models of the new kit cells and to make room for the bench
       change of the first metal fix. The lock already allows new model files
       beside the locked ones, and that bench change goes in a patch that
       make applies to a copy. A lifted lock would let a changed ID word in
       the expected vectors pass along with a changed revision.
     - medium
     - Fixed. The lock stays, and the bench gains only the new cells' models
       as new files in tb/models/.
     - the sign-off command's lock check, in CI and in runs r14 and r15
   * - M4
     - One clk_reg group holds two flip-flops, and a fix at the register-port
       crossing (a synchronised copy of the core reset and a state bit) needs
       three. A clk_core spare rewired to clk_reg in metal stays on a
       clk_core chain, which the floorplan check fails as a chain that mixes
       domains, and restitching it changes two chain lengths.
     - medium
     - Fixed. Two clk_reg groups (four flip-flops) stand beside the register
       port, on the clk_reg chain.
     - the floorplan check's chain domains, in CI and in run r14; the scan
       shift check of the release 2.1 netlist (run r14, 16 of 16 chains,
       the clk_reg chain 54 long)
   * - M5
     - A group is 15 cells, two of them ties, not 14. Counted at 14 a group,
       the totals, the step in utilization and a cells-added goal for the
       first metal fix derived from them would all come out short.
     - low
     - Fixed. The specification counts 15 cells and 1.925 um2 a group and
       derives the totals from it: 59 groups of 885 cells and 113.55 um2, and
       16 revision ties of 0.70 um2.
     - the utilization check (54.95%, run r14); the spare-cell check's cell
       count (885 cells, run r14)

Worked through in the same review and found sound: utilization within one
point of 54%, the SLVT share with the spare cells added (about 10.4% against
10.54% in run r12, an estimate, and 9.85% measured in run r14), the size
ceiling, the fan-out of a group's ties (27 inputs on two ties, against the
flow's limit of 24 a net), scan domains found by tracing the clock, the spare
flip-flops' constant D pins (not unconstrained endpoints), the power check's
share of active pins, tie moves and spare rewiring as changes that keep the
base layers, and IR drop.


Release 2.2: frame-done metal fix
=================================

Release 2.2 adds FRAME_DONE (STATUS bit 5) and revision 3 in the metal layers
of release 2.1's layout (Venosa-HDR specification, section Frame-done metal
fix (release 2.2)). The plan of the fix was reviewed against the
requirements and the plan alone. Every finding is fixed in the specification
and the interface. Run r16 covers each of them on the fix's layout, and run
r18 covers them again after the RTL patch took the used cells out of their
group. The fix's stages and configurations named below belong to release 2.2
(commit 3c305d3), which ``make release-2.2`` rebuilds. From release 3.0
FRAME_DONE is part of the sources, and the fix's stages are retired.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The frozen layers listed M1 beside M6 to M9 and V6 to V9. The frozen
       check counts a via on both of its layers, so every V1 via that lands
       on a used spare cell's pin (about ten) counts as an M1 change. A
       tapped net whose release 2.1 wiring has M6 or M7 segments loses them
       when it is routed again. Neither fix configuration could pass.
     - high
     - Fixed. The frozen layers are M6 to M9 and V6 to V9 alone, and the
       changed nets are routed on M2 to M5 with V1 to V4. A project check
       reads from release 2.1's routed DEF that every net routed again has
       its wiring in M1 to M5. The revision bit's net, whose wiring has an
       M6 segment, keeps it, because the fix changes its driver at the tie
       pair instead of routing it again.
     - the frozen check of ``venosa_hdr_frame_done`` and
       ``venosa_hdr_frame_done_1200mhz``, the project's layer check on the
       release 2.1 DEF and the mask list from the GDS comparison, all in
       run r16
   * - F2
     - Software read FRAME_ROWS and DEFECT_COUNT and then cleared FRAME_DONE.
       A frame that finishes between the two reads gives figures of two
       frames, and the clear that follows erases the bit that would show it.
     - high
     - Fixed. Software clears FRAME_DONE first, reads both figures, reads
       STATUS again, and reads the figures again if FRAME_DONE is 1 again
       (Venosa-HDR interface, section Frame done).
     - the bench case with a finish after the clear and between the two
       figure reads, in the patched bench of run r16
   * - F3
     - The listed cells computed the complement of the next state, while the
       flip-flop was to store the bit itself with an INV on QN. The bit then
       reads 1 after reset and toggles.
     - low
     - Fixed. The bit is stored inverted. D takes the complement of the next
       state and QN is FRAME_DONE, which reads 0 after reset. The change
       list builds it from six cells of ``g_spare_core[18]``, one group, as
       nets of release 2.1 already carry the inverted terms, the reset and
       the address decode.
     - the sign-off command's equivalence and RTL checks, on the netlist
       with the change list applied before routing (``make eco-precheck``)
       and on the fix's layout, in run r16 with the bit in the spare's own
       name and in run r18 against ``u_reg_file.status[5]`` held true in the
       RTL, and the bench's read of STATUS after reset in both runs
   * - F4
     - The bound on nets rerouted counted only the change list's nets. Each
       used group's tie-high and tie-low nets lose pins and are rerouted
       too, so a correct layout would fail the goal.
     - low
     - Fixed. The bound adds the two tie nets of each group used and the
       revision bit's two nets to the 12 nets of the change list, 16 in all
       (Venosa-HDR specification, section Frame-done metal fix (release
       2.2)).
     - the goals check of both fix configurations in run r16


Release 3.0: SRAM clock gates
=============================

Release 3.0 folds release 2.2's fix into the sources and puts a clock gate in
front of each SRAM, to bring the workload power within its goals of 44.0 mW at
1.1 GHz and 48.0 mW at 1.2 GHz (Venosa-HDR specification, sections Clock
gating and Power). Function, registers, ports, cycle counts, outline and pins
stay those of release 2.2. The plan of the change was reviewed against the
requirements and the plan alone. Every finding is fixed in the
specification, the flow or the project's checks. Run r19 is the release 3.0
layout in the working build and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan gave the gates and the fold no area. Release 2.1 stood at
       54.95% at the floorplan (run r14), about 21 um2 under the floorplan
       check's 55.0% in the fixed core. An ICGx1 that drives a macro's clock
       pin of about 26 fF gives a transition near 195 ps at TT against the
       60 ps limit at clock pins, so the gates must be large. A hold of the
       banks' write data, which the eight banks take from two shared
       registers, would cost about 1,024 cells.
     - medium
     - Fixed. The specification derives the area from the first synthesis of
       the folded and gated RTL. The gates are ICGx5 (3.21 um2 for the ten),
       each beside its macro's pin and driving it with no buffer, and no
       write-data hold is added. Band-grid spare groups were to give way one
       at a time, with every register within 25 um of a group, and none had
       to.
     - the utilization check (54.81% at the floorplan, run r19); the own
       clock tree check, which holds the macro clock pins to 60 ps at SS
       and FF (54.3 and 28.1 ps, run r19), since the sign-off command's
       clock-pin slew check covers the registers alone; the spare-cell
       check's register distance, in run r19
   * - P2
     - The first plan left the vectors out of the lock. A gate that dropped a
       status update could then be matched by a model edit and new vectors,
       and all twelve runs would pass on the locked bench. Its reason, a new
       revision, did not hold either, because the revision follows what
       software sees and stayed 2 when release 1.3 folded release 1.2.
     - medium
     - Fixed. The revision stays 3 (ID 0x7E03). The lock holds release 2.2's
       bench with its patch applied and the vectors that release 2.2's
       patched model writes, and the model of release 3.0 writes the same 49
       files.
     - the sign-off command's lock check, in CI and in run r19
   * - P3
     - A bench run of the RTL with the SRAM gates held open cannot be built
       inside the sign-off. The command builds the bench once and runs every
       entry on that build, the run list is locked, and the design check
       rejects system tasks in the RTL.
     - low
     - Fixed. A project check outside tb/ builds the locked bench with the
       simulation-only define SRAM_CLOCKS_OPEN, which holds the SRAM gates
       open, and runs all twelve runs at 0.909 and 0.833 ns.
     - the SRAM-clocks-open check among the own checks of ``make signoff``
       (24 of 24 runs pass on the release RTL); its case, ``make
       test-sram-clocks-open``, where a copy whose merge reads the alignment
       data two edges after the access passes the locked bench and fails the
       check
   * - P4
     - The alignment gates are enabled by the framer's long-row term and the
       word's parity, not by the scheduler's grant. The gate's delay and
       setup take about 60 ps from that class, which leaves about +80 ps at
       0.833 ns. The plan also counted the enable paths among the paths that
       the SRAM offset serves, while the offset costs them setup.
     - low
     - Fixed. The specification states both gate classes from the path
       report, and the long-row term is registered a cycle earlier if the
       alignment class falls under +40 ps. The skew schedule lists the enable
       paths among the paths that pay for the offset.
     - ``make path-classes`` (classes ``framer_to_align_gates`` and
       ``grant_to_pool_gates``) and the sign-off command's setup at SS at
       0.833 ns, in run r19
   * - P5
     - The comparison of each macro's power used steady-state duties (36%
       and 29.5%), while the workload run's are lower. A gate open 25% more
       often than its macro is accessed would still read as matching.
     - low
     - Fixed. The specification derives each macro's enabled cycles in the
       workload run from the run's frame plan (12,288 for an alignment macro
       and 9,600 for a bank), and ``make sram-enables`` holds the sign-off's
       activity and macro power to them. The power goals are set on the
       workload run.
     - ``make sram-enables`` in run r19's record; the power goals of both
       grades' locked limits in run r19

Worked through in the same review and found sound: the power sums from the
SRAM Liberty view and the access counts, the setup of each pool and
alignment gate's enable before the early edge that it passes, and the rule
that every consumer takes read data only with its valid.
