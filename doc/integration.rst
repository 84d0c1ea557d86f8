============================
Venosa-HDR integration notes
============================

Venosa-HDR is the only instance on the sensor's logic die. It sits between the
column readout to the west and the output formatter to the east, with the
register port and scan on the south edge and the ten SRAM macros along the
north edge. The block comes in two speed grades, with clk_core at 1.1 GHz and
at 1.2 GHz, which share one layout and the same pins, function and cycle
timing. A top level of either grade takes the same views, except for the
constraints of its grade. Release 3.0 is a new layout in every layer that drops
into the slot of releases 2.1 and 2.2 (section Release 3.0). These notes give
what the die's top level has to provide and what it can rely on. The exact
cycle rules are in the Venosa-HDR interface, and the design behind them in the
Venosa-HDR specification.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Edge
   * - ``clk_core``
     - sensor PLL
     - 1.1 GHz (0.909 ns), 1,408 cycles per 1,280 ns line, or in the 1.2 GHz
       grade 1.2 GHz (0.833 ns), 1,408 cycles per 1,173.3 ns line
     - west
   * - ``clk_reg``
     - serial-control block, asynchronous to clk_core
     - 50 MHz (20 ns)
     - south
   * - clk_shift
     - test controller, applied on both clock ports in scan test
     - 100 MHz (10 ns)
     - west and south

The block is timed with 27 ps setup and 8 ps hold uncertainty on every clock,
and the source's jitter must fit within it. The block contains no clock mux,
so the switch between the functional clocks and clk_shift is made outside it.

Clock insertion delay
---------------------

The block's clock tree delays clk_core in release 3.1's layout (run r21) by
284.7 and 174.7 ps from the port to the mean
arrival at its registers (the sign-off command's clock arrival figures), and by
321.2 and 203.6 ps to the latest register (the project's own clock tree
check). Release 3.0's layout (run r19) had 288.4 and 176.7 ps to the mean and
325.6 and 204.1 ps to the latest register, and release 2.1's (run r14) had 299.7 and 183.9 ps to the mean and
337.6 and 213.3 ps to the latest register. The specification allows at most 350
ps. The layout is the same at both grades, and so are these delays. The skew
schedule view gives the mean of the layout it comes with. The top should treat
the ``clk_core`` port as a sink with that much delay behind it. When it
balances clk_core across the die, it should deliver the edge to the block's
port earlier than to the registers that exchange data with the block (the
column readout's last register stage and the formatter's first), by the
insertion delay of the corner. The block's registers then switch with theirs,
and the port budgets hold as stated, because they count from the mean arrival
at the block's registers. If the port were balanced like a plain register pin
instead, the block's registers would switch about 300 ps late at SS, so the
window outputs would lose that much of their 409 ps budget and the pixel inputs
would need that much more hold.

The timing models carry the insertion delay in their arcs, so a top timed with
them and a propagated clock sees the effect either way. The tree builder does
not read it from the arcs, so give it the figure as the block pin's insertion
delay. The SRAM clock pins inside the block are reached about 100 ps (SS) and
55 ps (FF) before the registers on purpose, and from release 3.0 the clock
gates in front of them earlier still, by the gates' own delay. That offset is
internal and needs nothing from the top. clk_reg is delayed inside the block to
clk_core's latency, but the two are asynchronous, so clk_reg needs only the
same treatment against the register master's own registers.


Resets
======

``rst_core_n`` resets the clk_core domain and ``rst_reg_n`` the clk_reg domain.
Both are active low and may be asserted and released asynchronously, because
each passes a two-flop synchroniser inside the block. Each must stay low for at
least 80 ns (4 clk_reg cycles), alone or together, and with its clock running.
In clk_core cycles that is 89 at 0.909 ns and 97 at 0.833 ns.

The two resets are independent. A core reset alone clears the pixel path and
every register, and the register port waits for it to end. A clk_reg reset
alone returns the register port to idle, and the pixel and window streams run
on. The register master must drop ``reg_req`` while ``rst_reg_n`` is low. The
first frame after a core reset must start at least 4 clk_core cycles after the
block samples the reset released, or it is dropped.


Port budgets
============

Each port has a budget in its own mode only. The table gives it with the
driver and load that the constraints assume there. The budgets are absolute,
the same at both grades, because they stand for the top level's launch and
wire delays, which do not shrink with the clock. At 1.2 GHz the time left
inside the block on the pixel and window paths is therefore 76 ps shorter than
at 1.1 GHz. The block meets its timing at 1.2 GHz with these same budgets
(the sign-off command's slack check as ``venosa_hdr_1200mhz``, runs r12 and
r14).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode and clock
     - Budget outside the block
     - Assumed driver and load
   * - ``pix_*``
     - ``func``, clk_core
     - input delay 364 ps, hold 0
     - BUFx2_ASAP7_75t_L driver
   * - ``win_*``
     - ``func``, clk_core
     - output delay 409 ps, hold 0
     - 4 fF load
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``func``, clk_reg
     - input delay 10 ns, hold 0
     - BUFx2_ASAP7_75t_L driver
   * - ``reg_ack``, ``reg_rdata``
     - ``func``, clk_reg
     - output delay 10 ns, hold 0
     - 4 fF load
   * - ``scan_en``, ``scan_in``
     - ``shift``, clk_shift
     - input delay 4 ns, hold 0
     - BUFx2_ASAP7_75t_L driver
   * - ``scan_out``
     - ``shift``, clk_shift
     - output delay 4 ns, hold 0
     - 4 fF load
   * - clocks and resets
     - both
     -
     - BUFx4_ASAP7_75t_L driver

Outside its own mode an input is taken with the default driver of the
specification's limits, BUFx4_ASAP7_75t_L, so ``scan_en`` and ``scan_in`` have
it in ``func`` and the pixel and register inputs have it in ``shift``. Every
output keeps the 4 fF load in both modes.

A port has no budget outside its own mode. The constraints instead hold it to
the time that its own mode leaves inside the block (its period less its
budget), for example 545 ps from a pixel input in ``shift`` at 1.1 GHz and
469 ps at 1.2 GHz, and 6 ns from ``scan_in`` in ``func`` at both, so that
neither mode needs a slower path than the other. In ``func`` nothing samples
the scan ports, and ``scan_en`` is held at 0 by case analysis. In ``shift`` the capture pulse does sample the pixel and
register inputs, so the top must hold them steady around it (section Scan),
and ``scan_en`` is timed like ``scan_in``, with the 4 ns budget and hold at
0, into every scan flip-flop and clock gate.

The budgets count from the mean clock arrival at the block's registers, and
the port registers are held within 30 ps of that mean. Every output comes from
a register. The resets and the asynchronous register crossing need nothing
from the top beyond the minimum reset length.


Pixel port
==========

The readout must keep these rules, or rows are lost and status bits set:

* each row is sent as the long exposure and then the short exposure, 512 beats
  of eight 12-bit pixels each, the short one starting exactly 704 cycles after
  the long one,
* rows of a frame start 1,408 cycles apart,
* the frame's first beat carries ``pix_sof`` and ``pix_sol``, every row starts
  with ``pix_sol`` and ends with ``pix_eol``, and the last short row ends with
  ``pix_eof``,
* a frame holds 4 to 3,072 rows,
* at least 3 blank line times follow the last row of a frame before the next
  ``pix_sof``.

The block tolerates a lost exposure. A row missing one exposure is merged from
the other, and a line with neither ends the frame. The STATUS register reports
both, along with protocol errors and ignored frame starts.


What the formatter can rely on
==============================

Every binned line leaves at a fixed time, so the formatter can place its line
headers by counting from ``pix_sof``. With the ``pix_sof`` beat in cycle L(0),
the first pair of binned row j is on the window ports in cycle
L(0) + 3,584 + 2,816 j, which is 2,880 cycles after the first short beat of
its centre row 2j. Pair k follows k cycles later, so a full-width line is 1,024
consecutive beats, and binned lines come every 2,816 cycles. A frame of n rows
gives ceil(n/2) binned rows.

Each window carries only its own region, with ``win_sol``, ``win_eol``,
``win_sof`` and ``win_eof`` on its first and last pairs and rows. A window's
outputs are all 0 whenever its ``win_valid`` is 0. The streams have no
backpressure, so the formatter must take every beat.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
clk_reg, with an 8-bit address and 16-bit data. The register map and the
handshake timing are in the Venosa-HDR interface.

Configuration registers (ratio, knee, slopes, thresholds and window regions)
take effect only at a frame start. To change them, software writes the new
values, writes COMMIT (bit 0 of CTRL) to 1, and waits until COMMIT reads 0
before writing the next set. The next accepted frame then uses the whole new
set, and never a mix of old and new values. Without COMMIT, writes wait in the
working registers.

At reset, window 0 sends the whole binned image and windows 1 to 3 are off.
Software should read STATUS after each frame and clear bits 0 to 4 by writing
back those it has seen, with bit 5 at 0, so that FRAME_DONE is cleared only
in the sequence below.

DEFECT_COUNT (0x0A) gives the number of pixels that the corrector replaced in
the last finished frame. The count is copied at the frame's finish together
with FRAME_ROWS, and FRAME_DONE (STATUS bit 5) is set in the same cycle. To
read a matching pair of figures, software clears FRAME_DONE first, reads
DEFECT_COUNT and then FRAME_ROWS, and reads STATUS again. It reads them again
if FRAME_DONE is 1 again, and waits for the next FRAME_DONE if FRAME_ROWS
reads 0, which means that a core reset has cleared the figures (Venosa-HDR
interface, section Frame done). A reading of 0xFFFF means that
DEFECT_THRESH is set too low or that the sensor is failing.

ID reads 0x7E03 (revision 3) in releases 2.2 and 3.0 and 0x7E02 (revision 2)
in releases 1.2 to 2.1. A revision 2 block has no FRAME_DONE and reads STATUS
bit 5 as 0, so software must see revision 3 or later before it waits for the
bit. Software that finds ID at 0x7E01 is on a release 1.1 block, which reads
0 at 0x0A.


Scan
====

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain holds flip-flops of one clock domain. In scan test, clk_shift is applied
on both ``clk_core`` and ``clk_reg``, and ``scan_en`` is 1 for shift and 0 for
the capture pulse. In functional mode ``scan_en`` must be 0. The ``shift``
constraints time both shift and capture at the 10 ns period, with the two
functional domains as one clock. The top's test controller must follow the
capture rules of the Venosa-HDR specification (section Scan):

* every pulse, shift and capture, reaches both clock ports together, their
  edges within 20 ps of each other, which the block's ``shift`` constraints
  time as a source latency of -10 to +10 ps on clk_shift,
* ``scan_en`` changes only between pulses, within its 4 ns budget,
* the pixel and register inputs stay steady from the last shift pulse until
  one shift period after the capture pulse, and both resets stay deasserted.

At-speed capture is not timed. Scan test runs at the 10 ns shift period at
both grades, and in ``shift`` only the bounds on the pixel and window ports
follow the clk_core period (section Port budgets).

From release 3.0 every SRAM has a clock gate whose test enable is on
``scan_en``, so the gates are open in shift and the macros are clocked in
every shift cycle, as they were before the gates. The macros' enables stay
driven from the design's logic, so a macro writes in shift only where its
enable is high. The chains of release 3.1 hold 853 or 854 flip-flops on each
of the 15 clk_core chains and 54 on the clk_reg chain (run r21), as in
releases 3.0 (run r19) and 2.1 (run r14). The test patterns must be generated
from release 3.1's netlist.

The scan-enable distribution inside the block, in release 2.1's layout (run
r14, ``make path-classes``, on the own extraction), with release 2.0's layout
(run r12) beside it:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, r14
     - FF, r14
     - SS, r12
     - FF, r12
   * - Delay from ``scan_en`` to the earliest SE pin
     - 103.3 ps
     - 55.4 ps
     - 129.2 ps
     - 75.0 ps
   * - Delay from ``scan_en`` to the latest SE pin
     - 771.7 ps
     - 456.4 ps
     - 761.3 ps
     - 466.0 ps
   * - Worst slew on the distribution
     - 225.0 ps
     - 148.4 ps
     - 167.7 ps
     - 120.9 ps
   * - Buffers between the port and the SE pins
     - 746
     -
     - 742
     -

The SE pins are those of the 12,853 scan flip-flops and the 4 clock gates in
run r14 (12,857 pins), and 12,739 in run r12. The spare flip-flops add 118 of
them. Release 3.0 adds the test enables of the ten SRAM gates, and its
distribution is 115.4 to 1,052.9 ps at SS and 58.1 to 628.4 ps at FF over
12,868 SE pins, through 712 buffers, with a worst slew of 219.4 ps at SS (run
r19, ``make path-classes``). Release 3.1's is 98.8 to 1,125.9 ps at SS and
54.5 to 672.9 ps at FF over 12,867 SE pins, through 742 buffers, with a worst
slew of 225.7 ps at SS (run r21).

The ``shift`` models carry these delays in their ``scan_en`` setup and hold
arcs, so a top that times ``scan_en`` with them needs no figure from this
table. The chain lengths are in the run records.


Power
=====

The supply pins (``VDD``, ``VSS``) are the M9 straps of the block's power mesh,
and the top connects to them on M9. M8 and M9 carry power only, and signals use
M1 to M7. The static IR drop inside the block is held within 2.5% of the supply
on each rail, counted from the M9 pins, so the die's own drop down to those
pins is an extra share for the top to budget. Each SRAM is taken at its power
at full access rate, 1.2 mW at 1.1 GHz and 1.31 mW at 1.2 GHz, so the IR
analysis of the 1.2 GHz grade draws more current through the same grid.
Release 3.0 keeps these figures, because its SRAM clock gates change how
often a macro is accessed and not what an access draws.

The block's power at the workload activity, at the typical corner with the
SRAM figures above included, falls in release 3.0 with the SRAM clock gates:

.. list-table::
   :header-rows: 1

   * - Grade
     - Release 2.1 (run r15)
     - Goal
     - Release 3.0 (run r19)
     - Release 3.1 (run r21)
   * - 1.1 GHz
     - 62.4 mW
     - at most 44.0 mW
     - 38.75 mW
     - 38.63 mW
   * - 1.2 GHz
     - 67.8 mW
     - at most 48.0 mW
     - 41.98 mW
     - 41.85 mW

The figures rest on the typical-only SRAM model and are estimates. The
Venosa-HDR specification (section Power) derives them.


Spare cells
===========

From release 2.1 the block carries spare cells, so that a later fix can be
made in the metal layers alone. There are 59 groups of 15 cells (885 cells,
113.55 um2), each with two flip-flops, eleven small gates and its own
tie-high and tie-low cells, and 16 tie cells that set the revision byte of
the ID register. Of the 57 groups on clk_core, 39 stand on a grid over the
logic band along the south of the block, 8 on the same grid over the rows
east of the SRAM row, and 10 in the five pin channels between the SRAM pairs,
25 and 65 um above the band. The two clk_reg groups stand beside the register
port. In release 2.1 no register was more than 20.5 um from a group (run
r14). Release 3.0 keeps every group whole in its new base layers, group 18
included, whose six cells carried release 2.2's fix.

Each spare flip-flop hangs on the free-running tree of its domain and is
stitched into a scan chain of that domain, so the top's scan test shifts and
captures it like any other flip-flop. The 118 spare flip-flops made the
chains longer than in release 2.0 (845 or 846 on the clk_core chains and 50
on the clk_reg chain), and a fix that uses a spare keeps the lengths of the
layout it is made on (section Scan).

A metal-only release of this block changes its metal layers and nothing
else. The LEF, the pins, the outline and the base layers stay as they are, so
the top's floorplan and abstract need no change. The top takes that
release's GDS, netlist, parasitics and timing models, and software reads the
new revision byte (Venosa-HDR interface, section Register map). The
spare-cell table among the hand-off views gives each group's centre and
clock, the chain and position of each spare flip-flop, and the tie in use and
the open tie of each revision bit.


Release 3.1
===========

Release 3.1 is a new implementation of release 3.0's design in every layer,
one layout for both grades, with two fixes in the pixel framer. It reads ID
0x7E03, like releases 2.2 and 3.0, so software cannot tell it apart by ID.
For the top it drops into the slot of release 3.0:

* The outline, pin positions, pin layers and LEF pins are unchanged, and
  ``make views`` compares the new LEF with release 1.2's reference as for
  every release.
* The ``func`` constraints are unchanged. The ``shift`` constraints give
  clk_shift a source latency of -10 to +10 ps for the 20 ps by which the two
  clock ports' edges may stand apart in scan test (section Scan). The timing
  models leave it out.
* The GDS, netlist, SPEF and Liberty models are new, and every mask changes.
  The test patterns must be generated from this netlist.
* FRAME_DONE, FRAME_ROWS and DEFECT_COUNT change on the edge at which
  FRAME_ACTIVE falls, one clk_core cycle earlier than in release 3.0, and a
  ``pix_eof`` on a frame's first beat ends the frame with one row. A
  frame-done sequence written to the interface's order (DEFECT_COUNT, then
  FRAME_ROWS) works on both releases.

Release 3.0
===========

Release 3.0 is a new implementation in every layer, one layout for both
grades. It carries FRAME_DONE (STATUS bit 5) in its sources, reads ID 0x7E03
like release 2.2, and puts a clock gate in front of each SRAM to cut the
workload power (section Power). For the top it drops into the slot of
releases 2.1 and 2.2:

* The outline, pin positions, pin layers and LEF pins are unchanged, and
  ``make views`` compares the new LEF with release 1.2's reference as for
  every release. The top's floorplan, abstract and power connection stay as
  they are.
* The constraints are unchanged. The SDC views are written again against this
  layout's clock arrivals, as for every layout.
* The GDS, netlist, SPEF and Liberty models are new, and every mask changes,
  so the top takes all of them from this release. There is no list of
  changed masks, which only a metal-only release has.
* The skew schedule gains a row for the ten SRAM gates' clock pins, which are
  reached before the macro pins by the gates' own delay. The offsets stay
  internal to the block (section Clock insertion delay).
* The clock insertion delay, the scan chains and the workload power are new
  figures (sections Clock insertion delay, Scan and Power).
* The per-SRAM figures for IR analysis are unchanged, 1.2 mW at 1.1 GHz and
  1.31 mW at 1.2 GHz.

Software sees the same registers and cycle counts as in release 2.2
(Venosa-HDR interface).

Release 2.2 was a fix in the metal layers alone on release 2.1's layout. It
changed M2 to M5 and V1 to V4 and used six cells of spare group
``g_spare_core[18]``, and its chains, clock tree and constraints were
release 2.1's. ``make release-2.2`` rebuilds it from its commit under
build/release-2.2/.


Hand-off views
==============

The abstract is pin-compatible with release 1.2 at both grades. The layout
keeps release 1.2's outline, pin positions, pin layers and floorplan. The
project keeps release 1.2's LEF outline and pin table (each pin's name,
direction, layer and rectangle) as a reference, and ``make views`` compares
every new LEF with it and fails on a moved pin, a pin on another layer, a
changed outline, or a pin missing or added. A top level built on the 1.2
abstract therefore takes this block unchanged, at either grade.

``make views`` builds the block's views into build/flow/views/ and checks each
to be complete. One layout serves both grades, so every view but the
constraints is one file for both. The constraints come as a pair of SDC files,
``func`` and ``shift``, for each grade. Release 1.2's own views come from
``make release-1.2``, which rebuilds that release from its commit under
build/release-1.2/, with the views in build/release-1.2/build/eco/flow/views/,
and release 2.2's from ``make release-2.2``, with the fix's views in
build/release-2.2/build/eco/flow/views/.

.. list-table::
   :header-rows: 1

   * - View
     - Grade
     - Contents
   * - GDS
     - both
     - the block's layout, SRAM macros merged (venosa_hdr.gds)
   * - LEF
     - both
     - outline, pins and obstructions with an opening around each pin, and
       the block's metal inside the openings covered (venosa_hdr.lef)
   * - Liberty
     - 1.1 GHz
     - a timing model of each mode at SS, TT and FF, from the 1.1 GHz
       constraints (venosa_hdr_1100mhz_func_SS.lib to
       venosa_hdr_1100mhz_shift_FF.lib), described below
   * - Liberty
     - 1.2 GHz
     - the same from the 1.2 GHz constraints (venosa_hdr_1200mhz_func_SS.lib
       to venosa_hdr_1200mhz_shift_FF.lib)
   * - Netlist
     - both
     - the routed netlist (venosa_hdr.v)
   * - SPEF
     - both
     - extracted parasitics of the routed block at each corner
       (venosa_hdr_SS.spef to venosa_hdr_FF.spef; the kit has one set of
       extraction rules, so the three files hold the same values)
   * - SDC
     - 1.1 GHz
     - venosa_hdr_1100mhz_func.sdc and venosa_hdr_1100mhz_shift.sdc, with
       clk_core at 0.909 ns
   * - SDC
     - 1.2 GHz
     - venosa_hdr_1200mhz_func.sdc and venosa_hdr_1200mhz_shift.sdc, with
       clk_core at 0.833 ns
   * - Skew schedule
     - both
     - skew_schedule.rst, generated from the final layout: each SRAM clock
       pin's planned and achieved offset at SS and FF against the mean
       register arrival, from release 3.0 the SRAM gates' clock pins, the
       registers that launch into the SRAMs, and the path classes each offset
       serves or costs, with their slack. The view fails when an offset is
       more than 15 ps from plan
   * - Spare-cell table
     - both
     - spare_cells.rst, written from the final layout by the spare-cell
       check: each spare group's instance, clock and centre, each spare
       flip-flop's chain, position and location, and each revision bit's tie
       in use and open tie, for a later metal-only fix
   * - Mask list
     - both
     - release 2.2 only, the layers whose shapes differ between release
       2.1's GDS and the fix's, from a comparison of the two

A top level picks its grade by the constraints and timing models alone. It
reads the one GDS, LEF, netlist, SPEF and skew schedule, and the SDC files and
Liberty models of its grade: venosa_hdr_1100mhz_func.sdc,
venosa_hdr_1100mhz_shift.sdc and venosa_hdr_1100mhz_*.lib for 1.1 GHz, or
venosa_hdr_1200mhz_func.sdc, venosa_hdr_1200mhz_shift.sdc and
venosa_hdr_1200mhz_*.lib for 1.2 GHz. The two pairs differ only in the clk_core period and the bounds
derived from it, which are the resets and the register-port crossings at one
clk_core period and the pixel and window ports in ``shift`` (section Port
budgets). Each file is written back by the timer from the project's
constraints of that grade, with the port budgets fixed to their reference
pins against this layout's clock arrivals. The written reasons of the
exceptions stay in the project's constraints.

Figures that rest on the SRAM model, whose timing is typical only, are
estimates. The LEF's obstructions cover the whole die on M1 to M9 except for
an opening around each pin on the pin's own layer. Each opening is the pin
grown by the largest spacing of that layer in the kit's technology LEF
(0.072 um on M4 and M5, 1 um on M9), so a top-level router reaches the signal
pins from beyond the block's edge and the ``VDD`` and ``VSS`` straps on M9.
The sign-off status, every open miss with its figure, and the
layout that the views come from are given in the README and the run records.
Views built before sign-off carry the misses listed there.

Block metal inside an opening has an obstruction of its own. This covers the
wires and vias of other nets on the track next to a pin, 0.024 um from it,
and a pin's own wire where it runs on past the pin. The own wire stays open
for the first 0.048 um past the pin's end, the end-of-line keep-out of M4 and
M5, because an obstruction there breaks that rule at the pin and no wire of
another net fits in the gap. ``make views`` lists these shapes from the final
layout and fails if the LEF leaves any of them open.

``make views`` also routes the abstract at a small top level. The block is
placed in a die with a margin of 2.88 um to the west and east and 8.64 um to
the south and north, with a port facing each signal pin on the nearest die
edge, and Pad straps joined to the ``VDD`` and ``VSS`` straps through V9,
since the M9 obstruction closes the straps' ends. The router's global and
detailed route must leave no open net, no DRC violation and no top-level wire
on block metal of another net, or the views fail. The trial's figures for a
layout (the covered shapes on each layer, the nets routed and any violation)
are in build/flow/reports/trial_route.txt, and those of a released layout in
its run record.


Timing models
-------------

Each model is written in a session with one corner loaded, from its grade's
constraints of its mode without the set_driving_cell lines and without the
source latency that the ``shift`` constraints give clk_shift for the scan
capture window (section Scan). That window is the top's own clock arrival,
which the top times the model with. The arcs are the
block's own delays, which do not depend on the clk_core period, and ``make
views`` reports how far the two grades' models of a mode and corner differ:
on run r20's views the tables are the same within 0.0001 ps. Where one
clock enters on both clock ports (clk_shift), the session makes it one clock
a port, so every arc is related to the clock pin whose tree clocks it. Use the ``func`` models for the pixel,
window and register ports and the ``shift`` models for the scan ports,
``scan_en`` included.

``make views`` holds every model, of either grade, to the block's own timing
of the same layout and corner under the same constraints. For the worst and the median port of each group (``pix``,
``win``, ``reg`` and ``scan``, inputs and outputs apart, and ``scan_en`` alone
in the ``shift`` models) the timer reports setup, hold and clock-to-output
with 30 ps of slew on every input and 4 fF on every output, each port's delay
taken from the clock's edge at its clock port. The model's tables,
interpolated at the same point, must agree within 2 ps plus the estimated
interpolation error, or the views fail. The comparison of each arc is listed
in build/flow/views/check.txt.

The model's clock-to-output and clock-tree arcs carry no on-chip variation,
while its setup and hold arcs already hold the block's derated paths. The top
should derate cell delays of the model by the sign-off's 5% (0.95 early, 1.05
late), as the check does, and should not derate its cell checks, which would
count the block's derate twice. What else the models leave out:

.. list-table::
   :header-rows: 1

   * - Left out
     - Effect at the top
   * - Port bounds set by set_max_delay: the resets in both modes, the scan
       ports in ``func``, and the pixel, window and register ports in
       ``shift``
     - The ports get ordinary setup and clock-to-output arcs against their
       clock, and no hold arc where the mode has a hold false path. These
       are pessimistic where the bound is longer than the clock period (6 ns
       on the clk_core chains' scan ports against 909 or 833 ps) and
       optimistic where it is shorter (545 or 469 ps from the pixel inputs
       against 10 ns, or 6 ns on the clk_reg chain's scan ports against
       20 ns), unless the top applies the mode's own exceptions from the SDC
       of its grade.
   * - ``scan_en`` in the ``func`` models, where case analysis holds it at 0
     - No arc. The top should hold it at 0 in functional mode and time it
       with the ``shift`` models.
   * - OCV on the clock-tree arcs
     - The insertion delay that the top sees is nominal, about 5% narrower
       than the block's derated latency at both ends. The top's timer does
       not add these arcs to the model's checks, so they matter only for
       balancing the top's tree, whose spread includes the SRAMs' deliberate
       early clock.
   * - The driver at each input
     - The arcs start at the block's pins. The top's own driver and wire
       give the slew at each pin, which the tables take, so nothing is lost
       if the top times its drivers.
   * - Wire corners
     - The kit has one set of extraction rules, so the TT and FF models
       carry the same wires as SS. Against slower wires at SS or faster ones
       at FF they are optimistic by the wires' share of each arc.
