// Prior coefficients from the frame store, through the ping-pong buffers into one FIFO per band.
module mce_prefetch
  import mce_pkg::*;
#(
  parameter int BAND_DEPTH = 4                                         // entries of each band FIFO
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      step,
  input  logic                      test_mode,
  input  logic [63:0]               prior_data,
  input  logic                      prior_first,
  input  logic                      prior_frame,
  input  logic [3:0]                prior_tag,
  input  logic                      prior_valid,
  output logic                      prior_ready,
  input  logic [BANDS-1:0]          band_valid,
  input  logic                      stripe_filter_on,
  input  logic                      stripe_frame_first,
  input  logic [HEIGHT_BITS-1:0]    stripe_height,
  input  logic [LINE_TIME_BITS-1:0] line_time,
  input  logic [COLUMN_BITS-1:0]    column,
  input  logic                      writeback_frame_taken,
  output logic                      prior_ok,
  output logic [BANDS-1:0][15:0]    band_prior,
  output logic [BANDS-1:0]          band_prior_present,
  output logic                      event_prior_discarded,
  output logic                      event_prior_short
);

  typedef enum logic [2:0] {
    FILL_IDLE,                                                         // frame runs without priors
    FILL_WAIT,                                                         // first word of the current stripe due
    FILL_CURRENT,
    FILL_DONE,                                                         // current stripe complete or cut short
    FILL_AHEAD,                                                        // filling the next stripe
    FILL_AHEAD_DONE,
    FILL_SKIP                                                          // current stripe without priors
  } fill_state_t;

  localparam int HALF_WORDS = 512;
  localparam int WORD_COUNT_BITS = 16;                                 // 42 H words
  localparam int INDEX_BITS = 18;                                      // 168 H coefficients
  localparam int BAND_POINTER_BITS = $clog2(BAND_DEPTH);

  // STRIPE CONTEXT
  logic                    stripe_start;
  logic                    frame_start;
  logic                    last_frame_known;
  logic                    last_filter_on;
  logic [HEIGHT_BITS-1:0]  last_height;
  logic [HEIGHT_BITS-1:0]  height;
  logic [WORD_COUNT_BITS-1:0] stripe_words;
  logic                    continuing;
  logic                    running_filter_on;
  logic                    filter_on_next;

  // FRAME TAGS
  logic                    tag_started;
  logic [3:0]              own_tag;                                    // tag of the running frame's write-back
  logic [3:0]              expected_tag;                               // tag of the previous frame
  logic                    own_taken;                                  // running frame's first word written back

  // FILL SIDE
  logic [63:0]  pin_data;
  logic         pin_first;
  logic         pin_frame;
  logic [3:0]   pin_tag;
  logic         pin_after_taken;
  logic         pin_own;
  logic         pin_valid;
  logic         pin_high_half;
  logic         pin_load;
  logic         pin_done;
  logic         pin_valid_next;
  logic         pin_marked;
  fill_state_t  fill_state;
  logic         accept;
  logic         discard;
  logic         hold_short;
  logic         skip_stripe;
  logic         discard_counted;
  logic         space_for_word;
  logic [WORD_COUNT_BITS-1:0] current_words;
  logic                       current_closed;
  logic [WORD_COUNT_BITS-1:0] ahead_words;
  logic         flush;

  logic [31:0]  stage_data;
  logic [9:0]   stage_address;
  logic         stage_valid;
  logic [9:0]   reserve_pointer;
  logic [10:0]  reserved_count;
  logic [10:0]  written_count;

  // DRAIN SIDE
  logic [9:0]              read_pointer;
  logic [16:0]             drain_halves;
  logic                    read_issue;
  logic                    read_macro_free;
  logic                    unpack_room;
  logic                    read_macro;
  logic [1:0]              read_pending;
  logic [1:0]              read_pending_macro;
  logic [31:0]             pp0_read_data;
  logic [31:0]             pp1_read_data;
  logic [31:0]             pp0_port1_unused;
  logic [31:0]             pp1_port1_unused;
  logic [31:0]             read_data;
  logic [7:0][15:0]        unpack;
  logic [2:0]              unpack_read;
  logic [2:0]              unpack_write;
  logic [3:0]              unpack_count;
  logic [1:0]              inflight_reads;

  logic                      drain_active;
  logic [LINE_TIME_BITS-1:0] drain_line;
  logic [COLUMN_BITS-1:0]    drain_column;
  logic [INDEX_BITS-1:0]     drain_index;
  logic [HEIGHT_BITS:0]      last_l0_line;                            // H + 3
  logic [HEIGHT_BITS:0]      last_l1_line;                            // H + 9
  logic [BANDS-1:0]          position_bands;
  logic [1:0]                position_count;
  logic signed [INDEX_BITS+1:0] available_coefficients;
  logic [1:0]                present_count;
  logic                      position_ready;
  logic                      position_advance;
  logic [BANDS-1:0]          band_push;
  logic [BANDS-1:0][16:0]    band_entry;

  logic [BANDS-1:0][BAND_DEPTH-1:0][16:0]      band_fifo;
  logic [BANDS-1:0][BAND_POINTER_BITS-1:0]     band_read;
  logic [BANDS-1:0][BAND_POINTER_BITS-1:0]     band_write;
  logic [BANDS-1:0][BAND_POINTER_BITS:0]       band_count;
  logic [BANDS-1:0]                            band_pop;

  // STRIPE AND FRAME STARTS
  assign stripe_start = step && line_time == '0 && column == '0;
  assign frame_start = stripe_start && stripe_frame_first;

  // A frame reads priors only when it continues a written-back frame of the same height.
  assign continuing = stripe_filter_on && last_filter_on && last_frame_known && stripe_height == last_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame_known <= 1'b0;
      last_filter_on <= 1'b0;
      last_height <= '0;
      height <= HEIGHT_BITS'(16);
      running_filter_on <= 1'b0;
    end else begin
      if (frame_start) begin
        last_frame_known <= 1'b1;
        last_filter_on <= stripe_filter_on;
        last_height <= stripe_height;
        running_filter_on <= stripe_filter_on;
      end
      if (stripe_start) begin
        height <= stripe_height;
      end
    end
  end

  assign filter_on_next = frame_start ? stripe_filter_on : running_filter_on;

  // FRAME TAGS
  // The tags follow the write-back's own count: 0 for the first frame written back after reset, then 1 to 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_started <= 1'b0;
      own_tag <= 4'd0;
      expected_tag <= 4'd0;
      own_taken <= 1'b0;
    end else begin
      if (frame_start && stripe_filter_on) begin
        tag_started <= 1'b1;
        expected_tag <= own_tag;
        if (!tag_started) begin
          own_tag <= 4'd0;
        end else if (own_tag == 4'd15) begin
          own_tag <= 4'd1;
        end else begin
          own_tag <= own_tag + 4'd1;
        end
      end
      if (frame_start) begin
        own_taken <= 1'b0;
      end else if (writeback_frame_taken) begin
        own_taken <= 1'b1;
      end
    end
  end

  assign stripe_words = WORD_COUNT_BITS'(42 * height);

  // PRIOR PIN REGISTERS
  assign pin_load = prior_valid && prior_ready;
  assign pin_marked = pin_first || pin_frame;
  assign pin_done = pin_valid && (pin_high_half || discard);
  assign pin_valid_next = pin_load || (pin_valid && !pin_done);

  always_ff @(posedge clk) begin
    if (pin_load) begin
      pin_data <= prior_data;
      pin_first <= prior_first;
      pin_frame <= prior_frame;
      pin_tag <= prior_tag;
    end
  end

  // The running frame's own frame mark is kept for the next frame only if it came after the frame's first
  // write-back word. An older frame with the same tag, queued before a reset, comes earlier and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_after_taken <= 1'b0;
    end else if (frame_start) begin
      pin_after_taken <= 1'b0;
    end else if (pin_load) begin
      pin_after_taken <= own_taken || writeback_frame_taken;
    end
  end

  assign pin_own = pin_frame && pin_after_taken && pin_tag == own_tag;

  // A word leaves the pin register at most every second cycle, so ready can be decided a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_high_half <= 1'b0;
      prior_ready <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      pin_high_half <= accept;
      prior_ready <= filter_on_next && (!pin_valid_next || accept);
    end
  end

  // FILL DECISION
  // The decision waits while a stripe starts and while the buffers are flushed, so the new stripe's context is
  // settled first.
  assign space_for_word = reserve_pointer[8:0] != 9'd0 || reserved_count <= 11'(HALF_WORDS);

  always_comb begin
    accept = 1'b0;
    discard = 1'b0;
    hold_short = 1'b0;
    skip_stripe = 1'b0;
    discard_counted = 1'b0;
    if (pin_valid && !pin_high_half && !stripe_start && !flush && running_filter_on) begin
      case (fill_state)
        FILL_IDLE: begin
          discard = !pin_own;
        end
        FILL_WAIT: begin
          if (stripe_frame_first) begin
            accept = pin_frame && pin_tag == expected_tag && space_for_word;
            discard = !(pin_frame && pin_tag == expected_tag) && !pin_own;
            discard_counted = discard;
          end else if (pin_frame) begin
            hold_short = 1'b1;
          end else if (pin_first) begin
            accept = space_for_word;
          end else begin
            discard = 1'b1;
            discard_counted = 1'b1;
            skip_stripe = 1'b1;
          end
        end
        FILL_CURRENT, FILL_AHEAD: begin
          accept = !pin_marked && space_for_word;
          hold_short = pin_marked;
        end
        // After a complete stripe any other word waits for the next stripe start, which judges it.
        FILL_DONE: begin
          accept = pin_first && !pin_frame && space_for_word;
        end
        FILL_SKIP: begin
          accept = pin_first && !pin_frame && space_for_word;
          discard = !pin_marked;
          discard_counted = !pin_marked;
        end
        default: begin
        end
      endcase
    end
  end

  // FILL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      current_words <= '0;
      current_closed <= 1'b1;
      ahead_words <= '0;
      flush <= 1'b0;
      event_prior_discarded <= 1'b0;
      event_prior_short <= 1'b0;
    end else begin
      flush <= 1'b0;
      event_prior_discarded <= discard_counted;
      event_prior_short <= hold_short;
      if (frame_start) begin
        current_words <= '0;
        ahead_words <= '0;
        flush <= 1'b1;
        if (continuing && (reserved_count != '0 || stage_valid || pin_high_half)) begin
          event_prior_discarded <= 1'b1;
        end
        if (continuing) begin
          fill_state <= FILL_WAIT;
          current_closed <= 1'b0;
        end else begin
          fill_state <= FILL_IDLE;
          current_closed <= 1'b1;
        end
      end else if (stripe_start) begin
        case (fill_state)
          FILL_DONE, FILL_SKIP: begin
            fill_state <= FILL_WAIT;
            current_words <= '0;
            current_closed <= 1'b0;
          end
          FILL_AHEAD: begin
            fill_state <= FILL_CURRENT;
            current_words <= ahead_words;
            current_closed <= 1'b0;
          end
          FILL_AHEAD_DONE: begin
            fill_state <= FILL_DONE;
            current_words <= ahead_words;
            current_closed <= 1'b1;
          end
          FILL_CURRENT: begin
            fill_state <= FILL_WAIT;
            current_words <= '0;
            current_closed <= 1'b0;
            flush <= 1'b1;
          end
          FILL_WAIT: begin
            current_words <= '0;
            current_closed <= 1'b0;
          end
          default: begin
            current_words <= '0;
            current_closed <= 1'b1;
          end
        endcase
        ahead_words <= '0;
      end else begin
        case (fill_state)
          FILL_WAIT: begin
            if (accept) begin
              current_words <= WORD_COUNT_BITS'(1);
              fill_state <= FILL_CURRENT;
            end else if (hold_short) begin
              current_closed <= 1'b1;
              fill_state <= FILL_IDLE;
            end else if (skip_stripe) begin
              current_closed <= 1'b1;
              fill_state <= FILL_SKIP;
            end
          end
          FILL_CURRENT: begin
            if (accept) begin
              current_words <= current_words + 1'b1;
              if (current_words + 1'b1 == stripe_words) begin
                current_closed <= 1'b1;
                fill_state <= FILL_DONE;
              end
            end else if (hold_short) begin
              current_closed <= 1'b1;
              fill_state <= FILL_DONE;
            end
          end
          FILL_DONE, FILL_SKIP: begin
            if (accept) begin
              ahead_words <= WORD_COUNT_BITS'(1);
              fill_state <= FILL_AHEAD;
            end
          end
          FILL_AHEAD: begin
            if (accept) begin
              ahead_words <= ahead_words + 1'b1;
              if (ahead_words + 1'b1 == stripe_words) begin
                fill_state <= FILL_AHEAD_DONE;
              end
            end else if (hold_short) begin
              fill_state <= FILL_AHEAD_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // PING-PONG WRITES
  // A write always goes ahead, and a read takes the macro that is not written in that cycle.
  always_ff @(posedge clk) begin
    if (accept || pin_high_half) begin
      stage_data <= pin_high_half ? pin_data[63:32] : pin_data[31:0];
      stage_address <= pin_high_half ? reserve_pointer - 10'd1 : reserve_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      reserve_pointer <= '0;
      reserved_count <= '0;
      written_count <= '0;
    end else if (flush) begin
      stage_valid <= 1'b0;
      reserve_pointer <= '0;
      reserved_count <= '0;
      written_count <= '0;
    end else begin
      stage_valid <= accept || pin_high_half;
      if (accept) begin
        reserve_pointer <= reserve_pointer + 10'd2;
      end
      reserved_count <= reserved_count + (accept ? 11'd2 : 11'd0) - 11'(read_issue);
      written_count <= written_count + 11'(stage_valid) - 11'(read_issue);
    end
  end

  assign read_macro_free = !(stage_valid && stage_address[9] == read_pointer[9]);
  assign unpack_room = 5'(unpack_count) + {2'b0, inflight_reads, 1'b0} + 5'd2 <= 5'd8;
  assign read_issue = !flush && written_count != '0 && drain_halves < {current_words, 1'b0} && read_macro_free
                      && unpack_room;

  assign read_macro = read_pointer[9];

  mce_sram_512x32 u_pp0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (read_issue && !read_macro),
    .write0      (stage_valid && !stage_address[9]),
    .address0    ((stage_valid && !stage_address[9]) ? stage_address[8:0] : read_pointer[8:0]),
    .write_data0 (stage_data),
    .write_mask0 (4'hf),
    .read_data0  (pp0_read_data),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  (pp0_port1_unused)
  );

  mce_sram_512x32 u_pp1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (read_issue && read_macro),
    .write0      (stage_valid && stage_address[9]),
    .address0    ((stage_valid && stage_address[9]) ? stage_address[8:0] : read_pointer[8:0]),
    .write_data0 (stage_data),
    .write_mask0 (4'hf),
    .read_data0  (pp1_read_data),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  (pp1_port1_unused)
  );

  // READ PIPELINE
  // Read data reaches the wrapper's output flops two cycles after the read is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pending <= '0;
      read_pending_macro <= '0;
      drain_halves <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      read_pending <= '0;
      drain_halves <= '0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_pending <= {read_pending[0], read_issue};
      read_pending_macro <= {read_pending_macro[0], read_macro};
      if (stripe_start) begin
        drain_halves <= '0;
      end else if (read_issue) begin
        drain_halves <= drain_halves + 1'b1;
      end
    end
  end

  assign inflight_reads = 2'(read_pending[0]) + 2'(read_pending[1]);
  assign read_data = read_pending_macro[1] ? pp1_read_data : pp0_read_data;

  // UNPACK BUFFER
  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      unpack[unpack_write] <= read_data[15:0];
      unpack[unpack_write + 3'd1] <= read_data[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_read <= '0;
      unpack_write <= '0;
      unpack_count <= '0;
    end else if (flush) begin
      unpack_read <= '0;
      unpack_write <= '0;
      unpack_count <= '0;
    end else begin
      if (read_pending[1]) begin
        unpack_write <= unpack_write + 3'd2;
      end
      if (position_advance) begin
        unpack_read <= unpack_read + 3'(present_count);
      end
      unpack_count <= unpack_count + (read_pending[1] ? 4'd2 : 4'd0) - (position_advance ? 4'(present_count) : 4'd0);
    end
  end

  // DRAIN SEQUENCER
  // The sequencer walks the stripe's slots in frame-store order and gives each band its entries.
  always_comb begin
    position_bands[0] = drain_line >= LINE_TIME_BITS'(4) && {1'b0, drain_line} <= last_l0_line;
    position_bands[1] = drain_line[0] && drain_line >= LINE_TIME_BITS'(11) && {1'b0, drain_line} <= last_l1_line
                        && drain_column[0];
    position_bands[2] = drain_line[1:0] == 2'd3 && drain_line >= LINE_TIME_BITS'(7)
                        && {1'b0, drain_line} <= last_l0_line && drain_column[1:0] == 2'd3;
  end

  assign position_count = 2'(position_bands[0]) + 2'(position_bands[1]) + 2'(position_bands[2]);
  assign available_coefficients = $signed({2'b0, current_words, 2'b0}) - $signed({2'b0, drain_index});

  always_comb begin
    if (available_coefficients >= $signed((INDEX_BITS+2)'(position_count))) begin
      present_count = position_count;
    end else if (available_coefficients > 0) begin
      present_count = 2'(available_coefficients);
    end else begin
      present_count = 2'd0;
    end
  end

  always_comb begin
    position_ready = drain_active && !stripe_start && !flush;
    if (!current_closed && present_count != position_count) begin
      position_ready = 1'b0;
    end
    if (unpack_count < 4'(present_count)) begin
      position_ready = 1'b0;
    end
    for (int b = 0; b < BANDS; b++) begin
      if (position_bands[b] && band_count[b] == (BAND_POINTER_BITS+1)'(BAND_DEPTH)) begin
        position_ready = 1'b0;
      end
    end
  end

  assign position_advance = position_ready;

  always_comb begin
    logic [1:0] slot;
    slot = 2'd0;
    band_push = '0;
    for (int b = 0; b < BANDS; b++) begin
      band_entry[b] = {slot < present_count, unpack[unpack_read + 3'(slot)]};
      if (position_bands[b]) begin
        band_push[b] = position_advance;
        slot = slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_line <= '0;
      drain_column <= '0;
      drain_index <= '0;
      last_l0_line <= '0;
      last_l1_line <= '0;
    end else if (stripe_start) begin
      drain_active <= 1'b1;
      drain_line <= LINE_TIME_BITS'(4);
      drain_column <= '0;
      drain_index <= '0;
      last_l0_line <= {1'b0, stripe_height} + (HEIGHT_BITS+1)'(3);
      last_l1_line <= {1'b0, stripe_height} + (HEIGHT_BITS+1)'(9);
    end else if (position_advance) begin
      drain_index <= drain_index + INDEX_BITS'(position_count);
      drain_column <= drain_column + 1'b1;
      if (drain_column == '1) begin
        drain_line <= drain_line + 1'b1;
        if ({1'b0, drain_line} == last_l1_line) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // BAND FIFOS
  assign band_pop = step ? band_valid : '0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (band_push[b]) begin
        band_fifo[b][band_write[b]] <= band_entry[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_read <= '0;
      band_write <= '0;
      band_count <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (band_push[b]) begin
          band_write[b] <= band_write[b] + 1'b1;
        end
        if (band_pop[b]) begin
          band_read[b] <= band_read[b] + 1'b1;
        end
        band_count[b] <= band_count[b] + (BAND_POINTER_BITS+1)'(band_push[b]) - (BAND_POINTER_BITS+1)'(band_pop[b]);
      end
    end
  end

  // PRESENTATION
  always_comb begin
    prior_ok = 1'b1;
    for (int b = 0; b < BANDS; b++) begin
      band_prior[b] = band_fifo[b][band_read[b]][15:0];
      band_prior_present[b] = band_fifo[b][band_read[b]][16];
      if (band_valid[b] && band_count[b] == '0) begin
        prior_ok = 1'b0;
      end
    end
  end

endmodule
