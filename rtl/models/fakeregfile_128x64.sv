// 128x64 register file model

module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic        wclk,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];

    // Write the bits whose mask is set
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Register the read word, which misses a write at the same edge
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
