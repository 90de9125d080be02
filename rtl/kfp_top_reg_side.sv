// ---------------------------------------------------------------------------
// kfp_top_reg_side.sv : register port, register clock half
// ---------------------------------------------------------------------------

module kfp_top_reg_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        loop_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    ABORT
  } state_t;

  state_t state;
  logic   ack_q;
  logic   ack_sync;
  logic   core_reset_seen;
  logic   status_read;
  logic   finish;

  kfp_sync2 u_sync_ack (
    .clk (clk),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  assign status_read = ~xfer_we & (xfer_addr == 16'h0002);
  assign finish      = (state == REQUEST) & core_rst_n & ack_sync;

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // A core reset sends every state to SETTLE or ABORT, and both wait until
  // the core is seen out of reset with its acknowledge low. The core holds
  // the acknowledge low in its reset and high from the release until it has
  // seen the request low, so an acknowledge seen in REQUEST is always that of
  // the access, even where the reset is seen a cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= SETTLE;
      xfer_req  <= 1'b0;
      ack_q     <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      ack_q <= 1'b0;
      case (state)
        SETTLE: begin
          if (core_rst_n && loop_rst_n && !ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (!core_rst_n) begin
            state <= SETTLE;
          end else if (reg_req) begin
            xfer_req <= 1'b1;
            state    <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_rst_n) begin
            xfer_req <= 1'b0;
            state    <= ABORT;
          end else if (ack_sync) begin
            xfer_req  <= 1'b0;
            ack_q     <= 1'b1;
            reg_rdata <= {xfer_rdata[31:1], xfer_rdata[0] | (status_read & core_reset_seen)};
            state     <= SETTLE;
          end
        end
        // A cut STATUS read reports the core reset, which it does not clear
        ABORT: begin
          if (core_rst_n && !ack_sync) begin
            ack_q     <= 1'b1;
            reg_rdata <= {31'd0, status_read};
            state     <= SETTLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // The reset masks the acknowledge at once, because the flop clears only
  // at the next edge and a host reset by a short pulse would take it.
  assign reg_ack = ack_q & rst_n;

  // access held for the core
  always_ff @(posedge clk) begin
    if (state == IDLE && core_rst_n && reg_req) begin
      xfer_we    <= reg_we;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // STATUS[0]
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (finish && status_read) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
