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
  always_comb begin
    restored_sum = (WINDOW_BITS-2)'(restored_magnitude);
    if (restored_sign) begin
      restored_sum = -(WINDOW_BITS-2)'(restored_magnitude);
    end
  end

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

  logic               zero;
  logic signed [11:0] difference;
  logic signed [11:0] negated;
  logic               raise;
  logic [5:0]         raise_amount;
  logic [5:0]         lower_amount;

  assign zero       = ~valid | cut | (term_in == '0);
  assign difference = 12'(signed'(term_exponent)) - 12'(signed'(base_exponent));
  assign negated    = 12'(signed'(base_exponent)) - 12'(signed'(term_exponent));
  assign raise      = difference > 0;

  always_comb begin
    raise_amount = difference[5:0];
    lower_amount = negated[5:0];
    if (difference > SHIFT_LIMIT) begin
      raise_amount = SHIFT_LIMIT[5:0];
    end
    if (negated > SHIFT_LIMIT) begin
      lower_amount = SHIFT_LIMIT[5:0];
    end
  end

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
