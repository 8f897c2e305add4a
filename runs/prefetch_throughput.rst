Prefetch throughput and timing
==============================

The first bench run through sign-off (record First bench run) showed the step waiting for priors about once in
sixteen steps, in stripes that read priors only.

Cause. The drain sequencer, which reads the ping-pong halves and feeds the three band FIFOs in frame-store order,
advanced one slot position a cycle, the same as the step's top rate, so it never caught up after a bubble. At peak
demand (line-times with L0, L1 and G2 rows) its read loop ran short as well: an 8-entry unpack buffer against a
read-to-use loop of 4 cycles gave a bubble every 8 steps. The band FIFOs hid the first four, and every later bubble
held the step, about 13 times in each peak line-time.

Fix. The sequencer walks two columns a cycle (L0 of both, then L1 and G2 of the odd one), which is twice the step's
top rate, with a 16-entry unpack buffer and a registered credit count. Its real limit is now the read rate of two
coefficients a cycle against 1.75 at peak. The same change took the counters and the 42 x H multiply off the fill and
drain decisions (pointer compares, a line count and a word-in-line count instead).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f0ddc59)
     - After
   * - Bench runs passing
     - 10 of 11
     - 11 of 11
   * - Workload, input and output pixels per kilocycle
     - 979, 978
     - 1000, 1000
   * - Workload, input pixels per kilocycle across stripe boundaries (H = 32)
     - 683
     - 695
   * - Prefetch worst path alone, ss 1.60 V 100 C (ns)
     - 11.62
     - 7.46
   * - Prefetch area alone (um2)
     - 30,875
     - 35,806

The figure across stripe boundaries is low because the bench's stripes are only 32 lines and each is followed by a
14-line flush (SR-3 in the design review); at H = 1024 the flush costs 1.4%.

A starved prior stream (one word in fifteen cycles) in the unit loopback shows a stripe losing its priors while the
previous stripe's unmarked words are still being discarded, with the old and the new prefetch alike. That follows
the interface's rules and is left as it is.
