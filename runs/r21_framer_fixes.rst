===============================================================
r21: release 3.1, the framer's frame edges and the scan window
===============================================================

r21 is the layout of release 3.1: release 3.0's design with two fixes in the
pixel framer (commit ac23729), the 20 ps between the clock ports in scan
capture put into the ``shift`` constraints (commits c5b6a95 and 8b96334), and
the floorplan's utilization held within one point of 54% (commit 01388df).
The RTL change moves synthesis, so the block is laid out afresh at 0.833 ns
in release 3.0's outline, pins, layers, floorplan and spare groups, and
signed off as ``venosa_hdr`` and ``venosa_hdr_1200mhz``. Every run below was
made in a fresh clone of the repository with the specification's locked
limits and testbench beside it, on 8 threads. Three layouts were routed; the
figures are those of the third, made by the committed flow at commit 8b96334.

.. image:: r21_layout.png
   :width: 600

The routed layout, small, as ``make pictures`` draws it from the final DEF.
r21_sram_clock.png marks the SRAM clock branch on the floorplan, and
r21_floorplan.png shows the cell density with the pins.

The framer
----------

``FRAME_DONE``, ``FRAME_ROWS`` and ``DEFECT_COUNT`` loaded from a registered
copy of the framer's finish strobe, one clk_core edge after ``FRAME_ACTIVE``
fell, so a STATUS read performed in cycle S(n+2) + 1 returned 0x0000. The
register file now loads them from the strobe in its own cycle. An eof on the
frame's sof beat was dropped, because the eof term looked for a frame already
being taken, and the frame ran on to the readout's next eof. The term now
includes the accepting beat.

The frame-edge bench (tests/cases/frame_edges_tb.sv, in ``make test-units``)
reads STATUS, FRAME_ROWS and DEFECT_COUNT through the register port in every
cycle from S(n+2) - 3 to S(n+2) + 2 and sends eofs on the sof beat, on a later
beat of row 0 and on the first beat of later long and short rows, at 4 and 5
lanes and at 0.909 and 0.833 ns. On the RTL before the fix all eight runs fail::

   finish:    FAIL cycle 99652: STATUS read 0000 in S(6) + 1, after the finish, expected 0020
              FAIL cycle 233249: FRAME_ROWS read 0005 in S(6) + 1, after the finish, expected 0004
   early_eof: FAIL cycle 6362: pix_eof on the pix_sof beat: STATUS read 0102 in S(3) - 1, expected 010a (n = 1, finish in S(3))
              FAIL cycle 13711: pix_eof on the pix_sof beat: FRAME_ACTIVE fell between S(7) + 1320 and S(8) + 308, and then STATUS read 0022 and FRAME_ROWS 6

and on head all eight pass. A copy of head with only the eof term put back
fails the four eof runs and passes the four finish runs. The locked testbench
passes all twelve runs at both periods, and the framer's unit bench now
expects the strobe in the frame's last active cycle.

Scan capture window
-------------------

The specification lets the test controller put the two clock ports' edges up
to 20 ps apart, and the ``shift`` constraints had timed them as one ideal
edge. The first attempt put a source latency of -20 to +20 ps on clk_reg's
port. The sign-off's constraints check refuses a latency on a port::

   FAIL  sdc          20 of 21 items passed, 986 s
           fail read/shift: clk_reg: set a source latency on the clock, not on a pin or port

so the constraints now give clk_shift itself -10 to +10 ps. The two ports'
registers share no clock pin, so a path between them loses the full 20 ps,
and within one port reconvergence pessimism removal takes the common latency
out again (on a four-register netlist in the timer the within-port hold
slacks were unchanged and the crossing paths 20.0 ps worse). The timing
models leave the latency out, since it stands for the top's own clock
arrivals. ``make path-classes`` now times ``shift`` at TT as well. On the
final layout, with the allowance, the own extraction gives:

.. list-table::
   :header-rows: 1

   * - Class (``shift``)
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - clk_reg registers to clk_core registers
     - +103.1 ps
     - +54.3 ps
     - +24.5 ps
   * - clk_core registers to clk_reg registers
     - +69.8 ps
     - +46.3 ps
     - +33.7 ps
   * - within clk_core
     - +38.8 ps
     - +25.4 ps
     - +15.4 ps
   * - within clk_reg
     - +51.9 ps
     - +35.3 ps
     - +21.8 ps
   * - ``scan_en`` into every SE pin and test enable
     - +74.3 ps
     - +49.2 ps
     - +31.6 ps

The worst crossing path at FF runs from ``u_reg_port.core_write_data[5]``
into ``u_reg_file.win_x_start[5]``. Run r09, release 1.1's layout, had
+28.0 ps there without the allowance.

Skew schedule
-------------

The first layout (commit 665beee) failed the project's skew schedule, with
every sign-off check still to run::

   FAIL skew view: SS: sram_gates is 17.4 ps from its plan of -150 ps
   FAIL skew view: SS: grant is 15.1 ps from its plan of 0 ps
   FAIL skew view: SS: pool_write_data is 15.5 ps from its plan of 0 ps

Three gates (both alignment banks and pool bank 6) had no delay cell ahead of
them. They sat on the trunk's slow slew and took 62.5 to 64.1 ps to reach
their macros against 51.2 to 53.0 ps for the others, and the tree had placed
them by their macros' error alone. Two leaves of the grant and write-data
registers were within the 6 ps aim on the placement estimate and 15 ps late
once routed. The tree now judges each gate's delay cells by the larger of the
macro's and the gate's own error, and the final stage extracts the routed
wires and moves a launch leaf still more than 10 ps off the mean by its
buffer's threshold voltage, which keeps the routing (commit da22528). On the
final layout the tree gave every gate a delay cell (gate delays 53.8 to
55.3 ps at the estimate), and the final stage moved three leaves::

   clock: leaf clkbuf_leaf_49_clk_core of 5 SRAM launch registers moved from 16.1 to 7.6 ps off the mean by BUFx4_ASAP7_75t_SL
   clock: leaf clkbuf_leaf_48_clk_core of 19 SRAM launch registers moved from 17.3 to 8.8 ps off the mean by BUFx8_ASAP7_75t_SL
   clock: leaf clkbuf_leaf_58_clk_core of 10 SRAM launch registers moved from 15.7 to 7.3 ps off the mean by BUFx8_ASAP7_75t_SL

Six early leaves, 10.1 to 11.0 ps off on that estimate, are already LVT and
stay. The skew schedule check then reads a worst error of 12.8 ps (grant and
pool write data at FF), the gates 7.2 ps and the SRAM pins 8.8 ps.

Sign-off
--------

The third layout's ``make signoff SIGNOFF_FLAGS=--record`` ended in status 0::

   SIGNOFF PASS venosa_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS venosa_hdr_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS sram-enables venosa_hdr: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges
   PASS power breakdown: the per-instance table adds up to the report's 38.630 mW, 10 macros and 66514 cells in 17 rows
   PASS power breakdown: the per-instance table adds up to the report's 41.846 mW, 10 macros and 66514 cells in 17 rows
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.76% against 54.0%
   PASS clock tree: insertion, skew, port registers and SRAM clock slew within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 11.05% SLVT of 66514 cells
   PASS hold buffers: 0.74% of the standard-cell area
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned, fixed in place, revision 0x03 on its ties
   PASS sram-clocks-open: 24 runs at 0.909 and 0.833 ns end in BENCH PASS with every macro clocked in every idle cycle

(``venosa_hdr_1200mhz``'s enabled-cycle line reads the same). The lock was
compared for both grades (3 of 3 items each), and with ``--record`` the
figures went into runs/signoff.csv instead of being compared (commit
f64a73c). The second layout had passed every check of both grades but the
constraints check above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r19)
     - Release 3.1 (r21)
   * - synthesized cells
     - 59,121
     - 59,485
   * - setup slack, func SS, 0.909 / 0.833 ns
     - +126.1 / +50.1 ps
     - +135.8 / +59.8 ps
   * - hold slack, worst mode and corner
     - +11.2 ps (FF)
     - +10.8 ps (func, FF)
   * - clock insertion, SS / FF
     - 325.6 / 204.1 ps
     - 321.2 / 203.6 ps
   * - register skew, SS / FF
     - 22.8 / 18.1 ps
     - 21.5 / 19.6 ps
   * - skew schedule, worst error
     - 11.7 ps
     - 12.8 ps
   * - SRAM clock pin slew, SS / FF
     - 54.3 / 28.1 ps
     - 54.4 / 28.1 ps
   * - utilization at the floorplan
     - 54.81%
     - 54.76%
   * - cell area (sign-off)
     - 10,164.9 um2
     - 10,159.1 um2
   * - SLVT share
     - 11.46%
     - 11.05%
   * - hold buffers
     - 0.87%
     - 0.74%
   * - wire length
     - 581,109 um
     - 568,989 um
   * - workload power, 1.1 / 1.2 GHz
     - 38.75 / 41.98 mW
     - 38.63 / 41.85 mW
   * - static IR drop, 1.1 / 1.2 GHz
     - 0.74 / 0.81%
     - 0.60 / 0.66%
   * - ``framer_to_align_gates`` setup, SS, 0.833 ns
     - +165.9 ps
     - +146.5 ps
   * - ``grant_to_pool_gates`` setup, SS, 0.833 ns
     - +368.6 ps
     - +263.8 ps

At 1.1 GHz the power splits into SRAM macros 20.24 mW, clock tree 4.03,
sequential cells 9.59 and combinational cells 4.78 mW (1.46 mW of it
leakage), and each macro's own power is 0.78 to 0.93 mW. The global route
left 79 gcell edges one or two tracks over their adjusted capacity, and
detailed routing ended with no violation.

The path classes under the 1.1 GHz constraints (``make path-classes
SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc``, run by hand on
this layout) give the enable paths +339.8 ps (``grant_to_pool_gates``) and
+222.5 ps (``framer_to_align_gates``) of setup at SS at 0.909 ns, 76 ps above
the 0.833 ns figures, and the same ``shift`` figures as above.

Release run and CI
------------------

The same clone, at commit f64a73c with the record committed, then ran ``make
release`` in 36 minutes. No stage ran again, and it ended with status 0::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the lock and record lines are ``venosa_hdr``'s; ``venosa_hdr_1200mhz``'s
read the same), with ``make sram-enables``, ``make power-breakdown``, every
own check and the hold-cell report giving the lines above once more.

CI's test command (``.ci/run``) ran in a fresh clone of commit 8b96334, whose
inputs are those of f64a73c but the record, with an empty environment and a
new HOME, beside that layout's flow and sign-off, in 13.5 minutes, and ended
with ``ci: 10 passed, 0 failed``. Its bench runs gave the binner's queue
slack as 2 cycles in all 20 runs with a frame, at both periods. After the
documents were written, CI ran again in a fresh clone of commit a8cc0cc,
alone on the machine, in 14.8 minutes, with the same result.

``make release-3.0`` then ran in the working repository on 8 threads, in 39
minutes. It checked commit 271ccd1 out under build/release-3.0/, where that
commit's own ``make signoff`` laid release 3.0 out again and ended in status
0 with SIGNOFF PASS for both grades (28 passed each; the lock is not
compared there, since no locked copy lies beside that checkout) and every own
check passing. Its figures equal run r19's record: setup +126.1 and
+50.1 ps, hold +11.2 ps, power 38.752 and 41.979 mW, wire length 581,110 um,
59,121 synthesized cells.

Not run or not checked
----------------------

- The capture classes above come from the project's own extraction. The
  sign-off times the same paths on its own parasitics and reports the worst
  of each mode and corner, not each class.
- The final stage's threshold-voltage moves are judged on its own
  extraction, which read the moved leaves about 2 ps earlier than the skew
  schedule check does.
