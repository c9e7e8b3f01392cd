// Kalman worker unit testbench

`timescale 1ns / 1ps

module worker_tb;

  localparam int DEPTH = 1 << 16;
  localparam int LATENCY = 20;
  localparam int SEGMENTS = 8;

  typedef struct {
    longint      edge_number;
    logic [255:0] node;
    logic        failed;
  } expected_t;

  logic         clk = 1'b0;
  logic         rst;
  logic         issue_capture;
  logic         issue_valid;
  logic [255:0] issue_node;
  logic [47:0]  issue_stub;
  logic [15:0]  issue_cut;
  logic         result_valid;
  logic [3:0]   result_valid_copy;
  logic [255:0] result_node;
  logic         result_failed;

  logic [583:0] vectors [DEPTH];
  logic [31:0]  vector_count [1];
  expected_t    pending [$];
  expected_t    slot_expected;
  longint       edge_number = 0;
  int           checked = 0;
  int           failures = 0;
  int           failed_results = 0;
  int           flushed = 0;
  int           next_vector = 0;
  string        vector_file;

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

  always #0.5198 clk = ~clk;

  // Record captures and drop slots lost to a reset
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst) begin
      flushed += pending.size();
      pending.delete();
    end else if (issue_capture && issue_valid) begin
      pending.push_back('{edge_number, slot_expected.node, slot_expected.failed});
    end
  end

  // Compare every output cycle with the expected slot
  always @(negedge clk) begin
    if (!rst && result_valid_copy !== {4{result_valid}}) begin
      failures++;
      if (failures <= 10) begin
        $display("worker_tb: result_valid_copy %b against result_valid %b at edge %0d", result_valid_copy,
                 result_valid, edge_number);
      end
    end
    if (pending.size() > 0 && pending[0].edge_number + longint'(LATENCY) == edge_number) begin
      if (result_valid !== 1'b1 || result_node !== pending[0].node || result_failed !== pending[0].failed) begin
        failures++;
        if (failures <= 10) begin
          $display("worker_tb: MISMATCH at edge %0d: valid %b failed %b expected %b", edge_number, result_valid,
                   result_failed, pending[0].failed);
          $display("worker_tb:   got      %h", result_node);
          $display("worker_tb:   expected %h", pending[0].node);
        end
      end
      checked++;
      failed_results += int'(pending[0].failed);
      void'(pending.pop_front());
    end else if (result_valid !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("worker_tb: unexpected result_valid at edge %0d", edge_number);
      end
    end
  end

  task automatic drive_junk();
    issue_valid = 1'(($urandom & 1));
    issue_node = {8{$urandom}};
    issue_stub = 48'({$urandom, $urandom});
    issue_cut = 16'($urandom);
  endtask

  // Present one slot, then idle cycles up to the next capture
  task automatic drive_slot(input bit from_file, input int idle);
    issue_capture = 1'b1;
    if (from_file && next_vector < int'(vector_count[0])) begin
      issue_valid = vectors[next_vector][580];
      issue_node = vectors[next_vector][579:324];
      issue_stub = vectors[next_vector][323:276];
      issue_cut = vectors[next_vector][275:260];
      slot_expected.node = vectors[next_vector][259:4];
      slot_expected.failed = vectors[next_vector][0];
      next_vector++;
    end else begin
      drive_junk();
      issue_valid = 1'b0;
    end
    repeat (idle) begin
      @(negedge clk);
      issue_capture = 1'b0;
      drive_junk();
    end
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/worker/worker_vectors.hex";
    end
    $readmemh({vector_file.substr(0, vector_file.len() - 5), "_count.hex"}, vector_count);
    $readmemh(vector_file, vectors);
    if ($isunknown(vector_count[0]) || vector_count[0] == 0) begin
      $fatal(1, "worker_tb: no vectors in %s", vector_file);
    end
    $display("worker_tb: %0d slots from %s", vector_count[0], vector_file);

    rst = 1'b1;
    issue_capture = 1'b0;
    drive_junk();
    @(negedge clk);

    // Run segments with every capture phase after reset
    // Odd segments end with a reset while slots are in flight.
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int slots;

      // Skip the gaps ahead, so that every segment starts with a valid slot
      // and a capture in the first cycle after reset is checked.
      while (next_vector < int'(vector_count[0]) && vectors[next_vector][580] !== 1'b1) begin
        next_vector++;
      end
      slots = (int'(vector_count[0]) - next_vector) / (SEGMENTS - segment);
      rst = 1'b1;
      repeat (3 + segment) begin
        issue_capture = 1'(($urandom & 1));
        drive_junk();
        @(negedge clk);
      end
      rst = 1'b0;
      issue_capture = 1'b0;
      repeat (segment % 4) begin
        drive_junk();
        @(negedge clk);
      end
      $display("worker_tb: segment %0d, capture offset %0d, %0d slots", segment, segment % 4, slots);
      for (int slot = 0; slot < slots - 1; slot++) begin
        drive_slot(1'b1, 3);
      end
      if (segment % 2 == 1 && segment != SEGMENTS - 1) begin
        drive_slot(1'b1, segment % 4);
      end else begin
        drive_slot(1'b1, 3);
        repeat (LATENCY / 4 + 2) begin
          drive_slot(1'b0, 3);
        end
        if (pending.size() != 0) begin
          $fatal(1, "worker_tb: %0d results never arrived", pending.size());
        end
      end
      $display("worker_tb: %0d checked, %0d mismatches, %0d lost to reset", checked, failures, flushed);
    end

    $display("worker_tb: %0d results checked, %0d failed the cut, %0d mismatches", checked, failed_results, failures);
    if (failures != 0 || checked == 0) begin
      $fatal(1, "worker_tb: FAIL");
    end
    $display("%0d passed, %0d failed", checked, failures);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "worker_tb: watchdog expired");
  end

endmodule
