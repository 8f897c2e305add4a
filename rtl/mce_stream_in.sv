// Pixel input with stripe and frame tracking, and paced flush and filler steps.
module mce_stream_in
  import mce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               pix_in_data,
  input  logic                      pix_in_valid,
  output logic                      pix_in_ready,
  input  logic [HEIGHT_BITS-1:0]    height_register,
  input  logic                      filter_on_register,
  input  logic                      step,
  output logic [LINE_TIME_BITS-1:0] line_time,
  output logic [COLUMN_BITS-1:0]    column,
  output logic [13:0]               step_pixel,
  output logic [HEIGHT_BITS-1:0]    stripe_height,
  output logic                      stripe_filter_on,
  output logic                      stripe_frame_first,
  output logic                      input_ok,
  output logic                      event_early_stripe,
  output logic                      event_outside_stripe
);

  localparam int DEPTH = 4;
  localparam int PERIOD_BITS = 16;
  localparam logic [PERIOD_BITS-1:0] DEFAULT_PERIOD = PERIOD_BITS'(COLUMNS);

  // PIN REGISTERS
  // HEIGHT and FILTER_ON are sampled on the edge that takes the pixel, so a write in the acceptance cycle
  // applies to the next frame. They travel with the pixel through the buffer.
  logic [15:0]            port_data;
  logic [HEIGHT_BITS-1:0] port_height;
  logic                   port_filter_on;
  logic                   port_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= pix_in_valid && pix_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_in_data;
    port_height <= height_register;
    port_filter_on <= filter_on_register;
  end

  // INPUT BUFFER
  // Entry 0 is the head; it holds the pixel of the pending step.
  logic [DEPTH-1:0][15:0]            entry_data;
  logic [DEPTH-1:0][HEIGHT_BITS-1:0] entry_height;
  logic [DEPTH-1:0]                  entry_filter_on;
  logic [DEPTH-1:0][15:0]            entry_data_next;
  logic [DEPTH-1:0][HEIGHT_BITS-1:0] entry_height_next;
  logic [DEPTH-1:0]                  entry_filter_on_next;
  logic [2:0]                        count;
  logic [2:0]                        count_next;
  logic                              pop;
  logic [2:0]                        kept;

  assign kept = count - 3'(pop);

  always_comb begin
    entry_data_next = entry_data;
    entry_height_next = entry_height;
    entry_filter_on_next = entry_filter_on;
    if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry_data_next[k] = entry_data[k+1];
        entry_height_next[k] = entry_height[k+1];
        entry_filter_on_next[k] = entry_filter_on[k+1];
      end
    end
    if (port_taken) begin
      entry_data_next[kept[1:0]] = port_data;
      entry_height_next[kept[1:0]] = port_height;
      entry_filter_on_next[kept[1:0]] = port_filter_on;
    end
    count_next = kept + 3'(port_taken);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      pix_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      pix_in_ready <= count_next + 3'(pix_in_ready) <= 3'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= entry_data_next;
    entry_height <= entry_height_next;
    entry_filter_on <= entry_filter_on_next;
  end

  // STRIPE STATE
  logic                      head_valid;
  logic                      head_stripe_start;
  logic                      head_frame_start;
  logic                      head_opens;
  logic                      frame_seen;        // a frame start has opened a stripe since reset
  logic                      stripe_open;
  logic                      filling;
  logic                      data_line;         // line_time < stripe_height
  logic                      last_data_line;    // line_time + 1 = stripe_height
  logic                      last_line;         // line_time is the last flush line-time
  logic                      first_position;    // line_time and column are both 0
  logic                      column_zero;
  logic                      data_position;
  logic                      last_column;
  logic                      last_step;
  logic                      line_start_step;
  logic                      measure_step;
  logic                      opening;
  logic                      early_start;
  logic                      outside_drop;
  logic                      stripe_open_next;
  logic                      filling_next;
  logic                      data_line_next;
  logic                      first_position_next;
  logic                      column_zero_next;
  logic [LINE_TIME_BITS-1:0] line_time_next;
  logic [COLUMN_BITS-1:0]    column_next;
  logic [PERIOD_BITS-1:0]    line_cycles;
  logic [PERIOD_BITS-1:0]    line_cycles_next;
  logic [PERIOD_BITS-1:0]    line_period;
  logic                      period_measured;
  logic [PERIOD_BITS-1:0]    pacing_period;
  logic [PERIOD_BITS-1:0]    measured_load;
  logic [PERIOD_BITS-1:0]    period_load;
  logic [PERIOD_BITS-1:0]    pacing_wait;
  logic                      pacing_due;
  logic                      head_next_valid;
  logic                      head_next_stripe_start;
  logic                      data_position_next;
  logic                      input_ok_next;

  // Until the first frame start after reset, a stripe start without bit 14 is dropped like any pixel
  // outside a stripe.
  assign head_valid = count != 3'd0;
  assign head_stripe_start = entry_data[0][15];
  assign head_frame_start = entry_data[0][14];
  assign head_opens = head_stripe_start && (head_frame_start || frame_seen);
  assign opening = !stripe_open && head_valid && head_opens;
  assign outside_drop = !stripe_open && head_valid && !head_opens;

  assign column_zero = column == '0;
  assign last_column = column == COLUMN_BITS'(COLUMNS - 1);
  assign data_position = stripe_open && !filling && data_line;
  assign last_step = step && last_column && last_line;
  assign line_start_step = step && column_zero;
  assign measure_step = line_start_step && data_position && !first_position;
  assign early_start = data_position && head_valid && head_stripe_start && !first_position;
  assign pop = (step && data_position) || outside_drop;

  always_comb begin
    line_time_next = line_time;
    column_next = column;
    if (opening) begin
      line_time_next = '0;
      column_next = '0;
    end else if (step) begin
      column_next = column + 1'b1;
      if (last_column) begin
        line_time_next = line_time + 1'b1;
      end
    end
  end

  assign stripe_open_next = opening || (stripe_open && !last_step);
  assign filling_next = stripe_open_next && !opening && (filling || early_start);
  assign data_line_next = opening || (data_line && !(step && last_column && last_data_line));
  assign first_position_next = opening || (first_position && !step);
  assign column_zero_next = opening || (step ? last_column : column_zero);

  // LINE-TIME FLAGS
  // Compared one cycle after line_time or stripe_height moves; read only at column 127, or replaced at opening.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_data_line <= 1'b0;
      last_line <= 1'b0;
    end else begin
      last_data_line <= 12'(line_time) == 12'(stripe_height) - 12'd1;
      last_line <= 12'(line_time) == 12'(stripe_height) + 12'(LINE_DELAY - 1);
    end
  end

  // LINE PACING
  // A flush or filler line-time starts one measured line period after the previous line-time started.
  // pacing_wait counts down to the cycle before that start, so pacing_due needs no comparator.
  always_comb begin
    if (line_start_step) begin
      line_cycles_next = PERIOD_BITS'(1);
    end else if (line_cycles == '1) begin
      line_cycles_next = line_cycles;
    end else begin
      line_cycles_next = line_cycles + 1'b1;
    end
  end

  assign pacing_period = period_measured ? line_period : DEFAULT_PERIOD;
  assign measured_load = line_cycles - PERIOD_BITS'(2);
  assign period_load = pacing_period - PERIOD_BITS'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pacing_wait <= '0;
      pacing_due <= 1'b0;
    end else begin
      if (measure_step) begin
        pacing_wait <= measured_load;
      end else if (line_start_step) begin
        pacing_wait <= period_load;
      end else if (pacing_wait != '0) begin
        pacing_wait <= pacing_wait - 1'b1;
      end
      pacing_due <= !line_start_step && pacing_wait[PERIOD_BITS-1:1] == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      stripe_open <= 1'b0;
      filling <= 1'b0;
      data_line <= 1'b1;
      first_position <= 1'b1;
      line_time <= '0;
      column <= '0;
      line_cycles <= '0;
      period_measured <= 1'b0;
      input_ok <= 1'b0;
      event_early_stripe <= 1'b0;
      event_outside_stripe <= 1'b0;
      stripe_height <= HEIGHT_BITS'(1024);
      stripe_filter_on <= 1'b0;
      stripe_frame_first <= 1'b0;
    end else begin
      stripe_open <= stripe_open_next;
      filling <= filling_next;
      data_line <= data_line_next;
      first_position <= first_position_next;
      line_time <= line_time_next;
      column <= column_next;
      line_cycles <= line_cycles_next;
      input_ok <= input_ok_next;
      event_early_stripe <= early_start && !filling;
      event_outside_stripe <= outside_drop;
      if (opening) begin
        period_measured <= 1'b0;
        stripe_frame_first <= head_frame_start;
        if (head_frame_start) begin
          frame_seen <= 1'b1;
          stripe_height <= entry_height[0];
          stripe_filter_on <= entry_filter_on[0];
        end
      end else if (measure_step) begin
        period_measured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measure_step) begin
      line_period <= line_cycles;
    end
  end

  // NEXT STEP
  // The pending position after this cycle is judged against the buffer after this cycle.
  assign head_next_valid = port_taken || count[2] || count[1] || (count[0] && !pop);

  always_comb begin
    if (pop) begin
      head_next_stripe_start = (count[2] || count[1]) ? entry_data[1][15] : port_data[15];
    end else begin
      head_next_stripe_start = head_valid ? entry_data[0][15] : port_data[15];
    end
  end

  assign data_position_next = !filling_next && data_line_next;

  always_comb begin
    if (!stripe_open_next) begin
      input_ok_next = 1'b0;
    end else if (data_position_next) begin
      input_ok_next = head_next_valid && (!head_next_stripe_start || first_position_next);
    end else if (!column_zero_next) begin
      input_ok_next = 1'b1;
    end else begin
      input_ok_next = pacing_due;
    end
  end

  assign step_pixel = data_position ? entry_data[0][13:0] : 14'd0;

endmodule
