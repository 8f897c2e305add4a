diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,6 +17,8 @@
   ring_traffic.hex  {index[23:0], kind[7:0], status[7:0], address[15:0], data[15:0]}, kind 0 write, 1 read,
                     2 write cut by a ring reset, 3 write cut by a core reset
   prior.hex         {source[25:0], prior_tag[3:0], prior_frame, prior_first, prior_data[63:0]}
+  stripes.hex       {first input index[31:0], input words taken into the stripe[31:0]}, one line per stripe
+  pauses.hex        input indices before which the source pauses while pix_in_ready is high
 
 Run from anywhere: python3 model/make_cases.py [case ...]
 """
@@ -211,6 +213,7 @@
         self.readback = []
         self.prior_transform = model.identity_transform
         self.frame_starts = []
+        self.pauses = []
         self.known = model.Registers()
 
     def registers(self, writes):
@@ -239,6 +242,10 @@
         self.words.extend(stripe_words)
         return start
 
+    def pause(self, index):
+        """The source pauses before input word index, through the ring traffic at that index."""
+        self.pauses.append(index)
+
     def loose_words(self, count):
         self.words.extend(int(v) for v in self.rng.integers(0, model.PIXEL_MAX + 1, size=count))
 
@@ -342,6 +349,9 @@
             status, value = final.read(address)
             lines.append((status << 32) | (address << 16) | value)
         put("readback.hex", 10, lines)
+    put("stripes.hex", 16, [(s.start_index << 32) | len(s.pixels) for f in frames for s in f.stripes])
+    if case.pauses:
+        put("pauses.hex", 8, case.pauses)
     if case.meta.get(8):
         assert all(w.source < 1 << 26 for w in result["prior_stream"])
         put("prior.hex", 24, [(w.source << 70) | (w.tag << 66) | (int(w.frame_mark) << 65) | (int(w.first_mark) << 64)
@@ -680,8 +690,68 @@
     return case
 
 
+def case_line_gap():
+    """STATUS.LINE_GAP from a burst source, filter on, H = 16. The bench stalls the output and the write-back in frame
+    0 and slows the prior stream in frame 1. Frame 2 starts its second stripe at line 6, column 37 of its first.
+    Frame 3 pauses one cycle in line 3, clears bit 0 and then bit 4, pauses in line 10 through a write that clears
+    bit 4, has a ring reset at the start of line 13, and is cut by a core reset in line 2 of its second stripe. Frame 4
+    pauses once in line 5. Its second stripe clears bit 4, pauses before line 3 through a read, which empties the
+    input buffer, pauses for one cycle just after column 0 of that line, clears bit 4 again and pauses once in line 9.
+    The cut comes before any write-back of the stripe is due, because the bench holds the write-back sink 16 words
+    before a core reset and a burst source leaves the input buffer too little room for that."""
+    case = Case("line_gap", 1111)
+    tables = realistic_tables()
+    case.registers([(CONTROL, 1), (HEIGHT, 16)] + tables)
+    for frame in range(2):
+        for stripe in range(2):
+            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
+            if frame == 1 and stripe == 0:
+                case.traffic("read", STATUS, index=start + 600)
+
+    image = [int(p) for p in workload_image(case.rng, 16, 2, 0).ravel()]
+    image[0] |= model.STRIPE_FLAG | model.FRAME_FLAG
+    case.frame_starts.append(len(case.words))
+    case.words.extend(image[:6 * 128 + 37])
+    start = case.stripe(workload_image(case.rng, 16, 2, 1))
+    case.traffic("read", STATUS, index=start + 1000)
+
+    start = case.stripe(workload_image(case.rng, 16, 3, 0), frame_first=True)
+    case.pause(start + 3 * 128 + 50)
+    case.traffic("read", STATUS, index=start + 800)
+    case.traffic("write", STATUS, 0x01, index=start + 900)
+    case.traffic("read", STATUS, index=start + 1000)
+    case.traffic("write", STATUS, 0x10, index=start + 1100)
+    case.traffic("read", STATUS, index=start + 1200)
+    case.pause(start + 10 * 128 + 77)
+    case.traffic("write", STATUS, 0x10, index=start + 10 * 128 + 77)
+    case.traffic("read", STATUS, index=start + 10 * 128 + 77)
+    case.traffic("read", STATUS, index=start + 1600)
+    case.ring_reset(start + 13 * 128)
+    case.traffic("read", STATUS, index=start + 13 * 128)
+    case.words.extend(partial_stripe(workload_image(case.rng, 16, 3, 1), 300))
+    case.core_reset()
+
+    case.registers([(CONTROL, 1), (HEIGHT, 16)] + tables)
+    start = case.stripe(workload_image(case.rng, 16, 4, 0), frame_first=True)
+    case.traffic("read", STATUS, index=start + 500)
+    case.pause(start + 5 * 128 + 20)
+    case.traffic("read", STATUS, index=start + 1500)
+    start = case.stripe(workload_image(case.rng, 16, 4, 1))
+    case.traffic("write", STATUS, 0x10, index=start + 100)
+    case.pause(start + 3 * 128)
+    case.traffic("read", STATUS, index=start + 3 * 128)
+    case.pause(start + 3 * 128 + 1)
+    case.traffic("read", STATUS, index=start + 3 * 128 + 60)
+    case.traffic("write", STATUS, 0x10, index=start + 3 * 128 + 160)
+    case.traffic("read", STATUS, index=start + 3 * 128 + 260)
+    case.pause(start + 9 * 128 + 64)
+    case.meta.update({9: 0, 10: 600, 11: 1})
+    case.readback = [STATUS]
+    return case
+
+
 CASES = [case_identity, case_workload, case_stalls, case_gains, case_latency, case_core_reset, case_ring_reset,
-         case_registers, case_stripe_errors, case_prior_cases]
+         case_registers, case_stripe_errors, case_prior_cases, case_line_gap]
 
 
 def main(selected):
@@ -690,7 +760,7 @@
         if selected and name not in selected:
             continue
         case = builder()
-        result = model.run_stream(case.words, case.accesses, case.resets, case.prior_transform)
+        result = model.run_stream(case.words, case.accesses, case.resets, case.prior_transform, case.pauses)
         check_case(case, result)
         if os.environ.get("CASE_DETAIL"):
             for frame in result["frames"]:
@@ -737,6 +807,15 @@
         assert [[s.prior_count for s in f.stripes] for f in frames] == [
             [0, 0], [2432, 2688], [2688, 2528, 0], [2688, 0, 2688], [2688, 2688], [2688], [0, 0], [3360]]
         assert frames[6].discards == [(672 + 42 * 16, 2 * 34 * 128)]
+    if case.name == "line_gap":
+        assert [(f.continuing, len(f.stripes), f.stripes[-1].cut) for f in frames] == [
+            (False, 2, False), (True, 2, False), (True, 2, False), (True, 2, True), (False, 2, False)]
+        statuses = [value for (status, value), (_, kind, address, _) in zip(result["responses"], case.accesses)
+                    if kind == "read" and address == STATUS]
+        early = model.STATUS_EARLY_STRIPE
+        gap = model.STATUS_LINE_GAP
+        assert statuses == [0, early, early | gap, gap, 0, gap, gap, gap, 0, gap, 0, gap, 0], statuses
+        assert result["registers"].status == gap
 
 
 if __name__ == "__main__":
diff -ruN a/model/mce_model.py b/model/mce_model.py
--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -19,6 +19,8 @@
 STATUS_OUTSIDE_STRIPE = 2
 STATUS_PRIOR_DISCARDED = 4
 STATUS_PRIOR_SHORT = 8
+STATUS_LINE_GAP = 16
+STATUS_MASK = 0x1F
 
 OK = 0
 CORE_RESET = 1
@@ -258,7 +260,7 @@
         elif name == "height":
             self.height = min(max(data & ~3, 16), 1024)
         elif name == "status":
-            self.status &= ~data & 0xF
+            self.status &= ~data & STATUS_MASK
         elif name == "noise":
             self.noise[band][index] = min(data, 256)
         elif name == "slope":
@@ -502,13 +504,15 @@
             for i, (tag, frame_mark, first_mark, data) in enumerate(words)]
 
 
-def run_stream(words, accesses=(), resets=(), prior_transform=identity_transform):
+def run_stream(words, accesses=(), resets=(), prior_transform=identity_transform, pauses=()):
     """Runs a whole stimulus through the block.
 
     words: pix_in_data words. accesses: list of (index, kind, address, data) ring accesses performed before input
     word `index` is taken (kind "write", "read", "cut_ring" or "cut_core"). resets: input indices at which a core
     reset is asserted (after that many words). prior_transform(frame, words, first_source) gives the prior words that
-    the frame store offers for one written-back frame.
+    the frame store offers for one written-back frame. pauses: input indices before which the source leaves
+    pix_in_valid low while pix_in_ready is high, for at least one cycle and through every access at that index.
+    Any other source is taken to send each line as one burst.
     """
     registers = Registers()
     frames = []
@@ -520,6 +524,8 @@
     access_pointer = 0
     access_log = []
     reset_set = sorted(resets)
+    pause_set = set(pauses)
+    gap_events = []
 
     def apply_accesses(index):
         nonlocal access_pointer
@@ -559,6 +565,16 @@
         current_frame.stripes.append(stripe)
 
     for index, word in enumerate(words):
+        if index in pause_set:
+            if index in reset_set:
+                raise ModelError("pause at word %d, where a core reset is asserted: its order with the reset depends "
+                                 "on timing" % index)
+            taken = 0 if stripe is None else len(stripe.pixels)
+            if 1 <= taken <= 3:
+                raise ModelError("pause after word %d of a stripe: whether it is seen depends on the previous flush "
+                                 "and on its length" % (taken - 1))
+            if taken % COLUMNS != 0:
+                gap_events.append(index)
         if index in reset_set:
             if stripe is None:
                 raise ModelError("core reset at word %d with no stripe open: the lost words depend on timing" % index)
@@ -658,17 +674,25 @@
                                      % (access_index, name, band, index, frame.number))
 
     # status and access responses, replayed in order: resets, then accesses, then events at one word index
+    # A line gap lasts through the accesses at its index, so it sets the flag before and after each of them.
     timeline = []
     for index, bit in status_events + prefetch.events:
         timeline.append((index, -1 if bit == "reset" else 1, 0, bit))
     for position, entry in enumerate(access_log):
         timeline.append((entry[1], 0, position, entry))
+        if entry[1] in gap_events:
+            timeline.append((entry[1], 0, position + 0.5, STATUS_LINE_GAP))
+    for index in gap_events:
+        timeline.append((index, 0, -1, STATUS_LINE_GAP))
     timeline.sort(key=lambda item: item[:3])
     status_value = 0
     responses = {}
     for index, phase, _, payload in timeline:
-        if phase != 0:
-            status_value = 0 if payload == "reset" else status_value | payload
+        if isinstance(payload, str):
+            status_value = 0
+            continue
+        if isinstance(payload, int):
+            status_value |= payload
             continue
         number, access_index, kind, address, data, state = payload
         state.status = status_value
@@ -692,7 +716,8 @@
         "registers": registers,
         "responses": [responses[n] for n in sorted(responses)],
         "prior_stream": prefetch.stream,
-        "status_events": sorted(status_events + prefetch.events, key=lambda e: e[0]),
+        "status_events": sorted(status_events + prefetch.events + [(index, STATUS_LINE_GAP) for index in gap_events],
+                                key=lambda e: e[0]),
     }
 
 
@@ -707,10 +732,10 @@
     return transform
 
 
-def refusal(words, accesses, resets=(), prior_transform=identity_transform):
+def refusal(words, accesses, resets=(), prior_transform=identity_transform, pauses=()):
     """The model's refusal message for a stimulus, or 'accepted'."""
     try:
-        run_stream(words, accesses, resets, prior_transform)
+        run_stream(words, accesses, resets, prior_transform, pauses)
     except ModelError as error:
         message = str(error)
         print("     refused: %s" % message)
@@ -999,6 +1024,42 @@
               [(16, True), (16, True), (24, False)])
         check("misplaced frame start status", result["registers"].status, STATUS_EARLY_STRIPE)
 
+    def scenario_line_gaps():
+        # a pause counts only inside a data line of an open stripe, and a clearing write during a pause leaves the
+        # flag set
+        words, starts = stimulus([(2, 16), (1, 16)], 21)
+        words = [9, 10] + words
+        first, second, third = starts[0] + 2, starts[0] + 2 + 16 * COLUMNS, starts[1] + 2
+        height = [(0, "write", 0x0002, 16)]
+        inside = first + 3 * COLUMNS + 50
+        accesses = height + [(inside + 200, "read", 0x0003, 0), (inside + 300, "write", 0x0003, 0x0F),
+                             (inside + 400, "read", 0x0003, 0), (inside + 500, "write", 0x0003, 0x10),
+                             (inside + 600, "read", 0x0003, 0)]
+        result = run_stream(words, accesses, pauses=[inside])
+        check("pause inside a line, then 0x0F and 0x10 written", [value for _, value in result["responses"][1::2]],
+              [STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE, STATUS_LINE_GAP, 0])
+
+        outside = [1, first, first + 4 * COLUMNS, second, second + 15 * COLUMNS, third]
+        result = run_stream(words, height, pauses=outside)
+        check("pauses outside stripes and at line starts", result["registers"].status, STATUS_OUTSIDE_STRIPE)
+        for name, index in (("after word 3", third + 4), ("after column 0 of line 1", third + COLUMNS + 1),
+                            ("before the last word", third + 16 * COLUMNS - 1)):
+            result = run_stream(words, height, pauses=[index])
+            check("pause %s of a stripe" % name, result["registers"].status, STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE)
+        message = refusal(words, height, pauses=[second + 2])
+        check("pause after word 1 of a stripe is refused", message.startswith("pause after word 1 of a stripe"), True)
+
+        during = [(inside, "write", 0x0003, 0x12), (inside, "read", 0x0003, 0)]
+        result = run_stream(words, height + during, pauses=[inside])
+        check("clearing write during a pause", result["responses"][-1], (OK, STATUS_LINE_GAP))
+
+        cut = inside + 700
+        after_reset = height + [(inside + 200, "read", 0x0003, 0), (cut, "write", 0x0002, 16),
+                                (cut + 500, "read", 0x0003, 0)]
+        result = run_stream(words[:cut] + words[third:], after_reset, resets=[cut], pauses=[inside])
+        check("core reset clears", [value for _, value in result["responses"][1::2]],
+              [STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE, 0])
+
     for name, scenario in (
             ('stream identity', scenario_stream_identity),
             ('filter on at weight 256', scenario_filter_on_at_weight_256),
@@ -1011,6 +1072,7 @@
             ('ping-pong half', scenario_ping_pong_half),
             ('core reset', scenario_core_reset),
             ('latching at the frame start', scenario_latching_at_the_frame_start),
+            ('line gaps', scenario_line_gaps),
     ):
         try:
             scenario()
