// Packs the filtered coefficients of the three bands into write-back words.
module mce_writeback
  import mce_pkg::*;
#(
  parameter int DEPTH = 4                                              // words between the packer and the pins
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step,
  input  logic                    scan_en,
  input  logic [BANDS-1:0][15:0]  filtered,
  input  logic [BANDS-1:0]        filtered_valid,
  input  logic                    band_stripe_first,
  input  logic                    stripe_filter_on,
  input  logic                    stripe_frame_first,
  output logic [63:0]             wb_data,
  output logic                    wb_first,
  output logic                    wb_frame,
  output logic [3:0]              wb_tag,
  output logic                    wb_valid,
  input  logic                    wb_ready,
  output logic                    writeback_ok,
  output logic                    writeback_frame_taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic step_clk;
  logic data_clk;

  logic [TEMPORAL_LAG-1:0] stripe_first_delay;
  logic                    stripe_first;
  logic                    stripe_writing;
  logic                    stripe_frame;
  logic                    mark_pending;
  logic                    writing;
  logic                    tag_started;
  logic [3:0]              frame_tag;

  logic [2:0][15:0] pending;
  logic [1:0]       pending_count;
  logic [1:0]       start_count;
  logic [5:0][15:0] lanes;
  logic [2:0]       lane_count;
  logic [2:0]       new_count;
  logic             word_complete;
  logic [2:0][15:0] pending_next;
  logic [1:0]       pending_count_next;

  logic [DEPTH-1:0][69:0]  buffer;
  logic [69:0]             buffer_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic [POINTER_BITS:0]   buffer_count_next;
  logic                    push;
  logic                    pop;

  mce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // STRIPE START
  // The stripe mark is delayed through the temporal filter lag to meet the stripe's first filtered coefficient.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_first_delay <= '0;
    end else begin
      stripe_first_delay <= {stripe_first_delay[TEMPORAL_LAG-2:0], band_stripe_first};
    end
  end

  assign stripe_first = stripe_first_delay[TEMPORAL_LAG-1];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_writing <= 1'b0;
      stripe_frame <= 1'b0;
    end else if (stripe_first) begin
      stripe_writing <= stripe_filter_on;
      stripe_frame <= stripe_frame_first;
    end
  end

  assign writing = stripe_first ? stripe_filter_on : stripe_writing;

  // FRAME TAG
  // Tag 0 is given only to the first frame written back after a reset, so the frame store can tell a restart.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_started <= 1'b0;
      frame_tag <= 4'd0;
    end else if (stripe_first && stripe_frame_first && stripe_filter_on) begin
      tag_started <= 1'b1;
      if (!tag_started) begin
        frame_tag <= 4'd0;
      end else if (frame_tag == 4'd15) begin
        frame_tag <= 4'd1;
      end else begin
        frame_tag <= frame_tag + 4'd1;
      end
    end
  end

  // PACKER
  // Lanes hold the words' coefficients in stream order: the pending ones first, then this step's in band order.
  assign start_count = stripe_first ? 2'd0 : pending_count;

  always_comb begin
    lanes = '0;
    for (int i = 0; i < 3; i++) begin
      lanes[i] = pending[i];
    end
    new_count = 3'(start_count);
    for (int b = 0; b < BANDS; b++) begin
      if (filtered_valid[b]) begin
        lanes[new_count] = filtered[b];
        new_count = new_count + 3'd1;
      end
    end
    lane_count = new_count;
  end

  assign word_complete = writing && lane_count[2];

  always_comb begin
    if (lane_count[2]) begin
      pending_next = {lanes[5], lanes[5], lanes[4]};
      pending_count_next = lane_count[1:0];
    end else begin
      pending_next = lanes[2:0];
      pending_count_next = lane_count[1:0];
    end
  end

  always_ff @(posedge step_clk) begin
    pending <= pending_next;
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      mark_pending <= 1'b0;
    end else begin
      pending_count <= writing ? pending_count_next : 2'd0;
      if (stripe_first) begin
        mark_pending <= !word_complete;
      end else if (word_complete) begin
        mark_pending <= 1'b0;
      end
    end
  end

  // A stripe's first step brings three coefficients at most, so the tag is new before the frame's first word.
  always_ff @(posedge clk) begin
    if (step) begin
      assert (!(stripe_first && word_complete));
    end
  end

  // WORD BUFFER
  assign push = step && word_complete;
  assign pop = buffer_count != '0 && (!wb_valid || wb_ready);

  assign buffer_word = {frame_tag,
                        stripe_first || mark_pending,
                        (stripe_first ? stripe_frame_first : stripe_frame) && (stripe_first || mark_pending),
                        lanes[3], lanes[2], lanes[1], lanes[0]};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    mce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [69:0] word;

    always_ff @(posedge entry_clk) begin
      word <= buffer_word;
    end

    assign buffer[entry] = word;
  end

  assign buffer_count_next = buffer_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      writeback_ok <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffer_count <= buffer_count_next;
      writeback_ok <= buffer_count_next < (POINTER_BITS+1)'(DEPTH);
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      writeback_frame_taken <= 1'b0;
    end else begin
      if (pop) begin
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
      writeback_frame_taken <= wb_valid && wb_ready && wb_frame;
    end
  end

  // Marks and tag are reset, so that no control output is unknown after reset; the data needs no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_tag <= '0;
      wb_first <= 1'b0;
      wb_frame <= 1'b0;
    end else if (pop) begin
      {wb_tag, wb_first, wb_frame} <= buffer[read_pointer][69:64];
    end
  end

  mce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wb_data <= buffer[read_pointer][63:0];
  end

endmodule
