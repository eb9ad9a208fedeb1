// -----------------------------------------------------------------------------
// ts_second.sv : proof of the second transform-skip remainder step
// -----------------------------------------------------------------------------

// Level assembly alone, from a core reset, with every input free in every
// cycle. Beside its own ts_second, a copy of the step with b && p != 5'd17
// inverted takes the same state and bin. Both must give the same end flag
// wherever item_complete reads it, and the same state wherever that flag is 1.
module ts_second_proof (
  input  logic clk
);

  (* anyseq *) logic reset;

  // Inputs left open are free
  cabac_level_asm assembly (
    .clk (clk),
    .rst (reset)
  );

  // Remainder state and the mutated step, copied from the RTL by make
  `include "rem_step_mutant.svh"

  localparam logic [2:0] PH_REM = 3'd1;
  localparam logic [2:0] PH_DEC = 3'd2;

  // Core reset in the first step
  // rem_q has no reset, so every other register starts free.
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

`ifndef FREE_START
  always @* begin
    if (first) begin
      assume (reset);
    end
  end
`endif

  // Step copies
  logic [REM_BITS:0] step_real;
  logic [REM_BITS:0] step_mutant;
  logic              read;

`ifdef REGULAR_COPY
  assign step_real   = assembly.step_second;
  assign step_mutant = rem_step_mutant(rem_t'(assembly.step_first[REM_BITS-1:0]), assembly.bypass_bins[1],
                                       assembly.rice);
`else
  assign step_real   = assembly.ts_second;
  assign step_mutant = rem_step_mutant(rem_t'(assembly.ts_first[REM_BITS-1:0]), assembly.bypass_bins[1], 2'd1);
`endif

  assign read = ~assembly.ts_sign & (assembly.work_phase == PH_REM || assembly.work_phase == PH_DEC);

  // Prefix bound of rem_q
  // A step keeps the prefix at 16 or below until the suffix starts. The bound
  // is asserted only where the step is read, because rem_q may hold any value
  // from power-up until a stretch writes it.
  rem_t held;

  assign held = rem_t'(assembly.rem_q);

  always @* begin
`ifndef FREE_START
    if (!first && assembly.started && read && !held.suffix) begin
      assert (held.prefix <= 5'd16);
    end
`endif
    if (!first && read) begin
      assert (step_mutant[REM_BITS] == step_real[REM_BITS]);
`ifdef UNREAD
      assert (step_mutant[REM_BITS-1:0] == step_real[REM_BITS-1:0]);
`else
      if (step_real[REM_BITS]) begin
        assert (step_mutant[REM_BITS-1:0] == step_real[REM_BITS-1:0]);
      end
`endif
    end
  end

  // Non-vacuity: the state is read, the copies differ where it is not, and
  // the longest prefix is reached
  rem_t into_second;

  assign into_second = rem_t'(assembly.ts_first[REM_BITS-1:0]);

  always @* begin
    cover (!first && read && assembly.ts_beyond && !assembly.ts_first[REM_BITS] && step_real[REM_BITS]);
    cover (!first && read && step_mutant != step_real);
    cover (!first && read && !into_second.suffix && into_second.prefix == 5'd16 && assembly.bypass_bins[1]);
  end

endmodule
