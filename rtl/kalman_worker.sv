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
  output logic [255:0] result_node,
  output logic         result_failed
);

  logic [3:0]  phase;
  logic [4:0]  valid_stage;
  logic [75:0] carry_stage [5];
  logic [15:0] cut_stage [5];
  logic [15:0] increment_q;
  logic        failed_q;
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

  // Capture and carry the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 5'h0;
    end else begin
      if (issue_capture) begin
        valid_stage[0] <= issue_valid;
      end
      if (phase[3]) begin
        valid_stage[4:1] <= valid_stage[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_capture) begin
      carry_stage[0] <= issue_node[255:180];
      cut_stage[0] <= issue_cut;
    end
    if (phase[3]) begin
      for (int stage = 1; stage < 5; stage++) begin
        carry_stage[stage] <= carry_stage[stage-1];
        cut_stage[stage] <= cut_stage[stage-1];
      end
    end
  end

  update_datapath #(
    .VARIANCE(18'd16)
  ) datapath_phi (
    .clk,
    .phase,
    .capture(issue_capture),
    .state_in({issue_node[125:72], issue_node[35:0]}),
    .measurement_in(issue_stub[17:0]),
    .radius_in(issue_stub[47:36]),
    .failed(failed_q),
    .chi(chi_phi),
    .state_out(state_phi)
  );

  update_datapath #(
    .VARIANCE(18'd64)
  ) datapath_z (
    .clk,
    .phase,
    .capture(issue_capture),
    .state_in({issue_node[179:126], issue_node[71:36]}),
    .measurement_in(issue_stub[35:18]),
    .radius_in(issue_stub[47:36]),
    .failed(failed_q),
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
    if (phase[0]) begin
      failed_q <= increment_q > cut_stage[4];
      chi2_q <= chi2_total[16] ? 16'hffff : chi2_total[15:0];
    end
  end

  // Load the result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= phase[3] & valid_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      result_node[35:0] <= state_phi[35:0];
      result_node[71:36] <= state_z[35:0];
      result_node[125:72] <= state_phi[89:36];
      result_node[179:126] <= state_z[89:36];
      result_node[195:180] <= failed_q ? chi2_old : chi2_q;
      result_node[198:196] <= failed_q ? hits_old : hits_old + 3'd1;
      result_node[255:199] <= carry_stage[4][75:19];
      result_failed <= failed_q;
    end
  end

endmodule
