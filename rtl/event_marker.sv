// Event marker register

module event_marker (
  input  logic       clk,
  input  logic       sync_in,
  input  logic [7:0] number_in,
  output logic       sync_out,
  output logic [7:0] number_out
);

  always_ff @(posedge clk) begin
    sync_out <= sync_in;
    number_out <= number_in;
  end

endmodule
