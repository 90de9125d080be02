// ---------------------------------------------------------------------------
// kfp_wf_select.sv : registered one-hot operand select of the working factor
// ---------------------------------------------------------------------------

module kfp_wf_select
  import kfp_array_pkg::*;
#(
  parameter int                   WIDTH = 32,
  parameter logic [SOURCES-1:0]   USED  = '1
) (
  input  logic             clk,
  input  addr_t            address,
  input  logic [31:0]      source [SOURCES],
  output logic [WIDTH-1:0] value
);

  // Decode in the issue cycle, select in the next: the AND-OR tree then
  // starts from a register and stays within one cycle. The select follows
  // the address every cycle, which changes only when an op issues.
  logic [SOURCES-1:0] select;

  for (genvar k = 0; k < SOURCES; k++) begin : g_select
    if (USED[k]) begin : g_used
      always_ff @(posedge clk) begin
        select[k] <= (address == addr_t'(k));
      end
    end else begin : g_unused
      assign select[k] = 1'b0;
    end
  end

  always_comb begin
    value = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (select[k]) begin
        value = value | source[k][WIDTH-1:0];
      end
    end
  end

endmodule
