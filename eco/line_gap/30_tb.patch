diff -ruN a/tb/mce_tb.sv b/tb/mce_tb.sv
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -11,6 +11,17 @@
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
 
+  // STATUS REGISTER
+  localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
+  localparam int LINE_GAP_BIT = 4;
+
+  // WHAT A PAUSE BEFORE AN INPUT WORD DOES TO LINE_GAP
+  localparam logic [1:0] GAP_NONE = 2'd0;
+  localparam logic [1:0] GAP_UNSURE = 2'd1;
+  localparam logic [1:0] GAP_SEEN = 2'd2;
+  localparam int GAP_FIRST_SURE = 8;              // first stripe position where a pause surely counts
+  localparam int DRAIN_CYCLES = 8;                // ready cycles that surely empty the input buffer
+
   // CASE SIZES
   localparam int META_SIZE = 64;
   localparam int REGISTER_SIZE = 8192;
@@ -38,6 +49,7 @@
   int unsigned idle_limit;
   int unsigned gap_percent;
   int unsigned latency_override;
+  string       case_root;
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -81,12 +93,18 @@
   logic [69:0] writeback_word [WRITEBACK_SIZE];   // {wb_tag, wb_frame, wb_first, wb_data}
   logic [39:0] readback_entry [REGISTER_SIZE];
   logic [71:0] traffic_entry [TRAFFIC_SIZE];
+  logic [63:0] stripe_entry [MARK_SIZE * 8];      // {first input index, words taken into the stripe}
+  logic [31:0] pause_entry [MARK_SIZE];
+  logic [1:0]  gap_class [STREAM_SIZE + 1];       // indexed by the number of words taken
+  logic        after_first_column [STREAM_SIZE + 1];
   int unsigned input_total;
   int unsigned output_total;
   int unsigned writeback_total;
   int unsigned register_total;
   int unsigned readback_total;
   int unsigned traffic_total;
+  int unsigned stripe_total;
+  int unsigned pause_total;
   int unsigned frame_total;
   int unsigned line_period;                       // 0: source not throttled
   int unsigned script_words;
@@ -118,6 +136,11 @@
   logic        stripe_armed = 1'b0;
   int unsigned source_random = 1;
   int unsigned junk_random = 1;
+  int unsigned pause_next = 0;
+  int unsigned pause_ready_cycles = 0;
+  int unsigned pause_cycles = 0;
+  int unsigned drained_before = STREAM_SIZE + 1;  // word that the source offered after a draining pause
+  int unsigned short_pauses_after_first_column = 0;
 
   // SINKS
   int unsigned output_index = 0;                  // next expected output.hex word
@@ -321,6 +344,10 @@
       source_index = source_index + 1;
       last_progress = cycle;
     end
+    if (pause_next < pause_total && pause_entry[pause_next] == source_index && !pix_in_valid) begin
+      pause_cycles = pause_cycles + 1;
+      if (pix_in_ready) pause_ready_cycles = pause_ready_cycles + 1;
+    end
 
     if (taken || !pix_in_valid) begin
       offer = source_index < source_limit && source_index < input_total;
@@ -350,6 +377,20 @@
         source_random = xorshift(source_random);
         offer = source_random % 100 >= gap_percent;
       end
+      // a scripted pause lasts one cycle with pix_in_ready high, and through the ring traffic at its index
+      if (offer && pause_next < pause_total && pause_entry[pause_next] == source_index) begin
+        if (pause_ready_cycles == 0 || traffic_pending(source_index)) begin
+          offer = 1'b0;
+        end else begin
+          if (pause_cycles == 1 && after_first_column[source_index] && drained_before + 1 == source_index) begin
+            short_pauses_after_first_column = short_pauses_after_first_column + 1;
+          end
+          if (pause_ready_cycles >= DRAIN_CYCLES) drained_before = source_index;
+          pause_next = pause_next + 1;
+          pause_ready_cycles = 0;
+          pause_cycles = 0;
+        end
+      end
       if (offer) begin
         pix_in_valid <= 1'b1;
         pix_in_data <= input_word[source_index];
@@ -364,6 +405,41 @@
     end
   end
 
+  // LINE GAP MONITOR
+  // LINE_GAP depends on the cycles in which the source pauses, which the model does not know. The bench keeps the
+  // latest pause that the rule surely counts, the latest that it may count, and the latest clear, and judges bit 4
+  // of a STATUS read only where these decide it.
+  longint      gap_seen_cycle = -1000000;
+  longint      gap_possible_cycle = -1000000;
+  longint      clear_start_cycle = 0;             // first cycle whose pause can outlast the latest sure clear
+  longint      clear_end_cycle = 0;               // latest cycle of the latest clear that may have been performed
+  logic        clear_in_reset = 1'b0;
+  logic        line_gap_set;                      // for the STATUS read just answered
+  logic        line_gap_clear;
+  int unsigned line_gap_set_reads = 0;
+  int unsigned line_gap_clear_reads = 0;
+  int unsigned line_gap_open_reads = 0;
+  int unsigned held_by_sinks = 0;                 // cycles the source was held inside a line
+  int unsigned held_by_priors = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      if (!clear_in_reset) clear_start_cycle = cycle;
+      clear_end_cycle = cycle + 3;
+      clear_in_reset = 1'b1;
+    end else if (checks_armed) begin
+      clear_in_reset = 1'b0;
+      if (pix_in_ready && !pix_in_valid && gap_class[source_index] != GAP_NONE) begin
+        gap_possible_cycle = cycle;
+        if (gap_class[source_index] == GAP_SEEN) gap_seen_cycle = cycle;
+      end
+      if (pix_in_valid && !pix_in_ready && gap_class[source_index] == GAP_SEEN) begin
+        if (stall_pix_out || stall_writeback) held_by_sinks = held_by_sinks + 1;
+        else if (prior_stall_percent != 0) held_by_priors = held_by_priors + 1;
+      end
+    end
+  end
+
   // PIXEL SINK
   logic        pix_out_held = 1'b0;
   logic [15:0] pix_out_held_data = '0;
@@ -535,12 +611,30 @@
                              output logic [1:0] status, output logic [15:0] read_data, output logic answered);
     logic [47:0] response;
     longint      when;
+    longint      seen_before;
+    longint      clear_before;
+    longint      sent;
+    longint      performed_by;
+    seen_before = gap_seen_cycle;
+    clear_before = clear_end_cycle;
     ring_awaiting = 1'b1;
     ring_drive({8'h00, 1'b0, write, 6'h00, address, data});
+    sent = cycle;
     ring_wait_packet(RESPONSE_TIMEOUT, response, when, answered);
     ring_awaiting = 1'b0;
     status = response[33:32];
     read_data = response[15:0];
+
+    // The core performs the access after the last request byte and before the first response byte, which came
+    // five ring cycles before the last.
+    // A pause reaches the register two cycles later, so one just before a clearing write may set the bit again.
+    performed_by = answered ? cycle - longint'($floor(250.0 / clk_period_ns)) : cycle;
+    if (address == STATUS_ADDRESS && write && data[LINE_GAP_BIT]) begin
+      if (performed_by > clear_end_cycle) clear_end_cycle = performed_by;
+      if (answered && status == STATUS_OK) clear_start_cycle = sent - 4;
+    end
+    line_gap_set = seen_before > clear_before && seen_before + 3 < sent;
+    line_gap_clear = gap_possible_cycle < clear_start_cycle;
     if (!answered) begin
       fail($sformatf("no ring response to the %s of address %h within %0d ring cycles", write ? "write" : "read",
                      address, RESPONSE_TIMEOUT));
@@ -566,11 +660,40 @@
     if (status != expected_status) begin
       fail($sformatf("ring %s of %h: status %0d, expected %0d", write ? "write" : "read", address, status,
                      expected_status));
+    end else if (!write && check_data && address == STATUS_ADDRESS) begin
+      check_status(read_data, data);
     end else if (!write && check_data && read_data != data) begin
       fail($sformatf("ring read of %h: data %h, expected %h", address, read_data, data));
     end
   endtask
 
+  // Bits other than LINE_GAP are the model's. LINE_GAP is the monitor's, and where the case scripts the pauses,
+  // the model's must agree with it.
+  task automatic check_status(input logic [15:0] read_data, input logic [15:0] expected);
+    logic [15:0] others;
+    others = ~(16'd1 << LINE_GAP_BIT);
+    if ((read_data & others) != (expected & others)) begin
+      fail($sformatf("ring read of STATUS: data %h, expected %h in every bit but LINE_GAP", read_data, expected));
+    end
+    if (line_gap_set || line_gap_clear) begin
+      if (pause_total != 0 && expected[LINE_GAP_BIT] != line_gap_set) begin
+        fail($sformatf("STATUS read at cycle %0d: the case expects LINE_GAP %0d, the monitor %0d", cycle,
+                       expected[LINE_GAP_BIT], line_gap_set));
+      end
+      if (read_data[LINE_GAP_BIT] != line_gap_set) begin
+        fail($sformatf("ring read of STATUS at cycle %0d: LINE_GAP %0d, expected %0d (data %h)", cycle,
+                       read_data[LINE_GAP_BIT], line_gap_set, read_data));
+      end
+      if (line_gap_set) line_gap_set_reads = line_gap_set_reads + 1;
+      else line_gap_clear_reads = line_gap_clear_reads + 1;
+    end else begin
+      if (pause_total != 0) begin
+        fail($sformatf("STATUS read at cycle %0d: the pauses of the source do not decide LINE_GAP", cycle));
+      end
+      line_gap_open_reads = line_gap_open_reads + 1;
+    end
+  endtask
+
   // A packet that is not for this block must come back on ring_out one cycle after each byte arrived.
   task automatic ring_pass_through(input logic [47:0] packet, input logic [47:0] expected);
     logic [47:0] seen;
@@ -603,7 +726,7 @@
 
   task automatic load_case();
     string path;
-    case_folder = {"tests/cases/", test_name, "/"};
+    case_folder = {case_root, "/", test_name, "/"};
     path = {case_folder, "meta.hex"};
     if (!file_exists(path)) begin
       fail($sformatf("case file %s is missing", path));
@@ -644,6 +767,26 @@
         traffic_total = traffic_total + 1;
       end
     end
+    path = {case_folder, "stripes.hex"};
+    if (!file_exists(path)) begin
+      fail($sformatf("case file %s is missing", path));
+      return;
+    end
+    for (int i = 0; i < MARK_SIZE * 8; i++) stripe_entry[i] = '1;
+    $readmemh(path, stripe_entry);
+    stripe_total = 0;
+    while (stripe_total < MARK_SIZE * 8 && stripe_entry[stripe_total] != '1) begin
+      stripe_total = stripe_total + 1;
+    end
+    pause_total = 0;
+    path = {case_folder, "pauses.hex"};
+    if (file_exists(path)) begin
+      for (int i = 0; i < MARK_SIZE; i++) pause_entry[i] = '1;
+      $readmemh(path, pause_entry);
+      while (pause_total < MARK_SIZE && pause_entry[pause_total] != '1) begin
+        pause_total = pause_total + 1;
+      end
+    end
     script_words = 0;
     if (meta[8] == 1) begin
       path = {case_folder, "prior.hex"};
@@ -684,6 +827,35 @@
     if (input_frames != frame_total) begin
       fail($sformatf("meta.hex gives %0d frames, input.hex starts %0d", frame_total, input_frames));
     end
+
+    // A pause counts inside a data line of a stripe. Among the first words of a stripe it may fall in the
+    // previous flush or in the first two cycles of the stripe. Before a misplaced stripe start the stripe ends
+    // inside a line. Before a core reset it does too, but the reset comes before any read and clears the flag, and
+    // the source waits there again after the reset.
+    for (int unsigned i = 0; i <= STREAM_SIZE; i++) begin
+      gap_class[i] = GAP_NONE;
+      after_first_column[i] = 1'b0;
+    end
+    for (int unsigned s = 0; s < stripe_total; s++) begin
+      int unsigned first;
+      int unsigned words;
+      logic        cut_by_reset;
+      first = stripe_entry[s][63:32];
+      words = stripe_entry[s][31:0];
+      if (first + words > input_total) begin
+        fail($sformatf("stripes.hex: stripe %0d ends after the input", s));
+        return;
+      end
+      for (int unsigned position = 1; position < words; position++) begin
+        if (position % COLUMNS != 0) gap_class[first + position] = position < GAP_FIRST_SURE ? GAP_UNSURE : GAP_SEEN;
+        after_first_column[first + position] = position % COLUMNS == 1 && position > COLUMNS;
+      end
+      cut_by_reset = 1'b0;
+      for (int unsigned event_number = 0; event_number < meta[13]; event_number++) begin
+        if (meta[14 + 6 * event_number] == 1 && meta[14 + 6 * event_number + 1] == first + words) cut_by_reset = 1'b1;
+      end
+      if (words % COLUMNS != 0 && !cut_by_reset) gap_class[first + words] = GAP_UNSURE;
+    end
   endtask
 
   // RESETS
@@ -752,6 +924,18 @@
   int unsigned reset_next = 0;
   int unsigned frame_next = 0;
 
+  function automatic logic traffic_pending(input int unsigned index);
+    return traffic_next < traffic_total && traffic_entry[traffic_next][71:48] <= index;
+  endfunction
+
+  // The line-gap run stalls the sinks in frame 0 and the prior stream in frame 1, one at a time.
+  task automatic line_gap_stalls(input int unsigned frame);
+    stall_pix_out = frame == 0;
+    stall_writeback = frame == 0;
+    prior_stall_percent = frame == 1 ? 25 : 0;
+    if (frame > 1) prior_latency = 0;
+  endtask
+
   task automatic perform_traffic(input int unsigned entry_number);
     logic [71:0] entry;
     entry = traffic_entry[entry_number];
@@ -935,6 +1119,7 @@
         traffic_next = traffic_next + 1;
       end else if (is_frame) begin
         frame_index = frame_next;
+        if (test_name == "line_gap") line_gap_stalls(frame_index);
         perform_frame_writes(frame_index);
         if (frame_index == meta[11] && (meta[10] != 0 || meta[11] != 0) && latency_override == 32'hffff_ffff) begin
           prior_latency = meta[10];
@@ -1091,6 +1276,7 @@
     if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 4;
     if (!$value$plusargs("idle_cycles=%d", idle_limit)) idle_limit = 60000;
     if (!$value$plusargs("latency=%d", latency_override)) latency_override = 32'hffff_ffff;
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     source_random = seeded(1);
     junk_random = seeded(5);
     sink_random = seeded(2);
@@ -1129,6 +1315,7 @@
         gap_percent = 10;
         prior_stall_percent = 10;
       end
+      "line_gap": line_gap_stalls(0);
       default: ;
     endcase
 
@@ -1164,6 +1351,23 @@
     $display("prior stream: %0d words stored, %0d offered, %0d taken, %0d dropped at a restart", stored_words,
              offered_words, taken_prior_words, dropped_words);
     $display("ring: %0d partial packets on ring_out", ring_partial_packets);
+    $display("LINE_GAP: %0d STATUS reads expected it set, %0d clear, %0d left it open", line_gap_set_reads,
+             line_gap_clear_reads, line_gap_open_reads);
+    if (test_name == "line_gap") begin
+      $display("burst source held inside a line: %0d cycles by the sinks, %0d by the prior stream", held_by_sinks,
+               held_by_priors);
+      if (error_count == 0 && (held_by_sinks == 0 || held_by_priors == 0)) begin
+        fail("the line-gap case did not hold the source inside a line both by the sinks and by the prior stream");
+      end
+
+      // After a pause that empties the input buffer, the pixel of column 0 is still in the input pin register
+      // during such a pause, and must already be counted.
+      $display("pauses of one cycle just after column 0 of a line, with the input buffer empty: %0d",
+               short_pauses_after_first_column);
+      if (error_count == 0 && short_pauses_after_first_column == 0) begin
+        fail("the line-gap case has no pause of one cycle just after column 0 of a line with the input buffer empty");
+      end
+    end
     $display("FIGURE cycles %0d", cycle);
     if (error_count != 0) begin
       $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
--- a/design.json
+++ b/design.json
@@ -61,17 +61,18 @@
     ],
     "seconds": 20,
     "plusargs": [
-      "+test=identity +seed=1",
-      "+test=workload",
-      "+test=stalls +seed=2",
-      "+test=gains +seed=3",
-      "+test=latency",
-      "+test=core_reset +seed=4",
-      "+test=ring_reset +seed=5",
-      "+test=registers +seed=6",
-      "+test=stripe_errors +seed=7",
-      "+test=prior_cases +seed=8",
-      "+test=stalls +seed=9 +latency=256"
+      "+test=identity +seed=1",
+      "+test=workload",
+      "+test=stalls +seed=2",
+      "+test=gains +seed=3",
+      "+test=latency",
+      "+test=core_reset +seed=4",
+      "+test=ring_reset +seed=5",
+      "+test=registers +seed=6",
+      "+test=stripe_errors +seed=7",
+      "+test=prior_cases +seed=8",
+      "+test=stalls +seed=9 +latency=256",
+      "+test=line_gap +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
