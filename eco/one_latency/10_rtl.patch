--- a/rtl/mce_stream_in.sv
+++ b/rtl/mce_stream_in.sv
@@ -404,7 +404,7 @@
   assign last_flush_step = step && last_column && last_line && stripe_last;
 
   // The next stripe follows back to back when its first pixel is at the head by the last data step. A later one
-  // opens as it enters the buffer, so that it is stepped as many cycles after it was taken as any other pixel.
+  // opens once it is in the buffer, so that it is stepped as many cycles after it was taken as any other pixel.
   assign head_next_stripe = head_next_valid && head_next_stripe_start && !head_next_frame_start;
   assign wrap = data_end_step && !stripe_last && head_next_stripe;
   assign next_last = 7'(stripe_index) + 7'd2 == frame_stripes;
@@ -585,16 +585,18 @@
   end
 
   // NEXT STEP
-  // The pending position after this cycle is judged against the buffer after this cycle.
-  assign head_next_valid = pin_taken || count[2] || count[1] || (count[0] && !pop);
+  // The pending position after this cycle is judged against the buffer after this cycle. A pixel that enters the
+  // buffer in this cycle is left out, so that every pixel is stepped three cycles after the port took it, as the
+  // frame's first pixel is, and the buffer never catches up at an idle port cycle.
+  assign head_next_valid = count[2] || count[1] || (count[0] && !pop);
 
   always_comb begin
     if (pop) begin
-      head_next_stripe_start = (count[2] || count[1]) ? entry_data[1][15] : pin_data[15];
-      head_next_frame_start = (count[2] || count[1]) ? entry_data[1][14] : pin_data[14];
+      head_next_stripe_start = entry_data[1][15];
+      head_next_frame_start = entry_data[1][14];
     end else begin
-      head_next_stripe_start = head_valid ? entry_data[0][15] : pin_data[15];
-      head_next_frame_start = head_valid ? entry_data[0][14] : pin_data[14];
+      head_next_stripe_start = entry_data[0][15];
+      head_next_frame_start = entry_data[0][14];
     end
   end
 
