// Wrapper of the 256-word by 32-bit macro with captured read data.
module mce_sram_256x32 #(
  parameter bit DUAL_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read0,
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  input  logic [3:0]  write_mask0,
  output logic [31:0] read_data0,
  input  logic        read1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic        select0_n;
  logic        write0_n;
  logic        read0_pending;
  logic [31:0] macro_data0;
  logic        clock1;
  logic        select1_n;
  logic [7:0]  macro_address1;
  logic [31:0] macro_data1;

  // PORT 0
  assign select0_n = test_mode | ~(read0 | write0);
  assign write0_n = ~write0;

  always_ff @(posedge clk) begin
    read0_pending <= ~select0_n & write0_n;
  end

  // The macro drives dout from just after the falling edge until just after the next rising edge, so the
  // capture flop takes it on that rising edge, whether or not the unit steps.
  always_ff @(posedge clk) begin
    if (read0_pending) begin
      read_data0 <= macro_data0;
    end
  end

  // PORT 1
  generate
    if (DUAL_PORT) begin : g_port1
      logic read1_pending;

      assign clock1 = clk;
      assign select1_n = test_mode | ~read1;
      assign macro_address1 = address1;

      always_ff @(posedge clk) begin
        read1_pending <= ~select1_n;
      end

      always_ff @(posedge clk) begin
        if (read1_pending) begin
          read_data1 <= macro_data1;
        end
      end
    end else begin : g_port1_tied
      assign clock1 = 1'b0;
      assign select1_n = 1'b1;
      assign macro_address1 = '0;
      assign read_data1 = '0;
    end
  endgenerate

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (write_mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clock1),
    .csb1   (select1_n),
    .addr1  (macro_address1),
    .dout1  (macro_data1)
  );

  // PORT RULES
  // A reduction XOR of an unknown bit is unknown, so the comparisons below fail on unknown inputs. The wrapper
  // has no reset, so the rules apply from the cycle after the controls were first known, which is the unit's reset.
  logic controls_were_known;

  always_ff @(posedge clk) begin
    controls_were_known <= (^{test_mode, read0, write0, read1}) == (^{test_mode, read0, write0, read1});
  end

  always_ff @(posedge clk) begin
    if (controls_were_known === 1'b1) begin
      assert ((^{test_mode, read0, write0, read1}) == (^{test_mode, read0, write0, read1}));
    end

    if (controls_were_known === 1'b1 && !test_mode) begin
      assert (!(read0 && write0));
      assert (DUAL_PORT || !read1);
      assert (!(DUAL_PORT && write0 && read1 && address0 == address1));
      assert (!(read0 || write0) || ((^address0) == (^address0)));
      assert (!write0 || ((^write_mask0) == (^write_mask0)));
      assert (!DUAL_PORT || !read1 || ((^address1) == (^address1)));
    end
  end

endmodule
