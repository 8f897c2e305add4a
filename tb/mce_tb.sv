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
  logic [47:0] pause_entry [PAUSE_SIZE];          // {input index, ready cycles without a pixel before it}
  int unsigned input_total;
  int unsigned output_total;
  int unsigned writeback_total;
  int unsigned register_total;
  int unsigned readback_total;
  int unsigned traffic_total;
  int unsigned stripe_total;
  int unsigned pause_total;
  int unsigned frame_total;
  int unsigned line_period;                       // of every line in a case held to one latency, or 0
  int unsigned script_words;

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

  // RESULTS
  int unsigned error_count = 0;
  string       first_error = "";
  logic        checks_armed = 1'b0;
  logic        run_done = 1'b0;

  // SOURCE
  int unsigned source_index = 0;                  // words taken
  int unsigned source_limit = 0;                  // words the source may send
  longint      input_time [STREAM_SIZE];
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
  longint      latency_constant = 0;
  logic        latency_known = 1'b0;
  logic        check_latency = 1'b0;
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
  int unsigned stored_words;
  int unsigned offered_words;
  int unsigned taken_prior_words;
  int unsigned dropped_words;

  // RING
  logic [47:0] ring_received [$];
  longint      ring_received_time [$];
  logic [7:0]  ring_fill_bytes [6];
  int unsigned ring_fill = 0;
  logic        ring_awaiting = 1'b0;
  longint      ring_drive_edge = 0;
  int unsigned ring_partial_packets = 0;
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
  // holds its word for exactly its number of cycles with pix_in_ready high, and those also run while the source
  // waits at a frame start or a reset.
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

    // In a case held to one latency the block keeps pace with the source inside a frame.
    if (check_latency && checks_armed && inside_frame && !pix_in_ready) begin
      fail($sformatf("pix_in_ready low at cycle %0d inside frame %0d of a case held to one latency, after input word %0d",
                     cycle, ready_frame, source_index - 1));
    end

    if (taken) begin
      input_time[source_index] = cycle;
      last_taken_cycle = cycle;
      if (ready_frame < input_frames && frame_regular[ready_frame]) begin
        inside_frame = source_index >= input_frame_start[ready_frame]
                       && source_index + 1 < input_frame_start[ready_frame] + frame_words[ready_frame];
      end
      source_index = source_index + 1;
      last_progress = cycle;
    end
    if (pause_next < pause_total && pause_entry[pause_next][47:16] == source_index && !pix_in_valid) begin
      pause_cycles = pause_cycles + 1;
      if (pix_in_ready) pause_ready_cycles = pause_ready_cycles + 1;
    end

    if (taken || !pix_in_valid) begin
      offer = source_index < source_limit && source_index < input_total;
      if (offer && gap_percent != 0) begin
        source_random = xorshift(source_random);
        offer = source_random % 100 >= gap_percent;
      end
      if (offer && pause_next < pause_total && pause_entry[pause_next][47:16] == source_index) begin
        if (pause_ready_cycles < pause_entry[pause_next][15:0]) begin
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

  // PIXEL SINK
  logic        pix_out_held = 1'b0;
  logic [15:0] pix_out_held_data = '0;

  always @(posedge clk) begin
    longint distance;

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
        if (check_latency && output_index < source_index) begin
          distance = cycle - input_time[output_index];
          if (!latency_known) begin
            latency_known = 1'b1;
            latency_constant = distance;
            $display("latency: output word 0 leaves %0d cycles after its input word", distance);
          end else if (distance != latency_constant) begin
            fail($sformatf("output word %0d (%s) leaves %0d cycles after its input word, expected %0d",
                           output_index, output_position(output_index), distance, latency_constant));
          end
        end
      end
      output_index = output_index + 1;
    end

    // nothing is taken before the first reset has acted
    if (checks_armed && hold_sinks && output_nudge) begin
      pix_out_ready <= 1'b1;
      output_nudge = 1'b0;
    end else if (!checks_armed || hold_sinks) begin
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

    // A long stall now and then fills the write-back buffer, so that the step has to wait for it.
    if (checks_armed && (hold_sinks || hold_writeback) && writeback_nudge) begin
      wb_ready <= 1'b1;
      writeback_nudge = 1'b0;
    end else if (!checks_armed || hold_sinks || hold_writeback) begin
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
          fail($sformatf("ring read of STATUS at cycle %0d: %s %0d, expected %0d (data %h)", cycle, flag_name(flag),
                         read_data[LINE_GAP_BIT + flag], flag_set[flag], read_data));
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
    line_period = meta[12];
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
        if (pause_entry[pause_total][15:0] == 0 || pause_entry[pause_total][47:16] >= input_total
            || pause_total != 0 && pause_entry[pause_total][47:16] <= pause_entry[pause_total - 1][47:16]) begin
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
  task automatic wait_outputs(input int unsigned output_target, input int unsigned writeback_target, input string what);
    while ((output_index < output_target || writeback_index < writeback_target) && error_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > idle_limit) begin
        fail($sformatf("watchdog: no progress for %0d cycles while waiting for %s (output %0d of %0d, write-back %0d of %0d)",
                       idle_limit, what, output_index, output_target, writeback_index, writeback_target));
      end
    end
  endtask

  task automatic wait_source(input int unsigned target, input string what);
    while (source_index < target && error_count == 0) begin
      @(posedge clk);
      if (cycle - last_progress > idle_limit) begin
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
      if (cycle - last_progress > idle_limit) begin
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
      if (pause_entry[k][47:16] == index) return pause_entry[k][15:0] >= LONG_PAUSE;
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
    $display("ring: packets for other nodes and a partial packet checked at cycle %0d", cycle);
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
  task automatic print_throughput();
    longint      span;
    int unsigned words;
    int unsigned first;
    int unsigned figure;
    int unsigned in_figure;
    int unsigned out_figure;
    int unsigned frame_figure;
    int unsigned out_frame_figure;
    in_figure = 32'hffff_ffff;
    out_figure = 32'hffff_ffff;
    frame_figure = 32'hffff_ffff;
    out_frame_figure = 32'hffff_ffff;
    for (int unsigned s = 0; s < input_stripes; s++) begin
      first = input_stripe_start[s] + 4;
      words = (s + 1 < input_stripes ? input_stripe_start[s + 1] : input_total) - first;
      span = input_time[first + words - 1] - input_time[first] + 1;
      figure = 1000 * longint'(words) / span;
      $display("stripe %0d: input words %0d to %0d in %0d cycles, %0d per kcycle", s, first, first + words - 1, span,
               figure);
      if (figure < in_figure) in_figure = figure;
    end
    for (int unsigned s = 0; s < output_stripes; s++) begin
      first = output_stripe_start[s];
      words = (s + 1 < output_stripes ? output_stripe_start[s + 1] : output_total) - first;
      span = output_time[first + words - 1] - output_time[first] + 1;
      figure = 1000 * longint'(words) / span;
      $display("stripe %0d: output words %0d to %0d in %0d cycles, %0d per kcycle", s, first, first + words - 1, span,
               figure);
      if (figure < out_figure) out_figure = figure;
    end
    for (int unsigned f = 0; f < input_frames; f++) begin
      first = input_frame_start[f];
      words = (f + 1 < input_frames ? input_frame_start[f + 1] : input_total) - first;
      span = input_time[first + words - 1] - input_time[first] + 1;
      figure = 1000 * longint'(words) / span;
      $display("frame %0d: input words %0d to %0d in %0d cycles, %0d per kcycle", f, first, first + words - 1, span,
               figure);
      if (figure < frame_figure) frame_figure = figure;
    end
    for (int unsigned f = 0; f < output_frames; f++) begin
      first = output_frame_start[f];
      words = (f + 1 < output_frames ? output_frame_start[f + 1] : output_total) - first;
      span = output_time[first + words - 1] - output_time[first] + 1;
      figure = 1000 * longint'(words) / span;
      $display("frame %0d: output words %0d to %0d in %0d cycles, %0d per kcycle", f, first, first + words - 1, span,
               figure);
      if (figure < out_frame_figure) out_frame_figure = figure;
    end
    $display("FIGURE in_pixels_per_kcycle %0d", in_figure);
    $display("FIGURE out_pixels_per_kcycle %0d", out_figure);
    $display("FIGURE in_pixels_per_kcycle_frame %0d", frame_figure);
    $display("FIGURE out_pixels_per_kcycle_frame %0d", out_frame_figure);
    $display("FIGURE stream_start_ns %0d", longint'(real'(input_time[0]) * clk_period_ns));
    $display("FIGURE stream_end_ns %0d", longint'(real'(output_time[output_total - 1]) * clk_period_ns));
  endtask

  // HOLD AFTER A FRAME'S LAST PIXEL IN A CASE HELD TO ONE LATENCY
  // With the output always ready, the frame's last output pixel leaves a fixed number of cycles after the last
  // flush step, and that number is less than the run's latency beyond 14 line periods, since a pixel's own step
  // comes at least a cycle after the port took it. pix_in_ready may therefore rise no earlier than that latency
  // less 2 before the frame's last output pixel leaves, and the next frame's pixels keep the same latency.
  task automatic check_frame_hold();
    longint period;
    longint beyond;
    longint last_out;
    int unsigned first;
    if (!latency_known) begin
      fail("the latency check measured no latency");
      return;
    end
    if (output_total != input_total) begin
      fail($sformatf("the latency check needs one output word for each input word (%0d and %0d)", output_total,
                     input_total));
      return;
    end
    period = line_period != 0 ? longint'(line_period) : -1;
    for (int unsigned f = 0; f < input_frames; f++) begin
      if (!frame_regular[f]) begin
        fail($sformatf("frame %0d of a case held to one latency is not sent in full", f));
        return;
      end
      first = input_frame_start[f];
      for (int unsigned line = 1; line < frame_words[f] / COLUMNS; line++) begin
        if (period < 0) period = input_time[first + COLUMNS] - input_time[first];
        if (input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS] != period) begin
          fail($sformatf("frame %0d line %0d of a case held to one latency starts %0d cycles after the line before, not one line period of %0d",
                         f, line, input_time[first + line * COLUMNS] - input_time[first + (line - 1) * COLUMNS],
                         period));
          return;
        end
      end
    end
    beyond = latency_constant - longint'(LINE_DELAY) * period;
    $display("latency: every output pixel leaves %0d cycles after its input pixel, %0d line periods of %0d plus %0d",
             latency_constant, LINE_DELAY, period, beyond);
    for (int unsigned f = 0; f + 1 < input_frames; f++) begin
      last_out = output_time[input_frame_start[f] + frame_words[f] - 1];
      if (frame_ready_again[f] < 0) begin
        fail($sformatf("pix_in_ready never rose after the last pixel of frame %0d", f));
      end else if (frame_ready_again[f] < last_out - beyond + 2) begin
        fail($sformatf("pix_in_ready high at cycle %0d after the last pixel of frame %0d, %0d cycles before its last output pixel left at cycle %0d; the flush cannot have ended before cycle %0d",
                       frame_ready_again[f], f, last_out - frame_ready_again[f], last_out, last_out - beyond + 1));
      end else begin
        $display("frame %0d: last pixel taken at cycle %0d, pix_in_ready high again at cycle %0d, last output pixel at cycle %0d",
                 f, frame_last_time[f], frame_ready_again[f], last_out);
      end
    end
  endtask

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
      "latency": check_latency = 1'b1;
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
    latency_known = 1'b0;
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
    u_lines.restart();
  endtask

  task automatic run_one(input string name, input logic first);
    longint case_cycles;
    test_name = name;
    configure(name);
    if (!first) restart_bench();
    load_case();
    if (error_count != 0) return;
    if (line_period != 0) check_latency = 1'b1;
    if (pause_total != 0) gap_percent = 0;
    prior_latency = latency_override != 32'hffff_ffff ? latency_override : meta[9];
    prior_scripted = meta[8] == 1;
    if (!$value$plusargs("max_cycles=%d", case_cycles)) case_cycles = 40 * longint'(input_total) + 400000;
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
    if (check_latency && error_count == 0) check_frame_hold();
    if (check_pass_through && error_count == 0) ring_epilogue();
    if (check_long_reset && error_count == 0) core_reset_epilogue();

    // nothing more may come out
    wait_clk(2000);
    if (error_count == 0 && ring_received.size() != 0) fail("ring packets left over");
    if (name == "workload" && error_count == 0) print_throughput();
    $display("prior stream: %0d words stored, %0d offered, %0d taken, %0d dropped at a restart", stored_words,
             offered_words, taken_prior_words, dropped_words);
    $display("ring: %0d partial packets on ring_out", ring_partial_packets);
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

    run_done = 1'b1;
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
