// Kogge-Stone carry-propagate adder

module prefix_adder #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // Combine groups at doubling distance
  always_comb begin
    generate_bits[0] = a & b;
    propagate_bits[0] = a ^ b;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
          propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
        end else begin
          generate_bits[level+1][i] = generate_bits[level][i];
          propagate_bits[level+1][i] = propagate_bits[level][i];
        end
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
