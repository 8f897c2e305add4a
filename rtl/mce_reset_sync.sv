// Reset synchronizer with asynchronous assertion and synchronous release.
module mce_reset_sync (
  input  logic clk,
  input  logic reset_n_raw,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge reset_n_raw) begin
    if (!reset_n_raw) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // scan drives the reset straight from the pin
  assign reset_n = test_mode ? reset_n_raw : release_stage[1];

endmodule
