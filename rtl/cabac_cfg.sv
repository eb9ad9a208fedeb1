// -----------------------------------------------------------------------------
// cabac_cfg.sv : configuration packet decode of one link
// -----------------------------------------------------------------------------

module cabac_cfg
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Packet from the engine
  input  logic        pkt_valid,
  input  logic [3:0]  pkt_opcode,
  input  logic [10:0] pkt_fields,

  // Completion toward the engine
  output logic        pkt_done,
  output logic [2:0]  pkt_err,

  // Slice settings
  output logic [5:0]  slice_qp,
  output logic [1:0]  init_type,
  output logic        dep_quant,
  output logic        sign_hiding,
  output logic        ts_rc_disabled,

  // Requests to the shared units, held until done
  output logic        init_request,
  output logic        table_request,
  output logic        save_request,
  output logic        restore_request,
  input  logic        init_done,
  input  logic        table_done,
  input  logic        snap_done
);

  // Fields are bits 59:49 of the packet. Slice settings use all of them, and
  // the shared units take the row or table address from 59:52.

  // ---------------------------------------------------------------------------
  // Slice settings
  // ---------------------------------------------------------------------------

  logic slice_write;

  assign slice_write = pkt_valid & (pkt_opcode == OP_SLICE) & (pkt_fields[4:3] != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_qp       <= 6'd0;
      init_type      <= 2'd0;
      dep_quant      <= 1'b0;
      sign_hiding    <= 1'b0;
      ts_rc_disabled <= 1'b0;
    end
    else if (slice_write) begin
      slice_qp       <= pkt_fields[10:5];
      init_type      <= pkt_fields[4:3];
      dep_quant      <= pkt_fields[2];
      sign_hiding    <= pkt_fields[1];
      ts_rc_disabled <= pkt_fields[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic initialized;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_request    <= 1'b0;
      table_request   <= 1'b0;
      save_request    <= 1'b0;
      restore_request <= 1'b0;
    end
    else begin
      if (pkt_valid && pkt_opcode == OP_INIT) begin
        init_request <= 1'b1;
      end
      else if (init_done) begin
        init_request <= 1'b0;
      end

      if (pkt_valid && pkt_opcode == OP_TABLE) begin
        table_request <= 1'b1;
      end
      else if (table_done) begin
        table_request <= 1'b0;
      end

      if (pkt_valid && pkt_opcode == OP_SAVE) begin
        save_request <= 1'b1;
      end
      else if (snap_done) begin
        save_request <= 1'b0;
      end

      if (pkt_valid && pkt_opcode == OP_RESTORE && initialized) begin
        restore_request <= 1'b1;
      end
      else if (snap_done) begin
        restore_request <= 1'b0;
      end
    end
  end

  // Restores are allowed from the first finished initialization on
  always_ff @(posedge clk) begin
    if (rst) begin
      initialized <= 1'b0;
    end
    else if (init_done) begin
      initialized <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic       finish_now;
  logic [2:0] finish_err;

  always_comb begin
    finish_now = init_done | table_done | snap_done;
    finish_err = ERR_NONE;
    if (pkt_valid) begin
      case (pkt_opcode)
        OP_SLICE: begin
          finish_now = 1'b1;
          if (pkt_fields[4:3] == 2'd3) begin
            finish_err = ERR_INIT_TYPE;
          end
        end
        OP_INIT, OP_SAVE, OP_TABLE: begin
        end
        OP_RESTORE: begin
          if (!initialized) begin
            finish_now = 1'b1;
            finish_err = ERR_RESTORE;
          end
        end
        default: begin
          finish_now = 1'b1;
          finish_err = ERR_OPCODE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_done <= 1'b0;
    end
    else begin
      pkt_done <= finish_now;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      pkt_err <= finish_err;
    end
  end

endmodule
