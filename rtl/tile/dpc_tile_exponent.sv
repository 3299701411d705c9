// ----------------------------------------------------------------------
// dpc_tile_exponent.sv    running exponent and alignment amounts
// ----------------------------------------------------------------------

// The exponent recurrence does not depend on the data words. This stage
// keeps its own copy of the running exponent and empty flag, so that the
// loop gets both shift amounts from registers.

module dpc_tile_exponent
  import dpc_pkg::*;
#(
  parameter int TERM_BITS = 19
) (
  input  logic                   clk,

  // Beat at edge 4
  input  logic                   valid,
  input  logic                   first,
  input  logic                   cut,
  input  logic                   chunk_first,
  input  logic [TERM_BITS-1:0]   term_in,
  input  logic [EXP_BITS-1:0]    term_exponent,
  input  logic                   term_nan,
  input  logic [63:0]            restored,

  // Accumulator controls at edge 5
  output logic [TERM_BITS-1:0]   term,
  output logic [5:0]             pair_shift,
  output logic [5:0]             term_shift,
  output logic                   load,
  output logic                   update,
  output logic [WINDOW_BITS-3:0] initial_sum,

  // Row state at edge 5
  output logic [EXP_BITS-1:0]    exponent,
  output logic                   nan
);

  localparam logic signed [11:0] SHIFT_LIMIT = 12'sd63;

  // ====================================================================
  // Row start
  // ====================================================================

  logic                   row_start;
  logic                   restore;
  logic                   restored_nan;
  logic                   restored_sign;
  logic [EXP_BITS-1:0]    restored_exponent;
  logic [44:0]            restored_magnitude;
  logic                   restored_zero;
  logic [WINDOW_BITS-3:0] restored_sum;

  assign row_start          = valid & first;
  assign restore            = row_start & ~chunk_first;
  assign restored_nan       = restored[63];
  assign restored_sign      = restored[62];
  assign restored_exponent  = restored[61:52];
  assign restored_magnitude = restored[44:0];
  assign restored_zero      = restored_magnitude == '0;

  // A magnitude below 2^45 with its sign fits in 46 bits
  dpc_tile_negator #(
    .WIDTH (WINDOW_BITS-2)
  ) u_restore_sign (
    .value  ((WINDOW_BITS-2)'(restored_magnitude)),
    .negate (restored_sign),
    .result (restored_sum)
  );

  // ====================================================================
  // State before this beat
  // ====================================================================

  logic                empty;
  logic [EXP_BITS-1:0] base_exponent;
  logic                base_empty;
  logic                base_nan;

  always_comb begin
    base_exponent = exponent;
    base_empty    = empty;
    base_nan      = nan;
    if (row_start) begin
      base_exponent = '0;
      base_empty    = 1'b1;
      base_nan      = 1'b0;
    end
    if (restore) begin
      base_exponent = restored_exponent;
      base_empty    = restored_zero;
      base_nan      = restored_nan;
    end
  end

  // ====================================================================
  // Compare and alignment amounts
  // ====================================================================

  // The term is compared with the running and with the restored
  // exponent at once, and the restore picks the outcome, so that the
  // late memory data and the row-start controls meet only at the end.
  logic             zero;
  logic [1:0][11:0] difference;
  logic [1:0][11:0] negated;
  logic [1:0]       raise_of;
  logic [1:0][5:0]  raise_amount_of;
  logic [1:0][5:0]  lower_amount_of;
  logic             raise;
  logic [5:0]       raise_amount;
  logic [5:0]       lower_amount;

  assign zero = ~valid | cut | (term_in == '0);

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic [EXP_BITS-1:0] other;

    assign other = (source == 0) ? exponent : restored_exponent;

    // Differences as sums with the other operand inverted
    dpc_tile_adder #(
      .WIDTH (12)
    ) u_difference (
      .a        (12'(signed'(term_exponent))),
      .b        (~12'(signed'(other))),
      .carry_in (1'b1),
      .sum      (difference[source])
    );

    dpc_tile_adder #(
      .WIDTH (12)
    ) u_negated (
      .a        (12'(signed'(other))),
      .b        (~12'(signed'(term_exponent))),
      .carry_in (1'b1),
      .sum      (negated[source])
    );

    // The term's exponent is the larger exactly where the other minus
    // the term is negative, so the sign alone decides
    assign raise_of[source] = negated[source][11];

    always_comb begin
      raise_amount_of[source] = difference[source][5:0];
      lower_amount_of[source] = negated[source][5:0];
      if ($signed(difference[source]) > SHIFT_LIMIT) begin
        raise_amount_of[source] = SHIFT_LIMIT[5:0];
      end
      if ($signed(negated[source]) > SHIFT_LIMIT) begin
        lower_amount_of[source] = SHIFT_LIMIT[5:0];
      end
    end
  end

  assign raise        = restore ? raise_of[1] : raise_of[0];
  assign raise_amount = restore ? raise_amount_of[1] : raise_amount_of[0];
  assign lower_amount = restore ? lower_amount_of[1] : lower_amount_of[0];

  // ====================================================================
  // Edge 5 registers
  // ====================================================================

  always_ff @(posedge clk) begin
    term        <= zero ? '0 : term_in;
    load        <= row_start | (~zero & base_empty);
    update      <= row_start | ~zero;
    initial_sum <= restore ? restored_sum : '0;
    pair_shift  <= '0;
    term_shift  <= '0;
    if (~zero & ~base_empty & raise) begin
      pair_shift <= raise_amount;
    end
    if (~zero & ~base_empty & ~raise) begin
      term_shift <= lower_amount;
    end
  end

  // Running exponent, empty and NaN flags
  always_ff @(posedge clk) begin
    exponent <= base_exponent;
    empty    <= base_empty;
    nan      <= base_nan | (valid & term_nan);
    if (~zero & (base_empty | raise)) begin
      exponent <= term_exponent;
      empty    <= 1'b0;
    end
  end

endmodule
