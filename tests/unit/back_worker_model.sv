// Worker model for the back-end unit test

// The update is a simplified one with the worker's timing: the stub's low byte is
// the chi-square increment, and the stub's phi and z are added to phi0 and z0.
module back_worker_model (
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

    localparam int DEPTH = 21;

    logic [257:0] stage [DEPTH];
    logic [255:0] updated;
    logic [15:0]  increment;
    logic         failed;
    logic [16:0]  chi2_sum;

    // Apply the simplified update
    always_comb begin
        increment = {8'd0, issue_stub[7:0]};
        failed = increment > issue_cut;
        chi2_sum = {1'b0, issue_node[195:180]} + {1'b0, increment};
        updated = issue_node;
        if (!failed) begin
            updated[17:0] = issue_node[17:0] + issue_stub[17:0];
            updated[53:36] = issue_node[53:36] + issue_stub[35:18];
            updated[89:72] = issue_node[89:72] + 18'd1;
            updated[195:180] = chi2_sum[16] ? 16'hffff : chi2_sum[15:0];
            updated[198:196] = issue_node[198:196] + 3'd1;
        end
    end

    // Delay the result by 20 edges after the capture
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int index = 0; index < DEPTH; index++) begin
                stage[index] <= '0;
            end
        end else begin
            stage[0] <= issue_capture ? {issue_valid, failed, updated} : '0;
            for (int index = 1; index < DEPTH; index++) begin
                stage[index] <= stage[index - 1];
            end
        end
    end

    assign result_valid = stage[DEPTH - 1][257];
    assign result_valid_copy = {4{result_valid}};
    assign result_failed = stage[DEPTH - 1][256];
    assign result_node = stage[DEPTH - 1][255:0];

endmodule
