// Motion measure of one band, updated once per coefficient.
module mce_motion
  import mce_pkg::*;
(
  input  logic                                  clk,                   // step clock
  input  logic                                  rst_n,
  input  logic                                  coefficient_valid,
  input  logic                                  row_first,
  input  logic                                  prior_present,
  input  logic [14:0]                           difference_magnitude,
  input  logic [SEGMENTS-1:0][WEIGHT_BITS-1:0]  noise_table,
  input  logic [WEIGHT_BITS-1:0]                threshold_low,
  input  logic [WEIGHT_BITS-1:0]                threshold_high,
  input  logic [3*SHIFT_BITS-1:0]               shifts,
  output logic [14:0]                           motion_measure
);

  logic [SEGMENTS-1:0] weight_below_low;
  logic [SEGMENTS-1:0] weight_below_high;
  logic [SEGMENTS-1:0] measure_segment;                                // one-hot
  logic                select_low;
  logic                select_middle;
  logic [2:0][15:0]    decayed;
  logic [2:0][15:0]    partial_sum;
  logic [2:0][15:0]    partial_carry;
  logic [2:0][15:0]    candidate;
  logic [2:0][14:0]    candidate_saturated;
  logic [14:0]         measure_next;

  // TABLE COMPARISONS
  // Both comparisons of every table entry come straight from the table flops, so they run beside the loop.
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      weight_below_low[i] = noise_table[i] < threshold_low;
      weight_below_high[i] = noise_table[i] < threshold_high;
    end
  end

  // SEGMENT OF THE MEASURE
  always_comb begin
    measure_segment[0] = motion_measure == 15'd0;
    for (int i = 1; i < SEGMENTS; i++) begin
      measure_segment[i] = motion_measure[i-1] && (motion_measure >> i) == 15'd0;
    end
  end

  assign select_low = |(measure_segment & weight_below_low);
  assign select_middle = |(measure_segment & weight_below_high);

  // DECAY CANDIDATES
  // Each candidate m - (m >> s) + d is one carry-save step and one adder, with the subtraction as an inverted
  // operand and a carry into bit 0. The result lies in 0 to 65534, so 16 bits hold it.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      decayed[i] = ~{1'b0, motion_measure >> shifts[SHIFT_BITS*i +: SHIFT_BITS]};
      partial_sum[i] = {1'b0, motion_measure} ^ decayed[i] ^ {1'b0, difference_magnitude};
      partial_carry[i] = {({1'b0, motion_measure} & decayed[i]) | ({1'b0, motion_measure} & {1'b0, difference_magnitude})
                          | (decayed[i] & {1'b0, difference_magnitude})} << 1 | 16'd1;
      candidate[i] = partial_sum[i] + partial_carry[i];
      candidate_saturated[i] = candidate[i][15] ? 15'h7fff : candidate[i][14:0];
    end
  end

  // SELECT
  // A row start decays from zero, which leaves the difference alone.
  always_comb begin
    if (!prior_present) begin
      measure_next = 15'd0;
    end else if (row_first) begin
      measure_next = difference_magnitude;
    end else if (select_low) begin
      measure_next = candidate_saturated[0];
    end else if (select_middle) begin
      measure_next = candidate_saturated[1];
    end else begin
      measure_next = candidate_saturated[2];
    end
  end

  // MOTION LOOP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      motion_measure <= 15'd0;
    end else if (coefficient_valid) begin
      motion_measure <= measure_next;
    end
  end

endmodule
