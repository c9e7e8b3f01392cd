// Worker assertions after power-up reset

`timescale 1ps / 100fs

module idle_tb;

  localparam realtime HALF = 519.8;
  localparam int LATENCY = 20;
  localparam int IDLE_CYCLES = 200;
  localparam int SLOTS = 64;
  localparam int DEPTH = 4096;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rst;
  logic         released;
  logic [3:0]   capture_turn;
  logic         issue_capture;
  logic         issue_valid;
  logic [255:0] issue_node;
  logic [47:0]  issue_stub;
  logic [15:0]  issue_cut;
  logic         result_valid;
  logic [3:0]   result_valid_copy;
  logic [255:0] result_node;
  logic         result_failed;

  always #(HALF) clk = !clk;

  // Connect by name, so the bench also builds against a reset_sync without the released port
  reset_sync u_reset (
    .clk,
    .rst_n(core_rst_n),
    .*
  );

  // Rotate the capture turn as the crossbar does, which holds worker 2's turn through reset
  int worker = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_turn <= 4'b0100;
    end else begin
      capture_turn <= {capture_turn[2:0], capture_turn[3]};
    end
  end

  assign issue_capture = capture_turn[worker];

  kalman_worker dut (
    .clk,
    .rst,
    .issue_capture,
    .issue_valid,
    .issue_node,
    .issue_stub,
    .issue_cut,
    .result_valid,
    .result_valid_copy,
    .result_node,
    .result_failed
  );

  // edge bookkeeping
  longint       edge_number = 0;
  longint       rise_base = 64'd1 << 40;
  int           errors = 0;
  int           checked = 0;
  int           index_checks = 0;
  int           shift_checks = 0;
  int           failed_checks = 0;
  bit           valid_phase = 1'b0;
  longint       pending_edge [$];
  logic [255:0] pending_node [$];
  logic         pending_failed [$];
  logic [255:0] expected_node;
  logic         expected_failed;

  // Count the cycles in which the qualified checks of both datapaths are armed
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (!rst && edge_number > rise_base + 3) begin
      index_checks += int'(dut.datapath_phi.phase[1] && dut.valid_stage[1]);
      index_checks += int'(dut.datapath_z.phase[1] && dut.valid_stage[1]);
      shift_checks += int'(dut.datapath_phi.square_load && dut.valid_stage[3]);
      shift_checks += int'(dut.datapath_z.square_load && dut.valid_stage[3]);
      failed_checks += int'(dut.phase[1] && dut.valid_stage[4]);
    end
    if (!rst && edge_number > rise_base + 3 && issue_capture && issue_valid) begin
      pending_edge.push_back(edge_number);
      pending_node.push_back(expected_node);
      pending_failed.push_back(expected_failed);
    end
  end

  // Compare results once the reset is over
  always @(negedge clk) begin
    if (edge_number > rise_base + 3) begin
      if (pending_edge.size() > 0 && pending_edge[0] + longint'(LATENCY) == edge_number) begin
        if (result_valid !== 1'b1 || result_node !== pending_node[0] || result_failed !== pending_failed[0]) begin
          errors++;
          if (errors <= 5) begin
            $display("idle_tb: ERROR result at edge %0d: valid %b failed %b, expected failed %b", edge_number,
                     result_valid, result_failed, pending_failed[0]);
          end
        end
        checked++;
        void'(pending_edge.pop_front());
        void'(pending_node.pop_front());
        void'(pending_failed.pop_front());
      end else if (result_valid !== 1'b0) begin
        errors++;
        if (errors <= 5) begin
          $display("idle_tb: ERROR result_valid %b with no slot due at edge %0d", result_valid, edge_number);
        end
      end
    end
  end

  logic [583:0] vectors [DEPTH];
  logic [31:0]  vector_count [1];
  int           next_vector = 0;

  // Drive garbage on the issue bus, with a vector on the worker's turns in the valid phase
  always @(negedge clk) begin
    issue_valid = 1'b0;
    issue_node = {8{$urandom}};
    issue_stub = 48'({$urandom, $urandom});
    issue_cut = 16'($urandom);
    if (valid_phase && issue_capture === 1'b1 && next_vector < SLOTS) begin
      issue_valid = vectors[next_vector][580];
      issue_node = vectors[next_vector][579:324];
      issue_stub = vectors[next_vector][323:276];
      issue_cut = vectors[next_vector][275:260];
      expected_node = vectors[next_vector][259:4];
      expected_failed = vectors[next_vector][0];
      next_vector++;
    end
  end

  initial begin
    string vector_file;
    int reset_cycles;
    real rise_phase;

    // Keep assertions off through the random power-up state and the reset
    $assertoff;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "idle_tb: no +vectors");
    end
    $readmemh({vector_file.substr(0, vector_file.len() - 5), "_count.hex"}, vector_count);
    $readmemh(vector_file, vectors);
    if ($isunknown(vector_count[0]) || vector_count[0] < SLOTS) begin
      $fatal(1, "idle_tb: fewer than %0d vectors in %s", SLOTS, vector_file);
    end
    void'($value$plusargs("worker=%d", worker));
    reset_cycles = 3 + $urandom_range(5, 0);
    rise_phase = real'($urandom_range(95, 5)) / 100.0;
    $display("idle_tb: worker %0d, power-up state phase %b load %b valid %b", worker, dut.phase, dut.load_q,
             dut.valid_stage);

    // Apply the power-up reset and release it between two edges
    repeat (reset_cycles) begin
      @(posedge clk);
    end
    #(2.0 * HALF * rise_phase);
    core_rst_n = 1'b1;
    rise_base = edge_number;
    $display("idle_tb: core_rst_n rises %0.0f%% into the cycle after edge %0d", 100.0 * rise_phase, rise_base);

    // Turn assertions on for edge 4 after the rise
    repeat (3) begin
      @(posedge clk);
    end
    #(HALF);
    $asserton;
    $display("idle_tb: assertions on from edge %0d", edge_number + 1);

    // Stay idle
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end
    $display("idle_tb: %0d idle cycles done", IDLE_CYCLES);

    // Issue nodes on the worker's turns
    valid_phase = 1'b1;
    wait (next_vector == SLOTS);
    valid_phase = 1'b0;
    repeat (LATENCY + 8) begin
      @(posedge clk);
    end
    #(HALF);
    $display("idle_tb: %0d slots issued, %0d results checked, armed checks index %0d shift %0d failed %0d",
             SLOTS, checked, index_checks, shift_checks, failed_checks);

    if (pending_edge.size() != 0) begin
      errors++;
      $display("idle_tb: ERROR %0d results never arrived", pending_edge.size());
    end
    if (checked == 0 || index_checks == 0 || shift_checks == 0 || failed_checks == 0) begin
      errors++;
      $display("idle_tb: ERROR the valid phase did not arm every qualified check");
    end
    if (errors != 0) begin
      $display("IDLE ASSERTIONS FAIL");
      $fatal(1, "idle_tb: %0d errors", errors);
    end
    $display("IDLE ASSERTIONS PASS");
    $finish;
  end

  initial begin
    #2us;
    $display("IDLE ASSERTIONS FAIL");
    $fatal(1, "idle_tb: watchdog expired");
  end

endmodule
