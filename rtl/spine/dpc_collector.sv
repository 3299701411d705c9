// ----------------------------------------------------------------------
// dpc_collector.sv    row-end buffers, arbiter and result port
// ----------------------------------------------------------------------

module dpc_collector
  import dpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               port_reset_n,

  // Row end of the last chunk accepted at the A port
  input  logic                               row_drained,

  // Tile results, edge 11
  input  logic [TILES-1:0]                   result_valid,
  input  logic [TILES-1:0][6:0]              result_row,
  input  logic [TILES-1:0][32*COLUMNS-1:0]   result_data,

  // Results port
  output logic                               res_valid,
  output logic [31:0]                        res_data,
  output logic [11:0]                        res_tag,
  input  logic                               res_ready,

  // Credits and status
  output logic [TILES-1:0]                   entry_freed,
  output logic                               result_waiting
);

  localparam int ENTRIES     = 2;
  localparam int PAIRS       = TILES / 2;

  // Row end at the A port to the entry fill at edge 11
  localparam int FILL_STAGES = 10;

  // ====================================================================
  // Entries
  // ====================================================================

  // All tiles hand over a row end at edge 11 of its last beat, so the
  // fill is known ahead from the sequencer. Entries and arbiter follow
  // that prediction and result_valid is only checked, which keeps the
  // tile pins off all but the data registers. The last stage has a copy
  // for each pair, where the entries stand, and one write pointer serves
  // every tile.
  logic [FILL_STAGES-2:0]                         fill_pipe;
  logic                                           fill;
  logic [PAIRS-1:0]                               pair_fill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pipe <= '0;
      fill      <= 1'b0;
      pair_fill <= '0;
    end else begin
      fill_pipe <= {fill_pipe[FILL_STAGES-3:0], row_drained};
      fill      <= fill_pipe[FILL_STAGES-2];
      pair_fill <= {PAIRS{fill_pipe[FILL_STAGES-2]}};
    end
  end

  logic [TILES-1:0][ENTRIES-1:0]                  entry_full;
  logic [TILES-1:0][ENTRIES-1:0]                  entry_full_next;
  logic [TILES-1:0][ENTRIES-1:0][6:0]             entry_row;
  logic [TILES-1:0][ENTRIES-1:0][32*COLUMNS-1:0]  entry_data;
  logic                                           write_pointer;
  logic [TILES-1:0]                               read_pointer;
  logic [TILES-1:0]                               pop;

  always_comb begin
    entry_full_next = entry_full;
    for (int tile = 0; tile < TILES; tile++) begin
      if (fill)
        entry_full_next[tile][write_pointer] = 1'b1;
      if (pop[tile])
        entry_full_next[tile][read_pointer[tile]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_full    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      entry_full <= entry_full_next;
      if (fill)
        write_pointer <= ~write_pointer;
      for (int tile = 0; tile < TILES; tile++) begin
        if (pop[tile])
          read_pointer[tile] <= ~read_pointer[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (pair_fill[tile % PAIRS]) begin
        entry_row[tile][write_pointer]  <= result_row[tile];
        entry_data[tile][write_pointer] <= result_data[tile];
      end
    end
  end

  // Oldest entry of each tile
  logic [TILES-1:0][6:0]                     head_row;
  logic [TILES-1:0][32*COLUMNS-1:0]          head_data;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      head_row[tile]  = entry_row[tile][read_pointer[tile]];
      head_data[tile] = entry_data[tile][read_pointer[tile]];
    end
  end

  // ====================================================================
  // Round-robin arbiter
  // ====================================================================

  // The arbiter chooses the tile for the next cycle from the entries as
  // they stand after this edge, so the result multiplexer is driven by
  // registers. A tile keeps the port until its last column has gone.
  // Entries fill and drain in order, so a tile's oldest entry is full
  // whenever any of its entries is. The choice is made both with and
  // without the pop of the selected tile, and the push only picks one at
  // the end, to keep the skid buffer's state off the arbitration.
  logic                                      upstream_ready;
  logic                                      selected;
  logic [TILES-1:0]                          select;
  logic [1:0]                                select_column;
  logic [TILES-1:0]                          priority_mask;
  logic [TILES-1:0]                          read_select;
  logic [1:0]                                read_column;

  logic                                      push;
  logic                                      last_column;
  logic [TILES-1:0][ENTRIES-1:0]             entry_filled;
  logic [TILES-1:0]                          request_hold;
  logic [TILES-1:0]                          request_pop;
  logic [TILES-1:0]                          grant_hold;
  logic [TILES-1:0]                          grant_pop;
  logic [TILES-1:0]                          mask_hold;
  logic [TILES-1:0]                          mask_pop;

  // Lowest requesting tile above the last grant, else the lowest one.
  // Returns the tiles above the grant, which are the next priority mask,
  // and the grant.
  function automatic logic [2*TILES-1:0] arbitrate(input logic [TILES-1:0] request,
                                                   input logic [TILES-1:0] mask);
    logic [TILES-1:0] masked;
    logic [TILES-1:0] candidates;
    logic [TILES-1:0] below;
    logic [TILES-1:0] grant;
    masked     = request & mask;
    candidates = (masked != '0) ? masked : request;
    for (int tile = 0; tile < TILES; tile++) begin
      below[tile] = |(candidates & TILES'((1 << tile) - 1));
      grant[tile] = candidates[tile] & ~below[tile];
    end
    return {below, grant};
  endfunction

  assign last_column = (select_column == 2'(COLUMNS - 1));
  assign push        = upstream_ready & selected;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      pop[tile]                          = push & last_column & select[tile];
      entry_filled[tile]                 = entry_full[tile];
      entry_filled[tile][write_pointer] |= fill;
      request_hold[tile]                 = (entry_filled[tile] != '0);
      request_pop[tile]                  = select[tile] ? entry_filled[tile][~read_pointer[tile]] : request_hold[tile];
    end
  end

  assign {mask_hold, grant_hold} = arbitrate(request_hold, priority_mask);
  assign {mask_pop, grant_pop}   = arbitrate(request_pop, priority_mask);

  // read_select and read_column copy select and select_column for the
  // result multiplexer, which spans the strip, so that its load stays
  // off the arbiter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selected      <= 1'b0;
      select        <= '0;
      select_column <= 2'd0;
      read_select   <= '0;
      read_column   <= 2'd0;
      priority_mask <= '1;
      entry_freed   <= '0;
    end else begin
      entry_freed <= pop;
      if (!selected) begin
        selected      <= (request_hold != '0);
        select        <= grant_hold;
        select_column <= 2'd0;
        read_select   <= grant_hold;
        read_column   <= 2'd0;
        if (request_hold != '0)
          priority_mask <= mask_hold;
      end else if (push & last_column) begin
        selected      <= (request_pop != '0);
        select        <= grant_pop;
        select_column <= 2'd0;
        read_select   <= grant_pop;
        read_column   <= 2'd0;
        if (request_pop != '0)
          priority_mask <= mask_pop;
      end else if (push) begin
        select_column <= select_column + 2'd1;
        read_column   <= select_column + 2'd1;
      end
    end
  end

  // Selected result and tag
  logic [32*COLUMNS-1:0]                     push_head;
  logic [31:0]                               push_data;
  logic [6:0]                                push_row;
  logic [2:0]                                push_tile;
  logic [11:0]                               push_tag;

  always_comb begin
    push_head = '0;
    push_row  = '0;
    push_tile = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (read_select[tile]) begin
        push_head = push_head | head_data[tile];
        push_row  = push_row | head_row[tile];
        push_tile = push_tile | 3'(tile);
      end
    end
  end

  always_comb begin
    push_data = '0;
    for (int index = 0; index < COLUMNS; index++) begin
      if (read_column == 2'(index))
        push_data = push_head[32*index +: 32];
    end
  end

  assign push_tag = {push_tile, read_column, push_row};

  // ====================================================================
  // Output register and skid buffer
  // ====================================================================

  // res_ready reaches only the output register and the valid bits. The
  // arbiter sees the skid buffer's state, which is a register.
  logic                                      output_load;
  logic                                      output_valid;
  logic                                      skid_valid;
  logic [31:0]                               skid_data;
  logic [11:0]                               skid_tag;

  // The port's reset synchronizer clears res_valid at the assertion of
  // rst_n, a cycle before the core reset reaches the output register
  assign res_valid      = output_valid & port_reset_n;

  assign upstream_ready = ~skid_valid;
  assign output_load    = ~output_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data <= skid_valid ? skid_data : push_data;
      res_tag  <= skid_valid ? skid_tag : push_tag;
    end
  end

  // An empty skid buffer follows the arbiter, so it does not wait for
  // res_ready
  always_ff @(posedge clk) begin
    if (upstream_ready) begin
      skid_data <= push_data;
      skid_tag  <= push_tag;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!reset_n)
      result_waiting <= 1'b0;
    else
      result_waiting <= (entry_full != '0) | output_valid | skid_valid;
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Written with === so that unknown values before reset pass. A tile
  // may still hand over a row end of before a core reset, so only a
  // missing row end is an error.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    no_overflow: assert property (@(posedge clk)
      !(reset_n === 1'b1 && fill === 1'b1 && entry_full[tile][write_pointer] === 1'b1));

    row_end_delivered: assert property (@(posedge clk)
      !(reset_n === 1'b1 && fill === 1'b1 && result_valid[tile] !== 1'b1));
  end

endmodule
