// Port recorder of mce for comparing two RTL versions under the bench.
`timescale 1ns/1ps

module mce_port_trace (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic [15:0] pix_in_data,
  input logic        pix_in_valid,
  input logic        pix_in_ready,
  input logic [63:0] prior_data,
  input logic        prior_first,
  input logic        prior_frame,
  input logic [3:0]  prior_tag,
  input logic        prior_valid,
  input logic        prior_ready,
  input logic [15:0] pix_out_data,
  input logic        pix_out_valid,
  input logic        pix_out_ready,
  input logic [63:0] wb_data,
  input logic        wb_first,
  input logic        wb_frame,
  input logic [3:0]  wb_tag,
  input logic        wb_valid,
  input logic        wb_ready,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_valid,
  input logic        scan_en,
  input logic        test_mode,
  input logic [16:0] scan_in,
  input logic [16:0] scan_out
);

  localparam string PORTS = {"clk ring_clk rst_n ring_rst_n pix_in_data pix_in_valid pix_in_ready prior_data ",
                             "prior_first prior_frame prior_tag prior_valid prior_ready pix_out_data pix_out_valid ",
                             "pix_out_ready wb_data wb_first wb_frame wb_tag wb_valid wb_ready ring_in_data ",
                             "ring_in_valid ring_out_data ring_out_valid scan_en test_mode scan_in scan_out"};

  int    trace = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "port trace: cannot open %s", path);
      $fdisplay(trace, "# time edge %s", PORTS);
    end
  end

  // Every port is written as it stood just before the edge, which is what the flops take. The bench changes the
  // clk inputs by nonblocking writes at the clk edge, the ring inputs 1 ns after the ring_clk edge and the resets
  // between edges, so a plain read at the edge would race with those writes and with the design's own flops.
  function automatic string values();
    return $sformatf("%b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
                     $sampled(clk), $sampled(ring_clk), $sampled(rst_n), $sampled(ring_rst_n),
                     $sampled(pix_in_data), $sampled(pix_in_valid), $sampled(pix_in_ready),
                     $sampled(prior_data), $sampled(prior_first), $sampled(prior_frame), $sampled(prior_tag),
                     $sampled(prior_valid), $sampled(prior_ready),
                     $sampled(pix_out_data), $sampled(pix_out_valid), $sampled(pix_out_ready),
                     $sampled(wb_data), $sampled(wb_first), $sampled(wb_frame), $sampled(wb_tag),
                     $sampled(wb_valid), $sampled(wb_ready),
                     $sampled(ring_in_data), $sampled(ring_in_valid), $sampled(ring_out_data),
                     $sampled(ring_out_valid),
                     $sampled(scan_en), $sampled(test_mode), $sampled(scan_in), $sampled(scan_out));
  endfunction

  always @(posedge clk) begin
    if (trace != 0) $fdisplay(trace, "%0.3f clk %s", $realtime, values());
  end

  always @(posedge ring_clk) begin
    if (trace != 0) $fdisplay(trace, "%0.3f ring_clk %s", $realtime, values());
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

// The recorder's ports carry the names of mce's own, so each connects by name.
bind mce mce_port_trace u_port_trace (.*);
