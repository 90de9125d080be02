// ---------------------------------------------------------------------------
// kfp_pred_return.sv : tile return ports and round-robin arbiter
// ---------------------------------------------------------------------------

module kfp_pred_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,

  input  logic [3:0]        ret_valid,
  output logic [3:0]        ret_ready,
  input  logic [3:0][255:0] ret_state,
  input  logic [3:0][5:0]   ret_track,
  input  logic [3:0][11:0]  ret_coef,

  output logic              sel_valid,
  input  logic              sel_lock,
  input  logic              sel_take,
  output logic [255:0]      sel_state,
  output logic [7:0]        sel_track,
  output logic [11:0]       sel_coef
);

  // -------------------------------------------------------------------------
  // Holding registers
  // -------------------------------------------------------------------------
  logic [3:0]   full;
  logic [3:0]   full_next;
  logic [3:0]   load;
  logic [3:0]   release_port;
  logic [3:0][255:0] hold_state;
  logic [3:0][5:0]   hold_track;
  logic [3:0][11:0]  hold_coef;

  always_comb begin
    load = ret_valid & ret_ready;
    full_next = (full & ~release_port) | load;
  end

  // Ready is a flop, so a port takes at most one return every second cycle.
  // It also follows the unregistered reset, so that no transfer completes
  // on the edge at which the registered reset clears the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 4'b0;
      ret_ready <= 4'b0;
    end else begin
      full <= full_next;
      ret_ready <= ~full_next & {4{rst_port_n}};
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_hold
    always_ff @(posedge clk) begin
      if (load[port]) begin
        hold_state[port] <= ret_state[port];
        hold_track[port] <= ret_track[port];
        hold_coef[port] <= ret_coef[port];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Round-robin choice
  // -------------------------------------------------------------------------
  logic [1:0] next_port;
  logic [1:0] grant;
  logic [1:0] candidate;
  logic       found;

  always_comb begin
    grant = next_port;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = next_port + 2'(offset);
      if (!found && full[candidate]) begin
        grant = candidate;
        found = 1'b1;
      end
    end
  end

  // The transition locks the choice while it forms the powers, and the port
  // is released only when the lanes take the state from its register.
  logic       locked;
  logic [1:0] locked_port;
  logic [1:0] chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (sel_take) begin
      locked <= 1'b0;
    end else if (sel_lock) begin
      locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_lock) begin
      locked_port <= grant;
    end
  end

  always_comb begin
    chosen = locked ? locked_port : grant;
    release_port = 4'b0;
    if (sel_take) begin
      release_port[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port <= 2'd0;
    end else if (sel_take) begin
      next_port <= chosen + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Selected return
  // -------------------------------------------------------------------------
  always_comb begin
    sel_valid = found;
    sel_state = hold_state[chosen];
    sel_track = {hold_track[chosen], chosen};
    sel_coef = hold_coef[chosen];
  end

endmodule
