// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than modelled, so synthesis keeps a true ICG for the clock tree and the
  // simulators take the kit's own Verilog model of it, which Verilator runs without a race.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
