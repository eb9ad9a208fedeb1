// -----------------------------------------------------------------------------
// older_buffer.sv : proof of the level buffer's older_buf register
// -----------------------------------------------------------------------------

// The level buffer alone, with every input free in every cycle and a start of
// zeros. A copy of older_buf that is inverted whenever a drain starts must
// equal older_buf whenever no drain is active, and gives the same drain
// selection. While a drain is active older_buf is read only by any_full,
// which does not depend on it.
module older_buffer_proof (
  input  logic clk
);

  // Inputs left open are free
  cabac_level_buf buffer (
    .clk       (clk),
    .clk_drain (clk)
  );

  localparam logic [1:0] ST_FULL = 2'd2;

  logic older_inverted;
  logic older_next;

  always_comb begin
    older_next = older_inverted;
    if (!buffer.block_start && buffer.tb_done && buffer.state[~buffer.dec_buf] != ST_FULL) begin
      older_next = buffer.dec_buf;
    end
    if (buffer.drop) begin
      older_next = ~buffer.drain_buf;
    end
    else if (!buffer.drain_active) begin
      if (buffer.any_full) begin
        older_next = ~older_next;
      end
    end
    else if (!buffer.read_drain && buffer.out_valid && buffer.wr_ready && !buffer.walk_more) begin
      older_next = ~buffer.drain_buf;
    end
  end

  always @(posedge clk) begin
    if (buffer.rst) begin
      older_inverted <= 1'b0;
    end
    else begin
      older_inverted <= older_next;
    end
  end

  // Drain selection with the copy
  logic any_full_copy;
  logic full_buf_copy;

  assign any_full_copy = ((buffer.state[older_inverted] == ST_FULL) | (buffer.state[~older_inverted] == ST_FULL))
                       & ~buffer.rows_mapping;
  assign full_buf_copy = (buffer.state[older_inverted] == ST_FULL) ? older_inverted : ~older_inverted;

  always @* begin
    assert (any_full_copy == buffer.any_full);
`ifdef ANY_CYCLE
    assert (older_inverted == buffer.older_buf);
`else
    if (!buffer.drain_active) begin
      assert (older_inverted == buffer.older_buf);
      assert (full_buf_copy == buffer.full_buf);
    end
`endif
  end

  // Non-vacuity: a drain starts with both buffers full, and the copy differs
  always @* begin
    cover (!buffer.drain_active && buffer.any_full && buffer.state[0] == ST_FULL && buffer.state[1] == ST_FULL);
    cover (older_inverted != buffer.older_buf);
  end

endmodule
