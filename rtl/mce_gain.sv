// Piecewise-linear amplitude gain of one band.
module mce_gain
  import mce_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     step,
  input  logic                                     scan_en,
  input  logic [15:0]                              filtered,
  input  logic                                     filtered_valid,
  input  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]      slope_table,
  input  logic [SEGMENTS-1:0][INTERCEPT_BITS-1:0]  intercept_table,
  output logic [15:0]                              gained,
  output logic                                     gained_valid
);

  logic step_clk;

  logic [15:0] magnitude_1;                                            // 0 to 32768
  logic        negative_1;
  logic        valid_1;

  logic [3:0]                amplitude_segment;
  logic [15:0]               magnitude_2;
  logic [SLOPE_BITS-1:0]     slope_2;
  logic [INTERCEPT_BITS-1:0] intercept_2;
  logic                      negative_2;
  logic                      valid_2;

  logic [21:0]               product_low_3;
  logic [21:0]               product_high_3;
  logic [INTERCEPT_BITS-1:0] intercept_3;
  logic                      negative_3;
  logic                      valid_3;

  logic signed [28:0] gain_sum;
  logic signed [20:0] gain_value;
  logic [7:0]         gain_fraction_unused;
  logic [14:0]        gain_magnitude;

  mce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // STAGE 1 MAGNITUDE
  always_ff @(posedge step_clk) begin
    magnitude_1 <= filtered[15] ? 16'(-filtered) : filtered;
    negative_1 <= filtered[15];
  end

  // STAGE 2 SEGMENT AND TABLE LOOKUP
  // One segment an octave up to 8191; the top octave is split at 12288 so that all 16 segments are reached.
  always_comb begin
    amplitude_segment = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (magnitude_1[i]) begin
        amplitude_segment = 4'(i + 1);
      end
    end
    if (magnitude_1[13]) begin
      amplitude_segment = magnitude_1[12] ? 4'd15 : 4'd14;
    end
    if (magnitude_1[15:14] != 2'b00) begin
      amplitude_segment = 4'd15;
    end
  end

  always_ff @(posedge step_clk) begin
    magnitude_2 <= magnitude_1;
    slope_2 <= slope_table[amplitude_segment];
    intercept_2 <= intercept_table[amplitude_segment];
    negative_2 <= negative_1;
  end

  // STAGE 3 PARTIAL PRODUCTS
  always_ff @(posedge step_clk) begin
    product_low_3 <= slope_2[5:0] * magnitude_2;
    product_high_3 <= slope_2[11:6] * magnitude_2;
    intercept_3 <= intercept_2;
    negative_3 <= negative_2;
  end

  // STAGE 4 SUM, LIMIT AND SIGN
  // The intercept enters the sum shifted left by 8, which leaves the rounding of the product exact.
  assign gain_sum = $signed({7'd0, product_high_3} << 6) + $signed({7'd0, product_low_3})
                    + 29'($signed({intercept_3, 8'd0})) + 29'sd128;
  assign {gain_value, gain_fraction_unused} = gain_sum;

  always_comb begin
    if (gain_value < 0) begin
      gain_magnitude = 15'd0;
    end else if (gain_value > 21'sd32767) begin
      gain_magnitude = 15'h7fff;
    end else begin
      gain_magnitude = gain_value[14:0];
    end
  end

  always_ff @(posedge step_clk) begin
    gained <= negative_3 ? -{1'b0, gain_magnitude} : {1'b0, gain_magnitude};
  end

  // VALID FLAGS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      gained_valid <= 1'b0;
    end else begin
      valid_1 <= filtered_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      gained_valid <= valid_3;
    end
  end

endmodule
