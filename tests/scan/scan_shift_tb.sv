// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every chain of a stitched partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  CYCLES = 2 * LONGEST + 2;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  `include "dut.svh"

  // Walking one whose gap grows by one after every one (ones at the
  // triangular numbers), started at the chain's number. No error of length
  // and no crossing between chains repeats it inside the window checked.
  function automatic logic stream(int chain, int position);
    int offset = position - chain;
    if (offset < 0) return 1'b0;
    for (int n = 0; n * (n + 1) / 2 <= offset; n++) begin
      if (n * (n + 1) / 2 == offset) return 1'b1;
    end
    return 1'b0;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  int failed;

  // After `cycle` rising edges the last flop of a chain of length L holds
  // the bit shifted in L edges before, once for every QN on the way.
  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stream(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("scan_out[%0d] at cycle %0d: %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d %s checked %0d errors %0d first_error %0d", chain,
               LENGTH[chain], INVERTED[chain] ? "inverted" : "true", checked[chain],
               errors[chain], first_error[chain]);
      if (errors[chain] != 0 || checked[chain] <= LENGTH[chain]) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d shift cycles", PARTITION, CHAINS, CYCLES);
    end else begin
      $error("SCAN FAIL %s: %0d of %0d chains, %0d shift cycles", PARTITION, failed, CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
