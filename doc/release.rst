==========================
Venosa-HDR release notes
==========================

Venosa-HDR (``venosa_hdr``) is the HDR merge, defect-correcting and binning
block of the sensor's logic die, laid out in ASAP7 with five corrector lanes
and ten fakeram_256x128 SRAMs on a 296.35 x 151.2 um die, in two speed grades
on one layout, with clk_core at 1.1 GHz (``venosa_hdr``) and at 1.2 GHz
(``venosa_hdr_1200mhz``). Release 3.1 is a new layout of release 3.0's
design with two fixes in the pixel framer, and it times the scan capture
window between the two clock ports. It is commit f64a73c, laid out and
signed off in run r21. Release 3.0 is a new layout of block revision 3 that
carries release 2.2's frame-done bit in its sources and clocks each SRAM only
in the cycles that access it, to cut the workload power. It is commit
271ccd1. Run r19 is its layout and sign-off, and run r20 its sign-off from
a fresh clone, which built the same layout again. Release 2.2 adds a frame-done status
bit to release 2.1 as a fix in the metal layers alone, and reads ID 0x7E03.
Release 2.2 is commit 3c305d3. Its layout and sign-off in the working build are
run r16, and run r18 is its sign-off from a fresh checkout under all four
configurations with the final RTL patch, first as ``make signoff`` and then
with the release bars as ``make release``, both SIGNOFF PASS. Run r17 had
signed off the same layout with the earlier RTL patch (commit c3e958f). Release
2.1 adds spare cells and a metal revision to release 2.0's design, so that a
later fix can be made in the metal layers alone. Release 2.1 is commit ab08cf6.
Its layout and its sign-off in the working build are run r14, and run r15 is
its sign-off from a fresh checkout under both configurations, first as ``make
signoff`` and then with the release bars as ``make release``, both SIGNOFF
PASS. Release 2.0 is commit 9defff0, which added the 1.2 GHz grade and whose
sign-off from a fresh checkout, first as ``make signoff`` and then with the
release bars as ``make release``, is run r13. Release 1.3 is commit 04cd538,
block revision 2 laid out at 1.1 GHz and signed off in run r11. Release 1.2 is
commit c243d04, the defect count as a functional ECO on the routed database of
release 1.1, signed off in run r10. Release 1.1 was commit ed7fd74, signed off
in run r09, and release 1.0 was commit cb02c13, signed off in run r08.

Release 3.1
===========

Release 3.1 is a new implementation of release 3.0's design in every layer,
still block revision 3 (ID 0x7E03). Outline, pins, layers, LEF pins,
registers and the ``func`` constraints are those of release 3.0.

Function
--------

- FRAME_DONE, FRAME_ROWS and DEFECT_COUNT load from the framer's finish
  strobe in its own cycle, so they change on the clk_core edge at which
  FRAME_ACTIVE falls, in cycle S(n+2). In release 3.0 the strobe was
  registered first, and a STATUS read performed in cycle S(n+2) + 1 returned
  0x0000.
- The framer's eof term includes the beat that accepts the frame, so a
  ``pix_eof`` on the ``pix_sof`` beat gives n = 1 and the frame finishes at
  S(3). Release 3.0 dropped that eof, took the following rows and ended the
  frame at the readout's next eof.

The locked testbench passes all twelve runs at 0.909 and 0.833 ns on the new
RTL, and the frame-edge bench, which fails on release 3.0's RTL, passes at 4
and 5 lanes and at both periods (``make test-units``).

Constraints, checks and flow
----------------------------

- The ``shift`` constraints give clk_shift a source latency of -10 to +10 ps,
  so the paths between the two ports' registers are timed with the 20 ps by
  which the test controller may set the ports' edges apart. With it the
  worst of them holds +69.8, +46.3 and +24.5 ps at SS, TT and FF (run r21,
  ``make path-classes``, which now times ``shift`` at TT as well). The timing
  models leave the latency out.
- The utilization check holds the floorplan within one point of 54%, where
  it took two, and ``make signoff`` names the target and tolerance.
- The clock tree places each SRAM gate's delay cells by the larger of the
  gate's and the macro's error against plan. The final stage extracts the
  routed wires and moves any SRAM launch leaf still more than 10 ps from the
  mean by its buffer's threshold voltage (three leaves in run r21).
- ``make release-3.0`` rebuilds release 3.0 from its own commit.

Run r21 signed off the layout in a fresh clone with the locked limits and
testbench beside it: SIGNOFF PASS for both grades, with ``make
sram-enables``, ``make power-breakdown`` and every own check passing, and
the figures recorded in runs/signoff.csv. The figures are in section
Sign-off figures.

Release 3.0
===========

Release 3.0 is a new implementation of block revision 3 in every layer. It
carries release 2.2's FRAME_DONE in its sources and clocks each SRAM only in
the cycles that access it, to bring the workload power within the new goals
of 44.0 mW at 1.1 GHz and 48.0 mW at 1.2 GHz. Function, registers, ports,
every cycle count at the ports, the outline, pin positions, layers, LEF pins
and constraints are those of release 2.2, and both grades share one layout as
before. Run r19 is its layout and sign-off in the working build, and its
sign-off under the release bars from a fresh clone of commit d312316, which
built the same layout byte for byte. Release 3.0 is commit 271ccd1, which
adds the SRAM clock pins' slew to the own clock tree check, the power
breakdown by part, macro and unit, and the timing models of both grades, and
changes no input of the layout. In run r20 a fresh clone of commit 271ccd1
ran ``make signoff`` and then ``make release``, built run r19's layout again
byte for byte, and ended in SIGNOFF PASS for both grades each time.

Changes since release 2.2:

- Release 2.2's RTL, model and bench changes are part of rtl/, model/ and
  tb/. FRAME_DONE is bit 5 of the register file's sticky status register,
  ``revision_ties`` carries 0x03, so ID reads 0x7E03, and every spare group
  is whole again. Group 18 has its six cells back, which gives 59 groups of
  885 cells and 16 revision ties, as in release 2.1.
- The locked testbench is release 2.2's bench with its patch applied and the
  vectors that release 2.2's patched model writes. The model of this release
  writes the same 49 files (design review finding P2). The register file's
  unit bench of FRAME_DONE and its clear-wins case run on rtl/ in ``make
  test-units``.
- The fix's stages, patches and sign-off configurations have left the flow,
  and ``make signoff`` and ``make release`` sign off ``venosa_hdr`` and
  ``venosa_hdr_1200mhz`` on the one layout. ``make release-2.2`` rebuilds
  release 2.2 (commit 3c305d3) from the repository's history. The checks that
  a later metal fix needs stay with their cases: the spare-cell check with a
  change list, the change list's net check and the list of changed masks.
- ``sram_256x128`` puts ``macro_clock_gate``, an ICGx5_ASAP7_75t_L, in front
  of each macro's clock. The gate is enabled by the term that drives
  ``ce_in``, its test enable is on ``scan_en``, and ``ce_in`` stays driven.
  The bench gains the ICGx5's model beside the locked files, and
  tests/cases/cell_models_test.py walks the ICGx1 and ICGx5 models through
  every single-input change of CLK, ENA and SE against the Liberty's state
  table.
- The SRAM-clocks-open check (checks/sram_clocks_open.py) joins the project's
  own checks in ``make signoff``. It builds the locked bench with the
  simulation-only define SRAM_CLOCKS_OPEN, which holds the gates open, and
  runs all twelve runs at 0.909 and 0.833 ns, each of which must pass with
  every macro clocked in every idle cycle. On the release RTL 24 of 24 pass.
  Its case, ``make test-sram-clocks-open``, takes a copy whose merge reads
  the alignment data two edges after the access, which the locked bench
  passes with the gates as built and the check fails (finding P3).
- ``make sram-enables`` (scripts/sram_enables.py) runs after ``make
  signoff``. It derives each macro's enabled cycles in the workload run from
  the run's frame plan, 12,288 for an alignment macro and 9,600 for a pool
  bank, and fails on a ``ce_in`` more than 8 cycles off the derivation, on a
  macro clocked in more cycles than its ``ce_in`` is high, and on macro power
  that does not follow the clock pin's edges. Release 2.1's ``ce_in`` duties
  agree with the derivation, and its ungated macros fail (finding P5).
- The SRAM branch of the clock tree drives the ten gates, not the macros. An
  SLVT trunk buffer at the top of the middle pin channel drives the gates,
  each gate stands beside its macro's clock pin and drives it with no buffer,
  and each gate takes the delay cell that brings its macro nearest the
  target. On the placement estimate at 0.833 ns every macro lands 87.5 to
  93.5 ps ahead of the mean register arrival (run r19). The skew schedule
  gains the gates' clock pins as a row, and the path classes gain
  ``framer_to_align_gates`` and ``grant_to_pool_gates`` (finding P4).
- ``make power-breakdown`` (scripts/power_breakdown.py) runs in ``make
  signoff`` and ``make release`` after the sign-off command. It writes each
  grade's workload power by part, by SRAM macro (its own power and the
  limits' IR figure) and by unit beside the sign-off's outputs, and fails
  when the per-instance table does not add up to the report or a cell finds
  no unit. Its case, in ``make test-units``, refuses ten such faults.
- The views hold a timing model of each grade, mode and corner, each written
  from its grade's constraints and held to the block's own timing under them
  (venosa_hdr_1100mhz_func_SS.lib to venosa_hdr_1200mhz_shift_FF.lib, where
  earlier releases shipped one set written from the 1.2 GHz constraints).
- Both grades' locked limits gain the workload power goal, and every other
  limit is unchanged.
- CI's sign-off run takes mutants and coverage on ``venosa_hdr``, since the
  shipped RTL is rtl/ again. On the release RTL it caught 93.3% of the
  mutants and 95% on control, with the same three survivors as in release
  2.0, and covered 99.7% of the lines and 99.2% of the branches.

The specification derives the gated power from release 2.1's breakdown (run
r15). The ten SRAM clock pins take 6.50 mW at 1.1 GHz and 7.04 mW at 1.2 GHz
in the workload run, against 29.59 and 32.29 mW ungated, which brings the
block to about 39.3 and 42.5 mW. Synthesis of the folded and gated RTL gives
59,131 cells with the macros and 22,287.8 um2, against 59,632 cells and
22,348.5 um2 for release 2.1, and the floorplan's utilization is 54.81% (run
r19), so every spare group stays. The gates are ICGx5, sized for the slew at
the macro clock pins, and no write-data hold was added (finding P1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - 2.1 (r15)
     - 3.0 (r19)
   * - workload power, 1.1 GHz
     - at most 44.0 mW
     - 62.4 mW
     - 38.75 mW
   * - workload power, 1.2 GHz
     - at most 48.0 mW
     - 67.8 mW
     - 41.98 mW
   * - power of the ten SRAM macros, 1.1 and 1.2 GHz
     -
     - 43.81 and 47.69 mW
     - 20.27 and 21.95 mW
   * - ``make sram-enables``
     - every macro within the derivation
     - ungated macros fail
     - pass at both grades, every macro enabled in exactly its derived cycles and clocked in no others
   * - sign-off verdict, ``venosa_hdr`` and ``venosa_hdr_1200mhz``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed each
     - SIGNOFF PASS, 29 passed each under the release bars from a fresh
       clone (28 in the working build, the record being written)

The other figures of run r19 are in section Sign-off figures. The design
review's findings P1 to P5 are fixed in this release.

Open items of release 3.0:

- ``make sram-enables`` and ``make power-breakdown`` read the sign-off's
  outputs, so they run in ``make signoff`` and ``make release`` after the
  sign-off command and are not part of CI. Their cases run in ``make
  test-units``.
- The power figures rest on the typical-only SRAM model and its clock-pin
  charge of 1.345 pJ an edge, so they are estimates. The standard cells'
  18.5 mW at 1.1 GHz are not cut; the largest part, the corrector's
  registers at 4.95 mW, could give at most about 1.2 mW, and the area stands
  0.19 points under its bound (Venosa-HDR specification, section Further
  cuts).
- The alignment gates' enable class has the smaller margin. If it falls under
  +40 ps at SS at 0.833 ns, the long-row term is to be registered a cycle
  earlier in the framer (Venosa-HDR specification, section Power).
- The sign-off command's bench runs with the gates as built, in which a macro
  keeps its read data through an idle cycle. Only the project's
  SRAM-clocks-open check runs the bench with the macros clocked in idle
  cycles.


Release 2.2
===========

Release 2.2 is the first fix in the metal layers alone, made on release 2.1's
routed database. Its base layers, pins, outline, LEF pins and constraints are
those of release 2.1.

Changes since release 2.1:

- STATUS bit 5, FRAME_DONE, is a sticky W1C bit that is set when a frame
  finishes at S(n+2), in the cycle in which FRAME_ROWS and DEFECT_COUNT take
  the frame's figures. A write of STATUS with bit 5 set clears it, a finish
  in the clear cycle keeps it set, and a core reset clears it. The interface
  gives the outcomes in the finish cycle and the sequence in which software
  reads a matching pair of figures, clearing the bit first (design review
  finding F2).
- ID reads 0x7E03. Revision bit 0 moves from its tie-low to its tie-high by
  a change of the net's driver at the tie pair, so the bit's wiring, with
  its M6 segment, stays as it was.
- The bit is made of six cells of spare group ``g_spare_core[18]``: the
  first flip-flop, the OAI22, both NAND2, the first INV and the AO22. They
  are wired to nets of release 2.1 that already carry the inverted STATUS
  write strobe, write data bit 5, finish strobe, core reset and STATUS
  address, so no other group is used. The flip-flop stores the bit inverted
  (finding F3), and the read term enters the read data register's input in
  front of its load enable.
- The change list (eco/frame_done/changes.tsv) has 15 lines against release
  2.1's routed layout, one for each pin that leaves its tie or net. The RTL
  change (eco/frame_done/rtl.patch) and the bench's change are patches that
  make applies to a copy of the sources under build/eco/src. rtl/ and tb/
  stay those of release 2.1, and make still rebuilds release 2.1's layout
  from them.
- The RTL patch makes FRAME_DONE bit 5 of the register file's sticky status
  register and takes the six used cells out of group 18 (parameter
  FRAME_DONE_CELLS_USED of ``spare_group``), so no spare in the RTL keeps
  the name of a used cell. The sign-off command's equivalence and RTL
  checks match ``u_reg_file.status[5]``, held true, to the layout's spare
  flip-flop ``g_spare_core[18].u_spare.u_flop_0``, which holds it inverted,
  both on the change list applied before routing (``make eco-precheck``)
  and on the fix's layout.
- Only the changed nets are routed, on M2 to M5 with V1 to V4, and every
  other net is held as it was. The masks that may change are M1, V1 to V4
  and M2 to M5 (finding F1).
- ``make signoff`` and ``make release`` sign off four configurations:
  ``venosa_hdr`` and ``venosa_hdr_1200mhz`` on release 2.1's layout, and
  ``venosa_hdr_frame_done`` and ``venosa_hdr_frame_done_1200mhz`` on the
  fix's layout. Each fix configuration holds its grade's limits under its
  own name, a frozen table on release 2.1's routed DEF and the goals of no
  cell added, removed, moved or resized and at most 16 nets rerouted
  (finding F4).
- The spare-cell check reads the change list on the fix's layout. The views
  of the fix's layout add the list of layers whose shapes differ from
  release 2.1's GDS.

In run r16, in the working build, both fix configurations ended in SIGNOFF
PASS, 29 passed each. The fix added, removed, moved and resized no cell and
rerouted 15 nets against a bound of 16. The layers whose shapes differ from
release 2.1's GDS are M2 to M5 and V1 to V4, eight masks, and M1 is not among
them. The patched bench passed all twelve runs at 0.909 ns and at 0.833 ns,
and the register file's unit bench of FRAME_DONE passed on the patched RTL. In
run r17, from a fresh clone of commit c3e958f, ``make signoff`` built both
layouts byte for byte as in runs r14 and r16 and ended in SIGNOFF PASS for all
four configurations, with the record compared, and ``make release`` ended in
SIGNOFF PASS for all four under the release bars. Run r18 signed the release
off again after the RTL patch took the used cells out of their group: from a
fresh clone, ``make signoff`` with ``--record`` rebuilt both layouts byte for
byte as in runs r14 and r16 and ended in SIGNOFF PASS for all four
configurations, with the checks before routing passing, and only the patched
RTL's synthesized cell count changed among the recorded figures. ``make
release`` at commit 3c305d3 then ended in SIGNOFF PASS for all four under the
release bars, with the record compared. The design review's findings F1 to F4
are fixed in this release.


Release 2.1
===========

Changes since release 2.0:

- The block carries 59 spare groups (``spare_group``), each of 15 LVT kit
  cells: two flip-flops, two INVx1, two NAND2x1, two NOR2x1, AOI22x1,
  OAI22x1, XOR2x1, AO22x1, BUFx2 and the group's own TIEHIx1 and TIELOx1.
  Every input is on the group's ties and every output is open. Of the 57
  groups on clk_core, 39 stand on a 13 x 3 grid over the logic band, 8 on the
  same grid over the core rows east of the SRAM row and 10 in the five pin
  channels, and 2 groups on clk_reg stand beside the register port. The
  groups hold 885 cells and 113.55 um2, with 118 flip-flops, and no register
  is more than 20.5 um from a group (run r14). The specification derives the
  count from the room left within one point of 54% utilization on the fixed
  outline and from the reach of a group. The floorplan's utilization with the
  spares is 54.95% (run r14).
- The revision byte of the ID register comes from 16 tie cells in
  ``reg_file`` (``revision_ties``), a tie-high and a tie-low for each bit, so
  a metal-only release can raise the revision by moving a bit's net to its
  other tie. The identifier byte 0x7E stays a constant, and the block reads
  0x7E02 as before. The interface now asks software to recognise the block by
  the identifier byte and to read the revision byte for its fix level.
- Synthesis and every layout stage keep the spare and revision cells and
  their tie nets (dont_touch), and repair never sizes, moves, removes or uses
  them. The floorplan places the clk_core groups by query after the scan
  swap (flow/spare_cells.tcl), and the clk_reg groups and the revision ties
  follow the first global placement. All are fixed. The spare flip-flops are
  leaves of their domain's free-running clock tree and are stitched by
  location into that domain's scan chains, which gives 15 clk_core chains of
  853 or 854 flip-flops and a clk_reg chain of 54 (run r14). No chain ends on
  a spare flip-flop.
- The SRAM clock branch takes out a delay buffer that moves a pair further
  from its target, and aims 12 ps short of plan, because the routed tree reads
  the branch 7 to 16 ps earlier than the placement estimate (runs r12 and
  r14). The skew schedule's worst error is 10.9 ps in run r14, against
  14.3 ps in release 2.0.
- The spare-cell check (checks/spare_cells.py, in ``make signoff``) finds
  every spare and revision cell in the synthesized netlist and the final
  layout, checks their placement, connections and revision ties, and reports
  the largest distance from any register to a group. Its case in tests/cases
  fails it on a netlist with a group removed and on eleven other faults. The
  floorplan check in CI holds every spare cell fixed, out of the macro halos
  and at least 5 um from any signal pin. tests/cases/revision_tie_swap.sh
  moves each revision bit to its other tie in turn, and the bench's ID check
  fails on each (run r14).
- The sign-off configurations have no keep entry for the spare cells among
  the mutants and no allow row for them in the structure check. The mutants
  check draws no mutant in the spare cells and the structure check finds
  nothing in them to excuse, and the sign-off command refuses an entry that
  excuses nothing.
- The testbench stays locked. It gains only simulation models of the new kit
  cells, as new files in tb/models/.
- The hand-off views add the spare-cell table (spare_cells.rst), written from
  the final layout by ``make views``.
- ``make release-2.0`` rebuilds release 2.0 from its commit under
  build/release-2.0/ and runs its own ``make signoff`` there. It is not part
  of ``make signoff``. It ran once, in 42 minutes (run r14), and ended in
  SIGNOFF PASS for ``venosa_hdr`` and ``venosa_hdr_1200mhz`` (28 passed
  each). The lock was not compared, because no locked copy lies beside a
  checkout under build/.

The design review's findings M1 to M5 are fixed in this release. Function,
registers, ports, cycle counts at the ports and throughput are those of
release 2.0, and so are the outline, pin positions, layers and LEF pins.
``make signoff`` signs both grades off again on the new layout. In the
working build (run r14) both ended in SIGNOFF PASS. From a fresh clone of
commit ab08cf6 (run r15), ``make signoff`` and ``make release`` ended in
SIGNOFF PASS for both grades, 29 passed each with the lock and the record
compared, on a layout byte-identical to r14's. Release 2.2 is the first
metal-only fix, made on release 2.1's routed database.


Release 2.0
===========

Changes since release 1.3:

- The block comes in two speed grades on one layout. The layout is
  synthesized and laid out with clk_core at 0.833 ns in release 1.2's outline,
  pin positions, layers and floorplan scripts, and the same netlists, DEF and
  GDS are signed off as ``venosa_hdr`` against the 1.1 GHz limits and as
  ``venosa_hdr_1200mhz`` against the grade's limits, which differ only in the
  clk_core period and the SRAM power for IR (1.31 mW against 1.2 mW).
- The RTL is that of release 1.3 (revision 2, ID 0x7E02), so function,
  registers, ports, cycle counts at the ports and throughput are unchanged.
  The layout closed at 0.833 ns on its first run (r12). The census of release
  1.3 had timed a layout synthesized and repaired for 0.909 ns. Built for the
  grade's clock, the same RTL keeps every path class positive at 0.833 ns,
  with SLVT on 10.54% of the cells. No configuration copy, stage cut or ECO
  was needed, and the specification's section "The 1.2 GHz grade" gives the
  path reports behind each decision (design review findings S2 to S5).
- The constraints of each mode come from one source (constraints/func.sdc.in,
  shift.sdc.in). scripts/constraints.py writes the 1.1 GHz set, the grade's
  set in constraints/1200mhz/ and the grade's design file
  designs/venosa_hdr_1200mhz.json, and CI fails when a committed file differs
  from its output. The port budgets are absolute at both grades. Synthesis
  and every layout stage take the grade's set.
- signoff/venosa_hdr_1200mhz.toml is the grade's sign-off configuration. It
  shares the files, macro, crossings and inserted ports with ``venosa_hdr``
  through signoff/venosa_hdr_common.toml, and its design file runs the bench,
  the gate-level runs and the power workload at 0.833 ns. ``make signoff``
  and ``make release`` run both configurations, and CI runs the lock, design
  and bench checks and the early sign-off for both.
- The hand-off views add the SDC of each mode at both periods
  (venosa_hdr_1100mhz_func.sdc, venosa_hdr_1100mhz_shift.sdc,
  venosa_hdr_1200mhz_func.sdc, venosa_hdr_1200mhz_shift.sdc). The other views
  serve both grades, and the LEF equals release 1.2's reference.
- The testbench of release 1.3 is locked, and tb/pending is the one list of
  open sign-off items. signoff/pending and the locked limits of the retired
  defect-count ECO are removed.
- ``make release-1.3`` rebuilds release 1.3 from its commit under
  build/release-1.3/ and runs its own ``make signoff``, as ``make
  release-1.2`` does for release 1.2. Neither is part of ``make signoff``.


Release 1.3
===========

Changes since release 1.2:

- The defect count is part of the RTL, the model and the testbench, and the
  design is revision 2 (ID 0x7E02, DEFECT_COUNT at 0x0A) in every test: the
  model's cases, the units' smoke tests, the twelve bench runs and the
  sign-off command's bench, mutants and coverage. The model writes the
  vectors again for the folded design. Function and register map are those of
  release 1.2.
- The layout is built afresh from this RTL at 1.1 GHz with the same floorplan
  scripts, outline, pin positions and layers, and ``venosa_hdr`` signs it off
  against its locked limits, which are unchanged. ``make signoff`` and
  ``make release`` sign off this one layout.
- The ECO is retired. Its stages, its sign-off configuration
  ``venosa_hdr_defect_count`` with the frozen table, its scripts and cases and
  its CI steps are removed, because their start database is built from the
  1.1 RTL. The locked limits of that name stay in signoff/, unchanged.
- ``make release-1.2`` rebuilds release 1.2 from the repository's own history.
  It checks commit c243d04 out under build/release-1.2/ and runs that
  commit's own ``make signoff`` there, which lays out release 1.1, applies the
  ECO and signs off both databases. It is not part of ``make signoff``.
- reference/venosa_hdr_1.2_pins.tsv holds release 1.2's LEF outline and pin
  table, written by scripts/lef_pins.py. ``make views`` compares every new LEF
  with it (scripts/compare_lef.py) and fails on a moved pin, a changed layer
  or outline, or a pin missing or added. ``make pin-reference`` writes the
  table again from the LEF of the release 1.2 rebuild and compares the two
  (design review finding S7).
- The testbench derives each reset hold from ``+period_ns`` as the smallest
  whole number of clk_core cycles that covers 80 ns (89 at 0.909 ns, 97 at
  0.833 ns) and times what follows a reset from its release. ``make bench``
  runs all twelve runs at 0.909 ns and at 0.833 ns in CI. The sign-off
  command's bench, mutants and coverage run at 0.909 ns (finding S1).
- The constraints compute every bound stated as one clk_core period, or as
  the period less a budget, from the clk_core period, and the register port's
  bounds in ``shift`` from the clk_reg period. At 1.1 GHz every value is
  unchanged (finding S6).
- Findings S2 to S5 are left to release 2.0, the 1.2 GHz speed grade. Run
  r11's record gives the census at 0.833 ns that S3 and S4 need.


Release 1.2
===========

Changes since release 1.1:

- DEFECT_COUNT (0x0A) gives the number of pixels that the corrector replaced
  in the last finished frame, saturating at 0xFFFF, and ID reads 0x7E02. The
  interface gives the register, its clear and copy cycles and the outcomes of
  a read in the update cycle and of a core reset in the finish cycle. The
  change was reviewed before its RTL was written (design review findings E1
  to E10).
- The change was an ECO on the routed 1.1 database, described in the next
  section. The RTL, model, testbench and flow scripts of release 1.1 were
  left unchanged, and their changes for 1.2 were patches that make applied to
  a copy.
- The testbench gained a twelfth run, ``defect_count``, and read the count
  after every frame in every run. The model counts each frame's replacements.
- The project's own layout sessions run in the place-and-route tool, which
  moved the own clock figures by about 11 ps against release 1.1's
  (tools/README.rst gives both on the 1.1 layout). The units' smoke tests and
  ``make bench`` run in the team's simulator. The reset check reads seven
  registers through the port after reset, ID and DEFECT_COUNT among them.
- ``make signoff`` and ``make release`` signed off both databases and ran the
  own checks on both. The 1.2 views were checked to keep the 1.1 LEF's
  outline and pins.

Defect-count ECO
----------------

Release 1.1 was signed off and handed off, so the defect count entered as a
functional ECO on its routed database. The RTL, model, testbench and flow
scripts of release 1.1 stayed as they were, and ``make`` still rebuilt that
database from them. The RTL, model and testbench changes were patches in
eco/defect_count/, which make applied to a copy under build/eco/. The ECO
itself was a scripted sequence of stages on the 1.1 database (eco/eco.mk),
each saving a database:

#. The patched copy was synthesized with the same script and settings, and
   that netlist was proved equal to the patched RTL.
#. The fan-in cones of the new and changed registers were copied from that
   netlist into the 1.1 database. Registers kept their names, so a cone's
   inputs were found at the register outputs, ports and macro pins of the
   database. Gates that no longer drove anything were removed.
#. The new cells were placed near their loads with every start cell locked.
#. The new flip-flops became scan flip-flops on clk_core chains only. Each
   took its clock from a leaf buffer of its own clock in the patched netlist
   (the corrector's gated clock for the lane flags and the lane-valid mask,
   the free-running clk_core for the flag sum, the counter and DEFECT_COUNT,
   never the shadow registers' gated clock), and joined the chain next to a
   flip-flop on that leaf net. The ECO wrote its own stitch report.
#. Timing and hold were repaired on the changed nets only, in both modes.
#. The changed nets were routed incrementally, the die was filled and the
   GDS and hand-off views were written.

The changed registers were the 16 bits of the read data register in
``reg_file``. Every bit of its cone changed, because address 0x0A returns the
count, and bits 0 and 1 also changed for the ID. The new registers were the
five lane flags, the lane-valid mask, the flag sum, the counter and
DEFECT_COUNT, about 60 flip-flops.

The ECO's own goal on cells added was derived from the cones that it copied,
not from the difference between the two netlists:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Read multiplexer cone, copied whole (371 cells in the release 1.1
       netlist)
     - about 300 to 400
   * - Five flag cones, each a 17-bit compare copied from the lane
     - about 175
   * - Mask, flag sum, saturating counter and DEFECT_COUNT
     - about 250
   * - Repair on the changed nets (hold on the scan and short paths, buffers)
     - about 100
   * - Total
     - about 825 to 925

The goals were at most 1,000 cells added, which left at least 75 cells for
the difference between the estimate and what synthesis gives, and no start
cell moved. The copy stage reported the cells that it copied, so the figure could
be checked before placement.

In run r10 the equivalence checker's point search between the 1.1 netlist and
the patched one found the 16 read data bits changed and the 49 new
flip-flops, and nothing else. The ECO copied 615 gates (298 in the read
multiplexer cone, 171 in the five flag cones, which repeat the lanes'
compares, and 146 for the mask, flag sum, counter and DEFECT_COUNT) and the 49
flip-flops, and repair added 43 cells, for 707 cells added. It removed the 274
gates of the old read cone, moved and resized no start cell, and rerouted
1,457 nets. The 49 flip-flops joined clk_core chains 3 to 7 and 11 beside a
flip-flop on a leaf of their own clock.

The ECO had a sign-off configuration of its own name,
signoff/venosa_hdr_defect_count.toml, so its reports never replaced those of
release 1.1. It included the locked limits of that name, which hold the same
limits as the block, and named the patched copy's netlist as the synthesized
netlist that the layout is proved against. It held the goals above and a
frozen table on the 1.1 database (ports, pins and their order, the outline,
the placement and the clock tree), whose exceptions, the removed cells and the
added clock sinks, were written from the ECO's cone report. Every target of
the Venosa-HDR specification (section Timing and cell targets) applied to the
ECO layout as it did to release 1.1, and the project's own checks ran on both.

Two limits of release 1.2 belonged to the ECO. In release 1.3 the RTL takes
each flag from its lane's own compare, and the point search is retired with
the ECO.

- The ECO copied the five lane compares for the flags (171 of its 707 cells)
  instead of tapping the existing compare nets. Chain 3 grew from 842 to 861
  flip-flops, the longest chain, which lengthens shift by about 2%.
- The point search that found the ECO's changed registers ran against a copy
  of the 1.1 netlist with a tied-low register for each new one, because the
  search refuses unpaired registers, and its result carries no certificate
  (tools/README.rst).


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

The RTL was unchanged from release 1.0.


Hand-off views
==============

``make views`` builds every view of the layout into build/flow/views/ and
fails unless its check passes. The LEF must also keep release 1.2's outline
and every pin's direction, layer and rectangle (scripts/compare_lef.py against
reference/venosa_hdr_1.2_pins.tsv). Release 1.2's views are rebuilt by
``make release-1.2`` under build/release-1.2/, and release 2.2's by ``make
release-2.2`` under build/release-2.2/. The integration notes describe
how the top level should use each view.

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
     - venosa_hdr_1100mhz_func_SS.lib to venosa_hdr_1200mhz_shift_FF.lib
     - one model for each grade and mode at SS, TT and FF (from release 3.0;
       before it, one model for each mode, written from the 1.2 GHz
       constraints and named venosa_hdr_func_SS.lib to
       venosa_hdr_shift_FF.lib), each written in a session with one corner
       loaded from the grade's constraints of the mode without driving cells
       (flow/model.tcl). The check compares setup, hold and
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
     - venosa_hdr_1100mhz_func.sdc to venosa_hdr_1200mhz_shift.sdc
     - one file for each grade and mode from release 2.0 (before it,
       venosa_hdr_func.sdc and venosa_hdr_shift.sdc), written back by the timer with the port budgets resolved against the
       layout's clock arrivals. The written reasons of the exceptions are in
       the constraints folder
   * - Skew schedule
     - skew_schedule.rst
     - generated by scripts/skew_schedule_view.py from the final layout's
       clock arrivals and path classes, with a row for the SRAM gates' clock
       pins from release 3.0. It fails when an achieved offset is more than
       15 ps from plan
   * - Spare-cell table
     - spare_cells.rst
     - written from the final layout by the spare-cell check
       (checks/spare_cells.py): each spare group's instance, clock and
       centre, each spare flip-flop's chain, position and location, and each
       revision bit's tie in use and open tie
   * - Changed layers
     - changed_layers.txt
     - release 2.2 only: the layers whose shapes differ between release
       2.1's GDS and the fix's, from a comparison of the two files


Sign-off figures
================

Release 3.1's figures are from run r21, the layout of release 3.1 and its
sign-off as ``venosa_hdr`` and ``venosa_hdr_1200mhz`` in a fresh clone.
Release 3.0's figures are from run r19, the layout of release 3.0 and its
sign-off as ``venosa_hdr`` and ``venosa_hdr_1200mhz`` in the working build.
Release 2.2's figures are from run r16, the sign-off of the fix's layout as
``venosa_hdr_frame_done`` and ``venosa_hdr_frame_done_1200mhz`` in the
working build, and from its own checks and ``make eco-bench``, except the
patched RTL's figures (its reference synthesis, mutants and coverage), which
are from run r18. Commit 3c305d3 records run r18's figures in
runs/signoff.csv. Release 2.1's figures are from run r14, the sign-off
of both grades in the working build of the release 2.1 layout, whose figures
commit b87570b records in runs/signoff.csv. Its sign-off from a fresh
checkout, run r15, built the same layout byte for byte and gave the same
figures. Release 2.0's figures are from run r13, release 1.3's from run r11, release 1.2's from
run r10, of the ECO layout, release 1.1's from run r09 and release 1.0's from
run r08, each the sign-off of its release commit from a fresh checkout.
Figures are the same for both grades unless a grade is named. Timing is on
extracted parasitics with 5% OCV, setup at SS and hold at SS, TT and FF in
both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.0 (r08)
     - 1.1 (r09)
     - 1.2 (r10)
     - 1.3 (r11)
     - 2.0 (r13)
     - 2.1 (r14)
     - 2.2 (r16)
     - 3.0 (r19)
     - 3.1 (r21)
   * - setup slack, worst mode and corner
     - at least 0 with 27 ps uncertainty
     - +52.5 ps (func, SS)
     - +57.7 ps (func, SS)
     - +58.1 ps (func, SS)
     - +48.0 ps (func, SS)
     - +128.2 ps at 0.909 ns, +52.2 ps at 0.833 ns (func, SS)
     - +129.8 ps at 0.909 ns, +53.8 ps at 0.833 ns (func, SS)
     - +129.8 ps at 0.909 ns, +53.8 ps at 0.833 ns (func, SS)
     - +126.1 ps at 0.909 ns, +50.1 ps at 0.833 ns (func, SS)
     - +135.8 ps at 0.909 ns, +59.8 ps at 0.833 ns (func, SS)
   * - hold slack, worst mode and corner
     - at least 0 with 8 ps uncertainty
     - +11.1 ps (FF)
     - +12.1 ps (FF)
     - +12.1 ps (FF)
     - +11.0 ps (FF)
     - +8.4 ps (FF), both grades
     - +11.8 ps (FF), both grades
     - +11.8 ps (FF), both grades
     - +11.2 ps (FF), both grades
     - +10.8 ps (func, FF), both grades
   * - ``scan_en`` setup and hold slack in ``shift``
     - at least 0
     - not timed
     - +5,124.3 ps (SS), +24.5 ps (FF) [#own]_
     - +5,084.7 ps (SS), +22.2 ps (FF) [#own]_
     - +5,032.2 ps (SS), +30.2 ps (FF) [#own]_
     - +5,047.5 ps (SS), +39.6 ps (FF) [#own]_
     - +5,005.8 ps (SS), +25.4 ps (FF) [#own]_
     - +5,005.2 ps (SS), +24.8 ps (FF) [#own]_
     - +4,708.0 ps (SS), +23.1 ps (FF) [#own]_
     - +4,557.4 ps (SS), +31.6 ps (FF) [#own]_
   * - timed endpoints, both modes
     - 67,065
     -
     - 53,746
     - 66,436
     - 66,681
     - 66,681
     - 66,681
     - 67,035
     - 67,037
     - 67,070
   * - clock insertion delay, SS and FF
     - at most 350 ps
     - 328.4 and 198.1 ps
     - 317.5 and 191.9 ps
     - 329.3 and 204.1 ps [#session]_
     - 332.9 and 210.9 ps [#session]_
     - 331.5 and 217.6 ps [#session]_
     - 337.6 and 213.3 ps [#session]_
     - 337.6 and 213.3 ps [#session]_
     - 325.6 and 204.1 ps [#session]_
     - 321.2 and 203.6 ps [#session]_
   * - register skew, SS and FF
     - at most 80 ps
     - 24.8 and 17.0 ps
     - 27.6 and 19.1 ps
     - 27.9 and 20.3 ps [#session]_
     - 31.6 and 26.7 ps [#session]_
     - 38.8 and 37.6 ps [#session]_
     - 21.4 and 21.4 ps [#session]_
     - 21.4 and 21.4 ps [#session]_
     - 22.8 and 18.1 ps [#session]_
     - 21.5 and 19.6 ps [#session]_
   * - SRAM clock offset, worst error against plan
     - within 15 ps
     - 11.7 ps
     - 11.2 ps
     - 11.0 ps [#session]_
     - 13.6 ps [#session]_
     - 14.3 ps [#session]_
     - 10.9 ps, 8.7 ps at the SRAM pins [#session]_
     - 10.9 ps, 8.7 ps at the SRAM pins [#session]_
     - 11.7 ps (framer registers at SS); SRAM pins 7.1 ps, gates 4.6 ps [#session]_
     - 12.8 ps (grant and write-data registers at FF); SRAM pins 8.8 ps, gates 7.2 ps [#session]_
   * - die area
     - at most 44,810 um2
     - 44,808 um2 (296.35 x 151.2 um)
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
     - 44,808 um2
   * - starting utilization
     - 54%
     - 54.50%
     - 54.50%
     - 54.50% (the 1.1 floorplan)
     - 54.54%
     - 54.54%
     - 54.95%
     - 54.95% (release 2.1's floorplan)
     - 54.81%
     - 54.76%
   * - hold buffers
     - under 8% of cell area
     - 1.27%
     - 1.05%
     - 1.07%
     - 1.03%
     - 0.87%
     - 0.92%
     - 0.92%
     - 0.87%
     - 0.74%
   * - SLVT cells
     - at most 32%
     - 5.76%
     - 5.89%
     - 5.85%
     - 5.99%
     - 10.54%
     - 9.85%
     - 9.85%
     - 11.46%
     - 11.05%
   * - static IR drop per rail
     - at most 2.5%
     - 0.61% (estimate)
     - 0.65% (estimate)
     - 0.64% (estimate)
     - 0.64% (estimate)
     - 0.64% at 1.2 mW, 0.70% at 1.31 mW per SRAM (estimate)
     - 0.71% at 1.2 mW, 0.78% at 1.31 mW per SRAM (estimate)
     - 0.71% at 1.2 mW, 0.78% at 1.31 mW per SRAM (estimate)
     - 0.74% and 0.81% (estimate)
     - 0.60% and 0.66% (estimate)
   * - workload power
     - 38.63 and 41.85 mW (estimate)
     -
     - 62.4 mW (estimate)
     - 62.5 mW (estimate)
     - 62.6 mW (estimate)
     - 62.1 mW (estimate)
     - 62.6 mW at 1.1 GHz, 68.0 mW at 1.2 GHz (estimate)
     - 62.4 mW at 1.1 GHz, 67.8 mW at 1.2 GHz (estimate)
     - 62.4 mW at 1.1 GHz, 67.8 mW at 1.2 GHz (estimate)
     - 38.75 and 41.98 mW (estimate)
   * - corrector cycles per row
     - at most 1,408
     - 820
     - 820
     - 820
     - 820
     - 820
     - 820
     - 820
     - 820
     - 820
   * - latency
     - exactly 2,880 cycles
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880 on every binned line
     - 2,880
     - 2,880
   * - binner queue slack
     - at least 1 cycle
     - 2 cycles (``make bench``)
     - 2 cycles (``make bench``)
     - 2 cycles (the patched copy's bench)
     - 2 cycles (``make bench``, at 0.909 and 0.833 ns)
     - 2 cycles (``make bench``, at 0.909 and 0.833 ns)
     - 2 cycles (``make bench`` in CI, at 0.909 and 0.833 ns)
     - 2 cycles (``make eco-bench``, at 0.909 and 0.833 ns)
     - 2 cycles (``make bench``, at 0.909 and 0.833 ns)
     - 2 cycles (``make bench`` in CI at commit 8b96334, at 0.909 and 0.833 ns)
   * - synthesized cells
     - at most 100,000, planned 50,000
     - 58,121
     - 58,121
     - 58,201
     - 58,201
     - 57,791
     - 59,622
     - 59,607 (the patched RTL's reference synthesis, run r18; the layout keeps release 2.1's cells)
     - 59,121
     - 59,485
   * - coverage, lines and branches
     - at least 90%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2%
     - 99.7% and 99.2% (the patched RTL)
     - 99.7% and 99.2%
     - 99.7% and 99.2%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95% (the patched RTL)
     - 93.3% and 95%
     - 93.3% and 95%
   * - DRC, LVS, antenna
     - no error beyond a stock block's
     - pass, 7 of 7 LVS items, no antenna rules in the kit
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
     - pass, 7 of 7 LVS items
   * - scan chains
     - every chain delivers
     - 16 of 16
     - 16 of 16
     - 16 of 16 (the ECO's stitch report)
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16 (release 2.1's chains)
     - 16 of 16
     - 16 of 16
   * - LEF trial route at a top level
     - every net connected, no DRC violation
     - not run
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
     - 331 nets, 0 open, 0 violations
   * - SRAM-clocks-open check, twelve runs at 0.909 and 0.833 ns
     - every run passes with every macro clocked in every idle cycle
     - 24 of 24 (``make check-sram-clocks-open`` on the release RTL)
     -
     -
     -
     -
     -
     -
     -
     - 24 of 24 (``make check-sram-clocks-open`` on the release RTL)
   * - ECO cells added, start cells moved
     - at most 1,000, none
     -
     -
     -
     - 707, 0
     -
     -
     -
     -
     -
   * - metal fix cells added, removed, moved and resized
     - none
     -
     -
     -
     -
     -
     -
     -
     - 0, 0, 0 and 0
     -
   * - metal fix nets rerouted
     - at most 16
     -
     -
     -
     -
     -
     -
     -
     - 15
     -
   * - layers changed against release 2.1's GDS
     - within M1, V1 to V4 and M2 to M5
     -
     -
     -
     -
     -
     -
     -
     - M2 to M5 and V1 to V4, eight masks
     -
   * - LEF outline and pins against release 1.2's
     - equal
     - equal, 331 pins
     -
     -
     -
     - equal, 331 pins
     - equal, 331 pins
     - equal, 331 pins
     - equal, 331 pins
     - equal, 331 pins

.. [#session] From the project's own checks, whose extraction now runs in the
   place-and-route tool and reads about 11 ps more insertion delay than the
   one used for release 1.1 (tools/README.rst).
.. [#own] From ``make path-classes`` on the project's own extraction. The sign-off
   command times the same checks within its worst slack figures.


Known limits
============

- The SRAM has a typical-only timing view. Paths that touch it carry a 10%
  derate, and every SRAM-related figure (timing, the 1.2 mW per SRAM in
  power, 1.31 mW at 1.2 GHz, IR drop, and the clock pin's 1.345 pJ an edge
  behind the workload power) is an estimate.
- Three margins were small in release 2.1's layout (run r14). Hold at FF
  kept +11.8 ps (a scan path from ``u_reg_file.core_read_data[14]`` into
  the core reset synchroniser), the skew schedule's worst error was 10.9 ps
  against 15 ps, and the starting utilization of 54.95% was 0.05 points
  under its 55% bound. Release 3.0's utilization is 54.81% (run r19) and
  release 3.1's 54.76% (run r21), and their hold and skew schedule figures
  are in the sign-off table. A later
  netlist can move utilization by more than its margin, since synthesis
  alone varied by about 75 um2 (0.17 points) between neighbouring group
  counts, and release 3.0's netlist came out 60.7 um2 smaller than release
  2.1's with the gates added.
- Release 2.2 is the only metal-only fix made with the spare cells so far,
  and it used one group beside the register file, which release 3.0 gives
  back. Whether the routing around the other groups leaves room for a fix's
  wires has not been tried. The spare-cell check reports the largest
  distance from a register to a group (20.5 um in run r14) but does not hold
  it to a limit.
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
  clocked arcs. The integration notes list each and the way it errs. The
  models also leave out the ``shift`` constraints' source latency, which
  stands for the top's own clock arrivals.
- The scan capture window's source latency also reaches the scan ports'
  hold checks in ``shift``, which count from a register's clock pin and
  share no clock path with it, so they carry the 20 ps as well.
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
  defect count in run r10), so four lanes is now the count nearer 50,000.
  The count stays at five, as the plan fixes it once after the first
  synthesis.
- The locked bench cannot aim a register read at the exact cycle in which
  DEFECT_COUNT is updated. It sweeps reads over every core cycle of a clk_reg
  period around the finish (75 frames) and expects both outcomes, which
  appear. The frame-edge bench aims its reads by the core's own access time,
  a stamp taken inside the design, which the locked bench does not use. A mutant that removes only the
  counter's own reset would survive, because every accepted frame clears the
  counter first. In run r10 other draws of the sign-off command's mutants
  (seeds 2 and 3) caught 25 of 30, every survivor outside the defect count's
  logic.
- The longest bench run, ``defect_count``, takes up to 867,904 core cycles
  (at 0.833 ns) against the bench's watchdog of 1,000,000 (run r11's
  ``make bench``).
- Three mutants survive that no specified input can tell apart, and at four
  lanes RELEASE_MARGIN cannot show an overtake. The specification's
  Verification section gives the reasoning for both.
- CI's equivalence proof covers the placed netlist, before the second scan
  stitch. The sign-off command's equivalence and RTL checks cover the final
  netlist.
- The equivalence reference is built with unknown values taken as don't-care,
  because the RTL gives unknowns from an index and from exclusive if chains
  that cannot reach a register (tools/README.rst).


Rebuilding from a clean checkout
================================

The project needs the installed sign-off command ``signoff``, the tools in
tools/README.rst with the ASAP7 platform, OpenROAD for the pictures, KLayout,
Verilator and Python 3 with NumPy, and GNU patch, which ``make release-1.2``
and ``make release-2.2`` use to apply those releases' patches. The sign-off
compares the specification's locked limits where they are provided.

::

   git clone <repository> venosa_hdr && cd venosa_hdr
   mkdir -p /var/cache/venosa_hdr/build && ln -s /var/cache/venosa_hdr/build build
   make release THREADS=8

``make release`` synthesizes the RTL, builds the layout to GDS stage by stage,
writes and checks the hand-off views, and runs the sign-off command with the
release bars for ``venosa_hdr`` and then for ``venosa_hdr_1200mhz``, and then
the project's own checks once, the SRAM-clocks-open check among them.
``make signoff`` does the same without the release bars, and ``make ci`` runs
the tests that CI runs. Both then run ``make sram-enables`` on both grades'
outputs. The layout stages repeat exactly at a fixed thread
count.

Release 2.2 is rebuilt with ``make release-2.2``, which checks commit 3c305d3
out under build/release-2.2/ and runs its own ``make signoff`` there. That
lays out release 2.1, applies the frame-done fix to its routed database and
signs off both layouts at both grades. In run r19 it ended in SIGNOFF PASS
for all four configurations, in 109 minutes.

Release 2.0 is rebuilt with ``make release-2.0``, which checks commit 9defff0
out under build/release-2.0/ and runs its own ``make signoff`` there (42
minutes in run r14). That lays out release 2.0 at 0.833 ns, without spare
cells, and signs the layout off as ``venosa_hdr`` and as
``venosa_hdr_1200mhz``.
Release 1.3 is rebuilt with ``make release-1.3``, which runs that commit's
own ``make signoff`` at 1.1 GHz under build/release-1.3/ (22 minutes in run
r13). Release 1.2 is rebuilt with ``make release-1.2`` (41 minutes in run
r13), which runs that commit's
own ``make signoff`` on its two databases, and run r10 gives the time of each
of its stages. ``make pin-reference`` then writes the pin table again from the
rebuilt LEF and compares it with the committed one.
