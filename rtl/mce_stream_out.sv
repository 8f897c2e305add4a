// Pixel output buffer and port registers.
module mce_stream_out
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,
  input  logic [13:0] output_pixel,
  input  logic        output_stripe_first,
  input  logic        output_frame_first,
  input  logic        output_valid,
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic        output_ok
);

  localparam int DEPTH = 4;

  // OUTPUT BUFFER
  logic [DEPTH-1:0][15:0] entry;
  logic [2:0]             count;
  logic [15:0]            word;
  logic [2:0]             count_next;
  logic                   push;
  logic                   pop;
  logic                   port_free;
  logic [2:0]             kept;

  assign push = step && output_valid;
  assign port_free = !pix_out_valid || pix_out_ready;
  assign pop = port_free && count != 3'd0;
  assign kept = count - 3'(pop);
  assign count_next = kept + 3'(push);
  assign word = {output_stripe_first, output_frame_first, output_pixel};

  // A pop moves every entry down by one, and the new word lands behind the kept ones. The last entry only
  // takes new words.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic written;
    logic entry_clk;

    assign written = push && kept[1:0] == 2'(k);

    mce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written || pop && k < DEPTH - 1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry[k] <= written ? word : entry[k+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry[k] <= word;
      end
    end
  end

  // PORT REGISTERS
  // Valid and data hold until the sink takes them.
  logic data_clk;

  mce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pix_out_data <= entry[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      pix_out_valid <= 1'b0;
      output_ok <= 1'b0;
    end else begin
      count <= count_next;
      if (port_free) begin
        pix_out_valid <= count != 3'd0;
      end
      output_ok <= count_next <= 3'(DEPTH - 1);
    end
  end

endmodule
