// Pixel output buffer and port registers.
module mce_stream_out
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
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
  logic [DEPTH-1:0][15:0] entry_next;
  logic [2:0]             count_next;
  logic                   push;
  logic                   pop;
  logic                   port_free;
  logic [2:0]             kept;

  assign push = step && output_valid;
  assign port_free = !pix_out_valid || pix_out_ready;
  assign pop = port_free && count != 3'd0;
  assign kept = count - 3'(pop);

  always_comb begin
    entry_next = entry;
    if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry_next[k] = entry[k+1];
      end
    end
    if (push) begin
      entry_next[kept[1:0]] = {output_stripe_first, output_frame_first, output_pixel};
    end
    count_next = kept + 3'(push);
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
    if (pop) begin
      pix_out_data <= entry[0];
    end
  end

  // PORT REGISTERS
  // Valid and data hold until the sink takes them.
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
