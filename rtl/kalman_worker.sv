// Kalman worker

module kalman_worker (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_capture,
  input  logic         issue_valid,
  input  logic [255:0] issue_node,
  input  logic [47:0]  issue_stub,
  input  logic [15:0]  issue_cut,
  output logic         result_valid,
  output logic [3:0]   result_valid_copy,
  output logic [255:0] result_node,
  output logic         result_failed
);

  logic [3:0]  phase;
  logic [6:0]  load_q;
  logic [3:0]  stage_load;
  logic [2:0]  result_load;
  logic [4:0]  valid_stage;
  logic [75:0] carry_stage [5];
  logic [15:0] cut_stage [5];
  logic [15:0] increment_q;
  logic [6:0]  failed_q;
  logic [15:0] chi2_q;

  logic [16:0] chi_phi;
  logic [16:0] chi_z;
  logic [89:0] state_phi;
  logic [89:0] state_z;
  logic [17:0] chi_total;
  logic [16:0] chi2_total;
  logic [15:0] chi2_old;
  logic [2:0]  hits_old;

  // Track the slot phase
  // Phase k is high k + 1 cycles after a capture cycle, so phase 3 lines up
  // with the next capture and marks every stage boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 4'h0;
    end else begin
      phase <= {phase[2:0], issue_capture};
    end
  end

  // Copy the phase for each register group
  // The copies split the enables of the stage and result registers. Each
  // sits in its own block with the keep attribute, because synthesis merges
  // equal flops.
  for (genvar copy = 0; copy < 7; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        load_q[copy] <= 1'b0;
      end else begin
        load_q[copy] <= phase[2];
      end
    end
  end

  assign {result_load, stage_load} = load_q;

  // Capture and carry the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 5'h0;
    end else begin
      if (issue_capture) begin
        valid_stage[0] <= issue_valid;
      end
      for (int stage = 1; stage < 5; stage++) begin
        if (stage_load[stage-1]) begin
          valid_stage[stage] <= valid_stage[stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_capture) begin
      carry_stage[0] <= issue_node[255:180];
      cut_stage[0] <= issue_cut;
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (stage_load[stage-1]) begin
        carry_stage[stage] <= carry_stage[stage-1];
        cut_stage[stage] <= cut_stage[stage-1];
      end
    end
  end

  update_datapath #(
    .VARIANCE(18'd16)
  ) datapath_phi (
    .clk,
    .rst,
    .capture(issue_capture),
    .stage_valid(valid_stage),
    .state_in({issue_node[125:72], issue_node[35:0]}),
    .measurement_in(issue_stub[17:0]),
    .radius_in(issue_stub[47:36]),
    .failed(failed_q[2:0]),
    .chi(chi_phi),
    .state_out(state_phi)
  );

  update_datapath #(
    .VARIANCE(18'd64)
  ) datapath_z (
    .clk,
    .rst,
    .capture(issue_capture),
    .stage_valid(valid_stage),
    .state_in({issue_node[179:126], issue_node[71:36]}),
    .measurement_in(issue_stub[35:18]),
    .radius_in(issue_stub[47:36]),
    .failed(failed_q[5:3]),
    .chi(chi_z),
    .state_out(state_z)
  );

  // Merge the increments and apply the cut
  assign chi_total = {1'b0, chi_phi} + {1'b0, chi_z};
  assign chi2_old = carry_stage[4][15:0];
  assign hits_old = carry_stage[4][18:16];
  assign chi2_total = {1'b0, chi2_old} + {1'b0, increment_q};

  always_ff @(posedge clk) begin
    increment_q <= (chi_total[17:16] != 2'h0) ? 16'hffff : chi_total[15:0];
  end

  // Hold the cut decision in seven copies
  // Three copies select a third of each datapath's state and one the
  // result fields, and keep stops synthesis from merging them.
  for (genvar copy = 0; copy < 7; copy++) begin : g_failed
    (* keep *)
    always_ff @(posedge clk) begin
      if (phase[0]) begin
        failed_q[copy] <= increment_q > cut_stage[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      chi2_q <= chi2_total[16] ? 16'hffff : chi2_total[15:0];
    end
  end

  // Load the result
  // The valid flag has a copy for each quarter of the node word, which the
  // crossbar's merge selects with it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= phase[3] & valid_stage[4];
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_result_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        result_valid_copy[quarter] <= 1'b0;
      end else begin
        result_valid_copy[quarter] <= phase[3] & valid_stage[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_load[0]) begin
      result_node[35:0] <= state_phi[35:0];
      result_node[125:72] <= state_phi[89:36];
    end
    if (result_load[1]) begin
      result_node[71:36] <= state_z[35:0];
      result_node[179:126] <= state_z[89:36];
    end
    if (result_load[2]) begin
      result_node[195:180] <= failed_q[6] ? chi2_old : chi2_q;
      result_node[198:196] <= failed_q[6] ? hits_old : hits_old + 3'd1;
      result_node[255:199] <= carry_stage[4][75:19];
      result_failed <= failed_q[6];
    end
  end

  // Check the copies
  failed_copies_agree: assert property (@(posedge clk) disable iff (rst)
    phase[1] && valid_stage[4] |-> failed_q == {7{failed_q[0]}});
  valid_copies_agree: assert property (@(posedge clk) disable iff (rst)
    result_valid_copy == {4{result_valid}});

endmodule
