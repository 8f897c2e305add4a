// Four-state testbench that starts the block unknown and checks that both resets leave no control output unknown.
`timescale 1ns/1ps

module mce_reset_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER = 200;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        pix_in_ready;
  logic        prior_ready;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic [63:0] wb_data;
  logic        wb_first;
  logic        wb_frame;
  logic [3:0]  wb_tag;
  logic        wb_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [16:0] scan_out;
  bit          netlist;
  bit          checking;
  int          core_checks;
  int          ring_checks;
  int          errors;

  // CLOCKS
  // The ring clock is unrelated to the core clock, so its edges fall between the core's.
  initial begin
    clk = 1'b0;
    forever #6.6665 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #25 ring_clk = ~ring_clk;
  end

  // Every input is idle and known; every register starts unknown.
  mce u_mce (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pix_in_data    (16'd0),
    .pix_in_valid   (1'b0),
    .pix_in_ready   (pix_in_ready),
    .prior_data     (64'd0),
    .prior_first    (1'b0),
    .prior_frame    (1'b0),
    .prior_tag      (4'd0),
    .prior_valid    (1'b0),
    .prior_ready    (prior_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (1'b1),
    .wb_data        (wb_data),
    .wb_first       (wb_first),
    .wb_frame       (wb_frame),
    .wb_tag         (wb_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  task automatic unknown(input string name, input logic [63:0] value, input bit known_needed);
    if (known_needed && $isunknown(value)) begin
      if (errors < 20) begin
        $display("%t: %s is unknown (%b)", $realtime, name, value);
      end
      errors++;
    end
  endtask

  // CORE OUTPUTS
  // Data buses count only while their valid is high. In a netlist the scan outputs show the last flop of each chain,
  // which may be a data flop without reset, so they are checked on the RTL only.
  always @(negedge clk) begin
    if (checking) begin
      unknown("pix_in_ready", pix_in_ready, 1'b1);
      unknown("prior_ready", prior_ready, 1'b1);
      unknown("pix_out_valid", pix_out_valid, 1'b1);
      unknown("pix_out_data", pix_out_data, pix_out_valid !== 1'b0);
      unknown("wb_valid", wb_valid, 1'b1);
      unknown("wb_first", wb_first, 1'b1);
      unknown("wb_frame", wb_frame, 1'b1);
      unknown("wb_tag", wb_tag, 1'b1);
      unknown("wb_data", wb_data, wb_valid !== 1'b0);
      unknown("scan_out", scan_out, !netlist);
      core_checks++;
    end
  end

  // RING OUTPUTS
  always @(negedge ring_clk) begin
    if (checking) begin
      unknown("ring_out_valid", ring_out_valid, 1'b1);
      unknown("ring_out_data", ring_out_data, ring_out_valid !== 1'b0);
      ring_checks++;
    end
  end

  // Both resets assert together at the start and end apart, off the clock edges. Outputs are checked from two
  // cycles of the slower clock into the reset, once both have reached every register.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    netlist = $test$plusargs("netlist");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1;
    checking = 1'b1;
    repeat (RING_RESET_CYCLES - 2) @(posedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk);
    checking = 1'b0;
    if (core_checks < CYCLES_AFTER || ring_checks < CYCLES_AFTER / 4) begin
      $error("reset: only %0d core and %0d ring checks ran", core_checks, ring_checks);
    end else if (errors != 0) begin
      $error("reset: %0d unknown outputs in %0d core and %0d ring cycles", errors, core_checks, ring_checks);
    end else begin
      $display("reset: no control output unknown in %0d core and %0d ring cycles", core_checks, ring_checks);
    end
    $finish;
  end

endmodule
