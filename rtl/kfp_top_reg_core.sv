// ---------------------------------------------------------------------------
// kfp_top_reg_core.sv : register port, core clock half
// ---------------------------------------------------------------------------

module kfp_top_reg_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             rst_back_n,

  input  logic             xfer_req,
  input  logic             xfer_we,
  input  logic [15:0]      xfer_addr,
  input  logic [31:0]      xfer_wdata,
  output logic             xfer_ack,
  output logic [31:0]      xfer_rdata,

  input  logic             drop_pulse,
  input  logic [15:0]      drop_count,
  output logic [2:0]       symbols_per_slot,

  output logic [4:0]       port_start,
  output logic             port_we,
  output logic [15:0]      port_addr,
  output logic [31:0]      port_wdata,
  input  logic [4:0]       port_done,
  input  logic [4:0][31:0] port_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B46_5001;
  localparam logic [1:0]  FOLD_RO  = 2'(kfp_pkg::FOLD);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        req_sync;
  logic        low_seen;
  logic        armed;
  logic        back_low;
  logic        back_done;
  logic        armed_next;
  logic        abandon;
  logic        abandon_next;
  logic [4:0]  target;
  logic [4:0]  target_next;
  logic [4:0]  start_next;
  logic [2:0]  config_n;
  logic        malformed;
  logic        take;
  logic        finish;
  logic        status_clear;

  logic        is_global;
  logic        is_param;
  logic        is_beams;
  logic        is_command;
  logic        is_record;
  logic [4:0]  decode_target;
  logic [31:0] local_rdata;
  logic [31:0] remote_rdata;

  kfp_sync2 u_sync_req (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  assign is_global  = (port_addr[15:4] == 12'h000);
  assign is_param   = (port_addr[15:8] == 8'h10);
  assign is_beams   = (port_addr[15:9] == 7'b0010_000);
  assign is_command = (port_addr[15:8] == 8'h30);
  assign is_record  = (port_addr[15:14] == 2'b01);

  always_comb begin
    decode_target = 5'b00000;
    if (is_param || is_command) begin
      decode_target[{1'b0, port_addr[1:0]}] = 1'b1;
    end else if (is_record) begin
      decode_target[{1'b0, port_addr[7:6]}] = 1'b1;
    end else if (is_beams) begin
      decode_target[4] = 1'b1;
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (is_global) begin
      case (port_addr[3:0])
        4'h0:    local_rdata = ID_VALUE;
        4'h1:    local_rdata = {14'd0, FOLD_RO, 13'd0, config_n};
        4'h2:    local_rdata = {30'd0, malformed, 1'b0};
        4'h3:    local_rdata = {16'd0, drop_count};
        default: local_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    remote_rdata = 32'd0;
    for (int p = 0; p < 5; p++) begin
      if (target[p]) begin
        remote_rdata = port_rdata[p];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // After a reset of either domain, until the request has been seen low in
  // two cycles in a row, the acknowledge is held high. The register half
  // waits for it to fall before it raises a request, so a request from
  // before the reset is never taken and no old acknowledge meets a new
  // access. A single low sample can be a request that was rising into the
  // synchroniser as the reset began. In the core reset itself the
  // acknowledge is low, so that the register half never takes it for the
  // answer to an access.
  //
  // After a core reset the half also stays unarmed until it has seen the
  // register half's view of that reset (rst_back_n) low, in the reset's
  // last cycle or after it, and then high. The register half sees a core
  // reset two or three clk_reg edges after its assertion, drops a request
  // that it raised before then, answers that access as cut and raises no
  // request until it has seen the release. A cut access is therefore never
  // taken here, and no later access can meet the acknowledge of one still
  // running. In test_mode rst_back_n is the reset pin, low in the last
  // cycle of the reset.
  assign take   = (state == IDLE) & armed & req_sync & reg_rst_n;
  assign finish = ((state == DECODE) & (decode_target == 5'b00000))
                | ((state == WAIT) & |(port_done & target));

  always_comb begin
    state_next   = state;
    abandon_next = abandon;
    target_next  = target;
    start_next   = 5'b00000;

    case (state)
      IDLE: begin
        if (take) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (decode_target != 5'b00000) begin
          target_next = decode_target;
          start_next  = decode_target;
          state_next  = WAIT;
        end
      end
      ACK: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase

    // An access taken before a register reset still completes here, once,
    // but raises no acknowledge.
    if (finish) begin
      target_next  = 5'b00000;
      abandon_next = 1'b0;
      state_next   = (abandon || !reg_rst_n) ? IDLE : ACK;
    end
    if (!reg_rst_n) begin
      if ((state == DECODE || state == WAIT) && !finish) begin
        abandon_next = 1'b1;
      end
      if (state == ACK) begin
        state_next = IDLE;
      end
    end

    armed_next = rst_n & reg_rst_n & back_done & (armed | (low_seen & ~req_sync));
  end

  always_ff @(posedge clk) begin
    low_seen  <= rst_n & reg_rst_n & ~req_sync;
    armed     <= armed_next;
    back_low  <= ~rst_back_n | (rst_n & back_low);
    back_done <= rst_n & (back_done | (back_low & rst_back_n));
    if (!rst_n) begin
      state      <= IDLE;
      abandon    <= 1'b0;
      target     <= 5'b00000;
      port_start <= 5'b00000;
      xfer_ack   <= 1'b0;
    end else begin
      state      <= state_next;
      abandon    <= abandon_next;
      target     <= target_next;
      port_start <= start_next;
      xfer_ack   <= (state_next == ACK) | ~armed_next;
    end
  end

  // access latched on taking the request
  always_ff @(posedge clk) begin
    if (take) begin
      port_we    <= xfer_we;
      port_addr  <= xfer_addr;
      port_wdata <= xfer_wdata;
    end
  end

  // a write returns 0
  always_ff @(posedge clk) begin
    if (finish) begin
      if (port_we) begin
        xfer_rdata <= 32'd0;
      end else if (state == WAIT) begin
        xfer_rdata <= remote_rdata;
      end else begin
        xfer_rdata <= local_rdata;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Global registers
  // -------------------------------------------------------------------------

  assign status_clear = (state == DECODE) & is_global & ~port_we & (port_addr[3:0] == 4'h2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_n         <= 3'd3;
      symbols_per_slot <= 3'd3;
    end else if (state == DECODE && is_global && port_we && port_addr[3:0] == 4'h1) begin
      config_n         <= port_wdata[2:0];
      symbols_per_slot <= (port_wdata[2:0] == 3'd0) ? 3'd1 : port_wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
    end else if (drop_pulse) begin
      malformed <= 1'b1;
    end else if (status_clear) begin
      malformed <= 1'b0;
    end
  end

endmodule
