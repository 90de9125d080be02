// ---------------------------------------------------------------------------
// kfp_pred_cfg.sv : configuration slave for the BEAMS registers
// ---------------------------------------------------------------------------

module kfp_pred_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // beam SRAM access through the basis unit
  output logic        beam_request,
  output logic        beam_write,
  output logic [7:0]  beam_track,
  output logic [63:0] beam_wdata,
  input  logic        beam_grant,
  input  logic [63:0] beam_rdata
);

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_we;
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------
  // A 32-bit write reads the 64-bit word, merges its half and writes it back.
  // After the acknowledge the slave waits for the request to fall, because
  // the registered request stays high for a cycle or more after the pulse.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    MERGE,
    WRITE,
    RELEASE
  } state_t;

  state_t      state;
  logic        beams_region;
  logic        half;
  logic [63:0] merged;

  always_comb begin
    beams_region = address[15:9] == 7'h10;
    half = address[0];
    beam_request = (state == READ) || (state == WRITE);
    beam_write = state == WRITE;
    beam_track = address[8:1];
    beam_wdata = merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE : begin
          if (request) begin
            if (beams_region) begin
              state <= READ;
            end else begin
              cfg_ack <= rst_port_n;
              cfg_rdata <= 32'd0;
              state <= RELEASE;
            end
          end
        end

        READ : begin
          if (beam_grant) begin
            state <= MERGE;
          end
        end

        MERGE : begin
          if (write) begin
            state <= WRITE;
          end else begin
            cfg_ack <= rst_port_n;
            cfg_rdata <= half ? beam_rdata[63:32] : beam_rdata[31:0];
            state <= RELEASE;
          end
        end

        WRITE : begin
          if (beam_grant) begin
            cfg_ack <= rst_port_n;
            cfg_rdata <= 32'd0;
            state <= RELEASE;
          end
        end

        RELEASE : begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      merged <= half ? {wdata, beam_rdata[31:0]} : {beam_rdata[63:32], wdata};
    end
  end

endmodule
