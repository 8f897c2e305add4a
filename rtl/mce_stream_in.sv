// Pixel input: frame and stripe tracking at the port and at the step, and replayed flush and filler steps.
module mce_stream_in
  import mce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [15:0]                  pix_in_data,
  input  logic                         pix_in_valid,
  output logic                         pix_in_ready,
  input  logic [HEIGHT_BITS-1:0]       height_register,
  input  logic [STRIPES_BITS-1:0]      stripes_register,
  input  logic                         filter_on_register,
  input  logic                         scan_en,
  input  logic                         step,
  output logic [LINE_TIME_BITS-1:0]    line_time,
  output logic [COLUMN_BITS-1:0]       column,
  output logic [FRAME_LINE_BITS-1:0]   frame_line,
  output logic                         stripe_tail,
  output logic [13:0]                  step_pixel,
  output logic [HEIGHT_BITS-1:0]       stripe_height,
  output logic                         stripe_filter_on,
  output logic                         stripe_frame_first,
  output logic [STRIPES_BITS-1:0]      frame_stripes,
  output logic                         previous_frame_whole,
  output logic                         input_ok,
  output logic                         event_early_stripe,
  output logic                         event_outside_stripe,
  output logic                         event_line_gap,
  output logic                         event_line_pattern
);

  localparam int DEPTH = 4;
  localparam int PERIOD_BITS = 16;                 // line periods up to 65,535 cycles
  localparam logic [PERIOD_BITS-1:0] DEFAULT_PERIOD = PERIOD_BITS'(COLUMNS);
  localparam int IDLE_BITS = GAP_BITS + 1;
  localparam logic [IDLE_BITS-1:0] IDLE_LIMIT = IDLE_BITS'(1 << GAP_BITS);

  // PIN REGISTERS
  // HEIGHT, STRIPES and FILTER_ON are sampled on the edge that takes the pixel, so a write in the acceptance cycle
  // applies to the next frame. They travel with the pixel through the buffer. pin_idle is the gap before the pixel.
  logic [15:0]             pin_data;
  logic [HEIGHT_BITS-1:0]  pin_height;
  logic [STRIPES_BITS-1:0] pin_stripes;
  logic                    pin_filter_on;
  logic [IDLE_BITS-1:0]    pin_idle;
  logic                    pin_taken;
  logic                    accept;
  logic                    source_held;      // a pixel is offered and not taken
  logic [IDLE_BITS-1:0]    idle_cycles;

  assign accept = pix_in_valid && pix_in_ready;
  assign source_held = pix_in_valid && !pix_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_in_data;
    pin_height <= height_register;
    pin_stripes <= stripes_register;
    pin_filter_on <= filter_on_register;
    pin_idle <= idle_cycles;
  end

  // Cycles in which the source offered nothing since the last pixel was taken, held at the limit. A cycle with ready
  // low counts too unless a pixel waits in it, so that a stall of the block that the source does not see leaves the
  // source's own gaps as they are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (accept) begin
      idle_cycles <= '0;
    end else if (!pix_in_valid && idle_cycles != IDLE_LIMIT) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // INPUT BUFFER
  // Entry 0 is the head; it holds the pixel of the pending step.
  logic [DEPTH-1:0][15:0]             entry_data;
  logic [DEPTH-1:0][HEIGHT_BITS-1:0]  entry_height;
  logic [DEPTH-1:0][STRIPES_BITS-1:0] entry_stripes;
  logic [DEPTH-1:0]                   entry_filter_on;
  logic [DEPTH-1:0][15:0]             entry_data_next;
  logic [DEPTH-1:0][HEIGHT_BITS-1:0]  entry_height_next;
  logic [DEPTH-1:0][STRIPES_BITS-1:0] entry_stripes_next;
  logic [DEPTH-1:0]                   entry_filter_on_next;
  logic [2:0]                         count;
  logic [2:0]                         count_next;
  logic                               pop;
  logic [2:0]                         kept;
  logic                               hold;
  logic                               hold_next;

  assign kept = count - 3'(pop);

  always_comb begin
    entry_data_next = entry_data;
    entry_height_next = entry_height;
    entry_stripes_next = entry_stripes;
    entry_filter_on_next = entry_filter_on;
    if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry_data_next[k] = entry_data[k+1];
        entry_height_next[k] = entry_height[k+1];
        entry_stripes_next[k] = entry_stripes[k+1];
        entry_filter_on_next[k] = entry_filter_on[k+1];
      end
    end
    if (pin_taken) begin
      entry_data_next[kept[1:0]] = pin_data;
      entry_height_next[kept[1:0]] = pin_height;
      entry_stripes_next[kept[1:0]] = pin_stripes;
      entry_filter_on_next[kept[1:0]] = pin_filter_on;
    end
    count_next = kept + 3'(pin_taken);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      pix_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      pix_in_ready <= count_next + 3'(accept) <= 3'(DEPTH - 1) && !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= entry_data_next;
    entry_height <= entry_height_next;
    entry_stripes <= entry_stripes_next;
    entry_filter_on <= entry_filter_on_next;
  end

  // PORT COUNT
  // The port applies the input cases to each pixel in the cycle after it was taken, as the step side does later at
  // the head of the buffer. It judges LINE_GAP and LINE_PATTERN, writes the replay store, and holds the port from a
  // frame's last pixel to the end of its flush.
  logic                         port_frame;        // a frame runs whose last pixel has not come
  logic                         port_open;         // a stripe takes pixels
  logic                         port_started;      // the open stripe is past its first two cycles
  logic [COLUMN_BITS-1:0]       port_column;       // column of the next pixel
  logic [HEIGHT_BITS-1:0]       port_line;
  logic [STRIPE_INDEX_BITS-1:0] port_index;
  logic [STRIPES_BITS-1:0]      port_stripes;
  logic [HEIGHT_BITS-1:0]       port_height;
  logic [1:0]                   port_lines;        // lines of the frame compared so far, up to 3
  logic                         port_last_line;
  logic                         port_last_stripe;
  logic                         pin_frame_start;
  logic                         pin_stripe_start;
  logic                         port_new_frame;
  logic                         port_new_stripe;
  logic                         port_closing;      // a stripe start that opens nothing
  logic                         port_pixel;
  logic                         port_misplaced;
  logic                         port_line_start;
  logic                         port_stripe_end;
  logic                         frame_last_taken;
  logic                         last_flush_step;

  assign pin_frame_start = pin_data[15] && pin_data[14];
  assign pin_stripe_start = pin_data[15] && !pin_data[14];
  assign port_last_stripe = 7'(port_index) == port_stripes - 7'd1;
  assign port_last_line = port_line == port_height - 11'd1;

  assign port_new_frame = pin_taken && pin_frame_start;
  assign port_new_stripe = pin_taken && pin_stripe_start && port_frame && !port_last_stripe;
  assign port_closing = pin_taken && pin_data[15] && !port_new_frame && !port_new_stripe;
  assign port_pixel = pin_taken && !pin_data[15] && port_open;
  assign port_misplaced = pin_taken && pin_data[15] && port_open;
  assign port_line_start = port_new_frame || port_new_stripe || (port_pixel && port_column == '0);
  assign port_stripe_end = port_pixel && port_column == '1 && port_last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_frame <= 1'b0;
      port_open <= 1'b0;
      port_started <= 1'b0;
      port_column <= '0;
      port_line <= '0;
      port_index <= '0;
      port_stripes <= STRIPES_BITS'(1);
      port_height <= HEIGHT_BITS'(1024);
    end else begin
      port_started <= port_open && !port_new_frame && !port_new_stripe;
      if (port_new_frame) begin
        port_frame <= 1'b1;
        port_open <= 1'b1;
        port_column <= COLUMN_BITS'(1);
        port_line <= '0;
        port_index <= '0;
        port_stripes <= pin_stripes;
        port_height <= pin_height;
      end else if (port_new_stripe) begin
        port_open <= 1'b1;
        port_column <= COLUMN_BITS'(1);
        port_line <= '0;
        port_index <= port_index + 1'b1;
      end else if (port_closing) begin
        port_frame <= 1'b0;
        port_open <= 1'b0;
      end else if (port_pixel) begin
        port_column <= port_column + 1'b1;
        if (port_column == '1) begin
          port_line <= port_line + 1'b1;
        end
        if (port_stripe_end) begin
          port_open <= 1'b0;
          if (port_last_stripe) begin
            port_frame <= 1'b0;
          end
        end
      end
    end
  end

  // The pixel taken in this cycle is the frame's last if, after the pixel in the pin register, one stays to come.
  // Ready falls for the next cycle at once, so no pixel waits in the buffer across the flush.
  logic port_one_left;
  logic port_two_left;

  assign port_one_left = port_open && port_last_stripe && port_last_line && port_column == '1;
  assign port_two_left = port_open && port_last_stripe && port_last_line && port_column == COLUMN_BITS'(COLUMNS - 2);
  assign frame_last_taken = accept && !pix_in_data[15]
                            && (port_pixel ? port_two_left : !(pin_taken && pin_data[15]) && port_one_left);
  assign hold_next = (hold || frame_last_taken) && !last_flush_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // LINE GAP
  // The port's count of pixels in the stripe, with the one in the pin register, is inside a line.
  logic line_gap;

  assign line_gap = pix_in_ready && !pix_in_valid && port_open && port_started && !(pin_taken && pin_data[15])
                    && !(port_column == '0 && !port_pixel) && !(port_column == '1 && port_pixel);

  // LINE PERIOD AT THE PORT
  // Cycles in which no pixel waited, from the cycle that took a line's first pixel; the count is read one cycle
  // after the next line's first pixel was taken, so that cycle is left out. The count has a bit more than a period,
  // so that a longer period is told apart and not taken for the longest one.
  logic [PERIOD_BITS:0]   source_cycles;
  logic [PERIOD_BITS:0]   measured_period;
  logic [PERIOD_BITS-1:0] port_period;
  logic                   port_period_written;  // a period of the port's frame is in port_period
  logic                   period_differs;
  logic                   period_too_long;

  assign measured_period = source_cycles - (PERIOD_BITS+1)'(1);
  assign period_too_long = measured_period[PERIOD_BITS];
  assign period_differs = port_lines >= 2'd2 && measured_period[PERIOD_BITS-1:0] != port_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_cycles <= '0;
    end else if (port_line_start) begin
      source_cycles <= (PERIOD_BITS+1)'(1) + (PERIOD_BITS+1)'(!source_held);
    end else if (!source_held && source_cycles != '1) begin
      source_cycles <= source_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_lines <= 2'd0;
    end else if (port_new_frame || port_misplaced && !port_closing) begin
      port_lines <= 2'd1;
    end else if (port_closing) begin
      port_lines <= 2'd0;
    end else if (port_line_start && port_lines != 2'd3) begin
      port_lines <= port_lines + 2'd1;
    end
  end

  // The period that paces the flush and the filler steps. A line ended by a frame start or a misplaced stripe start
  // gives none, so the filler and flush of the stripe that it cuts keep the period of the lines before.
  logic port_period_write;

  assign port_period_write = port_line_start && port_lines != 2'd0 && !port_new_frame && !port_misplaced;

  always_ff @(posedge clk) begin
    if (port_period_write) begin
      port_period <= measured_period[PERIOD_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_period_written <= 1'b0;
    end else if (port_new_frame) begin
      port_period_written <= 1'b0;
    end else if (port_period_write) begin
      port_period_written <= 1'b1;
    end
  end

  // REPLAY STORE
  // Entry c holds the gap before pixel c of the line last taken. It has no reset: it is read only once the frame's
  // second line has started, by which time every entry has been written in the frame.
  logic [COLUMNS-1:1][GAP_BITS-1:0] gap_entry;
  logic [GAP_BITS-1:0]              stored_gap;
  logic [GAP_BITS-1:0]              gap_value;
  logic                             gap_write;
  logic                             gap_differs;
  logic                             gap_too_long;
  logic                             gaps_valid;

  assign gap_write = port_pixel && port_column != '0;
  assign gap_too_long = pin_idle[GAP_BITS];
  assign gap_value = gap_too_long ? '1 : pin_idle[GAP_BITS-1:0];
  assign stored_gap = gap_entry[port_column];
  assign gap_differs = port_lines >= 2'd2 && (gap_too_long || pin_idle[GAP_BITS-1:0] != stored_gap);

  for (genvar c = 1; c < COLUMNS; c++) begin : g_gap
    logic                gap_clock;
    logic [GAP_BITS-1:0] gap;

    assign gap_entry[c] = gap;

    mce_clock_gate u_gap_gate (
      .clk         (clk),
      .enable      (gap_write && port_column == COLUMN_BITS'(c)),
      .test_enable (scan_en),
      .gated_clk   (gap_clock)
    );

    always_ff @(posedge gap_clock) begin
      gap <= gap_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_line_gap <= 1'b0;
      event_line_pattern <= 1'b0;
    end else begin
      event_line_gap <= line_gap;
      event_line_pattern <= port_misplaced || gap_write && (gap_differs || gap_too_long)
                            || port_line_start && !port_new_frame && !port_misplaced
                               && (period_differs || period_too_long);
    end
  end

  // STRIPE STATE
  logic [STRIPE_INDEX_BITS-1:0] stripe_index;
  logic                         head_valid;
  logic                         head_stripe_start;
  logic                         head_frame_start;
  logic                         head_next_stripe;  // the head after this cycle starts the frame's next stripe
  logic                         stripe_open;
  logic                         stripe_last;       // the stripe is the frame's last and has a flush
  logic                         filling;
  logic                         data_line;         // line_time < stripe_height
  logic                         waiting;           // after a stripe's data, for the next stripe's first pixel
  logic                         last_data_line;    // line_time + 1 = stripe_height
  logic                         last_line;         // line_time is the last flush line-time
  logic                         tail_last_line;    // line_time is the old stripe's last line-time
  logic                         first_position;    // line_time and column are both 0
  logic                         frame_first_line;  // the frame's first line-time
  logic                         column_zero;
  logic                         data_position;
  logic                         last_column;
  logic                         data_end_step;     // the step after which the stripe's data ends
  logic                         wrap;              // the next stripe starts back to back
  logic                         line_start_step;
  logic                         measure_step;
  logic                         opening;           // a frame opens from idle
  logic                         boundary_opening;  // the next stripe opens after a wait
  logic                         cut;               // a frame start ends the frame early
  logic                         early_start;
  logic                         outside_drop;
  logic                         stripe_open_next;
  logic                         filling_next;
  logic                         data_line_next;
  logic                         first_position_next;
  logic                         column_zero_next;
  logic                         next_last;
  logic [LINE_TIME_BITS-1:0]    line_time_next;
  logic [COLUMN_BITS-1:0]       column_next;
  logic                         period_measured;
  logic                         period_taken;
  logic [PERIOD_BITS-1:0]       line_period;
  logic [PERIOD_BITS-1:0]       pacing_period;
  logic [PERIOD_BITS-1:0]       period_load;
  logic [PERIOD_BITS-1:0]       pacing_wait;
  logic                         pacing_due;
  logic [GAP_BITS-1:0]          gap_wait;
  logic [GAP_BITS-1:0]          gap_wait_next;
  logic [GAP_BITS-1:0]          replay_gap;
  logic [COLUMN_BITS-1:0]       replay_column;     // column + 1, a copy that keeps the store's read off column
  logic                         head_next_valid;
  logic                         head_next_stripe_start;
  logic                         head_next_frame_start;
  logic                         data_position_next;
  logic                         input_ok_next;

  // From idle only a frame start opens a stripe; a stripe start without bit 14 is dropped there.
  assign head_valid = count != 3'd0;
  assign head_stripe_start = entry_data[0][15];
  assign head_frame_start = entry_data[0][14];
  assign opening = !stripe_open && head_valid && head_stripe_start && head_frame_start;
  assign boundary_opening = waiting && head_next_stripe;
  assign cut = waiting && head_valid && head_stripe_start && head_frame_start;
  assign outside_drop = head_valid && !head_stripe_start && (!stripe_open || waiting)
                        || !stripe_open && head_valid && head_stripe_start && !head_frame_start;

  assign column_zero = column == '0;
  assign last_column = column == COLUMN_BITS'(COLUMNS - 1);
  assign data_position = stripe_open && !filling && data_line;
  assign data_end_step = step && last_column && last_data_line && data_line;
  assign line_start_step = step && column_zero;
  assign measure_step = line_start_step && data_position && !(first_position && frame_first_line);
  assign early_start = data_position && head_valid && head_stripe_start && !first_position;
  assign pop = (step && data_position) || outside_drop;
  assign last_flush_step = step && last_column && last_line && stripe_last;

  // The next stripe follows back to back when its first pixel is at the head by the last data step. A later one
  // opens once it is in the buffer, so that it is stepped as many cycles after it was taken as any other pixel.
  assign head_next_stripe = head_next_valid && head_next_stripe_start && !head_next_frame_start;
  assign wrap = data_end_step && !stripe_last && head_next_stripe;
  assign next_last = 7'(stripe_index) + 7'd2 == frame_stripes;

  always_comb begin
    line_time_next = line_time;
    column_next = column;
    if (opening || boundary_opening) begin
      line_time_next = '0;
      column_next = '0;
    end else if (step) begin
      column_next = column + 1'b1;
      if (last_column) begin
        line_time_next = wrap ? '0 : line_time + 1'b1;
      end
    end
  end

  assign stripe_open_next = opening || (stripe_open && !last_flush_step);
  assign filling_next = stripe_open_next && !opening && !boundary_opening && !wrap && !data_end_step
                        && (filling || early_start);
  assign data_line_next = opening || boundary_opening || wrap || (data_line && !data_end_step);
  assign first_position_next = opening || boundary_opening || wrap || (first_position && !step);
  assign column_zero_next = opening || boundary_opening || (step ? last_column : column_zero);

  // LINE-TIME FLAGS
  // Compared one cycle after line_time or stripe_height moves; read only at column 127, or replaced at opening.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_data_line <= 1'b0;
      last_line <= 1'b0;
      tail_last_line <= 1'b0;
    end else begin
      last_data_line <= 12'(line_time) == 12'(stripe_height) - 12'd1;
      last_line <= 12'(line_time) == 12'(stripe_height) + 12'(LINE_DELAY - 1);
      tail_last_line <= line_time == LINE_TIME_BITS'(LINE_DELAY - 1);
    end
  end

  // LINE PACING
  // A flush or filler line-time starts one line period, as the port measured it, after the previous line-time
  // started. The port has measured the period that ends at a data line's first pixel before that pixel is stepped,
  // and the step side keeps it, so that the port can go on into the next frame. Without a period of this frame,
  // line-times are 128 cycles apart. pacing_wait counts down to the cycle before that start, so pacing_due needs no
  // comparator.
  assign period_taken = measure_step && port_period_written;

  always_comb begin
    if (period_taken) begin
      pacing_period = port_period;
    end else if (period_measured) begin
      pacing_period = line_period;
    end else begin
      pacing_period = DEFAULT_PERIOD;
    end
  end

  always_ff @(posedge clk) begin
    if (period_taken) begin
      line_period <= port_period;
    end
  end
  assign period_load = pacing_period - PERIOD_BITS'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pacing_wait <= '0;
      pacing_due <= 1'b0;
    end else begin
      if (line_start_step) begin
        pacing_wait <= period_load;
      end else if (pacing_wait != '0) begin
        pacing_wait <= pacing_wait - 1'b1;
      end
      pacing_due <= !line_start_step && pacing_wait[PERIOD_BITS-1:1] == '0;
    end
  end

  // STEP PACING WITHIN A LINE-TIME
  // After each step, gap_wait holds the idle cycles that the source left before the next column of the line last
  // taken; a flush or filler step comes once it has counted down.
  assign replay_gap = gaps_valid && replay_column != '0 ? gap_entry[replay_column] : '0;
  assign gap_wait_next = step ? replay_gap : (gap_wait != '0 ? gap_wait - 1'b1 : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_wait <= '0;
    end else begin
      gap_wait <= gap_wait_next;
    end
  end

  // The store is valid for the step side once the port has started the frame's second line; a frame opening at
  // the step side clears that, and the port cannot reach the new frame's second line before it opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gaps_valid <= 1'b0;
    end else if (opening) begin
      gaps_valid <= 1'b0;
    end else if (port_line_start && port_lines != 2'd0 && !port_new_frame && !port_misplaced) begin
      gaps_valid <= 1'b1;
    end
  end

  // FRAME AND STRIPE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      stripe_last <= 1'b0;
      stripe_tail <= 1'b0;
      filling <= 1'b0;
      data_line <= 1'b1;
      waiting <= 1'b0;
      first_position <= 1'b1;
      frame_first_line <= 1'b1;
      line_time <= '0;
      column <= '0;
      replay_column <= COLUMN_BITS'(1);
      frame_line <= '0;
      period_measured <= 1'b0;
      input_ok <= 1'b0;
      event_early_stripe <= 1'b0;
      event_outside_stripe <= 1'b0;
      stripe_height <= HEIGHT_BITS'(1024);
      stripe_filter_on <= 1'b0;
      stripe_frame_first <= 1'b0;
      stripe_index <= '0;
      frame_stripes <= STRIPES_BITS'(1);
      previous_frame_whole <= 1'b0;
    end else begin
      stripe_open <= stripe_open_next;
      filling <= filling_next;
      data_line <= data_line_next;
      first_position <= first_position_next;
      line_time <= line_time_next;
      column <= column_next;
      replay_column <= column_next + 1'b1;
      input_ok <= input_ok_next;
      event_early_stripe <= early_start && !filling;
      event_outside_stripe <= outside_drop;
      waiting <= stripe_open_next && !opening && !boundary_opening && !wrap && !cut
                 && (waiting || data_end_step && !stripe_last);
      if (step && last_column) begin
        frame_line <= frame_line + 1'b1;
        frame_first_line <= 1'b0;
      end
      if (step && last_column && tail_last_line) begin
        stripe_tail <= 1'b0;
      end
      if (opening) begin
        frame_line <= '0;
        frame_first_line <= 1'b1;
        stripe_tail <= 1'b0;
        period_measured <= 1'b0;
        stripe_frame_first <= 1'b1;
        stripe_height <= entry_height[0];
        stripe_filter_on <= entry_filter_on[0];
        frame_stripes <= entry_stripes[0];
        stripe_index <= '0;
        stripe_last <= entry_stripes[0] == STRIPES_BITS'(1);
      end else if (wrap || boundary_opening) begin
        stripe_tail <= 1'b1;
        stripe_frame_first <= 1'b0;
        stripe_index <= stripe_index + 1'b1;
        stripe_last <= next_last;
      end else if (cut) begin
        stripe_last <= 1'b1;
      end
      if (period_taken) begin
        period_measured <= 1'b1;
      end
      if (last_flush_step) begin
        previous_frame_whole <= 7'(stripe_index) + 7'd1 == frame_stripes;
      end
    end
  end

  // NEXT STEP
  // The pending position after this cycle is judged against the buffer after this cycle. A pixel that enters the
  // buffer in this cycle is left out, so that every pixel is stepped three cycles after the port took it, as the
  // frame's first pixel is, and the buffer never catches up at an idle port cycle.
  assign head_next_valid = count[2] || count[1] || (count[0] && !pop);

  always_comb begin
    if (pop) begin
      head_next_stripe_start = entry_data[1][15];
      head_next_frame_start = entry_data[1][14];
    end else begin
      head_next_stripe_start = entry_data[0][15];
      head_next_frame_start = entry_data[0][14];
    end
  end

  assign data_position_next = !filling_next && data_line_next;

  always_comb begin
    if (!stripe_open_next) begin
      input_ok_next = 1'b0;
    end else if (data_position_next) begin
      input_ok_next = head_next_valid && (!head_next_stripe_start || first_position_next);
    end else if (waiting || data_end_step && !stripe_last && !wrap) begin
      input_ok_next = 1'b0;
    end else if (!column_zero_next) begin
      input_ok_next = gap_wait_next == '0;
    end else begin
      input_ok_next = pacing_due;
    end
  end

  assign step_pixel = data_position ? entry_data[0][13:0] : 14'd0;

endmodule
