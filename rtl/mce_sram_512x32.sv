// Wrapper of the 512-word by 32-bit macro with captured read data.
module mce_sram_512x32 #(
  parameter bit DUAL_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  input  logic [3:0]  write_mask0,
  output logic [31:0] read_data0,
  input  logic        read1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  logic        select0_n;
  logic        write0_n;
  logic [31:0] macro_data0;
  logic        clock1;
  logic        select1_n;
  logic [8:0]  macro_address1;
  logic [31:0] macro_data1;

  mce_sram_ports #(
    .ADDRESS_BITS (9),
    .DUAL_PORT    (DUAL_PORT)
  ) u_ports (
    .clk            (clk),
    .test_mode      (test_mode),
    .read0          (read0),
    .write0         (write0),
    .address0       (address0),
    .write_mask0    (write_mask0),
    .read_data0     (read_data0),
    .read1          (read1),
    .address1       (address1),
    .read_data1     (read_data1),
    .select0_n      (select0_n),
    .write0_n       (write0_n),
    .macro_data0    (macro_data0),
    .clock1         (clock1),
    .select1_n      (select1_n),
    .macro_address1 (macro_address1),
    .macro_data1    (macro_data1)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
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

endmodule
