// Five-tap binomial reduce with rounding, in two step stages.
module mce_reduce #(
  parameter int WIDTH = 14
) (
  input  logic                  clk,
  input  logic                  step,
  input  logic                  scan_en,
  input  logic                  first_enable,
  input  logic                  second_enable,
  input  logic [4:0][WIDTH-1:0] taps,
  output logic [WIDTH-1:0]      reduced
);

  logic [WIDTH:0]   outer_sum;    // taps 0 and 4
  logic [WIDTH:0]   inner_sum;    // taps 1 and 3
  logic [WIDTH+1:0] center_triple;
  logic [WIDTH+3:0] total;
  logic             first_clk;
  logic             second_clk;

  // STAGE CLOCKS
  mce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (step && first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  mce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (step && second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // STAGE 1
  always_ff @(posedge first_clk) begin
    outer_sum <= (WIDTH+1)'(taps[0]) + (WIDTH+1)'(taps[4]);
    inner_sum <= (WIDTH+1)'(taps[1]) + (WIDTH+1)'(taps[3]);
    center_triple <= (WIDTH+2)'(taps[2]) + (WIDTH+2)'({taps[2], 1'b0});
  end

  // STAGE 2
  assign total = (WIDTH+4)'(outer_sum) + (WIDTH+4)'({inner_sum, 2'b00}) + (WIDTH+4)'({center_triple, 1'b0}) + (WIDTH+4)'(8);

  always_ff @(posedge second_clk) begin
    reduced <= total[WIDTH+3:4];
  end

endmodule
