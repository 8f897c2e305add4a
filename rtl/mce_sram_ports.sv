// Port control, read capture and port rules shared by the SRAM wrappers.
module mce_sram_ports #(
  parameter int ADDRESS_BITS = 9,
  parameter bit DUAL_PORT = 1'b0
) (
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    read0,
  input  logic                    write0,
  input  logic [ADDRESS_BITS-1:0] address0,
  input  logic [3:0]              write_mask0,
  output logic [31:0]             read_data0,
  input  logic                    read1,
  input  logic [ADDRESS_BITS-1:0] address1,
  output logic [31:0]             read_data1,
  output logic                    select0_n,
  output logic                    write0_n,
  input  logic [31:0]             macro_data0,
  output logic                    clock1,
  output logic                    select1_n,
  output logic [ADDRESS_BITS-1:0] macro_address1,
  input  logic [31:0]             macro_data1
);

  logic read0_pending;

  // PORT 0
  assign select0_n = test_mode | ~(read0 | write0);
  assign write0_n = ~write0;

  always_ff @(posedge clk) begin
    read0_pending <= ~select0_n & write0_n;
  end

  // The macro drives dout from just after the falling edge until just after the next rising edge, so the
  // capture flop takes it on that rising edge, whether or not the unit steps. It stays on the ungated clock, since
  // the macro's clock pin joins the tree at the nearest leaf of ungated registers, which is this one.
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
