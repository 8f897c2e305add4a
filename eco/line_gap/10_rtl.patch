--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -117,6 +117,7 @@
   logic                                               event_outside_stripe;
   logic                                               event_prior_discarded;
   logic                                               event_prior_short;
+  logic                                               event_line_gap;
   logic                                               filter_on_register;
   logic [HEIGHT_BITS-1:0]                             height_register;
   logic [BANDS-1:0][SEGMENTS-1:0][WEIGHT_BITS-1:0]    noise_table;
@@ -143,6 +144,7 @@
     .event_outside_stripe  (event_outside_stripe),
     .event_prior_discarded (event_prior_discarded),
     .event_prior_short     (event_prior_short),
+    .event_line_gap        (event_line_gap),
     .filter_on_register    (filter_on_register),
     .height_register       (height_register),
     .noise_table           (noise_table),
@@ -178,7 +180,8 @@
     .stripe_frame_first   (stripe_frame_first),
     .input_ok             (input_ok),
     .event_early_stripe   (event_early_stripe),
-    .event_outside_stripe (event_outside_stripe)
+    .event_outside_stripe (event_outside_stripe),
+    .event_line_gap       (event_line_gap)
   );
 
   // DECOMPOSITION
--- a/rtl/mce_config.sv
+++ b/rtl/mce_config.sv
@@ -22,6 +22,7 @@
   input  logic                                                  event_outside_stripe,
   input  logic                                                  event_prior_discarded,
   input  logic                                                  event_prior_short,
+  input  logic                                                  event_line_gap,
 
   // REGISTERS AND TABLES
   output logic                                                  filter_on_register,
@@ -117,9 +118,9 @@
   logic       control_write;
   logic       height_write;
   logic       status_clear_write;
-  logic [3:0] status_register;
-  logic [3:0] status_events;
-  logic [3:0] status_clear;
+  logic [4:0] status_register;
+  logic [4:0] status_events;
+  logic [4:0] status_clear;
   logic       control_clock;
   logic       height_clock;
 
@@ -158,12 +159,13 @@
   end
 
   // An event in the cycle of a clearing write sets its bit again.
-  assign status_events = {event_prior_short, event_prior_discarded, event_outside_stripe, event_early_stripe};
-  assign status_clear = status_clear_write ? access_write_data[3:0] : 4'h0;
+  assign status_events = {event_line_gap, event_prior_short, event_prior_discarded, event_outside_stripe,
+                          event_early_stripe};
+  assign status_clear = status_clear_write ? access_write_data[4:0] : 5'h00;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_register <= 4'h0;
+      status_register <= 5'h00;
     end else begin
       status_register <= (status_register & ~status_clear) | status_events;
     end
@@ -304,7 +306,7 @@
         2'd0: read_value = ID_VALUE;
         2'd1: read_value = {15'd0, filter_on_register};
         2'd2: read_value = {5'd0, height_register};
-        default: read_value = {12'd0, status_register};
+        default: read_value = {11'd0, status_register};
       endcase
     end
 
--- a/rtl/mce_stream_in.sv
+++ b/rtl/mce_stream_in.sv
@@ -18,7 +18,8 @@
   output logic                      stripe_frame_first,
   output logic                      input_ok,
   output logic                      event_early_stripe,
-  output logic                      event_outside_stripe
+  output logic                      event_outside_stripe,
+  output logic                      event_line_gap
 );
 
   localparam int DEPTH = 4;
@@ -138,6 +139,9 @@
   logic                      head_next_stripe_start;
   logic                      data_position_next;
   logic                      input_ok_next;
+  logic [2:0]                port_low_sum;      // the port's next column less 124, in the line tail
+  logic                      line_tail;         // columns 124 to 127
+  logic                      line_gap;
 
   // Until the first frame start after reset, a stripe start without bit 14 is dropped like any pixel
   // outside a stripe.
@@ -178,7 +182,8 @@
   assign column_zero_next = opening || (step ? last_column : column_zero);
 
   // LINE-TIME FLAGS
-  // Compared one cycle after line_time or stripe_height moves; read only at column 127, or replaced at opening.
+  // Compared one cycle after line_time or stripe_height moves; they matter only from column 125 on, or are replaced
+  // at opening.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_data_line <= 1'b0;
@@ -236,6 +241,7 @@
       input_ok <= 1'b0;
       event_early_stripe <= 1'b0;
       event_outside_stripe <= 1'b0;
+      event_line_gap <= 1'b0;
       stripe_height <= HEIGHT_BITS'(1024);
       stripe_filter_on <= 1'b0;
       stripe_frame_first <= 1'b0;
@@ -250,6 +256,7 @@
       input_ok <= input_ok_next;
       event_early_stripe <= early_start && !filling;
       event_outside_stripe <= outside_drop;
+      event_line_gap <= line_gap;
       if (opening) begin
         period_measured <= 1'b0;
         stripe_frame_first <= head_frame_start;
@@ -270,6 +277,17 @@
     end
   end
 
+  // LINE GAP
+  // The port's next pixel is at column + count + port_taken of the line-time, in the next line from 128 on.
+  // While pix_in_ready is high, count + port_taken is at most 3, so the sum is 0 only at column 0 and reaches 128
+  // only from column 125 on, where the two low column bits decide it. last_data_line has settled long before.
+  assign port_low_sum = 3'(column[1:0]) + 3'(count[1:0]) + 3'(port_taken);
+  assign line_tail = column[COLUMN_BITS-1:2] == '1;
+  assign line_gap = pix_in_ready && !pix_in_valid && data_position
+                    && !(column_zero && count[1:0] == 2'd0 && !port_taken)
+                    && !(line_tail && port_low_sum == 3'd4)
+                    && !(line_tail && port_low_sum[2] && last_data_line);
+
   // NEXT STEP
   // The pending position after this cycle is judged against the buffer after this cycle.
   assign head_next_valid = port_taken || count[2] || count[1] || (count[0] && !pop);
