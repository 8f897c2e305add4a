--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -24,6 +24,19 @@
   localparam int FLUSH_STEPS = LINE_DELAY * COLUMNS;   // the flush after a frame's last pixel, one step a cycle at most
   localparam int DRAIN_CYCLES = 8;                // ready cycles that surely empty the input buffer
 
+  // LATENCY
+  localparam int STEP_AFTER_TAKE = 3;             // cycles from the port taking a pixel to its step
+  localparam int OUTPUT_AFTER_STEP = 2;           // cycles from a step to its output pixel, with the output ready
+  localparam int LATENCY_BEYOND = STEP_AFTER_TAKE + OUTPUT_AFTER_STEP;   // cycles beyond 14 line periods
+  localparam int HOLD_LIMIT = 2000;               // cycles within which a held write-back sink must hold a step
+
+  // KINDS OF SINK_HOLDS.HEX
+  localparam int HOLD_SENDING = 1;                // a step held while the source sends
+  localparam int HOLD_FLUSH = 2;                  // a flush step other than the first of its line-time
+  localparam int HOLD_FLUSH_FIRST = 3;            // the first step of a flush line-time
+  localparam int HOLD_PAUSE = 4;                  // a step held in the pause before a line
+  localparam int HOLD_ONE_CYCLE = 5;              // the sink not ready for one cycle alone
+
   // CASE SIZES
   localparam int META_SIZE = 64;
   localparam int REGISTER_SIZE = 8192;
@@ -105,6 +118,7 @@
   logic [71:0] traffic_entry [TRAFFIC_SIZE];
   logic [63:0] stripe_entry [MARK_SIZE * 8];      // {first input index, words taken into the stripe}
   logic [47:0] pause_entry [PAUSE_SIZE];          // {input index, ready cycles without a pixel before it}
+  logic [31:0] period_entry [MARK_SIZE];          // line period of each frame
   int unsigned input_total;
   int unsigned output_total;
   int unsigned writeback_total;
@@ -114,7 +128,6 @@
   int unsigned stripe_total;
   int unsigned pause_total;
   int unsigned frame_total;
-  int unsigned line_period;                       // of every line in a case held to one latency, or 0
   int unsigned script_words;
 
   // STRUCTURE OF THE CASE
@@ -130,6 +143,7 @@
   int unsigned frame_stripe_count [MARK_SIZE];
   logic        frame_regular [MARK_SIZE];         // all stripes sent in full, no core reset in the case
   int unsigned frame_words [MARK_SIZE];
+  int unsigned frame_period [MARK_SIZE];          // in cycles with pix_in_ready high, in a case held to the latency
 
   // RESULTS
   int unsigned error_count = 0;
@@ -141,6 +155,8 @@
   int unsigned source_index = 0;                  // words taken
   int unsigned source_limit = 0;                  // words the source may send
   longint      input_time [STREAM_SIZE];
+  longint      input_ready_cycles [STREAM_SIZE];  // cycles with pix_in_ready high before the word was taken
+  longint      ready_cycles = 0;
   int unsigned source_random = 1;
   int unsigned junk_random = 1;
   int unsigned pause_next = 0;
@@ -155,9 +171,8 @@
   int unsigned sink_random = 1;
   int unsigned writeback_index = 0;               // next expected writeback.hex word
   int unsigned writeback_random = 1;
-  longint      latency_constant = 0;
-  logic        latency_known = 1'b0;
   logic        check_latency = 1'b0;
+  int unsigned latency_words = 0;                 // output words held to the latency in the case
   longint      last_progress = 0;
   logic        stall_pix_out = 1'b0;
   logic        stall_writeback = 1'b0;
@@ -177,6 +192,35 @@
   int unsigned taken_prior_words;
   int unsigned dropped_words;
 
+  // HELD STEPS
+  logic [55:0] hold_entry [MARK_SIZE];            // {cycles, kind, word index} of sink_holds.hex
+  int unsigned hold_total;
+  int          frame_hold [MARK_SIZE];            // entry of the frame's held step, or -1
+  int unsigned hold_next = 0;                     // next entry to start
+  logic        sink_hold = 1'b0;                  // the write-back sink waits for a held step
+  int unsigned settled_inputs = 0;                // words taken, as they stand between clock edges
+  int unsigned settled_outputs = 0;
+  longint      sink_hold_cycles = 0;
+  longint      stall_start [MARK_SIZE];           // first cycle of the frame with pix_in_ready low, or -1
+  int unsigned stall_cycles [MARK_SIZE];          // k, the cycles with pix_in_ready low from there
+  int unsigned stall_word [MARK_SIZE];            // words taken before it
+  int unsigned stall_episodes [MARK_SIZE];
+  logic        ready_was_low = 1'b0;
+  int          flush_held_from [MARK_SIZE];       // first late output word of a held flush step, or -1
+  int unsigned flush_held_cycles [MARK_SIZE];
+  int unsigned late_words [MARK_SIZE];
+  int unsigned early_words [MARK_SIZE];
+  int          pause_held_from [MARK_SIZE];       // first late output word of a step held in a pause, or -1
+  int unsigned pause_held_cycles [MARK_SIZE];
+  longint      one_cycle_time [MARK_SIZE];        // cycle with the sink not ready for one cycle alone, or -1
+  logic        one_cycle_offered [MARK_SIZE];     // a write-back word was offered in it
+
+  // LATENCY FIGURES
+  logic        latency_figures = 1'b0;            // the run takes the latency case
+  logic        latency_measured = 1'b0;
+  longint      latency_least = 0;                 // of latency less 14 line periods, over the frames without a stall
+  longint      latency_most = 0;
+
   // RING
   logic [47:0] ring_received [$];
   longint      ring_received_time [$];
@@ -388,14 +432,33 @@
       frame_last_time[ready_frame] = cycle;
     end
 
-    // In a case held to one latency the block keeps pace with the source inside a frame.
+    // In a case held to the latency the block keeps pace with the source inside a frame, but for the k cycles
+    // that follow a step held back by the write-back sink on purpose, in one stretch.
     if (check_latency && checks_armed && inside_frame && !pix_in_ready) begin
-      fail($sformatf("pix_in_ready low at cycle %0d inside frame %0d of a case held to one latency, after input word %0d",
-                     cycle, ready_frame, source_index - 1));
+      if (stall_allowed(ready_frame)) begin
+        if (!ready_was_low) begin
+          stall_episodes[ready_frame] = stall_episodes[ready_frame] + 1;
+          if (stall_episodes[ready_frame] == 1) begin
+            stall_start[ready_frame] = cycle;
+            stall_word[ready_frame] = source_index;
+          end
+        end
+        if (stall_episodes[ready_frame] == 1) begin
+          stall_cycles[ready_frame] = stall_cycles[ready_frame] + 1;
+        end else if (!ready_was_low) begin
+          fail($sformatf("pix_in_ready low again at cycle %0d inside frame %0d, after input word %0d, past the one held step of the frame",
+                         cycle, ready_frame, source_index - 1));
+        end
+      end else begin
+        fail($sformatf("pix_in_ready low at cycle %0d inside frame %0d of a case held to the latency, after input word %0d",
+                       cycle, ready_frame, source_index - 1));
+      end
     end
+    ready_was_low = inside_frame && !pix_in_ready;
 
     if (taken) begin
       input_time[source_index] = cycle;
+      input_ready_cycles[source_index] = ready_cycles;
       last_taken_cycle = cycle;
       if (ready_frame < input_frames && frame_regular[ready_frame]) begin
         inside_frame = source_index >= input_frame_start[ready_frame]
@@ -404,6 +467,7 @@
       source_index = source_index + 1;
       last_progress = cycle;
     end
+    if (pix_in_ready) ready_cycles = ready_cycles + 1;
     if (pause_next < pause_total && pause_entry[pause_next][47:16] == source_index && !pix_in_valid) begin
       pause_cycles = pause_cycles + 1;
       if (pix_in_ready) pause_ready_cycles = pause_ready_cycles + 1;
@@ -440,13 +504,173 @@
     end
   end
 
+  // LATENCY OF EACH OUTPUT WORD (Interface of babahoyo-mce, section Pixel streams)
+  // Every pixel is stepped three cycles after the port took it and leaves two cycles after its step, 14 P + 5 in
+  // all. A step held back by the write-back sink delays the steps after it, and the words that they make from
+  // pixels taken before the held step leave late by its k cycles.
+  function automatic int unsigned frame_of_word(input int unsigned index);
+    int unsigned f;
+    f = 0;
+    while (f + 1 < input_frames && input_frame_start[f + 1] <= index) f = f + 1;
+    return f;
+  endfunction
+
+  // kind, word index and cycles of the frame's sink_holds.hex entry
+  function automatic int unsigned hold_kind(input int unsigned f);
+    return frame_hold[f] >= 0 ? int'(hold_entry[frame_hold[f]][39:32]) : 0;
+  endfunction
+
+  function automatic int unsigned hold_word(input int unsigned f);
+    return hold_entry[frame_hold[f]][31:0];
+  endfunction
+
+  function automatic int unsigned hold_cycles(input int unsigned f);
+    return hold_entry[frame_hold[f]][55:40];
+  endfunction
+
+  function automatic logic stall_allowed(input int unsigned f);
+    return hold_kind(f) == HOLD_SENDING && source_index > hold_word(f);
+  endfunction
+
+  // The first held step was due in the cycle before pix_in_ready fell, so it takes the pixel taken
+  // STEP_AFTER_TAKE + 1 cycles before that fall. The flush starts one period after the first step of the frame's
+  // last line, or in the cycle after its last step if that is later. A stall before the last line moves the whole
+  // flush by k, with the source. A stall inside the last line moves it by k less the pause before each line, so with
+  // a pause the flush can keep its time while the pixels taken after the stall came k cycles late.
+  function automatic longint stall_delay(input int unsigned index, input int unsigned f);
+    int unsigned frame_end;
+    int unsigned maker;
+    longint      flush_late;
+    if (stall_start[f] < 0) return 0;
+    frame_end = input_frame_start[f] + frame_words[f];
+    maker = index + COLUMNS * LINE_DELAY;
+    if (maker >= frame_end) begin
+      flush_late = stall_cycles[f];
+      if (frame_end - COLUMNS < source_index && input_time[frame_end - COLUMNS] < stall_start[f]) begin
+        flush_late = stall_cycles[f] > line_pause(f) ? stall_cycles[f] - line_pause(f) : 0;
+      end
+      return input_time[index] >= stall_start[f] ? flush_late - stall_cycles[f] : flush_late;
+    end
+    if (input_time[index] >= stall_start[f]) return 0;
+    if (maker < source_index && input_time[maker] < stall_start[f] - 1 - STEP_AFTER_TAKE) return 0;
+    return stall_cycles[f];
+  endfunction
+
+  // ready cycles before the first pixel of a line, from the period and the gaps of the frame's last line
+  function automatic int unsigned line_pause(input int unsigned f);
+    int unsigned last_line;
+    int unsigned gaps;
+    last_line = input_frame_start[f] + frame_words[f] - COLUMNS;
+    gaps = 0;
+    for (int unsigned c = 1; c < COLUMNS; c++) gaps = gaps + pause_before(last_line + c);
+    return frame_period[f] > COLUMNS + gaps ? frame_period[f] - COLUMNS - gaps : 0;
+  endfunction
+
+  // A held flush step delays the rest of its line-time by k. The next line-time starts one period after the start
+  // of the one before, or in the cycle after its last step if that is later, so a held first step delays every
+  // later step by k, and any other by k less the pause before each line-time.
+  function automatic longint flush_delay(input int unsigned index, input int unsigned f);
+    int unsigned frame_end;
+    int unsigned held_step;
+    int unsigned step;
+    frame_end = input_frame_start[f] + frame_words[f];
+    held_step = flush_held_from[f] + COLUMNS * LINE_DELAY - frame_end;
+    step = index + COLUMNS * LINE_DELAY - frame_end;
+    if (step / COLUMNS == held_step / COLUMNS || held_step % COLUMNS == 0) return flush_held_cycles[f];
+    return flush_held_cycles[f] > line_pause(f) ? flush_held_cycles[f] - line_pause(f) : 0;
+  endfunction
+
+  // ready cycles without a pixel before an input word, from pauses.hex
+  function automatic int unsigned pause_before(input int unsigned index);
+    for (int unsigned k = 0; k < pause_total; k++) begin
+      if (pause_entry[k][47:16] == index) return pause_entry[k][15:0];
+    end
+    return 0;
+  endfunction
+
+  task automatic record_flush_hold(input int unsigned index, input int unsigned f, input longint late);
+    flush_held_from[f] = index;
+    flush_held_cycles[f] = late;
+  endtask
+
+  task automatic check_word_latency(input int unsigned index);
+    int unsigned f;
+    longint      beyond;
+    longint      late;
+    if (index >= source_index) begin
+      fail($sformatf("output word %0d left before its input word was taken", index));
+      return;
+    end
+    f = frame_of_word(index);
+    beyond = cycle - input_time[index] - longint'(LINE_DELAY) * frame_period[f];
+    late = stall_delay(index, f);
+
+    // the first late word of a frame whose sink is held in the flush gives that held step and its k
+    if ((hold_kind(f) == HOLD_FLUSH || hold_kind(f) == HOLD_FLUSH_FIRST) && flush_held_from[f] < 0
+        && beyond > LATENCY_BEYOND && index > hold_word(f)
+        && index + COLUMNS * LINE_DELAY >= input_frame_start[f] + frame_words[f]) begin
+      record_flush_hold(index, f, beyond - LATENCY_BEYOND);
+    end
+    if (flush_held_from[f] >= 0 && index >= flush_held_from[f]) late = late + flush_delay(index, f);
+
+    // and in a pause the same, for the pixels already waiting, up to the end of their line
+    if (hold_kind(f) == HOLD_PAUSE && pause_held_from[f] < 0 && beyond > LATENCY_BEYOND
+        && index + COLUMNS * LINE_DELAY > hold_word(f)) begin
+      pause_held_from[f] = index;
+      pause_held_cycles[f] = beyond - LATENCY_BEYOND;
+    end
+    if (pause_held_from[f] >= 0 && index >= pause_held_from[f]
+        && (index - input_frame_start[f]) / COLUMNS == (pause_held_from[f] - input_frame_start[f]) / COLUMNS) begin
+      late = late + pause_held_cycles[f];
+    end
+
+    if (beyond != LATENCY_BEYOND + late) begin
+      fail($sformatf("output word %0d (%s) leaves %0d cycles after its input word, expected 14 P + %0d + %0d with P = %0d",
+                     index, output_position(index), cycle - input_time[index], LATENCY_BEYOND, late,
+                     frame_period[f]));
+    end
+    if (late > 0) late_words[f] = late_words[f] + 1;
+    if (late < 0) early_words[f] = early_words[f] + 1;
+    if (frame_hold[f] < 0) begin
+      if (!latency_measured || beyond < latency_least) latency_least = beyond;
+      if (!latency_measured || beyond > latency_most) latency_most = beyond;
+      latency_measured = 1'b1;
+    end
+    latency_words = latency_words + 1;
+  endtask
+
+  // A hold in the flush starts from an output word, any other from an input word.
+  function automatic string word_side(input logic [7:0] kind);
+    if (kind == HOLD_FLUSH || kind == HOLD_FLUSH_FIRST) return "output";
+    return "input";
+  endfunction
+
+  // A hold starts from the counts of the falling edge, so that it starts in the same cycle in every simulator,
+  // whichever process of the rising edge runs first.
+  always @(negedge clk) begin
+    settled_inputs = source_index;
+    settled_outputs = output_index;
+  end
+
+  function automatic int unsigned words_counted(input logic [7:0] kind);
+    if (kind == HOLD_FLUSH || kind == HOLD_FLUSH_FIRST) return settled_outputs;
+    return settled_inputs;
+  endfunction
+
+  // An output word is overdue once more than slack cycles have passed since its cycle without it.
+  function automatic logic output_overdue(input int unsigned slack);
+    int unsigned f;
+    if (output_index >= output_total || output_index >= source_index) return 1'b0;
+    f = frame_of_word(output_index);
+    return cycle > input_time[output_index] + longint'(LINE_DELAY) * frame_period[f] + LATENCY_BEYOND
+                   + stall_delay(output_index, f) + slack;
+  endfunction
+
   // PIXEL SINK
   logic        pix_out_held = 1'b0;
   logic [15:0] pix_out_held_data = '0;
 
   always @(posedge clk) begin
-    longint distance;
-
     if (checks_armed && rst_n && pix_out_held) begin
       if (!pix_out_valid) fail("pix_out_valid fell before the word was taken");
       else if (pix_out_data != pix_out_held_data) fail($sformatf("pix_out_data changed from %h to %h before it was taken",
@@ -469,17 +693,7 @@
                          output_word[output_index], pix_out_data));
         end
         output_time[output_index] = cycle;
-        if (check_latency && output_index < source_index) begin
-          distance = cycle - input_time[output_index];
-          if (!latency_known) begin
-            latency_known = 1'b1;
-            latency_constant = distance;
-            $display("latency: output word 0 leaves %0d cycles after its input word", distance);
-          end else if (distance != latency_constant) begin
-            fail($sformatf("output word %0d (%s) leaves %0d cycles after its input word, expected %0d",
-                           output_index, output_position(output_index), distance, latency_constant));
-          end
-        end
+        if (check_latency) check_word_latency(output_index);
       end
       output_index = output_index + 1;
     end
@@ -528,11 +742,39 @@
       writeback_index = writeback_index + 1;
     end
 
+    // HELD STEP
+    // From a word of sink_holds.hex the sink waits until the first held step shows, as pix_in_ready low with a
+    // pixel offered or as an output word late by more than the entry's cycles, and then takes words again at once.
+    // The interface does not state how long the write-back path takes to let the step go, so k is measured, not
+    // chosen. A hold of one cycle alone ends after that cycle.
+    if (sink_hold) begin
+      sink_hold_cycles = sink_hold_cycles + 1;
+      case (hold_entry[hold_next - 1][39:32])
+        HOLD_SENDING: sink_hold = !(inside_frame && !pix_in_ready && pix_in_valid);
+        HOLD_ONE_CYCLE: begin
+          one_cycle_time[frame_of_word(hold_entry[hold_next - 1][31:0])] = cycle;
+          one_cycle_offered[frame_of_word(hold_entry[hold_next - 1][31:0])] = wb_valid;
+          sink_hold = 1'b0;
+        end
+        default: sink_hold = !output_overdue(hold_entry[hold_next - 1][55:40]);
+      endcase
+      if (sink_hold && sink_hold_cycles > HOLD_LIMIT) begin
+        fail($sformatf("the write-back sink, held from %s word %0d, has held no step after %0d cycles",
+                       word_side(hold_entry[hold_next - 1][39:32]), hold_entry[hold_next - 1][31:0], HOLD_LIMIT));
+        sink_hold = 1'b0;
+      end
+    end else if (checks_armed && hold_next < hold_total
+                 && words_counted(hold_entry[hold_next][39:32]) > hold_entry[hold_next][31:0]) begin
+      sink_hold = 1'b1;
+      sink_hold_cycles = 0;
+      hold_next = hold_next + 1;
+    end
+
     // A long stall now and then fills the write-back buffer, so that the step has to wait for it.
     if (checks_armed && (hold_sinks || hold_writeback) && writeback_nudge) begin
       wb_ready <= 1'b1;
       writeback_nudge = 1'b0;
-    end else if (!checks_armed || hold_sinks || hold_writeback) begin
+    end else if (!checks_armed || hold_sinks || hold_writeback || sink_hold) begin
       wb_ready <= 1'b0;
     end else if (stall_writeback) begin
       writeback_random = xorshift(writeback_random);
@@ -929,7 +1171,6 @@
     writeback_total = meta[2];
     register_total = meta[3];
     frame_total = meta[4];
-    line_period = meta[12];
     if (input_total > STREAM_SIZE || output_total > STREAM_SIZE || writeback_total > WRITEBACK_SIZE
         || register_total > REGISTER_SIZE) begin
       fail("case is larger than the bench's arrays");
@@ -1033,6 +1274,76 @@
       return;
     end
     describe_frames();
+    load_latency();
+  endtask
+
+  // Line periods and held steps of a case held to the latency.
+  task automatic load_latency();
+    string       path;
+    int unsigned periods;
+    for (int unsigned f = 0; f < MARK_SIZE; f++) begin
+      frame_period[f] = 0;
+      frame_hold[f] = -1;
+      stall_start[f] = -1;
+      stall_cycles[f] = 0;
+      stall_word[f] = 0;
+      stall_episodes[f] = 0;
+      flush_held_from[f] = -1;
+      flush_held_cycles[f] = 0;
+      late_words[f] = 0;
+      early_words[f] = 0;
+      pause_held_from[f] = -1;
+      pause_held_cycles[f] = 0;
+      one_cycle_time[f] = -1;
+      one_cycle_offered[f] = 1'b0;
+    end
+    if (meta[12] != 0) begin
+      path = {case_folder, "periods.hex"};
+      if (!file_exists(path)) begin
+        fail($sformatf("case file %s is missing", path));
+        return;
+      end
+      for (int i = 0; i < MARK_SIZE; i++) period_entry[i] = '1;
+      $readmemh(path, period_entry);
+      periods = 0;
+      while (periods < MARK_SIZE && period_entry[periods] != '1) begin
+        if (period_entry[periods] < COLUMNS) begin
+          fail($sformatf("periods.hex line %0d gives a line period of %0d cycles", periods + 1, period_entry[periods]));
+          return;
+        end
+        frame_period[periods] = period_entry[periods];
+        periods = periods + 1;
+      end
+      if (periods != input_frames) begin
+        fail($sformatf("periods.hex gives %0d line periods for %0d frames", periods, input_frames));
+        return;
+      end
+    end
+
+    // one hold a frame at most, in the order of the frames
+    hold_total = 0;
+    path = {case_folder, "sink_holds.hex"};
+    if (file_exists(path)) begin
+      for (int i = 0; i < MARK_SIZE; i++) hold_entry[i] = '1;
+      $readmemh(path, hold_entry);
+      while (hold_total < MARK_SIZE && hold_entry[hold_total] != '1) begin
+        int unsigned f;
+        f = frame_of_word(hold_entry[hold_total][31:0]);
+        if (hold_entry[hold_total][39:32] < HOLD_SENDING || hold_entry[hold_total][39:32] > HOLD_ONE_CYCLE
+            || hold_entry[hold_total][31:0] >= input_total || frame_hold[f] >= 0
+            || hold_total != 0 && hold_entry[hold_total][31:0] <= hold_entry[hold_total - 1][31:0]) begin
+          fail($sformatf("sink_holds.hex line %0d (%h) is not one hold of kind 1 to 5 in a later frame",
+                         hold_total + 1, hold_entry[hold_total]));
+          return;
+        end
+        frame_hold[f] = hold_total;
+        hold_total = hold_total + 1;
+      end
+      if (hold_total == 0 || meta[12] == 0) begin
+        fail($sformatf("case file %s holds no step, or the case is not held to the latency", path));
+        return;
+      end
+    end
   endtask
 
   // HEIGHT and STRIPES latched at each frame start, from the writes and resets before its first pixel, and the
@@ -1707,17 +2018,33 @@
     $display("FIGURE stream_end_ns %0d", longint'(real'(output_time[output_total - 1]) * clk_period_ns));
   endtask
 
-  // HOLD AFTER A FRAME'S LAST PIXEL IN A CASE HELD TO ONE LATENCY
-  // With the output always ready, the frame's last output pixel leaves a fixed number of cycles after the last
-  // flush step, and that number is less than the run's latency beyond 14 line periods, since a pixel's own step
-  // comes at least a cycle after the port took it. pix_in_ready may therefore rise no earlier than that latency
-  // less 2 before the frame's last output pixel leaves, and the next frame's pixels keep the same latency.
+  // FIGURES OF THE LATENCY RUN
+  // Latency less 14 line periods, over every output word of the run's frames without a held step.
+  task automatic print_latency_figures();
+    if (!latency_measured) begin
+      fail("the latency run measured no latency");
+      return;
+    end
+    $display("FIGURE latency_spread_cycles %0d", latency_most - latency_least);
+    $display("FIGURE latency_beyond_cycles %0d", latency_least);
+  endtask
+
+  // LINES, HELD STEPS AND THE HOLD AFTER A FRAME IN A CASE HELD TO THE LATENCY
+  // Each line of a frame starts one line period after the line before, in cycles with pix_in_ready high, and so in
+  // cycles too but for the line in which a held step kept the source waiting. With the output always ready, the frame's last output
+  // pixel leaves a fixed number of cycles after the last flush step, and that number is less than the 5 cycles
+  // beyond 14 line periods, since a pixel's own step comes three cycles after the port took it. pix_in_ready may
+  // therefore rise no earlier than 3 cycles before the frame's last output pixel leaves, and the next frame's pixels
+  // keep the latency.
   task automatic check_frame_hold();
-    longint period;
-    longint beyond;
-    longint last_out;
+    longint      last_out;
     int unsigned first;
-    if (!latency_known) begin
+    longint      cycles;
+    longint      ready;
+    int unsigned held;
+    int unsigned maker;
+    int unsigned line_end;
+    if (latency_words == 0) begin
       fail("the latency check measured no latency");
       return;
     end
@@ -1726,36 +2053,107 @@
                      input_total));
       return;
     end
-    period = line_period != 0 ? longint'(line_period) : -1;
     for (int unsigned f = 0; f < input_frames; f++) begin
       if (!frame_regular[f]) begin
-        fail($sformatf("frame %0d of a case held to one latency is not sent in full", f));
+        fail($sformatf("frame %0d of a case held to the latency is not sent in full", f));
         return;
       end
       first = input_frame_start[f];
       for (int unsigned line = 1; line < frame_words[f] / COLUMNS; line++) begin
-        if (period < 0) period = input_time[first + COLUMNS] - input_time[first];
-        if (input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS] != period) begin
-          fail($sformatf("frame %0d line %0d of a case held to one latency starts %0d cycles after the line before, not one line period of %0d",
-                         f, line, input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS],
-                         period));
+        cycles = input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS];
+        ready = input_ready_cycles[first + line * COLUMNS] - input_ready_cycles[first + (line - 1) * COLUMNS];
+        if (ready != frame_period[f]
+            || cycles != frame_period[f] && (stall_start[f] < 0 || (stall_word[f] - 1 - first) / COLUMNS + 1 != line)) begin
+          fail($sformatf("frame %0d line %0d of a case held to the latency starts %0d cycles after the line before, %0d with pix_in_ready high, not one line period of %0d",
+                         f, line, cycles, ready, frame_period[f]));
           return;
         end
       end
+      $display("latency: frame %0d, P %0d: %0d output words at 14 P + %0d = %0d cycles after their input words, %0d later, %0d earlier",
+               f, frame_period[f], frame_words[f] - late_words[f] - early_words[f], LATENCY_BEYOND,
+               LINE_DELAY * frame_period[f] + LATENCY_BEYOND, late_words[f], early_words[f]);
+    end
+
+    // Every held step of the case must have come, where the case put it, or the stall outcomes were not shown.
+    for (int unsigned f = 0; f < input_frames; f++) begin
+      if (frame_hold[f] < 0) continue;
+      held = hold_word(f);
+      case (hold_kind(f))
+        HOLD_SENDING: begin
+          if (stall_episodes[f] != 1 || stall_cycles[f] == 0) begin
+            fail($sformatf("the write-back sink held from input word %0d held no step that pix_in_ready showed in frame %0d",
+                           held, f));
+          end else if (stall_word[f] <= held
+                       || (stall_word[f] - 1 - input_frame_start[f]) / COLUMNS != (held - input_frame_start[f]) / COLUMNS) begin
+            fail($sformatf("the write-back sink held from input word %0d held a step after input word %0d, in another line",
+                           held, stall_word[f] - 1));
+          end else begin
+            $display("held step in frame %0d: sink held from input word %0d, pix_in_ready low for k = %0d cycles from cycle %0d after input word %0d, %0d output words late, %0d early",
+                     f, held, stall_cycles[f], stall_start[f], stall_word[f] - 1, late_words[f], early_words[f]);
+          end
+        end
+        HOLD_FLUSH, HOLD_FLUSH_FIRST: begin
+          if (flush_held_from[f] < 0) begin
+            fail($sformatf("the write-back sink held from output word %0d held no flush step of frame %0d", held, f));
+          end else if (flush_held_from[f] - held >= COLUMNS) begin
+            fail($sformatf("the write-back sink held from output word %0d held a flush step only at output word %0d",
+                           held, flush_held_from[f]));
+          end else if (((flush_held_from[f] - input_frame_start[f]) % COLUMNS == 0) != (hold_kind(f) == HOLD_FLUSH_FIRST)) begin
+            fail($sformatf("the write-back sink held from output word %0d held the flush step of output word %0d (%s), %s the first of its line-time",
+                           held, flush_held_from[f], output_position(flush_held_from[f]),
+                           hold_kind(f) == HOLD_FLUSH_FIRST ? "not" : "which is"));
+          end else if (flush_held_cycles[f] <= hold_cycles(f)) begin
+            fail($sformatf("the write-back sink held from output word %0d held a flush step for %0d cycles, not more than the case's %0d",
+                           held, flush_held_cycles[f], hold_cycles(f)));
+          end else begin
+            $display("held step in frame %0d: sink held from output word %0d, the flush step of output word %0d (%s) held k = %0d cycles, pause %0d, %0d output words late",
+                     f, held, flush_held_from[f], output_position(flush_held_from[f]), flush_held_cycles[f], line_pause(f),
+                     late_words[f]);
+          end
+        end
+        HOLD_PAUSE: begin
+          if (pause_held_from[f] < 0) begin
+            fail($sformatf("the write-back sink held from input word %0d held no step of frame %0d", held, f));
+          end else begin
+            // the held step was due after the port took the last pixel of its line, and a line follows in the frame
+            maker = pause_held_from[f] + COLUMNS * LINE_DELAY;
+            line_end = maker + COLUMNS - 1 - (maker - input_frame_start[f]) % COLUMNS;
+            if (line_end + 1 >= input_frame_start[f] + frame_words[f]
+                || input_time[maker] + STEP_AFTER_TAKE <= input_time[line_end]) begin
+              fail($sformatf("the write-back sink held from input word %0d held the step of input word %0d, not in the pause after input word %0d",
+                             held, maker, line_end));
+            end else begin
+              $display("held step in frame %0d: sink held from input word %0d, the step of input word %0d held k = %0d cycles in the pause after input word %0d, %0d output words late",
+                       f, held, maker, pause_held_cycles[f], line_end, late_words[f]);
+            end
+          end
+        end
+        HOLD_ONE_CYCLE: begin
+          if (one_cycle_time[f] < 0 || !one_cycle_offered[f]) begin
+            fail($sformatf("the write-back sink, not ready for one cycle after input word %0d, refused no write-back word in frame %0d",
+                           held, f));
+          end else begin
+            $display("sink not ready in frame %0d for one cycle, at cycle %0d after input word %0d, with a write-back word offered: %0d output words late",
+                     f, one_cycle_time[f], held, late_words[f]);
+          end
+        end
+        default: ;
+      endcase
+    end
+    if (hold_next != hold_total || sink_hold) begin
+      fail($sformatf("%0d of the %0d held steps of the case were provoked", hold_next - (sink_hold ? 1 : 0), hold_total));
     end
-    beyond = latency_constant - longint'(LINE_DELAY) * period;
-    $display("latency: every output pixel leaves %0d cycles after its input pixel, %0d line periods of %0d plus %0d",
-             latency_constant, LINE_DELAY, period, beyond);
+
     for (int unsigned f = 0; f + 1 < input_frames; f++) begin
       last_out = output_time[input_frame_start[f] + frame_words[f] - 1];
       if (frame_ready_again[f] < 0) begin
         fail($sformatf("pix_in_ready never rose after the last pixel of frame %0d", f));
-      end else if (frame_ready_again[f] < last_out - beyond + 2) begin
+      end else if (frame_ready_again[f] < last_out - LATENCY_BEYOND + 2) begin
         fail($sformatf("pix_in_ready high at cycle %0d after the last pixel of frame %0d, %0d cycles before its last output pixel left at cycle %0d; the flush cannot have ended before cycle %0d",
-                       frame_ready_again[f], f, last_out - frame_ready_again[f], last_out, last_out - beyond + 1));
+                       frame_ready_again[f], f, last_out - frame_ready_again[f], last_out, last_out - LATENCY_BEYOND + 1));
       end else begin
-        $display("frame %0d: last pixel taken at cycle %0d, pix_in_ready high again at cycle %0d, last output pixel at cycle %0d",
-                 f, frame_last_time[f], frame_ready_again[f], last_out);
+        $display("frame %0d: last pixel taken at cycle %0d, pix_in_ready high again at cycle %0d, last output pixel at cycle %0d, next frame's first pixel taken at cycle %0d",
+                 f, frame_last_time[f], frame_ready_again[f], last_out, input_time[input_frame_start[f + 1]]);
       end
     end
   endtask
@@ -1802,7 +2200,10 @@
         gap_percent = 10;
         prior_stall_percent = 10;
       end
-      "latency": check_latency = 1'b1;
+      "latency": begin
+        check_latency = 1'b1;
+        latency_figures = 1'b1;
+      end
       "line_gap": line_gap_stalls(0);
       default: ;
     endcase
@@ -1822,7 +2223,10 @@
     ready_frame = 0;
     output_index = 0;
     writeback_index = 0;
-    latency_known = 1'b0;
+    latency_words = 0;
+    hold_next = 0;
+    sink_hold = 1'b0;
+    ready_was_low = 1'b0;
     traffic_next = 0;
     reset_next = 0;
     frame_next = 0;
@@ -1851,7 +2255,7 @@
     if (!first) restart_bench();
     load_case();
     if (error_count != 0) return;
-    if (line_period != 0) check_latency = 1'b1;
+    if (meta[12] != 0) check_latency = 1'b1;
     if (pause_total != 0) gap_percent = 0;
     prior_latency = latency_override != 32'hffff_ffff ? latency_override : meta[9];
     prior_scripted = meta[8] == 1;
@@ -1960,6 +2364,7 @@
     foreach (names[n]) begin
       if (error_count == 0) run_one(names[n], n == 0);
     end
+    if (latency_figures) print_latency_figures();
 
     run_done = 1'b1;
     $display("ring response time: %0d responses checked in the run", run_responses_timed);
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
     "plusargs": [
       "+test=identity,frame_stripes +seed=1",
       "+test=workload",
-      "+test=stalls +seed=2",
+      "+test=stalls,held_steps,held_last_line +seed=2",
       "+test=gains +seed=3",
       "+test=latency,replay",
       "+test=core_reset +seed=4",
