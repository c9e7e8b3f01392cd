// Parked node store

module parked_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         write,
    input  logic         read,
    input  logic [5:0]   row,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    sram_64x256 u_sram (
        .clk       (clk),
        .enable    (write | read),
        .write     (write),
        .address   (row),
        .write_data(write_data),
        .read_data (read_data)
    );

    // Check the single port
    one_access_per_cycle: assert property (@(posedge clk) disable iff (rst) !(write && read));

endmodule
