====================
Venosa-HDR interface
====================

Venosa-HDR has three interfaces. The pixel port on the west edge takes the
readout's dual-exposure rows, the four window streams on the east edge carry
the binned image to the output formatter, and the register port on the south
edge configures the block and reads its status. Every rule below can be
checked at the ports, and it holds at both speed grades (clk_core at 1.1 GHz
and at 1.2 GHz) with the same cycle counts. The architecture behind the rules
is described in the Venosa-HDR specification.

The rules are those of block revision 3, which release 2.2 introduced as a
fix in the metal layers and release 3.0 carries in its base layers. Release
3.0 changes nothing at the ports or registers. Its SRAM clock gates are
invisible at the ports, and every cycle count is the same as in release 2.2.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget and notes
   * - ``clk_core``
     - 1
     - in
     - west
     -
     - 1.1 GHz (0.909 ns), or 1.2 GHz (0.833 ns) in the 1.2 GHz grade
   * - ``pix_valid``
     - 1
     - in
     - west
     - clk_core
     - input delay 364 ps
   * - ``pix_sof``, ``pix_eof``, ``pix_sol``, ``pix_eol``
     - 1 each
     - in
     - west
     - clk_core
     - input delay 364 ps
   * - ``pix_data``
     - 96
     - in
     - west
     - clk_core
     - input delay 364 ps, pixel i in bits 12i+11:12i
   * - ``win_valid``
     - 4
     - out
     - east
     - clk_core
     - output delay 409 ps, bit m is window m
   * - ``win_sof``, ``win_eof``, ``win_sol``, ``win_eol``
     - 4 each
     - out
     - east
     - clk_core
     - output delay 409 ps, bit m is window m
   * - ``win_data``
     - 128
     - out
     - east
     - clk_core
     - output delay 409 ps, window m in bits 32m+31:32m
   * - ``clk_reg``
     - 1
     - in
     - south
     -
     - 50 MHz (20 ns), asynchronous to clk_core
   * - ``reg_req``, ``reg_we``
     - 1 each
     - in
     - south
     - clk_reg
     - input delay 10 ns
   * - ``reg_addr``
     - 8
     - in
     - south
     - clk_reg
     - input delay 10 ns
   * - ``reg_wdata``
     - 16
     - in
     - south
     - clk_reg
     - input delay 10 ns
   * - ``reg_ack``
     - 1
     - out
     - south
     - clk_reg
     - output delay 10 ns
   * - ``reg_rdata``
     - 16
     - out
     - south
     - clk_reg
     - output delay 10 ns
   * - ``rst_core_n``
     - 1
     - in
     - south
     - async
     - active low, resets the clk_core domain
   * - ``rst_reg_n``
     - 1
     - in
     - south
     - async
     - active low, resets the clk_reg domain
   * - ``scan_en``
     - 1
     - in
     - south
     - clk_shift
     - 1 in scan shift, 0 for the capture pulse and in functional mode, input delay 4 ns
   * - ``scan_in``
     - 16
     - in
     - south
     - clk_shift
     - input delay 4 ns, one per chain
   * - ``scan_out``
     - 16
     - out
     - south
     - clk_shift
     - output delay 4 ns, one per chain
   * - ``VDD``, ``VSS``
     -
     -
     - M9
     -
     - supply straps

Every functional output is driven from a register. In scan test, clk_shift (100 MHz) is
applied on both ``clk_core`` and ``clk_reg``, each pulse to both together, for shift and
capture alike.


Cycle conventions
=================

The pixel and window ports are synchronous to the rising edge of clk_core. We
say a value is on the port in cycle c when it is stable across the edge that
ends cycle c, and number each edge after the cycle it ends. The register port
follows the same convention on clk_reg.

The frame's line timer starts at the beat that carries an accepted
``pix_sof``, which is cycle L(0). Line r runs from L(r) = L(0) + 1,408 r for
1,408 cycles, which is 1,280 ns at 1.1 GHz and 1,173.3 ns at 1.2 GHz. At the
sensor's 3,125 line times a frame, the frame time is 4 ms at 1.1 GHz and
3.667 ms at 1.2 GHz. The long row of line r starts at line offset 0, in cycle
L(r), and its short row at line offset 704, in cycle S(r) = L(r) + 704. S(r)
is defined for every line, whether or not its rows arrived, including the tail
lines after the last row.


Pixel port
==========

Beats
-----

A beat is eight 12-bit pixels. Beat w of a row (w = 0 to 511) carries columns
8w to 8w+7, pixel i in ``pix_data[12i+11:12i]``. A row is always 4,096 pixels.
The marks ``pix_sof``, ``pix_eof``, ``pix_sol`` and ``pix_eol`` are only looked
at in a beat with ``pix_valid`` at 1.

Normal operation
----------------

The readout sends each row as its long exposure at line offset 0 and its short
exposure at line offset 704, 512 beats each. The first beat of a row carries
``pix_sol`` and its last beat ``pix_eol``. The frame's first beat carries
``pix_sof`` with ``pix_sol`` and is the first long beat of row 0. The last beat
of the frame's last short row carries ``pix_eof``.

For example, with L(0) = 100, row 0's long row is on the port in cycles 100 to
611 and its short row in cycles 804 to 1,315. Row 1's long row starts in cycle
1,508.

The readout must keep these rules:

* the short row starts 704 cycles after the long row of the same row,
* a frame holds 4 to 3,072 rows,
* at least 3 blank line times follow a frame's last row before the next
  ``pix_sof``, so the next frame's L(0) is no earlier than L(n+3).

Frame start
-----------

A beat with ``pix_valid``, ``pix_sof`` and ``pix_sol`` all at 1 starts a frame
when the block is idle and defines L(0). The block is idle from reset until the
first frame and from the finish of a frame. A ``pix_sof`` beat without
``pix_sol`` starts nothing and sets PROTOCOL.

A ``pix_sof`` that comes while a frame is open or finishing is ignored and sets
SOF_IGNORED. Only the mark is ignored, and the beat is otherwise treated like
any beat at its line offset.

Row presence and pairing
------------------------

An exposure is present when a beat with ``pix_valid`` and ``pix_sol`` falls on
line offset 0 (long) or 704 (short) of a line of the open frame. Its 512 beats
are then taken from ``pix_data`` at offsets 0 to 511 from its start, whatever
``pix_valid`` says. A ``pix_sol`` at any other offset starts nothing.

Each row is classified only by its start time, so a lost row never shifts the
pairing of later rows. Row r is merged from both exposures when both are
present. When its short exposure is missing, the row is merged from the long
one alone (out = L) and SHORT_MISSING is set. When its long exposure is
missing, the row is merged from the scaled short one alone (out = S') and
LONG_MISSING is set. The merged row follows the same schedule in every case.

Protocol errors
---------------

These set the sticky PROTOCOL bit while a frame is open:

* a beat with ``pix_valid`` at 0 inside a present exposure,
* ``pix_eol`` on any beat but the last of a present exposure, or missing on
  that beat,
* ``pix_sol`` on any beat but the first of a present exposure,
* a valid beat outside the span of every present exposure,
* a ``pix_sof`` beat without ``pix_sol`` (also while idle).

A protocol error changes nothing else. The beats of a present exposure are
still taken.

Frame end
---------

The frame's row count n is fixed by whichever comes first:

1. A valid beat with ``pix_eof`` inside a present exposure of row r gives
   n = r + 1. The rest of that exposure is taken and checked as usual. Later
   rows are not taken, and any valid beat after that exposure, until the next
   accepted ``pix_sof``, sets PROTOCOL.
2. A line r with neither a long nor a short exposure gives n = r and sets
   FRAME_CUT. Nothing more is taken until the next accepted ``pix_sof``.

For example, an 8-row frame that loses row 7's short exposure, and with it
``pix_eof``, ends by the second rule at line 8 with n = 8 and FRAME_CUT set.
A frame that loses both exposures of a middle row is cut there.

After the last row the line timer runs on for the tail lines n and n+1. The
frame finishes at S(n+2), FRAME_ROWS then holds n, and FRAME_DONE is set
(section Frame done). Odd n is allowed.

These cases are unspecified, and a testbench must not check them:

* the output and the DEFECT_COUNT of a frame with fewer than 4 rows (the
  block still returns to idle at S(n+2), and FRAME_ROWS holds n),
* whether PROTOCOL is set by a valid beat after a frame ended by the second
  rule, or by a valid beat other than a ``pix_sof`` beat without ``pix_sol``
  before the first frame after a reset,
* the outcome when ``pix_eof`` falls in a long exposure that is followed by
  the short exposure of the same row,
* frames longer than 3,072 rows.


Window streams
==============

Release timing
--------------

Binned row j (j = 0 to ceil(n/2) - 1) holds 1,024 pairs. Pair k holds binned
pixels 2k (bits 15:0) and 2k+1 (bits 31:16), and is on the port in cycle
S(2j+2) + 64 + k. A full-width line is therefore 1,024 consecutive beats, and
its first beat comes 2,880 cycles after the first short beat of its centre row
2j (2,618.2 ns at 1.1 GHz, 2,400 ns at 1.2 GHz). The release is timed by the
line timer, so the latency is the same on every line, in every frame, whatever
rows were missing.

With L(0) = 100 as above, binned row 0 starts in cycle 804 + 2,880 = 3,684.

Regions
-------

Each window m (0 to 3) has an enable and a region in binned coordinates:
X_START and X_END in pairs (0 to 1,023) and Y_START and Y_END in binned rows.
Let J = ceil(n/2) and ylast = min(Y_END, J - 1). An enabled window sends the
pairs X_START to X_END of the rows Y_START to ylast, at the cycles given above.

.. list-table::
   :header-rows: 1

   * - Mark
     - Beat that carries it
   * - ``win_sol``
     - pair X_START of every sent row
   * - ``win_eol``
     - pair X_END of every sent row
   * - ``win_sof``
     - row Y_START, pair X_START
   * - ``win_eof``
     - row ylast, pair X_END

A region of one pair and one row carries all four marks on one beat. A region
that reaches below the frame's last binned row ends there, with ``win_eof``.

A window sends nothing, no beat and no mark, in the frame when it is disabled,
when X_END < X_START, when Y_END < Y_START, or when Y_START > J - 1.

Every ``win_*`` bit of window m, data included, is 0 in any cycle in which
``win_valid[m]`` is 0. The streams have no backpressure.

Windows are independent and may overlap in any way. Each sees the same binned
data on the same cycles. For example, window 0 at the reset values covers the
whole image, and window 1 set to pairs 100 to 199 of rows 10 to 19 sends 100
beats a row in cycles S(2j+2) + 164 to S(2j+2) + 263 for j = 10 to 19, during
which window 0 carries the same pairs.


Register port
=============

Handshake
---------

The port is a four-phase handshake on clk_reg:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is 1.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` carries the data while ``reg_ack`` is 1. For a write it is 0.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master raises no new ``reg_req`` until it
   has seen ``reg_ack`` at 0.

``reg_rdata`` is 0 whenever ``reg_ack`` is 0. Once ``reg_ack`` has risen it
stays at 1 until ``reg_req`` falls, unless a clk_reg reset intervenes.

With the core out of reset, ``reg_ack`` rises within 12 clk_reg cycles of the
first edge that samples ``reg_req`` at 1, and falls within 12 clk_reg cycles of
the first edge that samples ``reg_req`` at 0. These are the specification's
bounds, and the testbench checks against them. Between accesses the port may
wait for the core's acknowledge of the previous access to fall, and that wait
counts within the bound of the next access.

The design is faster than these bounds. Its figures are below, and the
register smoke test fails unless ``reg_ack`` rises at the 3rd or 4th edge.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Event
     - Design's figure, in clk_reg edges
     - Source
   * - ``reg_ack`` rises
     - 3rd edge after the edge that first samples ``reg_req`` at 1
     - register smoke test
   * - ``reg_ack`` rises, request raised in the cycle ``reg_ack`` falls
     - 4th edge after the edge that first samples ``reg_req`` at 1
     - register smoke test
   * - ``reg_ack`` falls
     - the first edge that samples ``reg_req`` at 0
     - read from the RTL, not measured
   * - ``reg_ack`` of an access issued again after a core reset
     - about 6 edges after ``rst_core_n`` rises
     - read from the RTL, not measured

An access is performed in clk_core, and its effect is seen by every later
access. Dropping ``reg_req`` before ``reg_ack`` rises breaks the protocol, and
the outcome is unspecified.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses not
listed read 0 and ignore writes. The access types are:

* RO, read only,
* RW, read and write,
* RWS, read and write with a shadow used by the pixel path (see Shadowing),
* W1C, a bit written with 1 is cleared,
* RO/WC, read only, and a write of any value clears it to 0,
* RO/WS, read only, and a write of any value sets it to 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x7E03
     - [15:8] block identifier 0x7E, [7:0] revision, 0x03 in this release
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - bit 0 COMMIT: 1 requests a shadow load at the next accepted frame
       start, reads 1 while pending, writing 0 withdraws it
   * - 0x02
     - STATUS
     - W1C
     - 0x0000
     - sticky bits 0 LONG_MISSING, 1 SHORT_MISSING, 2 FRAME_CUT, 3 PROTOCOL,
       4 SOF_IGNORED, 5 FRAME_DONE (see Frame done). Bit 8 FRAME_ACTIVE is
       read only and live, 1 from cycle L(0) + 1 of an accepted ``pix_sof``
       until the frame finishes in cycle S(n+2)
   * - 0x03
     - ROW_CYCLES
     - RO/WC
     - 0x0000
     - [10:0] most cycles the corrector spent on one row since cleared,
       stalls included
   * - 0x04
     - RELEASE_MARGIN
     - RO/WS
     - 0xFFFF
     - least margin since cleared, in cycles from the write-back grant of a
       word to the binner's granted read of that word of row r+1 (see below)
   * - 0x05
     - STALL_ROW_WRITE
     - RO/WC
     - 0x0000
     - [10:0] most cycles one line's row write was held
   * - 0x06
     - STALL_CORRECTOR
     - RO/WC
     - 0x0000
     - [10:0] most refusals of the corrector's below-row read in one line
   * - 0x07
     - STALL_BINNER
     - RO/WC
     - 0x0000
     - [10:0] most refusals of the binner's read of row r+1 in one line
   * - 0x08
     - STALL_WRITE_BACK
     - RO/WC
     - 0x0000
     - [10:0] most refusals of the write-back in one line
   * - 0x09
     - FRAME_ROWS
     - RO
     - 0x0000
     - [11:0] row count n of the last finished frame
   * - 0x0A
     - DEFECT_COUNT
     - RO
     - 0x0000
     - [15:0] pixels that the corrector replaced in the last finished frame,
       saturating at 0xFFFF
   * - 0x10
     - RATIO
     - RWS
     - 0x0400
     - [10:0] exposure ratio, u5.6 (0x0400 is 16.0)
   * - 0x11
     - KNEE
     - RWS
     - 0x0BFF
     - [11:0] long level where the saturation weight starts
   * - 0x12
     - SAT_SLOPE
     - RWS
     - 0x0040
     - [11:0] saturation weight slope
   * - 0x13
     - SAT_LEVEL
     - RWS
     - 0x0FFF
     - [11:0] clip of S' in the motion test
   * - 0x14
     - MOT_THRESH
     - RWS
     - 0x0100
     - [11:0] motion threshold
   * - 0x15
     - MOT_SLOPE
     - RWS
     - 0x0040
     - [11:0] motion weight slope
   * - 0x16
     - DEFECT_THRESH
     - RWS
     - 0x1000
     - [15:0] corrector threshold
   * - 0x20 + 4m
     - WIN_X_START m
     - RWS
     - 0x8000 (m = 0), 0x0000 (m = 1 to 3)
     - [9:0] X_START, bit 15 ENABLE
   * - 0x21 + 4m
     - WIN_X_END m
     - RWS
     - 0x03FF
     - [9:0] X_END
   * - 0x22 + 4m
     - WIN_Y_START m
     - RWS
     - 0x0000
     - [10:0] Y_START
   * - 0x23 + 4m
     - WIN_Y_END m
     - RWS
     - 0x07FF
     - [10:0] Y_END

The identifier byte of ID stays 0x7E in every release. The revision byte
follows what software can see. A release that alters only the metal layers
raises it to mark the fix, and a base-layer release keeps it unless a
register changes (Venosa-HDR specification, section Spare cells and the metal
revision). Software should therefore recognise the block by comparing the
identifier byte with 0x7E, and read the revision byte for its fix level
instead of comparing the whole word with a fixed value. Releases 2.2 and 3.0
read revision 3 (0x7E03) and have the same registers, and releases 1.2 to
2.1 read revision 2 (0x7E02). A block of revision 2 has no FRAME_DONE, and
its STATUS bit 5 always reads 0, so software must see revision 3 or later
before it waits for the bit. A block of release 1.1 (revision 1) reads
0x7E01 at ID and 0 at 0x0A, because it has no defect count.

The merge and corrector fields are defined by their arithmetic in the
Venosa-HDR specification (sections Merge and Defect corrector). At the reset
values, window 0 sends the whole binned image and windows 1 to 3 are disabled.
ROW_CYCLES, RELEASE_MARGIN and the STALL registers are updated once a line,
ROW_CYCLES on lines where a row was corrected and RELEASE_MARGIN on binning
lines. STATUS bits 0 to 4 are set in cycle c + 2 for a beat in cycle c
(PROTOCOL, SOF_IGNORED) and in cycle S(r) + 2 of their row or line r
(LONG_MISSING, SHORT_MISSING, FRAME_CUT).

DEFECT_COUNT counts the pixels of rows 0 to n-1 that the corrector replaced
by the median, with the threshold in force for the frame, as defined in the
Venosa-HDR specification (section Defect corrector). The count of a frame
starts at 0 when its ``pix_sof`` is accepted, in cycle L(0) + 3, and is copied
into DEFECT_COUNT when the frame finishes at S(n+2), in the same cycle as
FRAME_ROWS. Both registers therefore always describe the same frame. A cut
frame and a frame with missing exposures are counted over the rows they have.
A frame that never finishes, because a core reset cut it, is never reported.
A threshold written with COMMIT between frames applies from the next accepted
frame. For example, a frame of 12 rows with one hot pixel at column 4,095 of
row 5 and no other outlier reads 1, and a frame of 17 or more rows of random
data at DEFECT_THRESH = 0 reads 0xFFFF, since every pixel that differs from its
median counts.

RELEASE_MARGIN counts to the binner's actual granted read, so refused reads
and their retries are included. The RTL keeps the write-back times of the last
16 words only, and a word read more than 16 words after its write-back counts
as 17. The register is therefore exact when the true least margin is 17 or
less, and otherwise reads 17 or more. It is not reliable for a read that comes
before the word's write-back, because the time it then looks up belongs to
another word. Simulation catches that case with the RTL assertion that the
binner never reads a word before its write-back.

Frame done
----------

FRAME_DONE (STATUS bit 5) tells software that a frame has finished since it
last cleared the bit. It is set when a frame finishes at S(n+2), in the same
clk_core cycle in which FRAME_ROWS and DEFECT_COUNT take that frame's
figures and FRAME_ACTIVE falls, so a read that returns FRAME_DONE at 1 comes
after both figures are in place. Every frame that finishes sets it, cut
frames and frames with missing exposures included. It reads 0 after a core reset. Once set, it
stays at 1 until a write of STATUS with bit 5 at 1 or a core reset clears it.
A write of STATUS with bit 5 at 0 leaves it, and so does a clk_reg reset
alone. Bits 0 to 5 clear independently, so a write of 0x0020 clears
FRAME_DONE alone and a write of 0x001F leaves it.

To read a matching pair of figures, software runs this sequence:

#. Read STATUS until FRAME_DONE is 1.
#. Write 0x0020 to STATUS, which clears FRAME_DONE.
#. Read DEFECT_COUNT, then FRAME_ROWS.
#. Read STATUS. If FRAME_DONE is 0 and FRAME_ROWS is not 0, both figures
   come from the same frame. If FRAME_ROWS is 0, a core reset has cleared the
   figures and no frame has finished since, so software discards them and
   goes back to step 1. If FRAME_DONE is 1, a frame finished at or after the
   clear, the figures may come from two frames, and software goes back to
   step 2.

Every finished frame has n of at least 1, and a core reset clears both
figures. A core reset before or between the two reads therefore leaves
FRAME_ROWS at 0, and one after them leaves a pair from one frame.

The clear must come before the figure reads. If software read the figures
first and cleared afterwards, a frame that finished between the two reads
would give DEFECT_COUNT of one frame and FRAME_ROWS of the next, and the
clear would then erase the only sign of it. Cleared first, the bit is set
again by any finish after the clear, and step 4 sees it. Accesses are
performed in their order and each sees the effect of the one before
(section Handshake), and a finish in the cycle of the clear keeps the bit
set, so no finish is missed. If the read of step 4 meets a finish and
returns 0, both figure reads came before that finish, so the pair still
matches, and the bit is found set at the next poll.

For example, frame k finishes with 8 rows, software sees FRAME_DONE, clears
it and reads frame k's DEFECT_COUNT. Frame k+1, of 12 rows, then finishes,
and the FRAME_ROWS read returns 12. Step 4 reads FRAME_DONE at 1, so software
clears it again and reads frame k+1's count and 12. Two finishes are
at least 7 line times apart (a frame of at least 4 rows and 3 blank line
times), which is 9,856 clk_core cycles (9.0 us at 1.1 GHz, 8.2 us at
1.2 GHz). An access takes about 0.5 us at the handshake bounds (24 clk_reg
cycles and the master's own response), so the second pass sees no further
finish unless software pauses between its accesses for several
microseconds.

Shadowing
---------

The pixel path never uses an RWS register directly. It uses the register's
shadow, which takes the written (working) value only at a shadow load. A read
returns the working value, not the shadow.

A shadow load happens when a ``pix_sof`` is accepted while COMMIT is pending.
It takes place in cycle L(0) + 3, copies every working value to its shadow at
once, and clears COMMIT. When COMMIT is not pending the shadows keep their
values and the frame uses the old set entirely. A frame uses its shadows from
its start to its finish, tail lines included.

To change the configuration, software writes the new values, then writes
COMMIT = 1, and waits until COMMIT reads 0 before writing the next set. The
frame then uses either the whole old set or the whole new set, whatever the
timing of ``pix_sof`` against the writes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register write and shadow load in the same clk_core cycle
     - The load takes the values from before the write. The written value
       stays in the working register.
   * - COMMIT written to 1 in the shadow load cycle (a COMMIT write against
       ``pix_sof``)
     - The load takes place if COMMIT was pending before the write, and the
       new COMMIT stays pending for the next frame.
   * - COMMIT written to 0 in the shadow load cycle
     - The load takes place if COMMIT was pending before the write, and
       COMMIT reads 0 afterwards.
   * - ``pix_sof`` between two configuration writes
     - Without COMMIT pending nothing is loaded. With COMMIT written last, the
       frame uses the whole old or the whole new set.
   * - W1C write to STATUS and an event on the same bit in the same cycle
     - The bit stays set.
   * - Write of STATUS with bit 5 at 1 in the cycle a frame finishes
     - FRAME_DONE stays set, and FRAME_ROWS and DEFECT_COUNT hold the
       finished frame's figures.
   * - Read of STATUS in the cycle a frame finishes
     - The order is free. FRAME_DONE reads its value from before or after the
       finish. If it reads 0, a later read returns 1 unless a clear or a core
       reset comes between.
   * - Write to ROW_CYCLES, RELEASE_MARGIN or a STALL register in the cycle of
       its line update
     - The update is kept, and the register holds the new line's figure.
   * - Read of a register in the cycle it is updated
     - The order is free. The read returns the value from before or after the
       update.
   * - Read of DEFECT_COUNT in the cycle a frame finishes
     - The order is free. The read returns the previous frame's count or the
       new one, all 16 bits from the same frame.
   * - Overlapping window regions
     - Each window sends its own region from the same data.
   * - Several pool requesters on one bank in one cycle
     - At four lanes the bank goes to the row write, then the corrector's
       below-row read, the binner's read of row r+1, the write-back, the
       corrector's above and centre reads, and last the binner's reads of rows
       r-1 and r. At five lanes it goes to the row write, then the corrector's
       below-row read, the write-back, the corrector's above and centre reads,
       and last the binner's reads of rows r+1, r-1 and r. The order of grants
       changes only the stall counts and RELEASE_MARGIN. The window data and
       timing do not depend on it while RELEASE_MARGIN stays above 0.
   * - A reset against a transfer
     - See Resets.


Resets
======

Each reset is active low and asynchronous at the port. Its minimum length is 4
clk_reg cycles (80 ns), for either reset alone and for both together. Counted
in whole clk_core cycles that is at least 89 cycles at 0.909 ns and 97 at
0.833 ns. No port takes a transfer while the logic behind it is in reset.

Core reset
----------

While ``rst_core_n`` is low, the clk_core domain is held at reset: the
working registers, shadows, status and figures take their reset values, COMMIT
clears, no pixel is taken and no status is set by the pixel port, every
``win_*`` output is 0, and ``reg_ack`` stays low for an access that has not
been acknowledged. A frame in progress is lost, and the pixel path is idle
after the reset. FRAME_ROWS, DEFECT_COUNT and FRAME_DONE read 0 after a core
reset. When a frame's finish at S(n+2) falls in the cycle in which the core
reset takes effect, the reset wins: neither register takes the frame,
FRAME_DONE is not set, and the frame is not reported. A finish in an earlier
cycle is copied and sets FRAME_DONE as usual, and the reset then clears all
three. A frame that the reset cuts never finishes and never sets FRAME_DONE.
A register-side reset alone leaves both registers, FRAME_DONE and the
running count as they are. The block keeps no record of a core reset, so the
system that drives ``rst_core_n`` must tell software, which then writes the
whole configuration again with COMMIT.

Let F be the first clk_core edge that samples ``rst_core_n`` low and E the
first edge that samples it high again.

* Every ``win_*`` output is 0 in cycle F+3 and later. Before that the
  outputs are unspecified.
* A ``pix_sof`` sampled at edge E+4 or later is taken. One sampled at edge
  E+1 or earlier is ignored and sets no status. At E+2 and E+3 the outcome is
  unspecified.

A core reset leaves the clk_reg side running. An access in flight has one of
these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State when ``rst_core_n`` falls
     - Outcome
   * - ``reg_ack`` already at 1
     - The handshake completes normally. The access is never repeated, and
       the reset erases its effect.
   * - ``reg_ack`` still at 0
     - The port withdraws the request and issues it again once it sees the
       core out of reset. The access is performed after the reset, and
       ``reg_ack`` then rises. A write leaves the written value, and a read
       returns a value from after the reset. The access may also have been
       performed before the reset, and that effect is erased.
   * - ``reg_ack`` still at 0, access finished in the core just before the
       reset (the residual window)
     - ``reg_ack`` can rise at the first or second clk_reg edge after
       ``rst_core_n`` falls, counting as edge 1 the first edge that samples
       it low. The effect of a write may already be erased. A read returns
       the value read before the reset, because the core's read data register
       holds through a core reset. A ``reg_ack`` that rises later than the
       second edge means the access was performed after the reset.

A request that the master raises while the core is in reset, or in the first
cycle after ``rst_core_n`` rises, waits at the port and is performed once the
port sees the core out of reset.

Register-side reset
-------------------

From clk_reg cycle 4 after ``rst_reg_n`` falls, cycle 1 ending at the first
edge that samples it low, until the reset ends, the port is idle: ``reg_ack``
and ``reg_rdata`` are 0 and no new access is started. Before cycle 4,
``reg_ack`` can still rise for an access that the core had performed. The
clk_core side runs on, and the pixel
and window streams and every register keep going.

An access that the core had already seen is completed on the core side and is
acknowledged only before cycle 4. An access whose ``reg_req`` is sampled within 3 clk_reg
cycles after ``rst_reg_n`` falls may or may not be performed. In either case an
access is performed at most once. After the reset, the port starts no new
access until it sees the core's acknowledge of the old one at 0.

The master must drop ``reg_req`` while ``rst_reg_n`` is low. A ``reg_req``
still at 1 when the reset ends is taken as a new request, so an access cut by
the reset is then performed again. A request raised in the first cycle after
``rst_reg_n`` rises waits until the port is out of reset and is then performed
once.

Both resets
-----------

When both resets fall and rise together, both domains go to their reset
state as above. Every register holds its reset value after them, whether or
not an access was in flight, and that access is not acknowledged. The master
drops ``reg_req`` as for a clk_reg reset. After both resets end, a new access
is performed once the port sees the core out of reset, and pixels are taken
from the first ``pix_sof`` that the rules of Core reset accept. Resets that
overlap without falling and rising together combine the outcomes of the two
sections above.
