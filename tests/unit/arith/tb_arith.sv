// ---------------------------------------------------------------------------
// tb_arith.sv : unit bench of the boundary and rotation processors
// ---------------------------------------------------------------------------

module tb_arith
  import kfp_pkg::BP_LATENCY, kfp_pkg::RP_LATENCY, kfp_pkg::INV_W;
#(
  parameter int FOLD = 2
);

  localparam int VECTOR_MAX  = 65536;
  localparam int ROT_LATENCY = 5 + FOLD;

  logic clk;
  logic rst_n;
  int   cycle = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [131:0] boundary_vector [VECTOR_MAX];
  logic [199:0] rotator_vector  [VECTOR_MAX];
  int           boundary_count;
  int           rotator_count;
  string        folder;

  initial begin
    int handle;
    int fields;
    if (FOLD == kfp_pkg::FOLD && ROT_LATENCY != RP_LATENCY) begin
      $fatal(1, "RP_LATENCY %0d differs from the rotator's %0d", RP_LATENCY, ROT_LATENCY);
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    handle = $fopen({folder, "/count.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/count.txt", folder);
    end
    fields = $fscanf(handle, "%d %d", boundary_count, rotator_count);
    $fclose(handle);
    if (fields != 2 || boundary_count < 1 || rotator_count < 1 || boundary_count > VECTOR_MAX
        || rotator_count > VECTOR_MAX) begin
      $fatal(1, "bad vector counts in %s/count.txt", folder);
    end
    $readmemh({folder, "/boundary.hex"}, boundary_vector, 0, boundary_count - 1);
    $readmemh({folder, "/rotator.hex"}, rotator_vector, 0, rotator_count - 1);
  end

  // -------------------------------------------------------------------------
  // Units under test
  // -------------------------------------------------------------------------

  logic             boundary_in_valid;
  logic [15:0]      boundary_in_a;
  logic [31:0]      boundary_in_b;
  logic [7:0]       boundary_in_tag;
  logic             boundary_out_valid;
  logic [15:0]      boundary_out_c;
  logic [31:0]      boundary_out_s;
  logic [15:0]      boundary_out_r;
  logic [INV_W-1:0] boundary_out_inv;
  logic [7:0]       boundary_out_tag;

  kfp_boundary u_boundary (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (boundary_in_valid),
    .in_a      (boundary_in_a),
    .in_b      (boundary_in_b),
    .in_tag    (boundary_in_tag),
    .out_valid (boundary_out_valid),
    .out_c     (boundary_out_c),
    .out_s     (boundary_out_s),
    .out_r     (boundary_out_r),
    .out_inv   (boundary_out_inv),
    .out_tag   (boundary_out_tag)
  );

  logic             rotator_in_valid;
  logic [1:0]       rotator_in_op;
  logic [31:0]      rotator_in_p;
  logic [31:0]      rotator_in_q;
  logic [15:0]      rotator_in_c;
  logic [31:0]      rotator_in_s;
  logic [INV_W-1:0] rotator_in_inv;
  logic [7:0]       rotator_in_tag;
  logic             rotator_out_valid;
  logic [31:0]      rotator_out_p;
  logic [31:0]      rotator_out_q;
  logic [7:0]       rotator_out_tag;

  kfp_rotator #(
    .FOLD (FOLD)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotator_in_valid),
    .in_op     (rotator_in_op),
    .in_p      (rotator_in_p),
    .in_q      (rotator_in_q),
    .in_c      (rotator_in_c),
    .in_s      (rotator_in_s),
    .in_inv    (rotator_in_inv),
    .in_tag    (rotator_in_tag),
    .out_valid (rotator_out_valid),
    .out_p     (rotator_out_p),
    .out_q     (rotator_out_q),
    .out_tag   (rotator_out_tag)
  );

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  int boundary_issue_index [$];
  int boundary_issue_cycle [$];
  int rotator_issue_index  [$];
  int rotator_issue_cycle  [$];
  int boundary_next;
  int rotator_next;
  bit boundary_done;
  bit rotator_done;
  bit after_reset;

  // Reset changes one step after the rising edge, so that the drivers and
  // the checks on the falling edge never race with it.
  initial begin
    rst_n = 1'b0;
    after_reset = 1'b0;
    boundary_in_valid = 1'b0;
    rotator_in_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // second reset in mid-traffic, then an operation in the first cycle after it
    wait (boundary_next >= boundary_count / 2);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    after_reset = 1'b1;
  end

  // one operation a cycle at most, with random gaps
  initial begin
    boundary_next = 0;
    boundary_done = 1'b0;
    wait (rst_n === 1'b1);
    while (boundary_next < boundary_count) begin
      @(negedge clk);
      if (rst_n === 1'b1 && (after_reset || $urandom_range(0, 7) != 0)) begin
        boundary_in_valid = 1'b1;
        boundary_in_a = boundary_vector[boundary_next][131:116];
        boundary_in_b = boundary_vector[boundary_next][115:84];
        boundary_in_tag = 8'(boundary_next);
        boundary_issue_index.push_back(boundary_next);
        boundary_issue_cycle.push_back(cycle);
        boundary_next++;
      end else begin
        boundary_in_valid = 1'b0;
        boundary_in_a = 16'($urandom);
        boundary_in_b = $urandom;
      end
    end
    @(negedge clk);
    boundary_in_valid = 1'b0;
    boundary_done = 1'b1;
  end

  // one operation every FOLD cycles at most, with random gaps
  initial begin
    int idle;
    rotator_next = 0;
    idle = FOLD;
    rotator_done = 1'b0;
    wait (rst_n === 1'b1);
    while (rotator_next < rotator_count) begin
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        rotator_in_valid = 1'b0;
        idle = FOLD;
      end else if (idle >= FOLD && (after_reset || $urandom_range(0, 7) != 0)) begin
        rotator_in_valid = 1'b1;
        rotator_in_op = rotator_vector[rotator_next][197:196];
        rotator_in_p = rotator_vector[rotator_next][195:164];
        rotator_in_q = rotator_vector[rotator_next][163:132];
        rotator_in_c = rotator_vector[rotator_next][131:116];
        rotator_in_s = rotator_vector[rotator_next][115:84];
        rotator_in_inv = rotator_vector[rotator_next][83:64];
        rotator_in_tag = 8'(rotator_next);
        rotator_issue_index.push_back(rotator_next);
        rotator_issue_cycle.push_back(cycle);
        rotator_next++;
        idle = 1;
      end else begin
        rotator_in_valid = 1'b0;
        rotator_in_p = $urandom;
        rotator_in_q = $urandom;
        idle++;
      end
    end
    @(negedge clk);
    rotator_in_valid = 1'b0;
    rotator_done = 1'b1;
  end

  always @(negedge clk) begin
    if (after_reset && rst_n === 1'b1) begin
      after_reset <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int boundary_checked;
  int rotator_checked;
  int boundary_lost;
  int rotator_lost;
  int reset_edges;
  int errors;

  initial begin
    boundary_checked = 0;
    rotator_checked = 0;
    boundary_lost = 0;
    rotator_lost = 0;
    reset_edges = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    reset_edges <= (rst_n === 1'b1) ? 0 : reset_edges + 1;
  end

  // an operation still in flight when reset is seen must never come out
  always @(negedge clk) begin
    if (reset_edges > 0 && (boundary_out_valid !== 1'b0 || rotator_out_valid !== 1'b0)) begin
      $display("ERROR output valid during reset");
      errors++;
    end

    if (boundary_out_valid === 1'b1) begin
      if (boundary_issue_index.size() == 0) begin
        $display("ERROR boundary output without an operation");
        errors++;
      end else begin
        int index;
        int issued;
        logic [131:0] vector;
        index = boundary_issue_index.pop_front();
        issued = boundary_issue_cycle.pop_front();
        vector = boundary_vector[index];
        if (cycle - issued != BP_LATENCY) begin
          $display("ERROR boundary vector %0d: latency %0d, expected %0d", index, cycle - issued, BP_LATENCY);
          errors++;
        end
        if ({boundary_out_c, boundary_out_s, boundary_out_r, boundary_out_inv} !== vector[83:0]
            || boundary_out_tag !== 8'(index)) begin
          $display("ERROR boundary vector %0d: a %h b %h gives c %h s %h r %h inv %h tag %h, expected %h",
                 index, vector[131:116], vector[115:84], boundary_out_c, boundary_out_s,
                 boundary_out_r, boundary_out_inv, boundary_out_tag, vector[83:0]);
          errors++;
        end
        boundary_checked++;
      end
    end

    if (rotator_out_valid === 1'b1) begin
      if (rotator_issue_index.size() == 0) begin
        $display("ERROR rotator output without an operation");
        errors++;
      end else begin
        int index;
        int issued;
        logic [199:0] vector;
        index = rotator_issue_index.pop_front();
        issued = rotator_issue_cycle.pop_front();
        vector = rotator_vector[index];
        if (cycle - issued != ROT_LATENCY) begin
          $display("ERROR rotator vector %0d: latency %0d, expected %0d", index, cycle - issued, ROT_LATENCY);
          errors++;
        end
        if ({rotator_out_p, rotator_out_q} !== vector[63:0] || rotator_out_tag !== 8'(index)) begin
          $display("ERROR rotator vector %0d: op %0d p %h q %h c %h s %h inv %h gives p %h q %h tag %h, expected %h",
                 index, vector[197:196], vector[195:164], vector[163:132], vector[131:116],
                 vector[115:84], vector[83:64], rotator_out_p, rotator_out_q, rotator_out_tag,
                 vector[63:0]);
          errors++;
        end
        rotator_checked++;
      end
    end

    if (rst_n !== 1'b1) begin
      boundary_lost += boundary_issue_index.size();
      rotator_lost += rotator_issue_index.size();
      boundary_issue_index.delete();
      boundary_issue_cycle.delete();
      rotator_issue_index.delete();
      rotator_issue_cycle.delete();
    end
  end

  initial begin
    wait (boundary_done && rotator_done);
    repeat (BP_LATENCY + ROT_LATENCY + 4) @(posedge clk);
    if (boundary_checked + boundary_lost != boundary_count
        || rotator_checked + rotator_lost != rotator_count) begin
      $display("ERROR checked %0d and lost %0d of %0d boundary, checked %0d and lost %0d of %0d rotator vectors",
               boundary_checked, boundary_lost, boundary_count, rotator_checked, rotator_lost,
               rotator_count);
      errors++;
    end
    if (boundary_lost == 0 || rotator_lost == 0) begin
      $display("ERROR the reset in mid-traffic met no operation in flight");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "ARITH FAIL fold %0d: %0d errors", FOLD, errors);
    end
    $display("ARITH PASS fold %0d: %0d boundary and %0d rotator vectors, %0d and %0d lost to the reset, latencies %0d and %0d",
             FOLD, boundary_checked, rotator_checked, boundary_lost, rotator_lost, BP_LATENCY,
             ROT_LATENCY);
    $finish;
  end

endmodule
