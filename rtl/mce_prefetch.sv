// Prior coefficients from the frame store, through the ping-pong buffers into one FIFO per band.
module mce_prefetch
  import mce_pkg::*;
#(
  parameter int BAND_DEPTH = 4                                         // entries of each band FIFO
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      step,
  input  logic                      scan_en,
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
  input  logic [STRIPES_BITS-1:0]   frame_stripes,
  input  logic                      previous_frame_whole,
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
    FILL_WAIT,                                                         // first word of the current segment due
    FILL_CURRENT,
    FILL_DONE,                                                         // current segment complete or cut short
    FILL_AHEAD,                                                        // filling the next segment
    FILL_AHEAD_DONE,
    FILL_SKIP                                                          // current segment without priors
  } fill_state_t;

  localparam int LINE_WORDS = 42;                                      // 64-bit words of a stripe line
  localparam int TAIL_WORDS = 48;                                      // words of a stripe's last three L1 rows
  localparam int WORD_COUNT_BITS = 16;
  localparam int POINTER_BITS = 11;                                    // both halves and a wrap bit
  localparam logic [POINTER_BITS-1:0] START_WORD = 11'd256;            // first word after a flush, in PP0
  localparam int UNPACK_DEPTH = 16;
  localparam int UNPACK_BITS = $clog2(UNPACK_DEPTH);
  localparam int BAND_POINTER_BITS = $clog2(BAND_DEPTH);
  localparam int PAIRS = COLUMNS / 2;

  // FRAME AND SEGMENT CONTEXT
  // A segment is the run of words from one stripe mark to the next. The drain starts a frame's first segment in
  // the cycle after the frame's first step, and each later one in the cycle after it has drained the last pair of
  // the one before.
  logic                       first_position;
  logic                       stripe_start;
  logic                       frame_start;
  logic                       frame_first_position;
  logic                       frame_started;                           // cycle after the frame's first step
  logic                       segment_started;                         // cycle after a segment's last pair
  logic                       segment_begin;
  logic                       segment_end;
  logic                       newer_stripe;                            // a stripe opened after the segment's own
  logic                       started_continuing;
  logic                       last_frame_known;
  logic [HEIGHT_BITS-1:0]     last_height;
  logic [STRIPES_BITS-1:0]    last_stripes;
  logic [STRIPE_INDEX_BITS-1:0] fill_segment;                          // segment that the fill counts as current
  logic [WORD_COUNT_BITS-1:0] stripe_words;                            // 42 H
  logic [WORD_COUNT_BITS-1:0] next_segment_words;
  logic [WORD_COUNT_BITS-1:0] first_segment_words;
  logic [LINE_TIME_BITS-1:0]  last_l0_line;                            // H + 3
  logic [LINE_TIME_BITS-1:0]  last_l1_line;                            // H + 9
  logic                       continuing;
  logic                       running_filter_on;
  logic                       filter_on_next;

  // FRAME TAGS
  logic                    tag_started;
  logic [3:0]              own_tag;                                    // tag of the running frame's write-back
  logic [3:0]              expected_tag;                               // tag of the previous frame
  logic                    own_taken;                                  // running frame's first word written back

  // FILL SIDE
  logic [63:0]              pin_data;
  logic                     pin_first;
  logic                     pin_frame;
  logic [3:0]               pin_tag;
  logic                     pin_after_taken;
  logic                     pin_own;
  logic                     pin_expected;
  logic                     pin_valid;
  logic                     pin_load;
  logic                     pin_done;
  logic                     pin_valid_next;
  logic                     pin_marked;
  logic                     decide;
  fill_state_t              fill_state;
  logic                     accept;
  logic                     accept_current;
  logic                     discard;
  logic                     hold_short;
  logic                     skip_stripe;
  logic                     discard_counted;
  logic                     space_for_word;
  logic                     accept_ahead;
  logic                     accept_ahead_first;
  logic                     current_taken;                             // accepts counted a cycle late
  logic                     ahead_taken;
  logic                     ahead_first_taken;
  logic [WORD_COUNT_BITS-1:0] current_left;                            // words of the current segment still due
  logic                     current_last;                              // the next word completes the segment
  logic [WORD_COUNT_BITS-1:0] ahead_left;
  logic                     ahead_last;
  logic                     ahead_handover;                            // next segment's words become current
  logic                     current_closed;
  logic                     current_whole;                             // every word of the segment was taken
  logic                     ahead_whole;
  logic                     flush;

  logic                    stage_clk;
  logic                    address_clk;
  logic [63:0]             stage_data;
  logic [31:0]             stage_write_data;
  logic [9:0]              stage_address;
  logic [9:1]              stage_word;
  logic                    stage_half;
  logic                    stage_valid;
  logic                    stage_free;        // the stage can take a word in this cycle
  logic                    write_blocked;     // a read takes the macro that the stage would write
  logic                    write_go;
  logic                    macro_clash;       // the stage and the drain want the same macro
  logic                    reads_first;       // a read goes ahead of a write to the same macro
  logic [POINTER_BITS-1:1] reserve_pointer;                            // words land in pairs, bit 0 is always 0
  logic [POINTER_BITS-1:1] reserve_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:1] current_end;                                // end of the current segment's words
  logic [POINTER_BITS-1:1] ahead_end;
  logic [1:0]              read_half_next;
  logic                    buffers_empty;

  // DRAIN SIDE
  logic [POINTER_BITS-1:0]   read_pointer;
  logic                      read_wanted;
  logic                      read_issue;
  logic                      read_macro;
  logic [1:0]                read_pending;
  logic [1:0]                read_pending_macro;
  logic [31:0]               pp0_read_data;
  logic [31:0]               pp1_read_data;
  logic [31:0]               pp0_port1_unused;
  logic [31:0]               pp1_port1_unused;
  logic [31:0]               read_data;
  logic [UNPACK_DEPTH-1:0][15:0] unpack;
  logic [UNPACK_BITS-1:0]    unpack_read;
  logic [UNPACK_BITS-1:1]    unpack_write;                             // words land in pairs, bit 0 is always 0
  logic [UNPACK_BITS:0]      unpack_count;
  logic [UNPACK_BITS:0]      unpack_credit;                            // free entries less reads in flight

  logic                      drain_active;
  logic [LINE_TIME_BITS-1:0] drain_line;
  logic [COLUMN_BITS-2:0]    drain_pair;
  logic                      line_l0;
  logic                      line_l1;
  logic                      line_g2;
  logic                      next_l0;
  logic                      next_l1;
  logic                      next_g2;
  logic                      pair_g2;
  logic [2:0]                pair_count;
  logic [LINE_TIME_BITS-1:0] drain_line_next;
  logic                      drain_last_line;
  logic                      drain_segment_line;                       // the line ends a segment, not the frame
  logic                      drain_tail;                               // the segment holds the last stripe's tail
  logic                      pair_complete;                            // the unpack buffer holds the whole pair
  logic                      stripe_drained;                           // every word of the segment has landed
  logic [2:0]                present_count;
  logic                      pair_ready;
  logic                      pair_advance;
  logic [2:0]                l1_slot;
  logic [2:0]                g2_slot;
  logic [BANDS-1:0][BAND_POINTER_BITS:0] band_room;
  logic [BANDS-1:0][1:0]     band_pushes;
  logic [1:0][16:0]          l0_entry;
  logic [16:0]               l1_entry;
  logic [16:0]               g2_entry;

  logic [BANDS-1:0][BAND_DEPTH-1:0][16:0]      band_fifo;
  logic [BANDS-1:0][BAND_POINTER_BITS-1:0]     band_read;
  logic [BANDS-1:0][BAND_POINTER_BITS-1:0]     band_write;
  logic [BANDS-1:0][BAND_POINTER_BITS:0]       band_count;
  logic [BANDS-1:0]                            band_pop;
  logic [BANDS-1:0][BAND_DEPTH-1:0]            entry_load;
  logic [BANDS-1:0][BAND_DEPTH-1:0][16:0]      entry_value;

  // FRAME STARTS
  // The fill and drain take a new frame in the cycle after its first step, from registers, so that the late
  // step reaches only enables here. Fill decisions wait from the frame's opening until then.
  assign first_position = line_time == '0 && column == '0;
  assign stripe_start = step && first_position;
  assign frame_start = stripe_start && stripe_frame_first;
  assign frame_first_position = first_position && stripe_frame_first;
  assign segment_begin = frame_started || segment_started;

  // A frame reads priors only when it continues a whole written-back frame of the same height and stripe count.
  // At the frame's first step running_filter_on still holds the previous frame's mode.
  assign continuing = stripe_filter_on && running_filter_on && last_frame_known && previous_frame_whole
                      && stripe_height == last_height && frame_stripes == last_stripes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame_known <= 1'b0;
      last_height <= '0;
      last_stripes <= '0;
      running_filter_on <= 1'b0;
      frame_started <= 1'b0;
      segment_started <= 1'b0;
      started_continuing <= 1'b0;
      newer_stripe <= 1'b0;
    end else begin
      frame_started <= frame_start;
      segment_started <= segment_end;
      started_continuing <= continuing;
      if (frame_start) begin
        last_frame_known <= 1'b1;
        last_height <= stripe_height;
        last_stripes <= frame_stripes;
        running_filter_on <= stripe_filter_on;
      end
      if (segment_begin) begin
        newer_stripe <= 1'b0;
      end else if (stripe_start) begin
        newer_stripe <= 1'b1;
      end
    end
  end

  // The height and stripe count only move at a frame's opening, long before they are read here.
  always_ff @(posedge clk) begin
    last_l0_line <= LINE_TIME_BITS'(stripe_height) + LINE_TIME_BITS'(3);
    last_l1_line <= LINE_TIME_BITS'(stripe_height) + LINE_TIME_BITS'(9);
    stripe_words <= WORD_COUNT_BITS'(stripe_height) * WORD_COUNT_BITS'(LINE_WORDS);
  end

  // SEGMENT LENGTHS
  // The first segment lacks the previous stripe's tail, and the last one keeps its own.
  always_comb begin
    first_segment_words = stripe_words;
    if (frame_stripes != STRIPES_BITS'(1)) begin
      first_segment_words = stripe_words - WORD_COUNT_BITS'(TAIL_WORDS);
    end
    next_segment_words = stripe_words;
    if (7'(fill_segment) + 7'd2 == frame_stripes) begin
      next_segment_words = stripe_words + WORD_COUNT_BITS'(TAIL_WORDS);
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

  // PRIOR PIN REGISTERS
  assign pin_load = prior_valid && prior_ready;
  assign pin_marked = pin_first || pin_frame;
  assign pin_done = accept || discard;
  assign pin_valid_next = pin_load || (pin_valid && !pin_done);

  // The pin register stays on the ungated clock: DLB's port-1 clock pin joins the tree at its leaf, the nearest one
  // of ungated registers at the west edge.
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
  assign pin_expected = pin_frame && pin_tag == expected_tag;

  // A word is judged in the cycle after it was loaded, so words come at most every second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      prior_ready <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      prior_ready <= filter_on_next && !pin_valid_next;
    end
  end

  // FILL DECISION
  // A half is entered only once it has been read out: the read pointer is then in the half before it, or has
  // caught up.
  assign buffers_empty = read_pointer == {reserve_pointer, 1'b0};
  assign read_half_next = read_pointer[10:9] + 2'd1;
  assign space_for_word = reserve_pointer[8:1] != '0 || buffers_empty || read_half_next == reserve_pointer[10:9];
  assign decide = pin_valid && stage_free && !frame_first_position && !segment_end && !segment_begin && !flush
                  && running_filter_on;

  always_comb begin
    accept = 1'b0;
    discard = 1'b0;
    hold_short = 1'b0;
    skip_stripe = 1'b0;
    discard_counted = 1'b0;
    if (decide) begin
      case (fill_state)
        FILL_IDLE: begin
          discard = !pin_own;
        end
        FILL_WAIT: begin
          if (fill_segment == '0) begin
            accept = pin_expected && space_for_word;
            discard = !pin_expected && !pin_own;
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
        // After a complete segment any other word waits for the next segment, which judges it.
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

  assign accept_current = accept && (fill_state == FILL_WAIT || fill_state == FILL_CURRENT);
  assign accept_ahead = accept && fill_state == FILL_AHEAD;
  assign accept_ahead_first = accept && (fill_state == FILL_DONE || fill_state == FILL_SKIP);

  // FILL STATE
  assign current_last = current_left == WORD_COUNT_BITS'(1);
  assign ahead_last = ahead_left == WORD_COUNT_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_segment <= '0;
      current_left <= '0;
      current_closed <= 1'b1;
      current_whole <= 1'b0;
      ahead_whole <= 1'b0;
      ahead_left <= '0;
      flush <= 1'b0;
      event_prior_discarded <= 1'b0;
      event_prior_short <= 1'b0;
    end else begin
      flush <= 1'b0;
      event_prior_discarded <= discard_counted;
      event_prior_short <= hold_short;
      if (frame_started) begin
        fill_segment <= '0;
        current_whole <= 1'b0;
        ahead_whole <= 1'b0;
        current_left <= first_segment_words;
        flush <= 1'b1;
        if (started_continuing && (!buffers_empty || stage_valid)) begin
          event_prior_discarded <= 1'b1;
        end
        if (started_continuing) begin
          fill_state <= FILL_WAIT;
          current_closed <= 1'b0;
        end else begin
          fill_state <= FILL_IDLE;
          current_closed <= 1'b1;
        end
      end else if (segment_started) begin
        fill_segment <= fill_segment + 1'b1;
        current_whole <= fill_state == FILL_AHEAD_DONE && ahead_whole;
        ahead_whole <= 1'b0;
        case (fill_state)
          FILL_DONE, FILL_SKIP: begin
            fill_state <= FILL_WAIT;
            current_left <= next_segment_words;
            current_closed <= 1'b0;
          end
          FILL_AHEAD: begin
            fill_state <= FILL_CURRENT;
            current_left <= ahead_left;
            current_closed <= 1'b0;
          end
          FILL_AHEAD_DONE: begin
            fill_state <= FILL_DONE;
            current_closed <= 1'b1;
          end
          FILL_CURRENT: begin
            fill_state <= FILL_WAIT;
            current_left <= next_segment_words;
            current_closed <= 1'b0;
            flush <= 1'b1;
          end
          FILL_WAIT: begin
            current_left <= next_segment_words;
            current_closed <= 1'b0;
          end
          default: begin
            current_closed <= 1'b1;
          end
        endcase
      end else begin
        if (current_taken) begin
          current_left <= current_left - 1'b1;
        end
        if (ahead_first_taken) begin
          ahead_left <= next_segment_words - 1'b1;
        end else if (ahead_taken) begin
          ahead_left <= ahead_left - 1'b1;
        end
        case (fill_state)
          FILL_WAIT: begin
            if (accept) begin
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
              if (current_last) begin
                current_closed <= 1'b1;
                current_whole <= 1'b1;
                fill_state <= FILL_DONE;
              end
            end else if (hold_short) begin
              current_closed <= 1'b1;
              fill_state <= FILL_DONE;
            end
          end
          FILL_DONE, FILL_SKIP: begin
            if (accept) begin
              fill_state <= FILL_AHEAD;
            end
          end
          FILL_AHEAD: begin
            if (accept) begin
              if (ahead_last) begin
                ahead_whole <= 1'b1;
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

  // The word counts follow the accepts a cycle late. Accepts are at least two cycles apart (a word is judged in
  // the cycle after it was loaded), and none comes in a frame's first step cycle or in a segment's last or first cycle, so
  // every decision and every takeover sees the counts up to date.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_taken <= 1'b0;
      ahead_taken <= 1'b0;
      ahead_first_taken <= 1'b0;
    end else begin
      current_taken <= accept_current;
      ahead_taken <= accept_ahead;
      ahead_first_taken <= accept_ahead_first;
    end
  end

  // Words of the next segment already taken, handed to the drain when that segment starts.
  assign ahead_handover = !frame_started && (fill_state == FILL_AHEAD || fill_state == FILL_AHEAD_DONE);

  // PING-PONG WRITES
  // A 64-bit word takes an even address and the one after it, written from the stage in two cycles. After a flush
  // the fill and the drain start at word 256 of PP0, so the first half holds 256 words: the fill writes them before
  // the drain's demand begins in line-time 4 and goes on into PP1 while the drain still reads PP0. In the first half
  // a read goes ahead of a write to the same macro, which waits in the stage, so the drain takes the first priors as
  // they arrive. When the drain reaches PP1 with at most 128 of PP1's words still to write, a read also goes first in
  // PP1, so the drain reads on while the fill writes those words in the cycles left to it; the fill enters the third
  // half only once the drain has entered PP1, and gets a half ahead while the drain reads PP1. Otherwise, and from
  // the third half on, a write goes first: a drain that has caught up with the fill then waits for the half to fill
  // and runs a half behind again, where sharing the macro would keep both at half rate to the frame's end.
  assign macro_clash = stage_valid && stage_address[9] == read_macro;
  assign write_blocked = macro_clash && read_wanted && reads_first;
  assign write_go = stage_valid && !write_blocked;
  assign stage_free = !stage_valid || stage_half && !write_blocked;

  mce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= pin_data;
  end

  // The word address moves only with an accept, once the stage has written the word before it.
  mce_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    stage_word <= reserve_pointer[9:1];
  end

  assign stage_address = {stage_word, stage_half};
  assign stage_write_data = stage_half ? stage_data[63:32] : stage_data[31:0];

  assign reserve_pointer_next = reserve_pointer + 1'b1;

  // The drain reads up to current_end, so the next segment's words stay in the buffers until that segment starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
      reads_first <= 1'b1;
      reserve_pointer <= START_WORD[POINTER_BITS-1:1];
      write_pointer <= START_WORD;
      current_end <= START_WORD[POINTER_BITS-1:1];
      ahead_end <= START_WORD[POINTER_BITS-1:1];
    end else if (flush) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
      reads_first <= 1'b1;
      reserve_pointer <= START_WORD[POINTER_BITS-1:1];
      write_pointer <= START_WORD;
      current_end <= START_WORD[POINTER_BITS-1:1];
      ahead_end <= START_WORD[POINTER_BITS-1:1];
    end else begin
      stage_valid <= accept || stage_valid && !(write_go && stage_half);
      if (accept) begin
        stage_half <= 1'b0;
      end else if (write_go) begin
        stage_half <= 1'b1;
      end
      if (accept) begin
        reserve_pointer <= reserve_pointer_next;
      end
      if (accept && reserve_pointer[10:9] == 2'd2) begin
        reads_first <= 1'b0;
      end else if (read_issue && read_pointer == 11'd511 && write_pointer < 11'd896) begin  // reaches PP1
        reads_first <= 1'b0;
      end
      if (write_go) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (segment_begin) begin
        current_end <= ahead_handover ? ahead_end : reserve_pointer;
      end else if (accept_current) begin
        current_end <= reserve_pointer_next;
      end
      if (accept_ahead || accept_ahead_first) begin
        ahead_end <= reserve_pointer_next;
      end
    end
  end

  // READ ISSUE
  // Reads stop at the current segment's end, so that the unpack buffer holds no word of the next segment while the
  // rest of a short segment goes without priors. Once every word of the current segment was taken and the next
  // stripe has opened, the segment ends exactly at its last word, and reads run on into the next segment: the drain
  // then starts it without waiting for the read latency, while the filters keep taking coefficients.
  logic read_ahead;

  assign read_ahead = current_whole && newer_stripe;
  assign read_macro = read_pointer[9];
  assign read_wanted = !flush && !segment_begin && read_pointer != write_pointer
                       && (read_pointer != {current_end, 1'b0} || read_ahead)
                       && unpack_credit >= (UNPACK_BITS+1)'(2);
  assign read_issue = read_wanted && !(macro_clash && !reads_first);

  mce_sram_512x32 u_pp0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (read_issue && !read_macro),
    .write0      (write_go && !stage_address[9]),
    .address0    ((write_go && !stage_address[9]) ? stage_address[8:0] : read_pointer[8:0]),
    .write_data0 (stage_write_data),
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
    .write0      (write_go && stage_address[9]),
    .address0    ((write_go && stage_address[9]) ? stage_address[8:0] : read_pointer[8:0]),
    .write_data0 (stage_write_data),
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
      read_pointer <= START_WORD;
      read_pending <= '0;
      read_pending_macro <= '0;
    end else if (flush) begin
      read_pointer <= START_WORD;
      read_pending <= '0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= {read_pending[0], read_issue};
      read_pending_macro <= {read_pending_macro[0], read_macro};
    end
  end

  assign read_data = read_pending_macro[1] ? pp1_read_data : pp0_read_data;

  // UNPACK BUFFER
  for (genvar pair = 0; pair < UNPACK_DEPTH / 2; pair++) begin : g_unpack
    logic unpack_clk;

    mce_clock_gate u_unpack_gate (
      .clk         (clk),
      .enable      (read_pending[1] && unpack_write == (UNPACK_BITS-1)'(pair)),
      .test_enable (scan_en),
      .gated_clk   (unpack_clk)
    );

    logic [1:0][15:0] words;

    always_ff @(posedge unpack_clk) begin
      words <= read_data;
    end

    assign unpack[2 * pair +: 2] = words;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_read <= '0;
      unpack_write <= '0;
      unpack_count <= '0;
      unpack_credit <= (UNPACK_BITS+1)'(UNPACK_DEPTH);
    end else if (flush) begin
      unpack_read <= '0;
      unpack_write <= '0;
      unpack_count <= '0;
      unpack_credit <= (UNPACK_BITS+1)'(UNPACK_DEPTH);
    end else begin
      if (read_pending[1]) begin
        unpack_write <= unpack_write + 1'b1;
      end
      if (pair_advance) begin
        unpack_read <= unpack_read + UNPACK_BITS'(present_count);
      end
      unpack_count <= unpack_count + (read_pending[1] ? (UNPACK_BITS+1)'(2) : '0)
                      - (pair_advance ? (UNPACK_BITS+1)'(present_count) : '0);
      unpack_credit <= unpack_credit - (read_issue ? (UNPACK_BITS+1)'(2) : '0)
                       + (pair_advance ? (UNPACK_BITS+1)'(present_count) : '0);
    end
  end

  // DRAIN SEQUENCER
  // The sequencer walks the segment's slots two columns at a time in frame-store order, so it can run ahead of
  // the step after a wait. A pair holds L0 of both columns, then L1 and G2 of the odd column. A segment after the
  // frame's first starts with the previous stripe's last three L1 rows in its line-times 5, 7 and 9. It ends after
  // line-time H + 3 if a newer stripe has opened by then, or else after H + 9 as the frame's last. The unpack
  // buffer holds only the current segment's coefficients, so once the segment is closed and read out, what it
  // holds is all that is left, and the rest of the segment goes without priors.
  assign next_l0 = drain_line < last_l0_line;
  assign next_l1 = !drain_line[0] && (drain_line >= LINE_TIME_BITS'(10) && drain_line < last_l1_line
                                      || drain_tail && drain_line >= LINE_TIME_BITS'(4)
                                         && drain_line <= LINE_TIME_BITS'(8));
  assign next_g2 = drain_line[1:0] == 2'd2 && drain_line >= LINE_TIME_BITS'(6) && drain_line < last_l0_line;

  assign pair_g2 = line_g2 && drain_pair[0];
  assign pair_count = (line_l0 ? 3'd2 : 3'd0) + 3'(line_l1) + 3'(pair_g2);
  assign pair_complete = unpack_count >= (UNPACK_BITS+1)'(pair_count);
  assign present_count = pair_complete ? pair_count : unpack_count[2:0];

  assign band_pushes[0] = line_l0 ? 2'd2 : 2'd0;
  assign band_pushes[1] = 2'(line_l1);
  assign band_pushes[2] = 2'(pair_g2);

  always_comb begin
    pair_ready = drain_active && !segment_begin && !flush && (pair_complete || current_closed && stripe_drained);
    for (int b = 0; b < BANDS; b++) begin
      band_room[b] = (BAND_POINTER_BITS+1)'(BAND_DEPTH) - band_count[b];
      if (band_room[b] < (BAND_POINTER_BITS+1)'(band_pushes[b])) begin
        pair_ready = 1'b0;
      end
    end
  end

  assign pair_advance = pair_ready;
  assign segment_end = pair_advance && drain_pair == (COLUMN_BITS-1)'(PAIRS - 1) && drain_last_line
                       && drain_segment_line;

  assign l1_slot = line_l0 ? 3'd2 : 3'd0;
  assign g2_slot = line_l1 ? 3'd3 : 3'd2;
  assign l0_entry[0] = {present_count > 3'd0, unpack[unpack_read]};
  assign l0_entry[1] = {present_count > 3'd1, unpack[unpack_read + 1'b1]};
  assign l1_entry = {present_count > l1_slot, unpack[unpack_read + UNPACK_BITS'(l1_slot)]};
  assign g2_entry = {present_count > g2_slot, unpack[unpack_read + UNPACK_BITS'(g2_slot)]};

  // A line lasts at least 64 cycles, so the next line number and the last-line flags are prepared a cycle late.
  // The step has passed the next stripe's opening long before the drain ends line-time H + 3, because the band
  // FIFOs let the drain run at most two pairs ahead of the filters, which are 20 steps behind the slots.
  always_ff @(posedge clk) begin
    drain_line_next <= drain_line + 1'b1;
    drain_segment_line <= drain_line == last_l0_line && newer_stripe;
    drain_last_line <= drain_line == last_l1_line || drain_line == last_l0_line && newer_stripe;
  end

  // The drained flag is taken a cycle late. It is cleared whenever the segment's end moves, by an accept or a
  // takeover, so it is never set while words of a closed segment are still to land.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_drained <= 1'b0;
    end else begin
      stripe_drained <= !segment_begin && !accept_current && read_pointer == {current_end, 1'b0}
                        && read_pending == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_tail <= 1'b0;
      drain_line <= '0;
      drain_pair <= '0;
      line_l0 <= 1'b0;
      line_l1 <= 1'b0;
      line_g2 <= 1'b0;
    end else if (segment_begin) begin
      drain_active <= 1'b1;
      drain_tail <= segment_started;
      drain_line <= LINE_TIME_BITS'(4);
      drain_pair <= '0;
      line_l0 <= 1'b1;
      line_l1 <= 1'b0;
      line_g2 <= 1'b0;
    end else begin
      if (pair_advance) begin
        drain_pair <= drain_pair + 1'b1;
        if (drain_pair == (COLUMN_BITS-1)'(PAIRS - 1)) begin
          drain_line <= drain_line_next;
          line_l0 <= next_l0;
          line_l1 <= next_l1;
          line_g2 <= next_g2;
          if (drain_last_line) begin
            drain_active <= 1'b0;
          end
        end
      end
    end
  end

  // BAND FIFOS
  assign band_pop = step ? band_valid : '0;

  // L0 takes both columns of the pair, at band_write and the entry after it.
  always_comb begin
    for (int entry = 0; entry < BAND_DEPTH; entry++) begin
      entry_load[0][entry] = pair_advance && line_l0 && (band_write[0] == BAND_POINTER_BITS'(entry)
                                                         || band_write[0] + 1'b1 == BAND_POINTER_BITS'(entry));
      entry_value[0][entry] = band_write[0] == BAND_POINTER_BITS'(entry) ? l0_entry[0] : l0_entry[1];
      entry_load[1][entry] = pair_advance && line_l1 && band_write[1] == BAND_POINTER_BITS'(entry);
      entry_value[1][entry] = l1_entry;
      entry_load[2][entry] = pair_advance && pair_g2 && band_write[2] == BAND_POINTER_BITS'(entry);
      entry_value[2][entry] = g2_entry;
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    for (genvar entry = 0; entry < BAND_DEPTH; entry++) begin : g_entry
      logic entry_clk;

      mce_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[band][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [16:0] value;

      always_ff @(posedge entry_clk) begin
        value <= entry_value[band][entry];
      end

      assign band_fifo[band][entry] = value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_read <= '0;
      band_write <= '0;
      band_count <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (pair_advance) begin
          band_write[b] <= band_write[b] + BAND_POINTER_BITS'(band_pushes[b]);
        end
        if (band_pop[b]) begin
          band_read[b] <= band_read[b] + 1'b1;
        end
        band_count[b] <= band_count[b] + (pair_advance ? (BAND_POINTER_BITS+1)'(band_pushes[b]) : '0)
                         - (BAND_POINTER_BITS+1)'(band_pop[b]);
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
