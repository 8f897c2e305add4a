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
  logic [15:0] port_data;
  logic        port_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= pix_in_valid && pix_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_in_data;
  end

  // INPUT BUFFER
  // Entry 0 is the head; it holds the pixel of the pending step.
  logic [DEPTH-1:0][15:0] entry;
  logic [2:0]             count;
  logic [DEPTH-1:0][15:0] entry_next;
  logic [2:0]             count_next;
  logic                   pop;
  logic [2:0]             kept;

  assign kept = count - 3'(pop);

  always_comb begin
    entry_next = entry;
    if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry_next[k] = entry[k+1];
      end
    end
    if (port_taken) begin
      entry_next[kept[1:0]] = port_data;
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
    entry <= entry_next;
  end

  // STRIPE STATE
  logic                   head_valid;
  logic                   head_stripe_start;
  logic                   head_frame_start;
  logic                   stripe_open;
  logic                   filling;
  logic [11:0]            t;
  logic [11:0]            height;
  logic                   data_position;
  logic                   last_column;
  logic                   last_step;
  logic                   opening;
  logic                   early_start;
  logic                   outside_drop;
  logic                   stripe_open_next;
  logic                   filling_next;
  logic [LINE_TIME_BITS-1:0] line_time_next;
  logic [COLUMN_BITS-1:0] column_next;
  logic [PERIOD_BITS-1:0] line_cycles;
  logic [PERIOD_BITS-1:0] line_cycles_next;
  logic [PERIOD_BITS-1:0] line_period;
  logic                   period_measured;
  logic [PERIOD_BITS-1:0] pacing_period;
  logic                   head_next_valid;
  logic                   head_next_stripe_start;
  logic                   data_position_next;
  logic                   input_ok_next;

  assign head_valid = count != 3'd0;
  assign head_stripe_start = entry[0][15];
  assign head_frame_start = entry[0][14];
  assign t = 12'(line_time);
  assign height = 12'(stripe_height);
  assign data_position = stripe_open && !filling && t < height;
  assign last_column = column == COLUMN_BITS'(COLUMNS - 1);
  assign last_step = step && last_column && t == height + 12'(LINE_DELAY - 1);
  assign opening = !stripe_open && head_valid && head_stripe_start;
  assign outside_drop = !stripe_open && head_valid && !head_stripe_start;
  assign early_start = data_position && head_valid && head_stripe_start && !(line_time == '0 && column == '0);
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

  // LINE PACING
  // A flush or filler line-time starts one measured line period after the previous line-time started.
  always_comb begin
    if (step && column == '0) begin
      line_cycles_next = PERIOD_BITS'(1);
    end else if (line_cycles == '1) begin
      line_cycles_next = line_cycles;
    end else begin
      line_cycles_next = line_cycles + 1'b1;
    end
  end

  assign pacing_period = period_measured ? line_period : DEFAULT_PERIOD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      filling <= 1'b0;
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
          stripe_height <= height_register;
          stripe_filter_on <= filter_on_register;
        end
      end else if (step && data_position && column == '0 && line_time != '0) begin
        period_measured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && data_position && column == '0 && line_time != '0) begin
      line_period <= line_cycles;
    end
  end

  // NEXT STEP
  // The pending position after this cycle is judged against the buffer after this cycle.
  assign head_next_valid = count_next != 3'd0;
  assign head_next_stripe_start = entry_next[0][15];
  assign data_position_next = !filling_next && 12'(line_time_next) < height;

  always_comb begin
    if (!stripe_open_next) begin
      input_ok_next = 1'b0;
    end else if (data_position_next) begin
      input_ok_next = head_next_valid && (!head_next_stripe_start || (line_time_next == '0 && column_next == '0));
    end else if (column_next != '0) begin
      input_ok_next = 1'b1;
    end else begin
      input_ok_next = line_cycles_next >= pacing_period;
    end
  end

  assign step_pixel = data_position ? entry[0][13:0] : 14'd0;

endmodule
