// 64x256 single-port SRAM model

module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [64];

    // Write, or read into the output register
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
