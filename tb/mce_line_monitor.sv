module mce_line_monitor (
  input logic   clk,
  input logic   rst_n,
  input longint cycle,
  input logic   pix_in_valid,
  input logic   pix_in_ready
);

  // INTERFACE FIGURES (Interface of babahoyo-mce, sections Line gaps and Line pattern)
  localparam int COLUMNS = 128;
  localparam int OPEN_AFTER = 3;                  // a stripe counts as open from the third cycle after its first pixel
  localparam int LONGEST_GAP = 15;                // the most that a replay store entry holds
  localparam int LONGEST_PERIOD = 65535;          // the longest line period for which the latency is stated

  // STRIPES AND FRAMES OF THE CASE, FROM THE BENCH
  typedef struct {
    int unsigned first;
    int unsigned words;                           // words taken into the stripe
    int unsigned height;
    logic        misplaced;                       // its first pixel came while the stripe before was open
  } stripe_t;

  stripe_t     stripes [$];
  int unsigned frame_starts [$];

  // LATEST EVENTS, EACH SETTING ITS FLAG TWO CYCLES LATER
  longint      gap_cycle = -1000000;
  longint      pattern_cycle = -1000000;
  int unsigned gap_events = 0;
  int unsigned pattern_events = 0;
  string       first_pattern = "";
  string       last_pattern = "";

  // PORT STATE
  int unsigned taken = 0;                         // words taken at the port
  int          stripe = -1;                       // latest stripe opened at the port
  longint      opened = 0;                        // cycle of its first pixel
  int unsigned into = 0;                          // pixels taken into it
  logic        open_stripe = 1'b0;

  // LINES OF THE RUNNING FRAME
  int          frame = -1;
  int unsigned frame_line = 0;                    // line of the frame that the port is taking
  logic        line_started = 1'b0;
  int unsigned gap = 0;                           // cycles without a pixel offered since the last pixel
  int unsigned gaps [COLUMNS] = '{default: 0};    // of the line being taken
  int unsigned previous_gaps [COLUMNS] = '{default: 0};
  logic        previous_valid = 1'b0;             // the line before may be compared
  logic        previous_cut = 1'b0;
  int unsigned previous_period = 0;
  logic        previous_period_valid = 1'b0;
  int unsigned period = 0;                        // cycles without a pixel waiting since the line's first pixel
  logic        line_cut = 1'b0;

  function automatic void add_stripe(input int unsigned first, input int unsigned words, input int unsigned height,
                                     input logic misplaced);
    stripe_t entry;
    entry.first = first;
    entry.words = words;
    entry.height = height;
    entry.misplaced = misplaced;
    stripes.push_back(entry);
  endfunction

  function automatic void add_frame(input int unsigned first);
    frame_starts.push_back(first);
  endfunction

  function automatic void restart();
    stripes.delete();
    frame_starts.delete();
    gap_events = 0;
    pattern_events = 0;
    first_pattern = "";
    last_pattern = "";
    taken = 0;
    stripe = -1;
    into = 0;
    open_stripe = 1'b0;
    frame = -1;
    line_started = 1'b0;
    previous_valid = 1'b0;
    previous_period_valid = 1'b0;
    gap = 0;
  endfunction

  function automatic void pattern_event(input string why);
    pattern_cycle = cycle;
    pattern_events = pattern_events + 1;
    last_pattern = $sformatf("%s at cycle %0d", why, cycle);
    if (first_pattern == "") first_pattern = last_pattern;
  endfunction

  // A pixel of a line, after the gap before it has been measured.
  function automatic void line_pixel(input int unsigned column);
    if (column == 0) begin
      // the period of the line before ends here
      if (line_started) begin
        if (!line_cut && period > LONGEST_PERIOD) begin
          pattern_event($sformatf("the first pixel of frame line %0d ends a period of %0d cycles, more than %0d",
                                  frame_line + 1, period, LONGEST_PERIOD));
        end else if (previous_period_valid && !line_cut && !previous_cut && period != previous_period) begin
          pattern_event($sformatf("frame line %0d ends a period of %0d cycles after one of %0d", frame_line, period,
                                  previous_period));
        end
        previous_period = period;
        previous_period_valid = !line_cut;
        previous_gaps = gaps;
        previous_valid = 1'b1;
        previous_cut = line_cut;
        frame_line = frame_line + 1;
      end
      line_started = 1'b1;
      line_cut = 1'b0;
      period = 0;
      return;
    end
    gaps[column] = gap;
    if (gap > LONGEST_GAP) begin
      pattern_event($sformatf("gap of %0d cycles before column %0d of frame line %0d", gap, column, frame_line));
    end else if (previous_valid && !previous_cut && gap != previous_gaps[column]) begin
      pattern_event($sformatf("gap of %0d cycles before column %0d of frame line %0d, %0d in the line before", gap,
                              column, frame_line, previous_gaps[column]));
    end
  endfunction

  function automatic void start_frame();
    frame = frame + 1;
    frame_line = 0;
    line_started = 1'b0;
    previous_valid = 1'b0;
    previous_cut = 1'b0;
    previous_period_valid = 1'b0;
    line_cut = 1'b0;
    period = 0;
  endfunction

  always @(posedge clk) begin
    logic accepted;
    accepted = pix_in_valid && pix_in_ready;

    if (!rst_n) begin
      open_stripe = 1'b0;
      line_started = 1'b0;
      previous_valid = 1'b0;
      previous_period_valid = 1'b0;
    end else begin
      // LINE_GAP: ready without a pixel inside a data line of the open stripe
      if (pix_in_ready && !pix_in_valid && open_stripe && cycle >= opened + OPEN_AFTER && into % COLUMNS != 0) begin
        gap_cycle = cycle;
        gap_events = gap_events + 1;
      end

      // a cycle in which a pixel waits belongs to the block, every other cycle to the source
      if ((pix_in_ready || !pix_in_valid) && line_started) period = period + 1;
      if (!pix_in_valid) gap = gap + 1;

      if (accepted) begin
        if (frame + 1 < frame_starts.size() && frame_starts[frame + 1] == taken) start_frame();
        if (stripe + 1 < stripes.size() && stripes[stripe + 1].first == taken) begin
          if (open_stripe && into % COLUMNS != 0) line_cut = 1'b1;
          stripe = stripe + 1;
          opened = cycle;
          into = 0;
          open_stripe = 1'b1;
          if (stripes[stripe].misplaced) pattern_event($sformatf("misplaced stripe start, input word %0d", taken));
        end
        if (open_stripe && into < COLUMNS * stripes[stripe].height) begin
          line_pixel(into % COLUMNS);
          into = into + 1;
          if (into == COLUMNS * stripes[stripe].height) open_stripe = 1'b0;
        end
        gap = 0;
        taken = taken + 1;
      end
    end
  end

endmodule
