// Band alignment that holds gained L0 in AL2 and AL3 until its output line.
module mce_align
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
  input  logic [15:0]               level0_gained,
  output logic [15:0]               aligned_level0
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
  logic [3:0]  written_row;   // f - 4
  logic [3:0]  read_row;      // f - 13, the output line of the next line-time

  assign j = column;
  assign t = 12'(line_time);
  assign height = 12'(stripe_height);
  assign written_row = frame_line - 4'd4;
  assign read_row = frame_line - 4'd13;

  // ROW LATCHES
  logic       write_active;
  logic [3:0] write_slot;
  logic       read_active;
  logic [3:0] read_slot;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
    end else begin
      if (j == 7'd30) begin
        write_active <= t >= 12'd4 && t <= height + 12'd3 || stripe_tail && t <= 12'd3;
      end
      if (j == 7'd123) begin
        read_active <= t >= 12'd13 && t <= height + 12'd12 || stripe_tail && t <= 12'd12;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (j == 7'd30) begin
      write_slot <= written_row[3:0];
    end
    if (j == 7'd123) begin
      read_slot <= read_row[3:0];
    end
  end

  // PAIRS
  // Pair i of a line goes to AL2 when i is even and to AL3 when i is odd, so each macro sees one write and
  // one read every four steps.
  logic [15:0]      level0_low;
  logic [5:0]       write_pair;
  logic [5:0]       read_pair;
  logic [1:0]       macro_read;
  logic [1:0]       macro_write;
  logic [1:0][8:0]  macro_address;
  logic [1:0][31:0] macro_read_data;

  logic level0_low_clk;

  mce_clock_gate u_level0_low_gate (
    .clk         (clk),
    .enable      (step && !j[0]),
    .test_enable (scan_en),
    .gated_clk   (level0_low_clk)
  );

  always_ff @(posedge level0_low_clk) begin
    level0_low <= level0_gained;
  end

  assign write_pair = j[6:1] - 6'd15;
  assign read_pair = j[6:1] - 6'd62;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_write[macro] = step && write_active && j[0] && write_pair[0] == 1'(macro);
      macro_read[macro] = step && read_active && !j[0] && read_pair[0] == 1'(macro);
      macro_address[macro] = j[0] ? {write_slot, write_pair[5:1]} : {read_slot, read_pair[5:1]};
    end
  end

  mce_sram_512x32 #(.DUAL_PORT(1'b0)) u_al2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (macro_read[0]),
    .write0      (macro_write[0]),
    .address0    (macro_address[0]),
    .write_data0 ({level0_gained, level0_low}),
    .write_mask0 (4'hf),
    .read_data0  (macro_read_data[0]),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  ()
  );

  mce_sram_512x32 #(.DUAL_PORT(1'b0)) u_al3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .read0       (macro_read[1]),
    .write0      (macro_write[1]),
    .address0    (macro_address[1]),
    .write_data0 ({level0_gained, level0_low}),
    .write_mask0 (4'hf),
    .read_data0  (macro_read_data[1]),
    .read1       (1'b0),
    .address1    (9'd0),
    .read_data1  ()
  );

  // READ RETURNS
  logic [1:0]       returning_first;
  logic [1:0]       returning_second;
  logic [1:0][31:0] level0_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning_first <= 2'b00;
      returning_second <= 2'b00;
    end else begin
      returning_first <= macro_read;
      returning_second <= returning_first;
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_return
    logic        return_clk;
    logic [31:0] word;

    mce_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (returning_second[macro]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      word <= macro_read_data[macro];
    end

    assign level0_return[macro] = word;
  end

  // OUTPUT COLUMN
  // The reconstruction adds this sample at the step before output column j + 1.
  logic [6:0]  output_column;
  logic [31:0] output_word;

  assign output_column = j + 7'd1;
  assign output_word = level0_return[output_column[1]];
  assign aligned_level0 = output_column[0] ? output_word[31:16] : output_word[15:0];

endmodule
