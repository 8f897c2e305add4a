--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,11 +6,10 @@
   meta.hex          32 bit: 0 input words, 1 output words, 2 write-back words, 3 register writes, 4 frames,
                     5 stripe height of the first frame, 6 stripes per frame (0 if frames differ), 7 input words
                     per frame (0 if frames differ), 8 prior source (0 loopback, 1 prior.hex), 9 and 10 prior read
-                    latency before and from frame meta[11], 11 that frame, 12 the line period, in cycles with
-                    pix_in_ready high, that the pauses give every line of a case built for the latency check (0 in
-                    the others), 13 number of reset events, then six words per event: kind (1 core, 2 ring), input
-                    index, output index and count of the words that the core reset may lose, write-back index and
-                    count of the same, then the number of lines in pauses.hex
+                    latency before and from frame meta[11], 11 that frame, 12 1 in a case built for the latency
+                    check (0 in the others), 13 number of reset events, then six words per event: kind (1 core,
+                    2 ring), input index, output index and count of the words that the core reset may lose,
+                    write-back index and count of the same, then the number of lines in pauses.hex
   registers.hex     {frame[7:0], address[15:0], data[15:0]}, frame 0xFF after the last frame
   input.hex         pix_in_data
   output.hex        expected pix_out_data
@@ -24,6 +23,16 @@
                     pix_in_valid low for exactly that many cycles in which pix_in_ready is high (cycles with
                     pix_in_ready low do not count), then offers the word. Every other word follows the previous
                     one at once when pix_in_ready allows. No file: every word follows at once.
+  periods.hex       32 bit, one line per frame of a case built for the latency check: the line period, in cycles
+                    with pix_in_ready high, that the pauses give every line of the frame
+  sink_holds.hex    {cycles[15:0], kind[7:0], index[31:0]}, one line per frame in which the bench holds the
+                    write-back sink: kind 1 from the cycle after input word index is taken until pix_in_ready is
+                    low with a pixel offered, kind 2 from the cycle after output word index is taken until an
+                    output word is more than cycles late (a flush step other than the first of its line-time),
+                    kind 3 the same for the first step of a flush line-time, kind 4 from the cycle after input
+                    word index is taken until an output word is late (a step in the pause before a line), kind 5
+                    for exactly one cycle after input word index is taken, in which a write-back word is offered
+                    (no step held)
 
 A ring access of ring_traffic.hex starts once input word index - 1 has been taken and the access before it has
 been answered, while the source runs on. It is performed before 64 more input words are taken and answered before
@@ -226,6 +235,8 @@
         self.pauses = {}
         self.holds = []
         self.meta = {8: 0, 9: 0, 10: 0, 11: 0, 12: 0}
+        self.periods = []
+        self.sink_holds = []
         self.readback = []
         self.prior_transform = model.identity_transform
         self.frame_starts = []
@@ -386,6 +397,12 @@
     if case.pauses:
         assert all(0 < cycles < 1 << 16 for cycles in case.pauses.values())
         put("pauses.hex", 12, [(index << 16) | cycles for index, cycles in sorted(case.pauses.items())])
+    if case.meta.get(12):
+        assert len(case.periods) == len(frames), "%s: one line period for each frame" % case.name
+        put("periods.hex", 8, case.periods)
+    if case.sink_holds:
+        assert all(0 < kind <= 5 and 0 <= cycles < 1 << 16 for kind, _, cycles in case.sink_holds)
+        put("sink_holds.hex", 14, [(cycles << 40) | (kind << 32) | index for kind, index, cycles in case.sink_holds])
     if case.meta.get(8):
         assert all(w.source < 1 << 26 for w in result["prior_stream"])
         put("prior.hex", 24, [(w.source << 70) | (w.tag << 66) | (int(w.frame_mark) << 65) | (int(w.first_mark) << 64)
@@ -437,14 +454,15 @@
     """Filter on with plausible tables, three frames of three stripes at H = 32 sent back to back, every stream
     ready. The bench takes the throughput figures from it, over each stripe and over each frame. Each line follows
     the line before at once, so the line period is 128 cycles, and the bench also holds pix_in_ready high inside
-    every frame and every pixel to one latency, the next stripe's first pixel coming right after the last pixel of
-    the stripe before."""
+    every frame and every pixel to 14 P + 5, the next stripe's first pixel coming right after the last pixel of the
+    stripe before."""
     case = Case("workload", 202)
     case.registers([(CONTROL, 1), (HEIGHT, 32), (STRIPES, 3)] + realistic_tables())
     for frame in range(3):
         for stripe in range(3):
             case.stripe(workload_image(case.rng, 32, frame, stripe), frame_first=stripe == 0)
-    case.meta[12] = model.COLUMNS
+    case.meta[12] = 1
+    case.periods = [model.COLUMNS] * 3
     case.readback = [STATUS, CONTROL, HEIGHT, STRIPES]
     return case
 
@@ -506,25 +524,25 @@
 
 
 def case_latency():
-    """A source with one line period of 160 cycles through the case, bottom-edge pattern, filter on, four frames of
-    two stripes sent back to back, so that the bench can hold every pixel to one latency. Frames 0 and 1 send each
-    line as one burst, 32 cycles after the previous one ended. Frames 2 and 3 pause one cycle after every 8th pixel
-    and 17 cycles before each line. STATUS is read in frame 1 (clear) and after the run (LINE_GAP only). The L0
-    weight of motion segment 3 lies just above THRESHOLD_HIGH, so that the small motion of the quiet field picks its
-    decay shift by that comparison."""
+    """Five frames of two stripes at H = 16 sent back to back, filter on, bottom-edge pattern, each frame continuing
+    the one before, so that the bench can hold every pixel to 14 P + 5 while the source changes its kind from frame
+    to frame: burst lines (P = 128), a pause of 22 cycles before each line (P = 150), a gap of one cycle before every
+    8th pixel (P = 143), burst lines again, and a pause of 17 cycles with the same gaps (P = 160). The first line of a
+    frame follows the flush of the frame before as soon as pix_in_ready allows. STATUS is read in frame 1 (clear)
+    and after the run (LINE_GAP only). The L0 weight of motion segment 3 lies just above THRESHOLD_HIGH, so that the
+    small motion of the quiet field picks its decay shift by that comparison."""
     case = Case("latency", 505)
     case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables(2) + [(noise_address(0, 3), 184)])
-    for frame in range(4):
+    gaps = [(column, 1) for column in range(8, 128, 8)]
+    kinds = [(0, []), (22, []), (0, gaps), (0, []), (17, gaps)]
+    for frame, (before_line, line_gaps) in enumerate(kinds):
         for stripe in range(2):
             start = case.stripe(bottom_edge_image(case.rng, 16), frame_first=stripe == 0)
-            if frame < 2:
-                case.line_pauses(start, 16, before_line=32, first_line=stripe > 0)
-            else:
-                case.line_pauses(start, 16, before_line=17, gaps=[(column, 1) for column in range(8, 128, 8)],
-                                 first_line=stripe > 0)
+            case.line_pauses(start, 16, before_line=before_line, gaps=line_gaps, first_line=stripe > 0)
             if frame == 1 and stripe == 1:
                 case.traffic("read", STATUS, index=start + 1500)
-    case.meta[12] = 160
+        case.periods.append(model.COLUMNS + before_line + sum(cycles for _, cycles in line_gaps))
+    case.meta[12] = 1
     case.readback = [STATUS]
     return case
 
@@ -541,8 +559,8 @@
     """Gaps that differ from column to column and are the same in every line, so that a replay store entry written
     at its neighbour's pixel sets LINE_PATTERN in the next line, and a wrong entry moves the flush steps of its
     column. Filter on, two frames of two stripes at H = 16 sent back to back, five cycles before each line but the
-    frame's first, so that one line period runs through the case and the bench holds every pixel to one latency,
-    the flushed lines included. STATUS is read in frame 0 and after the run (LINE_GAP set, LINE_PATTERN clear)."""
+    frame's first, so that one line period runs through the case and the bench holds every pixel to 14 P + 5, the
+    flushed lines included. STATUS is read in frame 0 and after the run (LINE_GAP set, LINE_PATTERN clear)."""
     case = Case("replay", 1414)
     case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
     gaps = replay_gaps(case.rng)
@@ -553,7 +571,60 @@
                              first_line=stripe > 0)
             if frame == 0 and stripe == 1:
                 case.traffic("read", STATUS, index=start + 1000)
-    case.meta[12] = model.COLUMNS + 5 + sum(gaps)
+    case.meta[12] = 1
+    case.periods = [model.COLUMNS + 5 + sum(gaps)] * 2
+    case.readback = [STATUS]
+    return case
+
+
+def case_held_steps():
+    """Steps held back by the write-back sink, for the stall outcomes of the interface. Sixteen frames of two stripes
+    at H = 16, filter on, each continuing the one before, with burst lines (P = 128) or a pause of 22 cycles before
+    each line (P = 150). The bench holds the sink from a word of sink_holds.hex until the first held step shows at
+    the port, and then releases it: frame 0 (burst) in line 2 of its second stripe, frame 2 (paused) in line 10,
+    frame 4 (burst) in its last line, frames 5 (burst) and 6 (paused) in the second line-time of their flush, frame 8
+    (paused) at the end of line 14, so that the step is held in the pause before line 15, frame 10 (paused) on the
+    first step of the third flush line-time, and frame 12 (paused) in the second flush line-time for more than the
+    pause. Frame 14 (burst) holds the sink for one cycle only, at the peak write-back demand of its second stripe,
+    which holds no step. Frames 1, 3, 7, 9, 11, 13 and 15 follow a frame with a stall and have none. STATUS is read
+    after the run, clear, since a stall sets neither LINE_GAP nor LINE_PATTERN."""
+    case = Case("held_steps", 1515)
+    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
+    line = model.COLUMNS
+    holds = {0: (1, 18 * line + 40, 0), 2: (1, 10 * line + 40, 0), 4: (1, 31 * line + 20, 0),
+             5: (2, 19 * line + 20, 0), 6: (2, 19 * line + 20, 0), 8: (4, 14 * line + 110, 0),
+             10: (3, 19 * line + 113, 0), 12: (2, 19 * line + 20, 30), 14: (5, 23 * line + 63, 0)}
+    pauses = [0, 0, 22, 22, 0, 0, 22, 0, 22, 22, 22, 0, 22, 22, 0, 22]
+    for frame, before_line in enumerate(pauses):
+        first = len(case.words)
+        for stripe in range(2):
+            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
+            case.line_pauses(start, 16, before_line=before_line, first_line=stripe > 0)
+        case.periods.append(line + before_line)
+        if frame in holds:
+            kind, offset, cycles = holds[frame]
+            case.sink_holds.append((kind, first + offset, cycles))
+    case.meta[12] = 1
+    case.readback = [STATUS]
+    return case
+
+
+def case_held_last_line():
+    """A step held back by the write-back sink in the last input line of a frame with a pause of 22 cycles before
+    each line (P = 150), as frame 4 of held_steps holds one with burst lines. Two frames of two stripes at H = 16,
+    filter on, the second continuing the first without a stall. STATUS is read after the run, clear."""
+    case = Case("held_last_line", 1616)
+    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
+    line = model.COLUMNS
+    for frame in range(2):
+        first = len(case.words)
+        for stripe in range(2):
+            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
+            case.line_pauses(start, 16, before_line=22, first_line=stripe > 0)
+        case.periods.append(line + 22)
+        if frame == 0:
+            case.sink_holds.append((1, first + 31 * line + 20, 0))
+    case.meta[12] = 1
     case.readback = [STATUS]
     return case
 
@@ -985,9 +1056,9 @@
     return case
 
 
-CASES = [case_identity, case_workload, case_stalls, case_gains, case_latency, case_replay, case_core_reset,
-         case_ring_reset, case_registers, case_stripe_errors, case_prior_cases, case_line_gap, case_frame_stripes,
-         case_line_pattern]
+CASES = [case_identity, case_workload, case_stalls, case_gains, case_latency, case_replay, case_held_steps,
+         case_held_last_line, case_core_reset, case_ring_reset, case_registers, case_stripe_errors, case_prior_cases,
+         case_line_gap, case_frame_stripes, case_line_pattern]
 
 
 def main(selected):
@@ -1018,12 +1089,12 @@
 
 
 def line_periods(case):
-    """The period of every line of every stripe but the last line of each frame, from the pauses."""
-    periods = set()
+    """For each frame, the periods of its lines but the last, from the pauses."""
+    periods = []
     for number, start in enumerate(case.frame_starts):
         end = case.frame_starts[number + 1] if number + 1 < len(case.frame_starts) else len(case.words)
-        for first in range(start, end - model.COLUMNS, model.COLUMNS):
-            periods.add(model.COLUMNS + sum(case.pauses.get(i, 0) for i in range(first + 1, first + model.COLUMNS + 1)))
+        periods.append({model.COLUMNS + sum(case.pauses.get(i, 0) for i in range(first + 1, first + model.COLUMNS + 1))
+                        for first in range(start, end - model.COLUMNS, model.COLUMNS)})
     return periods
 
 
@@ -1045,15 +1116,37 @@
             assert ("difference_saturated", None) in frames[1].used[band], band
             assert ("amplitude_above_14_bits", None) in frames[1].used[band], band
         assert ("r1_saturated", None) in frames[2].used[1]
+    if case.meta.get(12):
+        assert line_periods(case) == [{period} for period in case.periods], line_periods(case)
     if case.name == "latency":
-        assert line_periods(case) == {case.meta[12]}, line_periods(case)
+        assert case.periods == [128, 150, 143, 128, 160], case.periods
         assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
         assert status_reads(case, result) == [0] and result["registers"].status == gap
+    if case.name in ("held_steps", "held_last_line"):
+        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
+        assert case.name != "held_steps" or {kind for kind, _, _ in case.sink_holds} == {1, 2, 3, 4, 5}
+        for kind, index, cycles in case.sink_holds:
+            number = frame_of(case.frame_starts, index)
+            frame = frames[number]
+            pause = case.periods[number] - model.COLUMNS
+            line, column = divmod(index - frame.start_index, model.COLUMNS)
+            last_line = len(frame.stripes) * frame.height - 1
+            if kind in (2, 3):
+                # an output word made in one of the flush's first line-times, in which coefficients are still
+                # written back
+                line = line + model.LINE_DELAY - last_line - 1
+                assert 0 <= line < 8, (kind, line, column)
+            elif kind == 4:
+                # late in a line that a pause follows, whose steps make output words
+                assert pause > 0 and model.LINE_DELAY <= line < last_line and column >= 64, (kind, line, column)
+            else:
+                assert column <= 64 and line <= last_line, (kind, line, column)
+            # a hold longer than the pause before each line
+            assert cycles == 0 or kind == 2 and cycles > pause > 0, (kind, cycles, pause)
+        assert result["registers"].status == 0
     if case.name == "workload":
-        assert line_periods(case) == {case.meta[12]}, line_periods(case)
         assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 3 for f in frames)
     if case.name == "replay":
-        assert line_periods(case) == {case.meta[12]}, line_periods(case)
         assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
         gaps = [case.pauses.get(case.frame_starts[0] + column, 0) for column in range(model.COLUMNS)]
         assert all(gaps[c] != gaps[c - 1] for c in range(2, model.COLUMNS)) and gaps[1] != gaps[-1], gaps
