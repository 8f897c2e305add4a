module mce_schedule_check (
  input logic   clk,
  input logic   rst_n,
  input logic   armed,
  input longint cycle,
  input logic   pix_in_valid,
  input logic   pix_in_ready,
  input logic   pix_out_valid,
  input logic   pix_out_ready,
  input logic   prior_valid,
  input logic   prior_ready
);

  import mce_macro_log::*;

  // SCHEDULE FIGURES
  localparam int COLUMNS = 128;
  localparam int LINE_DELAY = 14;
  localparam int HALF_WORDS = 512;                // 32-bit words in a ping-pong half

  // ACCESS CHANNELS OF THE STEP SCHEDULE
  localparam int CHANNELS = 14;
  localparam int DLB_READ0 = 0;
  localparam int DLB_WRITE0 = 1;
  localparam int DLB_READ1 = 2;
  localparam int AL0_READ = 3;
  localparam int AL0_WRITE = 4;
  localparam int AL1_READ = 5;
  localparam int AL1_WRITE = 6;
  localparam int AL2_READ = 7;
  localparam int AL2_WRITE = 8;
  localparam int AL3_READ = 9;
  localparam int AL3_WRITE = 10;
  localparam int RLB_READ0 = 11;
  localparam int RLB_WRITE0 = 12;
  localparam int RLB_READ1 = 13;

  // FRAMES OF THE CASE, FROM THE BENCH
  typedef struct {
    int unsigned first_input;
    int unsigned first_output;
    int unsigned height;
    int unsigned stripes;
    logic        regular;                         // every stripe sent in full, no reset, so the schedule is known
  } frame_t;

  frame_t      frames [$];
  string       messages [$];                      // errors for the bench to report
  int unsigned checked_accesses = 0;
  int unsigned checked_frames = 0;

  // PORT COUNTS
  int unsigned input_count = 0;
  int unsigned output_count = 0;
  int unsigned prior_count = 0;                   // prior words taken since the last core reset

  // RUNNING FRAME
  int          frame = -1;                        // frame whose steps may run, -1 for none
  logic        frame_done = 1'b0;                 // its last output pixel has left
  logic        idle = 1'b1;                       // no frame may access any macro
  int          starting = -1;                     // frame whose first pixel the previous edge took
  int unsigned steps = 0;
  int unsigned seen [CHANNELS] = '{default: 0};
  logic        reported [CHANNELS] = '{default: 1'b0};
  int unsigned least [];                          // expected accesses of channel c before step n, at
  int unsigned most [];                           // c (steps + 1) + n, mirrored taps left out and with them

  // PING-PONG HALVES
  int unsigned half_writes [2] = '{0, 0};
  int unsigned half_reads [2] = '{0, 0};

  // STATE OF THE PREVIOUS EDGE, TO WHICH THE ACCESSES PROCESSED AT THIS EDGE BELONG
  int          edge_frame = -1;
  logic        edge_done = 1'b0;
  logic        edge_idle = 1'b1;
  int unsigned edge_inputs = 0;                   // pixels taken before that edge
  int unsigned edge_outputs = 0;                  // pixels given up to that edge
  int unsigned edge_priors = 0;

  function automatic string channel_name(input int channel);
    string names [CHANNELS];
    names = '{"DLB port 0 reads", "DLB port 0 writes", "DLB port 1 reads", "AL0 reads", "AL0 writes", "AL1 reads",
              "AL1 writes", "AL2 reads", "AL2 writes", "AL3 reads", "AL3 writes", "RLB port 0 reads",
              "RLB port 0 writes", "RLB port 1 reads"};
    return names[channel];
  endfunction

  function automatic void complain(input string text);
    messages.push_back(text);
  endfunction

  function automatic void add_frame(input int unsigned first_input, input int unsigned first_output,
                                    input int unsigned height, input int unsigned stripes, input logic regular);
    frame_t entry;
    entry.first_input = first_input;
    entry.first_output = first_output;
    entry.height = height;
    entry.stripes = stripes;
    entry.regular = regular;
    frames.push_back(entry);
  endfunction

  function automatic void restart();
    frames.delete();
    accesses.delete();
    checked_accesses = 0;
    checked_frames = 0;
    input_count = 0;
    output_count = 0;
    prior_count = 0;
    frame = -1;
    frame_done = 1'b0;
    idle = 1'b1;
    starting = -1;
    half_writes = '{0, 0};
    half_reads = '{0, 0};
    edge_frame = -1;
    edge_done = 1'b0;
    edge_idle = 1'b1;
    edge_inputs = 0;
    edge_outputs = 0;
    edge_priors = 0;
  endfunction

  // A core reset loses output words, and the bench goes on at the next word that output.hex expects.
  function automatic void resync(input int unsigned output_index);
    output_count = output_index;
  endfunction

  function automatic int unsigned at(input int channel, input int unsigned step);
    return channel * (steps + 1) + step;
  endfunction

  // EXPECTED ACCESSES (Plan of babahoyo-mce, section Memory map)
  // A mirrored tap at a stripe's top whose line is made in the same line-time may come from the line being made
  // instead of a read, so those reads count only in the upper bound.
  function automatic void put(input int channel, input int unsigned stripe, input int unsigned line_time,
                              input int unsigned column, input logic mirrored);
    int unsigned step;
    step = COLUMNS * (stripe * frames[frame].height + line_time) + column;
    if (step >= steps) begin
      complain($sformatf("schedule checker: %s of line-time %0d column %0d fall outside the frame",
                         channel_name(channel), line_time, column));
      return;
    end
    most[at(channel, step + 1)] = most[at(channel, step + 1)] + 1;
    if (!mirrored) least[at(channel, step + 1)] = least[at(channel, step + 1)] + 1;
  endfunction

  function automatic void stripe_streams(input int unsigned stripe);
    int unsigned h;
    h = frames[frame].height;

    // DLB
    for (int unsigned t = 0; t < h; t++) begin
      for (int unsigned w = 0; w < 32; w++) put(DLB_WRITE0, stripe, t, 4 * w + 9, 1'b0);
    end
    for (int unsigned t = 2; t <= h; t += 2) begin
      for (int unsigned w = 0; w < 32; w++) begin
        put(DLB_READ0, stripe, t, 4 * w + 3, t == 2);
        put(DLB_READ1, stripe, t, 4 * w + 3, t == 2);
        put(DLB_READ0, stripe, t, 4 * w + 4, 1'b0);
        put(DLB_READ1, stripe, t, 4 * w + 4, 1'b0);
      end
      for (int unsigned v = 0; v < 16; v++) put(DLB_WRITE0, stripe, t, 8 * v + 22, 1'b0);
    end
    for (int unsigned r = 0; r < h / 4; r++) begin
      for (int unsigned v = 0; v < 16; v++) begin
        put(DLB_READ1, stripe, 4 * r + 7, 8 * v + 1, 1'b0);
        put(DLB_READ1, stripe, 4 * r + 7, 8 * v + 2, 1'b0);
        put(DLB_READ1, stripe, 4 * r + 7, 8 * v + 3, 1'b0);
        put(DLB_READ0, stripe, 4 * r + 7, 8 * v + 2, 1'b0);
        put(DLB_READ0, stripe, 4 * r + 7, 8 * v + 3, 1'b0);
        put(DLB_WRITE0, stripe, 4 * r + 7, 8 * v + 8, 1'b0);
        put(DLB_READ1, stripe, 4 * r + 11, 8 * v + 4, r == 0);
        put(DLB_READ1, stripe, 4 * r + 11, 8 * v + 5, 1'b0);
        put(DLB_READ1, stripe, 4 * r + 13, 8 * v + 4, 1'b0);
        put(DLB_READ1, stripe, 4 * r + 13, 8 * v + 5, 1'b0);
      end
    end

    // AL0
    for (int unsigned t = 0; t < h; t++) begin
      for (int unsigned i = 0; i < 64; i++) put(AL0_WRITE, stripe, t, 2 * i + 3, 1'b0);
    end
    for (int unsigned t = 4; t <= h + 3; t++) begin
      for (int unsigned i = 0; i < 64; i++) put(AL0_READ, stripe, t, 2 * i + 14, 1'b0);
    end

    // AL1
    for (int unsigned t = 2; t <= h; t += 2) begin
      for (int unsigned w = 0; w < 32; w++) put(AL1_WRITE, stripe, t, 4 * w + 12, 1'b0);
    end
    for (int unsigned t = 4; t <= h + 3; t++) begin
      for (int unsigned w = 0; w < 32; w++) begin
        put(AL1_READ, stripe, t, 4 * w + 5, t == 4);
        put(AL1_READ, stripe, t, 4 * w + 6, 1'b0);
      end
    end
    for (int unsigned t = 11; t <= h + 9; t += 2) begin
      for (int unsigned w = 0; w < 32; w++) put(AL1_READ, stripe, t, 4 * w + 15, 1'b0);
    end

    // AL2 AND AL3
    for (int unsigned t = 4; t <= h + 3; t++) begin
      for (int unsigned j = 0; j < 32; j++) begin
        put(AL2_WRITE, stripe, t, 4 * j + 31, 1'b0);
        put(AL3_WRITE, stripe, t, 4 * j + 33, 1'b0);
        put(AL2_READ, stripe, t + 9, 4 * j + 124, 1'b0);
        put(AL3_READ, stripe, t + 9, 4 * j + 126, 1'b0);
      end
    end

    // RLB
    for (int unsigned k = 0; k < h / 2; k++) begin
      for (int unsigned v = 0; v < 16; v++) begin
        put(RLB_READ1, stripe, 2 * k + 11, 8 * v + 33, k == 0);
        put(RLB_READ1, stripe, 2 * k + 11, 8 * v + 34, 1'b0);
      end
      for (int unsigned w = 0; w < 32; w++) put(RLB_WRITE0, stripe, 2 * k + 11, 4 * w + 54, 1'b0);
    end
    for (int unsigned r = 0; r < h / 4; r++) begin
      for (int unsigned v = 0; v < 16; v++) put(RLB_WRITE0, stripe, 4 * r + 7, 8 * v + 41, 1'b0);
    end
    for (int unsigned t = 13; t <= h + 12; t++) begin
      for (int unsigned w = 0; w < 32; w++) begin
        put(RLB_READ0, stripe, t, 4 * w + 115, 1'b0);
        if ((t - 13) % 2 == 0) put(RLB_READ1, stripe, t, 4 * w + 115, 1'b0);
        put(RLB_READ1, stripe, t, 4 * w + 116, 1'b0);
      end
    end
  endfunction

  function automatic void start_frame(input int number);
    if (number == 0 && enrolled[DLB] == 0) complain("no SRAM model reports its accesses, so the schedule cannot be checked");
    frame = number;
    frame_done = 1'b0;
    idle = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      seen[c] = 0;
      reported[c] = 1'b0;
    end
    if (!frames[frame].regular) return;
    steps = COLUMNS * (frames[frame].stripes * frames[frame].height + LINE_DELAY);
    least = new[CHANNELS * (steps + 1)];
    most = new[CHANNELS * (steps + 1)];
    for (int unsigned n = 0; n < CHANNELS * (steps + 1); n++) begin
      least[n] = 0;
      most[n] = 0;
    end
    for (int unsigned s = 0; s < frames[frame].stripes; s++) stripe_streams(s);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int unsigned n = 1; n <= steps; n++) begin
        least[at(c, n)] = least[at(c, n)] + least[at(c, n - 1)];
        most[at(c, n)] = most[at(c, n)] + most[at(c, n - 1)];
      end
    end
  endfunction

  // ONE ACCESS, AGAINST THE STATE OF ITS EDGE
  function automatic void take(input access_t entry);
    int    channel;
    string kind;
    string where;
    checked_accesses = checked_accesses + 1;
    kind = entry.write ? "write" : "read";
    where = $sformatf("%s port %0d %s of address %0d at cycle %0d", macro_name(entry.macro), entry.port, kind,
                      entry.address, cycle - 1);
    if (entry.macro == UNKNOWN) begin
      complain($sformatf("an SRAM outside the memory map was accessed at cycle %0d", cycle - 1));
      return;
    end
    if (entry.port == 1 && entry.macro != DLB && entry.macro != RLB) begin
      complain($sformatf("%s: a row macro never uses port 1", where));
      return;
    end
    if (entry.port == 1 && entry.write) begin
      complain($sformatf("%s: port 1 only reads", where));
      return;
    end
    if (edge_idle) begin
      complain($sformatf("%s before the first frame start after a reset", where));
      return;
    end

    // ping-pong halves: only words taken on the prior stream are written, and only written words are read
    if (entry.macro == PP0 || entry.macro == PP1) begin
      int half;
      half = entry.macro == PP0 ? 0 : 1;
      if (entry.write) begin
        if (half_writes[0] + half_writes[1] >= 2 * edge_priors) begin
          complain($sformatf("%s: %0d words written to the ping-pong halves with %0d prior words taken", where,
                             half_writes[0] + half_writes[1] + 1, edge_priors));
        end else if (half_writes[half] - half_reads[half] >= HALF_WORDS) begin
          complain($sformatf("%s into a half that holds %0d words not yet read", where,
                             half_writes[half] - half_reads[half]));
        end
        half_writes[half] = half_writes[half] + 1;
      end else begin
        if (half_reads[half] >= half_writes[half]) begin
          complain($sformatf("%s from a half with no word left to read (%0d written, %0d read)", where,
                             half_writes[half], half_reads[half]));
        end
        half_reads[half] = half_reads[half] + 1;
      end
      return;
    end

    if (edge_done) begin
      complain($sformatf("%s after the last output pixel of frame %0d", where, edge_frame));
      return;
    end
    case (entry.macro)
      DLB: channel = entry.port == 1 ? DLB_READ1 : entry.write ? DLB_WRITE0 : DLB_READ0;
      AL0: channel = entry.write ? AL0_WRITE : AL0_READ;
      AL1: channel = entry.write ? AL1_WRITE : AL1_READ;
      AL2: channel = entry.write ? AL2_WRITE : AL2_READ;
      AL3: channel = entry.write ? AL3_WRITE : AL3_READ;
      default: channel = entry.port == 1 ? RLB_READ1 : entry.write ? RLB_WRITE0 : RLB_READ0;
    endcase
    seen[channel] = seen[channel] + 1;
  endfunction

  // Steps that may have run take their pixels from the port first, and steps that surely ran have given their
  // output pixel: output pixel q of a frame is made by its step q + 14 line-times.
  function automatic void bracket();
    int unsigned pixels;
    int unsigned taken;
    int unsigned given;
    int unsigned upper;
    int unsigned lower;
    if (edge_frame < 0 || edge_idle || !frames[edge_frame].regular) return;
    pixels = COLUMNS * frames[edge_frame].stripes * frames[edge_frame].height;
    taken = edge_inputs > frames[edge_frame].first_input ? edge_inputs - frames[edge_frame].first_input : 0;
    given = edge_outputs > frames[edge_frame].first_output ? edge_outputs - frames[edge_frame].first_output : 0;
    upper = taken >= pixels ? steps : taken;
    lower = given == 0 ? 0 : given + COLUMNS * LINE_DELAY;
    if (lower > steps) lower = steps;
    for (int c = 0; c < CHANNELS; c++) begin
      if (reported[c]) continue;
      if (seen[c] > most[at(c, upper)]) begin
        complain($sformatf("%s: %0d in frame %0d by cycle %0d, after %0d of its %0d pixels were taken, at most %0d by the memory map",
                           channel_name(c), seen[c], edge_frame, cycle - 1, taken, pixels, most[at(c, upper)]));
        reported[c] = 1'b1;
      end else if (seen[c] < least[at(c, lower)]) begin
        complain($sformatf("%s: %0d in frame %0d by cycle %0d, after %0d of its %0d output pixels had left, at least %0d by the memory map",
                           channel_name(c), seen[c], edge_frame, cycle - 1, given, pixels, least[at(c, lower)]));
        reported[c] = 1'b1;
      end
    end
  endfunction

  // A frame's steps are all done when the next frame starts, since the port holds off a frame until the flush of
  // the one before has ended.
  function automatic void close_frame();
    int unsigned total;
    if (frame < 0 || idle || !frames[frame].regular) return;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total = total + seen[c];
      if (!reported[c] && (seen[c] < least[at(c, steps)] || seen[c] > most[at(c, steps)])) begin
        complain($sformatf("%s: %0d in frame %0d, %0d to %0d by the memory map", channel_name(c), seen[c], frame,
                           least[at(c, steps)], most[at(c, steps)]));
        reported[c] = 1'b1;
      end
    end
    checked_frames = checked_frames + 1;
    $display("schedule of frame %0d: %0d accesses of the step schedule", frame, total);
  endfunction

  // MONITOR

  always @(posedge clk) begin
    // the accesses of the previous edge
    while (accesses.size() != 0 && accesses[0].stamp < $realtime) begin
      access_t entry;
      entry = accesses.pop_front();
      if (armed) take(entry);
    end
    if (armed) bracket();
    if (starting >= 0) begin
      close_frame();
      start_frame(starting);
      starting = -1;
    end

    // this edge
    if (!rst_n) begin
      idle = 1'b1;
      frame_done = 1'b0;
      prior_count = 0;
      half_writes = '{0, 0};
      half_reads = '{0, 0};
    end
    edge_inputs = input_count;
    if (pix_out_valid && pix_out_ready && rst_n) output_count = output_count + 1;
    if (prior_valid && prior_ready && rst_n) prior_count = prior_count + 1;
    if (frame >= 0 && !idle && frames[frame].regular && !frame_done
        && output_count >= frames[frame].first_output + COLUMNS * frames[frame].stripes * frames[frame].height) begin
      frame_done = 1'b1;
    end
    edge_frame = frame;
    edge_done = frame_done;
    edge_idle = idle;
    edge_outputs = output_count;
    edge_priors = prior_count;
    if (pix_in_valid && pix_in_ready && rst_n) begin
      if (frame + 1 < frames.size() && frames[frame + 1].first_input == input_count) starting = frame + 1;
      input_count = input_count + 1;
    end
  end

  // AT THE END OF THE RUN
  // A run stopped by an error leaves its frame unfinished, and only the reports of the SRAM models are judged.
  function automatic void finish(input logic complete);
    while (accesses.size() != 0) begin
      access_t entry;
      entry = accesses.pop_front();
      take(entry);
    end
    if (complete) begin
      bracket();
      close_frame();
    end
    for (int m = 0; m < MACROS; m++) begin
      if (enrolled[m] != 1) begin
        complain($sformatf("%0d SRAM models of %s report their accesses, expected 1", enrolled[m], macro_name(m)));
      end
    end
    if (complete && frames.size() != 0 && checked_accesses == 0) complain("the SRAM models reported no access");
  endfunction

endmodule
