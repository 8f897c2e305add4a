Design review of babahoyo-mce
=============================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again
after the specification changed the frame store and the input rules. Each row gives the case that failed, how
serious it was, what we changed, and the run or assertion that covers it. Runs are those of the top-level testbench
(``+test=NAME``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - G1, G2 and L1 all fell in one line-time: DLB saw 224 reads and 64 writes in 128 steps, and the step would
       stall 32 cycles every fourth line.
     - serious
     - Level-1 vertical reduce in the odd line-time 4r + 7, L1 and the level-1 rebuild in 2k + 11, D = 14. DLB peaks
       at 176 accesses a line-time.
     - Wrapper assertions on port use in every run; throughput figures of ``workload``.
   * - DR-2
     - The stripe-bottom flush needed mirrored input lines that no memory still held.
     - serious
     - Flush steps carry no data; each level mirrors its own stored lines at the stripe bottom by addressing.
     - ``latency`` (bottom-edge pattern, every line of each stripe against the model).
   * - DR-3
     - A gain index from the top bits of a 16-bit magnitude reached only 4 of its 16 segments.
     - serious
     - The segment is the leading-one position of the magnitude.
     - ``gains`` (every segment of every band against the model); branch coverage of the segment select.
   * - DR-4
     - The rebuilt level 1 wrapped in its 16-bit store at high detail and residual gain (36000 became -29536).
     - serious
     - R1 saturated to 16 bits before the RLB write, in the RTL and the model.
     - ``gains`` (bright edge at maximum gains).
   * - DR-5
     - A two-phase ring handshake replayed or invented an access after a reset of one side.
     - serious
     - Four-phase handshake with both halves idle at reset, each reset synchronized into the other domain, held
       data without reset, a cut access answered as failed.
     - ``core_reset`` and ``ring_reset`` (after odd and even access counts, then an access in the first cycle).
   * - DR-6
     - The prior stream had no marker, so a mode change in a flush or a mid-frame reset shifted every later frame's
       priors.
     - serious
     - Stripe and frame marks on both frame-store streams, mode registers applied at frame start, filter off after
       reset, priors read only in a frame that continues a written-back one.
     - ``stripe_errors`` (mode change near a stripe end), ``core_reset``, ``prior_cases``.
   * - DR-7
     - A height change in mid-stripe lost the stripe end, and a misplaced or missing flag had no outcome.
     - serious
     - Height latched at frame start, stripes end by count, stated outcomes for a misplaced and a missing flag.
     - ``stripe_errors``.
   * - DR-8
     - The narrowed band could not carry the traffic past DLB.
     - serious
     - Prior path 32 bits after the pin registers, shared L1 and G2 bus, soft blockages in the channels, narrowed
       outline taken through global routing with the first netlist.
     - Global routing run of the narrowed floorplan (runs table).
   * - DR-9
     - The SRAM supply rings cannot be reached below met5.
     - serious
     - The chip's met5 straps cross every macro; the macros' met4 ring stripes are exported as supply pins.
     - Grid, macro and IR checks of the first full sign-off run.
   * - DR-10
     - The ping-pong hides about 256 cycles of read latency, not several hundred.
     - moderate
     - The plan and the interface state 256 cycles; a longer latency stalls the step without loss.
     - ``stalls`` (prior latency under and over 256 cycles).
   * - DR-11
     - Flush lines at one step a cycle left about 1200 cycles early, so latency was fixed in steps but not in time.
     - moderate
     - Flush line-times paced at the stripe's measured input line period.
     - ``latency`` (throttled source, every output line start against 14 input line periods).

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the filter on, a height change from 512 to 1024 left the prefetch waiting for a stripe mark that had
       already passed, and the step never fired again. A stray stripe flag did the same a frame later.
     - serious
     - Priors are read only in a frame that continues a written-back one with the same height. An early mark is
       held and the rest of the stripe runs without priors. A misplaced flag completes its stripe with zero pixels,
       so the stored stripe keeps its length.
     - ``prior_cases``, ``stripe_errors``.
   * - SR-2
     - Stripe marks did not say which stripe, so after a core reset near a stripe end the frame store stayed one
       stripe out of step for good, with no error.
     - serious
     - Frame marks ``prior_frame`` and ``wb_frame``. After a reset or a filter restart the prefetch realigns only at
       a frame mark that follows the frame's own first write-back word, and the frame store moves its read side at
       ``wb_frame``.
     - ``core_reset``, ``prior_cases``.
   * - SR-3
     - The 14 flush line-times after every stripe cost 1.4% of the frame time at H = 1024 and halve the input rate
       at H = 16, which the in-stripe throughput figure does not show.
     - moderate
     - Release 2.0: the stripes of a frame run back to back as one schedule, and only the frame's last stripe has a
       flush (plan, section Schedule). ``STRIPES`` gives the stripes of a frame.
     - ``workload`` (the in-frame figure, a goal of the limits), ``frame_stripes``.
   * - SR-4
     - The plan both latched the height at each stripe start and applied it at the next frame start.
     - moderate
     - The height is latched at frame start only and holds for every stripe of the frame.
     - ``stripe_errors`` (height written in mid-stripe and in mid-frame).

Review of the specification
---------------------------

The specification that added frame marks, frame-start latching and the filler rule was reviewed in the same way,
by a reviewer who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - After a core reset in stripe 4 of a frame, the next frame without priors kept the old frame's
       ``prior_frame`` word, which arrived 400,000 cycles later, and every later frame then filtered against a frame
       two frames old with no error.
     - serious
     - A four-bit frame tag on both streams. Only a frame mark with the expected tag is taken, and the frame store
       drops its queue when the tag sequence restarts.
     - ``core_reset``, ``prior_cases``.
   * - SP-2
     - A response and a request for this node were alike until byte 1, but byte 0 had to be forwarded before byte 1
       was seen.
     - moderate
     - The response flag moved to bit 7 of byte 0.
     - ``registers`` (pass-through of a response and of a request with a hop count).
   * - SP-3
     - A core reset of two ``clk`` cycles fell between two ``ring_clk`` edges, so the ring side never saw it and
       the core replayed the write.
     - moderate
     - Each cross-domain reset copy asserts asynchronously and releases through the destination's synchronizer.
     - ``core_reset`` (a two-cycle reset pulse during an access).
   * - SP-4
     - With a source that leaves a gap after every pixel, flushed pixels left up to 127 cycles early.
     - moderate
     - Release 2.0: the flush replays the gaps of the frame's last input line from a replay store of 127 entries
       (plan, section Frame end and errors), and ``LINE_PATTERN`` reports sources whose pattern changes.
     - ``latency`` (burst lines at a fixed period, and a gap pattern over two frames sent back to back, every pixel
       against one figure).
   * - SP-5
     - A ping-pong half that never fills, at the end of a stripe, was never drained, and the flush deadlocked.
     - moderate
     - A half goes to the drain when full or when it holds the stripe's last word.
     - ``workload``, ``prior_cases`` (H = 20 leaves a part-filled half).
   * - SP-6
     - The condition that keeps the narrowed revision within 48% had been dropped. A cell area of 260,000 um2 gives
       48.4%.
     - moderate
     - Restored in section Sizes and margins of the plan: at least 275,400 um2, else the base outline is sized for
       48% narrowed.
     - Trial synthesis record in runs/.
   * - SP-7
     - After a core reset in mid-frame, stripes without a frame flag ran with the reset height, so every stripe of
       the frame ended early and was filled with zeros.
     - moderate
     - After a core reset the input drops pixels until a frame start.
     - ``core_reset``.
   * - SP-8
     - The instant at which a frame latches ``HEIGHT`` and ``CONTROL`` was not defined, and a misplaced flag was
       "not taken" although ready comes from a flop.
     - minor
     - Latched when the frame's first pixel is accepted at the port; a misplaced flag is held at the input.
     - ``stripe_errors``.
   * - SP-9
     - Clamping of ``HEIGHT`` and ``NOISE`` conflicted with writes ignoring unlisted bits (512 could store 0 or 256).
     - minor
     - Clamping applies to the whole written value.
     - ``registers``.
   * - SP-10
     - Gain segment 15 was unreachable, because coefficients stay within 16383 in magnitude.
     - minor
     - The top octave is split into segments 14 and 15.
     - ``gains``.
   * - SP-11
     - "Reads and writes on alternate steps" did not fit AL1 (96 reads in some line-times) or the ping-pong fill.
     - minor
     - One access a cycle on port 0.
     - Wrapper assertions.
   * - SP-12
     - The first coefficient that sees a table write cannot be told from the ports.
     - minor
     - Stated as free; software changes tables between frames for an exact boundary.
     - ``registers`` (a table write during traffic that the running frame does not reach).
   * - SP-13
     - The latency statement left out stalls from the frame-store streams.
     - minor
     - Condition added.
     - ``latency``.
   * - SP-14
     - A core reset while a response was being sent had no outcome.
     - minor
     - A response that has started completes unchanged.
     - ``core_reset``.

Review of the narrowed floorplan
--------------------------------

The floorplan was designed again for the narrowed outline and reviewed from the requirements and the plan alone
before it was adopted.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The core now reaches to one row of the die edges, so the frozen outline gives 38.1% starting utilization
       (base) and 43.5% (narrowed), not 40% and about 47%. The plan's 40.0% for the first margins read 39.2% with
       plain 10 um margins.
     - moderate
     - No change: the outline stays as frozen at 40%, and shrinking the core at the sides to read 40% again would
       give no cell more room. The plan states the margins that gave 40.0%, and the floorplan check holds the base
       to at most 40% and the narrowed revision to at most 48%.
     - ``make check-floorplan`` in CI.
   * - FR-2
     - Pooled tracks hid a short channel: the south channel beside DLB (45.8 um, 168 tracks) carried AL1, DLB's
       port 1 and all 64 prior data pins, about 187 nets, while the north one (66.5 um, 244 tracks) carried about
       180.
     - moderate
     - West pins placed by load: 28 of the 32 prior data pairs at the south channel, the rest with the pixel input
       at the north one, so both channels fill alike. With a row strip at each macro edge and the channels reaching
       past DLB's end, the narrowed revision has no global-routing overflow.
     - Global routing of the narrowed revision (runs/narrowed_floorplan.rst).
   * - FR-3
     - At two tracks the 64 prior data pins span 85.7 um and the write-back pins 91.1 um, more than the channels
       they are placed at.
     - moderate
     - Intended: a group longer than its channel continues along the macro's face, within the band of the narrowed
       revision. The plan now says so.
     - ``make compare-pins``; detailed routing of both revisions.
   * - FR-4
     - With no rows beside DLB, the read-data capture flops of DLB, AL0 and AL1 stand 150 to 540 um from the pins,
       where the budget assumed flops beside them.
     - moderate
     - A first sign-off run confirmed it: 108 read-data pins of AL0, AL1 and DLB were over their capacitance limit.
       Each empty channel now keeps a 5.44 um strip of rows along each macro edge, where repair buffers every pin.
       SRAM-side figures rest on the typical-only SRAM view and are estimates.
     - Sign-off timing of both revisions.
   * - FR-5
     - Chains stitched by location give the narrowed revision another chain order, so its netlist differs from the
       base's.
     - moderate
     - Both revisions have the same chains, flop for flop: they are stitched by location in the narrowed placement,
       where wires are scarcer, and the base revision takes them from its chain list.
     - ``[frozen]`` logic of ``mce_narrow``; ``make scan-shift VARIANT=narrow``.
   * - FR-6
     - The rows between DLB and the west core edge were closed in by DLB and the row-less channels, so their rails
       formed a piece of the grid of their own.
     - minor
     - That column has no rows. The east column beside RLB keeps its straps.
     - ``make check-power-sources`` (block grid in one piece).
   * - FR-7
     - Several sizes were inexact: the north row moves 55.2 um, not 57.3; the rows stand at grid positions 5.2 to
       10.4 um from the die edges; the 91.4 um of channel in the first floorplan could not be derived from the plan
       (the grid rule with plain 10 um margins gives 98.4).
     - minor
     - The plan gives the actual offsets, the macro table, and the 91.4 um as measured in the first floorplan.
     - None needed.
   * - FR-8
     - Orientations and x positions were left open, and in the row macros two port-1 address bits and the chip
       select are not on the far edge.
     - minor
     - The plan tabulates orientation and position of every macro and says how port 1 is tied off.
     - ``make check-floorplan`` (orientation, port edges).

Review of the clock structure after release 1.0
-----------------------------------------------

The designed top level of the clk tree (structure 3 in Designed top level of the clk tree, in the runs: a spine to
32 taps of free registers, a spine below each clock gate, the step gates on a feed buffer in the middle of the band,
and delay cells that bring every branch to the latest) was reviewed from the requirements and the plan alone, after
it had been taken through routing and a sign-off timing run of the base revision. Two faults were known before it,
from the review of the plan's clock paragraph (CR-1, CR-2). The structure was not adopted, and release 1.1 keeps the
tree builder's tree without clkbuf_4, so CS-1 to CS-5 stand as conditions for any later designed top level.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - Copying the step gates moves 2,045 register clock pins to new nets, so the narrowed revision's ``[frozen]``
       logic check against release 1.0 fails unless the base changes too, and the scan chains may need new lockup
       latches.
     - serious
     - No gate is copied: structure 3 kept each step gate single and fed it early, and release 1.1 keeps the 1.0
       netlist and chains. Both revisions are released again as 1.1, and 1.0 stays buildable from its commit.
     - ``[frozen]`` check of ``mce_narrow`` and the scan shift run of both revisions in the 1.1 sign-off run.
   * - CR-2
     - Port budgets count from the mean arrival at the port registers, so a change of latency passes every block
       check, while a chip balanced to 1.0 would clock the port registers early (about 1.25 ns at ss for a 3.5 ns
       tree).
     - serious
     - The integration notes give each revision's mean latency per corner for 1.1 beside 1.0's, and the timing
       models are rebuilt from the 1.1 layouts and compared with the block's timing.
     - ``make views`` and ``make check-views`` on both 1.1 layouts; the latency table of Integration notes of
       babahoyo-mce, from the 1.1 recorded run.
   * - CS-1
     - The core reset synchronizer and the configuration tables' registers share only the root, and the tables
       sit a gate, a buffer and delay cells deeper: removal failed at every corner (65 to 209 of 2,492 reset pins,
       worst -0.085 ns at ss). The ring reset's copy in the core is arranged the same way.
     - serious
     - Not adopted. A later structure must clock the reset synchronizers no earlier than the latest branch, or
       repair removal with hold on extracted wires.
     - Sign-off slack check of structure 3 (Designed top level of the clk tree, section Structure 3 through
       routing).
   * - CS-2
     - The balance was chosen on placement parasitics at ss alone: the spread rose from 0.27 ns at the tree stage
       to 0.51 ns after routing, and at ff from 0.15 to 0.24 ns, more than the 0.059 ns hold miss that followed
       (33 endpoints, ``u_prefetch.band_fifo`` to ``u_temporal0.present_1``).
     - serious
     - Not adopted. A later structure must choose its delay cells on extracted wires with both corners, and repair
       hold at ff in both modes after routing.
     - The same run.
   * - CS-3
     - Every branch is padded to the step-gate branch (0.77 + 0.58 + 0.78 + 2.30 = 4.43 ns at the tree stage), so
       3.5 ns would need the step gate's own tree over 1,312 registers to take 1.37 ns instead of 2.3; the narrowed
       revision gained 0.003 ns, at the cost of 273 delay cells that toggle every cycle.
     - serious
     - Not adopted, for this reason among others. The insertion stays listed as open in signoff/pending.
     - ``make clocks`` on both revisions (the same record).
   * - CS-4
     - Dedicated feed wires from the middle of the band to every gate raised global-routing overflow at the
       routing stage from 30 to 78 tracks in the base revision and from 11 to 51 in the narrowed one, whose
       floorplan was chosen around the tracks beside DLB.
     - moderate
     - Not adopted. A later structure takes each gate's clock from the spine near the gate.
     - Routing stage of both revisions (the same record).
   * - CS-5
     - The ten SRAM clock pins hang on a nearby net of free registers but are outside the balance and the clock
       figures, so a macro and the flop that captures its falling-edge read may sit on branches up to the spread
       apart.
     - moderate
     - Not adopted. For the tree builder's tree that stays, the SRAM clock pins hang on the nearest ungated leaf
       as in 1.0, and the read paths are timed by the sign-off command at every corner.
     - Sign-off slack check of the 1.1 recorded run.

Review of the spare cells and ECO 1
-----------------------------------

The spare cells of release 1.2 and the first metal-only change on them (ECO 1, ``STATUS.LINE_GAP``) were reviewed
from the requirements and the plan alone, before the scripts were written. The spare cells passed every check that
was traced (the narrowed revision's ``[frozen]`` logic check, equivalence, the ECO's keep list).

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SC-1
     - A fresh synthesis of the patched RTL matches the 1.2 netlist only at register names, so mapping the changed
       registers' whole fan-in cones means rebuilding the bit-4 read multiplexer from 13 logic gates a cluster.
     - serious
     - The difference is taken between nets that exist in both netlists and mapped by a synthesis run limited to
       the spare masters. A changed pin of an existing register is written as its old net combined with a small
       function proved by SAT, built where possible from old decodes: read data bit 4 became the old net OR the
       old STATUS read decode AND the new flag, two gates. A first trial that cut only at equal nets needed 265
       reference cells.
     - ECO 1, in the runs (trial mapping on the 1.2 databases); equiv and ``[frozen]`` of ``mce_eco1`` and
       ``mce_narrow_eco1`` in the recorded run.
   * - SC-2
     - A rule on the step side ("a step of columns 1 to 127 waits for a pixel") sets LINE_GAP for a burst source
       after a misplaced stripe start, or when an output or prior-stream stall refills the input buffer more slowly
       than the step drains it.
     - moderate
     - LINE_GAP is judged at the port: set only when ``pix_in_ready`` is high, ``pix_in_valid`` low, and the pixels
       accepted so far end inside a data line of the open stripe (Interface of babahoyo-mce, section Line gaps).
     - The bench's ``line_gap`` run (burst source under output and write-back stalls, prior-stream stalls, a
       misplaced start: clear; one gap in a line: set; clearing write, ring reset, core reset) on the patched RTL
       and on both ECO netlists.
   * - SC-3
     - The strips beside DLB get no cluster, so their cells are far from any spare: about 340 um by the plan's
       figures.
     - moderate
     - Stated as the exception. DLB is flush with the core's west edge, so the west end of the strips is 720 to
       760 um from a cluster in a straight line; ECO 1 reads the buffered ``pix_in_valid`` there through a spare
       ``buf_4`` that stands 788 um (base) and 726 um (narrowed) from the net's driver, Manhattan.
     - Spare cells, in the runs (distance from every logic cell to its nearest cluster).
   * - SC-4
     - ``rst_n`` is the only core reset net that the plan names; a flag flop reset from it would release
       asynchronously to clk, which the crossings check fails.
     - moderate
     - The ECO stage takes each new flop's reset from the nearest buffer of the synchronized core reset, found
       from the net that the reference netlist uses, and stops if a new register's reset is anything else.
     - Crossings check of ``mce_eco1`` and ``mce_narrow_eco1``.

Review of stripes back to back and the replayed flush
-----------------------------------------------------

The schedule of release 2.0 was reviewed by a reviewer who had the requirements, the plan and the 1.x specification,
and worked it through stripe and frame boundaries, the frame store, the status bits and the budgets. The segment
lengths were worked again while the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - H = 32, burst lines, a pause of 1,000 cycles between stripes 0 and 1: output lines 18 to 31 of stripe 0 are
       made in stripe 1's first line-times and leave 1,000 cycles late with no status bit set. A flush of its own
       after a time-out would keep the latency but make the frame-store order depend on the source's timing.
     - serious
     - The order stays a function of ``HEIGHT`` and ``STRIPES``. The latency is stated for sources that keep one
       line period and gap pattern through a frame, and ``LINE_PATTERN`` (``STATUS`` bit 5) is set when a line
       starts off its period, its gaps differ from the line before, or a gap exceeds the replay store.
     - ``line_pattern`` (a pause between stripes sets the bit, output correct); ``latency``, ``replay`` and
       ``workload`` (every pixel against one latency figure).
   * - RB-2
     - H = 32: the mark of stripe 1 comes after 1,296 of stripe 0's 1,344 words, with 192 L1 priors of stripe 0
       still to come, so the 1.x prior rules hold the mark and set ``PRIOR_SHORT`` at every boundary.
     - serious
     - The prefetch counts each segment from ``STRIPES`` and its number and hands the words after a mark to the old
       stripe's tail and the new stripe by the slot schedule. The review gave the marks as 42 H - 48 words apart
       inside a frame and 42 H in the last stripe; that holds for frames of two stripes. Counted over the slots,
       a later segment also holds the previous stripe's last three L1 rows, so the segments are 42 H - 48 words
       after the first mark, 42 H after each later one and 42 H + 48 after the last, and the specification gives
       those.
     - ``prior_cases`` (frames of several stripes with a correct store and with a stripe cut short).
   * - RB-3
     - A frame's last stripe followed at once by the next frame: up to four pixels are accepted into the input
       buffer during the 14 flush line-times and leave about 28 P after acceptance instead of 14 P.
     - serious
     - From the frame's last pixel, ``pix_in_ready`` stays low until the flush has ended.
     - ``latency``, ``replay`` and ``workload`` (frames back to back, every pixel against one figure, ready low
       through each flush).
   * - RB-4
     - Under the 1.3 rule, stripe 1 opens only after stripe 0's last flush step, at the end of stripe 1's line 13,
       so a pause in stripe 1's line 5 leaves ``LINE_GAP`` clear.
     - moderate
     - ``LINE_GAP`` is judged at the port: the stripe whose pixels the port takes counts as open from the third
       cycle after its first pixel, and only the frame's last stripe has a flush.
     - ``line_gap`` (a pause in an early line of a frame's second stripe).
   * - RB-5
     - Frame A of 4 stripes and frame B of 8, same height: B reads A's store, its stripe 4 expects a mark where A's
       last stripe had no tail, and B's stripe-3 L1 tail loses priors or takes A's.
     - moderate
     - A frame reads priors only after a whole frame of the same ``HEIGHT`` and ``STRIPES``.
     - ``prior_cases`` (``STRIPES`` changed between frames).

Review of one latency for every source (release 2.2, ECO 2)
-----------------------------------------------------------

The metal-only change of release 2.2 was reviewed by a reviewer who had the requirements and the plan with its
section on ECO 2. The change itself held: with the frame's first step kept three cycles after acceptance and no
catching up at an idle port cycle, every source of one period and gap pattern gets 14 P + 5.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - Burst lines (P = 128), H = 64, two stripes, the write-back not ready for one cycle in stripe 0's line 10: the
       plan claimed that the latency comes back after a stall, but the step never runs faster than the port, so
       the review expected every later pixel and the flush at 14 P + 6, with no flag set.
     - serious
     - The rule is stated for an output and a write-back that are always ready and a prior stream that keeps up,
       and the interface states the outcome of a stall. The review assumed that the port keeps taking a pixel a
       cycle. The input buffer holds four pixels and, at three cycles from acceptance to step, has no room for a
       held step, so ``pix_in_ready`` is low for as many cycles as steps were held, the source waits, and only
       the output pixels made by later steps from inputs taken before the stall leave late (14 P + 5 + k); the
       rest of the frame, its flush and the next frame keep 14 P + 5. A buffer with room for the delay would need
       more flops than the spares hold, and shedding the backlog in other ways would move the source's timing.
     - ``latency`` (five frames that change kind, every pixel against 14 P + 5) and ``held_steps`` (write-back
       stalls that hold steps in mid-frame with burst lines and with a pause before each line, a step held in the
       pause before a line, and one cycle of write-back not ready at the peak demand, which holds no step, each
       followed by a frame back on 14 P + 5), run on the patched RTL and on both ECO netlists.
   * - EC-2
     - P = 150, H = 64, one stripe, the prior stream empty for 5 cycles from two cycles after the last pixel is
       accepted: the last pixels are stepped 5 cycles late, no later pixel exists to work the delay off, and output
       lines 50 to 63 leave at 14 P + 10.
     - moderate
     - Stated as an outcome. The first flush line-time follows the last input line as every flush line-time
       follows the one before: one period after its first step, or in the cycle after its last step if that is
       later. A stall in the last line delays the flush by k with burst lines, and with a pause of p before each
       line by k - p where k is larger than p and not at all otherwise, so in the case above (k = 5, p = 22) lines
       50 to 63 keep 14 P + 5. A held flush step delays the rest of its line-time and, with burst lines, at a
       line-time's first step or by more than the pause, the later line-times. No new mechanism in metal.
     - ``held_steps`` and ``held_last_line``: a stall in the frame's last input line with burst lines (flush k
       late) and with a pause of 22 (flush on time, the pixels accepted after the stall at 14 P + 5 - k), and stalls
       inside the flush with burst lines and with a pause before each line (a held first step of a line-time, and
       k = 35 over a pause of 22), every flush line against the stated outcome. The case above, a stall after the
       frame's last pixel was accepted, is not run. The first form of the paused last-line check, written when this
       row had the flush paced from the last pixel's step, failed on the patched RTL.
   * - EC-3
     - make rebuilds the 2.1 database before the ECO; a rebuild under another tool version or thread count places
       one cell elsewhere, the ``[frozen]`` check compares the ECO with that same rebuild and passes, and the metal
       masks do not fit the 2.1 wafers.
     - serious
     - A digest of each released 2.1 layout (every cell's name, master, place and orientation, die, rows and the
       GDS layers below li1) is committed with the ECO, and the ECO stops before mapping when the rebuild differs;
       the sign-off command's ``rebuilt`` check of each ECO level compares the same two digests.
     - ``make released-check`` in the ECO build of both revisions, seen to fail on a layout with one cell moved by
       one site; ``rebuilt`` of ``mce_eco2`` and ``mce_narrow_eco2``.

The reviewer also found the plan's reach figure wrong: the strips beside DLB hold no clusters, so the input unit's
nearest clusters could be 350 um away in the band. The mapping found a difference of one gate input, moved to the
constant of a spare cluster's tie cell about 100 um away (Release 2.2, in the runs).

Review of the release 2.3 repairs
---------------------------------

One reviewer had the requirements, the plan and the interface with the repaired input pacing, ping-pong arbitration,
ring crossing and handshake bound, and worked them through by hand and with small models of the RTL's rules. The
ready rule, the 17-bit period, the order and counts of the prefetch, the ring resets (both together, in either
release order, and a short core reset) and the 10 ns derivation held. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - One stripe, burst lines, the store's first word 300 cycles after the frame's first step: with every read
       ahead of a write, the drain catches the fill in a half, both then share the macro at half a word a cycle,
       and the same repeats in every later half, 9,510 stall cycles over an H = 256 frame in the model, against 285
       with writes first.
     - serious
     - Reads go ahead of writes only in the frame's first half, which holds 256 words, and in PP1 when the drain
       reaches it with at most 128 of PP1's words still to write. Otherwise a write goes first, and a drain that
       caught up waits for the rest of that half, possibly once more at the start of the next, and then runs a half
       behind (plan, section Frame store).
     - ``prior_late_start``, ``prior_late_early``, ``prior_late_half_end`` and ``prior_late_pause`` (the store's
       first word of a reading frame 300 cycles late, and 600-cycle pauses after 200, 1,000 and 2,000 words): at
       most one stretch of ``pix_in_ready`` low per late event (0, 357, 288 and 313 cycles), where the reads-first
       RTL of commit 564a604 stalled in 838 and 78 stretches in the first and last. A pause after 1,400 words
       (``prior_late_mid``, ``make bench-case``) stalls in two stretches, 9 and 34 cycles, as the plan states; it
       stays out of the runs and in the pending list.
   * - RV-2
     - P = 150, H = 64, the output holding k steps from the cycle in which the port takes the last pixel of line
       62: four pixels wait, ``pix_in_ready`` is low for k cycles of the source's pause, the port counts a period
       of 150 - k, sets ``LINE_PATTERN``, and the flush is paced k cycles short a line.
     - serious
     - The period and the gaps leave out only the cycles in which a pixel waits (valid high, ready low); a cycle
       with ready low in which the source offers nothing counts as the source's own.
     - ``held_line_end`` (k = 1 and 3 from the cycle that takes the last pixel of line 62) and ``held_gaps`` (a
       hold of 10 steps on a source with gaps): ``LINE_PATTERN`` clear and flush line-times 150 cycles apart, where
       564a604 started them 149 apart and set ``LINE_PATTERN`` on the source with gaps.
   * - RV-3
     - ``STRIPES`` = 2, a frame start after stripe 0: the port takes up to four of the new frame's pixels during
       the old frame's flush, they overwrite replay-store entries 1 to 3, which the flush replays, and they wait
       across it. With a new frame that has 3-cycle gaps the old frame's last lines drift by up to 126 cycles.
     - moderate
     - Not mended in release 2.3, which repairs the listed faults only; it dates from release 2.0 and stands in the
       pending list (``cut_frame_replay``). A repair holds the port from such a frame start to the end of the flush.
     - Not run.
   * - RV-4
     - After a core reset, misplaced stripe starts in line 0 of stripes 0 and 1 of a frame of three stripes: the
       filler of stripe 1 is paced by a port period that was never written in the frame (no reset), in silicon up
       to 65,535 cycles a filler line.
     - moderate
     - The input unit keeps the port's period of its own frame and paces at 128 cycles until the port has written
       one in that frame.
     - ``filler_unmeasured``: every filler line-time 128 cycles after the one before. On 564a604 the bench's
       watchdog stops the run, since the two-state simulator starts the period register at 0, which paces a filler
       line at 65,534 cycles.
