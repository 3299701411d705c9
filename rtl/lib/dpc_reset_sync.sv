// ----------------------------------------------------------------------
// dpc_reset_sync.sv    reset synchronizer with test bypass
// ----------------------------------------------------------------------

module dpc_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test bypass
  assign reset_n = test_mode ? reset_n_async : second_stage;

endmodule
