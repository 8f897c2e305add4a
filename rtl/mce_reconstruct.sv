// Reconstruction of the output pixels from the gained bands.
module mce_reconstruct
  import mce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic                      step,
  input  logic [LINE_TIME_BITS-1:0] line_time,
  input  logic [FRAME_LINE_BITS-1:0] frame_line,
  input  logic                      stripe_tail,
  input  logic [COLUMN_BITS-1:0]    column,
  input  logic [HEIGHT_BITS-1:0]    stripe_height,
  input  logic                      stripe_frame_first,
  input  logic [15:0]               level1_gained,
  input  logic [15:0]               level2_gained,
  input  logic [15:0]               aligned_level0,
  output logic [13:0]               output_pixel,
  output logic                      output_stripe_first,
  output logic                      output_frame_first,
  output logic                      output_valid
);

  logic step_clk;


  mce_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // POSITION DECODE
  logic [6:0]  j;
  logic [11:0] t;
  logic [11:0] height;
  logic [3:1]  band1_row;     // f - 11, halved
  logic [3:2]  level2_row;    // f - 7, quartered
  logic        output_top;    // the next line-time makes a stripe's output line 0
  logic        output_bottom; // the next line-time makes output line H - 2 or H - 1
  logic        output_odd;    // the next line-time makes an odd output line
  logic [3:0]  output_frame_row;
  logic [1:0]  output_half;
  logic        level1_band_line;
  logic        level2_row_line;
  logic [1:0]  phase;
  logic [2:0]  phase8;

  assign j = column;
  assign t = 12'(line_time);
  assign height = 12'(stripe_height);
  assign band1_row = frame_line[3:1] - 3'd5;
  assign level2_row = frame_line[3:2] - 2'd1;
  assign output_top = t == 12'd13;
  assign output_bottom = t >= height + 12'd11 || stripe_tail && (t == 12'd11 || t == 12'd12);
  assign output_odd = !t[0];
  assign output_frame_row = frame_line - 4'd13;
  assign output_half = output_frame_row[2:1];
  assign level1_band_line = t[0] && (t >= 12'd11 && t <= height + 12'd9 || stripe_tail && t <= 12'd9);
  assign level2_row_line = t[1:0] == 2'd3 && (t >= 12'd7 && t <= height + 12'd3 || stripe_tail && t == 12'd3);
  assign phase = j[1:0];
  assign phase8 = j[2:0];

  // ROW LATCHES
  logic       e2_read_active;
  logic [1:0] e2_first_slot;
  logic [1:0] e2_second_slot;
  logic       e2_odd;
  logic       e2_top;
  logic       e2_bottom;
  logic       r1_write_active;
  logic [1:0] r1_write_slot;
  logic       g2_write_active;
  logic [1:0] g2_write_slot;
  logic       out_read_active;
  logic [1:0] out_above_slot;
  logic [1:0] out_middle_slot;
  logic [1:0] out_below_slot;
  logic       out_read_odd;
  logic       out_odd;
  logic [1:0] band1_quarter;

  assign band1_quarter = band1_row[3:2];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_read_active <= 1'b0;
      r1_write_active <= 1'b0;
      g2_write_active <= 1'b0;
      out_read_active <= 1'b0;
    end else begin
      if (j == 7'd32) begin
        e2_read_active <= level1_band_line;
      end
      if (j == 7'd53) begin
        r1_write_active <= level1_band_line;
      end
      if (j == 7'd40) begin
        g2_write_active <= level2_row_line;
      end
      if (j == 7'd114) begin
        out_read_active <= t >= 12'd13 && t <= height + 12'd12 || stripe_tail && t <= 12'd12;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (j == 7'd32) begin
      e2_first_slot <= band1_row[1] ? band1_quarter : band1_quarter - 2'd1;
      e2_second_slot <= !band1_row[1] ? band1_quarter
                        : (t == height + 12'd9 || stripe_tail && t == 12'd9) ? band1_quarter - 2'd1 : band1_quarter + 2'd1;
    end
    if (j == 7'd37) begin
      e2_odd <= band1_row[1];
      e2_top <= t == 12'd11;
      e2_bottom <= t == height + 12'd7 || stripe_tail && t == 12'd7;
    end
    if (j == 7'd53) begin
      r1_write_slot <= band1_row[2:1];
    end
    if (j == 7'd40) begin
      g2_write_slot <= level2_row[3:2];
    end
    if (j == 7'd114) begin
      out_above_slot <= output_top ? output_half[1:0] + 2'd1 : output_half[1:0] - 2'd1;
      out_middle_slot <= output_half[1:0];
      out_below_slot <= output_bottom ? output_half[1:0] - 2'd1 : output_half[1:0] + 2'd1;
      out_read_odd <= output_odd;
    end
    if (j == 7'd118) begin
      out_odd <= output_odd;
    end
  end

  // LEVEL 1 GAINED SAMPLES
  // The schedule of this unit assumes that the gained bands arrive 30 steps after their slots.
  // g1 waits ten pairs of steps for the expand of the G2 row that is still arriving.
  localparam int LEVEL1_WAIT = 10;

  logic [LEVEL1_WAIT-1:0][15:0] level1_wait;
  logic [15:0]                  level2_low;
  logic [1:0][15:0]             level2_pair;

  logic odd_step_clk;
  logic level2_low_clk;
  logic level2_pair_clk;

  mce_clock_gate u_odd_step_gate (
    .clk         (clk),
    .enable      (step && j[0]),
    .test_enable (scan_en),
    .gated_clk   (odd_step_clk)
  );

  mce_clock_gate u_level2_low_gate (
    .clk         (clk),
    .enable      (step && phase8 == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (level2_low_clk)
  );

  mce_clock_gate u_level2_pair_gate (
    .clk         (clk),
    .enable      (step && phase8 == 3'd5),
    .test_enable (scan_en),
    .gated_clk   (level2_pair_clk)
  );

  always_ff @(posedge odd_step_clk) begin
    level1_wait[0] <= level1_gained;
    for (int k = 1; k < LEVEL1_WAIT; k++) begin
      level1_wait[k] <= level1_wait[k-1];
    end
  end

  always_ff @(posedge level2_low_clk) begin
    level2_low <= level2_gained;
  end

  always_ff @(posedge level2_pair_clk) begin
    level2_pair <= {level2_gained, level2_low};
  end

  // RLB
  // Regions: R1 lines at 0, gained G2 lines at 128.
  logic [3:0]  e2_read_word;
  logic [4:0]  r1_write_word;
  logic [3:0]  g2_write_word;
  logic [4:0]  out_read_word;
  logic        rlb_read0;
  logic        rlb_write0;
  logic [7:0]  rlb_address0;
  logic [31:0] rlb_write_data0;
  logic [31:0] rlb_read_data0;
  logic        rlb_read1;
  logic [7:0]  rlb_address1;
  logic [31:0] rlb_read_data1;
  logic [1:0]  rlb_tag1;
  logic [15:0] r1_sample;
  logic [15:0] r1_low;

  assign e2_read_word = 4'((j - 7'd33) >> 3);
  assign r1_write_word = 5'((j - 7'd54) >> 2);
  assign g2_write_word = 4'((j - 7'd41) >> 3);
  assign out_read_word = 5'((j - 7'd115) >> 2);

  // port 0: R1 line below for the output expand, R1 and G2 writes
  always_comb begin
    rlb_read0 = 1'b0;
    rlb_write0 = 1'b0;
    rlb_address0 = {1'b0, r1_write_slot, r1_write_word};
    rlb_write_data0 = {r1_sample, r1_low};
    if (phase == 2'd3) begin
      rlb_read0 = out_read_active;
      rlb_address0 = {1'b0, out_below_slot, out_read_word};
    end else if (phase == 2'd2) begin
      rlb_write0 = r1_write_active;
    end else if (phase8 == 3'd1) begin
      rlb_write0 = g2_write_active;
      rlb_address0 = {2'b10, g2_write_slot, g2_write_word};
      rlb_write_data0 = level2_pair;
    end
    rlb_read0 = rlb_read0 && step;
    rlb_write0 = rlb_write0 && step;
  end

  // port 1: R1 lines above and middle for the output expand, G2 lines for the level 1 expand
  always_comb begin
    rlb_read1 = 1'b0;
    rlb_address1 = {1'b0, out_middle_slot, out_read_word};
    rlb_tag1 = phase;
    if (phase == 2'd3) begin
      rlb_read1 = out_read_active && !out_read_odd;
      rlb_address1 = {1'b0, out_above_slot, out_read_word};
    end else if (phase == 2'd0) begin
      rlb_read1 = out_read_active;
    end else if (phase8 == 3'd1) begin
      rlb_read1 = e2_read_active;
      rlb_address1 = {2'b10, e2_first_slot, e2_read_word};
    end else if (phase8 == 3'd2) begin
      rlb_read1 = e2_read_active;
      rlb_address1 = {2'b10, e2_second_slot, e2_read_word};
    end
    rlb_read1 = rlb_read1 && step;
  end

  mce_sram_256x32 #(.DUAL_PORT(1'b1)) u_rlb (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (rlb_read0),
    .write0      (rlb_write0),
    .address0    (rlb_address0),
    .write_data0 (rlb_write_data0),
    .write_mask0 (4'hf),
    .read_data0  (rlb_read_data0),
    .read1       (rlb_read1),
    .address1    (rlb_address1),
    .read_data1  (rlb_read_data1)
  );

  // READ RETURNS
  logic             returning0_first;
  logic             returning0_second;
  logic             returning1_first;
  logic             returning1_second;
  logic [1:0]       return_tag1_first;
  logic [1:0]       return_tag1_second;
  logic [31:0]      below_return;
  logic [31:0]      above_return;
  logic [31:0]      middle_return;
  logic [1:0][31:0] e2_return;
  logic [31:0]      e2_return_first;
  logic [31:0]      e2_return_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning0_first <= 1'b0;
      returning0_second <= 1'b0;
      returning1_first <= 1'b0;
      returning1_second <= 1'b0;
    end else begin
      returning0_first <= rlb_read0;
      returning0_second <= returning0_first;
      returning1_first <= rlb_read1;
      returning1_second <= returning1_first;
    end
  end

  always_ff @(posedge clk) begin
    return_tag1_first <= rlb_tag1;
    return_tag1_second <= return_tag1_first;
  end

  // Each return register has its own clock gate, enabled by its port's returning flag and tag.
  logic       below_clk;
  logic [3:0] port1_return_clk;                                        // by tag: middle, e2 0, e2 1, above

  mce_clock_gate u_below_gate (
    .clk         (clk),
    .enable      (returning0_second),
    .test_enable (scan_en),
    .gated_clk   (below_clk)
  );

  for (genvar tag = 0; tag < 4; tag++) begin : g_port1_return
    mce_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (returning1_second && return_tag1_second == 2'(tag)),
      .test_enable (scan_en),
      .gated_clk   (port1_return_clk[tag])
    );
  end

  always_ff @(posedge below_clk) begin
    below_return <= rlb_read_data0;
  end

  always_ff @(posedge port1_return_clk[3]) begin
    above_return <= rlb_read_data1;
  end

  always_ff @(posedge port1_return_clk[0]) begin
    middle_return <= rlb_read_data1;
  end

  always_ff @(posedge port1_return_clk[1]) begin
    e2_return_first <= rlb_read_data1;
  end

  always_ff @(posedge port1_return_clk[2]) begin
    e2_return_second <= rlb_read_data1;
  end

  assign e2_return = {e2_return_second, e2_return_first};

  // R1 = SAT(g1 + E(g2))
  logic [1:0][15:0] e2_above;
  logic [1:0][15:0] e2_middle;
  logic [1:0][15:0] e2_below;
  logic [5:0]       e2_column;
  logic [15:0]      e2_sample;
  logic [16:0]      r1_sum;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (e2_odd) begin
        e2_above[lane] = e2_return[0][16*lane +: 16];
        e2_middle[lane] = e2_return[0][16*lane +: 16];
        e2_below[lane] = e2_return[1][16*lane +: 16];
      end else begin
        e2_above[lane] = e2_top ? level2_pair[lane] : e2_return[0][16*lane +: 16];
        e2_middle[lane] = e2_return[1][16*lane +: 16];
        e2_below[lane] = e2_bottom ? e2_return[0][16*lane +: 16] : level2_pair[lane];
      end
    end
  end

  assign e2_column = 6'((j - 7'd48) >> 1);

  mce_expand #(.WIDTH(16)) u_level1_expand (
    .clk                      (clk),
    .step                     (step),
    .scan_en                  (scan_en),
    .vertical_first_enable    (phase8 == 3'd6),
    .vertical_second_enable   (phase8 == 3'd7),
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

  assign r1_sum = 17'($signed(level1_wait[LEVEL1_WAIT-1])) + 17'($signed(e2_sample));

  logic even_step_clk;
  logic r1_low_clk;

  mce_clock_gate u_even_step_gate (
    .clk         (clk),
    .enable      (step && !j[0]),
    .test_enable (scan_en),
    .gated_clk   (even_step_clk)
  );

  mce_clock_gate u_r1_low_gate (
    .clk         (clk),
    .enable      (step && phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (r1_low_clk)
  );

  always_ff @(posedge even_step_clk) begin
    if (r1_sum[16] != r1_sum[15]) begin
      r1_sample <= r1_sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      r1_sample <= r1_sum[15:0];
    end
  end

  always_ff @(posedge r1_low_clk) begin
    r1_low <= r1_sample;
  end

  // OUT = CLAMP(g0 + E(R1))
  logic [6:0]  out_column;
  logic [15:0] out_expanded;
  logic [16:0] out_sum;

  assign out_column = j + 7'd3;

  mce_expand #(.WIDTH(16)) u_level0_expand (
    .clk                      (clk),
    .step                     (step),
    .scan_en                  (scan_en),
    .vertical_first_enable    (phase == 2'd3),
    .vertical_second_enable   (phase == 2'd0),
    .above                    (above_return),
    .middle                   (middle_return),
    .below                    (below_return),
    .odd_row                  (out_odd),
    .horizontal_first_enable  (1'b1),
    .horizontal_second_enable (1'b1),
    .fine_phase               (out_column[1:0]),
    .left_edge                (out_column == 7'd0),
    .right_edge               (out_column[6:2] == 5'd31),
    .expanded                 (out_expanded)
  );

  assign out_sum = 17'($signed(aligned_level0)) + 17'($signed(out_expanded));

  always_ff @(posedge step_clk) begin
    if (out_sum[16]) begin
      output_pixel <= 14'd0;
    end else if (out_sum[15:14] != 2'b00) begin
      output_pixel <= 14'h3fff;
    end else begin
      output_pixel <= out_sum[13:0];
    end
  end

  // OUTPUT FLAGS
  // Written one step ahead, for the position that the next step takes.
  logic next_output_line;

  assign next_output_line = (j == 7'd127) ? (t >= 12'd13 && t <= height + 12'd12 || stripe_tail && t <= 12'd12)
                                          : (t >= 12'd14 && t <= height + 12'd13 || stripe_tail && t <= 12'd13);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_stripe_first <= 1'b0;
      output_frame_first <= 1'b0;
    end else begin
      output_valid <= next_output_line;
      output_stripe_first <= t == 12'd13 && j == 7'd127;
      output_frame_first <= t == 12'd13 && j == 7'd127 && stripe_frame_first;
    end
  end

endmodule
