// Recursive temporal filter of one band.
module mce_temporal
  import mce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  step,
  input  logic                                  scan_en,
  input  logic [15:0]                           band_coefficient,
  input  logic                                  band_valid,
  input  logic                                  band_row_first,
  input  logic [15:0]                           band_prior,
  input  logic                                  band_prior_present,
  input  logic [SEGMENTS-1:0][WEIGHT_BITS-1:0]  noise_table,
  input  logic [WEIGHT_BITS-1:0]                threshold_low,
  input  logic [WEIGHT_BITS-1:0]                threshold_high,
  input  logic [3*SHIFT_BITS-1:0]               shifts,
  output logic [15:0]                           filtered,
  output logic                                  filtered_valid
);

  logic step_clk;

  logic [15:0] coefficient_1;
  logic [15:0] prior_1;
  logic        present_1;
  logic        row_first_1;
  logic        valid_1;

  logic [16:0] difference_direct;
  logic [16:0] difference_reverse;
  logic [16:0] difference_magnitude;
  logic [16:0] difference_2;
  logic [14:0] magnitude_2;
  logic [15:0] coefficient_2;
  logic [15:0] prior_2;
  logic        present_2;
  logic        row_first_2;
  logic        valid_2;

  logic [14:0] motion_measure;
  logic [16:0] difference_3;
  logic [15:0] coefficient_3;
  logic [15:0] prior_3;
  logic        present_3;
  logic        valid_3;

  logic [3:0]             weight_segment;
  logic [WEIGHT_BITS-1:0] weight_4;
  logic [16:0]            difference_4;
  logic [15:0]            coefficient_4;
  logic [15:0]            prior_4;
  logic                   present_4;
  logic                   valid_4;

  logic signed [20:0] product_low_5;
  logic signed [21:0] product_high_5;
  logic [15:0]        coefficient_5;
  logic [15:0]        prior_5;
  logic               present_5;
  logic               valid_5;

  logic signed [25:0] blend_sum;
  logic [1:0]         blend_sign_unused;
  logic [15:0]        blend_value;
  logic [7:0]         blend_fraction_unused;

  mce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // STAGE 1 INPUT REGISTERS
  always_ff @(posedge step_clk) begin
    coefficient_1 <= band_coefficient;
    prior_1 <= band_prior;
    present_1 <= band_prior_present;
    row_first_1 <= band_row_first;
  end

  // STAGE 2 DIFFERENCE
  // Both subtractions run side by side so that the magnitude needs no negation after them.
  assign difference_direct = {coefficient_1[15], coefficient_1} - {prior_1[15], prior_1};
  assign difference_reverse = {prior_1[15], prior_1} - {coefficient_1[15], coefficient_1};
  assign difference_magnitude = difference_direct[16] ? difference_reverse : difference_direct;

  always_ff @(posedge step_clk) begin
    difference_2 <= difference_direct;
    magnitude_2 <= |difference_magnitude[16:15] ? 15'h7fff : difference_magnitude[14:0];
    coefficient_2 <= coefficient_1;
    prior_2 <= prior_1;
    present_2 <= present_1;
    row_first_2 <= row_first_1;
  end

  // STAGE 3 MOTION LOOP
  mce_motion u_motion (
    .clk                  (step_clk),
    .rst_n                (rst_n),
    .coefficient_valid    (valid_2),
    .row_first            (row_first_2),
    .prior_present        (present_2),
    .difference_magnitude (magnitude_2),
    .noise_table          (noise_table),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high),
    .shifts               (shifts),
    .motion_measure       (motion_measure)
  );

  always_ff @(posedge step_clk) begin
    difference_3 <= difference_2;
    coefficient_3 <= coefficient_2;
    prior_3 <= prior_2;
    present_3 <= present_2;
  end

  // STAGE 4 BLEND WEIGHT
  always_comb begin
    weight_segment = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (motion_measure[i]) begin
        weight_segment = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    weight_4 <= noise_table[weight_segment];
    difference_4 <= difference_3;
    coefficient_4 <= coefficient_3;
    prior_4 <= prior_3;
    present_4 <= present_3;
  end

  // STAGE 5 PARTIAL PRODUCTS
  always_ff @(posedge step_clk) begin
    product_low_5 <= $signed({1'b0, weight_4[3:0]}) * $signed(difference_4);
    product_high_5 <= $signed({1'b0, weight_4[8:4]}) * $signed(difference_4);
    coefficient_5 <= coefficient_4;
    prior_5 <= prior_4;
    present_5 <= present_4;
  end

  // STAGE 6 BLEND
  // The prior enters the sum shifted left by 8, which leaves the rounding of the product exact.
  assign blend_sum = 26'($signed({prior_5, 8'd0})) + (26'(product_high_5) <<< 4) + 26'(product_low_5) + 26'sd128;
  assign {blend_sign_unused, blend_value, blend_fraction_unused} = blend_sum;

  always_ff @(posedge step_clk) begin
    filtered <= present_5 ? blend_value : coefficient_5;
  end

  // VALID FLAGS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      valid_1 <= band_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      filtered_valid <= valid_5;
    end
  end

endmodule
