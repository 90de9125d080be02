// ---------------------------------------------------------------------------
// kfp_tile_cfg.sv : tile configuration slave
// ---------------------------------------------------------------------------

module kfp_tile_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // configuration bus
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // parameter SRAM
  output logic        par_req,
  output logic        par_we,
  output logic [5:0]  par_addr,
  output logic [27:0] par_wdata,
  input  logic        par_grant,
  input  logic [27:0] par_rdata,

  // initialise command and record access
  output logic        cmd_pending,
  output logic [1:0]  cmd_kind,
  output logic [5:0]  cmd_track,
  output logic [3:0]  cmd_word,
  output logic [1:0]  cmd_part,
  output logic [31:0] cmd_data,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,

  // track status
  input  logic [63:0] queued,
  input  logic [1:0]  slot_busy,
  input  logic [5:0]  slot_track_0,
  input  logic [5:0]  slot_track_1
);

  localparam logic [7:0] PAGE_PARAM   = 8'h10;
  localparam logic [7:0] PAGE_COMMAND = 8'h30;
  localparam logic [1:0] PAGE_RECORD  = 2'b01;
  localparam logic [3:0] CODE_INIT    = 4'd1;
  localparam logic [3:0] WORD_LAST    = 4'd9;

  localparam logic [1:0] KIND_INIT    = 2'd0;
  localparam logic [1:0] KIND_READ    = 2'd1;
  localparam logic [1:0] KIND_WRITE   = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PARAM,
    PARAM_DATA,
    COMMAND,
    ACK
  } state_t;

  state_t      state;
  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        armed;
  logic [31:0] rdata_next;

  logic [5:0]  track;
  logic        is_param;
  logic        is_command;
  logic        is_record;
  logic [2:0]  status;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // Decode
  // The record window holds track t at 0x4000 + 64t + 4w + k, so its local
  // track sits six bits higher than in the other pages.
  assign is_param   = (addr_q[15:8] == PAGE_PARAM);
  assign is_command = (addr_q[15:8] == PAGE_COMMAND);
  assign is_record  = (addr_q[15:14] == PAGE_RECORD) && (addr_q[5:2] <= WORD_LAST);
  assign track      = (addr_q[15:14] == PAGE_RECORD) ? addr_q[13:8] : addr_q[7:2];

  assign status[0] = queued[track];
  assign status[1] = (slot_busy[0] && slot_track_0 == track)
                  || (slot_busy[1] && slot_track_1 == track);
  assign status[2] = cmd_pending && (cmd_track == track);

  // Access sequence
  // After an acknowledge the request is taken again only once cfg_req has
  // been seen low, because the master drops it a few cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      armed       <= 1'b1;
      cmd_pending <= 1'b0;
      rdata_next  <= '0;
    end else begin
      if (!req_q) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (req_q && armed) begin
            armed      <= 1'b0;
            rdata_next <= '0;
            if (is_param) begin
              state <= PARAM;
            end else if (is_command && !we_q) begin
              rdata_next <= {29'd0, status};
              state      <= ACK;
            end else if (is_command && wdata_q[31:28] == CODE_INIT) begin
              cmd_pending <= 1'b1;
              state       <= COMMAND;
            end else if (is_record) begin
              cmd_pending <= 1'b1;
              state       <= COMMAND;
            end else begin
              state <= ACK;
            end
          end
        end
        PARAM: begin
          if (par_grant) begin
            state <= we_q ? ACK : PARAM_DATA;
          end
        end
        PARAM_DATA: begin
          rdata_next <= {4'd0, par_rdata};
          state      <= ACK;
        end
        COMMAND: begin
          if (cmd_done) begin
            cmd_pending <= 1'b0;
            rdata_next  <= we_q ? 32'd0 : cmd_rdata;
            state       <= ACK;
          end
        end
        ACK: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_q && armed) begin
      cmd_kind  <= is_record ? (we_q ? KIND_WRITE : KIND_READ) : KIND_INIT;
      cmd_track <= track;
      cmd_word  <= addr_q[5:2];
      cmd_part  <= addr_q[1:0];
      cmd_data  <= wdata_q;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= (state == ACK);
      cfg_rdata <= (state == ACK) ? rdata_next : 32'd0;
    end
  end

  assign par_req   = (state == PARAM);
  assign par_we    = we_q;
  assign par_addr  = track;
  assign par_wdata = wdata_q[27:0];

endmodule
