Interface of babahoyo-mce
=========================

This note gives everything that can be seen at the ports and in the registers of ``mce``. The arithmetic behind the
pixels and coefficients is in the specification (Plan of babahoyo-mce, sections Arithmetic and Schedule). A testbench
can be written from these two documents alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 75 MHz (13.333 ns). Every port except the ring ports is sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 20 MHz (50 ns), asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserts asynchronously, released through a synchronizer in ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserts asynchronously, released through a synchronizer in ``ring_clk``.

Each reset may be asserted alone, at any time, for at least two cycles of its own clock. While ``rst_n`` is low,
and at the first three rising edges of ``clk`` after it rises, ``pix_in_ready``, ``prior_ready``, ``pix_out_valid``
and ``wb_valid`` are low. While ``ring_rst_n`` is low, and at the first two rising edges of ``ring_clk`` after it
rises, ``ring_out_valid`` is low and ``ring_in_valid`` is ignored. A transfer offered at the next edge (the fourth of
``clk``, the third of ``ring_clk``) is taken normally.

What a reset of one domain alone does:

- Core reset alone: the pipeline, the registers and the tables return to their reset values, and every pixel,
  coefficient and write-back word in flight is lost. The ring keeps running. A ring access that reaches the block
  while the core is in reset is answered at once with status ``CORE_RESET``. An access that was in progress when the
  core reset asserted is answered with status ``CORE_RESET`` and never replayed if the reset asserted at least two
  ``ring_clk`` periods before the edge that drives byte 0 of its response. If it asserted later, the access had
  already been performed, and the response may report it as performed. A response that had started is completed
  unchanged. After the reset the block drops pixels until a
  frame start (a pixel with bits 15 and 14), and reads no priors until a frame has been written back.
- Ring reset alone: the ring node returns to idle and any access in progress is dropped without a response. A
  write whose request the core had already seen may have been performed, whole. The pipeline, the registers and the
  tables are not touched, so pixel traffic continues unchanged.

The core reset reaches the ring side through a copy that asserts at once and is released through a synchronizer in
``ring_clk``, so a core reset of any length is seen there. The ring reset reaches the core through a two-flop
synchronizer in ``clk``, which sees every ring reset of two ``ring_clk`` cycles or more. A register or table write
is performed whole or not at all, whenever either reset asserts.

Pixel streams
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - ``pix_in_data[15:0]``
     - in
     - west
     - Bits 13:0 pixel, bit 14 frame start, bit 15 stripe start.
   * - ``pix_in_valid``
     - in
     - west
     - The source offers ``pix_in_data``.
   * - ``pix_in_ready``
     - out
     - west
     - The block takes the word in a cycle where valid and ready are both high. Driven from a flop.
   * - ``pix_out_data[15:0]``
     - out
     - east
     - Bits 13:0 pixel, bit 14 frame start, bit 15 stripe start, with the same meaning as at the input. Changes
       only when a word is offered and holds its value while ``pix_out_valid`` is low, during and after a core
       reset too, so that a word lost in the reset never appears on the pins.
   * - ``pix_out_valid``
     - out
     - east
     - The block offers ``pix_out_data``. Once high, valid and data hold until taken.
   * - ``pix_out_ready``
     - in
     - east
     - The sink takes the word in a cycle where valid and ready are both high.

A frame is sent as S stripes of 128 columns by H lines, one stripe after the other, each line by line and each line
from column 0 to 127. H, S and the filter mode are the values of ``HEIGHT``, ``STRIPES`` and ``CONTROL`` in the cycle
in which the block accepts the frame's first pixel at its port. A write that the core performs in an earlier cycle
applies to that frame, one in the same cycle or later to the next frame. Software that waits for the write's response
before it lets the frame start is always in time. The first pixel of a stripe carries bit 15. The first pixel of a
frame's first stripe carries bits 15 and 14. Bit 14 without bit 15 is ignored. A stripe ends by count, after 128 x H
pixels, and a frame after its S-th stripe. The output stripe has the same size, and its first pixel carries bit 15,
and bit 14 as well if its input stripe carried it.

The stripes of a frame run back to back as one schedule. The first pixel of stripe s + 1 is taken in the position
that line H of stripe s would take in a taller stripe, and the last 14 output lines of stripe s are made while the
first 14 lines of stripe s + 1 are taken. Only the frame's last stripe is followed by 14 line-times without input
(the flush), which bring out its last 14 output lines. The flush replays the timing of the frame's last input line:
a flush line-time starts one measured line period after the previous line-time started, and within it the step for
column c comes as many cycles after the step for column c - 1 as the source left between pixels c - 1 and c of that
line (section Line pattern). From the frame's last pixel on, ``pix_in_ready`` stays low until the flush has ended, so
no pixel waits in the input buffer across a flush and the next frame's first pixel is taken into the pipeline as soon
as it is accepted.

Input cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A pixel without bit 15 while no stripe is open, or after the last pixel of a stripe
     - Taken and dropped. ``STATUS.OUTSIDE_STRIPE`` is set. A frame with stripes still to come waits for the next
       stripe start, and the previous stripe's last output lines wait with it.
   * - A pixel with bit 15 but not bit 14 after the last pixel of a stripe that is not the frame's last
     - Starts the frame's next stripe, back to back.
   * - A pixel with bit 15 but not bit 14 after the frame's last stripe, or before the first frame start after a
       core reset
     - Taken and dropped with the rest of its stripe, as pixels outside a stripe. ``STATUS.OUTSIDE_STRIPE``.
   * - A pixel with bit 15 inside an open stripe (a misplaced stripe start)
     - Held at the input. ``STATUS.EARLY_STRIPE`` and ``STATUS.LINE_PATTERN`` are set. The block completes the open
       stripe with zero pixels, paced like flush steps from the current column on, and then treats the held pixel
       as the pixel after the stripe's last one (the cases above and below).
   * - A pixel with bits 15 and 14 before the frame's last stripe has ended, at a stripe boundary or misplaced
     - Ends the frame early. The open stripe is completed if needed and flushed like a last stripe, and the pixel
       then starts a new frame. The next frame reads no priors, because the frame store holds a short frame.
   * - A stripe whose first pixel lacks bit 15 (a missing flag)
     - Each of its pixels is taken and dropped as above, until a pixel with bit 15 arrives.
   * - ``HEIGHT``, ``STRIPES`` or ``CONTROL`` written during a frame
     - The running frame keeps the values latched at its first pixel. The new values apply from the next frame
       start.

Latency. The pipeline advances in steps: a step takes one input position and gives one output position. Output pixel
(line n, column c) of a stripe is produced by the step that takes input position (line n + 14, column c) of the
frame's schedule, which is a pixel of the same stripe for n < H - 14, a pixel of the next stripe (line n + 14 - H) or
a flush step otherwise, and leaves two cycles after that step when the output is ready. The latency is counted from
the rising edge of ``clk`` that takes the input pixel to the edge that takes its output pixel with ``pix_out_ready``
high, and P is the line period of section Line pattern, at most 65,535 cycles. A longer period sets
``LINE_PATTERN``, and the latency of that frame is not specified.

Every pixel of a frame is stepped exactly three cycles after the cycle in which the port accepted it, with an output
and a write-back that are always ready and a prior stream that keeps up. The flush line-times replay the frame's last
input line one line period apart (section Line pattern), and the first pixel of a frame's next stripe is stepped by
the same rule. For a source that keeps one line period P and one pattern of gaps inside its lines through a whole
frame, the first line of each stripe starting one period after the last line of the stripe before, each output pixel
therefore leaves 14 P + 5 cycles after its input pixel:

.. list-table::
   :header-rows: 1

   * - Source within the frame
     - P (cycles)
     - Latency (cycles)
   * - Burst lines, each line's first pixel in the cycle after the previous line's last pixel
     - 128
     - 14 P + 5, which is 1,797
   * - A pause before each line, gaps inside the lines, or both
     - more than 128
     - 14 P + 5

The figure holds in frames sent back to back and in frames of several stripes. A source may change its kind or its
period from one frame to the next without setting ``LINE_PATTERN``, since lines are compared only within a frame.
Every pixel of a frame then has the latency of that frame's own P. The flush after a frame replays that frame's
period, so its last 14 output lines keep its latency, and the next frame's first pixel is taken only once that flush
has ended. A pause between frames changes neither frame's latency. Sources that change their period or gaps inside a
frame set ``LINE_PATTERN`` (section Line pattern). A pause between two stripes of a frame delays the earlier stripe's
last 14 output lines by the pause, and a frame that stops after a stripe that is not its last keeps that stripe's
last 14 lines in the block until the next frame start ends the frame.

Stalls. An output, a write-back or a prior stream that is not ready can hold a step back. Steps still come in order,
at most one a cycle, and never before their pixel's rule, so every pixel that waits behind a held step is stepped
later than the rule, by as many cycles as steps were held back (k below). The input buffer holds four pixels, and
with the three-cycle rule it has no room for a later step while the source sends a pixel a cycle: from the cycle
after the first held step, ``pix_in_ready`` is low for k cycles, and a source that offers pixels then waits. Pixels
accepted after ``pix_in_ready`` rises again are stepped by the rule. The outcomes, for a source that waits while
``pix_in_ready`` is low:

.. list-table::
   :header-rows: 1

   * - Stall
     - Outcome
   * - k steps held back inside a frame while the source sends, with burst lines or with a pause before each line
     - ``pix_in_ready`` is low for k cycles. The output pixels made by the later steps from input pixels accepted
       before the first of those cycles leave k cycles late (14 P + 5 + k). Every other pixel of the frame, its flush
       included, keeps 14 P + 5, because the source itself moved by k cycles.
   * - k steps held back while the port takes no pixel, in the pause before a line
     - ``pix_in_ready`` stays high while three pixels or fewer wait. If the first held step comes in the cycle in
       which the port takes the line's last pixel, four wait, and ``pix_in_ready`` is low in the pause for about k
       cycles, which a source in its pause does not see. Only the pixels already waiting are stepped k cycles late,
       and their output pixels leave at 14 P + 5 + k. The next line is stepped by the rule.
   * - k steps held back in the frame's last input line while the source sends
     - As inside the frame for the output pixels that the last line's steps make. The first flush line-time
       follows the last input line as any flush line-time follows the one before (next row), so the flush is d
       cycles late: d = k with burst lines, and with a pause of p cycles before each line d = k - p where k is
       larger than p and 0 otherwise. The output pixels of the frame's last 14 lines leave at 14 P + 5 + d from
       input pixels accepted before ``pix_in_ready`` fell and at 14 P + 5 + d - k from those accepted after it. With
       d = 0 the last 14 output lines keep the frame's line timing.
   * - k flush steps held back
     - The held step and the later steps of its flush line-time come k cycles late. The next line-time starts one
       period after the first step of the line-time before, or in the cycle after that line-time's last step if
       that is later. With burst lines every later flush step is therefore k cycles late, and so is every later
       step after a held first step of a line-time. With a pause of p cycles before each line, a held step other
       than the first delays the next line-time by k - p cycles where k is larger than p, and not at all otherwise.
   * - Any of these in a frame
     - ``pix_in_ready`` stays low until the delayed flush has ended, and the next frame is stepped by the rule, at
       14 P + 5 from its first output pixel on.

``LINE_GAP`` is judged in cycles with ``pix_in_ready`` high, and ``LINE_PATTERN`` leaves out the cycles in which a
pixel waits at the port (section Line pattern), so a stall sets neither.

Release 2.1 (before ECO 2) steps a frame's first pixel three cycles after it was accepted and every other pixel two
cycles after, once a cycle in which the port is ready and the source offers nothing has let the input buffer catch
up. Its latency is 14 P + 5 for burst lines, which never leave such a cycle, and 14 P + 4 for every source with P
above 128, which has one before the frame's second line.

Throughput. With every stream ready and the prior stream keeping up, the block takes one pixel and gives one pixel
every cycle over a whole frame, stripe boundaries included. Only the flush after a frame's last stripe takes no
input.

Frame store streams
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - ``prior_data[63:0]``
     - in
     - west
     - Four prior coefficients, coefficient i in bits 16i+15 to 16i, coefficient 0 first in stream order.
   * - ``prior_first``
     - in
     - west
     - The word is the first of a stripe's coefficients.
   * - ``prior_frame``
     - in
     - west
     - The word is the first of a frame's coefficients. Set together with ``prior_first``.
   * - ``prior_tag[3:0]``
     - in
     - west
     - The frame tag that the frame's words carried on ``wb_tag``. Read with ``prior_frame``.
   * - ``prior_valid``
     - in
     - west
     - The frame store offers a word.
   * - ``prior_ready``
     - out
     - west
     - The block takes the word when valid and ready are both high. Driven from a flop.
   * - ``wb_data[63:0]``
     - out
     - east
     - Four filtered coefficients, packed as ``prior_data``. Like ``pix_out_data``, changes only when a word is
       offered and holds its value while ``wb_valid`` is low.
   * - ``wb_first``
     - out
     - east
     - The word is the first of a stripe's coefficients.
   * - ``wb_frame``
     - out
     - east
     - The word is the first of a frame's coefficients. Set together with ``wb_first``.
   * - ``wb_tag[3:0]``
     - out
     - east
     - Frame tag, the same on every word of a frame. The first frame written back after a core reset has tag 0,
       and each later one the next tag in the sequence 1, 2, ..., 15, 1, 2, ..., so 0 marks a restart.
   * - ``wb_valid``
     - out
     - east
     - The block offers a word. Once high, valid, data, marks and tag hold until taken.
   * - ``wb_ready``
     - in
     - east
     - The frame store takes the word when valid and ready are both high.

Every stripe of a frame with the temporal filter on produces 168 x H filtered coefficients, 42 x H words, and the
frame's words go out in the frame-store order of the specification (section Coefficient slots and frame-store
order), which is the order of a single stripe of S x H lines: the last three level-1 rows of each stripe come
between the first level-0 rows of the next. ``wb_first`` marks the word that holds a stripe's first coefficient
(level 0, row 0, columns 0 to 3), and ``wb_frame`` the frame's first word. From the frame's first mark to the second
there are 42 x H - 48 words, from each later mark to the next 42 x H, and from the last mark to the frame's end
42 x H + 48 (42 x H in a frame of one stripe). The order needs no addresses. The frame store outside is expected to
keep each frame written back as one stream, with its words, marks and tag, and to offer the frames on the prior
stream in the order in which they were written, each from its ``wb_frame`` word on. It may offer a frame's words as
soon as they have been written, and may drop the rest of an older frame once it has offered the newer frame's
``prior_frame`` word. When a ``wb_frame`` word carries tag 0, the block has been reset, and the store drops every
frame still queued for reading. A frame with the filter off writes nothing back and reads nothing.

The block reads priors only in a frame that continues a written-back one: the filter is on in this frame and was on
in the previous frame, the previous frame ran all its stripes, ``HEIGHT`` and ``STRIPES`` are the same, and no core
reset came in between. Such a frame starts with its first prior word marked ``prior_frame`` and tagged with the
previous frame's tag, and expects ``prior_first`` on the word that begins each later stripe, exactly as many words
after the previous mark as the write-back put between them. The words from one mark up to the next are called a
segment below. In every other frame with the filter on, each coefficient is taken as it is (no prior) and the
block writes back normally. In every frame, a ``prior_frame`` word whose tag is that of the running frame, and that
arrives after the running frame's first write-back word was taken, is the start of the next frame's priors: it is
held at the input until the next frame start. Every other word that the block does not expect is discarded. A
discarded word for which the cases below give no status may set ``STATUS.PRIOR_DISCARDED``.

Prior cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The frame's first prior word lacks ``prior_frame``, or carries another tag (an older frame)
     - Words are discarded until a ``prior_frame`` word with the expected tag arrives. The pipeline waits.
       ``STATUS.PRIOR_DISCARDED``.
   * - The word where a later stripe's mark is due lacks ``prior_first``
     - The segment runs without priors. Words are discarded up to the next marked word, which is held for the next
       segment. ``STATUS.PRIOR_DISCARDED``.
   * - A marked word arrives before the segment is complete (the stored stripe was shorter)
     - The marked word is held. The priors taken so far are used, and the rest of the segment runs without priors.
       ``STATUS.PRIOR_SHORT``. The held word starts the next segment's priors if it carries only ``prior_first``.
   * - A ``prior_frame`` word where a later stripe's mark is due (the stored frame had fewer stripes)
     - If it carries the running frame's tag it is held, otherwise it is discarded. The rest of the frame runs
       without priors. ``STATUS.PRIOR_SHORT``.
   * - A frame ended early by a frame start
     - Its open stripe becomes its last, and that stripe's last three level-1 rows, which the stored frame keeps in
       the next segment, run without priors. The rest of the stored frame is discarded at the next frame start.
   * - The frame store never offers the expected frame mark
     - The pipeline waits for it. The frame store must offer every frame written back, in order.
   * - The prior stream is slower than the pipeline
     - The pipeline waits, no data is lost. The prefetch buffers hide about 256 cycles of read latency, at a frame
       start as at peak demand (Integration of babahoyo-mce, section Port budgets).
   * - The write-back sink is not ready
     - The pipeline waits once the write-back buffer is full.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - ``ring_in_data[7:0]``
     - in
     - north
     - Byte from the previous node, sampled on ``ring_clk``.
   * - ``ring_in_valid``
     - in
     - north
     - The byte is valid.
   * - ``ring_out_data[7:0]``
     - out
     - north
     - Byte to the next node, driven from a flop.
   * - ``ring_out_valid``
     - out
     - north
     - The byte is valid, driven from a flop.

A packet is six bytes on six consecutive cycles with ``ring_in_valid`` high. A cycle with valid low ends any
partial packet, which is then dropped.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Bit 7 zero, bits 6:0 hop count
     - Bit 7 one, bits 6:0 zero
   * - 1
     - Bit 6 write
     - Bit 6 as in the request, bits 1:0 status, other bits 0
   * - 2, 3
     - Address, high byte first
     - Address
   * - 4, 5
     - Write data, high byte first
     - Read data, or the write data

A request with a non-zero hop count is passed on with the count less one, one cycle after each byte arrived.
Responses (bit 7 of byte 0 set) are passed on unchanged, one cycle after each byte arrived. A request with a hop count of zero is
taken by this block, which performs the access and then sends the response as the next packet it drives. The ring
carries one request at a time: the master sends a request only after the previous response has returned. Bytes that
arrive while the block sends a response are dropped. A packet not for this block whose byte 0 would be passed on at
one of the six edges that drive a response is dropped with all its bytes, including those that arrive after the
response.

The response time is fixed. When the request's last byte is sampled from ``ring_in_data`` at rising edge n of
``ring_clk``, the block drives byte 0 of the response on ``ring_out_data`` with ``ring_out_valid`` at edge n + 9, and
bytes 1 to 5 at edges n + 10 to n + 14. The access crosses to ``clk`` and back twice (request up, acknowledge up,
request down, acknowledge down), each time through a two-flop synchronizer, and with ``clk`` at 75 MHz three ``clk``
periods are shorter than one ``ring_clk`` period, so each return to ``ring_clk`` takes exactly two edges whatever the
phase between the clocks. A response that would start while the block passes on another packet waits for the edge
after that packet's last byte. A request that meets a core reset is answered with ``CORE_RESET`` no later than edge
n + 9 (at edge n + 3 when the core is already in reset).

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Performed.
   * - 1
     - ``CORE_RESET``
     - The core was in reset, or a core reset cut the access. Not performed, never replayed. A read returns 0.
   * - 2
     - ``NO_REGISTER``
     - No register at this address. A write does nothing, a read returns 0.

Registers
---------

Registers are 16 bits wide. Bits not listed read as 0 and ignore writes, except that the clamping of ``HEIGHT`` and
``NOISE`` applies to the whole 16-bit value written. A register write takes effect in the core cycle in which the
core performs it. A table entry that is looked up in that same cycle gives its old value, and every later lookup
gives the new one. Lookups happen inside the pipeline, so the first coefficient that sees a new value cannot be
told from the ports, and one coefficient can see the old weight in its decay and the new one in its blend. Software
that needs an exact boundary changes a table while no frame is running.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - 15:0
     - 0x4D43
     - Read only. Writes are ignored with status ``OK``.
   * - 0x0001
     - ``CONTROL``
     - 0 ``FILTER_ON``
     - 0
     - Temporal filter and frame store on. Latched at each frame start.
   * - 0x0002
     - ``HEIGHT``
     - 10:0
     - 1024
     - Stripe height H in lines. A written value is rounded down to a multiple of 4 and clamped to 16 to 1024, and
       reads back as stored. Latched at each frame start.
   * - 0x0003
     - ``STATUS``
     - 5:0
     - 0
     - Sticky events, each cleared by writing 1 to it: bit 0 ``EARLY_STRIPE``, bit 1 ``OUTSIDE_STRIPE``, bit 2
       ``PRIOR_DISCARDED``, bit 3 ``PRIOR_SHORT``, bit 4 ``LINE_GAP`` (release 1.3 on), bit 5 ``LINE_PATTERN``
       (release 2.0 on). Bits not yet implemented in a release read as 0. An event in the cycle of the clearing
       write sets the bit again. Bits 0 to 3 are judged inside the block, at the head of the input buffer and in
       the prefetch, so the delay from the pixel or prior word that sets one of them to the register is not
       specified.
   * - 0x0004
     - ``STRIPES``
     - 6:0
     - 1
     - Stripes in a frame, S. A written value is clamped to 1 to 64 and reads back as stored. Latched at each frame
       start. Release 2.0 on; before it the address has no register.
   * - 0x0100 + 0x100 b + i
     - ``NOISE[b][i]``
     - 8:0
     - 256
     - Blend weight of band b (0 for L0, 1 for L1, 2 for G2) for motion segment i (0 to 15), in 1/256. A written
       value above 256 is stored as 256.
   * - 0x0110 + 0x100 b + i
     - ``SLOPE[b][i]``
     - 11:0
     - 256
     - Gain slope of band b for amplitude segment i, in 1/256.
   * - 0x0120 + 0x100 b + i
     - ``INTERCEPT[b][i]``
     - 15:0
     - 0
     - Gain intercept of band b for amplitude segment i, two's complement.
   * - 0x0130 + 0x100 b
     - ``THRESHOLD_LOW[b]``
     - 8:0
     - 64
     - Lower weight threshold of the motion decay.
   * - 0x0131 + 0x100 b
     - ``THRESHOLD_HIGH[b]``
     - 8:0
     - 192
     - Upper weight threshold of the motion decay.
   * - 0x0132 + 0x100 b
     - ``SHIFTS[b]``
     - 11:0
     - 0x421
     - Decay shifts: bits 3:0 below the lower threshold, 7:4 between, 11:8 at or above the upper threshold.

Line gaps
---------

``STATUS.LINE_GAP`` tells software that the source paused inside a line. From release 2.0 it is judged at the port
alone. It is set in every cycle in which all of the following hold:

* ``pix_in_ready`` is high and ``pix_in_valid`` is low.
* A stripe is open at the port. It opens with the acceptance of a pixel that starts a stripe by the input cases
  above (a stripe start that will be dropped opens none), counts as open from the third cycle after that
  acceptance, and closes once 128 x H pixels have been accepted into it, when the next stripe opens, or when a
  stripe start that opens no stripe is accepted.
* The number of pixels accepted into the stripe, its first included, is not a multiple of 128.

The flag reaches the register two cycles after the cycle of the gap. Writing 1 to bit 4 clears it, and a core reset
clears it. A ring reset leaves it as it is.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Each line sent as one burst of 128 pixels, with any pause between lines or between stripes
     - Clear.
   * - A burst source while the output, the write-back or the prior stream stalls the block
     - Clear. ``pix_in_ready`` falls when the input buffer is full, and the source keeps its pixel offered.
   * - A pause of one cycle or more between two pixels of the same line while ``pix_in_ready`` is high, in any
       stripe of a frame, the first lines of a later stripe included
     - Set.
   * - A pause in the first two cycles after a stripe's first pixel
     - Not seen. A pause that lasts longer is seen from the third cycle.
   * - A misplaced stripe start from a burst source
     - Clear. The held pixel and up to three more wait in the buffer with ``pix_in_ready`` low until the open stripe
       has been completed.
   * - Pixels dropped outside a stripe (a missing stripe flag, a stripe start after the frame's last stripe, or a
       stripe start without bit 14 after a core reset)
     - Clear, because no stripe is open.
   * - A pause that reaches the register in the cycle of a write that clears bit 4
     - Set again.
   * - A core reset
     - Clear. The flag counts again from the next frame start, since stripes before it are dropped.

Line pattern
------------

The latency is fixed for a source that keeps one line period and one pattern of gaps through a frame. From release
2.0, ``STATUS.LINE_PATTERN`` tells software that a source broke that rule. For each line of a stripe the block
measures, at the port:

* the gap before pixel c (c from 1 to 127): the cycles with ``pix_in_valid`` low since pixel c - 1 of the line was
  accepted;
* the line's period: the cycles from the cycle that accepts the line's first pixel up to the cycle that accepts the
  first pixel of the frame's next line, which may be line 0 of the next stripe, less the cycles in which a pixel
  waits (``pix_in_valid`` high and ``pix_in_ready`` low).

A cycle in which a pixel waits counts in neither, and a cycle with ``pix_in_ready`` low in which the source offers
nothing counts as the source's own, so stalls of the block change neither figure. The gaps of the
line being taken are kept in a replay store of 127 entries of 4 bits, which also paces the flush (section Pixel
streams). The flag reaches the register three cycles after the cycle that accepts the pixel concerned when:

* a pixel of the frame's second or a later line has a gap other than the gap before the same column in the frame's
  line before it,
* a gap is longer than 15 cycles, the most that an entry holds (the flush then replays it as 15),
* the first pixel of the frame's third or a later line ends a period other than the period of the line before,
* the first pixel of the frame's second or a later line ends a period longer than 65,535 cycles, the longest that
  the flush replays, or
* a misplaced stripe start is accepted (section Pixel streams).

Lines are compared only within a frame, across its stripe boundaries. A line ended early by a misplaced stripe start
is not compared with the next. Writing 1 to bit 5 clears the flag, and a core reset clears it. A ring reset leaves it
as it is. Until the frame's second line has started, flush and filler steps run back to back within a
line-time, and their line-times start 128 cycles apart.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Burst lines with the same period through the frame, stripes back to back, frames with any pause between
       them
     - Clear.
   * - The same pattern of gaps in every line of a frame, with the same period
     - Clear, although ``LINE_GAP`` is set.
   * - A burst source, or one with a pause before each line, while the output, the write-back or the prior stream
       stalls the block
     - Clear.
   * - A pause between two stripes of a frame, or between two lines, longer than between the other lines
     - Set by the first pixel after the pause, unless that pixel starts one of the frame's first two lines.
   * - A line period longer than 65,535 cycles
     - Set by the first pixel after it.
   * - Two lines of a frame whose gaps differ
     - Set.
   * - A gap longer than 15 cycles
     - Set.
   * - A misplaced stripe start
     - Set, together with ``EARLY_STRIPE``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - ``scan_en``
     - in
     - south
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - south
     - Bypasses the reset synchronizers and holds the SRAM chip selects inactive.
   * - ``scan_in[16:0]``
     - in
     - south
     - Chain inputs: 0 to 15 on ``clk``, 16 on ``ring_clk``.
   * - ``scan_out[16:0]``
     - out
     - south
     - Chain outputs, driven by the last flop of each chain.

In functional mode ``scan_en`` and ``test_mode`` are held low.
