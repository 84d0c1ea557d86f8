==============================================
r19: release 3.0, the SRAMs behind clock gates
==============================================

r19 is the layout of release 3.0: release 2.2's FRAME_DONE folded into the
sources and a clock gate in front of each SRAM (commits f29deb7 to d32e2e4),
synthesized and laid out at 0.833 ns in release 2.1's outline, pins, layers,
floorplan and spare groups, and signed off in the working build as
``venosa_hdr`` and ``venosa_hdr_1200mhz``. The first routed layout failed the
skew schedule, and the fix went into the flow before the second, which is the
final layout. The figures below are those of the final layout, made by the
committed flow.

.. image:: r19_sram_clock.png
   :width: 600

The final floorplan with the SRAM clock branch marked in yellow: each of the
ten gates and the delay cell ahead of it stand at the top of a pin channel,
beside the macro's clock pin, and the trunk buffer stands in the middle
channel. ``make pictures`` writes this picture from the final DEF. The
floorplan with the cell density and the pins is r19_floorplan.png, and the
routed layout, small, is r19_layout.png.

Power
-----

Release 2.1's sign-off (run r15, on run r14's layout) put 43.8 of 62.4 mW at
1.1 GHz into the SRAMs, of which 29.6 mW was their clock pins, charged on
every edge. With the gates the macros see an edge only in the cycles that
access them. Both layouts are timed and powered by the same sign-off command
and workload run:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.1 GHz, release 2.1 (r15)
     - 1.1 GHz, release 3.0 (r19)
     - 1.2 GHz, release 2.1 (r15)
     - 1.2 GHz, release 3.0 (r19)
   * - SRAM macros, IR figures included
     - 43.81
     - 20.27
     - 47.69
     - 21.95
   * - clock tree
     - 3.98
     - 4.02
     - 4.33
     - 4.37
   * - sequential cells
     - 9.63
     - 9.62
     - 10.45
     - 10.43
   * - combinational cells
     - 4.93
     - 4.84
     - 5.33
     - 5.23
   * - total (``power_mw``)
     - 62.36
     - 38.75
     - 67.79
     - 41.98
   * - goal
     -
     - 44.0
     -
     - 48.0

The standard cells' part is the same within 0.1 mW, and the ten ICGx5 draw
0.04 mW at 1.1 GHz. ``make sram-enables`` holds each macro to the cycles
that the specification derives from the workload's frame plan::

   macro                                            derived     derived       ce_in       ce_in     clocked     clocked    internal       clock    clock at
                                                     cycles        duty        duty      cycles       share      cycles          mW          mW  derived mW
   u_align.u_even_bank.u_macro                        12288      0.2663      0.2663     12288.0      0.2663     12288.1       0.796       0.788       0.788
   u_back_end.u_pool.g_bank[0].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   venosa_hdr: macro internal power 6.562 mW, of which the clock pins 6.502 mW
   PASS sram-enables venosa_hdr: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges
   venosa_hdr_1200mhz: macro internal power 7.104 mW, of which the clock pins 7.039 mW
   PASS sram-enables venosa_hdr_1200mhz: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges

(two of the ten macro rows shown; the other alignment macro and the other
banks read the same). Run on release 2.1's sign-off, the same check fails
every macro as clocked in 46,142 cycles.

The SRAM branch
---------------

Release 2.1's branch, a trunk buffer driving a BUFx8 in each pin channel,
put the macros only 60.8 to 77.2 ps ahead of the mean register arrival once the
gates stood between the buffers and the pins, against an aim of 88 ps (the
planned 100 ps less 12 ps for the drift to routing). Each step below is one
clock-tree stage on the placed design, read on the placement estimate at SS
at 0.833 ns, where the mean register arrival is 313.3 ps.

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros ahead of the mean
     - What it showed
   * - release 2.1's trunk and channel buffers, gates behind them
     - 60.8 to 77.2 ps
     - a stage too many: the gate adds about 54 ps
   * - LVT BUFx12f trunk driving the ten gates
     - 79.0 to 98.0 ps
     - the end macros still 9 ps late, with no delay to take out
   * - LVT BUFx24 trunk
     - 74.9 to 94.6 ps
     - worse: its input slows the first tree buffer's long wire
   * - SLVT BUFx12f trunk, release 2.1's BUFx2 delay rounds
     - 73.8 to 100.8 ps
     - a BUFx2 moves a macro about 25 ps here, twice the step that the
       rounds assume, so macros overshoot both ways
   * - SLVT trunk, each gate's best of seven delay cells, one sweep
     - 87.1 to 98.5 ps
     - the alignment macros were judged before the banks took their cells
   * - the same in two sweeps (final)
     - 87.5 to 93.5 ps
     -

A delay cell ahead of a gate moves its macro by 13 to 31 ps, not by the
cell's own delay, because it also sharpens the slew at the gate's clock
input, so the gate switches faster. In a scratch session
on the placed tree each cell was put ahead of one gate in turn (BUFx3 SLVT
+12.7 ps, BUFx6f +16.0, BUFx2 SLVT +16.3, BUFx3 +20.2, BUFx4 SLVT +22.6,
BUFx2 +24.6, BUFx4 +30.9), and an SLVT ICGx5 would have taken another 12 ps
off. The flow keeps the LVT ICGx5 that the RTL names and swaps only the
trunk to SLVT.

First routed layout
-------------------

The first routed layout failed the skew schedule in ``make views``::

   FAIL skew view: SS: 10 pins that the schedule does not list, such as u_align.u_even_bank.u_clock_gate.u_icg
   FAIL skew view: FF: 10 pins that the schedule does not list, such as u_align.u_even_bank.u_clock_gate.u_icg
   FAIL skew view: SS: align_address is 15.2 ps from its plan of 0 ps

The first two lines are the arrivals now listing each SRAM's gate, which the
schedule did not plan yet. The gates read -147.9 to -152.5 ps at SS and -82.1
to -89.8 ps at FF against the mean, that is the macros' -95.8 to -100.5 and
-54.4 to -62.4 ps and a gate delay of about 52 and 28 ps, so the schedule
plans them at -150 and -85 ps. The third is the framer's ``beat_valid``
register, which launches into the alignment macros' enable. Its leaf read
15.2 ps early at SS, and the other framer registers on the SRAM paths -11.3
to +7.8 ps. The tree builder spends up to 40 ps of skew on timing, and
nothing held those registers to the mean. The flow now gives a leaf with such
a register more than 6 ps off the mean on the placement estimate the delay
cell that brings its launching registers nearest the mean. In the final
layout one leaf took a BUFx3 SLVT (11.6 to 4.5 ps off on the estimate), and
``beat_valid`` reads -1.3 ps routed. The framer's registers on the SRAM paths
read -11.7 to +9.0 ps routed. The worst, ``pixel_data[0]``, reads -3.6 ps on
the estimate, so its leaf lies about 8 ps earlier once routed, a drift that
the 6 ps aim does not allow for.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Final layout
   * - setup after the tree and after routing, flow's estimate at 0.833 ns
     - +38.3 and +41.9 ps
     - +39.1 and +44.4 ps
   * - hold after routing, flow's estimate
     - +11.8 ps
     - +11.7 ps
   * - skew schedule, worst error
     - failed (gates not planned, framer 15.2 ps)
     - 11.7 ps (framer registers at SS)
   * - router DRC violations
     - 0
     - 0

Skew schedule of the final layout (own extraction)::

   SS: mean register latency 290.9 ps over 12800 registers
   element             pins   plan   least    most  error
   sram_align_even        1   -100   -95.8   -95.8    4.2
   sram_pool_6            1   -100   -94.8   -94.8    5.2
   sram_gates            10   -150  -152.2  -146.8    3.2
   grant                 88      0    -1.0     8.9    8.9
   pool_write_data      256      0   -10.4     9.1   10.4
   align_address        123      0   -11.7     9.0   11.7
   FF: mean register latency 180.3 ps over 12800 registers
   sram_pool_2            1    -55   -62.1   -62.1    7.1
   sram_gates            10    -85   -89.6   -81.0    4.6

Path classes of the gates' enables at 0.833 ns (``make path-classes``, own
extraction)::

   framer_to_align_gates  func  SS     setup           +165.9  u_framer.offset[0]$_DFF_P_/QN  u_align.u_even_bank.u_clock_gate.u_icg/ENA
   framer_to_align_gates  func  FF     hold            +127.7  u_framer.align_read_word[0]$_DFF_P_/QN  u_align.u_even_bank.u_clock_gate.u_icg/ENA
   grant_to_pool_gates    func  SS     setup           +368.6  u_back_end.u_scheduler.bank_enable[7]$_DFF_P_/QN  u_back_end.u_pool.g_bank[7].u_bank.u_clock_gate.u_icg/ENA
   grant_to_pool_gates    func  FF     hold            +130.6  u_back_end.u_scheduler.bank_enable[3]$_DFF_P_/QN  u_back_end.u_pool.g_bank[3].u_bank.u_clock_gate.u_icg/ENA

The alignment class is well above the +40 ps at which the long-row term
would be registered a cycle earlier, so the framer is unchanged. The macro
clock pins see 35.0 to 37.1 ps of slew at TT and 52.1 to 54.3 ps at SS, from
the project's clock-slew session on its own extraction, against the 60 ps
that an ICGx1 would have far exceeded.

Sign-off in the working build
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` took 55 minutes on 8 threads, CI
running beside it for 24 of them, and ended with status 0::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.81% against 54.0%
   PASS clock tree: insertion, skew and port registers within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 11.46% SLVT of 66282 cells
   PASS hold buffers: 0.87% of the standard-cell area
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned, fixed in place, revision 0x03 on its ties
   PASS sram-clocks-open: 24 runs at 0.909 and 0.833 ns end in BENCH PASS with every macro clocked in every idle cycle

The record option writes the figures to runs/signoff.csv instead of
comparing them, so the record check reads N/A (commit d312316 carries them).
That run's make predates the SRAM enabled-cycle check in ``make signoff``,
so ``make sram-enables`` ran by hand on its outputs, with the result above.
CI's test command passed on commit d32e2e4 (10 passed, 0 failed, with an
empty HOME, in 23.7 minutes beside the sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``venosa_hdr``
     - ``venosa_hdr_1200mhz``
   * - setup, worst mode and corner
     - +126.1 ps
     - +50.1 ps
   * - hold, worst mode and corner (FF)
     - +11.2 ps
     - +11.2 ps
   * - workload power
     - 38.75 mW
     - 41.98 mW
   * - static IR drop
     - 0.74%
     - 0.81%
   * - synthesized cells
     - 59,121
     - 59,121
   * - mutants, all and control; coverage, lines and branches
     - 93.3% and 95%; 99.7% and 99.2%
     - 93.3% and 95%; 99.7% and 99.2%

Sign-off from a fresh clone
---------------------------

A clone of commit d312316, with the specification's locked limits and
testbench provided beside it (rsync of the lock changed no file, LOCK PASS),
ran ``make release`` from an empty build folder in 50 minutes on 8 threads:
synthesis, the layout to GDS, the views, the sign-off command with the
release bars for both grades, the SRAM enabled-cycle check and every own
check. It ended with status 0::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS sram-enables venosa_hdr: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges
   PASS sram-enables venosa_hdr_1200mhz: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges

The lock and the record were compared, so the clone's figures lie within 2%
of the working build's in runs/signoff.csv. The clone's synthesized netlist,
final DEF and final netlist are byte-identical to the working build's. The
GDS files differ in bytes, and the project's GDS comparison
(scripts/gds_layer_diff.py) finds no layer whose shapes differ.

Commit 5cb9fb2 then added the SRAM clock pins' slew to the own clock tree
check. The commits after d312316 change no input of the layout, and in the
sign-off configurations only the first comment line of two shared files, so
the clone was brought to commit 5cb9fb2 and ran ``make own-checks`` again on
the same layout, in one minute, every check passing::

   PASS clock tree: insertion, skew, port registers and SRAM clock slew within limits at every corner
   FIGURE sram_clock_slew_ss_ps 54.3

The commits after 5cb9fb2 change only documents and the run records.

CI
--

CI's test command (``.ci/run``, which calls ``make ci``) ran in a fresh clone
of commit 5881f55 with an empty HOME, alone on the machine, in 18.5 minutes
(about 20 minutes is the aim) and ended with ``ci: 10 passed, 0 failed``.
Among its steps the sign-off command's lock, design, bench, mutants and
coverage of ``venosa_hdr`` and lock, design and bench of
``venosa_hdr_1200mhz`` passed (the lock reads N/A there, since no locked copy
lies beside such a clone), as did the early sign-off of both grades on the
placed design and the equivalence proof of the placed netlist.

Release 2.2 rebuilt
-------------------

``make release-2.2`` checked commit 3c305d3 out under build/release-2.2/ and
ran its own ``make signoff`` there, in 109 minutes on 8 threads. It laid out
release 2.1, applied the frame-done fix to its routed database and ended
with status 0::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the record compared against that commit's runs/signoff.csv. The lock
is not compared there, because no locked copy lies beside that checkout.

Against release 2.1
-------------------

Release 2.1's figures are those of its layout (run r14) and its sign-off
(run r15). Release 3.0's are from this run's sign-off in the working build
and the own checks, in ps where no unit is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r14, r15)
     - Release 3.0 (r19)
   * - setup at 0.909 ns, func SS / TT / FF
     - +129.8 / +289.2 / +329.8
     - +126.1 / +285.0 / +326.5
   * - setup at 0.909 ns, shift SS / TT / FF
     - +247.4 / +316.6 / +356.7
     - +242.4 / +313.2 / +354.8
   * - setup at 0.833 ns, func SS / TT / FF
     - +53.8 / +213.2 / +253.8
     - +50.1 / +209.0 / +250.5
   * - setup at 0.833 ns, shift SS / TT / FF
     - +171.4 / +240.6 / +280.7
     - +166.4 / +237.2 / +278.8
   * - hold, func SS / TT / FF, both periods
     - +29.7 / +17.9 / +11.8
     - +29.0 / +17.4 / +11.2
   * - hold, shift SS / TT / FF, both periods
     - +29.7 / +17.9 / +11.8
     - +29.0 / +17.6 / +11.2
   * - mean clock arrival SS / FF (sign-off)
     - 299.7 / 183.9 ps
     - 288.4 / 176.7 ps
   * - clock insertion SS / FF, latest register (own)
     - 337.6 / 213.3 ps
     - 325.6 / 204.1 ps
   * - register skew SS / FF (own)
     - 21.4 / 21.4 ps
     - 22.8 / 18.1 ps
   * - port registers from the mean, SS / FF (own)
     - 11.2 / 9.2 ps
     - 11.7 / 5.1 ps
   * - skew schedule, worst error (own)
     - 10.9 ps
     - 11.7 ps
   * - SLVT cells (own)
     - 9.85% of 66,818
     - 11.46% of 66,282
   * - hold buffers (own)
     - 0.92% (1,510 new hold cells)
     - 0.87% (1,424 new hold cells)
   * - synthesized / placed cells (sign-off)
     - 59,622 / 66,818
     - 59,121 / 66,282
   * - timed endpoints
     - 67,035
     - 67,070
   * - starting utilization (own)
     - 54.95%
     - 54.81%
   * - standard-cell area
     - 10,228.8 um2
     - 10,164.9 um2
   * - wire length
     - 553,787 um
     - 581,109 um
   * - workload power at 1.1 / 1.2 GHz (estimate)
     - 62.36 / 67.79 mW
     - 38.75 / 41.98 mW
   * - static IR drop, worst rail, at 1.1 / 1.2 GHz (estimate)
     - 0.71% / 0.78% (4.98 / 5.43 mV)
     - 0.74% / 0.81% (5.21 / 5.68 mV)

Setup fell by 1.9 to 5.0 ps in every mode and corner and hold at FF by
0.6 ps, while the mean clock arrival came 11.3 ps earlier at SS. The SRAM
branch now drives ten gates and no channel buffers, and the flow's leaf
delay cell for the framer's registers is new; the rest of the tree is built
as before. The wire length grew by 27,322 um (4.9%). We did not trace either
change further. The power breakdown by macro and by unit, before and after,
is in run r20's record.

Not run or not checked
----------------------

- Nothing in this run measures power with cell delays: the sign-off's
  activity comes from a simulation without them, so glitch power is left
  out, as in every earlier run.
- The SRAM power, timing and IR drop rest on the typical-only SRAM view and
  the limits' SRAM power, and are estimates.
- The clone's ``make release`` ran the sign-off under the release bars only,
  not ``make signoff`` as well, as the release runs of 2.1 and 2.2 did. The
  release bars include everything that ``make signoff`` runs.
- CI's test command ran on commit d32e2e4 beside the working build's
  sign-off, and again on commit 5881f55 (section CI).
