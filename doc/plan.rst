=========================
Venosa-HDR specification
=========================

Venosa-HDR (``venosa_hdr``) is the image pipeline of the sensor's logic die. It
takes the column readout's dual-exposure rows, merges each long and short pair
into one 16-bit linear row, replaces defective pixels by a 3x3 median, and bins
the corrected image 3x3 with stride 2 into up to four region windows for the
output formatter. It also counts the pixels it replaces in each frame. It is
one flat block in ASAP7, with about 50,000 cells and ten fakeram_256x128
single-port SRAMs. The design is block revision 3 in release 3.0, a new
implementation in every layer. It carries the FRAME_DONE status bit in its
sources, which release 2.2 first added as a fix in the metal layers, and it
clocks each SRAM only in the cycles that access it, through a clock gate in
front of the macro, to bring the workload power within its goals (section
Power). It comes in two speed grades that share one layout: clk_core at
1.1 GHz (``venosa_hdr``) and at 1.2 GHz (``venosa_hdr_1200mhz``). The grades
differ only in the clock. Function, registers, ports and every cycle count at
the ports are the same at both, and they are those of release 2.2.

The behaviour at the ports and registers, cycle by cycle, is given in the
Venosa-HDR interface, and the chip-level view in the Venosa-HDR integration
notes.


Line and frame timing
=====================

The sensor runs at 250 fps, so a frame lasts 4 ms. The readout sends one sensor
row per line time of 1,280 ns, which is 3,125 line times a frame. At 1.1 GHz a
line time is 1,408 clk_core cycles, and this is how the clock frequency was
chosen. Of the 3,125 line times, 3,072 carry rows of 4,096 pixels (12.58
Mpixel) and 53 are blank.

The 1.2 GHz grade keeps 1,408 cycles a line and 3,125 lines a frame, so every
cycle count in this specification holds at both grades, and only the times in
nanoseconds shrink:

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core
     - Line time
     - Frame time
     - Frame rate
   * - ``venosa_hdr``
     - 1.1 GHz, 0.909 ns
     - 1,280 ns
     - 4.000 ms
     - 250 fps
   * - ``venosa_hdr_1200mhz``
     - 1.2 GHz, 0.833 ns
     - 1,173.3 ns
     - 3.667 ms
     - 272.7 fps

The times follow from the PLL's frequency. The constraints round its period
down to the whole picosecond (0.909 and 0.833 ns), which is a little tighter
than the clock that the PLL delivers.

A row comes twice, first as the long exposure and then as the short one. Each
exposure is 4,096 pixels at eight pixels a beat, so 512 beats. The two rows
take 1,024 of the 1,408 cycles and leave 384 idle. We fix the short row's start
704 cycles after the long row's start, which splits the idle time evenly (192
cycles after each row). The readout must keep this distance, because the block
tells a long row from a short one by its start time alone.

We number the rows of a frame from 0 and count line times from the beat that
carries ``pix_sof``. For row r the long row starts at L(r) and the short row at
S(r) = L(r) + 704, with L(r) = L(0) + 1,408 r. Every fixed latency in the block
counts from S(r). S(r) is defined for every line of the frame, including lines
whose rows were lost and the two tail lines after the last row, so the output
timing never depends on which exposures arrived.

A frame holds 4 to 3,072 rows. The block follows the frame marks, so the
testbench can use short frames (4 to 17 rows) that run on the same schedule as
a full one.


Data path
=========

The pipeline runs at one merged, corrected row per line time. The table lists
the units with the plan's cell estimate of each and the count that synthesis
gave at five lanes with each unit kept apart (run r02 lane count in the run
records; standard cells, without the ten SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 12 12

   * - Unit
     - Modules
     - Function
     - Cells, plan
     - Cells, r02
   * - Input framer
     - ``pixel_framer``
     - Registers the pixel port, checks the marks, keeps the line timer and
       row count, and classifies each row by its start time
     - in the 12,000 below
     - 577
   * - Alignment buffer
     - ``align_buffer``
     - Holds the long row in two macros (512 words of 96 bits, even words in
       one and odd words in the other) and reads each word back in step with
       the short row
     - in the 12,000 below
     - 112
   * - Merge
     - ``hdr_merge``, 8 x ``merge_lane``
     - Scales the short pixel by the exposure ratio, forms saturation and
       motion weights and blends to 16-bit linear
     - 14,000
     - 15,336
   * - Line-buffer pool
     - ``line_pool``, ``bank_scheduler``
     - Eight macros hold four merged rows. The scheduler grants each bank to
       one requester a cycle
     - 6,000
     - 6,152
   * - Defect corrector
     - ``defect_corrector``, N x ``median_lane``
     - 3x3 median of the eight neighbours, replaces an outlying pixel and
       writes the row back
     - 12,000
     - 22,573
   * - Binner and windows
     - ``binner``, 4 x ``window_stream``
     - 1-2-1 by 1-2-1 weighted bin at stride 2, two binned pixels a cycle, cut
       into four region windows
     - 6,000
     - 8,415
   * - Line sequencer and statistics
     - ``line_sequencer``, ``line_statistics``
     - Line phases of the back end, release counter and the stall and margin
       figures
     - in the 12,000 below
     - 738
   * - Control and registers
     - ``reg_port`` (clk_reg), ``reg_file`` (clk_core), top
     - Four-phase register port, one handshake crossing, configuration
       shadowed at frame start, status
     - 12,000 with framer, alignment and sequencer
     - 2,577
   * - Total
     -
     -
     - 50,000
     - 56,480 kept apart, 55,246 flat

The plan's estimates added up to 50,000 cells, and the measured size of the
block is 55,246 cells flat at five lanes, which is the size we plan with from
here. Two units differ from the plan by much more than an estimate's error.
The five-lane corrector is nearly twice its estimate, because five lanes do
not divide the 128-bit words of the pool. A gearbox turns words into five-pixel
groups and back, and three-word read queues let the corrector run ahead of the
binner, so it holds about 9,300 cells more than the same unit at four lanes.
The binner reads through four-word queues of its own at five lanes. At three
words each, as synthesized in run r02, they added about 3,200 cells. The
control side goes the other way: framer, alignment control, sequencer,
statistics, register port and register file come to about 4,000 cells,
against 12,000 in the plan, because the register file holds 33 16-bit
configuration and status registers and the framer's checks are counters and
comparators. Nothing was added to reach the plan's size and no
function was cut to stay under it. The corrector dominates the throughput.
With ``CORRECTOR_LANES`` = 4 it takes four columns a cycle, which is 1,024
cycles a row and leaves 384 of the 1,408 spare. With five lanes it takes 820
cycles.

The lane count is a parameter of the top module with the values 4 and 5, and
the RTL meets the latency at both. We choose it by cell count, as the value
that brings the whole block nearest 50,000 cells. The first synthesis of the
full design counted 42,966 standard cells at four lanes and 55,246 at five,
flat and without the ten SRAMs (run r02). Five lanes is nearer, so
``CORRECTOR_LANES`` is 5. A later synthesis, after the release-margin change
in the RTL, counted 43,058 and 56,767. Five lanes stays nearer there too, by
175 cells, and we keep the count that the first synthesis fixed. The
four-word binner queues of finding R19 then took five lanes to 58,121 cells
(run r08). Four lanes, which have no binner queues, stay near 43,060, so
four lanes is now the nearer count by about 1,200 cells. The count stays at
five, because the plan sets it once, after the first synthesis, and the
layout, bench figures and sign-off of this release are all at five lanes.

Merge
=====

Each of the eight lanes merges one pixel of the beat. L is the 12-bit long
pixel and s the 12-bit short pixel of the same column. The registers RATIO
(u5.6, 11 bits), KNEE, SAT_SLOPE, SAT_LEVEL, MOT_THRESH and MOT_SLOPE (12 bits
each) set the curve. The arithmetic is exact integer arithmetic, with ``>>``
a right shift that drops the fraction.

.. code-block:: text

   S'    = min(65535, (s * RATIO + 32) >> 6)
   w_sat = min(64, (max(0, L - KNEE) * SAT_SLOPE) >> 10)
   d     = |L - min(S', SAT_LEVEL)|
   w_mot = min(64, (max(0, d - MOT_THRESH) * MOT_SLOPE) >> 10)
   w     = (w_sat * (64 - w_mot)) >> 6
   out   = clip(L + floor((S' - L) * w / 64), 0, 65535)

The product (S' - L) * w is signed, and the division by 64 rounds toward minus
infinity (an arithmetic shift). The weight w runs from 0 (long pixel only) to
64 (scaled short pixel only). Saturation pushes w up as L rises past the knee,
and motion pulls it down when the long pixel and the scaled short pixel
disagree.

The motion term compares L with S' clipped to the saturation level. A
saturated long pixel over a bright, static scene has a large S', and without
the clip it would count as motion and keep the clipped long value. A row with
one exposure missing is merged from the other: out = L when the short row is
missing and out = S' when the long row is missing.

Some cases at the reset values (RATIO 16.0, KNEE 3,071, SAT_SLOPE 64,
SAT_LEVEL 4,095, MOT_THRESH 256, MOT_SLOPE 64):

.. list-table::
   :header-rows: 1

   * - L
     - s
     - S'
     - w_sat
     - d
     - w_mot
     - w
     - out
   * - 4,095
     - 1,000
     - 16,000
     - 64
     - 0
     - 0
     - 64
     - 16,000
   * - 3,583
     - 200
     - 3,200
     - 32
     - 383
     - 7
     - 28
     - 3,415
   * - 3,839
     - 100
     - 1,600
     - 48
     - 2,239
     - 64
     - 0
     - 3,839
   * - 2,000
     - 125
     - 2,000
     - 0
     - 0
     - 0
     - 0
     - 2,000

In the second case (S' - L) * w = -10,724, which divided by 64 and rounded down
gives -168. The merged word w of row r holds columns 8w to 8w+7, pixel i in bits
16i+15:16i.


Defect corrector
================

The corrector looks at each merged pixel p at row r, column c, with its eight
neighbours. The row above is taken in its corrected form and the centre and
lower rows as merged. This makes the corrector identical in every row, because
the row above has already been written back when row r is corrected.

Let s4 and s5 be the 4th and 5th smallest of the eight neighbours (the centre is
excluded). The median is m = floor((s4 + s5) / 2), and the corrected pixel is m
when ``|p - m| > DEFECT_THRESH`` and p otherwise.

At the frame edges the outermost row or column is replicated:

* column -1 reads column 0, and column 4,096 reads column 4,095, of the same row
  version (corrected for the row above, merged for the others),
* row -1 reads row 0 as merged,
* row n reads row n-1 as merged, where n is the frame's row count.

For example, at (0, 0) the neighbours are the merged pixels (0, 0) three times,
(0, 1) twice, (1, 0) twice and (1, 1) once.

Row r is corrected in the 1,408 cycles that follow S(r+1), trailing the pool
write of merged row r+1, and written back into its own pool slot.

Defect count
------------

The corrector counts the pixels it replaces. A pixel counts when the corrector
outputs the median in its place, that is when ``|p - m| > DEFECT_THRESH`` under
the threshold in force for the frame, over the 4,096 columns of rows 0 to n-1.
The edge rule above applies to the neighbours as usual, but a column that a
lane computes past the row's edge is never counted, and neither is an output
that the lanes hold through a stall or before the first and after the last step
of a row.

Each ``median_lane`` gives its compare result as a flag beside the corrected
pixel, from the same register stage. At five lanes a step covers five
columns, and the last step of a row (step 819) covers columns 4,095 to 4,099,
of which only lane 0 holds a real pixel. The corrector therefore carries a
five-bit lane-valid mask beside the output valid, with lanes 1 to 4 cleared on
the last step. At four lanes every step is four real columns and the mask is
all ones. In a cycle with the output valid, the flags under the mask are
added, at most five, in a register stage on the free-running clk_core, which
is the counter's own clock, and that stage holds 0 in every other cycle. The
lanes keep their last output through a stall and between rows, so it is the
output valid, not the mask, that keeps those cycles out of the count. The
corrector's clock gate closes only after ``done``, at least three cycles after
the last valid output, so the output valid is 0 whenever the gate is closed. A
sum register on the gated clock itself would hold its last value while the
gate is closed and be added again every cycle.

The count of a frame is a 16-bit saturating counter in clk_core. It is cleared
in cycle L(0) + 3 of every accepted frame, whether or not COMMIT is pending,
adds each step's masked flag sum, and stops at 0xFFFF. When the frame finishes at
S(n+2), in the same cycle as FRAME_ROWS, the counter is copied into the
DEFECT_COUNT register. Row n-1 is corrected after S(n) and its last flags are
added a few cycles after its write-back, well before S(n+2), so the copy holds
the whole frame. A 12.6-Mpixel frame at a typical 0.1% defect rate gives about
12,000 replacements, so 16 bits are enough. A reading of 0xFFFF means that the
threshold is set too low or that the sensor is failing.

A frame that never finishes is never reported, because only the finish copies
the counter. A core reset clears both the counter and DEFECT_COUNT, and a
register-side reset alone leaves them. The Venosa-HDR interface gives the
register and its outcomes at the ports.


Binner
======

Binned row j is centred on input row 2j, and binned pixel x on input column 2x,
with j = 0 to ceil(n/2) - 1 and x = 0 to 2,047. The binner works on the
corrected image C:

.. code-block:: text

   sum    = sum over dy, dx in {-1, 0, 1} of wy * wx * C(2j+dy, 2x+dx)
            with weights 1, 2, 1 in each direction
   binned = (sum + 8) >> 4

Edges replicate on the corrected image (row -1 reads row 0, row n reads row
n-1, column -1 reads column 0). Column 4,096 is never needed. For example the
top left binned pixel is (9 C(0,0) + 3 C(0,1) + 3 C(1,0) + C(1,1) + 8) >> 4.
Row n is only needed when n is odd.

The binner produces two binned pixels a cycle (a pair), so a full-width binned
row is 1,024 beats. Binned row j needs corrected row 2j+1, which is corrected
in the 1,408 cycles that follow S(2j+2), so row j is produced and released in
that line. The lines in between produce no binned row, and the binner's clock
is gated there.


Line-buffer pool
================

Slots and bank mapping
----------------------

A merged row is 512 words of 128 bits. The pool holds four rows in eight banks
of 256 words. Row r lives in slot s = r mod 4, and word w of slot s is stored
in bank (w + 2s) mod 8 at address 64s + floor(w / 8).

Each bank holds 64 words of each slot, so the four slots fill the 256 words.
The shift of 2s banks a slot puts the same word of the four slots in four
different banks, so the corrector's three reads of one word never meet in a
bank.

As an example take the line after S(8), with r = 6. Row 8 is being written,
row 7 is corrected from rows 6, 7 and 8, and binned row 3 is made from
corrected rows 5, 6 and 7. For word 13:

.. list-table::
   :header-rows: 1

   * - Row
     - Slot
     - Bank
     - Address
     - Access in this line
   * - 5
     - 1
     - 7
     - 65
     - binner read (corrected)
   * - 6
     - 2
     - 1
     - 129
     - corrector read of the row above, binner read
   * - 7
     - 3
     - 3
     - 193
     - corrector read of the centre, write-back, binner read
   * - 8
     - 0
     - 5
     - 1
     - row write, corrector read of the row below

Row 8 reuses slot 0 of row 4. Row 4 was last read in the line after S(6), so
the slot is free. In general the row written in the line after S(r+2) is r+2,
and the oldest row read in that line is r-1, so exactly four rows are live.

Access schedule
---------------

In the line that follows S(r+2) the pool serves these requesters:

.. list-table::
   :header-rows: 1

   * - Requester
     - Rows
     - Accesses a line
     - Rate
   * - Row write from the merge
     - r+2
     - 512
     - one a cycle
   * - Corrector reads
     - r (corrected), r+1, r+2
     - 1,536
     - 1.5 a cycle at four lanes and about 1.9 at five, behind the row write
   * - Write-back
     - r+1 (corrected)
     - 512
     - 0.5 a cycle at four lanes and about 0.6 at five
   * - Binner reads, even r only
     - r-1, r, r+1 (corrected)
     - 1,536
     - 1.5 a cycle

That is at most 4,096 of the 8 x 1,408 = 11,264 bank-cycles of a line (36%).
The pool's capacity is not the limit. The limit is the short-term meeting of
requesters on one bank.

Priorities and stall budget
---------------------------

The scheduler grants each bank to one requester a cycle. The order depends on
the lane count:

.. list-table::
   :header-rows: 1

   * - Rank
     - Four lanes
     - Five lanes
   * - 1
     - row write
     - row write
   * - 2
     - corrector's read of the row below
     - corrector's read of the row below
   * - 3
     - binner's read of row r+1
     - write-back
   * - 4
     - write-back
     - corrector's reads of the rows above and centre, in that order
   * - 5
     - corrector's reads of the rows above and centre, then the binner's
       reads of rows r-1 and r
     - binner's reads of rows r+1, r-1 and r, in that order

The row write moves one bank a cycle, and the below-row read of the same row
moves at half that rate at four lanes. The writer therefore comes back to the
reader's bank every 16 cycles and stays one cycle, which is about 32 meetings
in a 512-cycle row. The binner's read of row r+1 meets the row write as often.
In the plan the write-back of row r+1 ran six words behind the below-row read
of row r+2, and the two then always fell in the same bank (word c of slot s+1
and word c-6 of slot s are both in bank (c + 2s + 2) mod 8). The four-lane
corrector reads word v of its three rows at line phase 15 + 2v and writes it
back at 33 + 2v, nine words behind, which keeps the write-back off the banks of
its own reads in that cycle.

At four lanes the corrector and the binner both move four columns a cycle,
which is the output's rate, so a cycle lost on a binning line is never made up.
Every read is therefore issued on a fixed grid of line phases, four cycles
before its data is used, into a one-word buffer. A read refused by the row
write is granted in the next cycle, when the write has moved to the next bank,
and still lands in time, so no output cycle is lost. The write-back can wait a cycle, because the next corrected word comes
two cycles later. The stall budget on binning lines is the latency slack of 28
cycles (see Latency), shared by the below-row read, the write-back and the
binner's read of row r+1 over the whole row. The 384 spare cycles of a line
help only on odd lines, where nothing is binned.

At five lanes the corrector takes 820 cycles a row and reads its three rows
into three-word queues as fast as the pool allows, the row below just behind
the row write. The binner still moves at the output's rate, and it reads ahead
into four-word queues of its own, so a refused binner read costs queue slack
and not an output cycle. Every corrector stream and the write-back therefore
rank above the binner. With the plan's order at five lanes, the slower binner
stream ranked higher held the faster corrector to its pace whenever they met
on a bank. In a trial the corrector fell to 1,009 cycles a row and the binner
read a word of row r+1 before its write-back (Venosa-HDR design review, finding
R18).

The block measures the margin between each word's write-back and the binner's
read of it in the RELEASE_MARGIN register, and the scheduler's refusals per
requester in the STALL registers (Venosa-HDR interface, section Register map).
The workload bench run reads them after its two 12-row frames:

.. list-table::
   :header-rows: 1

   * - Figure, workload bench run
     - Five lanes
     - Four lanes
   * - ROW_CYCLES
     - 820
     - 1,024
   * - RELEASE_MARGIN
     - 1
     - 19
   * - STALL_ROW_WRITE
     - 0
     - 0
   * - STALL_CORRECTOR
     - 23
     - 32
   * - STALL_BINNER
     - 161
     - 29
   * - STALL_WRITE_BACK
     - 23
     - 30
   * - Latency, every binned line
     - 2,880
     - 2,880

At four lanes the binner reads each word of row r+1 at line phase 53 + 2v,
about ten words after its write-back. Every read then falls within the 16
words whose write-back times the RTL keeps, so the 19 is exact. At five lanes the binner's queued reads take
the first four words of row r+1 one cycle after their write-back, so the
margin is 1. Later words are read well after their write-back. The output is
still on time there, because the release counter times it and an assertion in
the binner checks that every queue holds its word when the window registers
load. The 161 refusals of the binner's read at five lanes are the cost of its
low rank. The queues absorb them with at least 2 cycles to spare (section
Queue slack at five lanes).

Two orders keep the data right whatever the grant order. The row write reuses
the slot of row r-2, whose last read was at least a line before, and the binner
never reads a column of row r+1 before its write-back. Assertions in the RTL
check both.

Fixed paths
-----------

The scheduler's grant registers drive bank address, enable, write strobe and
the busy state in one cycle. Read data goes from the macro through the 8:1 bank
mux into the consumer's window registers in the access cycle. The macro model's
output is undefined in a cycle after its enable was low, so read data is taken
only in the cycle after a granted read. The SRAM clock gates hide that unknown
in the bench, and a check of its own keeps it in view (section Clock gating).


Latency
=======

All figures count from S(r+2), the first short beat of the row that completes
the neighbourhood of binned row r/2 (r even).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after S(r+2), planned
   * - Short beat in the input register
     - 1
   * - Alignment read of the matching long word, merge pipeline
     - 2 to 9
   * - Pool write of word 0
     - 10 to 12
   * - Corrector reads word 0 and 1 of rows r, r+1, r+2
     - 13 to 14
   * - Median, compare and replace
     - 15 to 24
   * - Write-back of corrected row r+1, word 0
     - 25 to 26
   * - Binner reads, weighted sum, output register
     - 27 to 36
   * - Release of binned row r/2, pair 0
     - 64

A pixel reaches the pool at most 12 cycles after its beat on the port (word w
of row k is written no later than cycle S(k) + 12 + w). The merge delivers
word w in cycle S(k) + 9 + w, so the row write may be held up to 2 cycles.

The release is driven by a counter from S(2j+2) and never by data arrival, so
the latency is fixed. Binned row j, centred on row 2j, leaves at
S(2j+2) + 64 = S(2j) + 2 x 1,408 + 64 = S(2j) + 2,880. The pairs follow on
consecutive cycles. The 28 cycles between the planned 36 and the release at 64
are the latency slack of the previous section.

After the last row of a frame the line timer runs two more line times, so the
last rows are corrected and binned on the same schedule with the bottom edge
replicated. The frame is finished at S(n+2), which is why the readout must
leave at least 3 blank line times between frames.

Queue slack at five lanes
-------------------------

At five lanes the binner reads each of its three rows into a four-word queue,
and the window registers take word u of all three at line phase 57 + 2u. The
queue slack of a word is the number of cycles from its landing in the queue to
the window load that takes it. A word with slack 0 lands in the cycle of its
load, and one more cycle of delay would leave the queue empty there and put a
stale word into the window. RELEASE_MARGIN does not show this, because it
times the binner's read against the write-back and not against the load.

A read granted in cycle g drives its bank in g + 1, its data and valid reach
the queue in g + 2, and the word is in the queue from g + 3. A reader asks for
its next word whenever the queue, counting reads in flight, has room, which is
in the cycle of a load once the queue is full. The read of word u is therefore
first asked at the load of word u - 4, at phase 49 + 2u, and is in the queue at
52 + 2u if it is granted at once. That is 5 cycles of slack, or 2D - 3 for a
queue of D words.

The first four words of a line have more. Rows r-1 and r are complete, and
their first four words are in the queues by phase 11, about 50 cycles early.
Row r+1 is written back during the same line, and the below queue asks for a
word only after its write-back. The five-lane corrector writes back word x at
about phase 26 + 1.6x in the bench runs, so the first four words land at phases
30, 32, 33 and 35, which is 27 or 28 cycles early. On the last binning line of
a frame, which has no row write, the write-back starts at phase 20 and the
words land earlier. From word 4 on the write-back is well ahead of the first
ask (26 + 1.6x against 49 + 2x), and the write-back distance no longer limits
the below queue.

Refusals take the rest. The binner's reads rank lowest at five lanes, a refused
read asks again in the next cycle, and each refused cycle costs its word one
cycle of slack. A reader asks for one word at a time, so a word whose
predecessor was granted late is also asked late. The least slack is 5 less the
longest run of cycles, from a word's first possible ask, in which higher-ranked
requesters hold the bank that it asks for. A stream moves to the next bank with
each word that it is granted, so such a run needs a different stream in each
cycle, or one that was itself refused. Rows in consecutive slots are two banks
apart, so word v of row k shares its bank with word v - 2 of row k+1.

At phase p the streams ranked above the binner are at these words:

.. list-table::
   :header-rows: 1

   * - Stream
     - Row
     - Word at phase p
   * - Row write
     - r+2
     - p - 9, one word a cycle
   * - Corrector reads
     - r, r+1 and r+2, the same word of each in one cycle
     - about (p - 8) / 1.6, five words in eight cycles, so three cycles in
       eight have no new corrector read
   * - Write-back
     - r+1
     - about (p - 26) / 1.6

The row write follows the merge exactly, and the corrector's figures are those
of the bench runs on lines with a row write. From these positions, word v of
each queue shares its bank with these words, modulo 8:

.. list-table::
   :header-rows: 1

   * - Queue
     - Row write
     - Corrector read of row r, r+1, r+2
     - Write-back
   * - Above, row r-1
     - v + 2
     - v - 2, v - 4, v + 2
     - v + 4
   * - Centre, row r
     - v + 4
     - v, v - 2, v + 4
     - v - 2
   * - Below, row r+1
     - v - 2
     - v + 2, v, v - 2
     - v

A corrector read of word c therefore takes the bank of word v whenever c - v is
even, except at one offset for each queue (0 for the above queue, 2 for the
centre and 4 for the below queue). The corrector and the write-back gain a
quarter word on the binner with each word that the binner reads, so their
offsets from v repeat every 32 words, while the row write's repeat every 8.

For the above queue, which reads row r-1, three streams line up at words
v = 17 + 32j:

* At the first ask, phase p = 49 + 2v, the corrector reads word v + 30 + 8j of
  row r (word 47 at phase 83 for j = 0), which is in the bank of word v.
* At p + 1 the corrector has no read, and the row write takes word 41 + 2v,
  which is in the bank of word v whenever v is 1 modulo 8.
* At p + 2 the write-back takes word v + 20 + 8j (word 37 at phase 85), also in
  the bank of word v.

At p + 3 the corrector reads words v + 31 + 8j and v + 32 + 8j, which miss the
bank, and the read is granted. It lands at 55 + 2v, 2 cycles before its load.
Word v + 1 is first asked at p + 4, two cycles after its turn, meets the
write-back once more on the next bank, and lands 2 cycles before its load as
well. The row write ends with word 511 at phase 520, so this happens at j = 0
to 6 in every binning line with a row write and a row above. The top binned row
replicates row 0 and reads no row above, so the first case in a frame is in
binned row 1. At words 1 and 9 modulo 32 a corrector read and the row write
refuse the first two asks, and the write-back is elsewhere at p + 2, so those
words land 3 cycles early.

For the centre queue, which reads row r, the longest run is two cycles, at
words v = 28 + 32j. The row write takes the bank at the first ask (word
40 + 2v, in the bank of word v whenever v is 4 modulo 8), and the write-back
takes word v + 22 + 8j in the next cycle. At p + 2 the corrector reads words
v + 33 + 8j and v + 34 + 8j, which miss the bank, so the read lands 3 cycles
before its load. Word v + 1 is asked one cycle late and refused once more by
the write-back, so it lands 3 cycles early too.

For the below queue, which reads row r+1, the row write refuses the first ask
of every word that is 6 modulo 8 up to word 230, and another stream holds the
bank in the next cycle. The corrector's offset at p + 1 grows by 2 every 8
words, so at words 14, 22 and 30 modulo 32 its read of row r+2, r+1 and r in
turn takes the bank. At words 6 + 32j the corrector is at offset 4 and misses,
but the write-back takes word v + 16 + 8j (word 22 at phase 62). At p + 2 the
corrector has no read and the write-back has moved on, so the read lands 3
cycles before its load. At words 14, 22 and 30 modulo 32 the same corrector
stream takes the next bank when words v + 1 and v + 2 ask, one cycle late each,
and they land 3 cycles early as well.

The derived least slack is therefore 2 for the above queue and 3 for the centre
and below queues, so the derived figure is 2 for every run with a pixel frame.
The count rests on the corrector's pace and idle cycles in the bench runs,
which we read from a trace of the scheduler's requests (a temporary addition to
the bench) and did not derive from the corrector's RTL. That trace of the nine
runs with a frame shows exactly these runs of refusals, at the same words in
every binning line with a row write, and none longer.

The testbench measures every word of every load with a probe in the binner
(section Verification) and prints the least as ``FIGURE queue_slack_cycles``.
It fails a run whose least slack is below 1 cycle. With the three-word queues
of the RTL freeze the least was 0 in every run with a frame, at words 28 + 32j
and 29 + 32j of the below queue, where three higher-ranked streams refused the
binner's read three cycles in a row. That failed the bench, and the queues were
deepened to four words after the freeze for this reason (Venosa-HDR design
review, finding R19). The bench runs (``make bench``) now measure, per queue:

.. list-table::
   :header-rows: 1

   * - Queue
     - Derived least slack
     - Measured least, every run with a frame
   * - Above, row r-1
     - 2, words 17 + 32j and 18 + 32j
     - 2, first at word 17 of binned row 1
   * - Centre, row r
     - 3, words 28 + 32j and 29 + 32j
     - 3, first at word 28 of binned row 0
   * - Below, row r+1
     - 3, words 6 modulo 8 and the two after each of those at 14, 22 and 30
       modulo 32
     - 3, first at word 6 of binned row 0

and per run, at five lanes, where the first least is word 17 of the above queue
in binned row 1:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Derived
     - queue_slack_cycles
     - First least, core cycle
   * - workload
     - 2
     - 2
     - 9,072
   * - reset_core
     - 2
     - 2
     - 7,620
   * - reset_reg
     - 2
     - 2
     - 8,016
   * - reset_both
     - 2
     - 2
     - 7,620
   * - registers
     - 2
     - 2
     - 290,261
   * - protocol_rows
     - 2
     - 2
     - 6,696
   * - protocol_marks
     - 2
     - 2
     - 7,488
   * - edges
     - 2
     - 2
     - 9,072
   * - directed
     - 2
     - 2
     - 9,072
   * - crossing_core, crossing_reg
     - no frame
     - not printed
     - no window load

Every run with a frame reaches 2 and passes, the runs with missing rows and a
cut frame (protocol_rows), odd marks and a gap inside a row (protocol_marks),
short frames and edge regions (edges) and resets in mid-frame included. The
four-state simulator gives the same figures.

At four lanes the binner has no queues. Its reads run on the fixed grid into
one-word buffers, where a retried read lands in the cycle of its load by
design (section Priorities and stall budget), so the bench prints that least
(0 in every run with a frame) without judging it. The eleven runs that came
before the ``defect_count`` run pass at four lanes.


Register file
=============

``reg_file`` holds the configuration and status registers in clk_core and
performs each access from the register port once. A read selects the register
by address in a read multiplexer and loads the 16-bit read data register,
which the port takes through the qualified crossing of the handshake. The
register loads only in the cycle in which an access is performed and then
holds, so the port never samples a changing value. The ID register reads
0x7E03, block revision 3, which tells software that STATUS bit 5
(FRAME_DONE) is present. Revision 3 first shipped as release 2.2, a fix in
the metal layers of release 2.1 (section Frame-done metal fix (release 2.2)),
and release 3.0 carries it in the RTL. Revision 2 (releases 1.2 to 2.1) reads
0x7E02 and has DEFECT_COUNT (0x0A) but no FRAME_DONE. Release 1.1, revision 1,
reads 0x7E01 at ID and 0 at 0x0A.

STATUS bits 0 to 5 are one sticky register of six bits. A bit sets on its
event and clears when software writes STATUS with that bit at 1, and an event
in the clear cycle keeps the bit set. A core reset clears all six. Bits 0 to 4
take the framer's row, frame and protocol events. Bit 5, FRAME_DONE, takes the
framer's finish strobe in its own cycle, the strobe that loads FRAME_ROWS and
DEFECT_COUNT at S(n+2), so the bit and both figures change on the clk_core
edge at which FRAME_ACTIVE falls. A frame
that a core reset cuts never finishes and never sets the bit.

Software needs FRAME_DONE because two frames can give the same FRAME_ROWS and
DEFECT_COUNT, so the figures alone do not tell a new frame from the last one.
It clears the bit before it reads the figures and reads STATUS again after
them. The sequence and the outcomes of a read, a clear or a core reset in the
finish cycle are given in the Venosa-HDR interface (section Frame done).

DEFECT_COUNT and the frame's counter are 16-bit registers in clk_core.
DEFECT_COUNT is read through the same multiplexer and read data register as
the others, so the count needs no clock-domain crossing of its own. The
counter sits beside the corrector and DEFECT_COUNT near ``reg_file``. The
register map is in the Venosa-HDR interface.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - sensor PLL, port ``clk_core`` on the west edge
     - 0.909 ns (1.1 GHz) in ``venosa_hdr``, 0.833 ns (1.2 GHz) in
       ``venosa_hdr_1200mhz``
     - all logic except the port side of the register interface
   * - clk_reg
     - serial-control block, port ``clk_reg`` on the south edge
     - 20 ns (50 MHz), asynchronous to clk_core
     - ``reg_port``
   * - clk_shift
     - chip test controller, on both clock ports in scan test
     - 10 ns (100 MHz)
     - every flip-flop, scan shift and capture

The block contains no clock mux. There are two modes. In ``func`` the scan
enable is 0. The ``shift`` mode covers scan test: clk_shift is applied on both
clock ports, and the scan enable is 1 while the chains shift, with every clock
gate open through its test enable, and 0 for the capture pulse. The
uncertainty is 27 ps for setup and 8 ps for hold on every clock.

The register crossing is one four-phase handshake. ``reg_port`` raises a
request, ``reg_file`` sees it through a two-flop synchroniser, performs the
access once and raises an acknowledge, which returns through another
synchroniser. Address, write data and read data are held in registers while the
handshake is up, so only the request and acknowledge cross through
synchronisers.

Each domain has its own active-low reset (``rst_core_n``, ``rst_reg_n``).
It is asynchronous at the port and passes a two-flop ``reset_sync`` before it
is used as a synchronous reset. We use synchronous resets so that every
flip-flop is a plain D flip-flop that can be swapped for a scan flip-flop,
because the ASAP7 library has no scan flip-flop with an asynchronous reset.
The synchroniser delays both reset edges by 2 to 3 cycles, and the interface
specification gives the resulting cycle windows.

The minimum reset length is 4 clk_reg cycles (80 ns) at the port, for either
reset and for both together. The clk_reg domain needs it. Its synchroniser
takes up to 3 edges to assert the reset and one more edge applies it, and
``reg_port`` must also see a core reset through its own synchroniser of
``rst_core_n``. In clk_core cycles the minimum is 89 cycles at 0.909 ns and
97 at 0.833 ns, the fewest whole cycles that cover 80 ns. Either count is well
beyond the synchroniser and every pipeline, because each gated register sees
the reset through an opened gate.

Timing exceptions
-----------------

The constraints have no multicycle path. The exceptions are maximum-delay
bounds on ports and on the register crossing, each with hold untimed where no
clock launches the path or the clocks are asynchronous:

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 42

   * - Paths
     - Mode
     - Bound, and value at 1.1 GHz / 1.2 GHz
     - Reason
   * - ``rst_core_n``, ``rst_reg_n`` to the synchronisers' first stages
     - both
     - one clk_core period (909 / 833 ps), hold untimed
     - Either edge reaches every first stage within one cycle, which keeps
       the synchronisers' delay of 2 to 3 cycles. The port has no launching
       clock.
   * - ``reg_port`` request, write flag, address and write data into
       clk_core
     - ``func``
     - one clk_core period (909 / 833 ps), hold untimed
     - The request enters a two-flop synchroniser, and the other signals are
       held while it is up and used at least two core cycles after it
       reaches the first stage.
   * - ``reg_file`` acknowledge and read data into clk_reg
     - ``func``
     - one clk_core period (909 / 833 ps), hold untimed
     - The acknowledge enters a synchroniser in the port, and the read data
       is held while it is high. One clk_reg period would do, and the tighter
       bound keeps the wires as short as on the other side.
   * - ``scan_in`` to the block, the block to ``scan_out``
     - ``func``
     - the 10 ns shift period less the 4 ns budget (6,000 ps at both),
       hold untimed on ``scan_in``
     - Nothing samples the scan ports in ``func``, and the bound keeps this
       mode from needing a slower path than ``shift``.
   * - ``pix_*`` to the block
     - ``shift``
     - the clk_core period less the 364 ps budget (545 / 469 ps), hold
       untimed
     - These ports have no budget in ``shift``. The top holds them steady
       around the capture pulse (section Scan), and the bound keeps test
       from needing a slower path than ``func``.
   * - the block to ``win_*``
     - ``shift``
     - the clk_core period less the 409 ps budget (500 / 424 ps)
     - as for ``pix_*``
   * - register port inputs to the block, the block to ``reg_ack`` and
       ``reg_rdata``
     - ``shift``
     - the clk_reg period less the 10 ns budget (10,000 ps at both), hold
       untimed on the inputs
     - as for ``pix_*``

Every bound stated as one clk_core period or as the period less a budget is
computed in the constraints from the clk_core period, and the register port's
bounds in ``shift`` from the clk_reg period, so the bounds and their written
reasons hold at both grades. The constraints of each mode are written for both
grades from one source, by a generator that fills in the grade's clk_core
period and nothing else, and CI fails when a committed set differs from the
generator's output.

The port budgets are absolute. The pixel inputs keep 364 ps and the window
outputs 409 ps outside the block at both grades, counted from the mean clock
arrival at the block's registers, because they stand for the top level's
launch and wire delays, which do not shrink with the clock. At 1.2 GHz the
block's own share of these paths is therefore 76 ps smaller, 469 ps from a
pixel input and 424 ps to a window output, the same values that bound those
ports in ``shift``.

Clock gating
------------

Clock gates (``clock_gate``, a wrapper around the library's ICG cell with its
test enable on ``scan_en``) stop these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
   * - Merge lanes
     - short row in progress or any merge stage valid
   * - Defect corrector
     - corrector active
   * - Binner
     - binning line
   * - Shadow registers
     - shadow load cycle

An enable covers its unit's pipeline until the last stage has drained, so the
last words of a row are not frozen in the merge when the short row ends. The
domain's synchronised reset also opens every gate, so registers behind a shut
gate are reset within the minimum reset length.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 3.0 each SRAM has a clock gate of its own. ``sram_256x128`` puts
``macro_clock_gate``, a wrapper around an ICGx5_ASAP7_75t_L, in front of the
macro's clock pin, so the macro sees an edge only at the end of a cycle that
accesses it. The gate's enable is the term that drives the macro's ``ce_in``,
which is the scheduler's grant for a pool bank and the framer's long-row term
with the word's parity for an alignment macro. Its test enable is on
``scan_en``, as on the other gates. ``ce_in`` stays driven as before, because
the gate is held open in scan shift and the macro must then still write
nothing unless it is enabled.

No lookahead is needed. The gate's latch follows the enable while the clock is
low and holds it from the rising edge, so the gate passes the edge that ends
the cycle in which the enable is high. That is the edge at which the macro
samples ``ce_in``, so the term that drives ``ce_in`` opens the gate for
exactly its own access, and no state is added to make it a cycle early. The
cost is setup time. The gate's clock input is reached earlier than the macro's
pin by the gate's own delay, and the gate's setup is longer than the macro's,
so each enable path has about 60 ps less than the same term into ``ce_in``.
Both enables had ample slack before the gates (section Power, Gate enables).

The gate drives the macro's clock pin without a buffer. The pin and its wire
are about 26 fF, where an ICGx1 would give a transition near 195 ps at TT
against the 60 ps limit at clock pins, so we use the ICGx5. The sign-off
command holds only the registers' clock pins to that limit, at TT, so the
project's clock tree check holds the macro pins to it at SS and FF. On the
layout of run r19 the macro pins see at most 54.3 ps at SS and 28.1 ps at FF
(35.0 to 37.1 ps at TT, from a session of the clock-slew script). The gate
stands beside the pin (section Clock tree and skew schedule).

Read data after an idle cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM model's read data is unknown after a cycle with ``ce_in`` low
(section Fixed paths). A gated macro sees no edge in such a cycle and keeps
its last read data, so with the gates in place a consumer that took read data
one cycle late would read the held word and the bench could still pass. Every
consumer takes read data only in the cycle after its granted read, and the
read pattern is that of release 2.2. To keep that rule under test, the
SRAM-clocks-open check (checks/sram_clocks_open.py, one of the project's own
checks in ``make signoff``) builds the locked bench with the simulation-only
define SRAM_CLOCKS_OPEN, which holds every SRAM gate open, and binds a probe
into every SRAM wrapper. It runs all twelve runs at 0.909 and 0.833 ns, and
each must end in BENCH PASS with every macro clocked in every cycle without an
access. The sign-off command builds its bench once for every run and cannot
take a define for one of them, so the check runs beside it.

On the RTL of release 3.0 all 24 runs pass, and in the workload run at
0.909 ns the ten macros take 360,030 clock edges in their 360,030 idle cycles.
The check's case (``make test-sram-clocks-open``) shows that without the
define no macro is clocked in an idle cycle, and it takes a copy whose merge
reads the alignment data two edges after the access. That copy passes the
locked bench with the gates as built and fails the check on unknown read
data.

Scan
----

The design has full scan with 16 chains (``scan_in[i]`` to ``scan_out[i]``).
A chain holds flip-flops of one clock domain only, so shift paths never run
between the clk_core and clk_reg trees. The chains are stitched twice. The
first stitch, by location after the first global placement, gives placement
connected chains. Once the clock tree is built, each chain is stitched again
within the tree's leaf clusters: the flops are grouped by their leaf clock net,
the clusters are cut into 15 strips by their centres, and each cluster's flops
are strung in turn. Consecutive flops then share a leaf clock net in 95% of
the pairs (59.5% after the first stitch alone), so a shift path sees almost no
clock skew and needs few hold buffers. The re-stitch happens before hold
repair and keeps every chain's length. In the RTL the scan outputs are tied
low. The 12,686 flip-flops form 15 chains of 842 or 843 on clk_core and one of
50 on clk_reg (run r08).

A test pattern is shifted in with ``scan_en`` at 1, captured with one
clk_shift pulse while ``scan_en`` is 0, and shifted out while the next one
is shifted in. The test controller applies every pulse, shift and capture, to
both clock ports together. Both domains therefore capture on the same edge,
and the ``shift`` constraints time every functional path at the 10 ns
period as one clock, including the paths between the clk_reg and clk_core
registers that are asynchronous in ``func``. These need no exception,
because they meet setup and hold on the one clock. The two ports' edges may
stand up to 20 ps apart either way, so the constraints give clk_shift a
source latency of -10 to +10 ps. The paths between the two ports'
registers, which share no clock pin, lose those 20 ps at setup and hold. The
paths within one port lose nothing, since the latency is common to their
launch and capture and reconvergence pessimism removal takes it out. The
scan ports' hold checks lose the 20 ps as well. The capture is at the
shift rate (stuck-at test), and no mode times an at-speed capture.

``scan_en`` is a data input on clk_shift with the same 4 ns budget as
``scan_in``, counted from the mean register arrival. In ``shift`` it is
timed into the SE pin of every scan flip-flop and the test enable of every
clock gate, for setup at SS and hold at SS, TT and FF. It has no case
analysis there, and ``func`` holds it at 0. The top's test controller must
follow these rules:

* pulse ``clk_core`` and ``clk_reg`` together from one clk_shift source, in
  shift and in capture, with the two ports' edges within 20 ps of each other
  (with that allowance in the constraints, the worst hold slack between the
  domains in ``shift`` is +69.8 ps at SS, +46.3 ps at TT and +24.5 ps at FF
  in run r21),
* change ``scan_en`` only between pulses, within the 4 ns input budget,
* hold the pixel and register inputs steady from the last shift pulse until
  one shift period after the capture pulse, because the specification gives
  them no budget in ``shift``, so the constraints bound them only by the time
  that ``func`` leaves inside the block and do not time their hold,
* keep both resets deasserted throughout the test, because they are
  asynchronous at the port and are not timed against clk_shift.

The scan-enable net is buffered at its port during placement and spread by
the fanout repair with the rest of the design. The hold repairs of the
``shift`` mode, after the clock tree and after routing, see its hold checks.
In run r09 they added 4 hold cells there, since the port buffer and the tree
already give almost every SE pin more delay than the clock skew and hold time
need. The net then has 716 buffers (712 in run r08, where it was not timed),
and its delay from the port to the SE pins runs from 102.9 to 752.7 ps at SS
and from 57.6 to 440.6 ps at FF, with a worst slew of 153.0 ps at SS. Its
worst setup slack is +5,124.3 ps at SS, and its worst hold slack +46.6 ps at
SS and +24.5 ps at FF (``make path-classes`` and ``make hold-cells``, on the
project's own extraction).

Floorplan
=========

Size and outline
----------------

The outline is set by a starting utilization of 54%, counted as standard cells
plus macros over the core area, on the synthesized netlist. The expected
figures give the size:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells, 50,000 at about 0.14 um2
     - 7,000 um2 (estimate)
   * - Macros, 10 x 16.72 x 84 um
     - 14,045 um2
   * - Core at 54%
     - 21,045 / 0.54 = about 39,000 um2
   * - Outline, 2:1 long west to east
     - 280 x 140 um (39,200 um2, 53.7%)

Until RTL freeze the outline was recomputed from the cell area of the
synthesized netlist, with each flip-flop counted at its scan twin's area
because the floorplan swaps them in. For five lanes that gave 9,107 um2 of
cells and a 292.03 x 146.88 um core at 53.97% (runs r06 and r07). Since RTL
freeze the outline is fixed: the die is 296.35 x 151.2 um (44,808 um2, under
the die-area limit of 44,810 um2) with a 2.16 um margin to the core, and the
flow settings hold both boxes. A new netlist now moves the starting
utilization, which the floorplan and utilization checks still hold to 54%
within one point, and never the die. The floorplan check also fails when the
layout's die differs from the frozen outline or exceeds the limit. With the
four-word binner queues the same outline holds 9,334 um2 of cells at 54.50%
(run r08). Release 2.1's spare cells and revision ties count as standard cells
here, and its starting utilization is 54.95% (run r14, section Spare cells and
the metal revision). Release 3.0's is 54.81% (run r19, section Power).

Macros and logic
----------------

The ten macros stand upright (16.72 um wide, 84 um tall) in one row along the
north edge, in five facing pairs. The two macros of a pair face each other
across a 14 um pin channel, one mirrored so both pin edges face the channel.
The row takes 10 x 16.72 + 5 x 14 = 237 um of the 280 um, and the rest goes to
the gaps between pairs and the ends.

The alignment pair sits at the west end next to the pixel input. The pool's
four pairs follow eastward, with the scheduler and the bank muxes in the
channels and under the pairs. The logic band along the south edge, 56 um tall,
holds the merge in the west, the corrector in the middle and the binner and
windows in the east, so the data flows west to east as it does through the
pipeline. The register port and scan sit on the south edge close to
``reg_file``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``pix_valid``, ``pix_sof``, ``pix_eof``, ``pix_sol``, ``pix_eol``
       (5), ``pix_data`` (96), ``clk_core`` (1)
     - 102
   * - East
     - ``win_valid``, ``win_sof``, ``win_eof``, ``win_sol``, ``win_eol``
       (5 x 4), ``win_data`` (128)
     - 148
   * - South
     - ``reg_req``, ``reg_we``, ``reg_ack`` (3), ``reg_addr`` (8),
       ``reg_wdata`` (16), ``reg_rdata`` (16), ``scan_en`` (1),
       ``scan_in`` (16), ``scan_out`` (16), ``clk_reg``, ``rst_core_n``,
       ``rst_reg_n`` (3)
     - 79
   * - North
     - none (macro row)
     - 0

The east edge is the densest, with 148 pins on 140 um, which is about one pin
per micrometre and well within the track capacity of one routing layer.

The outline, pin positions and pin layers stay those of release 1.2, so the
block drops into the same slot of the die. The project keeps release 1.2's
LEF outline and pin table as a reference, and the hand-off views fail on a LEF
that moves a pin, puts one on another layer, changes the outline, or drops or
adds a pin (Venosa-HDR integration notes, section Hand-off views).

Power grid
----------

The grid has M1 and M2 rails under the cells, M5 and M6 straps, and an M8 and
M9 mesh. The M5 straps run over the macros' M4 supply pins and connect to
them. The M9 straps are the block's supply pins (VDD, VSS). Signals use M1 to
M7.

For IR analysis each macro draws its figure at full access rate, 1.2 mW at
1.1 GHz and 1.31 mW at 1.2 GHz (an SRAM's power grows with its access rate,
1.2 mW x 1.2 / 1.1), which is 12 mW and 13.1 mW for the ten. The standard cells' power comes from the workload
simulation's activity. The static drop must stay within 2.5% of the supply on
each rail, which is 17.5 mV at the nominal 0.7 V. Because the design is flat,
this budget is not divided inside the block. It counts from the block's M9
pins, and the chip's own drop down to those pins is outside it. The measured
drop is in the run records.


Clock tree and skew schedule
============================

The clk_core root is on the west edge. A trunk on the upper routing layers
runs to the centre of the logic band, and the tree below it is balanced to an
insertion delay of at most 350 ps and a register skew of at most 80 ps. The
port registers stay within 30 ps of the mean arrival, so the port budgets hold
against one reference.

The SRAM clock pins are the one deliberate offset. Two fixed paths end or begin
at the macros (grant to address, and read data to window registers), so moving
the macro clock helps one and hurts the other. We clock the macros early
against the mean register arrival, by 100 ps at SS. This has three effects:

* Hold at the 1,316 timed macro inputs (8 pool macros with 138 inputs each,
  2 alignment macros with 106 used inputs each) gains the offset. The macro
  model's hold time is 50 ps, which is 55 ps with the 10% derate for a
  typical-only view.
* The read-to-window path starts at a 240 ps access (the model's 218 ps with
  that derate) and gains the offset for setup.
* The grant-to-address path loses the offset and keeps about 370 ps of slack at
  SS in the plan.

The SRAMs hang on a clock branch of their own, tuned by delay cells (see SRAM
branch below), so the offset is cell delay. At FF a cell is about 0.56 times
as slow as at SS while wire delay is the same, so the same tree gives about
55 ps at FF. The skew schedule therefore plans the offset per
corner, 100 ps at SS and about 55 ps at FF, and every achieved latency must be
within 15 ps of its plan at each corner. The registers that launch into the
macros (grant, address, enable and write data) are held to a listed latency
near the mean, so that register skew does not use up the hold credit. If the
credit were lost at FF, the macro inputs would need about five hold buffers
each, which is 6.9% of the cell area against the 8% limit.

The skew schedule lists the offset at each corner and the paths it serves, and
the skew schedule check reports each achieved latency against it. In run r08
the SRAMs were 92.8 to 106.7 ps early at SS and 53.0 to 58.6 ps at FF, and the
registers that launch into them stayed within 11.7 ps of plan. The HB delay
cells may be used for hold. The hold-buffer area is measured on the routed
layout (1.27% of the cell area in run r08).

The table gives what the offset does to each path class in run r08, at
0.909 ns, from the path-class report of the final layout (``make
path-classes``, which then read the project's own extraction, about 5 ps
kinder to setup than the sign-off's at the worst path). Skew is the capture clock less the launch clock of the worst
path, so it adds to setup slack and takes from hold slack.

.. list-table::
   :header-rows: 1

   * - Path class
     - Setup slack, SS
     - Hold slack, FF
     - Skew of the worst path, SS setup / FF hold
   * - pixel port to framer
     - +211.6 ps
     - +30.8 ps
     -
   * - framer to alignment SRAMs
     - +257.5 ps
     - +44.3 ps
     - -103.3 / -53.5 ps
   * - alignment SRAM read to merge lanes
     - +621.4 ps
     - +119.3 ps
     - +104.8 / +58.9 ps
   * - merge to pool row write
     - +308.6 ps
     - +20.5 ps
     -
   * - grant to pool address, enable and write strobe
     - +471.9 ps
     - +31.5 ps
     - -101.3 / -58.2 ps
   * - pool write data
     - +179.7 ps
     - +38.5 ps
     - -116.3 / -60.0 ps
   * - pool read to corrector window registers
     - +236.6 ps
     - +149.1 ps
     - +91.0 / +62.8 ps
   * - pool read to binner window registers
     - +235.7 ps
     - +154.2 ps
     - +95.7 / +62.2 ps
   * - corrector write-back to the pool
     - +147.3 ps
     - +42.8 ps
     -
   * - binner to window registers
     - +254.2 ps
     - +35.0 ps
     -
   * - window registers to ``win_*``
     - +184.1 ps
     - +52.0 ps
     -
   * - register-port crossing, port to core
     - +225.6 ps
     - false path
     -
   * - clock-gate enables
     - +227.7 ps
     - +99.2 ps
     -
   * - scan chains, shift mode
     - +5,761.3 ps
     - +11.1 ps
     -

The paths into the SRAMs give up about 100 ps of setup at SS, of which they
have plenty, and keep 31 to 44 ps of hold at FF. On the same wiring without
the offset those hold slacks would read 9 to 27 ps negative, and hold repair
would have to buffer the SRAM inputs. The read paths gain the offset for
setup and have over 100 ps of hold to give. The worst setup paths of the
block are in the merge lanes' multipliers and their configuration inputs
(+57 to +67 ps in this report, +52.5 ps in the sign-off), not at the SRAMs.

SRAM branch
-----------

From release 3.0 each macro's clock comes from its clock gate (section Clock
gating), so the branch drives the ten gates, and the gates drive the macro
pins. The flow first builds the register tree without the gates' clock
inputs. A trunk buffer (BUFx12f, SLVT) at the top of the middle pin channel,
fed from the first buffer of the tree, then drives the ten gates. Each gate
stands beside its macro's clock pin, between the pin and the channel's
centre, and drives the pin with no buffer in between.

Each gate then takes the delay cell ahead of its clock input that brings its
macro and its own clock pin nearest their targets, judged by the larger of
the two errors. The cells run from BUFx3 SLVT to BUFx4 LVT and add 13 to
31 ps there. A delay cell also sharpens the slew at the gate's input, so the
gate switches faster and the macro moves by less than the cell's own delay.
A gate left on the trunk's slow slew takes about 12 ps longer to reach its
macro. Judged by the macro alone, three gates of the first routed layout of
run r21 stayed on the trunk and stood 17.4 ps early against their own plan;
judged by both, every gate of the final layout took a cell and the gates
read 7.2 ps from plan at worst. A cell added ahead of one gate changes the trunk's load and so the
other gates' arrivals, and the choice is therefore made in two sweeps over
the ten gates.

The branch is built on the placement estimate, and the routed tree reads it 7
to 16 ps earlier against the registers (runs r12 and r14), so it aims 12 ps
short of plan, at 88 ps at SS. In release 2.1 that aim brought every SRAM
within 8.7 ps of plan at SS and 7.2 ps at FF (run r14). Release 2.1's branch,
a BUFx8 for each pin channel, put the macros only 61 to 77 ps ahead of the
registers once the gates stood behind it, against the planned 100 ps. A
single LVT trunk buffer still left the end macros 10 ps short of the aim
without any delay cell, and the SLVT trunk gains about 12 ps on it. The
flow's own figures for release 3.0 at 0.833 ns and SS are below, those up to
the tree on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure, run r19
     - Value
   * - Mean register arrival
     - 313.3 ps
   * - Macro clock pins ahead of the mean
     - 87.5 to 93.5 ps, against the aim of 88 ps
   * - Gate delay, clock input to macro pin
     - about 54 ps
   * - Worst setup slack after the tree, and after routing
     - +39.1 ps and +44.4 ps

The registers that launch into the SRAMs are held near the mean in the same
stage. The tree builder spends skew on timing, so it can leave a leaf well off
the mean, and in the first routed layout of run r19 the framer's
``beat_valid`` register read 15.2 ps early at SS against the schedule's
15 ps. After the tree, a leaf with such a register more than 6 ps off the
mean on the placement estimate now takes the delay cell ahead of its buffer
that brings its launching registers nearest the mean, if one does. In run r19
one leaf took a BUFx3, and the framer's registers then read -11.7 to
+9.0 ps at SS on the routed layout. A leaf can still drift up to about 10 ps
in routing, and a late one cannot be mended by a delay cell. The final stage
therefore extracts the routed wires and moves a leaf still more than 10 ps
from the mean by its buffer's threshold voltage: a late LVT buffer becomes
SLVT and an early SLVT one LVT, with the same outline and pins, so the
routing stands. In run r21 three late leaves moved from 15.7 to 17.3 ps to
7.3 to 8.8 ps on that stage's extraction, and the skew schedule's worst
error was then 12.8 ps.

The skew schedule gains the ten gates' clock pins as a row of their own. The
plan of that row is the macros' plan less the gate's delay,
150 ps ahead of the mean at SS and 85 ps at FF (the macros' 100 and 55 ps and the gate's delay, about 50 ps at SS and 30 ps at FF on the routed layout of run r19). The gates' enable paths, from the scheduler's grant
and from the framer, are listed among the paths that pay for the offset
(section Power, Gate enables).


Power
=====

Release 3.0 sets the block's first power goals, on the workload bench run at
the typical corner with each SRAM's IR figure included (section Timing and
cell targets). Release 2.1 drew 62.4 mW at 1.1 GHz and 67.8 mW at 1.2 GHz (run
r15), so release 3.0 has to cut about 29% at each grade while function,
ports, cycle counts, outline and pins stay as they are.

Where the power goes
--------------------

The sign-off's breakdown of release 2.1 (run r15, on run r14's layout) gives:

.. list-table::
   :header-rows: 1

   * - Part, release 2.1
     - 1.1 GHz
     - 1.2 GHz
   * - SRAM macros
     - 43.81 mW
     - 47.69 mW
   * - Clock tree
     - 3.98 mW
     - 4.33 mW
   * - Sequential cells
     - 9.63 mW
     - 10.45 mW
   * - Combinational cells
     - 4.93 mW
     - 5.33 mW
   * - Total
     - 62.36 mW
     - 67.79 mW

Leakage is 1.46 mW of the total at 1.1 GHz, and 1.29 mW of it is in the
macros. The macros' part is mostly their clock pins. The sign-off adds each
SRAM's IR figure (section Power grid) to the macro's power from its Liberty
view, and the Liberty view charges the clock pin 1.345 pJ on every rising and
every falling edge, whether ``ce_in`` is high or not. At 1.1 GHz that is
2.96 mW a macro and 29.59 mW for the ten. With the 12.0 mW of IR figures, the
1.29 mW of leakage and about 1 mW on the other pins, it makes up the macros'
43.81 mW. At 1.2 GHz the same charge gives 32.29 mW, and with 13.1 mW of IR
figures and the same leakage and other pins the sum again matches the macros'
part. The standard cells draw the other 18.5 mW at 1.1 GHz. Our estimate
before this breakdown was about 44 mW in the SRAMs and 18.5 mW in the
standard cells. The breakdown confirms it within 2 mW, so the budget below
builds on the same terms.

We cut the largest part. A macro needs its clock only in the cycles that
access it, and the SRAM clock gates (section Clock gating) remove the edges of
every other cycle. The standard cells are left as they are. Holding the banks'
write data while they are idle would save toggles at the macro inputs, but
the eight banks share two write-data registers, so a hold per bank would cost
about 1,024 cells, which the area does not allow (section Area below). No
write-data hold is added.

Enabled cycles in the workload run
----------------------------------

A gate that opens in more cycles than its macro needs shows only in power, so
we derive each macro's enabled cycles in the workload run from the run's frame
plan and hold the sign-off's activity and power to them.

The workload run sends two frames of 12 rows, the second starting 15 line
times after the first. Each long row's 512 words are written into the
alignment buffer once and read back once in step with the short row, even
words in one macro and odd words in the other. Each alignment macro is
therefore enabled 512 cycles a row, 12,288 cycles in the run.

In the pool every row is written once from the merge and written back once
after correction, 512 accesses each. The corrector reads the rows above, at
and below each row, and the binner reads the same three rows around each even
row. At a frame's top and bottom edge the replicated row is not read a second
time, so such a window takes 1,024 reads instead of 1,536. A frame of 12 rows
takes:

.. list-table::
   :header-rows: 1

   * - Pool access
     - In a 12-row frame
   * - Row write
     - 6,144
   * - Write-back
     - 6,144
   * - Corrector reads, 10 x 1,536 + 2 x 1,024
     - 17,408
   * - Binner reads, 5 x 1,536 + 1,024
     - 8,704
   * - Total
     - 38,400

Every sweep of a row covers the eight banks equally (section Slots and bank
mapping), so each bank is enabled in 2 x 38,400 / 8 = 9,600 cycles of the
run. The workload window is 41,943 ns at 1.1 GHz and 38,743 ns at 1.2 GHz,
which gives these duties:

.. list-table::
   :header-rows: 1

   * - Macro
     - Enabled cycles
     - Duty, 1.1 GHz (46,142 cycles)
     - Duty, 1.2 GHz (46,511 cycles)
   * - Alignment, each of 2
     - 12,288
     - 0.266
     - 0.264
   * - Pool bank, each of 8
     - 9,600
     - 0.208
     - 0.206

Release 2.1's activity gives ``ce_in`` duties of 0.266307 and 0.208052 at
1.1 GHz, which are the derived figures to within a cycle. Our first estimate
of about 24% for a bank was high.

``make sram-enables`` runs in ``make signoff`` after the sign-off command and
reads each grade's activity and power. It fails on a ``ce_in`` that is more
than 8 cycles off the derivation, on a macro clocked in more cycles than its
``ce_in`` is high (by more than 1% and 4 cycles), and on macro internal power
more than 0.05 mW above what the clock pin's edges give. Release 2.1's
ungated macros fail it. On run r19's sign-off every macro's ``ce_in`` is high
in exactly its derived cycles at both grades, the macros are clocked in no
other cycle, and their clock pins draw 6.50 mW at 1.1 GHz and 7.04 mW at
1.2 GHz.

Budget
------

Gated, the ten clock pins see 2 x 12,288 + 8 x 9,600 = 101,376 enabled
macro-cycles in the run, at 2 x 1.345 pJ each. That is 6.50 mW over the
41,943 ns window at 1.1 GHz and 7.04 mW over 38,743 ns at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz
     - 1.2 GHz
   * - Release 2.1 (run r15)
     - 62.36 mW
     - 67.79 mW
   * - SRAM clock pins in every cycle, taken out
     - -29.59 mW
     - -32.29 mW
   * - SRAM clock pins in enabled cycles, derived
     - +6.50 mW
     - +7.04 mW
   * - Release 3.0, derived
     - 39.3 mW
     - 42.5 mW
   * - Goal
     - 44.0 mW
     - 48.0 mW
   * - Release 3.0, sign-off (run r19)
     - 38.75 mW
     - 41.98 mW

The goals leave 4.7 mW at 1.1 GHz and 5.5 mW at 1.2 GHz for the gates and the
trunk buffer, which switch in every cycle, for the changed clock tree and for
the error of the estimate. The SRAM figures rest on the typical-only macro
model, so every power figure here is an estimate. The IR analysis keeps each
SRAM at its figure at full access rate, 1.2 mW at 1.1 GHz and 1.31 mW at
1.2 GHz, as before, since the gates change how often a macro is accessed and
not what an access draws.

Breakdown after the gates
-------------------------

``make power-breakdown`` (scripts/power_breakdown.py) runs in ``make signoff``
after the sign-off command. It reads each grade's sign-off report and its
per-instance power table with the final netlist, and writes the power by
part, by macro and by unit beside the sign-off's outputs. A macro's power is
its own, from its Liberty view and the workload's activity, plus the limits'
figure for its IR analysis (1.2 mW at 1.1 GHz, 1.31 mW at 1.2 GHz), which the
sign-off adds to every macro. The figures below are run r20's reading of the
sign-off outputs of release 2.1's layout (as in run r15) and of release 3.0's
(run r19).

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.1 GHz, 2.1
     - 1.1 GHz, 3.0
     - 1.2 GHz, 2.1
     - 1.2 GHz, 3.0
   * - SRAM macros, IR figures included
     - 43.81
     - 20.27
     - 47.69
     - 21.95
   * - Clock tree
     - 3.98
     - 4.02
     - 4.33
     - 4.37
   * - Sequential cells
     - 9.63
     - 9.62
     - 10.45
     - 10.43
   * - Combinational cells
     - 4.93
     - 4.84
     - 5.33
     - 5.23
   * - Total
     - 62.36
     - 38.75
     - 67.79
     - 41.98
   * - Leakage, included above
     - 1.46
     - 1.46
     - 1.46
     - 1.46
   * - SRAM leakage, included above
     - 1.29
     - 1.29
     - 1.29
     - 1.29

Each macro's own power fell by 2.2 to 2.4 mW at 1.1 GHz and by 2.4 to
2.6 mW at 1.2 GHz:

.. list-table::
   :header-rows: 1

   * - Macro, own power (mW)
     - 1.1 GHz, 2.1
     - 1.1 GHz, 3.0
     - 1.2 GHz, 2.1
     - 1.2 GHz, 3.0
   * - Alignment, even words
     - 3.110
     - 0.929
     - 3.382
     - 0.996
   * - Alignment, odd words
     - 3.101
     - 0.926
     - 3.372
     - 0.992
   * - Pool banks 0 to 7
     - 3.159 to 3.235
     - 0.781 to 0.823
     - 3.434 to 3.517
     - 0.834 to 0.881
   * - Ten macros, own
     - 31.81
     - 8.27
     - 34.59
     - 8.85
   * - Ten macros, with the IR figures
     - 43.81
     - 20.27
     - 47.69
     - 21.95

An alignment macro draws more than a bank, since it is enabled in 12,288
cycles of the run against a bank's 9,600 (section Enabled cycles in the
workload run). Of a macro's own power at 1.1 GHz, 0.129 mW is leakage and 0.002
to 0.073 mW the switching of its inputs; the rest is its clock pin, in
exactly the enabled cycles (``make sram-enables``).

The standard cells' part, 18.5 mW at 1.1 GHz, by unit. A cell counts for the
unit in whose hierarchy it is named, a cell on the clock network for the
clock tree, and a gate that synthesis left without a unit's name for the unit
that most of its loads belong to. The clock tree found so draws the
sign-off's clock figure to the microwatt at both grades and layouts.

.. list-table::
   :header-rows: 1

   * - Unit, 1.1 GHz (mW)
     - Cells, 3.0
     - Registers, 3.0
     - Total, 2.1
     - Total, 3.0
   * - Defect corrector
     - 26,070
     - 4.95
     - 7.43
     - 7.41
   * - Clock tree
     - 784
     -
     - 3.98
     - 4.03
   * - Binner
     - 11,698
     - 1.12
     - 2.03
     - 2.00
   * - HDR merge
     - 16,723
     - 1.34
     - 1.95
     - 1.89
   * - Line pool (standard cells)
     - 2,882
     - 0.38
     - 1.02
     - 1.04
   * - Register file
     - 2,256
     - 0.55
     - 0.55
     - 0.55
   * - Statistics
     - 1,161
     - 0.38
     - 0.41
     - 0.41
   * - Pool scheduler
     - 892
     - 0.26
     - 0.37
     - 0.36
   * - Framer
     - 762
     - 0.31
     - 0.34
     - 0.35
   * - Spare cells
     - 935
     - 0.16
     - 0.16
     - 0.16
   * - Other units and port buffers
     - 2,119
     - 0.18
     - 0.32
     - 0.30
   * - All standard cells
     - 66,282
     - 9.62
     - 18.54
     - 18.48

Release 3.1's layout (run r21) draws 38.63 mW at 1.1 GHz and 41.85 mW at
1.2 GHz. Its SRAM macros take 20.24 and 21.91 mW, its 66,514 standard cells
18.39 mW at 1.1 GHz, and every part and unit of the tables above lies within
0.1 mW of release 3.0's.

Further cuts
------------

No further cut is made. The registers draw 9.6 mW of the standard cells'
18.5 mW (the sign-off's sequential part). Every register's clock pin is
charged in every cycle, and the registers of the binner and the merge draw
0.47 and 0.55 uW each, against 0.81 uW in the corrector. The one part large
enough to matter is the corrector's 6,139 registers at 4.95 mW. The corrector
reads the pool in 34,816 of the run's 46,142 cycles, so gating its registers'
clocks in the other cycles could save at most about a quarter of their power,
about 1.2 mW or 3% of the block, and less once the gates draw their own.
That would take clock gates in every lane with their own tree branches, in a
layout whose utilization stands 0.24 points under its bound and whose skew
schedule error is 12.8 ps against its 15 ps limit (run r21), while the goals
are met by 5.4 and 6.2 mW without it. The clock tree's 4.0 mW serves 12,854 registers and the
ten gates. The pool's 0.65 mW of logic drives the banks' addresses and write
data, and holding the write data while a bank is idle does not fit the area
(section Where the power goes). Every unit's power changed by under 0.1 mW between the two layouts.


Area
----

Utilization at the floorplan must stay within one point of 54%, and the
floorplan check allows at most 55.0%. Release 2.1 stood at 54.95% (run r14),
about 21 um2 under that bound in the fixed core of 42,893.7 um2. Release 3.0
gives group 18 its six cells back, makes FRAME_DONE ordinary logic in the
register file and adds the ten ICGx5, which take 3.21 um2 (0.32076 um2
each). Synthesis of the folded and gated RTL gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r14)
     - Release 3.0 (run r19)
   * - Synthesized cells, macros included
     - 59,632
     - 59,131
   * - Area of cells and macros
     - 22,348.5 um2
     - 22,287.8 um2
   * - Utilization at the floorplan
     - 54.95%
     - 54.81%

Release 3.1's netlist (run r21) has 59,485 cells and 12,853 registers, one
fewer than release 3.0's, and stands at 54.76% at the floorplan. Release
3.0's netlist has 12,854 registers. It came out 60.7 um2 smaller than release
2.1's, although it holds the gates, which is within the swing that synthesis
shows on its own (section Count). The utilization stays under the bound, so
every spare group stays. Had it not fit, band-grid groups would have given
way one at a time (1.93 um2 each), as long as every register stayed within
25 um of a group.

Gate enables
------------

A gate's enable path ends at the gate's latch, whose clock comes before the
macro's by the gate's delay, and the gate's setup is longer than the macro's,
so the enable has about 60 ps less than the same term into ``ce_in``. Hold at
the gate gains the early clock. The pool's enable is the scheduler's grant in
the access cycle, the architecture's one-cycle path to the bank address and
enable. The alignment's enable is the framer's long-row term and the word's
parity. Each has a path class of its own in ``make path-classes``:

.. list-table::
   :header-rows: 1

   * - Path class
     - Same term into the macros, setup at SS, 0.833 ns (run r12)
     - Setup at SS, 0.833 ns (run r19)
     - Setup at SS, 0.909 ns (run r20)
     - Hold at FF, both periods (run r19)
   * - ``grant_to_pool_gates``
     - +390.2 ps
     - +368.6 ps
     - +444.6 ps
     - +130.6 ps
   * - ``framer_to_align_gates``
     - +173.9 ps
     - +165.9 ps
     - +241.9 ps
     - +127.7 ps

The 0.909 ns figures are run r20's path classes on run r19's layout with the
1.1 GHz constraints (``make path-classes SDC=constraints/func.sdc
SHIFT_SDC=constraints/shift.sdc``), 76 ps above those at 0.833 ns, the
difference of the periods. On release 3.1's layout (run r21) the two classes
hold +263.8 ps (``grant_to_pool_gates``) and +146.5 ps
(``framer_to_align_gates``) of setup at SS at 0.833 ns, +339.8 and +222.5 ps
at 0.909 ns, and +130.9 and +137.9 ps of hold at FF.

The alignment gates have the smaller margin. Should ``framer_to_align_gates``
fall under +40 ps at SS at 0.833 ns, the long-row term is to be registered one
cycle earlier in the framer.


Timing and cell targets
=======================

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS and FF
   * - On-chip variation
     - 5% on cells and nets, 10% on the typical-only macros
   * - clk_core
     - 1.1 GHz (0.909 ns) in ``venosa_hdr``, 1.2 GHz (0.833 ns) in
       ``venosa_hdr_1200mhz``, 27 ps setup and 8 ps hold uncertainty at both
   * - SRAM power for IR analysis
     - 1.2 mW per SRAM at 1.1 GHz, 1.31 mW at 1.2 GHz
   * - Insertion delay and skew
     - at most 350 ps and 80 ps, outside the planned offset
   * - SLVT share
     - at most 32% of cells, LVT unrestricted
   * - Hold buffers
     - under 8% of standard-cell area
   * - Starting utilization
     - 54%
   * - Static IR drop
     - at most 2.5% on each rail
   * - Throughput
     - at most 1,408 corrector cycles on any row, stalls included
   * - Latency
     - 2,880 cycles on every binned line
   * - Workload power, typical corner, SRAM IR figures included
     - at most 44.0 mW at 1.1 GHz and 48.0 mW at 1.2 GHz, from release 3.0

The two grades share every other target, port budgets included, and the same
outline. Each grade's sign-off configuration holds its own copy of the limits.

The design is flat. Synthesis and layout treat ``venosa_hdr`` as one level with
no hardened partition inside it, so a check of flat timing across a hierarchy
does not apply.

Figures that rest on the fakeram macro model, whose timing is typical only,
are estimates. Every measured figure in this specification names the run that
made it. The layout figures (area and utilization, slack, insertion delay and
skew, the skew schedule, Vt share, hold-buffer area and IR drop) are in the run
records.


The 1.2 GHz grade
=================

One layout serves both grades. Synthesis and every layout stage take the
1.2 GHz constraints, in release 1.2's outline, pin positions, layers and
floorplan scripts, and the same netlists, DEF and GDS are signed off twice, as
``venosa_hdr`` against the 1.1 GHz targets and as ``venosa_hdr_1200mhz``
against the 1.2 GHz ones. The grade has its own design description with
clk_core at 0.833 ns, so its bench, gate-level runs and power workload run at
the grade's clock. Release 2.0 introduced the grade on the RTL of release
1.3.

We close the layout at the faster period because synthesis and repair stop
once a path meets its clock, so a layout closed at 0.909 ns keeps only the
margin that period asked for. Timed at 0.833 ns, the release 1.3 layout had
103 failing endpoints, the worst at -36.3 ps (census of run r11). Going from
0.833 to 0.909 ns gives every clk_core register path 76 ps, so a layout that
meets the grade meets 1.1 GHz with that much to spare.

The layout of run r12 is closed at 0.833 ns:

.. list-table::
   :header-rows: 1

   * - Figure, run r12
     - Measured
     - Target
   * - Worst setup, SS, ``func``, sign-off command's slack check as
       ``venosa_hdr_1200mhz``
     - +52.2 ps
     - above 0
   * - Worst hold, SS, TT and FF, same check
     - +8.4 ps
     - above 0
   * - Worst census class, own extraction, at 0.833 / 0.909 ns
     - +41.9 / +117.9 ps
     - above 0
   * - SLVT share
     - 10.54% of 65,276 cells
     - at most 32%
   * - Hold buffers
     - 0.87% of standard-cell area
     - under 8%
   * - Starting utilization
     - 54.54%
     - 54%, within one point
   * - Clock insertion delay, SS / FF
     - 331.5 / 217.6 ps
     - at most 350 ps
   * - Register skew, SS / FF
     - 38.8 / 37.6 ps
     - at most 80 ps
   * - Port registers from the mean arrival, SS / FF
     - 21.7 / 20.4 ps
     - within 30 ps
   * - SRAM clock offsets against plan
     - 14.3 ps worst
     - within 15 ps
   * - Synthesized cells, registers and area with macros
     - 57,801, 12,735 and 22,181 um2
     - at most 100,000 cells

The slack check was run with ``--only slack,electrical``, and 13 of 13
electrical and 36 of 36 slack items passed. The full sign-off of both
configurations is not part of run r12. The other figures come from the
project's own checks (``make own-checks``) and synthesis. The census
(``make census``) times the layout at SS in ``func`` with each grade's
constraints and sorts the endpoints into path classes. On the layout of run
r12 it finds no failing endpoint at either period:

.. list-table::
   :header-rows: 1

   * - Census class, run r12
     - Worst setup at 0.909 ns
     - Worst setup at 0.833 ns
   * - merge ratio product
     - +126.6 ps
     - +50.6 ps
   * - merge saturation distance
     - +137.0 ps
     - +61.0 ps
   * - merge motion product
     - +135.4 ps
     - +59.4 ps
   * - merge saturation product
     - +126.2 ps
     - +50.2 ps
   * - merge weight product
     - +144.2 ps
     - +68.2 ps
   * - merge blend product
     - +131.0 ps
     - +55.0 ps
   * - median sort
     - +138.8 ps
     - +62.8 ps
   * - median threshold
     - +193.1 ps
     - +117.1 ps
   * - configuration to merge
     - +117.9 ps
     - +41.9 ps
   * - configuration to corrector
     - +177.5 ps
     - +101.5 ps

The census uses the project's own extraction. On the sign-off command's
parasitics the same census reads +51.9 ps at 0.833 ns and +127.9 ps at
0.909 ns.

Fixes
-----

Three fixes were open to the grade, cheapest first: a local copy of each
configuration field at the unit that reads it, SLVT cells on the critical
cones, and a rebalance of a merge or median stage or one narrow register cut.
Each was judged in that order against the path report of the layout at
0.833 ns, and only the second is in the design:

* No configuration copy is made, because no configuration field has a failing
  path. The census lists each field that has one, and for this layout it
  reads "Configuration fields with failing paths at 833 ps: none". The
  fields' fan-out is still the worst class. On the sign-off command's
  parasitics nine of the ten worst setup paths at SS run from
  ``cfg_sat_slope[3]`` and ``cfg_mot_slope[3]`` into the merge lanes'
  ``sat_product_3`` and ``motion_product_5`` at +51.9 to +58.2 ps, and the
  tenth from the framer into the merge at +58.4 ps (``make path-classes``,
  run r12).
* SLVT is what synthesis chose by itself at the grade's period. It put SLVT
  cells on the critical cones, 10.54% of all cells against 5.99% on the
  release 1.3 layout (run r11), which leaves most of the 32% cap. Faster
  cells cost hold at FF, so hold at FF was measured again on this layout:
  +8.5 ps worst in ``func``, from ``pix_data[25]`` to
  ``u_framer.pixel_data[25]``, with hold buffers at 0.87% of the cell area
  (run r12).
* No stage is rebalanced or cut, because no stage fails. The merge classes
  keep +50.2 to +68.2 ps at 0.833 ns and the median classes +62.8 and
  +117.1 ps.

With no RTL change, no flip-flop is added and no cycle at the ports moves.
The latency stays at 2,880 cycles (section Latency) and a row takes at most
1,408 corrector cycles. The synthesized netlist keeps release 1.3's size
(22,181 um2 against 22,182 um2 in run r11, cells and macros), so the
utilization on the fixed outline is unchanged at 54.54%. The RTL and the
bench are those of run r11. ``make bench`` measured the binner's queue slack
again in run r13, at 0.909 and at 0.833 ns: 2 cycles in every run with a
frame at both, as in run r11.

The SRAM clock offsets stay at 100 ps at SS and 55 ps at FF. Both sides of
the macros lose the same 76 ps at 1.2 GHz, so the best offset does not move,
and a smaller one would only cost hold at the 1,316 macro inputs. At 0.833 ns
the SRAM classes keep ample setup at SS, on the sign-off command's parasitics
(``make path-classes``, run r12):

.. list-table::
   :header-rows: 1

   * - Path class
     - Setup slack, SS, 0.833 ns
   * - framer to alignment SRAMs
     - +173.9 ps
   * - alignment SRAM read to merge lanes
     - +541.8 ps
   * - grant to pool address, enable and write strobe
     - +390.2 ps
   * - pool write data
     - +115.1 ps
   * - pool read to corrector window registers
     - +161.1 ps
   * - pool read to binner window registers
     - +185.1 ps

Configuration copies
--------------------

The units read the configuration shadows in ``reg_file`` directly, and the
design has no copy of a configuration field. A later change that adds one,
for example to cut the fan-out of a field into the merge lanes, must keep
these rules:

* the copy is clocked by the free-running clk_core, not by its unit's gated
  clock,
* it loads in the cycle after any change of its shadow,
* it resets with its domain to the shadow's reset value.

Otherwise the copy can hold a stale value, which is finding S2 of the
Venosa-HDR design review (section Release 1.3 and the 1.2 GHz speed grade).
A copy on a gated clock misses its load: when KNEE is committed before the
first frame, the shadow loads at L(0) + 3 while the merge lane's gate stays
shut until S(0), so row 0 would merge with the old knee. A copy that follows
only shadow loads keeps the old value after a mid-frame core reset, while the
shadows are back at their reset values. The ``reset_core`` bench run holds
both cases at both periods. It commits every merge and corrector field just
before a first frame, and runs a frame without COMMIT after a mid-frame core
reset, and a stale copy of any one field changes the window data.


Spare cells and the metal revision
==================================

Once the die's base layers are fixed, a fix to this block has to be made in
the metal layers alone. Release 2.1 therefore puts into the base layers what
such a fix needs: groups of spare gates and flip-flops spread over the block,
and a revision byte in the ID register that a metal change can step. Function,
registers, ports, cycle counts, outline, pin positions, layers and LEF pins
stay those of release 2.0, and both grades are signed off again on the new
layout. Release 2.2 is the first metal-only fix, made on release 2.1's
routed database (section Frame-done metal fix (release 2.2)). Release 3.0
keeps the 59 groups and the revision ties in its new base layers, every group
whole, with the same placement rules.

Cell mix
--------

``spare_group`` is a wrapper, like ``clock_gate``, around 15 LVT kit cells
(``_ASAP7_75t_L``). Every input sits on the group's own tie cells and every
output is open. The NAND2, AOI22 and AO22 inputs are on the tie-high, and the
INV, NOR2, OAI22, XOR2 and BUF inputs and the flip-flops' D on the tie-low.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - Per group
     - Typical use in a fix
   * - DFFHQNx1 (SDFHx1 after the scan swap)
     - 2
     - a new register or state bit
   * - INVx1
     - 2
     - polarity, the true output of a spare flip-flop, the inverted select of
       an AO22
   * - NAND2x1
     - 2
     - an enable or decode term, the synchronous reset of a new register
   * - NOR2x1
     - 2
     - an enable or decode term
   * - AOI22x1
     - 1
     - an and-or term, such as set-or-hold under reset for a state bit
   * - OAI22x1
     - 1
     - an or-and term
   * - XOR2x1
     - 1
     - compare, parity, inversion under control
   * - AO22x1
     - 1
     - 2:1 select, with an INV on the select
   * - BUFx2
     - 1
     - drive, hold delay
   * - TIEHIx1, TIELOx1
     - 1 each
     - the group's constants, and any constant a fix needs

The mix follows the faults that a metal fix in this block is likely to meet.
The datapaths (merge products, median sort, binner sums) are wide and regular,
and a fault there would need far more cells than the groups near one spot can
offer, so it would go to a base-layer release. The likely metal fixes are in
control: an enable or clock-gate term that misses a case, a state bit that a
sequence lacks, a wrong polarity, a select between two signals that already
exist, or a change at the register-port crossing. These need a few flip-flops
and small two-level gates near the logic they change, which is what a group
holds. Two flip-flops a group let a fix build a two-bit state or a
synchroniser from one group.

Count
-----

A group is 1.925 um2, with its two flip-flops counted as SDFHx1 (0.3645 um2
each), the form they take after the scan swap. The count follows from the
room that the fixed outline leaves and from how far a group can reach. The
core is 292.032 x 146.88 um (42,893.7 um2), and the starting utilization must
stay within one point of 54%. Release 2.0's layout was at 54.54% (run r12),
so 55% leaves about 196.6 um2. The count was first set at about half of it,
about 50 groups, with the other half kept for the growth of timing and hold
repair.

The groups now take 113.6 um2 of the 196.6 um2, more than that half, because
the grid must also cover the core rows east of the SRAM row to keep every
register within about 20 um of a group. Without groups there, a window
register at the east edge was 66.0 um from the nearest one (run r14). The
placement below gives 57 groups on clk_core and 2 on clk_reg:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - clk_core groups, ``g_spare_core[0]`` to ``g_spare_core[56]``
     - 57
     - 109.7 um2
   * - clk_reg groups, ``g_spare_reg[0]`` and ``g_spare_reg[1]``
     - 2
     - 3.85 um2
   * - Spare cells in all
     - 885, of which 118 flip-flops
     - 113.55 um2
   * - Revision ties
     - 16
     - 0.70 um2

The floorplan's utilization counts the spare cells and revision ties as
standard cells. With them it is 54.95% (run r14), 0.05 points below the 55%
bound of the floorplan check. The spares and ties alone would take
release 2.0's 54.54% to about 54.81%. The rest is synthesis's own variation:
the 57-group netlist holds 9,526 um2 of cells, while trial syntheses at 52,
54, 55 and 56 groups gave 9,450, 9,426, 9,440 and 9,448 um2 (54.72% to
54.77%). So the final netlist holds about 75 um2 more logic than its
neighbours, while its last 8 groups are only 15.4 um2. A later change that
adds cells must expect a swing of that size from synthesis alone.

Placement
---------

The flow finds the groups by name and places them after the scan swap,
because the swap makes every flip-flop anew without a location, and a group
placed before it would come back unplaced. Each group is one row of its
15 cells, 7.13 um long, with the two ties in the middle so that the tie nets
stay short, and its placement is fixed.

* 39 clk_core groups stand on a 13 x 3 grid over the logic band, which is the
  core below the SRAM row's halo (292.0 x 61.8 um), one in the middle of each
  grid cell at a pitch of 22.5 x 20.6 um.
* 8 clk_core groups carry the same grid on over the core rows east of the SRAM
  row, 2 columns by 4 rows. The five macro pairs take 237 um of the 292 um
  core, so the rows east of x = 240.4 um reach up to the north edge and hold
  logic such as the window registers.
* 10 clk_core groups stand in the five pin channels, two in each, 25 and 65 um
  above the band. The scheduler's grant and address registers sit near the
  SRAM pins at the top of the channels, about 80 um above the band, too far
  from the band's groups. The upper group was first planned at 55 um, where a
  merge register at the top of the westernmost channel, at (30.6, 148.1) um,
  was 29.5 um from its group (run r14). At 65 um the upper group stands within
  20 um of the registers at the channel's top.
* The two clk_reg groups are placed right after the first global placement,
  12 um west and 12 um east of the mean position of ``reg_port``'s cells. The
  16 revision ties are placed in the same step, in one row beside the read
  data register of ``reg_file``. In run r14 the clk_reg rows start at
  (115.56, 14.04) and (139.59, 14.04) um and the ties at (120.31, 28.62) um.

No spare cell stands in a macro halo or within 5 um of a signal pin. In run
r14 the farthest register from a group is 20.5 um away (a merge register at
(77.79, 108.95) um, from ``g_spare_core[50]``). The spare-cell check reports
this distance but does not hold it to a limit.

Clocking and scan
-----------------

A spare flip-flop has D on its group's tie-low and CLK on the free-running
clock of its domain, so a fix that uses it gets a register that the tree has
already balanced. The clk_core groups are leaves of the clk_core tree like
any register. A channel group joins the leaf clusters of the channel's
registers, and not the SRAMs' clock branch, which the flow builds separately
for the planned early offset (section Clock tree and skew schedule). The
clk_reg groups are leaves of the clk_reg tree.

The spare flip-flops are stitched by location into the scan chains of their
own domain, like every other flip-flop. This gives 15 clk_core chains of 853
or 854 flip-flops and a clk_reg chain of 54 (run r14), against 845 or 846 and
50 in release 2.0. The spares are then shifted and tested with the rest, and
a fix that uses one keeps its place on its chain, so no chain length changes.
No chain ends on a spare flip-flop. A spare is dont_touch, so placement
cannot put the buffer of the chain's ``scan_out`` port behind it, and
scripts/scan_stitch.py moves another flip-flop to the end of such a chain.

The 118 spare flip-flops are new clock sinks, so insertion delay, skew, the
skew schedule and hold at FF were measured again on the release 2.1 layout
(run r14, against run r12). Insertion is 337.6 ps at SS and 213.3 ps at FF
(331.5 and 217.6 ps), register skew 21.4 ps at both corners (38.8 and
37.6 ps), the skew schedule's worst error 10.9 ps (14.3 ps), and the
sign-off's worst hold at FF +11.8 ps (+8.4 ps).

Keeping the cells
-----------------

Synthesis keeps the spare and revision cells and their tie nets as written
(dont_touch). Otherwise a spare gate with tied inputs and an open output is a
constant with no load and is removed, and a revision tie that feeds the read
multiplexer is folded into it as a constant. Every layout stage keeps them
too, with dont_touch on the cells and the tie nets and a fixed placement. The
one exception is that the spare flip-flops are freed while the clock tree is
built and while the chains are stitched, because a dont_touch instance takes
no new connection, and kept again at the end of each step. Repair never
sizes, moves, removes or uses a spare cell. The tie nets need dont_touch as
well as the cells, because placement's tie repair otherwise gives every spare
input a tie cell of its own (1,237 of them in the first layout of run r14).

Metal revision
--------------

In release 2.1 the ID register (0x00) reads 0x7E02. Its upper byte, the
block identifier 0x7E, is a constant of the read multiplexer. Its lower byte,
the revision 0x02, comes from ``revision_ties`` in ``reg_file``, which holds a
TIEHIx1 and a TIELOx1 for each of the eight bits. Each bit's net is on the
cell that the REVISION parameter picks, and the other cell is left open. A
metal-only release raises the revision by moving a bit's net to its other
tie, and every metal-only release takes such a step so that software can tell
it from the release before. Release 2.2 took revision 0x03 by moving bit 0
from its tie-low to its tie-high, and read 0x7E03. The revision byte follows
what software can see, so a base-layer release that changes no register keeps
it. Release 1.3 kept revision 2 when it folded release 1.2, and release 3.0
keeps revision 3, with ``revision_ties`` built for 0x03 in the base layers.
The Venosa-HDR interface (section Register map) tells software to recognise
the block by the identifier byte.

Using a group in a metal-only fix
---------------------------------

A fix takes the cells it needs from the nearest group on the right clock. The
spare-cell table among the hand-off views gives each group's location, clock
and scan chain. The fix cuts the used inputs from the group's ties and wires
them and the outputs in metal. Cells that the fix does not use stay on their
ties. A spare flip-flop keeps its clock pin
on its free-running clock and its place on its chain. Its only data output is
QN, the complement of the stored bit, so an INV gives Q. A register that the
RTL would put behind a unit's clock gate takes the gate's enable as a select
in front of D instead.

In the table, ``reset_n`` is the domain's synchronised reset in its
active-low form. The units receive the active-high ``reset``, so a fix may
spend one INV to make ``reset_n``, which then serves every cell of the fix.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Change
     - Cells of one group
     - Wiring
   * - New register, reset to 0
     - DFF, NAND2, INV, and a second INV for Q
     - D = INV(NAND2(d, reset_n)), so D is 0 under reset, and Q = INV(QN)
   * - New state bit that sets and holds until reset
     - DFF, AOI22
     - D = AOI22(reset_n, set, reset_n, QN), and QN is the bit (see below)
   * - Gating or enable term
     - NAND2 and INV, or NOR2 and INV
     - a AND b = INV(NAND2(a, b)), a OR b = INV(NOR2(a, b))
   * - 2:1 select
     - AO22, INV
     - y = AO22(s, a, INV(s), b), which is a when s is 1 and b when s is 0
   * - Inversion under control
     - XOR2
     - y = XOR2(x, invert)
   * - Hold or drive fix
     - BUFx2
     - in series with the net, in front of the load that fails
   * - Constant
     - TIEHIx1 or TIELOx1
     - the input cut from its net and put on the group's tie
   * - Revision step
     - the revision ties
     - one bit's net moved to its other tie

Because QN is the complement, the INV in front of D can be left out. The
flip-flop then stores the complement of the bit, QN is the bit itself, and it
reads 0 after reset. This saves both INVs of the first row, and the second row
is built that way. For example, a sticky status bit that must set when a
condition ``hit`` is seen and clear under reset takes the second row with
``hit`` as set. The AOI22 forms NOT(reset_n AND (hit OR bit)), the flip-flop
stores it, and QN is the bit, which feeds back into the AOI22 and goes to the
bit's reader. With an INV for ``reset_n`` that is three cells of one group,
and the group's other cells stay on their ties. A bit that software also
clears needs the clear in its hold term. Release 2.2's FRAME_DONE is such a
bit, and it finds its reset and its terms already inverted on existing nets
(section Frame-done metal fix (release 2.2)).

A fix at the register-port crossing, such as a second synchronised copy of
the core reset (two flip-flops) and a state bit (one), needs three flip-flops
on clk_reg. It uses the two clk_reg groups, which hold four. A clk_core spare
must not be used there. Rewired to clk_reg in metal, it would stay on a
clk_core chain, which would then mix domains, and restitching it would change
two chain lengths.

Checks
------

* The groups and the revision ties are in the RTL, so synthesis, equivalence
  and the sign-off command's RTL check see them on both sides.
* The spare-cell check (checks/spare_cells.py, in ``make signoff``) finds
  every spare and revision cell in the synthesized netlist and in the final
  layout, checks their placement and connections and each revision bit's net
  on its tie, and reports the largest distance from any register to a group.
  Its case (tests/cases/checks_spare_cells) fails it on a netlist with a group
  removed and on eleven other faults.
* The floorplan check in CI fails a spare cell that is not fixed, stands in a
  macro halo or lies within 5 um of a signal pin, and a chain that mixes
  clock domains.
* A mutant that moves a revision bit's net to its other tie
  (tests/cases/revision_tie_swap.sh) must fail the testbench's ID check.
* The locked testbench gains only simulation models of the spare cells, as
  new files beside the locked ones, and tests/cases/cell_models_test.py
  checks each model against its Liberty function, since no spare output is
  observable in the bench (section Verification).
* The sign-off command's mutants check reads the RTL without the cells that
  drive no load, so it draws no mutant in the spare cells. Of ``spare_group``
  and ``revision_ties`` only the 8 revision ties in use remain in its reading.
  The structure check finds nothing to excuse with the spares in place (6 of 6
  items pass in run r14). The sign-off command refuses an entry that excuses
  nothing, so neither the mutants' keep list nor the structure check's allow
  rows has an entry for the spares. A keep entry for ``spare_group`` fails
  with "fail keep/spare_group: the design has 0 instances of this module",
  and an allow row for the spare outputs with "fail listed: 1 [[allow]] names
  that match no finding: constant_output g_spare_core*".
* ``make views`` writes the spare-cell table (spare_cells.rst) from the final
  layout. It lists each group's instance, clock, chain and location, and each
  revision bit's two ties.


Frame-done metal fix (release 2.2)
==================================

Revision 3 first shipped as release 2.2, a fix in the metal layers alone on
release 2.1's routed layout, and release 3.0 folds it into the sources, as
release 1.3 folded release 1.2's defect count.

The fix built FRAME_DONE from six cells of ``g_spare_core[18]``, the group
beside the register file: the first flip-flop, the OAI22, both NAND2, the
first INV and the AO22. Nets of release 2.1 already carried every term that
the bit needs in the polarity that these cells take (the inverted STATUS
write strobe, write data bit 5, the finish strobe, the core reset and the
STATUS address decode), so no other group was used. A spare flip-flop has
only QN, so the bit was stored inverted, with D the complement of the next
state and QN the bit, which reads 0 after reset. The read term entered the
input cell of the read data register's bit 5 in front of its load enable, so
the bit is sampled only in the cycle of the access. Revision bit 0 moved to
its tie-high by a change of the net's driver at the tie pair, which kept the
net's M6 segment in place.

The change list held 15 connections against the names of release 2.1's
routed layout. The flow applied it by query and routed only the changed nets,
on M2 to M5 with V1 to V4, with every other net held. The bound of 16
rerouted nets counted the list's 12 nets, group 18's tie-high and tie-low,
and revision bit 0's net with the open net that its tie-high had. The fix
added, removed, moved and resized no cell, rerouted 15 nets and changed eight
masks, M2 to M5 and V1 to V4 (run r16). Two configurations of their own
signed it off beside release 2.1's, each with a frozen table on release 2.1's
routed DEF that kept the base layers and M6 to M9 with V6 to V9.

In release 3.0 FRAME_DONE is bit 5 of the register file's sticky status
register (section Register file), and group 18 has its six cells back. The
fix's stages, patches and sign-off configurations have left the flow, and
``make release-2.2`` rebuilds release 2.2 from its commit (3c305d3), whose
specification gives the fix's derivation in full. The checks that a later
metal fix needs stay, each with its case in tests/cases: the spare-cell check
with a change list, the change list's net check, and the list of the layers
whose shapes differ between two GDS files.


Verification
============

The testbench is written from this specification and the Venosa-HDR
interface, and its expected data comes from the bit-exact reference model. Its
twelve runs cover the workload, each reset alone and together, the reset
sweeps over a register transfer, the register map, the pixel-port protocol,
frame edges and window regions, the design review's directed cases and the
defect count. The four-state simulator runs the same bench.

The bench is locked. Release 3.0 locks release 2.2's bench with its checks of
FRAME_DONE applied and the vectors that release 2.2's model writes, and the
model of this release writes the same 49 files. Beside the locked files the
bench gains only simulation models of kit cells, those of release 2.1's spare
cells and the ICGx5 of the SRAM gates. tests/cases/cell_models_test.py holds
each model to its Liberty function, and walks each clock gate through every
single-input change of CLK, ENA and SE against the Liberty's state table. A
mutant that moves a revision bit to its other tie must fail the bench's ID
check (section Spare cells and the metal revision).

Every ID read of the twelve runs expects 0x7E03, and every status check
expects FRAME_DONE to set at each finish. The registers run reads the bit at
0 after reset, held over several frames, and at 1 together with FRAME_ACTIVE
while the next frame runs. It checks that writes of bit 5 to other addresses
and STATUS writes of 0x001F and 0xFFDF keep the bit, that 0x0020 and 0xFFFF
clear it, and it runs the software sequence with a frame finishing between the
two figure reads, which the second STATUS read must show. The reset runs
check that a core reset mid-frame, and in each cycle from one before to three
after a finish, leaves the bit at 0, and that a clk_reg reset alone leaves it
as it was. The edges run sweeps 50 clears and the directed run 50 STATUS reads
over the clk_reg period around a finish, and each must see both outcomes.

The bench cannot aim an access at one exact core cycle across the
asynchronous crossing, so the register file's unit bench
(tests/cases/frame_done_register_tb.sv, in ``make test-units``) places a clear
and a read in the finish cycle itself. A copy of the RTL in which the clear
wins over a finish passes the top-level bench, and
tests/cases/frame_done_clear_wins.sh, also in ``make test-units``, fails
unless the unit bench catches that copy. The SRAM-clocks-open check runs the
twelve runs once more with every SRAM clock held open (section Clock gating).

The bench takes the clk_core period from ``+period_ns``, and its timing
follows that period. It holds each reset for the fewest whole clk_core cycles
that cover the 80 ns minimum (section Clocks, resets and modes) and
times everything that follows a reset from its release, so the reset and
crossing runs keep their sequence at a clock ratio of 22:1 to clk_reg as well
as at 24:1. It fails any reset shorter than 80 ns. ``make bench`` runs all
twelve runs at 0.909 ns and at 0.833 ns, in CI as well. The sign-off command
runs the bench, its mutants and coverage at the period of each grade's design
description, 0.909 ns for ``venosa_hdr`` and 0.833 ns for
``venosa_hdr_1200mhz``.

Every run reads DEFECT_COUNT after each frame and compares it with the model.
The ``defect_count`` run has a frame of 12 rows with a single hot pixel at
column 4,095 of row 5, which reads 1, a frame with defects planted in columns 0 and 4,095, in the top and
bottom rows and in the middle, and a frame of 17 rows of random data at
DEFECT_THRESH = 0, which reads 0xFFFF. A frame of 12 rows holds 49,152 pixels,
so only the longer frame reaches the saturation. The run also steps a read
through the update cycle over 75 frames of 4 rows. Each of these frames is a
program of its own, started on a clk_reg edge and shifted by one core cycle a
frame, so the reads meet every core cycle of a clk_reg period at either
period, and the bench fails if one is missed. It expects both the old and the
new count to appear, and changes the threshold through COMMIT between frames. The reset runs place a core reset mid-frame and at the finish, one
cycle before to three after, and a register-side reset alone during a frame.

The bench's own runs (``make bench``, and the four-state runs) bind a probe
into the binner that times every word from its landing in a queue to the
window load that takes it (section Queue slack at five lanes). It also checks
that each load takes the data of the word that it timed, and it fails a run
with pixel frames in which any queue has no load, so a probe on the wrong
signals cannot read as a large slack. The sign-off command builds the bench
without the probe, because there the bench may not reach inside the design,
and so ``queue_slack_cycles`` is not among the sign-off figures.

Three mutants of the sign-off draw survive, and no test can catch them,
because none changes anything at the ports or registers that the
specification allows to happen:

* The binner's clock gate closes at line phase 1,100. A mutant that moves the
  constant to 1,612 keeps the gate open through the rest of the line and into
  odd lines. The binner then computes with ``bin`` low, every window register
  holds 0 anyway, and the last pair has left at phase 1,087. Only power
  changes.
* The STALL_CORRECTOR counter saturates at 2,047. A mutant that saturates it at
  1,919 never shows, because the counter clears at every line start and counts
  at most one refusal a cycle, so it cannot pass 1,408.
* The register port's ``pending`` flag matters only when ``reg_req`` falls
  before ``reg_ack`` rises after a core-reset withdrawal, which the four-phase
  protocol forbids. With a master that keeps the protocol, a held ``reg_req``
  issues the same access again with the same address and data.

At four lanes the RELEASE_MARGIN register cannot show a read that overtakes its
write-back, because it then reads the stored time of another word; only the
RTL assertion catches that case. Five lanes, the chosen count, cannot issue
such a read.
