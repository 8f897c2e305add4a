// Three-level Laplacian decomposition of the stripe into the bands L0, L1 and G2.
module mce_decompose
  import mce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          step,
  input  logic [LINE_TIME_BITS-1:0]     line_time,
  input  logic [COLUMN_BITS-1:0]        column,
  input  logic [FRAME_LINE_BITS-1:0]    frame_line,
  input  logic                          stripe_tail,
  input  logic [13:0]                   step_pixel,
  input  logic [HEIGHT_BITS-1:0]        stripe_height,
  output logic [BANDS-1:0][15:0]        band_coefficient,
  output logic [BANDS-1:0]              band_valid,
  output logic [BANDS-1:0]              band_row_first,
  output logic                          band_stripe_first
);

  logic step_clk;


  mce_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // POSITION DECODE
  // t is the line-time of the newest stripe. While the previous stripe's tail runs (t < 14), a stream whose
  // range ends at H + b serves that stripe when t <= b. Slots follow the frame's line-time f, whose low bits
  // count rows across the frame.
  logic [6:0]  j;
  logic [11:0] t;
  logic [11:0] height;
  logic [3:0]  f;
  logic        tail;
  logic [3:0]  level0_row;       // f - 4
  logic [3:1]  level1_row;       // f - 2, halved
  logic [3:1]  level2_row;       // f - 7, halved
  logic [3:1]  band1_row;        // f - 11, halved
  logic        input_line;
  logic        level1_row_line;
  logic        level2_row_line;
  logic        level0_band_line;
  logic        level1_band_line;

  assign j = column;
  assign t = 12'(line_time);
  assign height = 12'(stripe_height);
  assign f = frame_line;
  assign tail = stripe_tail;
  assign level0_row = f - 4'd4;
  assign level1_row = f[3:1] - 3'd1;
  assign level2_row = f[3:1] - 3'd3;
  assign band1_row = f[3:1] - 3'd5;
  assign input_line = t < height;
  assign level1_row_line = !t[0] && (t >= 12'd2 && t <= height || tail && t == 12'd0);
  assign level2_row_line = t[1:0] == 2'd3 && (t >= 12'd7 && t <= height + 12'd3 || tail && t == 12'd3);
  assign level0_band_line = t >= 12'd4 && t <= height + 12'd3 || tail && t <= 12'd3;
  assign level1_band_line = t[0] && (t >= 12'd11 && t <= height + 12'd9 || tail && t <= 12'd9);

  // INPUT PIXELS
  logic [4:0][13:0] pixel;

  always_ff @(posedge step_clk) begin
    pixel[0] <= step_pixel;
    for (int k = 1; k < 5; k++) begin
      pixel[k] <= pixel[k-1];
    end
  end

  // LEVEL 0 HORIZONTAL REDUCE
  logic [4:0][13:0] h0_taps;
  logic [13:0]      h0_sample;
  logic [13:0]      h0_even;
  logic [1:0][13:0] h0_pair;

  always_comb begin
    h0_taps[0] = (j == 7'd3) ? pixel[0] : pixel[4];
    h0_taps[1] = (j == 7'd3) ? pixel[1] : pixel[3];
    h0_taps[2] = pixel[2];
    h0_taps[3] = pixel[1];
    h0_taps[4] = (j == 7'd1) ? pixel[2] : pixel[0];
  end

  mce_reduce #(.WIDTH(14)) u_h0_reduce (
    .clk           (clk),
    .step          (step),
    .scan_en       (scan_en),
    .first_enable  (j[0]),
    .second_enable (!j[0]),
    .taps          (h0_taps),
    .reduced       (h0_sample)
  );

  logic h0_even_clk;
  logic h0_pair_clk;

  mce_clock_gate u_h0_even_gate (
    .clk         (clk),
    .enable      (step && j[1:0] == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (h0_even_clk)
  );

  mce_clock_gate u_h0_pair_gate (
    .clk         (clk),
    .enable      (step && j[1:0] == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (h0_pair_clk)
  );

  always_ff @(posedge h0_even_clk) begin
    h0_even <= h0_sample;
  end

  always_ff @(posedge h0_pair_clk) begin
    h0_pair <= {h0_sample, h0_even};
  end

  // ROW LATCHES
  // Each access stream takes its row from the line-time in which its first access falls, so a latch is
  // written one step before that access and holds through the spill into the next line-time.
  logic       al0_write_active;
  logic [2:0] al0_write_slot;
  logic       al0_read_active;
  logic [2:0] al0_read_slot;
  logic       h0_write_active;
  logic [2:0] h0_write_slot;
  logic       g1_read_active;
  logic [2:0] g1_read_slot;      // al0_write_slot, latched at the same step
  logic       g1_top;
  logic       g1_bottom;
  logic       al1_write_active;
  logic [2:0] al1_write_slot;
  logic       h1_write_active;
  logic [2:0] h1_write_slot;
  logic       g2_read_active;
  logic [2:0] g2_read_slot;
  logic       g2_top;
  logic       g2_bottom;
  logic       g2_write_active;
  logic [1:0] g2_write_slot;
  logic       e1_read_active;
  logic [2:0] e1_first_slot;
  logic [2:0] e1_second_slot;
  logic       e1_odd;
  logic       e1_top;
  logic       e1_bottom;
  logic       e2_read_active;
  logic [1:0] e2_first_slot;
  logic [1:0] e2_second_slot;
  logic       e2_odd;
  logic       e2_top;
  logic       e2_bottom;
  logic       l1_read_active;
  logic [2:0] l1_read_slot;
  logic [2:0] level0_half;
  logic [1:0] band1_quarter;

  assign level0_half = level0_row[3:1];
  assign g1_read_slot = al0_write_slot;
  assign band1_quarter = band1_row[3:2];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      al0_write_active <= 1'b0;
      al0_read_active <= 1'b0;
      h0_write_active <= 1'b0;
      g1_read_active <= 1'b0;
      al1_write_active <= 1'b0;
      h1_write_active <= 1'b0;
      g2_read_active <= 1'b0;
      g2_write_active <= 1'b0;
      e1_read_active <= 1'b0;
      e2_read_active <= 1'b0;
      l1_read_active <= 1'b0;
    end else begin
      if (j == 7'd2) begin
        al0_write_active <= input_line;
        g1_read_active <= level1_row_line;
      end
      if (j == 7'd13) begin
        al0_read_active <= level0_band_line;
      end
      if (j == 7'd8) begin
        h0_write_active <= input_line;
      end
      if (j == 7'd11) begin
        al1_write_active <= level1_row_line;
      end
      if (j == 7'd21) begin
        h1_write_active <= level1_row_line;
      end
      if (j == 7'd0) begin
        g2_read_active <= level2_row_line;
      end
      if (j == 7'd7) begin
        g2_write_active <= level2_row_line;
      end
      if (j == 7'd4) begin
        e1_read_active <= level0_band_line;
      end
      if (j == 7'd3) begin
        e2_read_active <= level1_band_line;
      end
      if (j == 7'd14) begin
        l1_read_active <= level1_band_line;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (j == 7'd2) begin
      al0_write_slot <= f[2:0];
    end
    if (j == 7'd13) begin
      al0_read_slot <= level0_row[2:0];
    end
    if (j == 7'd8) begin
      h0_write_slot <= f[2:0];
    end
    if (j == 7'd6) begin
      g1_top <= t == 12'd2;
      g1_bottom <= t == height || tail && t == 12'd0;
    end
    if (j == 7'd11) begin
      al1_write_slot <= level1_row[3:1];
    end
    if (j == 7'd21) begin
      h1_write_slot <= level1_row[3:1];
    end
    if (j == 7'd0) begin
      g2_read_slot <= level2_row[3:1];
      g2_top <= t == 12'd7;
      g2_bottom <= t == height + 12'd3 || tail && t == 12'd3;
    end
    if (j == 7'd7) begin
      g2_write_slot <= level2_row[3:2];
    end
    if (j == 7'd4) begin
      e1_first_slot <= t[0] ? level0_half : level0_half - 3'd1;
      e1_second_slot <= !t[0] ? level0_half : (t == height + 12'd3 || tail && t == 12'd3) ? level0_half - 3'd1
                                                                                           : level0_half + 3'd1;
    end
    if (j == 7'd8) begin
      e1_odd <= t[0];
      e1_top <= t == 12'd4;
      e1_bottom <= t == height + 12'd2 || tail && t == 12'd2;
    end
    if (j == 7'd3) begin
      e2_first_slot <= band1_row[1] ? band1_quarter : band1_quarter - 2'd1;
      e2_second_slot <= !band1_row[1] ? band1_quarter
                        : (t == height + 12'd9 || tail && t == 12'd9) ? band1_quarter - 2'd1 : band1_quarter + 2'd1;
    end
    if (j == 7'd7) begin
      e2_odd <= band1_row[1];
      e2_top <= t == 12'd11;
      e2_bottom <= t == height + 12'd7 || tail && t == 12'd7;
    end
    if (j == 7'd14) begin
      l1_read_slot <= band1_row[3:1];
    end
  end

  // AL0: G0 HELD FOUR LINES
  // Writes on odd steps, reads on even steps.
  logic        al0_read;
  logic        al0_write;
  logic [8:0]  al0_address;
  logic [31:0] al0_write_data;
  logic [31:0] al0_read_data;
  logic [5:0]  al0_read_pair;
  logic [5:0]  al0_write_pair;

  assign al0_read_pair = j[6:1] - 6'd7;
  assign al0_write_pair = j[6:1] - 6'd1;
  assign al0_read = step && !j[0] && al0_read_active;
  assign al0_write = step && j[0] && al0_write_active;
  assign al0_address = j[0] ? {al0_write_slot, al0_write_pair} : {al0_read_slot, al0_read_pair};
  assign al0_write_data = {2'b00, pixel[1], 2'b00, pixel[2]};

  mce_sram_512x32 #(.DUAL_PORT(1'b0)) u_al0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (al0_read),
    .write0      (al0_write),
    .address0    (al0_address),
    .write_data0 (al0_write_data),
    .write_mask0 (4'hf),
    .read_data0  (al0_read_data),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  ()
  );

  // DLB: LEVEL 0 AND LEVEL 1 LINE BUFFERS
  // Regions: h0 lines at 0, h1 lines at 256, G2 lines at 384.
  logic [1:0]  phase;
  logic [2:0]  phase8;
  logic [4:0]  g1_read_word;
  logic [4:0]  h0_write_word;
  logic [3:0]  h1_write_word;
  logic [3:0]  g2_read_word;
  logic [3:0]  g2_write_word;
  logic [3:0]  e2_read_word;
  logic        g1_read_now;
  logic        h0_write_now;
  logic        h1_write_now;
  logic        g2_read0_now;
  logic        g2_write_now;
  logic        g2_read1_now;
  logic        e2_read_now;
  logic        dlb_read0;
  logic        dlb_write0;
  logic [8:0]  dlb_address0;
  logic [31:0] dlb_write_data0;
  logic [31:0] dlb_read_data0;
  logic        dlb_read1;
  logic [8:0]  dlb_address1;
  logic [31:0] dlb_read_data1;
  logic [3:0]  dlb_tag0;
  logic [3:0]  dlb_tag1;
  logic [13:0] h1_sample;
  logic [13:0] h1_even;
  logic [1:0][13:0] g1_pair;
  logic [1:0][13:0] g2_pair;

  assign phase = j[1:0];
  assign phase8 = j[2:0];
  assign g1_read_word = 5'((j - 7'd3) >> 2);
  assign h0_write_word = 5'((j - 7'd9) >> 2);
  assign h1_write_word = 4'((j - 7'd22) >> 3);
  assign g2_read_word = j[6:3];
  assign g2_write_word = 4'((j - 7'd8) >> 3);
  assign e2_read_word = 4'((j - 7'd4) >> 3);

  assign g1_read_now = g1_read_active && (phase == 2'd3 || phase == 2'd0);
  assign h0_write_now = h0_write_active && phase == 2'd1;
  assign h1_write_now = h1_write_active && phase8 == 3'd6;
  assign g2_read0_now = g2_read_active && (phase8 == 3'd2 || phase8 == 3'd3);
  assign g2_write_now = g2_write_active && phase8 == 3'd0;
  assign g2_read1_now = g2_read_active && (phase8 == 3'd1 || phase8 == 3'd2 || phase8 == 3'd3);
  assign e2_read_now = e2_read_active && (phase8 == 3'd4 || phase8 == 3'd5);

  // port 0: G1 taps t-4 and t-2, h0 and h1 writes, G2 taps 2r+1 and 2r+2, G2 writes
  always_comb begin
    dlb_read0 = 1'b0;
    dlb_write0 = 1'b0;
    dlb_address0 = 9'd0;
    dlb_write_data0 = {2'b00, h0_pair[1], 2'b00, h0_pair[0]};
    dlb_tag0 = 4'd0;
    if (g1_read_now) begin
      dlb_read0 = 1'b1;
      dlb_address0 = {1'b0, (phase == 2'd3) ? g1_read_slot - 3'd4 : g1_read_slot - 3'd2, g1_read_word};
      dlb_tag0 = (phase == 2'd3) ? 4'd0 : 4'd2;
    end else if (h0_write_now) begin
      dlb_write0 = 1'b1;
      dlb_address0 = {1'b0, h0_write_slot, h0_write_word};
    end else if (h1_write_now) begin
      dlb_write0 = 1'b1;
      dlb_address0 = {2'b10, h1_write_slot, h1_write_word};
      dlb_write_data0 = {2'b00, h1_sample, 2'b00, h1_even};
    end else if (g2_read0_now) begin
      dlb_read0 = 1'b1;
      dlb_address0 = {2'b10, (phase8 == 3'd2) ? g2_read_slot + 3'd1 : g2_read_slot + 3'd2, g2_read_word};
      dlb_tag0 = (phase8 == 3'd2) ? 4'd7 : 4'd8;
    end else if (g2_write_now) begin
      dlb_write0 = 1'b1;
      dlb_address0 = {3'b110, g2_write_slot, g2_write_word};
      dlb_write_data0 = {2'b00, g2_pair[1], 2'b00, g2_pair[0]};
    end
    dlb_read0 = dlb_read0 && step;
    dlb_write0 = dlb_write0 && step;
  end

  // port 1: G1 taps t-3 and t-1, G2 taps 2r-2 to 2r, G2 lines for the level 1 expand
  always_comb begin
    dlb_read1 = 1'b0;
    dlb_address1 = 9'd0;
    dlb_tag1 = 4'd0;
    if (g1_read_now) begin
      dlb_read1 = 1'b1;
      dlb_address1 = {1'b0, (phase == 2'd3) ? g1_read_slot - 3'd3 : g1_read_slot - 3'd1, g1_read_word};
      dlb_tag1 = (phase == 2'd3) ? 4'd1 : 4'd3;
    end else if (g2_read1_now) begin
      dlb_read1 = 1'b1;
      dlb_address1 = {2'b10, g2_read_slot + 3'(phase8) - 3'd3, g2_read_word};
      dlb_tag1 = 4'd3 + 4'(phase8);
    end else if (e2_read_now) begin
      dlb_read1 = 1'b1;
      dlb_address1 = {3'b110, (phase8 == 3'd4) ? e2_first_slot : e2_second_slot, e2_read_word};
      dlb_tag1 = (phase8 == 3'd4) ? 4'd9 : 4'd10;
    end
    dlb_read1 = dlb_read1 && step;
  end

  mce_sram_512x32 #(.DUAL_PORT(1'b1)) u_dlb (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (dlb_read0),
    .write0      (dlb_write0),
    .address0    (dlb_address0),
    .write_data0 (dlb_write_data0),
    .write_mask0 (4'hf),
    .read_data0  (dlb_read_data0),
    .read1       (dlb_read1),
    .address1    (dlb_address1),
    .read_data1  (dlb_read_data1)
  );

  // AL1: G1 LINES
  // Phase 0 writes G1, phases 1 and 2 read the level 0 expand taps, phase 3 reads G1 for L1.
  logic [4:0]  al1_write_word;
  logic [4:0]  e1_read_word;
  logic [4:0]  l1_read_word;
  logic        al1_read;
  logic        al1_write;
  logic [8:0]  al1_address;
  logic [31:0] al1_read_data;
  logic [1:0]  al1_tag;

  assign al1_write_word = 5'((j - 7'd12) >> 2);
  assign e1_read_word = 5'((j - 7'd5) >> 2);
  assign l1_read_word = 5'((j - 7'd15) >> 2);

  always_comb begin
    al1_read = 1'b0;
    al1_write = 1'b0;
    al1_address = {1'b0, al1_write_slot, al1_write_word};
    al1_tag = phase;
    case (phase)
      2'd0: begin
        al1_write = al1_write_active;
      end
      2'd1: begin
        al1_read = e1_read_active;
        al1_address = {1'b0, e1_first_slot, e1_read_word};
      end
      2'd2: begin
        al1_read = e1_read_active;
        al1_address = {1'b0, e1_second_slot, e1_read_word};
      end
      default: begin
        al1_read = l1_read_active;
        al1_address = {1'b0, l1_read_slot, l1_read_word};
      end
    endcase
    al1_read = al1_read && step;
    al1_write = al1_write && step;
  end

  mce_sram_512x32 #(.DUAL_PORT(1'b0)) u_al1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (al1_read),
    .write0      (al1_write),
    .address0    (al1_address),
    .write_data0 ({2'b00, g1_pair[1], 2'b00, g1_pair[0]}),
    .write_mask0 (4'hf),
    .read_data0  (al1_read_data),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  ()
  );

  // READ RETURNS
  // Read data sits in the wrapper one cycle after the read, and is copied here in the next cycle by its
  // tag, without regard to the step, so that back-to-back reads survive a stall.
  logic       al0_returning_0;
  logic       al0_returning_1;
  logic       al0_return_tag_0;
  logic       al0_return_tag_1;
  logic       dlb_returning0_0;
  logic       dlb_returning0_1;
  logic [3:0] dlb_return_tag0_0;
  logic [3:0] dlb_return_tag0_1;
  logic       dlb_returning1_0;
  logic       dlb_returning1_1;
  logic [3:0] dlb_return_tag1_0;
  logic [3:0] dlb_return_tag1_1;
  logic       al1_returning_0;
  logic       al1_returning_1;
  logic [1:0] al1_return_tag_0;
  logic [1:0] al1_return_tag_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al0_returning_0 <= 1'b0;
      al0_returning_1 <= 1'b0;
      dlb_returning0_0 <= 1'b0;
      dlb_returning0_1 <= 1'b0;
      dlb_returning1_0 <= 1'b0;
      dlb_returning1_1 <= 1'b0;
      al1_returning_0 <= 1'b0;
      al1_returning_1 <= 1'b0;
    end else begin
      al0_returning_0 <= al0_read;
      al0_returning_1 <= al0_returning_0;
      dlb_returning0_0 <= dlb_read0;
      dlb_returning0_1 <= dlb_returning0_0;
      dlb_returning1_0 <= dlb_read1;
      dlb_returning1_1 <= dlb_returning1_0;
      al1_returning_0 <= al1_read;
      al1_returning_1 <= al1_returning_0;
    end
  end

  always_ff @(posedge clk) begin
    al0_return_tag_0 <= al0_read_pair[0];
    al0_return_tag_1 <= al0_return_tag_0;
    dlb_return_tag0_0 <= dlb_tag0;
    dlb_return_tag0_1 <= dlb_return_tag0_0;
    dlb_return_tag1_0 <= dlb_tag1;
    dlb_return_tag1_1 <= dlb_return_tag1_0;
    al1_return_tag_0 <= al1_tag;
    al1_return_tag_1 <= al1_return_tag_0;
  end

  logic [1:0][31:0]  g0_return;      // even and odd pairs of G0
  logic [3:0][31:0]  g1_tap_return;  // h0 lines t-4 to t-1
  logic [4:0][31:0]  g2_tap_return;  // h1 lines 2r-2 to 2r+2
  logic [1:0][31:0]  e2_return;      // G2 lines for the level 1 expand
  logic [1:0][31:0]  e1_return;      // G1 lines for the level 0 expand
  logic [31:0]       l1_return;

  // Each return register has its own clock gate, enabled by its port's returning flag and tag.
  localparam int RETURNS = 16;

  logic [RETURNS-1:0]       return_enable;
  logic [RETURNS-1:0][31:0] return_source;
  logic               dlb_tag0_other;
  logic               dlb_tag1_other;

  assign dlb_tag0_other = !(dlb_return_tag0_1 inside {4'd0, 4'd2, 4'd7});
  assign dlb_tag1_other = !(dlb_return_tag1_1 inside {4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd9});

  always_comb begin
    return_enable[0] = al0_returning_1 && al0_return_tag_1 == 1'b0;
    return_enable[1] = al0_returning_1 && al0_return_tag_1 == 1'b1;
    return_enable[2] = dlb_returning0_1 && dlb_return_tag0_1 == 4'd0;
    return_enable[3] = dlb_returning0_1 && dlb_return_tag0_1 == 4'd2;
    return_enable[4] = dlb_returning0_1 && dlb_return_tag0_1 == 4'd7;
    return_enable[5] = dlb_returning0_1 && dlb_tag0_other;
    return_enable[6] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd1;
    return_enable[7] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd3;
    return_enable[8] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd4;
    return_enable[9] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd5;
    return_enable[10] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd6;
    return_enable[11] = dlb_returning1_1 && dlb_return_tag1_1 == 4'd9;
    return_enable[12] = dlb_returning1_1 && dlb_tag1_other;
    return_enable[13] = al1_returning_1 && al1_return_tag_1 == 2'd1;
    return_enable[14] = al1_returning_1 && al1_return_tag_1 == 2'd2;
    return_enable[15] = al1_returning_1 && !(al1_return_tag_1 inside {2'd1, 2'd2});
  end

  always_comb begin
    return_source = {RETURNS{dlb_read_data1}};
    return_source[0] = al0_read_data;
    return_source[1] = al0_read_data;
    return_source[2] = dlb_read_data0;
    return_source[3] = dlb_read_data0;
    return_source[4] = dlb_read_data0;
    return_source[5] = dlb_read_data0;
    return_source[13] = al1_read_data;
    return_source[14] = al1_read_data;
    return_source[15] = al1_read_data;
  end

  for (genvar k = 0; k < RETURNS; k++) begin : g_return
    logic        return_clk;
    logic [31:0] word;

    mce_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      word <= return_source[k];
    end
  end

  assign g0_return[0] = g_return[0].word;
  assign g0_return[1] = g_return[1].word;
  assign g1_tap_return[0] = g_return[2].word;
  assign g1_tap_return[2] = g_return[3].word;
  assign g2_tap_return[3] = g_return[4].word;
  assign g2_tap_return[4] = g_return[5].word;
  assign g1_tap_return[1] = g_return[6].word;
  assign g1_tap_return[3] = g_return[7].word;
  assign g2_tap_return[0] = g_return[8].word;
  assign g2_tap_return[1] = g_return[9].word;
  assign g2_tap_return[2] = g_return[10].word;
  assign e2_return[0] = g_return[11].word;
  assign e2_return[1] = g_return[12].word;
  assign e1_return[0] = g_return[13].word;
  assign e1_return[1] = g_return[14].word;
  assign l1_return = g_return[15].word;

  // LEVEL 1 VERTICAL REDUCE
  // Line-time 2k+2 reduces h0 lines 2k-2 to 2k+2, the last one as it is made.
  logic [1:0][13:0] h0_fresh;

  assign h0_fresh = {h0_sample, h0_even};

  for (genvar lane = 0; lane < 2; lane++) begin : g_level1_lane
    logic [4:0][13:0] taps;

    always_comb begin
      taps[0] = g1_top ? h0_fresh[lane] : g1_tap_return[0][16*lane +: 14];
      taps[1] = g1_top ? g1_tap_return[3][16*lane +: 14] : g1_tap_return[1][16*lane +: 14];
      taps[2] = g1_tap_return[2][16*lane +: 14];
      taps[3] = g1_tap_return[3][16*lane +: 14];
      taps[4] = g1_bottom ? g1_tap_return[2][16*lane +: 14] : h0_fresh[lane];
    end

    mce_reduce #(.WIDTH(14)) u_reduce (
      .clk           (clk),
      .step          (step),
      .scan_en       (scan_en),
      .first_enable  (phase == 2'd3),
      .second_enable (phase == 2'd0),
      .taps          (taps),
      .reduced       (g1_pair[lane])
    );
  end

  // LEVEL 1 HORIZONTAL REDUCE
  logic [1:0][13:0] g1_pair_previous;
  logic [1:0][13:0] g1_pair_older;
  logic [4:0][13:0] h1_taps;

  logic phase2_clk;

  mce_clock_gate u_phase2_gate (
    .clk         (clk),
    .enable      (step && phase == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (phase2_clk)
  );

  always_ff @(posedge phase2_clk) begin
    g1_pair_previous <= g1_pair;
    g1_pair_older <= g1_pair_previous;
  end

  always_comb begin
    h1_taps[0] = (j == 7'd14) ? g1_pair[0] : g1_pair_older[0];
    h1_taps[1] = (j == 7'd14) ? g1_pair_previous[1] : g1_pair_older[1];
    h1_taps[2] = g1_pair_previous[0];
    h1_taps[3] = g1_pair_previous[1];
    h1_taps[4] = (j == 7'd10) ? g1_pair_previous[0] : g1_pair[0];
  end

  mce_reduce #(.WIDTH(14)) u_h1_reduce (
    .clk           (clk),
    .step          (step),
    .scan_en       (scan_en),
    .first_enable  (phase == 2'd2),
    .second_enable (phase == 2'd3),
    .taps          (h1_taps),
    .reduced       (h1_sample)
  );

  logic h1_even_clk;

  mce_clock_gate u_h1_even_gate (
    .clk         (clk),
    .enable      (step && phase8 == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (h1_even_clk)
  );

  always_ff @(posedge h1_even_clk) begin
    h1_even <= h1_sample;
  end

  // LEVEL 2 VERTICAL REDUCE
  // Line-time 4r+7 reduces h1 lines 2r-2 to 2r+2, all read back from DLB.
  for (genvar lane = 0; lane < 2; lane++) begin : g_level2_lane
    logic [4:0][13:0] taps;

    always_comb begin
      taps[0] = g2_top ? g2_tap_return[4][16*lane +: 14] : g2_tap_return[0][16*lane +: 14];
      taps[1] = g2_top ? g2_tap_return[3][16*lane +: 14] : g2_tap_return[1][16*lane +: 14];
      taps[2] = g2_tap_return[2][16*lane +: 14];
      taps[3] = g2_tap_return[3][16*lane +: 14];
      taps[4] = g2_bottom ? g2_tap_return[2][16*lane +: 14] : g2_tap_return[4][16*lane +: 14];
    end

    mce_reduce #(.WIDTH(14)) u_reduce (
      .clk           (clk),
      .step          (step),
      .scan_en       (scan_en),
      .first_enable  (phase8 == 3'd6),
      .second_enable (phase8 == 3'd7),
      .taps          (taps),
      .reduced       (g2_pair[lane])
    );
  end

  // L0 = G0 - E(G1)
  logic [1:0][14:0] e1_above;
  logic [1:0][14:0] e1_middle;
  logic [1:0][14:0] e1_below;
  logic [6:0]       e1_column;
  logic [14:0]      e1_sample;
  logic [6:0]       l0_column;
  logic [31:0]      g0_word;
  logic [13:0]      g0_sample;
  logic [15:0]      l0_formed;
  logic [15:0]      l0_delayed;
  logic [15:0]      l0_band;
  logic [15:0]      l1_band;
  logic [13:0]      g2_band;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (e1_odd) begin
        e1_above[lane] = {1'b0, e1_return[0][16*lane +: 14]};
        e1_middle[lane] = {1'b0, e1_return[0][16*lane +: 14]};
        e1_below[lane] = {1'b0, e1_return[1][16*lane +: 14]};
      end else begin
        e1_above[lane] = e1_top ? {1'b0, g1_pair[lane]} : {1'b0, e1_return[0][16*lane +: 14]};
        e1_middle[lane] = {1'b0, e1_return[1][16*lane +: 14]};
        e1_below[lane] = e1_bottom ? {1'b0, e1_return[0][16*lane +: 14]} : {1'b0, g1_pair[lane]};
      end
    end
  end

  assign e1_column = j - 7'd15;

  mce_expand #(.WIDTH(15)) u_level0_expand (
    .clk                      (clk),
    .step                     (step),
    .scan_en                  (scan_en),
    .vertical_first_enable    (phase == 2'd1),
    .vertical_second_enable   (phase == 2'd2),
    .above                    (e1_above),
    .middle                   (e1_middle),
    .below                    (e1_below),
    .odd_row                  (e1_odd),
    .horizontal_first_enable  (1'b1),
    .horizontal_second_enable (1'b1),
    .fine_phase               (e1_column[1:0]),
    .left_edge                (e1_column == 7'd0),
    .right_edge               (e1_column[6:2] == 5'd31),
    .expanded                 (e1_sample)
  );

  assign l0_column = j - 7'd17;
  assign g0_word = g0_return[l0_column[1]];
  assign g0_sample = l0_column[0] ? g0_word[29:16] : g0_word[13:0];

  always_ff @(posedge step_clk) begin
    l0_formed <= 16'({2'b00, g0_sample}) - 16'($signed(e1_sample));
    l0_delayed <= l0_formed;
    l0_band <= l0_delayed;
  end

  // L1 = G1 - E(G2)
  logic [31:0]      l1_hold;
  logic [1:0][14:0] e2_above;
  logic [1:0][14:0] e2_middle;
  logic [1:0][14:0] e2_below;
  logic [5:0]       e2_column;
  logic [14:0]      e2_sample;
  logic [5:0]       l1_column;
  logic [13:0]      g1_sample;

  always_ff @(posedge phase2_clk) begin
    l1_hold <= l1_return;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (e2_odd) begin
        e2_above[lane] = {1'b0, e2_return[0][16*lane +: 14]};
        e2_middle[lane] = {1'b0, e2_return[0][16*lane +: 14]};
        e2_below[lane] = {1'b0, e2_return[1][16*lane +: 14]};
      end else begin
        e2_above[lane] = e2_top ? {1'b0, g2_pair[lane]} : {1'b0, e2_return[0][16*lane +: 14]};
        e2_middle[lane] = {1'b0, e2_return[1][16*lane +: 14]};
        e2_below[lane] = e2_bottom ? {1'b0, e2_return[0][16*lane +: 14]} : {1'b0, g2_pair[lane]};
      end
    end
  end

  assign e2_column = 6'((j - 7'd18) >> 1);

  mce_expand #(.WIDTH(15)) u_level1_expand (
    .clk                      (clk),
    .step                     (step),
    .scan_en                  (scan_en),
    .vertical_first_enable    (phase8 == 3'd0),
    .vertical_second_enable   (phase8 == 3'd1),
    .above                    (e2_above),
    .middle                   (e2_middle),
    .below                    (e2_below),
    .odd_row                  (e2_odd),
    .horizontal_first_enable  (!j[0]),
    .horizontal_second_enable (j[0]),
    .fine_phase               (e2_column[1:0]),
    .left_edge                (e2_column == 6'd0),
    .right_edge               (e2_column[5:2] == 4'd15),
    .expanded                 (e2_sample)
  );

  assign l1_column = 6'((j - 7'd20) >> 1);
  assign g1_sample = l1_column[0] ? l1_hold[29:16] : l1_hold[13:0];

  logic l1_band_clk;

  mce_clock_gate u_l1_band_gate (
    .clk         (clk),
    .enable      (step && !j[0]),
    .test_enable (scan_en),
    .gated_clk   (l1_band_clk)
  );

  always_ff @(posedge l1_band_clk) begin
    l1_band <= 16'({2'b00, g1_sample}) - 16'($signed(e2_sample));
  end

  // G2 RESIDUAL
  logic [1:0][13:0] g2_hold;
  logic [13:0]      g2_high;
  logic             g2_hold_clk;
  logic             g2_band_clk;

  mce_clock_gate u_g2_hold_gate (
    .clk         (clk),
    .enable      (step && phase8 == 3'd6),
    .test_enable (scan_en),
    .gated_clk   (g2_hold_clk)
  );

  mce_clock_gate u_g2_band_gate (
    .clk         (clk),
    .enable      (step && (phase8 == 3'd6 || phase8 == 3'd2)),
    .test_enable (scan_en),
    .gated_clk   (g2_band_clk)
  );

  always_ff @(posedge g2_hold_clk) begin
    g2_hold <= g2_pair;
    g2_high <= g2_hold[1];
  end

  always_ff @(posedge g2_band_clk) begin
    g2_band <= (phase8 == 3'd6) ? g2_hold[0] : g2_high;
  end

  assign band_coefficient = {{2'b00, g2_band}, l1_band, l0_band};

  // BAND FLAGS
  // Slots are decoded at the step that forms them and delayed by the filter lag. The band data paths above
  // are scheduled for a filter lag of exactly 20 steps.
  localparam int FLAG_BITS = 7;

  logic [FLAG_BITS-1:0]                 slot_flags;
  logic [FILTER_LAG-1:0][FLAG_BITS-1:0] flag_delay;

  always_comb begin
    slot_flags[0] = level0_band_line;
    slot_flags[1] = level1_band_line && j[0];
    slot_flags[2] = level2_row_line && phase == 2'd3;
    slot_flags[3] = level0_band_line && j == 7'd0;
    slot_flags[4] = level1_band_line && j == 7'd1;
    slot_flags[5] = level2_row_line && j == 7'd3;
    slot_flags[6] = t == 12'd4 && j == 7'd0;
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_delay <= '0;
    end else begin
      flag_delay[0] <= slot_flags;
      for (int k = 1; k < FILTER_LAG; k++) begin
        flag_delay[k] <= flag_delay[k-1];
      end
    end
  end

  assign band_valid = flag_delay[FILTER_LAG-1][2:0];
  assign band_row_first = flag_delay[FILTER_LAG-1][5:3];
  assign band_stripe_first = flag_delay[FILTER_LAG-1][6];

endmodule
