`timescale 1ns / 1ps

module mce_tb;

  // SPECIFICATION FIGURES
  localparam int COLUMNS = 128;
  localparam int LINE_DELAY = 14;                 // output line n leaves with input line n + 14
  localparam logic [15:0] ID_VALUE = 16'h4d43;

  // STATUS CODES
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  // REGISTERS
  localparam logic [15:0] HEIGHT_ADDRESS = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
  localparam logic [15:0] STRIPES_ADDRESS = 16'h0004;
  localparam int LINE_GAP_BIT = 4;
  localparam int LINE_PATTERN_BIT = 5;
  localparam int RESET_HEIGHT = 1024;
  localparam int RESET_STRIPES = 1;

  // PORT STEPS
  localparam int FLUSH_STEPS = LINE_DELAY * COLUMNS;   // the flush after a frame's last pixel, one step a cycle at most
  localparam int DRAIN_CYCLES = 8;                // ready cycles that surely empty the input buffer

  // LATENCY
  localparam int STEP_AFTER_TAKE = 3;             // cycles from the port taking a pixel to its step
  localparam int OUTPUT_AFTER_STEP = 2;           // cycles from a step to its output pixel, with the output ready
  localparam int LATENCY_BEYOND = STEP_AFTER_TAKE + OUTPUT_AFTER_STEP;   // cycles beyond 14 line periods
  localparam int HOLD_LIMIT = 2000;               // cycles within which a held write-back sink must hold a step
  localparam int HALF_FILL_CYCLES = 512;          // a ping-pong half takes one 32-bit word a cycle

  // KINDS OF SINK_HOLDS.HEX
  localparam int HOLD_SENDING = 1;                // a step held while the source sends
  localparam int HOLD_FLUSH = 2;                  // a flush step other than the first of its line-time
  localparam int HOLD_FLUSH_FIRST = 3;            // the first step of a flush line-time
  localparam int HOLD_PAUSE = 4;                  // a step held in the pause before a line
  localparam int HOLD_ONE_CYCLE = 5;              // the sink not ready for one cycle alone
  localparam int HOLD_SENDING_FIXED = 6;          // not ready for a set number of cycles while the source sends
  localparam int HOLD_PAUSE_FIXED = 7;            // the same, with the first held step in the pause before a line
  localparam int HOLD_LINE_END = 8;               // the pixel sink, the first held step at a line's last pixel
  localparam int HOLD_GAPS_FIXED = 9;             // not ready for a set number of cycles while a source with gaps sends

  // CASE SIZES
  localparam int META_SIZE = 64;
  localparam int REGISTER_SIZE = 8192;
  localparam int STREAM_SIZE = 1 << 19;
  localparam int WRITEBACK_SIZE = 1 << 17;
  localparam int TRAFFIC_SIZE = 4096;
  localparam int MARK_SIZE = 1024;
  localparam int PAUSE_SIZE = 1 << 16;

  // SINK STALLS
  localparam int WRITEBACK_STALL_PERIOD = 6000;   // cycles
  localparam int WRITEBACK_STALL_LENGTH = 400;
  localparam int SINK_HOLD_WORDS = 3;             // input words taken while the sinks are held before a core reset
  localparam int WRITEBACK_HOLD_WORDS = 16;       // input words taken before that while only the write-back is held
  localparam int SINK_NUDGE = 32;                 // cycles without an input word before a held sink takes one

  // RING TIMING
  localparam int RESPONSE_TIMEOUT = 2000;         // ring cycles from the last request byte
  localparam int PASS_LATENCY = 3;                // ring edges from driving a byte to seeing it passed on
  localparam int RESPONSE_EDGES = 9;              // from the edge that samples a request's last byte to byte 0
  localparam int RESET_RESPONSE_EDGES = 3;        // the same with the core already in reset
  localparam int RESET_COPY_EDGES = 2;            // ring edges that a reset stays on in the ring node after it ends
  localparam int PERFORM_WORDS = 64;              // input words within which a ring access is performed
  localparam int ANSWER_WORDS = 128;              // and answered
  localparam int LONG_PAUSE = 2000;               // cycles of a pause within which an access at its index is answered

  // PLUSARGS
  string       test_name;
  int unsigned seed;
  real         clk_period_ns;
  int unsigned error_limit;
  longint      max_cycles;
  int unsigned idle_limit;
  int unsigned gap_percent;
  int unsigned latency_override;
  string       case_root;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;

  // PORTS
  logic [15:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_ready = 1'b0;
  logic [63:0] prior_data;
  logic        prior_first;
  logic        prior_frame;
  logic [3:0]  prior_tag;
  logic        prior_valid;
  logic        prior_ready;
  logic [63:0] wb_data;
  logic        wb_first;
  logic        wb_frame;
  logic [3:0]  wb_tag;
  logic        wb_valid;
  logic        wb_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [16:0] scan_out;

  // CASE FILES
  string       case_folder;
  logic [31:0] meta [META_SIZE];
  logic [39:0] register_entry [REGISTER_SIZE];
  logic [15:0] input_word [STREAM_SIZE];
  logic [15:0] output_word [STREAM_SIZE];
  logic [69:0] writeback_word [WRITEBACK_SIZE];   // {wb_tag, wb_frame, wb_first, wb_data}
  logic [39:0] readback_entry [REGISTER_SIZE];
  logic [71:0] traffic_entry [TRAFFIC_SIZE];
  logic [63:0] stripe_entry [MARK_SIZE * 8];      // {first input index, words taken into the stripe}
  logic [55:0] pause_entry [PAUSE_SIZE];          // {input index, ready cycles without a pixel before it}
  logic [31:0] period_entry [MARK_SIZE];          // line period of each frame
  int unsigned input_total;
  int unsigned output_total;
  int unsigned writeback_total;
  int unsigned register_total;
  int unsigned readback_total;
  int unsigned traffic_total;
  int unsigned stripe_total;
  int unsigned pause_total;
  int unsigned frame_total;
  int unsigned script_words;
  int unsigned spacing_from [int unsigned];       // of spacing.hex: for an output word, the word that it follows
  int unsigned spacing_cycles [int unsigned];     // and the cycles between them
  int unsigned spacing_checked;

  // STRUCTURE OF THE CASE
  int unsigned input_frame_start [MARK_SIZE];
  int unsigned input_frames;
  int unsigned output_frame_start [MARK_SIZE];
  int unsigned output_frames;
  int unsigned input_stripe_start [MARK_SIZE * 8];
  int unsigned input_stripes;
  int unsigned output_stripe_start [MARK_SIZE * 8];
  int unsigned output_stripes;
  int unsigned frame_height [MARK_SIZE];          // HEIGHT and STRIPES latched at each input frame start
  int unsigned frame_stripe_count [MARK_SIZE];
  logic        frame_regular [MARK_SIZE];         // all stripes sent in full, no core reset in the case
  int unsigned frame_words [MARK_SIZE];
  int unsigned frame_period [MARK_SIZE];          // in cycles in which no pixel waits, in a case held to the latency

  // RESULTS
  int unsigned error_count = 0;
  string       first_error = "";
  logic        checks_armed = 1'b0;
  logic        run_done = 1'b0;

  // SOURCE
  int unsigned source_index = 0;                  // words taken
  int unsigned source_limit = 0;                  // words the source may send
  longint      input_time [STREAM_SIZE];
  longint      input_source_cycles [STREAM_SIZE]; // cycles in which no pixel waited before the word was taken
  longint      source_cycles = 0;
  int unsigned source_random = 1;
  int unsigned junk_random = 1;
  int unsigned pause_next = 0;
  int unsigned pause_ready_cycles = 0;
  int unsigned pause_cycles = 0;
  int unsigned drained_before = STREAM_SIZE + 1;  // word that the source offered after a draining pause
  int unsigned short_pauses_after_first_column = 0;

  // SINKS
  int unsigned output_index = 0;                  // next expected output.hex word
  longint      output_time [STREAM_SIZE];
  int unsigned sink_random = 1;
  int unsigned writeback_index = 0;               // next expected writeback.hex word
  int unsigned writeback_random = 1;
  logic        check_latency = 1'b0;
  int unsigned latency_words = 0;                 // output words held to the latency in the case
  longint      last_progress = 0;
  logic        stall_pix_out = 1'b0;
  logic        stall_writeback = 1'b0;
  logic        hold_sinks = 1'b0;                 // both sinks stalled up to a core reset
  logic        hold_writeback = 1'b0;             // the write-back sink stalled a little earlier
  logic        writeback_nudge = 1'b0;            // take one word while the sink is held
  logic        output_nudge = 1'b0;

  // FRAME STORE
  int unsigned prior_latency = 0;
  int unsigned prior_stall_percent = 0;
  int unsigned prior_end_words = 0;
  int unsigned prior_end_spacing = 0;
  logic        prior_scripted = 1'b0;
  logic        prior_restarting = 1'b0;
  logic        prior_paced = 1'b0;
  int unsigned stored_words;
  int unsigned offered_words;
  int unsigned taken_prior_words;
  int unsigned dropped_words;

  // LATE PRIOR WORDS
  int unsigned prior_waits = 0;
  int unsigned prior_wait_frame [MARK_SIZE];      // frame that reads the word after the wait
  int unsigned prior_wait_cycles [MARK_SIZE];
  logic        late_ready_low = 1'b0;
  int unsigned stretch_frame [$];                 // stretches of pix_in_ready low inside a frame
  longint      stretch_start [$];
  int unsigned stretch_word [$];                  // words taken before each
  int unsigned stretch_length [$];

  // HELD STEPS
  logic [55:0] hold_entry [MARK_SIZE];            // {cycles, kind, word index} of sink_holds.hex
  int unsigned hold_total;
  int          frame_hold [MARK_SIZE];            // entry of the frame's held step, or -1
  int unsigned hold_next = 0;                     // next entry to start
  logic        sink_hold = 1'b0;                  // the write-back sink waits for a held step
  logic        output_held = 1'b0;                // the pixel sink does, in a hold of kind 8
  logic        output_held_driven = 1'b0;         // pix_out_ready was driven low for it at the last edge
  int unsigned settled_inputs = 0;                // words taken, as they stand between clock edges
  int unsigned settled_outputs = 0;
  longint      sink_hold_cycles = 0;
  longint      stall_start [MARK_SIZE];           // first cycle of the frame with pix_in_ready low, or -1
  int unsigned stall_cycles [MARK_SIZE];          // k, the cycles with pix_in_ready low from there
  int unsigned stall_word [MARK_SIZE];            // words taken before it
  int unsigned stall_episodes [MARK_SIZE];
  logic        ready_was_low = 1'b0;
  int          flush_held_from [MARK_SIZE];       // first late output word of a held flush step, or -1
  int unsigned flush_held_cycles [MARK_SIZE];
  int unsigned late_words [MARK_SIZE];
  int unsigned early_words [MARK_SIZE];
  int          pause_held_from [MARK_SIZE];       // first late output word of a step held in a pause, or -1
  int unsigned pause_held_cycles [MARK_SIZE];
  longint      one_cycle_time [MARK_SIZE];        // cycle with the sink not ready for one cycle alone, or -1
  logic        one_cycle_offered [MARK_SIZE];     // a write-back word was offered in it
  longint      hold_start [MARK_SIZE];            // first cycle with wb_ready low for the frame's hold, or -1
  int unsigned pause_cycles_seen [MARK_SIZE];     // cycles of the pause in which a fixed hold starts
  int unsigned pause_low_cycles [MARK_SIZE];      // and those with pix_in_ready low
  longint      pause_first_low [MARK_SIZE];
  int unsigned flush_lines_checked [MARK_SIZE];   // flush line-times whose start was checked
  int          gaps_held_from [MARK_SIZE];        // first late output word with a source with gaps, or -1
  int unsigned gaps_held_cycles [MARK_SIZE];      // its step's delay
  longint      gaps_last_step [MARK_SIZE];        // expected cycle of the latest step from there
  int unsigned gaps_low_cycles [MARK_SIZE];       // cycles with pix_in_ready low in the line of that hold
  longint      gaps_waits [$];                    // cycles in which the source waited in that line
  longint      output_low_first [MARK_SIZE];      // first and last cycle with pix_out_ready low for a hold of kind 8
  longint      output_low_last [MARK_SIZE];
  int unsigned refused_cycles = 0;                // stretch of pix_in_ready low that no held step explains
  longint      refused_start = 0;
  int unsigned refused_word = 0;
  int          refused_frame = 0;

  // LATENCY FIGURES
  logic        latency_figures = 1'b0;            // the run takes the latency case
  logic        latency_measured = 1'b0;
  longint      latency_least = 0;                 // of latency less 14 line periods, over the frames without a stall
  longint      latency_most = 0;

  // RING
  logic [47:0] ring_received [$];
  longint      ring_received_time [$];
  logic [7:0]  ring_fill_bytes [6];
  int unsigned ring_fill = 0;
  logic        ring_awaiting = 1'b0;
  longint      ring_drive_edge = 0;
  int unsigned ring_partial_packets = 0;
  int unsigned ring_requests_sent = 0;            // requests with hop count zero driven in this case
  int unsigned sent_words = 0;                    // input words taken when the last request byte was sampled
  int unsigned ring_ignore_after = 0;             // ring edges since ring_rst_n was seen high
  int unsigned core_after = 0;                    // clk edges since rst_n was seen high
  int unsigned sequence_random = 1;

  // DESIGN
  mce dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .prior_data     (prior_data),
    .prior_first    (prior_first),
    .prior_frame    (prior_frame),
    .prior_tag      (prior_tag),
    .prior_valid    (prior_valid),
    .prior_ready    (prior_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .wb_data        (wb_data),
    .wb_first       (wb_first),
    .wb_frame       (wb_frame),
    .wb_tag         (wb_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  mce_frame_store u_frame_store (
    .clk            (clk),
    .wb_data        (wb_data),
    .wb_first       (wb_first),
    .wb_frame       (wb_frame),
    .wb_tag         (wb_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .prior_data     (prior_data),
    .prior_first    (prior_first),
    .prior_frame    (prior_frame),
    .prior_tag      (prior_tag),
    .prior_valid    (prior_valid),
    .prior_ready    (prior_ready),
    .latency        (prior_latency),
    .stall_percent  (prior_stall_percent),
    .end_words      (prior_end_words),
    .end_spacing    (prior_end_spacing),
    .seed           (seed),
    .scripted       (prior_scripted),
    .restarting     (prior_restarting),
    .paced          (prior_paced),
    .taken_writes   (writeback_index),
    .stored_words   (stored_words),
    .offered_words  (offered_words),
    .taken_words    (taken_prior_words),
    .dropped_words  (dropped_words)
  );

  mce_schedule_check u_schedule (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (checks_armed),
    .cycle         (cycle),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .prior_valid   (prior_valid),
    .prior_ready   (prior_ready)
  );

  mce_line_monitor u_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready)
  );

  // ERRORS
  function automatic void fail(input string text);
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= error_limit) begin
      $display("ERROR at cycle %0d (%0t): %s", cycle, $time, text);
    end
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned seeded(input int unsigned salt);
    int unsigned value;
    value = seed * 32'h9e37_79b9 + salt * 32'h85eb_ca6b + 32'h2545_f491;
    return (value == 0) ? 1 : value;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 13.333;
    end
    #(clk_period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    #(3.1 + (phase_seed % 41));
    forever begin
      ring_clk = ~ring_clk;
      #25.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // RESET CHECKS
  always @(posedge clk) begin
    if (!rst_n) begin
      core_after = 0;
    end else if (core_after < 1000) begin
      core_after = core_after + 1;
    end
    if (checks_armed && core_after <= 2) begin
      if (pix_in_ready) fail("pix_in_ready high in core reset or in the two cycles after it");
      if (prior_ready) fail("prior_ready high in core reset or in the two cycles after it");
      if (pix_out_valid) fail("pix_out_valid high in core reset or in the two cycles after it");
      if (wb_valid) fail("wb_valid high in core reset or in the two cycles after it");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ignore_after = 0;
    end else if (ring_ignore_after < 1000) begin
      ring_ignore_after = ring_ignore_after + 1;
    end
    if (checks_armed && ring_ignore_after <= 2 && ring_out_valid) begin
      fail("ring_out_valid high in ring reset or in the two ring cycles after it");
    end
  end

  // PIXEL SOURCE
  // From a frame's last pixel the port takes nothing until the flush has ended (Interface of babahoyo-mce, section
  // Pixel streams), and the 14 line-times of the flush take at least a cycle a step.
  longint      frame_last_time [MARK_SIZE];       // cycle that took the frame's last pixel
  longint      frame_ready_again [MARK_SIZE];     // first cycle after it with pix_in_ready high
  int unsigned ready_frame = 0;
  logic        inside_frame = 1'b0;               // between a regular frame's first and last pixel
  longint      last_taken_cycle = 0;

  // Words follow each other at once when pix_in_ready allows, or at random in the runs with gaps. A scripted pause
  // holds its word for exactly its number of cycles, counted whether pix_in_ready is high or not, as a source that
  // keeps its own line timing does, and those also run while the source waits at a frame start or a reset.
  always @(posedge clk) begin
    logic taken;
    logic offer;

    taken = pix_in_valid && pix_in_ready;
    while (ready_frame < input_frames && (!frame_regular[ready_frame] || frame_ready_again[ready_frame] >= 0)) begin
      ready_frame = ready_frame + 1;
    end
    if (rst_n && ready_frame < input_frames && frame_last_time[ready_frame] >= 0 && pix_in_ready) begin
      frame_ready_again[ready_frame] = cycle;
      if (checks_armed && cycle <= frame_last_time[ready_frame] + FLUSH_STEPS + 1) begin
        fail($sformatf("pix_in_ready high at cycle %0d, %0d cycles after the last pixel of frame %0d, before its flush can have ended",
                       cycle, cycle - frame_last_time[ready_frame], ready_frame));
      end
    end
    if (taken && ready_frame < input_frames
        && source_index == input_frame_start[ready_frame] + frame_words[ready_frame] - 1) begin
      frame_last_time[ready_frame] = cycle;
    end

    // In a case held to the latency the block keeps pace with the source inside a frame, but for the k cycles
    // that follow a step held back by the write-back sink on purpose, in one stretch.
    if (check_latency && checks_armed && inside_frame && !pix_in_ready) begin
      if (stall_allowed(ready_frame)) begin
        if (!ready_was_low) begin
          stall_episodes[ready_frame] = stall_episodes[ready_frame] + 1;
          if (stall_episodes[ready_frame] == 1) begin
            stall_start[ready_frame] = cycle;
            stall_word[ready_frame] = source_index;
          end
        end
        if (stall_episodes[ready_frame] == 1) begin
          stall_cycles[ready_frame] = stall_cycles[ready_frame] + 1;
        end else if (!ready_was_low) begin
          fail($sformatf("pix_in_ready low again at cycle %0d inside frame %0d, after input word %0d, past the one held step of the frame",
                         cycle, ready_frame, source_index - 1));
        end
      end else if (in_held_pause(ready_frame)) begin
        if (pause_first_low[ready_frame] < 0) pause_first_low[ready_frame] = cycle;
        pause_low_cycles[ready_frame] = pause_low_cycles[ready_frame] + 1;
      end else if (hold_kind(ready_frame) == HOLD_GAPS_FIXED && source_index > hold_word(ready_frame)
                   && source_index <= line_last(hold_word(ready_frame), ready_frame) + 1) begin
        gaps_low_cycles[ready_frame] = gaps_low_cycles[ready_frame] + 1;
        if (pix_in_valid) gaps_waits.push_back(cycle);
      end else begin
        if (refused_cycles == 0) begin
          refused_start = cycle;
          refused_word = source_index;
          refused_frame = ready_frame;
        end
        refused_cycles = refused_cycles + 1;
      end
    end
    if (refused_cycles != 0 && (pix_in_ready || !inside_frame || !checks_armed)) begin
      fail($sformatf("pix_in_ready low for %0d cycles from cycle %0d inside frame %0d of a case held to the latency, after input word %0d (%s); expected high inside the frame but for the stall of a held step",
                     refused_cycles, refused_start, refused_frame, refused_word - 1, input_position(refused_word - 1)));
      refused_cycles = 0;
    end

    // The pause after the line in which a fixed hold starts, up to the next line's first pixel. Ready stays high in
    // it unless the first held step came as the port took the line's last pixel.
    if (check_latency && checks_armed && inside_frame && in_held_pause(ready_frame) && !taken) begin
      pause_cycles_seen[ready_frame] = pause_cycles_seen[ready_frame] + 1;
    end
    if (check_latency && checks_armed && taken && in_held_pause(ready_frame) && pause_low_cycles[ready_frame] != 0
        && hold_kind(ready_frame) == HOLD_PAUSE_FIXED) begin
      fail($sformatf("pix_in_ready low in %0d of the %0d cycles of the pause before %s, the first at cycle %0d, while a step was held back; expected high in every cycle of the pause",
                     pause_low_cycles[ready_frame], pause_cycles_seen[ready_frame], input_position(source_index),
                     pause_first_low[ready_frame]));
    end
    ready_was_low = inside_frame && !pix_in_ready;

    // Against a paced frame store every stretch of low pix_in_ready inside a frame is recorded.
    if (prior_paced && checks_armed && inside_frame && !pix_in_ready) begin
      if (!late_ready_low) begin
        stretch_frame.push_back(ready_frame);
        stretch_start.push_back(cycle);
        stretch_word.push_back(source_index);
        stretch_length.push_back(0);
      end
      stretch_length[stretch_length.size() - 1] = stretch_length[stretch_length.size() - 1] + 1;
    end
    late_ready_low = prior_paced && checks_armed && inside_frame && !pix_in_ready;

    if (taken) begin
      input_time[source_index] = cycle;
      input_source_cycles[source_index] = source_cycles;
      last_taken_cycle = cycle;
      if (ready_frame < input_frames && frame_regular[ready_frame]) begin
        inside_frame = source_index >= input_frame_start[ready_frame]
                       && source_index + 1 < input_frame_start[ready_frame] + frame_words[ready_frame];
      end
      source_index = source_index + 1;
      last_progress = cycle;
    end
    if (pix_in_ready || !pix_in_valid) source_cycles = source_cycles + 1;
    if (pause_next < pause_total && pause_index(pause_next) == source_index && !pix_in_valid) begin
      pause_cycles = pause_cycles + 1;
      if (pix_in_ready) pause_ready_cycles = pause_ready_cycles + 1;
    end

    if (taken || !pix_in_valid) begin
      offer = source_index < source_limit && source_index < input_total;
      if (offer && gap_percent != 0) begin
        source_random = xorshift(source_random);
        offer = source_random % 100 >= gap_percent;
      end
      if (offer && pause_next < pause_total && pause_index(pause_next) == source_index) begin
        if (pause_cycles < pause_length(pause_next)) begin
          offer = 1'b0;
        end else begin
          if (pause_cycles == 1 && position_in_stripe(source_index) % COLUMNS == 1
              && position_in_stripe(source_index) > COLUMNS && drained_before + 1 == source_index) begin
            short_pauses_after_first_column = short_pauses_after_first_column + 1;
          end
          if (pause_ready_cycles >= DRAIN_CYCLES) drained_before = source_index;
          pause_next = pause_next + 1;
          pause_ready_cycles = 0;
          pause_cycles = 0;
        end
      end
      if (offer) begin
        pix_in_valid <= 1'b1;
        pix_in_data <= input_word[source_index];
      end else begin
        junk_random = xorshift(junk_random);
        pix_in_valid <= 1'b0;
        pix_in_data <= junk_random[15:0];
      end
    end
  end

  // LATENCY OF EACH OUTPUT WORD (Interface of babahoyo-mce, section Pixel streams)
  // Every pixel is stepped three cycles after the port took it and leaves two cycles after its step, 14 P + 5 in
  // all. A step held back by the write-back sink delays the steps after it, and the words that they make from
  // pixels taken before the held step leave late by its k cycles.
  function automatic int unsigned frame_of_word(input int unsigned index);
    int unsigned f;
    f = 0;
    while (f + 1 < input_frames && input_frame_start[f + 1] <= index) f = f + 1;
    return f;
  endfunction

  // kind, word index and cycles of the frame's sink_holds.hex entry
  function automatic int unsigned hold_kind(input int unsigned f);
    return frame_hold[f] >= 0 ? int'(hold_entry[frame_hold[f]][39:32]) : 0;
  endfunction

  function automatic int unsigned hold_word(input int unsigned f);
    return hold_entry[frame_hold[f]][31:0];
  endfunction

  function automatic int unsigned hold_cycles(input int unsigned f);
    return hold_entry[frame_hold[f]][55:40];
  endfunction

  // word index of the hold that started last
  function automatic int unsigned hold_word_now();
    return hold_next > 0 ? hold_entry[hold_next - 1][31:0] : 0;
  endfunction

  // A fixed hold that starts late in a line leaves the pause after that line to the port, and may hold the source
  // only once the next line's first pixel has been taken.
  function automatic logic stall_allowed(input int unsigned f);
    case (hold_kind(f))
      HOLD_SENDING, HOLD_SENDING_FIXED: return source_index > hold_word(f);
      HOLD_PAUSE_FIXED, HOLD_LINE_END: return source_index > line_last(hold_word(f), f) + 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic in_held_pause(input int unsigned f);
    return (hold_kind(f) == HOLD_PAUSE_FIXED || hold_kind(f) == HOLD_LINE_END)
           && source_index == line_last(hold_word(f), f) + 1;
  endfunction

  // last input word of the frame line that holds an input word
  function automatic int unsigned line_last(input int unsigned index, input int unsigned f);
    return index - (index - input_frame_start[f]) % COLUMNS + COLUMNS - 1;
  endfunction

  // frame line and column of an input word, for messages
  function automatic string input_position(input int unsigned index);
    int unsigned f;
    f = frame_of_word(index);
    return $sformatf("frame %0d, frame line %0d, column %0d", f, (index - input_frame_start[f]) / COLUMNS,
                     (index - input_frame_start[f]) % COLUMNS);
  endfunction

  // The first held step was due in the cycle before pix_in_ready fell, so it takes the pixel taken
  // STEP_AFTER_TAKE + 1 cycles before that fall. The flush starts one period after the first step of the frame's
  // last line, or in the cycle after its last step if that is later. A stall before the last line moves the whole
  // flush by k, with the source. A stall inside the last line moves it by k less the pause before each line, so with
  // a pause the flush can keep its time while the pixels taken after the stall came k cycles late.
  function automatic longint stall_delay(input int unsigned index, input int unsigned f);
    int unsigned frame_end;
    int unsigned maker;
    longint      flush_late;
    if (stall_start[f] < 0 || hold_kind(f) == HOLD_GAPS_FIXED) return 0;
    frame_end = input_frame_start[f] + frame_words[f];
    maker = index + COLUMNS * LINE_DELAY;
    if (maker >= frame_end) begin
      flush_late = stall_cycles[f];
      if (frame_end - COLUMNS < source_index && input_time[frame_end - COLUMNS] < stall_start[f]) begin
        flush_late = stall_cycles[f] > line_pause(f) ? stall_cycles[f] - line_pause(f) : 0;
      end
      return input_time[index] >= stall_start[f] ? flush_late - stall_cycles[f] : flush_late;
    end
    if (input_time[index] >= stall_start[f]) return 0;
    if (maker < source_index && input_time[maker] < stall_start[f] - 1 - STEP_AFTER_TAKE) return 0;
    return stall_cycles[f];
  endfunction

  // ready cycles before the first pixel of a line, from the period and the gaps of the frame's last line
  function automatic int unsigned line_pause(input int unsigned f);
    int unsigned last_line;
    int unsigned gaps;
    last_line = input_frame_start[f] + frame_words[f] - COLUMNS;
    gaps = 0;
    for (int unsigned c = 1; c < COLUMNS; c++) gaps = gaps + pause_before(last_line + c);
    return frame_period[f] > COLUMNS + gaps ? frame_period[f] - COLUMNS - gaps : 0;
  endfunction

  // A held flush step delays the rest of its line-time by k. The next line-time starts one period after the start
  // of the one before, or in the cycle after its last step if that is later, so a held first step delays every
  // later step by k, and any other by k less the pause before each line-time.
  function automatic longint flush_delay(input int unsigned index, input int unsigned f);
    int unsigned frame_end;
    int unsigned held_step;
    int unsigned step;
    frame_end = input_frame_start[f] + frame_words[f];
    held_step = flush_held_from[f] + COLUMNS * LINE_DELAY - frame_end;
    step = index + COLUMNS * LINE_DELAY - frame_end;
    if (step / COLUMNS == held_step / COLUMNS || held_step % COLUMNS == 0) return flush_held_cycles[f];
    return flush_held_cycles[f] > line_pause(f) ? flush_held_cycles[f] - line_pause(f) : 0;
  endfunction

  function automatic logic flush_on_period(input int unsigned f);
    case (hold_kind(f))
      HOLD_FLUSH, HOLD_FLUSH_FIRST: return 1'b0;
      HOLD_SENDING, HOLD_SENDING_FIXED: return line_last(hold_word(f), f) + 1 < input_frame_start[f] + frame_words[f];
      default: return 1'b1;
    endcase
  endfunction

  function automatic void report_fixed_hold(input int unsigned f);
    int unsigned first_word;
    first_word = word_taken_in(hold_start[f], hold_word(f));
    $display("%s sink not ready in frame %0d for %0d cycles from cycle %0d, in which input word %0d (%s) was taken",
             hold_kind(f) == HOLD_LINE_END ? "pixel" : "write-back", f, hold_cycles(f), hold_start[f], first_word,
             input_position(first_word));
  endfunction

  // input word taken in a cycle, searched from a word before it
  function automatic int unsigned word_taken_in(input longint when, input int unsigned from);
    for (int unsigned index = from; index < source_index; index++) begin
      if (input_time[index] >= when) return index;
    end
    return source_index;
  endfunction

  // input word and length of an entry of pauses.hex
  function automatic int unsigned pause_index(input int unsigned entry);
    return pause_entry[entry][55:24];
  endfunction

  function automatic int unsigned pause_length(input int unsigned entry);
    return pause_entry[entry][23:0];
  endfunction

  // ready cycles without a pixel before an input word, from pauses.hex
  function automatic int unsigned pause_before(input int unsigned index);
    for (int unsigned k = 0; k < pause_total; k++) begin
      if (pause_index(k) == index) return pause_length(k);
    end
    return 0;
  endfunction

  // cycles by which an output word made by a data step leaves after 14 P + 5, behind a step held while a source
  // with gaps sends
  function automatic longint gaps_delay(input int unsigned index, input int unsigned f);
    int unsigned maker;
    longint      due;
    longint      step;
    longint      moved;
    int unsigned frame_end;
    maker = index + COLUMNS * LINE_DELAY;
    frame_end = input_frame_start[f] + frame_words[f];

    // a flush step keeps the timing of the frame's last line, which moved by the cycles that the source waited
    if (maker >= frame_end) begin
      moved = 0;
      foreach (gaps_waits[w]) begin
        if (gaps_waits[w] > input_time[index] && gaps_waits[w] < input_time[frame_end - 1]) begin
          moved = moved + 1;
        end
      end
      return moved;
    end
    due = input_time[maker] + STEP_AFTER_TAKE;
    if (gaps_held_from[f] < 0) begin
      if (maker <= hold_word(f) || cycle <= due + OUTPUT_AFTER_STEP) return 0;
      gaps_held_from[f] = index;
      gaps_held_cycles[f] = cycle - OUTPUT_AFTER_STEP - due;
      step = cycle - OUTPUT_AFTER_STEP;
    end else begin
      step = gaps_last_step[f] + 1 > due ? gaps_last_step[f] + 1 : due;
    end
    gaps_last_step[f] = step;
    return step + OUTPUT_AFTER_STEP - input_time[index] - longint'(LINE_DELAY) * frame_period[f] - LATENCY_BEYOND;
  endfunction

  // With the pixel sink held, words leave in order, one a cycle, once the sink is ready again, and the pixels that
  // waited in the pause behind the held steps are stepped k cycles late, k being the cycles of low pix_in_ready.
  function automatic longint line_end_delay(input int unsigned index, input int unsigned f);
    int unsigned maker;
    int unsigned line_end;
    longint      due;
    longint      leave;
    maker = index + COLUMNS * LINE_DELAY;
    line_end = line_last(hold_word(f), f);
    due = input_time[index] + longint'(LINE_DELAY) * frame_period[f] + LATENCY_BEYOND;
    if (maker + STEP_AFTER_TAKE >= line_end && maker <= line_end) due = due + pause_low_cycles[f];
    leave = due;
    if (index > input_frame_start[f] && output_time[index - 1] + 1 > leave) leave = output_time[index - 1] + 1;
    if (output_low_first[f] >= 0 && leave >= output_low_first[f] && leave <= output_low_last[f]) begin
      leave = output_low_last[f] + 1;
    end
    return leave - (input_time[index] + longint'(LINE_DELAY) * frame_period[f] + LATENCY_BEYOND);
  endfunction

  task automatic record_flush_hold(input int unsigned index, input int unsigned f, input longint late);
    flush_held_from[f] = index;
    flush_held_cycles[f] = late;
  endtask

  task automatic check_word_latency(input int unsigned index);
    int unsigned f;
    longint      beyond;
    longint      late;
    int unsigned position;
    longint      spacing;
    if (index >= source_index) begin
      fail($sformatf("output word %0d left before its input word was taken", index));
      return;
    end
    f = frame_of_word(index);
    beyond = cycle - input_time[index] - longint'(LINE_DELAY) * frame_period[f];
    late = stall_delay(index, f);

    // Each flush line-time starts one line period after the line-time before, which column 0 of the output lines
    // shows while the output is ready, unless a held step came in the frame's last line or in its flush.
    position = index - input_frame_start[f];
    if (position % COLUMNS == 0 && position / COLUMNS + LINE_DELAY >= frame_words[f] / COLUMNS && flush_on_period(f)) begin
      spacing = cycle - output_time[index - COLUMNS];
      if (spacing != frame_period[f]) begin
        fail($sformatf("flush line-time %0d of frame %0d starts %0d cycles after the line-time before, expected one line period of %0d (column 0 of output words %0d and %0d)",
                       position / COLUMNS + LINE_DELAY - frame_words[f] / COLUMNS, f, spacing, frame_period[f],
                       index - COLUMNS, index));
      end
      flush_lines_checked[f] = flush_lines_checked[f] + 1;
    end

    // the first late word of a frame whose sink is held in the flush gives that held step and its k
    if ((hold_kind(f) == HOLD_FLUSH || hold_kind(f) == HOLD_FLUSH_FIRST) && flush_held_from[f] < 0
        && beyond > LATENCY_BEYOND && index > hold_word(f)
        && index + COLUMNS * LINE_DELAY >= input_frame_start[f] + frame_words[f]) begin
      record_flush_hold(index, f, beyond - LATENCY_BEYOND);
    end
    if (flush_held_from[f] >= 0 && index >= flush_held_from[f]) late = late + flush_delay(index, f);

    // and in a pause the same, for the pixels already waiting, up to the end of their line
    if ((hold_kind(f) == HOLD_PAUSE || hold_kind(f) == HOLD_PAUSE_FIXED) && pause_held_from[f] < 0
        && beyond > LATENCY_BEYOND
        && index + COLUMNS * LINE_DELAY > hold_word(f)) begin
      pause_held_from[f] = index;
      pause_held_cycles[f] = beyond - LATENCY_BEYOND;
    end
    if (pause_held_from[f] >= 0 && index >= pause_held_from[f]
        && (index - input_frame_start[f]) / COLUMNS == (pause_held_from[f] - input_frame_start[f]) / COLUMNS) begin
      late = late + pause_held_cycles[f];
    end

    // With gaps the steps catch up: from the first late one, each step comes at its pixel's rule or in the cycle
    // after the step before, whichever is later.
    if (hold_kind(f) == HOLD_GAPS_FIXED) late = late + gaps_delay(index, f);
    if (hold_kind(f) == HOLD_LINE_END) late = late + line_end_delay(index, f);

    if (beyond != LATENCY_BEYOND + late) begin
      fail($sformatf("output word %0d (%s) leaves %0d cycles after its input word, expected 14 P + %0d + %0d with P = %0d",
                     index, output_position(index), cycle - input_time[index], LATENCY_BEYOND, late,
                     frame_period[f]));
    end
    if (late > 0) late_words[f] = late_words[f] + 1;
    if (late < 0) early_words[f] = early_words[f] + 1;
    if (frame_hold[f] < 0) begin
      if (!latency_measured || beyond < latency_least) latency_least = beyond;
      if (!latency_measured || beyond > latency_most) latency_most = beyond;
      latency_measured = 1'b1;
    end
    latency_words = latency_words + 1;
  endtask

  // A hold in the flush starts from an output word, any other from an input word.
  function automatic string word_side(input logic [7:0] kind);
    if (kind == HOLD_FLUSH || kind == HOLD_FLUSH_FIRST) return "output";
    return "input";
  endfunction

  // A hold starts from the counts of the falling edge, so that it starts in the same cycle in every simulator,
  // whichever process of the rising edge runs first.
  always @(negedge clk) begin
    settled_inputs = source_index;
    settled_outputs = output_index;
    output_held = sink_hold && hold_next > 0 && hold_entry[hold_next - 1][39:32] == HOLD_LINE_END;
  end

  function automatic int unsigned words_counted(input logic [7:0] kind);
    if (kind == HOLD_FLUSH || kind == HOLD_FLUSH_FIRST) return settled_outputs;
    return settled_inputs;
  endfunction

  // An output word is overdue once more than slack cycles have passed since its cycle without it.
  function automatic logic output_overdue(input int unsigned slack);
    int unsigned f;
    if (output_index >= output_total || output_index >= source_index) return 1'b0;
    f = frame_of_word(output_index);
    return cycle > input_time[output_index] + longint'(LINE_DELAY) * frame_period[f] + LATENCY_BEYOND
                   + stall_delay(output_index, f) + slack;
  endfunction

  // PIXEL SINK
  logic        pix_out_held = 1'b0;
  logic [15:0] pix_out_held_data = '0;

  always @(posedge clk) begin
    int unsigned held_frame;
    if (checks_armed && rst_n && pix_out_held) begin
      if (!pix_out_valid) fail("pix_out_valid fell before the word was taken");
      else if (pix_out_data != pix_out_held_data) fail($sformatf("pix_out_data changed from %h to %h before it was taken",
                                                                 pix_out_held_data, pix_out_data));
    end
    // The data changes only with a word offered, so no word lost in a core reset shows at the port.
    if (checks_armed && !pix_out_valid && pix_out_data != pix_out_held_data) begin
      fail($sformatf("pix_out_data changed from %h to %h with pix_out_valid low", pix_out_held_data, pix_out_data));
    end
    pix_out_held = rst_n && pix_out_valid && !pix_out_ready;
    pix_out_held_data = pix_out_data;

    if (pix_out_valid && pix_out_ready) begin
      last_progress = cycle;
      if (output_index >= output_total) begin
        fail($sformatf("output word %0d (%h) beyond the %0d expected", output_index, pix_out_data, output_total));
      end else begin
        if (pix_out_data != output_word[output_index]) begin
          fail($sformatf("output word %0d at cycle %0d: expected %h, got %h", output_index, cycle,
                         output_word[output_index], pix_out_data));
        end
        output_time[output_index] = cycle;
        if (check_latency) check_word_latency(output_index);
        if (spacing_from.exists(output_index)) begin
          if (cycle - output_time[spacing_from[output_index]] != spacing_cycles[output_index]) begin
            fail($sformatf("output word %0d (%s) leaves %0d cycles after output word %0d, expected %0d",
                           output_index, output_position(output_index), cycle - output_time[spacing_from[output_index]],
                           spacing_from[output_index], spacing_cycles[output_index]));
          end
          spacing_checked = spacing_checked + 1;
        end
      end
      output_index = output_index + 1;
    end

    // a held pixel sink, and the cycles in which it was seen not ready
    if (output_held_driven && !pix_out_ready) begin
      held_frame = frame_of_word(hold_word_now());
      if (output_low_first[held_frame] < 0) output_low_first[held_frame] = cycle;
      output_low_last[held_frame] = cycle;
    end
    output_held_driven = checks_armed && !hold_sinks && output_held;

    // nothing is taken before the first reset has acted
    if (checks_armed && hold_sinks && output_nudge) begin
      pix_out_ready <= 1'b1;
      output_nudge = 1'b0;
    end else if (!checks_armed || hold_sinks || output_held) begin
      pix_out_ready <= 1'b0;
    end else if (stall_pix_out) begin
      sink_random = xorshift(sink_random);
      pix_out_ready <= sink_random % 100 >= 30;
    end else begin
      pix_out_ready <= 1'b1;
    end
  end

  // WRITE-BACK SINK
  logic        wb_held = 1'b0;
  logic [69:0] wb_held_word = '0;

  always @(posedge clk) begin
    if (checks_armed && rst_n && wb_held) begin
      if (!wb_valid) fail("wb_valid fell before the word was taken");
      else if ({wb_tag, wb_frame, wb_first, wb_data} != wb_held_word) begin
        fail($sformatf("write-back word changed from %h to %h before it was taken", wb_held_word,
                       {wb_tag, wb_frame, wb_first, wb_data}));
      end
    end
    if (checks_armed && !wb_valid && wb_data != wb_held_word[63:0]) begin
      fail($sformatf("wb_data changed from %h to %h with wb_valid low", wb_held_word[63:0], wb_data));
    end
    wb_held = rst_n && wb_valid && !wb_ready;
    wb_held_word = {wb_tag, wb_frame, wb_first, wb_data};

    if (wb_valid && wb_ready) begin
      last_progress = cycle;
      if (writeback_index >= writeback_total) begin
        fail($sformatf("write-back word %0d (%h) beyond the %0d expected", writeback_index,
                       {wb_tag, wb_frame, wb_first, wb_data}, writeback_total));
      end else if ({wb_tag, wb_frame, wb_first, wb_data} != writeback_word[writeback_index]) begin
        fail($sformatf("write-back word %0d at cycle %0d: expected %h, got %h", writeback_index, cycle,
                       writeback_word[writeback_index], {wb_tag, wb_frame, wb_first, wb_data}));
      end
      writeback_index = writeback_index + 1;
    end

    // HELD STEP
    // From a word of sink_holds.hex the sink waits until the first held step shows, as pix_in_ready low with a
    // pixel offered or as an output word late by more than the entry's cycles, and then takes words again at once.
    // The interface does not state how long the write-back path takes to let the step go, so k is measured, not
    // chosen. A hold of one cycle alone ends after that cycle.
    if (sink_hold) begin
      sink_hold_cycles = sink_hold_cycles + 1;
      case (hold_entry[hold_next - 1][39:32])
        HOLD_SENDING: sink_hold = !(inside_frame && !pix_in_ready && pix_in_valid);
        HOLD_SENDING_FIXED, HOLD_PAUSE_FIXED, HOLD_LINE_END, HOLD_GAPS_FIXED: begin
          sink_hold = sink_hold_cycles < hold_entry[hold_next - 1][55:40];
          if (!sink_hold) report_fixed_hold(frame_of_word(hold_entry[hold_next - 1][31:0]));
        end
        HOLD_ONE_CYCLE: begin
          one_cycle_time[frame_of_word(hold_entry[hold_next - 1][31:0])] = cycle;
          one_cycle_offered[frame_of_word(hold_entry[hold_next - 1][31:0])] = wb_valid;
          sink_hold = 1'b0;
        end
        default: sink_hold = !output_overdue(hold_entry[hold_next - 1][55:40]);
      endcase
      if (sink_hold && sink_hold_cycles > HOLD_LIMIT) begin
        fail($sformatf("the write-back sink, held from %s word %0d, has held no step after %0d cycles",
                       word_side(hold_entry[hold_next - 1][39:32]), hold_entry[hold_next - 1][31:0], HOLD_LIMIT));
        sink_hold = 1'b0;
      end
    end else if (checks_armed && hold_next < hold_total
                 && words_counted(hold_entry[hold_next][39:32]) > hold_entry[hold_next][31:0]) begin
      sink_hold = 1'b1;
      sink_hold_cycles = 0;
      hold_start[frame_of_word(hold_entry[hold_next][31:0])] = cycle + 1;
      hold_next = hold_next + 1;
    end

    // A long stall now and then fills the write-back buffer, so that the step has to wait for it.
    if (checks_armed && (hold_sinks || hold_writeback) && writeback_nudge) begin
      wb_ready <= 1'b1;
      writeback_nudge = 1'b0;
    end else if (!checks_armed || hold_sinks || hold_writeback
                 || sink_hold && hold_entry[hold_next - 1][39:32] != HOLD_LINE_END) begin
      wb_ready <= 1'b0;
    end else if (stall_writeback) begin
      writeback_random = xorshift(writeback_random);
      wb_ready <= cycle % WRITEBACK_STALL_PERIOD >= WRITEBACK_STALL_LENGTH && writeback_random % 100 >= 30;
    end else begin
      wb_ready <= 1'b1;
    end
  end

  // RING MONITOR
  always @(posedge ring_clk) begin
    if (!ring_rst_n || !checks_armed) begin
      ring_fill = 0;
    end else if (ring_out_valid) begin
      ring_fill_bytes[ring_fill] = ring_out_data;
      ring_fill = ring_fill + 1;
      if (ring_fill == 6) begin
        ring_received.push_back({ring_fill_bytes[0], ring_fill_bytes[1], ring_fill_bytes[2], ring_fill_bytes[3],
                                 ring_fill_bytes[4], ring_fill_bytes[5]});
        ring_received_time.push_back(ring_cycle - 4);    // edge of the first byte
        last_progress = cycle;
        if (!ring_awaiting) begin
          fail($sformatf("unexpected packet on ring_out: %h", {ring_fill_bytes[0], ring_fill_bytes[1],
                         ring_fill_bytes[2], ring_fill_bytes[3], ring_fill_bytes[4], ring_fill_bytes[5]}));
        end
        ring_fill = 0;
      end
    end else if (ring_fill != 0) begin
      // Only a ring reset may cut a packet on ring_out, and it clears the bytes gathered above.
      ring_partial_packets = ring_partial_packets + 1;
      fail($sformatf("partial packet of %0d bytes on ring_out", ring_fill));
      ring_fill = 0;
    end
  end

  // RING RESPONSE TIME
  // Edges are numbered as ring_cycle counts them. A byte seen on ring_out at edge e was driven at edge e - 1.
  int unsigned ring_in_position = 0;              // bytes of the packet on ring_in sampled so far
  logic        ring_in_own = 1'b0;                // that packet is a request that the block takes
  logic        ring_in_passed = 1'b0;             // that packet goes on
  longint      passed_start_edge = -1;            // edge that drives byte 0 of the latest packet passed on
  longint      passed_end_edge = -1;              // and its latest byte
  logic        response_pending = 1'b0;
  longint      request_edge = 0;                  // edge that sampled the last byte of the request taken
  longint      response_due = 0;                  // edge that must drive byte 0 of its response
  logic        response_in_reset = 1'b0;
  logic        response_waited = 1'b0;
  logic        response_judging = 1'b0;           // byte 0 has left, byte 1 gives the status
  longint      response_start = 0;
  logic        response_met_reset = 1'b0;
  longint      response_end = -1;                 // edge that drives the last byte of the latest response
  longint      core_reset_edge = -100;            // latest edge with the core reset asserted
  longint      ring_reset_edge = -100;
  logic        core_reset_fell = 1'b0;            // since the latest edge
  logic        ring_reset_fell = 1'b0;
  int unsigned requests_taken = 0;
  int unsigned requests_busy = 0;                 // arrived while the block was busy, not judged
  int unsigned requests_cut = 0;                  // a ring reset before the response, no response
  int unsigned responses_timed = 0;
  int unsigned responses_waited = 0;
  int unsigned responses_reset = 0;
  int unsigned responses_in_reset = 0;
  int unsigned run_responses_timed = 0;

  always @(negedge rst_n) core_reset_fell = 1'b1;
  always @(negedge ring_rst_n) ring_reset_fell = 1'b1;

  always @(posedge ring_clk) begin
    longint this_edge;
    longint drive_edge;
    longint figure;
    logic   met_reset;
    logic   in_time;
    string  reason;

    this_edge = ring_cycle + 1;
    drive_edge = ring_cycle;

    // status in byte 1, which decides whether a core reset may have moved the response
    if (response_judging) begin
      response_judging = 1'b0;
      if (!ring_out_valid) begin
        fail($sformatf("ring response to the request whose last byte was sampled at ring edge %0d stops after byte 0",
                       request_edge));
      end else begin
        figure = response_start - request_edge;
        met_reset = response_met_reset && ring_out_data[1:0] == STATUS_CORE_RESET && !response_in_reset;
        if (met_reset) begin
          in_time = figure >= RESET_RESPONSE_EDGES && response_start <= response_due;
        end else begin
          in_time = response_start == response_due;
        end
        if (!in_time) begin
          reason = "";
          if (met_reset) reason = " at the latest, the request having met a core reset";
          if (response_in_reset) reason = ", the core being in reset";
          fail($sformatf("ring response to the request whose last byte was sampled at ring edge %0d starts at edge n + %0d, expected n + %0d%s",
                         request_edge, figure, response_due - request_edge, reason));
        end else begin
          responses_timed = responses_timed + 1;
          run_responses_timed = run_responses_timed + 1;
          if (response_waited) responses_waited = responses_waited + 1;
          if (met_reset) responses_reset = responses_reset + 1;
          if (response_in_reset) responses_in_reset = responses_in_reset + 1;
        end
      end
    end

    // byte 0 of the response, the first byte on ring_out that is not passed on, or its absence at the due edge
    if (response_pending && checks_armed && ring_out_valid
        && !(drive_edge >= passed_start_edge && drive_edge <= passed_end_edge)) begin
      if (ring_out_data != 8'h80) begin
        fail($sformatf("ring_out carries %h at edge n + %0d after the request whose last byte was sampled at ring edge %0d, neither a byte passed on nor byte 0 of the response",
                       ring_out_data, drive_edge - request_edge, request_edge));
      end
      response_start = drive_edge;
      response_judging = 1'b1;
      // The core reset reaches the ring node through a synchronizer, so it counts from the request's first byte
      // to the response's start, and for two ring edges after rst_n rises.
      response_met_reset = core_reset_edge + RESET_COPY_EDGES >= request_edge - 5;
      response_pending = 1'b0;
      response_end = drive_edge + 5;
    end else if (response_pending && drive_edge >= response_due) begin
      fail($sformatf("no ring response starts by edge n + %0d after the request whose last byte was sampled at ring edge %0d",
                     response_due - request_edge, request_edge));
      response_pending = 1'b0;
    end

    // resets at this edge
    if (!rst_n || core_reset_fell) core_reset_edge = this_edge;
    core_reset_fell = 1'b0;
    if (!ring_rst_n || ring_reset_fell) begin
      ring_reset_edge = this_edge;
      if (response_pending || response_judging) requests_cut = requests_cut + 1;
      response_pending = 1'b0;
      response_judging = 1'b0;
    end
    ring_reset_fell = 1'b0;
    if (!checks_armed) begin
      response_pending = 1'b0;
      response_judging = 1'b0;
    end

    // byte sampled from ring_in at this edge
    if (!checks_armed || this_edge - ring_reset_edge <= RESET_COPY_EDGES || !ring_in_valid) begin
      ring_in_position = 0;
    end else begin
      if (ring_in_position == 0) begin
        ring_in_own = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
        ring_in_passed = !ring_in_own && !(response_pending && this_edge + 1 >= response_due)
                         && this_edge + 1 > response_end;
        if (ring_in_passed) passed_start_edge = this_edge + 1;
        if (ring_in_own && (response_pending || this_edge + 1 <= response_end)) begin
          requests_busy = requests_busy + 1;
          ring_in_own = 1'b0;
        end
      end else if (ring_in_passed && response_pending && this_edge + 1 == response_due) begin
        response_due = response_due + 1;
        response_waited = 1'b1;
      end
      if (ring_in_passed) passed_end_edge = this_edge + 1;
      if (ring_in_position == 5 && ring_in_own) begin
        request_edge = this_edge;
        response_in_reset = this_edge - core_reset_edge <= RESET_COPY_EDGES;
        response_due = this_edge + (response_in_reset ? RESET_RESPONSE_EDGES : RESPONSE_EDGES);
        response_waited = 1'b0;
        response_pending = 1'b1;
        requests_taken = requests_taken + 1;
      end
      ring_in_position = ring_in_position == 5 ? 0 : ring_in_position + 1;
    end
  end

  // STATUS BITS JUDGED AT THE PORT
  // LINE_GAP and LINE_PATTERN follow the cycles in which the source pauses, which the model knows only where the
  // case scripts them. The port monitor gives the latest cycle of each event, and a STATUS read is judged in those
  // bits only where the events and the clears around it decide them. Index 0 is LINE_GAP, 1 LINE_PATTERN.
  longint      clear_start_cycle [2] = '{0, 0};  // first cycle whose event can outlast the latest sure clear
  longint      clear_end_cycle [2] = '{0, 0};    // latest cycle of the latest clear that may have been performed
  logic        clear_in_reset = 1'b0;
  logic        flag_set [2];                      // for the access just answered
  logic        flag_clear [2];
  int unsigned flag_set_reads [2] = '{0, 0};
  int unsigned flag_clear_reads [2] = '{0, 0};
  int unsigned flag_open_reads [2] = '{0, 0};
  int unsigned held_by_sinks = 0;                 // cycles the source was held inside a line
  int unsigned held_by_priors = 0;

  function automatic longint event_cycle(input int flag);
    return flag == 0 ? u_lines.gap_cycle : u_lines.pattern_cycle;
  endfunction

  function automatic string flag_name(input int flag);
    return flag == 0 ? "LINE_GAP" : "LINE_PATTERN";
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int flag = 0; flag < 2; flag++) begin
        if (!clear_in_reset) clear_start_cycle[flag] = cycle;
        clear_end_cycle[flag] = cycle + 3;
      end
      clear_in_reset = 1'b1;
    end else if (checks_armed) begin
      clear_in_reset = 1'b0;
      if (pix_in_valid && !pix_in_ready && u_lines.open_stripe && u_lines.into % COLUMNS != 0) begin
        if (stall_pix_out || stall_writeback) held_by_sinks = held_by_sinks + 1;
        else if (prior_stall_percent != 0) held_by_priors = held_by_priors + 1;
      end
    end
  end

  // RING MASTER
  // The bytes change 1 ns after the edge. Verilator lets a process resumed at an edge update its variables
  // before the design's flops at that edge have sampled them, so a nonblocking drive at the edge would race.
  task automatic ring_put(input logic valid, input logic [7:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = valid;
    if (valid) begin
      ring_in_data = data;
    end else begin
      junk_random = xorshift(junk_random);
      ring_in_data = junk_random[23:16];
    end
  endtask

  // ring_drive_edge is the number of the edge after which the first byte is on the pins. A monitor running at edge
  // n still reads ring_cycle as n - 1.
  task automatic ring_drive(input logic [47:0] packet);
    if (packet[47:40] == 8'h00) ring_requests_sent = ring_requests_sent + 1;
    for (int i = 0; i < 6; i++) begin
      ring_put(1'b1, packet[47 - 8 * i -: 8]);
      if (i == 0) ring_drive_edge = ring_cycle;
    end
    ring_put(1'b0, 8'h00);
  endtask

  // next packet on ring_out, or arrived low after the time-out
  task automatic ring_wait_packet(input int unsigned timeout, output logic [47:0] packet, output longint when,
                                  output logic arrived);
    int unsigned waited;
    waited = 0;
    arrived = 1'b0;
    while (ring_received.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (ring_received.size() != 0) begin
      packet = ring_received.pop_front();
      when = ring_received_time.pop_front();
      arrived = 1'b1;
    end
  endtask

  // one access with hop count 0, and the form of its response
  task automatic ring_access(input logic write, input logic [15:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] read_data, output logic answered);
    logic [47:0] response;
    longint      when;
    longint      seen_before [2];
    longint      clear_before [2];
    longint      sent;
    longint      performed_by;
    for (int flag = 0; flag < 2; flag++) begin
      seen_before[flag] = event_cycle(flag);
      clear_before[flag] = clear_end_cycle[flag];
    end
    ring_awaiting = 1'b1;
    ring_drive({8'h00, 1'b0, write, 6'h00, address, data});
    sent = cycle;
    sent_words = source_index;
    ring_wait_packet(RESPONSE_TIMEOUT, response, when, answered);
    ring_awaiting = 1'b0;
    status = response[33:32];
    read_data = response[15:0];

    // The core performs the access after the last request byte and before the first response byte, which came
    // five ring cycles before the last. An event reaches the register two cycles later, so one just before a
    // clearing write may set the bit again.
    performed_by = answered ? cycle - longint'($floor(250.0 / clk_period_ns)) : cycle;
    for (int flag = 0; flag < 2; flag++) begin
      if (address == STATUS_ADDRESS && write && data[LINE_GAP_BIT + flag]) begin
        if (performed_by > clear_end_cycle[flag]) clear_end_cycle[flag] = performed_by;
        if (answered && status == STATUS_OK) clear_start_cycle[flag] = sent - 4;
      end
      flag_set[flag] = seen_before[flag] > clear_before[flag] && seen_before[flag] + 3 < sent;
      flag_clear[flag] = event_cycle(flag) < clear_start_cycle[flag];
    end
    if (!answered) begin
      fail($sformatf("no ring response to the %s of address %h within %0d ring cycles", write ? "write" : "read",
                     address, RESPONSE_TIMEOUT));
      return;
    end
    if (response[47:40] != 8'h80 || response[38] != write || response[31:16] != address) begin
      fail($sformatf("ring response %h does not answer the %s of address %h", response, write ? "write" : "read",
                     address));
    end
    if (write && response[15:0] != data) begin
      fail($sformatf("ring response %h to the write of %h at %h does not carry the write data", response, data,
                     address));
    end
  endtask

  task automatic ring_expect(input logic write, input logic [15:0] address, input logic [15:0] data,
                             input logic [1:0] expected_status, input logic check_data);
    logic [1:0]  status;
    logic [15:0] read_data;
    logic        answered;
    ring_access(write, address, data, status, read_data, answered);
    if (!answered) return;
    if (status != expected_status) begin
      fail($sformatf("ring %s of %h: status %0d, expected %0d", write ? "write" : "read", address, status,
                     expected_status));
    end else if (!write && check_data && address == STATUS_ADDRESS) begin
      check_status(read_data, data);
    end else if (!write && check_data && read_data != data) begin
      fail($sformatf("ring read of %h: data %h, expected %h", address, read_data, data));
    end
  endtask

  // Bits other than LINE_GAP and LINE_PATTERN are the model's. Those two are the port monitor's, and where the
  // case scripts the pauses, the model's must agree with it.
  task automatic check_status(input logic [15:0] read_data, input logic [15:0] expected);
    logic [15:0] others;
    others = ~(16'd3 << LINE_GAP_BIT);
    if ((read_data & others) != (expected & others)) begin
      fail($sformatf("ring read of STATUS: data %h, expected %h in every bit but LINE_GAP and LINE_PATTERN", read_data,
                     expected));
    end
    for (int flag = 0; flag < 2; flag++) begin
      if (flag_set[flag] || flag_clear[flag]) begin
        if (pause_total != 0 && expected[LINE_GAP_BIT + flag] != flag_set[flag]) begin
          fail($sformatf("STATUS read at cycle %0d: the case expects %s %0d, the port monitor %0d", cycle,
                         flag_name(flag), expected[LINE_GAP_BIT + flag], flag_set[flag]));
        end
        if (read_data[LINE_GAP_BIT + flag] != flag_set[flag]) begin
          fail($sformatf("ring read of STATUS at cycle %0d: %s %0d, expected %0d (data %h)%s", cycle, flag_name(flag),
                         read_data[LINE_GAP_BIT + flag], flag_set[flag], read_data,
                         flag == 1 && flag_set[flag] ? {", after ", u_lines.last_pattern} : ""));
        end
        if (flag_set[flag]) flag_set_reads[flag] = flag_set_reads[flag] + 1;
        else flag_clear_reads[flag] = flag_clear_reads[flag] + 1;
      end else begin
        if (pause_total != 0) begin
          fail($sformatf("STATUS read at cycle %0d: the pauses of the source do not decide %s", cycle, flag_name(flag)));
        end
        flag_open_reads[flag] = flag_open_reads[flag] + 1;
      end
    end
  endtask

  // A packet that is not for this block must come back on ring_out one cycle after each byte arrived.
  task automatic ring_pass_through(input logic [47:0] packet, input logic [47:0] expected);
    logic [47:0] seen;
    longint      sent;
    longint      when;
    logic        arrived;
    ring_awaiting = 1'b1;
    ring_drive(packet);
    sent = ring_drive_edge;
    ring_wait_packet(40, seen, when, arrived);
    ring_awaiting = 1'b0;
    if (!arrived) begin
      fail($sformatf("ring packet %h was not passed on", packet));
    end else if (seen != expected) begin
      fail($sformatf("ring packet %h passed on as %h, expected %h", packet, seen, expected));
    end else if (when - sent != PASS_LATENCY) begin
      fail($sformatf("ring packet %h passed on %0d ring cycles after it was sent, expected %0d", packet, when - sent,
                     PASS_LATENCY));
    end
  endtask

  // CASE LOADING
  function automatic logic file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    case_folder = {case_root, "/", test_name, "/"};
    path = {case_folder, "meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    for (int i = 0; i < META_SIZE; i++) meta[i] = '0;
    $readmemh(path, meta);
    input_total = meta[0];
    output_total = meta[1];
    writeback_total = meta[2];
    register_total = meta[3];
    frame_total = meta[4];
    if (input_total > STREAM_SIZE || output_total > STREAM_SIZE || writeback_total > WRITEBACK_SIZE
        || register_total > REGISTER_SIZE) begin
      fail("case is larger than the bench's arrays");
      return;
    end
    if (input_total != 0) $readmemh({case_folder, "input.hex"}, input_word);
    if (output_total != 0) $readmemh({case_folder, "output.hex"}, output_word);
    if (writeback_total != 0) $readmemh({case_folder, "writeback.hex"}, writeback_word);
    if (register_total != 0) $readmemh({case_folder, "registers.hex"}, register_entry);
    readback_total = 0;
    path = {case_folder, "readback.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < REGISTER_SIZE; i++) readback_entry[i] = '1;
      $readmemh(path, readback_entry);
      while (readback_total < REGISTER_SIZE && readback_entry[readback_total] != '1) begin
        readback_total = readback_total + 1;
      end
    end
    traffic_total = 0;
    path = {case_folder, "ring_traffic.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < TRAFFIC_SIZE; i++) traffic_entry[i] = '1;
      $readmemh(path, traffic_entry);
      while (traffic_total < TRAFFIC_SIZE && traffic_entry[traffic_total] != '1) begin
        traffic_total = traffic_total + 1;
      end
    end
    path = {case_folder, "stripes.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    for (int i = 0; i < MARK_SIZE * 8; i++) stripe_entry[i] = '1;
    $readmemh(path, stripe_entry);
    stripe_total = 0;
    while (stripe_total < MARK_SIZE * 8 && stripe_entry[stripe_total] != '1) begin
      stripe_total = stripe_total + 1;
    end
    pause_total = 0;
    path = {case_folder, "pauses.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < PAUSE_SIZE; i++) pause_entry[i] = '1;
      $readmemh(path, pause_entry);
      while (pause_total < PAUSE_SIZE && pause_entry[pause_total] != '1) begin
        if (pause_length(pause_total) == 0 || pause_index(pause_total) >= input_total
            || pause_total != 0 && pause_index(pause_total) <= pause_index(pause_total - 1)) begin
          fail($sformatf("pauses.hex line %0d (%h) is not a pause of 1 cycle or more before a later input word",
                         pause_total + 1, pause_entry[pause_total]));
          return;
        end
        pause_total = pause_total + 1;
      end
      if (pause_total == 0) begin
        fail($sformatf("case file %s holds no pause", path));
        return;
      end
    end
    if (pause_total != meta[14 + 6 * meta[13]]) begin
      fail($sformatf("meta.hex gives %0d pauses, pauses.hex holds %0d", meta[14 + 6 * meta[13]], pause_total));
      return;
    end
    load_spacing();
    if (meta[8] == 3) load_prior_waits();
    script_words = 0;
    if (meta[8] == 1) begin
      path = {case_folder, "prior.hex"};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        return;
      end
      u_frame_store.load_script(path, script_words);
    end

    // frames and stripes of the input and of the expected output
    input_frames = 0;
    input_stripes = 0;
    for (int unsigned i = 0; i < input_total; i++) begin
      if (input_word[i][15] && input_word[i][14] && input_frames < MARK_SIZE) begin
        input_frame_start[input_frames] = i;
        input_frames = input_frames + 1;
      end
      if (input_word[i][15] && input_stripes < MARK_SIZE * 8) begin
        input_stripe_start[input_stripes] = i;
        input_stripes = input_stripes + 1;
      end
    end
    output_frames = 0;
    output_stripes = 0;
    for (int unsigned i = 0; i < output_total; i++) begin
      if (output_word[i][15] && output_word[i][14] && output_frames < MARK_SIZE) begin
        output_frame_start[output_frames] = i;
        output_frames = output_frames + 1;
      end
      if (output_word[i][15] && output_stripes < MARK_SIZE * 8) begin
        output_stripe_start[output_stripes] = i;
        output_stripes = output_stripes + 1;
      end
    end
    $display("case %s: %0d input, %0d output, %0d write-back words, %0d register writes, %0d frames (%0d found), H %0d",
             test_name, input_total, output_total, writeback_total, register_total, frame_total, input_frames, meta[5]);
    if (input_frames != frame_total) begin
      fail($sformatf("meta.hex gives %0d frames, input.hex starts %0d", frame_total, input_frames));
      return;
    end
    describe_frames();
    load_latency();
  endtask

  // The waits of a paced frame store, each of them a late event of the frame that reads the word.
  task automatic load_prior_waits();
    string       path;
    logic [63:0] entry [MARK_SIZE];
    path = {case_folder, "prior_waits.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    for (int i = 0; i < MARK_SIZE; i++) entry[i] = '1;
    $readmemh(path, entry);
    prior_waits = 0;
    while (prior_waits < MARK_SIZE && entry[prior_waits] != '1) begin
      prior_wait_frame[prior_waits] = entry[prior_waits][63:56];
      prior_wait_cycles[prior_waits] = entry[prior_waits][23:0];
      prior_waits = prior_waits + 1;
    end
    if (prior_waits == 0) fail($sformatf("case file %s holds no wait", path));
    u_frame_store.load_waits(path);
  endtask

  // Words of spacing.hex each leave a set number of cycles after another word.
  task automatic load_spacing();
    string       path;
    logic [95:0] entry [MARK_SIZE];
    spacing_from.delete();
    spacing_cycles.delete();
    spacing_checked = 0;
    path = {case_folder, "spacing.hex"};
    if (!file_exists(path)) return;
    for (int i = 0; i < MARK_SIZE; i++) entry[i] = '1;
    $readmemh(path, entry);
    for (int i = 0; i < MARK_SIZE && entry[i] != '1; i++) begin
      for (int unsigned n = 1; n < entry[i][47:32]; n++) begin
        spacing_from[entry[i][95:64] + n * entry[i][63:48]] = entry[i][95:64] + (n - 1) * entry[i][63:48];
        spacing_cycles[entry[i][95:64] + n * entry[i][63:48]] = entry[i][31:0];
      end
    end
    if (spacing_from.size() == 0) fail($sformatf("case file %s spaces no output words", path));
  endtask

  // Line periods and held steps of a case held to the latency.
  task automatic load_latency();
    string       path;
    int unsigned periods;
    for (int unsigned f = 0; f < MARK_SIZE; f++) begin
      frame_period[f] = 0;
      frame_hold[f] = -1;
      stall_start[f] = -1;
      stall_cycles[f] = 0;
      stall_word[f] = 0;
      stall_episodes[f] = 0;
      flush_held_from[f] = -1;
      flush_held_cycles[f] = 0;
      late_words[f] = 0;
      early_words[f] = 0;
      pause_held_from[f] = -1;
      pause_held_cycles[f] = 0;
      one_cycle_time[f] = -1;
      one_cycle_offered[f] = 1'b0;
      hold_start[f] = -1;
      pause_cycles_seen[f] = 0;
      pause_low_cycles[f] = 0;
      pause_first_low[f] = -1;
      flush_lines_checked[f] = 0;
      gaps_held_from[f] = -1;
      gaps_held_cycles[f] = 0;
      gaps_last_step[f] = 0;
      gaps_low_cycles[f] = 0;
      output_low_first[f] = -1;
      output_low_last[f] = -1;
    end
    if (meta[12] != 0) begin
      path = {case_folder, "periods.hex"};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        return;
      end
      for (int i = 0; i < MARK_SIZE; i++) period_entry[i] = '1;
      $readmemh(path, period_entry);
      periods = 0;
      while (periods < MARK_SIZE && period_entry[periods] != '1) begin
        if (period_entry[periods] < COLUMNS) begin
          fail($sformatf("periods.hex line %0d gives a line period of %0d cycles", periods + 1, period_entry[periods]));
          return;
        end
        frame_period[periods] = period_entry[periods];
        periods = periods + 1;
      end
      if (periods != input_frames) begin
        fail($sformatf("periods.hex gives %0d line periods for %0d frames", periods, input_frames));
        return;
      end
    end

    gaps_waits.delete();

    // one hold a frame at most, in the order of the frames
    hold_total = 0;
    path = {case_folder, "sink_holds.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MARK_SIZE; i++) hold_entry[i] = '1;
      $readmemh(path, hold_entry);
      while (hold_total < MARK_SIZE && hold_entry[hold_total] != '1) begin
        int unsigned f;
        f = frame_of_word(hold_entry[hold_total][31:0]);
        if (hold_entry[hold_total][39:32] < HOLD_SENDING || hold_entry[hold_total][39:32] > HOLD_GAPS_FIXED
            || hold_entry[hold_total][31:0] >= input_total || frame_hold[f] >= 0
            || hold_total != 0 && hold_entry[hold_total][31:0] <= hold_entry[hold_total - 1][31:0]) begin
          fail($sformatf("sink_holds.hex line %0d (%h) is not one hold of kind 1 to 9 in a later frame",
                         hold_total + 1, hold_entry[hold_total]));
          return;
        end
        frame_hold[f] = hold_total;
        hold_total = hold_total + 1;
      end
      if (hold_total == 0 || meta[12] == 0) begin
        fail($sformatf("case file %s holds no step, or the case is not held to the latency", path));
        return;
      end
    end
  endtask

  // HEIGHT and STRIPES latched at each frame start, from the writes and resets before its first pixel, and the
  // frames whose whole schedule is known: every stripe sent in full with the latched height and count, one output
  // word for each input word, and no core reset in the case.
  task automatic describe_frames();
    int unsigned height;
    int unsigned stripes;
    int unsigned traffic;
    int unsigned event_number;
    int unsigned stripe;
    logic        any_core_reset;
    logic        previous_complete;
    height = RESET_HEIGHT;
    stripes = RESET_STRIPES;
    traffic = 0;
    event_number = 0;
    any_core_reset = 1'b0;
    for (int unsigned e = 0; e < meta[13]; e++) begin
      if (meta[14 + 6 * e] == 1) any_core_reset = 1'b1;
    end
    for (int unsigned f = 0; f < input_frames; f++) begin
      // resets, then ring traffic, at each index up to the frame's first pixel
      forever begin
        int unsigned reset_index;
        int unsigned traffic_index;
        reset_index = event_number < meta[13] ? meta[14 + 6 * event_number + 1] : 32'hffff_ffff;
        traffic_index = traffic < traffic_total ? int'(traffic_entry[traffic][71:48]) : 32'hffff_ffff;
        if (reset_index <= traffic_index && reset_index <= input_frame_start[f]) begin
          if (meta[14 + 6 * event_number] == 1) begin
            height = RESET_HEIGHT;
            stripes = RESET_STRIPES;
          end
          event_number = event_number + 1;
        end else if (traffic_index <= input_frame_start[f]) begin
          if (traffic_entry[traffic][47:40] == 0) begin
            latch_write(traffic_entry[traffic][31:16], traffic_entry[traffic][15:0], height, stripes);
          end
          traffic = traffic + 1;
        end else begin
          break;
        end
      end
      for (int unsigned i = 0; i < register_total; i++) begin
        if (register_entry[i][39:32] == f[7:0]) latch_write(register_entry[i][31:16], register_entry[i][15:0], height,
                                                            stripes);
      end
      frame_height[f] = height;
      frame_stripe_count[f] = stripes;
      frame_words[f] = (f + 1 < input_frames ? input_frame_start[f + 1] : input_total) - input_frame_start[f];
      frame_last_time[f] = -1;
      frame_ready_again[f] = -1;
    end

    // A frame ended early by the next frame start is flushed after that start has been taken, so the next frame's
    // schedule is not known from the port either.
    stripe = 0;
    previous_complete = 1'b1;
    for (int unsigned f = 0; f < input_frames; f++) begin
      logic        regular;
      int unsigned expected_first;
      int unsigned count;
      logic        last_full;
      regular = !any_core_reset && output_frames == input_frames
                && frame_words[f] == COLUMNS * frame_height[f] * frame_stripe_count[f];
      while (stripe < stripe_total && stripe_entry[stripe][63:32] < input_frame_start[f]) stripe = stripe + 1;
      expected_first = input_frame_start[f];
      count = 0;
      last_full = 1'b0;
      while (stripe < stripe_total && stripe_entry[stripe][63:32] < input_frame_start[f] + frame_words[f]) begin
        last_full = stripe_entry[stripe][31:0] == COLUMNS * frame_height[f];
        if (stripe_entry[stripe][63:32] != expected_first || !last_full) regular = 1'b0;
        expected_first = stripe_entry[stripe][63:32] + stripe_entry[stripe][31:0];
        count = count + 1;
        stripe = stripe + 1;
      end
      if (count != frame_stripe_count[f] || !previous_complete) regular = 1'b0;
      previous_complete = count >= frame_stripe_count[f] && last_full;
      if (regular) begin
        int unsigned output_words;
        output_words = (f + 1 < output_frames ? output_frame_start[f + 1] : output_total) - output_frame_start[f];
        regular = output_words == frame_words[f];
      end
      frame_regular[f] = regular;
      u_schedule.add_frame(input_frame_start[f], regular ? output_frame_start[f] : 0, frame_height[f],
                           frame_stripe_count[f], regular);
      u_lines.add_frame(input_frame_start[f]);
    end

    // a stripe start is misplaced when it comes while the stripe before is open
    for (int unsigned k = 0; k < stripe_total; k++) begin
      int unsigned first;
      logic        misplaced;
      first = stripe_entry[k][63:32];
      misplaced = k != 0 && stripe_entry[k - 1][63:32] + stripe_entry[k - 1][31:0] == first
                  && stripe_entry[k - 1][31:0] < COLUMNS * height_of_stripe(k - 1) && !core_reset_at(first);
      if (first + stripe_entry[k][31:0] > input_total) begin
        fail($sformatf("stripes.hex: stripe %0d ends after the input", k));
        return;
      end
      u_lines.add_stripe(first, stripe_entry[k][31:0], height_of_stripe(k), misplaced);
    end
    for (int unsigned f = 0; f < input_frames; f++) begin
      string known;
      known = frame_regular[f] ? "whole schedule checked" : "schedule not known in full";
      $display("frame %0d: input words %0d to %0d, H %0d, S %0d, %s", f, input_frame_start[f],
               input_frame_start[f] + frame_words[f] - 1, frame_height[f], frame_stripe_count[f], known);
    end
  endtask

  // the height of a stripe is that of the frame that the last frame start before it opened
  function automatic int unsigned height_of_stripe(input int unsigned k);
    int unsigned f;
    f = 0;
    while (f + 1 < input_frames && input_frame_start[f + 1] <= stripe_entry[k][63:32]) f = f + 1;
    return frame_height[f];
  endfunction

  function automatic logic core_reset_at(input int unsigned index);
    for (int unsigned e = 0; e < meta[13]; e++) begin
      if (meta[14 + 6 * e] == 1 && meta[14 + 6 * e + 1] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void latch_write(input logic [15:0] address, input logic [15:0] data, inout int unsigned height,
                                      inout int unsigned stripes);
    if (address == HEIGHT_ADDRESS) begin
      height = int'(data & 16'hfffc);
      if (height < 16) height = 16;
      if (height > 1024) height = 1024;
    end else if (address == STRIPES_ADDRESS) begin
      stripes = int'(data);
      if (stripes < 1) stripes = 1;
      if (stripes > 64) stripes = 64;
    end
  endfunction

  // position of an input word in its stripe of stripes.hex, or a large number outside every stripe
  function automatic int unsigned position_in_stripe(input int unsigned index);
    for (int unsigned k = 0; k < stripe_total; k++) begin
      if (index >= stripe_entry[k][63:32] && index < stripe_entry[k][63:32] + stripe_entry[k][31:0]) begin
        return index - stripe_entry[k][63:32];
      end
    end
    return 32'hffff_ffff;
  endfunction

  // frame, stripe, line and column of an output word, for messages
  function automatic string output_position(input int unsigned index);
    int unsigned f;
    int unsigned s;
    int unsigned first;
    f = 0;
    while (f + 1 < output_frames && output_frame_start[f + 1] <= index) f = f + 1;
    s = 0;
    while (s + 1 < output_stripes && output_stripe_start[s + 1] <= index) s = s + 1;
    if (output_stripes == 0 || output_stripe_start[s] > index) return "outside every output stripe";
    first = s;
    while (first > 0 && output_frames != 0 && output_stripe_start[first] > output_frame_start[f]) first = first - 1;
    return $sformatf("frame %0d, stripe %0d, line %0d, column %0d", f, s - first,
                     (index - output_stripe_start[s]) / COLUMNS, (index - output_stripe_start[s]) % COLUMNS);
  endfunction

  // RESETS
  task automatic wait_clk(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    // asserted at a random point of the cycle, since the reset is asynchronous
    @(posedge clk);
    sequence_random = xorshift(sequence_random);
    #(clk_period_ns * real'(sequence_random % 90 + 5) / 100.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    sequence_random = xorshift(sequence_random);
    #(50.0 * real'(sequence_random % 90 + 5) / 100.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // WAITS WITH A WATCHDOG
  // A scripted pause of the source adds its own length to the cycles allowed without progress. The source passes
  // on to the next entry a cycle before the paused word is taken.
  function automatic longint idle_allowed();
    for (int unsigned k = pause_next > 0 ? pause_next - 1 : 0; k <= pause_next && k < pause_total; k++) begin
      if (pause_index(k) == source_index) return longint'(idle_limit) + pause_length(k);
    end
    return idle_limit;
  endfunction

  task automatic wait_outputs(input int unsigned output_target, input int unsigned writeback_target, input string what);
    while ((output_index < output_target || writeback_index < writeback_target) && error_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > idle_allowed()) begin
        fail($sformatf("watchdog: no progress for %0d cycles while waiting for %s (output %0d of %0d, write-back %0d of %0d)",
                       idle_limit, what, output_index, output_target, writeback_index, writeback_target));
      end
    end
  endtask

  task automatic wait_source(input int unsigned target, input string what);
    while (source_index < target && error_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > idle_allowed()) begin
        fail($sformatf("watchdog: no progress for %0d cycles while waiting for %s (input %0d of %0d taken)", idle_limit,
                       what, source_index, target));
      end
    end
  endtask

  // The write-back words of the frames before the next one end at the next frame mark of writeback.hex.
  function automatic int unsigned writeback_frame_end(input int unsigned from);
    int unsigned index;
    index = from;
    while (index < writeback_total && !writeback_word[index][65]) begin
      index = index + 1;
    end
    return index;
  endfunction

  // SEQUENCE OF A CASE
  int unsigned traffic_next = 0;
  int unsigned reset_next = 0;
  int unsigned frame_next = 0;

  // The line-gap run stalls the sinks in frame 0 and the prior stream in frame 1, one at a time.
  task automatic line_gap_stalls(input int unsigned frame);
    stall_pix_out = frame == 0;
    stall_writeback = frame == 0;
    prior_stall_percent = frame == 1 ? 25 : 0;
    if (frame > 1) prior_latency = 0;
  endtask

  // An access starts once input word index - 1 has been taken and the access before it has been answered, while
  // the source runs on. The case holds only if the core performs it before 64 more words are taken and it is
  // answered before 128, or within a long pause at its index. The core performs an access at most two ring cycles
  // and four core cycles after the ring node took the last request byte, and the source takes at most one word a
  // cycle.
  function automatic int unsigned perform_margin();
    return 2 * int'($ceil(50.0 / clk_period_ns)) + 4;
  endfunction

  // A full buffer behind a held sink stops the step before the source reaches the reset. The held sinks then take
  // one word at a time, so that their buffers stay full.
  task automatic approach_reset(input int unsigned target);
    while (source_index < target && error_count == 0) begin
      @(posedge clk);
      if (cycle - last_taken_cycle > SINK_NUDGE) begin
        if (wb_valid) writeback_nudge = 1'b1;
        if (hold_sinks && pix_out_valid) output_nudge = 1'b1;
      end
      if (cycle - last_progress > idle_allowed()) begin
        fail($sformatf("watchdog: no progress for %0d cycles while waiting for the input before a core reset (input %0d of %0d taken)",
                       idle_limit, source_index, target));
      end
    end
  endtask

  task automatic perform_traffic(input int unsigned entry_number);
    logic [71:0] entry;
    int unsigned index;
    int unsigned start_words;
    entry = traffic_entry[entry_number];
    index = entry[71:48];
    start_words = source_index;
    case (entry[47:40])
      8'd0: ring_expect(1'b1, entry[31:16], entry[15:0], entry[33:32], 1'b1);
      8'd1: ring_expect(1'b0, entry[31:16], entry[15:0], entry[33:32], 1'b1);
      default: fail($sformatf("ring_traffic.hex entry %0d of kind %0d outside a reset", entry_number, entry[47:40]));
    endcase
    if (index == 0) return;
    if (sent_words + perform_margin() >= start_words + PERFORM_WORDS) begin
      fail($sformatf("the ring access at input word %0d may have been performed after %0d more words, the case needs fewer than %0d",
                     index, sent_words + perform_margin() - start_words, PERFORM_WORDS));
    end else if (source_index >= start_words + ANSWER_WORDS) begin
      fail($sformatf("the ring access at input word %0d was answered after %0d more words, the case needs fewer than %0d",
                     index, source_index - start_words, ANSWER_WORDS));
    end else if (long_pause_at(index) && source_index > index) begin
      fail($sformatf("the ring access at input word %0d was answered after the long pause before that word", index));
    end
  endtask

  function automatic logic long_pause_at(input int unsigned index);
    for (int unsigned k = 0; k < pause_total; k++) begin
      if (pause_index(k) == index) return pause_length(k) >= LONG_PAUSE;
    end
    return 1'b0;
  endfunction

  task automatic perform_frame_writes(input int unsigned frame);
    logic        any;
    int unsigned output_target;
    any = 1'b0;
    for (int unsigned i = 0; i < register_total; i++) begin
      if (register_entry[i][39:32] == frame[7:0]) any = 1'b1;
    end
    if (!any) return;
    if (frame != 0 && frame != 255) begin
      output_target = frame < output_frames ? output_frame_start[frame] : output_total;
      wait_outputs(output_target, 0, $sformatf("the output of the frames before frame %0d", frame));
      wait_outputs(output_target, writeback_frame_end(writeback_index),
                   $sformatf("the write-back of the frames before frame %0d", frame));
      if (error_count != 0) return;
    end
    for (int unsigned i = 0; i < register_total && error_count == 0; i++) begin
      if (register_entry[i][39:32] == frame[7:0]) begin
        ring_expect(1'b1, register_entry[i][31:16], register_entry[i][15:0], STATUS_OK, 1'b0);
      end
    end
  endtask

  task automatic perform_reset(input int unsigned event_number);
    int unsigned kind;
    int unsigned base;
    logic [71:0] entry;
    logic        coupled;
    logic [1:0]  status;
    logic [15:0] read_data;
    logic        answered;
    base = 14 + 6 * event_number;
    kind = meta[base];
    coupled = traffic_next < traffic_total && traffic_entry[traffic_next][71:48] == meta[base + 1]
              && traffic_entry[traffic_next][47:40] == (kind == 1 ? 8'd3 : 8'd2);
    entry = traffic_entry[traffic_next];
    if (coupled) traffic_next = traffic_next + 1;
    $display("reset event %0d: %s reset after %0d input words, at cycle %0d", event_number, kind == 1 ? "core" : "ring",
             meta[base + 1], cycle);

    if (kind == 1) begin
      // the words before the first that the reset may lose must all have arrived
      wait_outputs(meta[base + 2], meta[base + 4], "the words before those that the core reset may lose");
      if (error_count != 0) return;
      if (coupled) begin
        ring_awaiting = 1'b1;
        ring_drive({8'h00, 2'b01, 6'h00, entry[31:16], entry[15:0]});
        rst_n = 1'b0;
      end else begin
        assert_core_reset();
      end
      hold_sinks = 1'b0;
      hold_writeback = 1'b0;
      if (output_index > meta[base + 2] + meta[base + 3]) begin
        fail($sformatf("%0d output words from the first that the core reset may lose arrived, more than the %0d to the end of the cut frame",
                       output_index - meta[base + 2], meta[base + 3]));
      end
      if (writeback_index > meta[base + 4] + meta[base + 5]) begin
        fail($sformatf("%0d write-back words from the first that the core reset may lose arrived, more than the %0d to the end of the cut frame",
                       writeback_index - meta[base + 4], meta[base + 5]));
      end
      $display("core reset after %0d of the %0d output and %0d of the %0d write-back words that it may lose",
               output_index - meta[base + 2], meta[base + 3], writeback_index - meta[base + 4], meta[base + 5]);
      output_index = meta[base + 2] + meta[base + 3];
      writeback_index = meta[base + 4] + meta[base + 5];
      u_schedule.resync(output_index);
      fork
        begin
          wait_clk(4);
          source_limit = next_limit(1);
          release_core_reset();
        end
        begin
          if (coupled) begin
            logic [47:0] response;
            longint      when;
            ring_wait_packet(RESPONSE_TIMEOUT, response, when, answered);
            ring_awaiting = 1'b0;
            if (!answered) fail("no ring response to the write cut by the core reset");
            else if (response[33:32] != STATUS_CORE_RESET || response[31:16] != entry[31:16]) begin
              fail($sformatf("response %h to the write cut by the core reset, expected status CORE_RESET", response));
            end
          end
        end
      join
      // the next access, if any, is driven at the first ring edge after the release
    end else begin
      if (coupled) begin
        ring_awaiting = 1'b0;
        ring_drive({8'h00, 2'b01, 6'h00, entry[31:16], entry[15:0]});
        #5.0;
        ring_rst_n = 1'b0;
      end else begin
        assert_ring_reset();
      end
      // The previous node keeps sending. Its bytes (a request for a node further on) must be ignored in reset
      // and in the two ring cycles after it, and the next request follows them without a gap.
      ring_put(1'b1, 8'h05);
      repeat (2) @(posedge ring_clk);
      source_limit = next_limit(1);
      release_ring_reset();
      @(posedge ring_clk);
      if (traffic_next < traffic_total && traffic_entry[traffic_next][71:48] == meta[base + 1]) begin
        logic [71:0] first;
        first = traffic_entry[traffic_next];
        traffic_next = traffic_next + 1;
        ring_expect(first[47:40] == 0, first[31:16], first[15:0], first[33:32], 1'b1);
      end else begin
        ring_put(1'b0, 8'h00);
      end
    end
  endtask

  // The source may run up to the next frame start or reset that has not been handled.
  function automatic int unsigned next_limit(input logic reset_done);
    int unsigned limit;
    limit = input_total;
    if (frame_next < input_frames && input_frame_start[frame_next] < limit) begin
      limit = input_frame_start[frame_next];
    end
    if (reset_next + (reset_done ? 1 : 0) < meta[13]) begin
      if (meta[14 + 6 * (reset_next + (reset_done ? 1 : 0)) + 1] < limit) begin
        limit = meta[14 + 6 * (reset_next + (reset_done ? 1 : 0)) + 1];
      end
    end
    return limit;
  endfunction

  task automatic run_case();
    int unsigned index;
    int unsigned frame_index;
    logic        is_reset;
    logic        is_frame;
    logic        is_traffic;

    // accesses at index 0 come first: reset values
    while (traffic_next < traffic_total && traffic_entry[traffic_next][71:48] == 0
           && traffic_entry[traffic_next][47:40] <= 1 && error_count == 0) begin
      perform_traffic(traffic_next);
      traffic_next = traffic_next + 1;
    end

    while (error_count == 0) begin
      // the earliest of: next reset, next traffic entry, next frame start
      index = 32'hffff_ffff;
      if (reset_next < meta[13]) index = meta[14 + 6 * reset_next + 1];
      if (traffic_next < traffic_total && traffic_entry[traffic_next][71:48] < index) begin
        index = traffic_entry[traffic_next][71:48];
      end
      if (frame_next < input_frames && input_frame_start[frame_next] < index) index = input_frame_start[frame_next];
      if (index == 32'hffff_ffff) break;
      is_reset = reset_next < meta[13] && meta[14 + 6 * reset_next + 1] == index;
      is_traffic = traffic_next < traffic_total && traffic_entry[traffic_next][71:48] == index;
      is_frame = frame_next < input_frames && input_frame_start[frame_next] == index;
      source_limit = next_limit(1'b0);
      if (is_reset && meta[14 + 6 * reset_next] == 1 && index >= SINK_HOLD_WORDS + WRITEBACK_HOLD_WORDS) begin
        // Both sinks stop a few words before a core reset, so that the reset finds words in both buffers. The
        // write-back stops first, because a step gives it less than half a word.
        wait_source(index - SINK_HOLD_WORDS - WRITEBACK_HOLD_WORDS, "the input");
        wait_outputs(meta[14 + 6 * reset_next + 2], meta[14 + 6 * reset_next + 4],
                     "the words before those that the core reset may lose");
        hold_writeback = 1'b1;
        approach_reset(index - SINK_HOLD_WORDS);
        hold_sinks = 1'b1;
        approach_reset(index);
      end
      wait_source(index, "the input");
      if (error_count != 0) break;
      if (is_reset) begin
        perform_reset(reset_next);
        reset_next = reset_next + 1;
        source_limit = next_limit(1'b0);
      end else if (is_traffic) begin
        perform_traffic(traffic_next);
        traffic_next = traffic_next + 1;
      end else if (is_frame) begin
        frame_index = frame_next;
        if (test_name == "line_gap") line_gap_stalls(frame_index);
        perform_frame_writes(frame_index);
        if (frame_index == meta[11] && (meta[10] != 0 || meta[11] != 0) && latency_override == 32'hffff_ffff) begin
          prior_latency = meta[10];
        end
        frame_next = frame_next + 1;
        source_limit = next_limit(1'b0);
        $display("frame %0d starts at input word %0d, cycle %0d", frame_index, index, cycle);
      end
    end

    if (error_count != 0) return;
    source_limit = input_total;
    wait_source(input_total, "the input");
    wait_outputs(output_total, writeback_total, "the last words");
    if (error_count != 0) return;
    perform_frame_writes(255);
    for (int unsigned i = 0; i < readback_total && error_count == 0; i++) begin
      ring_expect(1'b0, readback_entry[i][31:16], readback_entry[i][15:0], readback_entry[i][33:32],
                  readback_entry[i][33:32] != STATUS_CORE_RESET);
    end
  endtask

  // CHECKS AFTER THE CASE
  // Packets for other nodes, and a partial packet, which must be dropped.
  task automatic ring_epilogue();
    ring_pass_through({8'h02, 8'h40, 16'h0001, 16'h1234}, {8'h01, 8'h40, 16'h0001, 16'h1234});
    ring_pass_through({8'h01, 8'h00, 16'h0002, 16'h0000}, {8'h00, 8'h00, 16'h0002, 16'h0000});
    ring_pass_through({8'h7f, 8'h40, 16'h0003, 16'h000f}, {8'h7e, 8'h40, 16'h0003, 16'h000f});
    ring_pass_through({8'h80, 8'h01, 16'h0003, 16'h00ff}, {8'h80, 8'h01, 16'h0003, 16'h00ff});
    ring_pass_through({8'h80, 8'h42, 16'h0100, 16'h8000}, {8'h80, 8'h42, 16'h0100, 16'h8000});
    for (int i = 0; i < 3; i++) begin
      ring_put(1'b1, i == 1 ? 8'h40 : 8'h00);
    end
    ring_put(1'b0, 8'h00);
    repeat (4) @(posedge ring_clk);
    if (ring_received.size() != 0) fail("a partial packet was answered");
    ring_expect(1'b0, 16'h0000, ID_VALUE, STATUS_OK, 1'b1);
    ring_pass_during_response();
    ring_response_after_pass();
    $display("ring: packets for other nodes and a partial packet checked at cycle %0d", cycle);
  endtask

  // A packet for a node further on that is still being passed on when the response falls due goes out whole, and
  // the response follows its last byte. After one idle cycle the packet ends just before the response is due,
  // after two to six it is still going out then, and after seven its byte 0 would go out with the response's, so
  // it is dropped.
  task automatic ring_response_after_pass();
    logic [47:0] packet;
    logic [47:0] seen;
    longint      sent;
    longint      when;
    logic        arrived;
    for (int idle = 1; idle <= 7; idle++) begin
      packet = {8'h02, 8'h40, 16'h0001, 16'(idle)};
      ring_awaiting = 1'b1;
      ring_drive({8'h00, 8'h00, 16'h0000, 16'h0000});
      repeat (idle - 1) @(posedge ring_clk);
      ring_drive(packet);
      sent = ring_drive_edge;
      if (idle < 7) begin
        ring_wait_packet(40, seen, when, arrived);
        if (!arrived) begin
          fail($sformatf("ring packet %h sent %0d idle ring cycles after a request was not passed on", packet, idle));
        end else if (seen != {8'h01, packet[39:0]} || when - sent != PASS_LATENCY) begin
          fail($sformatf("ring packet %h sent %0d idle ring cycles after a request came out as %h, %0d ring cycles after it was sent",
                         packet, idle, seen, when - sent));
        end
      end
      ring_wait_packet(40, seen, when, arrived);
      repeat (10) @(posedge ring_clk);
      ring_awaiting = 1'b0;
      if (!arrived) begin
        fail($sformatf("no ring response to the read of ID with packet %h sent %0d idle ring cycles behind it", packet,
                       idle));
      end else if (seen != {8'h80, 8'h00, 16'h0000, ID_VALUE}) begin
        fail($sformatf("response %h to the read of ID with packet %h sent %0d idle ring cycles behind it", seen, packet,
                       idle));
      end
      if (ring_received.size() != 0) begin
        fail($sformatf("ring packet %h sent %0d idle ring cycles after a request was passed on with the response", packet,
                       idle));
        ring_received.delete();
        ring_received_time.delete();
      end
    end
  endtask

  // A packet for a node further on that arrives while the response leaves is dropped, and only the response
  // comes out.
  task automatic ring_pass_during_response();
    logic [47:0] response;
    longint      when;
    logic        answered;
    int unsigned waited;
    ring_awaiting = 1'b1;
    ring_drive({8'h00, 8'h00, 16'h0000, 16'h0000});
    waited = 0;
    while (!ring_out_valid && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    ring_drive({8'h03, 8'h40, 16'h0001, 16'h0001});
    ring_wait_packet(RESPONSE_TIMEOUT, response, when, answered);
    repeat (40) @(posedge ring_clk);
    ring_awaiting = 1'b0;
    if (!answered) fail("no ring response to the read of ID with a packet for another node behind it");
    else if (response != {8'h80, 8'h00, 16'h0000, ID_VALUE}) begin
      fail($sformatf("response %h to the read of ID, expected %h", response, {8'h80, 8'h00, 16'h0000, ID_VALUE}));
    end
    if (ring_received.size() != 0) fail("a packet that arrived during a response was passed on");
  endtask

  // Core resets after the case: accesses cut by the reset or made during it are answered with CORE_RESET, and
  // the registers come back with their reset values.
  task automatic core_reset_epilogue();
    logic [47:0] response;
    longint      when;
    logic        answered;

    // the shortest core reset, two cycles, cuts a write whose response has not started
    ring_awaiting = 1'b1;
    ring_drive({8'h00, 8'h40, 16'h0002, 16'h0020});
    #20.0;
    rst_n = 1'b0;
    wait_clk(2);
    release_core_reset();
    ring_wait_packet(RESPONSE_TIMEOUT, response, when, answered);
    ring_awaiting = 1'b0;
    if (!answered) fail("no ring response to the write cut by a two-cycle core reset");
    else if (response[33:32] != STATUS_CORE_RESET) begin
      fail($sformatf("response %h to the write cut by a two-cycle core reset, expected status CORE_RESET", response));
    end
    ring_expect(1'b0, 16'h0002, 16'd1024, STATUS_OK, 1'b1);

    // a core reset long enough for whole accesses
    assert_core_reset();
    ring_expect(1'b0, 16'h0000, ID_VALUE, STATUS_CORE_RESET, 1'b0);
    ring_expect(1'b1, 16'h0002, 16'h0020, STATUS_CORE_RESET, 1'b0);
    release_core_reset();
    ring_expect(1'b0, 16'h0000, ID_VALUE, STATUS_OK, 1'b1);
    ring_expect(1'b0, 16'h0001, 16'h0000, STATUS_OK, 1'b1);
    ring_expect(1'b0, 16'h0002, 16'd1024, STATUS_OK, 1'b1);
    ring_expect(1'b0, 16'h0003, 16'h0000, STATUS_OK, 1'b1);
    ring_expect(1'b0, 16'h0201, 16'd256, STATUS_OK, 1'b1);
    $display("core resets after the case checked at cycle %0d", cycle);
  endtask

  // FIGURES OF THE WORKLOAD
  // The input figure of a stripe leaves out its first four words, as it did while each stripe had a flush of its
  // own. The frame figures count every word from the frame's first to its last, stripe boundaries included.
  // Pieces of the streams: 0 input stripes, 1 output stripes, 2 input frames, 3 output frames
  function automatic int unsigned piece_start(input int kind, input int unsigned index);
    case (kind)
      0: return input_stripe_start[index];
      1: return output_stripe_start[index];
      2: return input_frame_start[index];
      default: return output_frame_start[index];
    endcase
  endfunction

  // Prints the figure of every piece of one kind and returns the least.
  function automatic int unsigned least_figure(input int kind);
    logic        output_side;
    int unsigned pieces;
    int unsigned total;
    int unsigned first;
    int unsigned words;
    longint      span;
    int unsigned figure;
    int unsigned least;
    string       piece_name;
    string       side_name;
    output_side = kind == 1 || kind == 3;
    piece_name = kind < 2 ? "stripe" : "frame";
    side_name = output_side ? "output" : "input";
    pieces = kind == 0 ? input_stripes : kind == 1 ? output_stripes : kind == 2 ? input_frames : output_frames;
    total = output_side ? output_total : input_total;
    least = 32'hffff_ffff;
    for (int unsigned i = 0; i < pieces; i++) begin
      first = piece_start(kind, i) + (kind == 0 ? 4 : 0);
      words = (i + 1 < pieces ? piece_start(kind, i + 1) : total) - first;
      if (output_side) begin
        span = output_time[first + words - 1] - output_time[first] + 1;
      end else begin
        span = input_time[first + words - 1] - input_time[first] + 1;
      end
      figure = 1000 * longint'(words) / span;
      $display("%s %0d: %s words %0d to %0d in %0d cycles, %0d per kcycle", piece_name, i, side_name, first,
               first + words - 1, span, figure);
      if (figure < least) least = figure;
    end
    return least;
  endfunction

  task automatic print_throughput();
    $display("FIGURE in_pixels_per_kcycle %0d", least_figure(0));
    $display("FIGURE out_pixels_per_kcycle %0d", least_figure(1));
    $display("FIGURE in_pixels_per_kcycle_frame %0d", least_figure(2));
    $display("FIGURE out_pixels_per_kcycle_frame %0d", least_figure(3));
    $display("FIGURE stream_start_ns %0d", longint'(real'(input_time[0]) * clk_period_ns));
    $display("FIGURE stream_end_ns %0d", longint'(real'(output_time[output_total - 1]) * clk_period_ns));
  endtask

  // FIGURES OF THE LATENCY RUN
  // Latency less 14 line periods, over every output word of the run's frames without a held step.
  task automatic print_latency_figures();
    if (!latency_measured) begin
      fail("the latency run measured no latency");
      return;
    end
    $display("FIGURE latency_spread_cycles %0d", latency_most - latency_least);
    $display("FIGURE latency_beyond_cycles %0d", latency_least);
  endtask

  // LINES, HELD STEPS AND THE HOLD AFTER A FRAME IN A CASE HELD TO THE LATENCY
  // Each line of a frame starts one line period after the line before, in cycles in which no pixel waits, and so in
  // cycles too but for the line in which a held step kept the source waiting. With the output always ready, the frame's last output
  // pixel leaves a fixed number of cycles after the last flush step, and that number is less than the 5 cycles
  // beyond 14 line periods, since a pixel's own step comes three cycles after the port took it. pix_in_ready may
  // therefore rise no earlier than 3 cycles before the frame's last output pixel leaves, and the next frame's pixels
  // keep the latency.
  // the frame line whose start the source's wait for a held step may have moved, or 0
  function automatic int unsigned waited_line(input int unsigned f);
    if (hold_kind(f) == HOLD_GAPS_FIXED) return (hold_word(f) - input_frame_start[f]) / COLUMNS + 1;
    if (stall_start[f] < 0) return 0;
    return (stall_word[f] - 1 - input_frame_start[f]) / COLUMNS + 1;
  endfunction

  task automatic check_frame_hold();
    longint      last_out;
    int unsigned first;
    longint      cycles;
    longint      own_cycles;
    int unsigned held;
    int unsigned maker;
    int unsigned line_end;
    if (latency_words == 0) begin
      fail("the latency check measured no latency");
      return;
    end
    if (output_total != input_total) begin
      fail($sformatf("the latency check needs one output word for each input word (%0d and %0d)", output_total,
                     input_total));
      return;
    end
    for (int unsigned f = 0; f < input_frames; f++) begin
      if (!frame_regular[f]) begin
        fail($sformatf("frame %0d of a case held to the latency is not sent in full", f));
        return;
      end
      first = input_frame_start[f];
      for (int unsigned line = 1; line < frame_words[f] / COLUMNS; line++) begin
        cycles = input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS];
        own_cycles = input_source_cycles[first + line * COLUMNS] - input_source_cycles[first + (line - 1) * COLUMNS];
        if (own_cycles != frame_period[f] || cycles != frame_period[f] && waited_line(f) != line) begin
          fail($sformatf("frame %0d line %0d of a case held to the latency starts %0d cycles after the line before, %0d without a pixel waiting, not one line period of %0d",
                         f, line, cycles, own_cycles, frame_period[f]));
          return;
        end
      end
      $display("latency: frame %0d, P %0d: %0d output words at 14 P + %0d = %0d cycles after their input words, %0d later, %0d earlier; the start of %0d flush line-times checked",
               f, frame_period[f], frame_words[f] - late_words[f] - early_words[f], LATENCY_BEYOND,
               LINE_DELAY * frame_period[f] + LATENCY_BEYOND, late_words[f], early_words[f], flush_lines_checked[f]);
      if (flush_on_period(f) && flush_lines_checked[f] != LINE_DELAY) begin
        fail($sformatf("the start of %0d flush line-times of frame %0d was checked, not %0d", flush_lines_checked[f], f,
                       LINE_DELAY));
      end
    end

    // Every held step of the case must have come, where the case put it, or the stall outcomes were not shown.
    for (int unsigned f = 0; f < input_frames; f++) begin
      if (frame_hold[f] < 0) continue;
      held = hold_word(f);
      case (hold_kind(f))
        HOLD_SENDING, HOLD_SENDING_FIXED: begin
          if (stall_episodes[f] != 1 || stall_cycles[f] == 0) begin
            fail($sformatf("the write-back sink held from input word %0d held no step that pix_in_ready showed in frame %0d",
                           held, f));
          end else if (stall_word[f] <= held
                       || (stall_word[f] - 1 - input_frame_start[f]) / COLUMNS != (held - input_frame_start[f]) / COLUMNS) begin
            fail($sformatf("the write-back sink held from input word %0d held a step after input word %0d, in another line",
                           held, stall_word[f] - 1));
          end else begin
            $display("held step in frame %0d: sink held from input word %0d, pix_in_ready low for k = %0d cycles from cycle %0d after input word %0d, %0d output words late, %0d early",
                     f, held, stall_cycles[f], stall_start[f], stall_word[f] - 1, late_words[f], early_words[f]);
          end
        end
        HOLD_FLUSH, HOLD_FLUSH_FIRST: begin
          if (flush_held_from[f] < 0) begin
            fail($sformatf("the write-back sink held from output word %0d held no flush step of frame %0d", held, f));
          end else if (flush_held_from[f] - held >= COLUMNS) begin
            fail($sformatf("the write-back sink held from output word %0d held a flush step only at output word %0d",
                           held, flush_held_from[f]));
          end else if (((flush_held_from[f] - input_frame_start[f]) % COLUMNS == 0) != (hold_kind(f) == HOLD_FLUSH_FIRST)) begin
            fail($sformatf("the write-back sink held from output word %0d held the flush step of output word %0d (%s), %s the first of its line-time",
                           held, flush_held_from[f], output_position(flush_held_from[f]),
                           hold_kind(f) == HOLD_FLUSH_FIRST ? "not" : "which is"));
          end else if (flush_held_cycles[f] <= hold_cycles(f)) begin
            fail($sformatf("the write-back sink held from output word %0d held a flush step for %0d cycles, not more than the case's %0d",
                           held, flush_held_cycles[f], hold_cycles(f)));
          end else begin
            $display("held step in frame %0d: sink held from output word %0d, the flush step of output word %0d (%s) held k = %0d cycles, pause %0d, %0d output words late",
                     f, held, flush_held_from[f], output_position(flush_held_from[f]), flush_held_cycles[f], line_pause(f),
                     late_words[f]);
          end
        end
        HOLD_PAUSE: begin
          if (pause_held_from[f] < 0) begin
            fail($sformatf("the write-back sink held from input word %0d held no step of frame %0d", held, f));
          end else begin
            // the held step was due after the port took the last pixel of its line, and a line follows in the frame
            maker = pause_held_from[f] + COLUMNS * LINE_DELAY;
            line_end = maker + COLUMNS - 1 - (maker - input_frame_start[f]) % COLUMNS;
            if (line_end + 1 >= input_frame_start[f] + frame_words[f]
                || input_time[maker] + STEP_AFTER_TAKE <= input_time[line_end]) begin
              fail($sformatf("the write-back sink held from input word %0d held the step of input word %0d, not in the pause after input word %0d",
                             held, maker, line_end));
            end else begin
              $display("held step in frame %0d: sink held from input word %0d, the step of input word %0d held k = %0d cycles in the pause after input word %0d, %0d output words late",
                       f, held, maker, pause_held_cycles[f], line_end, late_words[f]);
            end
          end
        end
        HOLD_PAUSE_FIXED: begin
          // the first held step is that of a pixel waiting in the pause, and the source may wait only after it
          line_end = line_last(held, f);
          maker = pause_held_from[f] + COLUMNS * LINE_DELAY;
          if (pause_held_from[f] < 0) begin
            fail($sformatf("the write-back sink held from input word %0d held no step of frame %0d", held, f));
          end else if (maker > line_end || input_time[maker] + STEP_AFTER_TAKE <= input_time[line_end]) begin
            fail($sformatf("the write-back sink held from input word %0d held the step of input word %0d first, not one in the pause after input word %0d",
                           held, maker, line_end));
          end else if (stall_episodes[f] > 1 || stall_episodes[f] == 1 && stall_word[f] != line_end + 2) begin
            fail($sformatf("the write-back sink held from input word %0d kept the source waiting after input word %0d, not after the first pixel after the pause",
                           held, stall_word[f] - 1));
          end else begin
            $display("held step in frame %0d: the step of input word %0d (%s) held k = %0d cycles, pix_in_ready high in all %0d cycles of the pause after input word %0d, then low for %0d cycles from cycle %0d after input word %0d; %0d output words late",
                     f, maker, input_position(maker), pause_held_cycles[f], pause_cycles_seen[f], line_end,
                     stall_cycles[f], stall_start[f], line_end + 1, late_words[f]);
          end
        end
        HOLD_LINE_END: begin
          // Ready is high for the next cycle while at most three pixels wait after the cycle, counting one just
          // taken, so it falls in the cycle after the port takes the line's last pixel exactly when the step due
          // in that cycle is held: four pixels then wait, and ready stays low in the pause while the step is held
          // (k cycles). The source, pausing, never waits.
          line_end = line_last(held, f);
          if (output_low_first[f] < 0) begin
            fail($sformatf("the pixel sink held from input word %0d was never seen not ready in frame %0d", held, f));
          end else if (pause_low_cycles[f] == 0 || pause_first_low[f] != input_time[line_end] + 1) begin
            fail($sformatf("the pixel sink held from input word %0d did not hold the step due as input word %0d was taken at cycle %0d: pix_in_ready low in %0d cycles of the pause after it, the first at cycle %0d",
                           held, line_end, input_time[line_end], pause_low_cycles[f], pause_first_low[f]));
          end else if (stall_episodes[f] != 0) begin
            fail($sformatf("the pixel sink held from input word %0d kept the source waiting after input word %0d", held,
                           stall_word[f] - 1));
          end else begin
            $display("held step in frame %0d: pixel sink not ready in cycles %0d to %0d, the step due as input word %0d (%s) was taken held k = %0d cycles, pix_in_ready low in the pause from cycle %0d, the source never held; %0d output words late",
                     f, output_low_first[f], output_low_last[f], line_end, input_position(line_end),
                     pause_low_cycles[f], pause_first_low[f], late_words[f]);
          end
        end
        HOLD_GAPS_FIXED: begin
          maker = gaps_held_from[f] + COLUMNS * LINE_DELAY;
          if (gaps_held_from[f] < 0) begin
            fail($sformatf("the write-back sink held from input word %0d held no step of frame %0d", held, f));
          end else begin
            $display("held step in frame %0d: the step of input word %0d (%s) held %0d cycles, %0d output words late, pix_in_ready low in %0d cycles of that line, the source waiting in %0d",
                     f, maker, input_position(maker), gaps_held_cycles[f], late_words[f], gaps_low_cycles[f],
                     gaps_waits.size());
          end
        end
        HOLD_ONE_CYCLE: begin
          if (one_cycle_time[f] < 0 || !one_cycle_offered[f]) begin
            fail($sformatf("the write-back sink, not ready for one cycle after input word %0d, refused no write-back word in frame %0d",
                           held, f));
          end else begin
            $display("sink not ready in frame %0d for one cycle, at cycle %0d after input word %0d, with a write-back word offered: %0d output words late",
                     f, one_cycle_time[f], held, late_words[f]);
          end
        end
        default: ;
      endcase
    end
    if (hold_next != hold_total || sink_hold) begin
      fail($sformatf("%0d of the %0d held steps of the case were provoked", hold_next - (sink_hold ? 1 : 0), hold_total));
    end

    for (int unsigned f = 0; f + 1 < input_frames; f++) begin
      last_out = output_time[input_frame_start[f] + frame_words[f] - 1];
      if (frame_ready_again[f] < 0) begin
        fail($sformatf("pix_in_ready never rose after the last pixel of frame %0d", f));
      end else if (frame_ready_again[f] < last_out - LATENCY_BEYOND + 2) begin
        fail($sformatf("pix_in_ready high at cycle %0d after the last pixel of frame %0d, %0d cycles before its last output pixel left at cycle %0d; the flush cannot have ended before cycle %0d",
                       frame_ready_again[f], f, last_out - frame_ready_again[f], last_out, last_out - LATENCY_BEYOND + 1));
      end else begin
        $display("frame %0d: last pixel taken at cycle %0d, pix_in_ready high again at cycle %0d, last output pixel at cycle %0d, next frame's first pixel taken at cycle %0d",
                 f, frame_last_time[f], frame_ready_again[f], last_out, input_time[input_frame_start[f + 1]]);
      end
    end
  endtask

  // STALLS BEHIND A LATE FRAME STORE (Plan of babahoyo-mce, section Frame store)
  // A drain that caught up with the fill waits until the rest of that half is written and then runs a half behind
  // again, so each late prior word stalls the step in one stretch at most, no longer than its lateness and the
  // 512 cycles in which a half is written.
  task automatic check_prior_stretches();
    int unsigned events;
    int unsigned longest;
    int unsigned seen;
    longint      offset;
    offset = u_frame_store.cycle - cycle;
    for (int unsigned k = 0; k < prior_waits; k++) begin
      int unsigned f;
      f = prior_wait_frame[k];
      $display("prior stream: a wait of %0d cycles before the word read by frame %0d counted from cycle %0d, %0d cycles after the frame's first pixel was taken",
               prior_wait_cycles[k], f, u_frame_store.wait_start[k] - offset,
               u_frame_store.wait_start[k] - offset - input_time[input_frame_start[f]]);
      if (u_frame_store.wait_start[k] < 0) fail($sformatf("the frame store's wait %0d never started", k));
    end
    for (int unsigned f = 0; f < input_frames; f++) begin
      events = 0;
      longest = 0;
      seen = 0;
      for (int unsigned k = 0; k < prior_waits; k++) begin
        if (prior_wait_frame[k] == f) begin
          events = events + 1;
          if (prior_wait_cycles[k] > longest) longest = prior_wait_cycles[k];
        end
      end
      foreach (stretch_frame[n]) begin
        if (stretch_frame[n] != f) continue;
        seen = seen + 1;
        $display("frame %0d: pix_in_ready low for %0d cycles from cycle %0d, after input word %0d (%s)", f,
                 stretch_length[n], stretch_start[n], stretch_word[n] - 1, input_position(stretch_word[n] - 1));
        if (stretch_length[n] > longest + HALF_FILL_CYCLES) begin
          fail($sformatf("pix_in_ready low for %0d cycles from cycle %0d inside frame %0d, longer than its longest late prior word (%0d cycles) and the %0d cycles that fill a half",
                         stretch_length[n], stretch_start[n], f, longest, HALF_FILL_CYCLES));
        end
      end
      $display("frame %0d: %0d stretches of pix_in_ready low, %0d cycles in all, for %0d late prior words", f, seen,
               frame_low_cycles(f), events);
      if (seen > events) begin
        fail($sformatf("pix_in_ready low in %0d stretches inside frame %0d (%0d cycles in all), for %0d late prior words",
                       seen, f, frame_low_cycles(f), events));
      end
    end
  endtask

  function automatic int unsigned frame_low_cycles(input int unsigned f);
    int unsigned total;
    total = 0;
    foreach (stretch_frame[n]) if (stretch_frame[n] == f) total = total + stretch_length[n];
    return total;
  endfunction

  // MODE OF EACH CASE
  logic check_pass_through;
  logic check_long_reset;

  task automatic configure(input string name);
    gap_percent = 0;
    stall_pix_out = 1'b0;
    stall_writeback = 1'b0;
    prior_stall_percent = 0;
    prior_end_words = 0;
    prior_end_spacing = 0;
    check_latency = 1'b0;
    check_pass_through = 1'b0;
    check_long_reset = 1'b0;
    case (name)
      "identity": gap_percent = 20;
      "stalls": begin
        gap_percent = 25;
        stall_pix_out = 1'b1;
        stall_writeback = 1'b1;
        prior_stall_percent = 25;
        prior_end_words = 64;
        prior_end_spacing = 50;
      end
      "gains": begin
        gap_percent = 15;
        prior_stall_percent = 10;
      end
      "core_reset": begin
        gap_percent = 10;
        check_long_reset = 1'b1;
      end
      "ring_reset": begin
        gap_percent = 10;
        check_pass_through = 1'b1;
      end
      "registers": check_pass_through = 1'b1;
      "stripe_errors": gap_percent = 10;
      "prior_cases": begin
        gap_percent = 10;
        prior_stall_percent = 10;
      end
      "latency": begin
        check_latency = 1'b1;
        latency_figures = 1'b1;
      end
      "line_gap": line_gap_stalls(0);
      default: ;
    endcase
  endtask

  // A run may take several cases, one after the other, each from both resets, so that the bench keeps to the
  // twelve runs that sign-off allows. Nothing of one case is carried into the next.
  task automatic restart_bench();
    @(negedge clk);
    source_index = 0;
    source_limit = 0;
    inside_frame = 1'b0;
    pause_next = 0;
    pause_ready_cycles = 0;
    pause_cycles = 0;
    drained_before = STREAM_SIZE + 1;
    ready_frame = 0;
    output_index = 0;
    writeback_index = 0;
    latency_words = 0;
    hold_next = 0;
    sink_hold = 1'b0;
    ready_was_low = 1'b0;
    refused_cycles = 0;
    traffic_next = 0;
    reset_next = 0;
    frame_next = 0;
    hold_sinks = 1'b0;
    hold_writeback = 1'b0;
    writeback_nudge = 1'b0;
    output_nudge = 1'b0;
    last_taken_cycle = cycle;
    held_by_sinks = 0;
    held_by_priors = 0;
    short_pauses_after_first_column = 0;
    for (int flag = 0; flag < 2; flag++) begin
      flag_set_reads[flag] = 0;
      flag_clear_reads[flag] = 0;
      flag_open_reads[flag] = 0;
    end
    u_frame_store.restart();
    u_schedule.restart();
    prior_waits = 0;
    late_ready_low = 1'b0;
    stretch_frame.delete();
    stretch_start.delete();
    stretch_word.delete();
    stretch_length.delete();
    u_lines.restart();
  endtask

  task automatic run_one(input string name, input logic first);
    longint case_cycles;
    test_name = name;
    configure(name);
    if (!first) restart_bench();
    load_case();
    if (error_count != 0) return;
    if (meta[12] != 0) check_latency = 1'b1;
    if (pause_total != 0) gap_percent = 0;
    prior_latency = latency_override != 32'hffff_ffff ? latency_override : meta[9];
    prior_scripted = meta[8] == 1;
    prior_restarting = meta[8] == 2;
    prior_paced = meta[8] == 3;
    if (!$value$plusargs("max_cycles=%d", case_cycles)) begin
      case_cycles = 40 * longint'(input_total) + 400000;
      for (int unsigned k = 0; k < pause_total; k++) case_cycles = case_cycles + pause_length(k);
    end
    max_cycles = cycle + case_cycles;
    last_progress = cycle;

    // Both resets together first, held long enough for the synchronizers to act. The clocks run a few cycles
    // before, so that the synchronized resets fall too, as flops with a gated clock see only that edge.
    repeat (4) @(posedge ring_clk);
    #7.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(3);
    checks_armed = 1'b1;
    wait_clk(5);
    fork
      release_core_reset();
      release_ring_reset();
    join
    repeat (3) @(posedge ring_clk);

    if (error_count == 0) run_case();
    if (spacing_from.size() != 0) begin
      $display("spacing: %0d of the %0d output words of spacing.hex left at their spacing", spacing_checked,
               spacing_from.size());
      if (error_count == 0 && spacing_checked != spacing_from.size()) begin
        fail($sformatf("only %0d of the %0d output words of spacing.hex were checked", spacing_checked,
                       spacing_from.size()));
      end
    end
    if (check_latency && error_count == 0) check_frame_hold();
    if (prior_paced && error_count == 0) check_prior_stretches();
    if (check_pass_through && error_count == 0) ring_epilogue();
    if (check_long_reset && error_count == 0) core_reset_epilogue();

    // nothing more may come out
    wait_clk(2000);
    if (error_count == 0 && ring_received.size() != 0) fail("ring packets left over");
    if (name == "workload" && error_count == 0) print_throughput();
    $display("prior stream: %0d words stored, %0d offered, %0d taken, %0d dropped at a restart", stored_words,
             offered_words, taken_prior_words, dropped_words);
    if (prior_restarting) begin
      $display("prior stream: stopped after %0d cycles without a word taken and offered again %0d cycles after prior_ready was high, %0d times",
               u_frame_store.STOP_CYCLES, prior_latency, u_frame_store.resumes);
    end
    $display("ring: %0d partial packets on ring_out", ring_partial_packets);
    $display("ring response time: %0d requests sent, %0d taken, %0d timed (%0d at n + %0d in core reset, %0d cut by a core reset, %0d after a packet passed on), %0d cut by a ring reset, %0d sent while the block was busy",
             ring_requests_sent, requests_taken, responses_timed, responses_in_reset, RESET_RESPONSE_EDGES,
             responses_reset, responses_waited, requests_cut, requests_busy);
    if (error_count == 0 && ring_requests_sent != 0 && responses_timed == 0) begin
      fail($sformatf("the case sent %0d ring requests and no response time was checked", ring_requests_sent));
    end
    ring_requests_sent = 0;
    requests_taken = 0;
    requests_busy = 0;
    requests_cut = 0;
    responses_timed = 0;
    responses_waited = 0;
    responses_reset = 0;
    responses_in_reset = 0;
    u_schedule.finish(error_count == 0);
    while (u_schedule.messages.size() != 0) fail(u_schedule.messages.pop_front());
    $display("schedule: %0d SRAM accesses checked, %0d frames against the whole memory map",
             u_schedule.checked_accesses, u_schedule.checked_frames);
    for (int flag = 0; flag < 2; flag++) begin
      $display("%s: %0d STATUS reads expected it set, %0d clear, %0d left it open", flag_name(flag),
               flag_set_reads[flag], flag_clear_reads[flag], flag_open_reads[flag]);
    end
    $display("port events: %0d cycles of LINE_GAP, %0d of LINE_PATTERN%s", u_lines.gap_events, u_lines.pattern_events,
             u_lines.first_pattern == "" ? "" : {", the first ", u_lines.first_pattern});
    if (name == "line_gap") begin
      $display("burst source held inside a line: %0d cycles by the sinks, %0d by the prior stream", held_by_sinks,
               held_by_priors);
      if (error_count == 0 && (held_by_sinks == 0 || held_by_priors == 0)) begin
        fail("the line-gap case did not hold the source inside a line both by the sinks and by the prior stream");
      end

      // After a pause that empties the input buffer, the pixel of column 0 is still in the input pin register
      // during such a pause, and must already be counted.
      $display("pauses of one cycle just after column 0 of a line, with the input buffer empty: %0d",
               short_pauses_after_first_column);
      if (error_count == 0 && short_pauses_after_first_column == 0) begin
        fail("the line-gap case has no pause of one cycle just after column 0 of a line with the input buffer empty");
      end
    end
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  // MAIN
  initial begin
    string tests;
    string names [$];
    int    from;
    if (!$value$plusargs("test=%s", tests)) tests = "identity";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_limit)) idle_limit = 60000;
    if (!$value$plusargs("latency=%d", latency_override)) latency_override = 32'hffff_ffff;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    source_random = seeded(1);
    junk_random = seeded(5);
    sink_random = seeded(2);
    writeback_random = seeded(3);
    sequence_random = seeded(4);
    max_cycles = 400000;

    // the frame store's start-up, before the first case loads a prior script into it
    u_frame_store.start();

    // the cases of the run, separated by commas
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[n]) begin
      if (error_count == 0) run_one(names[n], n == 0);
    end
    if (latency_figures) print_latency_figures();

    run_done = 1'b1;
    $display("ring response time: %0d responses checked in the run", run_responses_timed);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // SCHEDULE CHECKER MESSAGES
  always @(posedge clk) begin
    while (u_schedule.messages.size() != 0) fail(u_schedule.messages.pop_front());
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!run_done && cycle > max_cycles) begin
      $display("ERROR watchdog: run not done after %0d cycles (input %0d of %0d, output %0d of %0d, write-back %0d of %0d)",
               cycle, source_index, input_total, output_index, output_total, writeback_index, writeback_total);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL watchdog after %0d cycles%s", cycle, error_count != 0 ? {": ", first_error} : "");
      $finish;
    end
    if (!run_done && error_count >= error_limit) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $finish;
    end
  end

endmodule
