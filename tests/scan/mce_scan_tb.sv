// Shift testbench that passes a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module mce_scan_tb;

  // CHAIN_LENGTH and CHAIN_INVERTED, from the chain trace of the netlist
  `include "chains.svh"

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int PATTERN_BITS = 128;
  localparam int MAXIMUM_LENGTH = 600;
  localparam int CYCLES = MAXIMUM_LENGTH + PATTERN_BITS;

  logic        clk;
  logic        ring_clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  bit          pattern [CHAINS][CYCLES];
  int          errors [CHAINS];

  // SHIFT MODE
  // Both clocks run at 40 ns from their own pins, the ring clock a quarter period later. The resets stay released,
  // and test mode holds the SRAM chip selects inactive.
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  mce u_mce (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .pix_in_data    (16'd0),
    .pix_in_valid   (1'b0),
    .pix_in_ready   (),
    .prior_data     (64'd0),
    .prior_first    (1'b0),
    .prior_frame    (1'b0),
    .prior_tag      (4'd0),
    .prior_valid    (1'b0),
    .prior_ready    (),
    .pix_out_data   (),
    .pix_out_valid  (),
    .pix_out_ready  (1'b0),
    .wb_data        (),
    .wb_first       (),
    .wb_frame       (),
    .wb_tag         (),
    .wb_valid       (),
    .wb_ready       (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  // One xorshift sequence a chain, so that a chain that reaches another's output is seen too.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // Bit k enters at the falling edge before rising edge k. After rising edge k - 1 the last flop of a chain of
  // length L holds bit k - L, which the falling edge k then reads.
  task automatic shift(input int first, input int last, ref logic clock);
    int longest;
    longest = 0;
    for (int chain = first; chain <= last; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = first; chain <= last; chain++) begin
        int length;
        int bit_index;
        logic expected;
        length = CHAIN_LENGTH[chain];
        bit_index = cycle - length;
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d of the pattern came out as %b, not %b", chain, bit_index,
                scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  initial begin
    int failed;
    scan_in = '0;
    fork
      shift(0, RING_CHAIN - 1, clk);
      shift(RING_CHAIN, RING_CHAIN, ring_clk);
    join
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] <= 0 || CHAIN_LENGTH[chain] > MAXIMUM_LENGTH) begin
        $display("chain %0d: no length between 1 and %0d from the trace", chain, MAXIMUM_LENGTH);
        errors[chain]++;
      end
      $display("chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain, CHAIN_LENGTH[chain], errors[chain],
        PATTERN_BITS);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
