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
  // The bypass is a kit cell of its own, so that synthesis cannot merge
  // it into the logic behind it, and test_mode at 0 cuts the pin from
  // that logic. Y = test_mode & reset_n_async | second_stage equals the
  // multiplexer in both modes, because the clear holds second_stage at 0
  // while reset_n_async is low.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_async),
    .B  (second_stage),
    .Y  (reset_n)
  );

endmodule
