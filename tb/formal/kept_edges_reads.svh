// -----------------------------------------------------------------------------
// kept_edges_reads.svh : edge flags read by lookups, kept-edge agreement
// -----------------------------------------------------------------------------

// Entries of a group's edge view that one step reads for its context, left
// column (bits 3:0) and upper row (bits 7:4). A step outside the current
// group that carries none_coded takes no neighbor.
function automatic logic [7:0] edge_reads(input step_t s, input logic in_cur, input block_t blk);
  logic       uses;
  logic [1:0] x;
  logic [1:0] y;
  logic [7:0] reads;
  uses  = (s.kind == K_SGN) || (blk.ts && s.kind == K_SIG) || (blk.ts && !blk.bdpcm && s.kind == K_GT1);
  uses  = uses && (in_cur || !s.none_coded);
  x     = scan_x(s.pos);
  y     = scan_y(s.pos);
  reads = 8'd0;
  if (uses && x == 2'd0) begin
    reads[y] = 1'b1;
  end
  if (uses && y == 2'd0) begin
    reads[4 + x] = 1'b1;
  end
  return reads;
endfunction

// Every read entry that a kept edge covers lies beside a coded group, and
// the level buffer gives it the same nonzero flag, and the same sign where
// it is nonzero. The current group's view takes the kept edges in every
// block, the next group's only in transform skip and not where the current
// group is the neighbor.
function automatic logic kept_agree(input logic [7:0] read_cur, input logic [7:0] read_next, input logic ts,
                                    input logic right_is_cur, input logic below_is_cur,
                                    input logic [1:0] inc_cur, input logic [1:0] inc_next,
                                    input logic [7:0] buffer_cur_nz, input logic [7:0] buffer_cur_sign,
                                    input logic [7:0] buffer_next_nz, input logic [7:0] buffer_next_sign,
                                    input logic left_cur, input logic above_cur,
                                    input logic left_next, input logic above_next,
                                    input logic [3:0] col_nz, input logic [3:0] col_neg,
                                    input logic [3:0] row_nz, input logic [3:0] row_neg);
  logic agree;
  agree = 1'b1;
  for (int i = 0; i < 4; i++) begin
    if (read_cur[i] && left_cur) begin
      agree = agree & inc_cur[1] & (col_nz[i] == buffer_cur_nz[i]) & (!col_nz[i] || col_neg[i] == buffer_cur_sign[i]);
    end
    if (read_cur[4 + i] && above_cur) begin
      agree = agree & inc_cur[0] & (row_nz[i] == buffer_cur_nz[4 + i])
            & (!row_nz[i] || row_neg[i] == buffer_cur_sign[4 + i]);
    end
    if (read_next[i] && ts && left_next && !right_is_cur) begin
      agree = agree & inc_next[1] & (col_nz[i] == buffer_next_nz[i])
            & (!col_nz[i] || col_neg[i] == buffer_next_sign[i]);
    end
    if (read_next[4 + i] && ts && above_next && !below_is_cur) begin
      agree = agree & inc_next[0] & (row_nz[i] == buffer_next_nz[4 + i])
            & (!row_nz[i] || row_neg[i] == buffer_next_sign[4 + i]);
    end
  end
  return agree;
endfunction
