// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released,
  output logic rst
);

  // synchronize the port
  sync_cell u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  // distribute
  always_ff @(posedge clk) begin
    rst <= !released;
  end

endmodule
