Plan of babahoyo-mce
====================

babahoyo-mce is the multiscale temporal contrast engine of a fluoroscopy image processor. It splits each corrected
detector image into a three-level Laplacian pyramid, blends every coefficient with the same coefficient of the
previous frame under the control of a motion detector, applies a piecewise-linear gain to each band and rebuilds the
image. It is one flat block, ``mce``, on sky130hd at 75 MHz, with eight SRAM macros. This document is its
specification. The ports and registers are in Interface of babahoyo-mce, and the review of this plan is in Design
review of babahoyo-mce.

Data flow
---------

Pixels arrive in vertical stripes of 128 columns by H lines, one pixel a cycle at most. We build one line-locked
pipeline. A single step enable advances every unit by one pixel position, so a step takes one input position and
gives one output position. Every datapath register that belongs to a position is clocked through a clock gate whose
enable is the step, and every delay in the pipeline is counted in steps, not cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input
     - ``mce_stream_in``
     - port registers, input buffer, stripe and frame flags, line-time and column counters, flush and filler pacing
   * - Decomposition
     - ``mce_decompose``
     - 5-tap reduce and expand, levels G0, G1 and G2; forms L0, L1 and the residual G2
   * - Frame store, read side
     - ``mce_prefetch``
     - prior stream into the ping-pong buffers PP0 and PP1, one prior FIFO per band, stream alignment
   * - Temporal filtering
     - ``mce_temporal`` (three)
     - one recursive filter per band, each with its motion detector ``mce_motion``
   * - Frame store, write side
     - ``mce_writeback``
     - packs four filtered coefficients into each 64-bit word, stripe and frame marks
   * - Gain
     - ``mce_gain`` (three)
     - 16-segment piecewise-linear gain per band
   * - Band alignment
     - ``mce_align``
     - holds L0 in AL2 and AL3 until the coarser bands are rebuilt
   * - Reconstruction
     - ``mce_reconstruct``
     - expands and sums the bands, clamps to 14 bits
   * - Output
     - ``mce_stream_out``
     - output buffer and port registers
   * - Register ring
     - ``mce_ring_node``, ``mce_config``
     - ring node in the ring domain; registers and tables in the core domain
   * - Wrappers
     - ``mce_sram_512x32``, ``mce_sram_256x32``, ``mce_clock_gate``, ``mce_sync``, ``mce_reset_sync``
     - macros, clock gates, two-flop synchronizers, reset synchronizers

The step is the AND of four registered conditions: the input unit has the step's pixel (or the step is a flush or
filler step whose time has come), the output buffer has room, the write-back buffer has room, and each prior FIFO
that the step reads holds a coefficient. SRAM read data is captured in the cycle after the read was issued, whether
or not the next step comes, so a stall never loses a read.

Arithmetic
----------

Samples are integers. ``>>`` is an arithmetic shift right (floor), ``|x|`` the magnitude, ``min`` and ``max`` as
usual. For a non-negative integer v, ``seg(v)`` is 0 for v = 0 and floor(log2 v) + 1 otherwise, limited to 15.

Reduce
~~~~~~

A level Y of N rows by W columns gives the next level G of N/2 rows by W/2 columns. Each line is first reduced
horizontally and rounded to an integer, then the lines are reduced vertically:

| h[y][c] = (Y[y][2c-2] + 4 Y[y][2c-1] + 6 Y[y][2c] + 4 Y[y][2c+1] + Y[y][2c+2] + 8) >> 4
| G[r][c] = (h[2r-2][c] + 4 h[2r-1][c] + 6 h[2r][c] + 4 h[2r+1][c] + h[2r+2][c] + 8) >> 4

Indices outside the level are mirrored about the edge sample: -1 reads 1, -2 reads 2, W reads W-2 and W+1 reads
W-3, and rows likewise with N. G1 = reduce(G0) is 64 columns by H/2 rows, G2 = reduce(G1) 32 columns by H/4 rows.
All of G0, h, G1 and G2 lie in 0 to 16383.

Expand
~~~~~~

A coarse level X of M rows by K columns expands to 2M rows by 2K columns. The one-dimensional weights are
(1, 6, 1) about sample m for an even output 2m, and (4, 4) on samples m and m+1 for an odd output 2m+1:

| E[i][j] = (sum over the vertical and horizontal weights of wv wh X[..][..] + 32) >> 6

The sum is exact, with no rounding between the two directions. Coarse indices outside the level are mirrored:
-1 reads 1 and M reads M-2 (K and K-2 for columns).

Bands
~~~~~

| L0 = G0 - E(G1), 128 columns by H rows
| L1 = G1 - E(G2), 64 columns by H/2 rows
| G2, the residual, 32 columns by H/4 rows

All three fit 16-bit two's complement. Band b is 0 for L0, 1 for L1 and 2 for G2.

Temporal filter
~~~~~~~~~~~~~~~

Each band has its own filter, which sees its coefficients c in the band's own order, row by row and column 0 first.
It keeps a motion measure m of 15 bits, which is 0 before the first coefficient of every band row. For a coefficient
with a prior p (the filtered coefficient of the same band, row and column in the previous frame):

| diff = c - p
| d = min(abs(diff), 32767)
| w = NOISE[b][seg(m)]                      (weight of the measure before this coefficient)
| s = SHIFTS[b] field 0 if w < THRESHOLD_LOW[b], field 1 if w < THRESHOLD_HIGH[b], else field 2
| m = min(m - (m >> s) + d, 32767)
| k = NOISE[b][seg(m)]                      (weight of the updated measure)
| f = p + ((k diff + 128) >> 8)

f lies between p and c, so it needs no saturation. With k = 256 it equals c. A coefficient without a prior (filter
off, or a frame or stripe part without priors, see Frame store) passes as f = c and sets m to 0. The filtered
coefficient f is written back and goes on to the gain.

The update of m is the motion loop. It must take one cycle, because L0 gives a coefficient every step. We compute
the three candidates m - (m >> s_i) + d side by side with the weight lookup and the two comparisons, and select and
saturate at the end.

Gain
~~~~

| a = abs(f)                                (0 to 16383 in practice)
| i = seg(a) for a < 8192, 14 for 8192 <= a < 12288, 15 for a >= 12288
| g_mag = min(max(((SLOPE[b][i] a + 128) >> 8) + INTERCEPT[b][i], 0), 32767)
| g = -g_mag if f < 0, else g_mag

With SLOPE 256 and INTERCEPT 0 the gain is unity. Segments 1 to 13 cover one octave of amplitude each and the top
octave is split in two, so all 16 segments are reachable by the coefficients of every band, which stay within
16383 in magnitude.

Reconstruction
~~~~~~~~~~~~~~

With g0, g1 and g2 the gained bands:

| R1 = min(max(g1 + E(g2), -32768), 32767)  (saturated to 16 bits before it is stored)
| out = min(max(g0 + E(R1), 0), 16383)

With the filter off and unity gain, R1 = G1 and out = G0 exactly, because the reconstruction expands the same
integers that the decomposition subtracted. The testbench uses this identity.

Schedule
--------

A line-time is the 128 steps in which one input line is taken. Line-times of a stripe are numbered t = 0 to H + 13
from its first pixel, and step j = 0 to 127 within a line-time takes input column j. The step index of a stripe is
S = 128 t + j. Input pixel (n, c) is taken at S = 128 n + c.

The stripes of a frame run back to back as one schedule. Stripe s + 1 takes its first pixel in stripe s's
line-time H, so stripe s's line-times H to H + 13 are stripe s + 1's line-times 0 to 13, and a frame of S stripes
runs S H + 14 line-times. We number them T = s H + t across the frame. Only the frame's last stripe has line-times H
to H + 13 of its own, the flush, in which no pixel is taken. Each level's vertical filters need lines that arrive
later, which fixes when each row can be formed:

- G1 row k is complete in line-time 2k + 2, when input line 2k + 2 arrives.
- The level-1 vertical reduce runs one line-time late, in the odd line-time, so G2 row r is complete in line-time
  4r + 7. DLB then never serves both vertical reduces in one line-time.
- L0 row n is formed in line-time n + 4, so G0 is held four lines in AL0.
- L1 row k is formed in line-time 2k + 11, when G2 row k/2 + 1 (rounded down) is formed, and G1 is held in AL1 from
  line-time 2k + 2 to 2k + 11.
- The level-1 rebuilt row k, R1, is made in line-time 2k + 11, from g1 and the gained G2 rows held in RLB.
- Output line n is made in line-time n + 14: thirteen line-times of filter support and one for horizontal filter lags
  and pipeline stages.

So every pixel has the same latency of D = 14 line-times, against the limit of 28 stripe lines. Output pixel (n, c)
is produced at step S = 128 (n + 14) + c.

Every engine works at a fixed lag in line-times, the same in every stripe, and each access stream of the memory map
below runs for a range of line-times a <= t <= H + b with b < a. In a line-time t < 14 of stripe s + 1 the stream
therefore serves stripe s + 1 if t >= a, or stripe s (as its line-time H + t) if t <= b, and never both. The L0
engine, for example, ends stripe s in its line-time H + 3 and starts stripe s + 1 in H + 4, the L1 engine ends in
H + 9 and starts in H + 11, and the output ends in H + 13 and starts in H + 14. Each unit keeps the row and stripe
position of the data at its own lag.

Rows of a level are placed in memory slots by their row number counted across the frame (s H + n for level 0,
s H / 2 + k for level 1, s H / 4 + r for level 2), which is the row number that a single stripe of S H lines would
give them. The new stripe's first rows therefore take the slots in which a taller stripe would keep its next rows,
and the mirrored rows of the old stripe's bottom are older rows that the window still holds. No macro holds more
words or takes more accesses a cycle than within a stripe.

Three levels are the only depth that meets both the latency limit and the memory list. Four levels need 28 line-times
of filter support alone. Two levels form L0 and rebuild it in the same line-time, and leave two alignment macros
without work. The RTL keeps ``LEVELS`` as a parameter, and only 3 is built.

Coefficient slots and frame-store order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient has a slot, the step index at which it is due, counted from the frame's first step:

| L0 row n, column c: 128 (s H + n + 4) + c
| L1 row k, column c: 128 (s H + 2k + 11) + 2c + 1
| G2 row r, column c: 128 (s H + 4r + 7) + 4c + 3

for stripe s of the frame. Every coefficient reaches its band's filter a fixed number of steps (``FILTER_LAG``, the
same for all bands) after its slot. The frame-store order of a frame is the order of the slots, and at one slot L0
comes before L1 and L1 before G2. It is the order of a single stripe of S H lines, so the last three L1 rows of
stripe s (line-times H + 5, H + 7 and H + 9) come between the first L0 rows of stripe s + 1. The write-back packs the
filtered coefficients in that order, four to a word, and the prior stream must give them back in the same order. A
stripe has 168 H coefficients, 42 H words.

Stripe s has 168 H - 192 coefficients with slots before stripe s + 1's first slot, a multiple of 4, so every stripe's
first coefficient (L0 row 0, column 0) starts a word, and that word carries the stripe mark. The words from one mark
to the next, a segment, number 42 H - 48 after the frame's first mark and 42 H after each later mark but the last,
since each later segment also holds the previous stripe's last three L1 rows. The last segment, from the last mark
to the frame's end, has 42 H + 48 words, or 42 H in a frame of one stripe.

Peak demand is 1.75 coefficients a step, in the line-times in which all three bands have a row, and the average
is 1.3125.

Frame end and errors
~~~~~~~~~~~~~~~~~~~~

After a core reset the input unit drops pixels until a frame start, so every stripe runs with the height, stripe
count and mode latched at its frame's first pixel. After the frame's last input line the input unit issues the 14
flush line-times with no data. Each level's vertical filters mirror their own stored lines at every stripe's bottom
by addressing, as at the top, and rows past a level's last row are neither filtered nor written back.

The flush replays the timing of the frame's last input line, so that the frame's last 14 output lines keep the same
offset in time from their input lines as every other line. A flush line-time starts one input line period after
the previous line-time started, the period that the port measured for the line before the frame's last (cycles in
which no pixel waited at the port, so a stall of the block neither lengthens nor shortens it), and its step for
column c comes once as many cycles without a step have passed since the step for column c - 1 as the source left
between pixels c - 1 and c of the frame's last line, read from the replay store (section Input
pacing). From the frame's last pixel until the flush has ended the input port takes nothing, so the next frame's
first pixel never waits in the input buffer across a flush.

A misplaced stripe start ends the open stripe's input early: the input unit completes the stripe with zero pixels
(filler steps, paced by the replay store from the current column on), and the held pixel then counts as the pixel
after the stripe's last. A stripe start without bit 14 after a stripe that is not the frame's last starts the next
stripe back to back. A frame start before the frame's last stripe has ended ends the frame early: the open stripe
is completed if needed and flushed like a last stripe, and the next frame reads no priors. Any other pixel after a
stripe's last one is dropped (``OUTSIDE_STRIPE``), and a frame with stripes to come waits for its next stripe start.
A stripe's coefficients are written back in full in every case, so the frame store stays in step.

Frame store
-----------

With ``CONTROL.FILTER_ON`` latched at a frame start, every stripe of the frame writes back its filtered coefficients,
and the frame's first word carries ``wb_frame`` and each stripe's first word ``wb_first``. The prefetch takes prior
words at up to one 64-bit word every two cycles, writes them as 32-bit words into the ping-pong half being filled
(PP0 or PP1, 1024 coefficients each), and drains the other half into three small FIFOs, one per band, in
frame-store order.

Each frame written back carries a four-bit tag: 0 for the first frame after a core reset, then 1 to 15 in turn. A frame
reads priors only if it continues a written-back frame: the filter was on in the previous frame, that frame ran all
its stripes, the height and the stripe count are the same and no core reset came in between. The prefetch then
expects ``prior_frame`` with the previous frame's tag on the frame's first word, and ``prior_first`` on the first
word of each later segment, exactly 42 H - 48 words after the first mark and 42 H after each later one. It counts the
words of each segment from ``STRIPES`` and the segment's number, hands the words after a mark to the drain, and the
drain gives each coefficient to the old stripe's tail or the new stripe by the slot schedule. Otherwise the frame
runs without priors. In every frame, a ``prior_frame`` word that carries the running frame's own tag, and arrives
after the frame's own first write-back word was taken, is the next frame's first prior word, and it waits at the
input for the next frame start. Every other word that is not expected is discarded. The tag keeps an older frame,
still queued in a slow frame store or left over from before a reset, from being taken for the previous one.

The fill enters a half only when that half is empty, and writes one 32-bit word a cycle at most, from a stage that
holds the whole 64-bit word. After a frame start, and after a segment cut short, the fill and the drain both begin
at word 256 of PP0, so the first half holds 256 words (512 coefficients), which the fill writes before the first
priors are due; it then fills PP1 while the drain reads PP0. In the first half a read goes ahead of a write to the
same macro, and the write waits in the stage, so the first priors are drained as they arrive. When the drain reaches
PP1 with at most 128 of PP1's words still to write, a read goes first in PP1 as well, and the fill writes those words
in the cycles that the drain leaves; the fill enters the third half only once the drain is in PP1. Reads never
outrun the words written. Otherwise, and from the third half on, a write goes first, and the drain reads a half in
the cycles in which it is not written: a drain that has caught up with the fill, because the store was slower than
the figure below, then waits until the rest of that half is written. It may then reach the next half before the fill
is far enough into it and wait once more there, and it then runs a half behind again. Sharing the macro from there on
would hold both to half a word a cycle, below the peak demand, to the end of the frame. Each macro takes one access a
cycle. The cases of words out of step are listed in Interface of babahoyo-mce (section Frame store streams). Each is
counted in ``STATUS``, none stops the pipeline for good while the frame store offers every frame that was written back, and every segment either uses exactly its
own priors or runs from some coefficient on without priors, unless the frame store loses words inside a segment,
which no mark can show, or sets ``prior_first`` on a word that starts no stripe. By the rule for a held mark, the
next segment then takes the rest of that word's segment as its priors, and every later segment of the frame the
stored words of the segment before it, so they are filtered against other coefficients' priors. ``PRIOR_SHORT`` is
set, and the next frame is in step again.

A ping-pong half fills at one 32-bit word (two coefficients) a cycle, 1.52 times the average demand. A half can drain
in 768 steps at peak and refills in 512 cycles, so about 256 cycles of read latency are hidden at peak demand. At a
frame start the first priors are due about 530 steps after the frame's first pixel; the fill writes the 256 words of
the first half by then if the frame's second prior word comes within about 256 cycles of its first pixel, and is
through PP1's first 384 words when the drain reaches PP1 in line-time 7, so about 256 cycles are hidden there too.
With a store that answers 256 cycles after each stop the bench holds every pixel to its latency; a longer latency
stalls the step without losing data, first at peak demand (Release 2.4, in the runs).

Register ring
-------------

The ring node lives in ``ring_clk`` and holds no register of the design. A request for this block is decoded in the
ring domain, and the access crosses to the core by a four-phase request and acknowledge handshake whose idle state is
the reset state of both halves. The address, write flag and write data are held in ring-domain flops that have no
reset, and are stable from before the request rises until the acknowledge has been seen. The core performs the access
in one cycle after its synchronized request rises, captures read data in a held core-domain register and raises the
acknowledge. The ring side takes the read data after its synchronized acknowledge rises, drops the request and waits
for the acknowledge to fall before it answers.

Each reset reaches the other domain as well. The core reset's copy in the ring domain asserts at once, so that a
core reset shorter than a ``ring_clk`` period still clears the request, and sets a cut flag that the ring side reads
through a synchronizer: it returns the ring side to idle, answers an access in progress with ``CORE_RESET``, and
answers every new access with ``CORE_RESET`` until the core has left reset and its acknowledge is low. The ring reset
reaches the core through a plain two-flop synchronizer, which sees every ring reset because one lasts at least two
``ring_clk`` cycles, and returns the acknowledge to idle at a ``clk`` edge. The core's perform signal, which enables
the clock gate of every register and table, thus changes only at ``clk`` edges, and a write is performed whole or
not at all. No copy of one domain's reset that asserts at once feeds a clock gate or the next state of a register
in the other domain. An access cut by either reset is never replayed.

The registers and tables live in ``mce_config`` in the core domain. ``CONTROL``, ``HEIGHT`` and ``STRIPES`` are
latched by the input unit at each frame start and travel with the stripe. Gain and noise tables, thresholds and shifts are read
directly by the units that use them, so a write applies from the next lookup.

Memories
--------

All eight are kit macros behind wrappers. A word is 32 bits and holds two 16-bit samples (two 14-bit pixels in AL0).
Row macros use port 0 only, one access a cycle, because their port 1 faces the die edge. Their
port 1 is tied off (``csb1`` high, ``clk1`` low). The two band macros, DLB and RLB, read on both ports and write on
port 0. Each wrapper asserts its port rules in simulation: at most one write a cycle, no port-1 access on a row macro,
and no read and write of one address in one cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Unit
     - Contents
     - Words used
     - Accesses per cycle
   * - DLB
     - 512x32
     - decomposition
     - level-0 vertical reduce (lines of 64 after the horizontal reduce), level-1 vertical reduce (lines of 32),
       G2 lines for the level-1 expand
     - about 290
     - up to 1.375, both ports, writes on port 0
   * - AL0
     - 512x32
     - decomposition
     - G0 held four lines plus the lag
     - about 270
     - 1.0, port 0
   * - AL1
     - 512x32
     - decomposition
     - G1 lines for the level-0 expand and for L1
     - about 290
     - up to 0.75, port 0
   * - AL2, AL3
     - 512x32
     - alignment
     - gained L0 held ten lines, words interleaved over both macros
     - about 640 of 1024
     - 0.5 each, port 0
   * - PP0, PP1
     - 512x32
     - prefetch
     - prior coefficients, ping-pong, 1024 each
     - 512 each
     - fill 1.0, drain up to 0.875, port 0
   * - RLB
     - 256x32
     - reconstruction
     - R1 lines for the level-0 expand, gained G2 lines for the level-1 expand
     - about 170
     - up to 1.2, both ports, writes on port 0

The exact line slots and addresses of each macro are given in section Memory map.

Memory map
----------

Every access is tied to a step. A step S = 128 t + j takes line-time t and column j. An access stream
belongs to one line-time but can run past its end. In the tables, the column of an access may be 128 or more,
which means column j - 128 of the next line-time. The line index of an access stream is latched from t one step
before the first access of the line, so a stream that runs into the next line-time keeps its own line.

A read is issued in a step cycle. The wrapper captures the data in the next cycle, and the unit copies it into
a return register in the cycle after that, whatever the step does, by a tag that travels with the read. The data
can then be used from step S + 3 until the step at which the next read into the same return register is issued.
Back-to-back reads on one port therefore survive a stall. Writes are issued in step cycles only.

A word holds two samples: the even column in bits 15:0 and the odd column in bits 31:16. Samples of 14 bits
(G0, h0, G1, h1, G2) are zero-extended to 16 bits. Line slots are the line number, counted across the frame
(section Schedule), modulo the slot count. The line-times in the tables are those of the stripe whose lines the
stream serves, so a stream whose range reaches past H also runs in the first line-times of the next stripe.

DLB (u_decompose.u_dlb, 512 x 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Address
   * - 0 to 255
     - h0 line y (level 0 after the horizontal reduce), 8 slots of 32 words
     - 32 (y mod 8) + w
   * - 256 to 383
     - h1 line k (G1 after the horizontal reduce), 8 slots of 16 words
     - 256 + 16 (k mod 8) + v
   * - 384 to 447
     - G2 line r, 4 slots of 16 words
     - 384 + 16 (r mod 4) + v

.. list-table::
   :header-rows: 1

   * - Stream
     - Line-times
     - Port
     - Columns of word w or v
   * - write h0 line t
     - t < H
     - 0 write
     - 4w + 9
   * - read h0 lines t-4 and t-3 (G1 reduce)
     - t even, 2 to H
     - 0 and 1
     - 4w + 3
   * - read h0 lines t-2 and t-1 (G1 reduce)
     - t even, 2 to H
     - 0 and 1
     - 4w + 4
   * - write h1 line (t-2)/2
     - t even, 2 to H
     - 0 write
     - 8v + 22
   * - read h1 lines 2r-2, 2r-1, 2r (G2 reduce, r = (t-7)/4)
     - t = 4r + 7, up to H + 3
     - 1
     - 8v + 1, 8v + 2, 8v + 3
   * - read h1 lines 2r+1, 2r+2 (G2 reduce)
     - t = 4r + 7
     - 0
     - 8v + 2, 8v + 3
   * - write G2 line r
     - t = 4r + 7
     - 0 write
     - 8v + 8
   * - read G2 lines m-1, m (L1 line 2m, m = (t-11)/4)
     - t = 4m + 11, up to H + 7
     - 1
     - 8v + 4, 8v + 5
   * - read G2 lines m, m+1 (L1 line 2m+1; m-1 instead of m+1 at t = H + 9)
     - t = 4m + 13, up to H + 9
     - 1
     - 8v + 4, 8v + 5

Port 0 takes at most 112 accesses and port 1 at most 80 in a line-time, and both together at most 176. The h0 line just made is
the fifth tap of the G1 reduce and is not read back. At the top (t = 2) the taps of lines -2 and -1 take lines 2
and 1, and at the bottom (t = H) the tap of line H takes line H-2. The G2 reduce mirrors the same way at t = 7 and
t = H + 3.

AL0 (u_decompose.u_al0, 512 x 32, port 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G0 line n, pair i (columns 2i and 2i+1) is at 64 (n mod 8) + i. Line t is written at column 2i + 3 for t < H
(odd steps). Line t - 4 is read at column 2i + 14 for t from 4 to H + 3 (even steps), for L0 line t - 4.

AL1 (u_decompose.u_al1, 512 x 32, port 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G1 line k, word w is at 32 (k mod 8) + w (256 words). Each step phase j mod 4 has one stream, so the macro
takes at most one access a step and 96 in a line-time.

.. list-table::
   :header-rows: 1

   * - Stream
     - Line-times
     - Column of word w
   * - write G1 line (t-2)/2
     - t even, 2 to H
     - 4w + 12
   * - read G1 line m-1, then m (L0 line 2m, m = (t-4)/2)
     - t even, 4 to H + 2
     - 4w + 5, 4w + 6
   * - read G1 line m, then m+1 (L0 line 2m+1; m-1 instead of m+1 at t = H + 3)
     - t odd, 5 to H + 3
     - 4w + 5, 4w + 6
   * - read G1 line (t-11)/2 (L1)
     - t odd, 11 to H + 9
     - 4w + 15

For an even L0 line the third G1 line (m+1) is the line that the G1 reduce is making in the same line-time. At
t = 4 it also stands for line -1, and at t = H + 2, where no G1 line is made, line m-1 stands for it.

AL2 and AL3 (u_align.u_al2, u_align.u_al3, 512 x 32, port 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gained L0 line n, pair i is in AL2 for even i and AL3 for odd i, at 32 (n mod 16) + floor(i/2). Line n = t - 4 is
written at column 2i + 31 for t from 4 to H + 3, and is read at column 2i + 124 of line-time n + 13, that is,
2i - 4 before output line-time n + 14. Each macro takes one write and one read every four steps.

RLB (u_reconstruct.u_rlb, 256 x 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Address
   * - 0 to 127
     - R1 line k, 4 slots of 32 words
     - 32 (k mod 4) + w
   * - 128 to 191
     - gained G2 line r, 4 slots of 16 words
     - 128 + 16 (r mod 4) + v

.. list-table::
   :header-rows: 1

   * - Stream
     - Line-times
     - Port
     - Columns of word w or v
   * - read gained G2 lines for R1 line k (as for L1 in DLB)
     - t = 2k + 11
     - 1
     - 8v + 33, 8v + 34
   * - write gained G2 line r
     - t = 4r + 7
     - 0 write
     - 8v + 41
   * - write R1 line (t-11)/2
     - t odd, 11 to H + 9
     - 0 write
     - 4w + 54
   * - read R1 lines m+1 (port 0) and m-1 (port 1, even n only) for output line n = t - 13
     - t from 13 to H + 12
     - 0 and 1
     - 4w + 115
   * - read R1 line m for output line n
     - t from 13 to H + 12
     - 1
     - 4w + 116

For output line n, m = floor(n/2). Line -1 reads line 1 at n = 0, and line m+1 reads line m-1 for n = H - 2 and
H - 1. Port 0 takes at most 80 accesses and port 1 at most 96 in a line-time.

Band timing
~~~~~~~~~~~

With FILTER_LAG = 20, the decomposition presents L0 line n column c for stripe step 128 (n + 4) + c + 20, L1 line k
column c for step 128 (2k + 11) + 2c + 21, and G2 line r column c for step 128 (4r + 7) + 4c + 23, each counted from
the first step of the coefficient's own stripe. The gained bands
arrive TEMPORAL_LAG + GAIN_LAG = 10 steps later. Output pixel (n, c) is presented to the output unit for step
128 (n + 14) + c.

Input pacing
~~~~~~~~~~~~

- The input buffer holds four pixels after the pin register. pix_in_ready is high for the next cycle when the
  words held after this cycle, plus one if a pixel is accepted now, are at most three, and the port is not holding
  after a frame's last pixel. Ready therefore stays high in a pause while steps are held and three pixels or fewer
  wait.
- The port keeps its own count of the pixels accepted into the open stripe, the stripe's number in the frame and
  the latched H and S, and applies the input cases of the interface to each accepted pixel as the input unit will
  when the pixel reaches the head of the buffer. When the pixel that it accepts is the frame's last, ready goes low
  in the next cycle, and it rises again in the cycle after the last flush step. The count also judges
  ``LINE_GAP``, the gaps and periods of ``LINE_PATTERN``, and writes the replay store.
- The replay store holds 127 gaps of 4 bits, entry c written when the port accepts pixel c of a line. It is not
  reset: until the frame's second line has started its entries are not read.
- A pixel with bits 15 and 14 while no stripe is open opens a frame in one cycle without being taken; the step at
  line-time 0, column 0 then takes it, with the HEIGHT, STRIPES and CONTROL.FILTER_ON values that were captured
  with the pixel when the port accepted it. Every other pixel while no stripe is open is taken and dropped, one a
  cycle.
- After the last step of a stripe's last data line, a stripe that is not the frame's last waits at line-time H,
  column 0 for the head of the buffer: a stripe start without bit 14 opens the next stripe there (t returns to 0
  and the old stripe's tail runs on beside it), a frame start makes the open stripe the last and starts its
  flush, and any other pixel is dropped. The frame's last stripe goes straight on into its flush.
- The line period is the port's (interface, section Line pattern): the cycles in which no pixel waits, from the
  cycle that accepts a line's first pixel to the cycle that accepts the next line's, across stripe boundaries too.
  A gap likewise counts the cycles in which the source offers nothing, whether ready is high or not. Its counter
  has 17 bits and saturates, and a period longer than 65,535 cycles sets ``LINE_PATTERN``, since the pacing holds 16
  bits. A line cut by a frame start or a misplaced stripe start gives no period.
- A flush or filler line-time may start (its column 0 step) once the cycles since the previous line-time started
  reach the port's period that ended at the first pixel of the last data line stepped, which the input unit keeps
  for its own frame, or 128 if the port had measured no period of that frame by then. Its step for column c may come
  once the cycles without a step since the step for column c - 1 reach entry c of the replay store, or at once
  before the frame's second line has started.
- A pixel with bit 15 at an input position other than line 0 column 0 stops the stripe's input. The rest of the
  stripe runs as filler steps, and the held pixel is then judged as the pixel after the stripe's last.
- input_ok is registered and computed from the position, the pacing counters and the buffer after the current
  cycle.

Clocks, resets and modes
------------------------

- ``clk`` clocks everything but the ring node. Clock gates (``sky130_fd_sc_hd__sdlclkp``, inside ``mce_clock_gate``)
  sit on every unit's step registers, with the test enable on ``scan_en``. A group of registers that loads under a
  condition of its own (a read return, a filter stage that loads on one phase of the step, a buffer or FIFO entry)
  has a gate of its own, enabled by that condition and by the step where the group belongs to a position, so that
  no register needs an enable pin. The SRAM read captures and the prior port's pin register stay on the ungated
  clock, because each macro's clock pin joins the tree at the nearest leaf of ungated registers, which they give.
- ``ring_clk`` is asynchronous to ``clk``. Ring accesses reach the core as qualified crossings with held data.
- Each reset asserts asynchronously and is released through its two-flop synchronizer. ``test_mode`` bypasses the
  synchronizers so that scan controls the resets.
- Shift mode: ``test_mode`` and ``scan_en`` high, both clocks at 40 ns from their own pins, SRAM chip selects held
  inactive. Chains never mix clocks: 16 core chains and one ring chain, about 600 flops or fewer each.

RTL freeze
----------

The RTL is frozen at commit 0c75829. The first whole sign-off run on it passed the bench, coverage (98.2% of lines,
98.3% of branches), gate-level simulation, equivalence, the comparison with the RTL, structure, setup and hold in
both modes at every corner, and the electrical checks, and none of its misses asked for an RTL change. Every later
RTL change needs a reason from a report, a review or a failing test, and is recorded in runs/.

Clock tree and scan chains
--------------------------

The clk tree starts at the south clock pin. A clkbuf_16 root buffer stands where each south row gap opens into the
band, the trunk from the pin up the gap has double width and spacing, and the tree below is built of clkbuf_8 and
16 for at most 0.15 ns of slew at the slow corner, which gives at most 150 ps at the typical one. The SRAM clock
pins come off the clock before the tree is built and are hung on the nearest ungated leaf afterwards, so the macros
are clocked with the registers beside them. ring_clk has its own small tree from its south pin. Once the tree
stands, the constraints are read again, because the port budgets count from the mean clock arrival, and setup and
hold are repaired at the slow and fast corners.

The two step gates of the decomposition and the reconstruction drive 1,312 and 731 registers across the die, and
their trees set the latency of the whole clock. We tried designed top levels, a spine from the root buffer to about
32 taps placed by register density, with the tree builder below the taps and delay cells to bring every branch to
the latest, because the tree builder balances nothing across the nets that it is given. They came 0.4 to 0.85 ns
below release 1.0's tree in the base revision but not in the narrowed one and widened the spread, and the two that
were taken to sign-off's checks failed removal and hold, or port-register skew, so none was adopted (Designed top
level of the clk tree, in the runs). The tree is the tree builder's own, without clkbuf_4, and its insertion and spread are listed as open.

The flops are swapped to scan flops after the floorplan and stitched by location after global placement: 16 core
chains of about 540 flops (release 2.0) cut west to east, and one ring chain. Within a chain the order is nearest neighbour, one
clock-gate branch after another, with a lockup latch (dlxtn) at every change of branch. A synchronizer's first stage
is always followed by its own second stage, so no chain ends on it. scan_en gets its own three-level buffer tree.

Port timing and electrical assumptions
--------------------------------------

Every port is registered next to its pin, and ``pix_in_ready``, ``prior_ready`` and the ring outputs come straight
from flops. The budgets are the specification's: pixels 5.3 ns outside the block in both directions, the prior and
write-back streams 6.7 ns, ring ports 20 ns of their 50 ns period. Inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs see 10 fF.

Floorplan
---------

Starting utilization is the synthesized standard-cell area with scan flops, without taps or fill, over the core area
less the macro footprints. Seven 512x32 macros (683.1 x 416.5 um) and one 256x32 (479.8 x 397.5 um) cover 2.18 mm2.
The outline follows from the trial synthesis at 40% and 1.6:1 (section Sizes and margins below) and is frozen.

The floorplan is designed in the narrowed outline (2288.5 x 1375.3 um), which is the harder of the two, and the base
revision is the same floorplan with the 57.3 um strip added at the north edge. The north row moves up by 55.2 um,
eight steps of the SRAM grid, and the core's top edge by 57.12 um, 21 rows. Nothing else moves.

- North row (west to east): AL0, PP0, AL2. South row: AL1, PP1, AL3. The core reaches to one row height of the
  north and south die edges, and each row stands at the first grid position inside it, with its port-0 edge facing
  the band and its port-0 controls facing the gaps between the row macros (table below).
- The band between the rows holds all logic, 528.8 um high in the narrowed revision. DLB stands in it 30 um from the
  west core edge, rotated so that port 0 faces north, and RLB 60 um from the east core edge with port 0 facing south.
- The channels beside DLB carry AL0's and AL1's port-0 nets, DLB's own 121 nets and the west pins: about 360 nets.
  They have no standard-cell rows but a 5.44 um strip along each macro edge, where repair buffers the SRAM pins,
  so that met1 and met3 keep nearly all their tracks. They reach 15 um past DLB's east end, where the nets turn
  into the band. DLB stands one grid step below the middle of the band, which gives 66.5 um to the north channel
  (AL0, DLB port 0) and 45.8 um to the south one (AL1, DLB port 1).
- West pins stand at the channels they feed, two tracks apart. Prior data bits i and i + 32 meet in one register
  after the pins, so they stand as pairs: pairs 0 to 27 at the south channel, pairs 28 to 31 with the pixel input
  and the prior flags at the north one. A group longer than its channel continues along DLB's west face. East pins
  stand one track apart beside RLB: the write-back at the north channel and the pixel output at the south one. RLB
  stands one grid step below the middle of the band.
- The column between DLB and the west core edge has no rows either, so that no piece of the grid is cut off from
  the straps.
- The ring pins stand over the gap between PP0 and AL2, six tracks apart, where no other wire crosses the north edge.
  Clocks, resets and scan ports stand at the two gaps of the south row.
- Other channels and the gaps between row macros hold cells to 30% density during global placement, and the row
  strips beside DLB to 50%, so that repair finds room there. From release 2.0 the limit of a channel along a macro
  reaches 30 um past each of its ends, where its nets turn into the band, the register tables of ``mce_config``
  keep two sites free on each side of every cell, and the placer spreads cells where its own global route runs out
  of tracks (Release 2.0, section Congestion of the narrowed revision, in the runs).
- Every SRAM input pin that logic drives has a buffer beside it, so that the net into the pin is a short stub:
  sign-off gives a gate on the top routing layer no diffusion credit in the antenna check, and the SRAM views
  tabulate input slew only up to 0.04 ns. Tied pins are driven by their tie cells alone. The registers at the west
  and east ports keep their size, so that legalization never moves them away from their clock leaf.
- Met1 to met4 carry signals and the block grid. Met5 belongs to the chip.

Macro positions in the narrowed revision, lower-left corners in um (the north row is 55.2 um higher in the base):

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x
     - y
     - Port 0 data
     - Port-0 controls
   * - AL0
     - MY
     - 10.12
     - 950.46
     - south edge
     - east edge, gap to PP0
   * - PP0
     - R0
     - 802.70
     - 950.46
     - south edge
     - west edge, gap to AL0
   * - AL2
     - R0
     - 1595.28
     - 950.46
     - south edge
     - west edge, gap to PP0
   * - AL1
     - R180
     - 10.12
     - 5.16
     - north edge
     - east edge, gap to PP1
   * - PP1
     - MX
     - 802.70
     - 5.16
     - north edge
     - west edge, gap to AL1
   * - AL3
     - MX
     - 1595.28
     - 5.16
     - north edge
     - west edge, gap to PP1
   * - DLB
     - R180
     - 40.12
     - 467.46
     - north edge
     - east edge, band
   * - RLB
     - R0
     - 1738.80
     - 479.60
     - south edge
     - west edge, band

The gaps between row macros are 109.5 um. In the row macros port 1 is tied off (chip select high, clock and address
low), and the tie cells stand in the gaps and the band. DLB's port 1 (read data on its south
edge, address and select on its west edge) faces the south channel and the 30 um column.

Every macro's top edge lies 0.8 um above a multiple of 6.9 um, a position where SRAM columns have routed well on this
kit. Data flows west to east along the band. The prior stream crosses the west third at 32 bits after the west pin
registers, and the write-back leaves the middle for the east edge. Both are registered at the pin and once on the way.

The narrowed revision takes 4% of the die height from the north edge. The netlist, the latency and the west, east and
south pin positions stay, and the north pins keep their x positions and order. Scan chains are stitched by location
in the narrowed placement, where wires are scarcer, and the base revision takes the same chains flop for flop, so
both revisions have one netlist.

Sizes and margins
-----------------

With a synthesized cell area C, macro area A = 2.18 mm2 and 40% starting utilization, the core area is
A + C / 0.4 at an aspect of 1.6. The narrowed revision keeps the width and loses 4% of the die height, so its
starting utilization is C over (0.96 core area less A). It stays within 48% only while C is at least 275,400 um2,
which is about 31,000 cells at 8.9 um2.

The frozen netlist has C = 400,330 um2, and with the first floorplan's margins (10 um, grown to put the row edges on
the SRAM grid) the outline came to 2288.5 x 1432.6 um at 40.0%, and
2288.5 x 1375.3 um narrowed. That outline is frozen. The margins were then given to the band: the core now reaches
to one row height (2.72 um) from the north and south die edges, so the core is 2268.3 x 1425.3 um (base) and
2268.3 x 1368.2 um (narrowed), and the starting utilization is 38.1% and 43.5%.

Release 2.0 keeps the outline. Its netlist has C = 434,054 um2, 8.4% more; the replay store takes about 4,100 um2
a bit of each entry before the scan swap, so about 16,000 um2 at 4 bits, by trial syntheses at 2, 3 and 4 bits. The
starting utilization is therefore 41.32% in the base revision and 47.14% in the narrowed one, 47.9% with the spare
cells (section Spare cells and metal-only changes), within the narrowed revision's 48%. The base revision is over the 40% at which the outline was sized; that
is listed as open, because the outline and the pins are frozen for the chip and a larger base would need a new
floorplan of both revisions.

The band of the narrowed revision is 1375.3 um less two rows of 416.5 um less the margins and grid steps, 528.8 um.
Beside DLB that leaves 112.3 um of channel. Without rows, met1 (0.34 um pitch, 20% held back for vias) and met3
(0.68 um, 10% held back) give 3.67 horizontal tracks per um, so 412 tracks for about 360 nets. With rows in them and the
first floorplan's margins the same channels had 91.4 um and about 300 usable tracks, which is why that floorplan
overflowed by 1,400 tracks.

Power
-----

The block grid is met1 rails and met4 straps. The SRAM supply rings are sealed by obstructions on met1 to met4, so
only a via from met5 reaches them, and the chip's met5 straps cross every macro. The block exports the macros' met4
ring stripes as supply pins beside its own met4 straps. For static IR drop each SRAM counts as 4 mW, and the supplies
are fed where the chip's met5 straps cross our met4 straps and the macro rings.

Timing budget
-------------

- Motion loop: 13.333 ns less 0.4 ns uncertainty, setup, the scan mux and 5% derate leaves about 11.5 ns at ss,
  1.60 V, 100 C for about 7 ns of logic.
- SRAM reads: data comes about 0.45 ns after the falling edge (typical view plus 10% derate), so a capture flop beside
  the pins has over 5 ns. Nothing sits between a macro output and its capture flop.
- Unit boundaries and the two cross-die streams are registered, so no path carries logic and more than about 1.2 mm
  of wire.
- Ports: an input with 5.3 ns outside has about 7.6 ns to its first flop. The write-back and prior ports have about
  6.2 ns.
- Ring handshake: the response time is fixed because each return to ``ring_clk`` takes two edges. A request that
  reaches the core's synchronizer just after a ``clk`` edge sets the acknowledge three ``clk`` periods (40 ns) later,
  and the acknowledge must reach the ring node's synchronizer before the ``ring_clk`` edge 50 ns after the request's
  own. The request leg and the acknowledge leg share the 10 ns left, clock-to-output and setup included. Each is
  bounded to 4 ns in the SDC, and 2 ns remain for the clock skew between the registers of each leg in either
  domain. The 13.3 ns bound on every other crossing keeps the held address, data and read data stable two cycles
  before they are read.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both revisions carry 40 spare clusters, so that a later change of function costs only metal
masks. In release 2.0 a cluster holds 2 ``nand2_2``, ``nor2_4``, 2 ``inv_2``, ``and2_2``, 2 ``or2_2``, 2 ``mux2_2``,
``a21o_2``, ``o21a_2``, ``buf_4``, 2 ``diode_2``, 2 ``sdfrtp_1`` and its own tie cell: 720 cells, 2.4% of the
synthesized count. Release 1.2's clusters had 2 ``nor2_2``, one ``or2_2``, one ``mux2_2``, ``xor2_1``, ``a21oi_1`` and
``o21ai_1`` in their place. ECO 1 could not use the last five of those: each takes 45 to 86 fF at ss, 200 to 400 um of
wire, less than a net between clusters needs, and its 19 OR gates had to come from 19 clusters. Every gate of the new
content drives at least 0.15 pF, a second ``or2_2`` and ``mux2_2`` (which makes an XOR with an inverter) take the
place of ``nor2_2`` and ``xor2_1``, and the AND-OR and OR-AND cells have buffered outputs. The count stays the same,
and the area grows by 15 um2 a cluster. They are placed after global placement over the rows of the band, the row gaps and the strips
beside RLB, evenly by a farthest-point rule, with the same names in both revisions; the strips beside DLB get none,
since their tracks are the narrowed revision's tightest. Gate inputs are tied low through the cluster's tie cell and
the gates are dont_touch; the flops have every input and the clock tied low and stay free, because the tree builder
stops on a held flop.

A metal-only change (an ECO) is made on the routed database of each revision: the RTL, model and bench changes are
a patch in ``eco/`` applied to a copy, the patched RTL is synthesized as the reference, and the difference between
the released netlist and the reference, taken between nets that exist in both, is mapped onto the spare masters and
connected on unused spares. New flops take their clock from the nearest ungated leaf of ``clk`` and their reset from
the synchronized core reset. Each ECO has its own sign-off configuration per revision with the same limits, a
``[frozen]`` table that keeps the base layers, placement, ports, pins and outline of the released layout, and goals
of zero cells added, removed, moved and resized. ECO 1 (release 1.3) adds ``STATUS`` bit 4, ``LINE_GAP``.

Release 2.0
-----------

Releases 1.0 to 1.3 meet two of the specification's targets only in part. Throughput was one pixel a cycle inside a
stripe, but every stripe was followed by a flush of 14 line-times that the next stripe did not overlap, so the input
took 695 pixels per kilocycle across stripe boundaries at H = 32 (Design review of babahoyo-mce, SR-3). The latency
was one figure for every pixel only for sources that send each line as one burst, because flush steps ran back to
back (SP-4). Release 2.0 changes the RTL for both, after freeze, as a new all-layer release of both revisions:

- The stripes of a frame run back to back as one schedule (section Schedule), and only the frame's last stripe is
  flushed. ``STRIPES`` gives the number of stripes in a frame.
- The frame-store order is that of the frame's slots, with the segment lengths of section Coefficient slots and
  frame-store order, and a frame reads priors only after a whole frame of the same height and stripe count.
- The flush and filler steps replay the gaps of the frame's last input line from a replay store, and the port holds
  off the next frame until the flush has ended.
- ``LINE_GAP`` (ECO 1 of release 1.3) is part of the RTL, judged at the port, and ``LINE_PATTERN`` reports the
  sources for which the latency is not one figure.

The output values of every pixel and coefficient are those of 1.x. What changes at the ports is timing, the
frame-store word order over a frame, ``STRIPES`` and ``STATUS`` bits 4 and 5. Release 1.3 stays buildable from its
commit, with ECO 1's levels.
