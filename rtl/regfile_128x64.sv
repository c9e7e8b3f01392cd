// Reorder buffer register file wrapper

module regfile_128x64 (
    input  logic        clk,
    input  logic        read,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // Both ports run on the core clock
    fakeregfile_128x64 u_macro (
        .rclk     (clk),
        .ren_in   (read),
        .raddr_in (read_address),
        .rdata_out(read_data),
        .wclk     (clk),
        .wen_in   (write),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in (write_mask)
    );

endmodule
