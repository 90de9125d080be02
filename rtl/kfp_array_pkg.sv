// ---------------------------------------------------------------------------
// kfp_array_pkg.sv : operand map and op descriptors of the array
// ---------------------------------------------------------------------------

package kfp_array_pkg;

  // -------------------------------------------------------------------------
  // Operand addresses
  // -------------------------------------------------------------------------

  typedef logic [6:0] addr_t;

  // run slot: diagonal, off-diagonal (row-major), state, observation
  localparam addr_t A_DIAG   = 7'd0;
  localparam addr_t A_OFF    = 7'd8;
  localparam addr_t A_X      = 7'd36;
  localparam addr_t A_Y      = 7'd44;

  // in-flight registers: rows 8m + i, then pivots, then innovations
  localparam addr_t A_ROW    = 7'd52;
  localparam addr_t A_PIVOT  = 7'd84;
  localparam addr_t A_ERROR  = 7'd88;

  // constants
  localparam addr_t A_ZERO   = 7'd92;
  localparam addr_t A_QNOISE = 7'd93;
  localparam addr_t A_SIGMA  = 7'd94;
  localparam addr_t A_NONE   = 7'd127;

  // addresses below this one can be written by the rotator
  localparam int TRACKED = 92;
  localparam int SOURCES = 95;

  // -------------------------------------------------------------------------
  // Rotator op descriptor
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] op;
    addr_t      src_p;
    addr_t      src_q;
    addr_t      src_s;
    addr_t      dst_p;
    addr_t      dst_q;
    logic [2:0] ctx;
    logic [4:0] wave;
    logic       handover;
    logic [7:0] tag;
  } rot_desc_t;

  // -------------------------------------------------------------------------
  // Address functions
  // -------------------------------------------------------------------------

  function automatic addr_t offdiag(input logic [2:0] row, input logic [2:0] col);
    logic [6:0] base;
    case (row)
      3'd2:    base = 7'd1;
      3'd3:    base = 7'd3;
      3'd4:    base = 7'd6;
      3'd5:    base = 7'd10;
      3'd6:    base = 7'd15;
      3'd7:    base = 7'd21;
      default: base = 7'd0;
    endcase
    return A_OFF + base + {4'd0, col};
  endfunction

  function automatic addr_t factor(input logic [2:0] row, input logic [2:0] col);
    if (row == col) begin
      return A_DIAG + {4'd0, row};
    end
    return offdiag(row, col);
  endfunction

  // SCALE op n scales two entries.  Ops 0 to 3 take the diagonal, so that
  // the boundary processor can start early, and every x entry is a q operand,
  // so that x is written from the rotator's q result alone.
  function automatic addr_t scale_p(input logic [4:0] index);
    if (index < 5'd4) begin
      return {1'b0, index, 1'b0};
    end else if (index < 5'd12) begin
      return A_OFF + {2'd0, index - 5'd4};
    end
    return A_OFF + {1'b0, index - 5'd8, 1'b0};
  endfunction

  function automatic addr_t scale_q(input logic [4:0] index);
    if (index < 5'd4) begin
      return {1'b0, index, 1'b1};
    end else if (index < 5'd12) begin
      return A_X + {2'd0, index - 5'd4};
    end
    return A_OFF + {1'b0, index - 5'd8, 1'b1};
  endfunction

  function automatic addr_t row_entry(input logic [1:0] register, input logic [2:0] row);
    return A_ROW + {2'd0, register, row};
  endfunction

endpackage
