module mce_macro_watch #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk0,
  input logic                    csb0,
  input logic                    web0,
  input logic [ADDRESS_BITS-1:0] addr0,
  input logic                    clk1,
  input logic                    csb1,
  input logic [ADDRESS_BITS-1:0] addr1
);

  int unsigned macro = mce_macro_log::UNKNOWN;

  initial begin
    macro = mce_macro_log::macro_of($sformatf("%m"));
    mce_macro_log::enroll(macro);
  end

  // The pins are read at the clock edge, as the macro registers them.
  always @(posedge clk0) begin
    if (!csb0) mce_macro_log::record(macro, 0, !web0, int'(addr0), $realtime);
  end

  always @(posedge clk1) begin
    if (!csb1) mce_macro_log::record(macro, 1, 1'b0, int'(addr1), $realtime);
  end

endmodule

// Each SRAM model carries a watch, so the kit's own model stays as it is.
bind sky130_sram_2kbyte_1rw1r_32x512_8 mce_macro_watch #(.ADDRESS_BITS(9)) u_watch (
  .clk0  (clk0),
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .clk1  (clk1),
  .csb1  (csb1),
  .addr1 (addr1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 mce_macro_watch #(.ADDRESS_BITS(8)) u_watch (
  .clk0  (clk0),
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .clk1  (clk1),
  .csb1  (csb1),
  .addr1 (addr1)
);
