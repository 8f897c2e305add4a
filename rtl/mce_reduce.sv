// Five-tap binomial reduce with rounding, in two step stages.
module mce_reduce #(
  parameter int WIDTH = 14
) (
  input  logic                  step_clk,
  input  logic                  first_enable,
  input  logic                  second_enable,
  input  logic [4:0][WIDTH-1:0] taps,
  output logic [WIDTH-1:0]      reduced
);

  logic [WIDTH:0]   outer_sum;    // taps 0 and 4
  logic [WIDTH:0]   inner_sum;    // taps 1 and 3
  logic [WIDTH+1:0] center_triple;
  logic [WIDTH+3:0] total;

  // STAGE 1
  always_ff @(posedge step_clk) begin
    if (first_enable) begin
      outer_sum <= (WIDTH+1)'(taps[0]) + (WIDTH+1)'(taps[4]);
      inner_sum <= (WIDTH+1)'(taps[1]) + (WIDTH+1)'(taps[3]);
      center_triple <= (WIDTH+2)'(taps[2]) + (WIDTH+2)'({taps[2], 1'b0});
    end
  end

  // STAGE 2
  assign total = (WIDTH+4)'(outer_sum) + (WIDTH+4)'({inner_sum, 2'b00}) + (WIDTH+4)'({center_triple, 1'b0}) + (WIDTH+4)'(8);

  always_ff @(posedge step_clk) begin
    if (second_enable) begin
      reduced <= total[WIDTH+3:4];
    end
  end

endmodule
