// Separable expand of a coarse level, vertical on column pairs and horizontal one fine column at a time.
module mce_expand #(
  parameter int WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  step,
  input  logic                  scan_en,
  input  logic                  vertical_first_enable,
  input  logic                  vertical_second_enable,
  input  logic [1:0][WIDTH-1:0] above,     // coarse row m-1, columns 2u and 2u+1
  input  logic [1:0][WIDTH-1:0] middle,    // coarse row m
  input  logic [1:0][WIDTH-1:0] below,     // coarse row m+1
  input  logic                  odd_row,
  input  logic                  horizontal_first_enable,
  input  logic                  horizontal_second_enable,
  input  logic [1:0]            fine_phase,
  input  logic                  left_edge,
  input  logic                  right_edge,
  output logic [WIDTH-1:0]      expanded
);

  localparam int VW = WIDTH + 3;

  logic [1:0][WIDTH:0]   pair_sum;
  logic [1:0][WIDTH+1:0] pair_triple;
  logic                  pair_odd;
  logic [1:0][VW-1:0]    vertical_new;
  logic [1:0][VW-1:0]    vertical_next;
  logic [1:0][VW-1:0]    vertical_current;
  logic [VW-1:0]         vertical_previous_high;
  logic [VW-1:0]         left_tap;
  logic [VW-1:0]         center_tap;
  logic [VW-1:0]         right_tap;
  logic [VW:0]           line_sum;
  logic [VW+1:0]         line_triple;
  logic                  line_even;
  logic [VW+2:0]         line_total;
  logic                  vertical_first_clk;
  logic                  vertical_second_clk;
  logic                  horizontal_first_clk;
  logic                  horizontal_second_clk;

  // STAGE CLOCKS
  mce_clock_gate u_vertical_first_gate (
    .clk         (clk),
    .enable      (step && vertical_first_enable),
    .test_enable (scan_en),
    .gated_clk   (vertical_first_clk)
  );

  mce_clock_gate u_vertical_second_gate (
    .clk         (clk),
    .enable      (step && vertical_second_enable),
    .test_enable (scan_en),
    .gated_clk   (vertical_second_clk)
  );

  mce_clock_gate u_horizontal_first_gate (
    .clk         (clk),
    .enable      (step && horizontal_first_enable),
    .test_enable (scan_en),
    .gated_clk   (horizontal_first_clk)
  );

  mce_clock_gate u_horizontal_second_gate (
    .clk         (clk),
    .enable      (step && horizontal_second_enable),
    .test_enable (scan_en),
    .gated_clk   (horizontal_second_clk)
  );

  // VERTICAL STAGE 1
  always_ff @(posedge vertical_first_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pair_sum[lane] <= (WIDTH+1)'($signed(odd_row ? middle[lane] : above[lane])) + (WIDTH+1)'($signed(below[lane]));
      pair_triple[lane] <= (WIDTH+2)'($signed(middle[lane])) + (WIDTH+2)'($signed({middle[lane], 1'b0}));
    end
    pair_odd <= odd_row;
  end

  // VERTICAL STAGE 2
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pair_odd) begin
        vertical_new[lane] = VW'($signed({pair_sum[lane], 2'b00}));
      end else begin
        vertical_new[lane] = VW'($signed(pair_sum[lane])) + VW'($signed({pair_triple[lane], 1'b0}));
      end
    end
  end

  always_ff @(posedge vertical_second_clk) begin
    vertical_next <= vertical_new;
    vertical_current <= vertical_next;
    vertical_previous_high <= vertical_current[1];
  end

  // HORIZONTAL TAPS
  always_comb begin
    case (fine_phase)
      2'd0: begin
        left_tap = left_edge ? vertical_current[1] : vertical_previous_high;
        center_tap = vertical_current[0];
        right_tap = vertical_current[1];
      end
      2'd1: begin
        left_tap = vertical_current[0];
        center_tap = vertical_current[0];
        right_tap = vertical_current[1];
      end
      2'd2: begin
        left_tap = vertical_current[0];
        center_tap = vertical_current[1];
        right_tap = right_edge ? vertical_current[0] : vertical_next[0];
      end
      default: begin
        left_tap = vertical_current[1];
        center_tap = vertical_current[1];
        right_tap = right_edge ? vertical_current[0] : vertical_next[0];
      end
    endcase
  end

  // HORIZONTAL STAGE 1
  always_ff @(posedge horizontal_first_clk) begin
    line_sum <= (VW+1)'($signed(left_tap)) + (VW+1)'($signed(right_tap));
    line_triple <= (VW+2)'($signed(center_tap)) + (VW+2)'($signed({center_tap, 1'b0}));
    line_even <= ~fine_phase[0];
  end

  // HORIZONTAL STAGE 2
  always_comb begin
    if (line_even) begin
      line_total = (VW+3)'($signed(line_sum)) + (VW+3)'($signed({line_triple, 1'b0})) + (VW+3)'(32);
    end else begin
      line_total = (VW+3)'($signed({line_sum, 2'b00})) + (VW+3)'(32);
    end
  end

  always_ff @(posedge horizontal_second_clk) begin
    expanded <= line_total[WIDTH+5:6];
  end

endmodule
