// Two-stage 18 x 18 multiplier

module multiplier_18x18 (
  input  logic        clk,
  input  logic [17:0] multiplicand,
  input  logic [26:0] multiplier_digits,
  input  logic [17:0] addend,
  input  logic [35:0] offset,
  output logic [35:0] product
);

  logic [18:0] multiplicand_one;
  logic [18:0] multiplicand_two;
  logic [8:0]  negate;
  logic [35:0] rows [12];
  logic [35:0] level1 [8];
  logic [35:0] level2 [6];
  logic [35:0] level3 [4];
  logic [35:0] level4 [3];
  logic [35:0] level5 [2];
  logic [35:0] sum_q;
  logic [35:0] carry_q;

  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    return {carry, sum};
  endfunction

  assign multiplicand_one = {multiplicand[17], multiplicand};
  assign multiplicand_two = {multiplicand, 1'b0};

  // Booth radix-4 partial products
  // The multiplier arrives as nine digits {negate, two, one}, lowest first.
  // Each row carries its sign inverted plus a one above it, which with the
  // one at bit 18 of the last row replaces every sign extension.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [18:0] selected;
      logic [18:0] partial;
      negate[i] = multiplier_digits[3*i+2];
      selected = ({19{multiplier_digits[3*i]}} & multiplicand_one)
               | ({19{multiplier_digits[3*i+1]}} & multiplicand_two);
      partial = selected ^ {19{negate[i]}};
      rows[i] = 36'(({1'b1, ~partial[18], partial[17:0]}) << (2 * i));
      if (i > 0) begin
        rows[i][2*i-2] = negate[i-1];
      end
    end
    rows[9] = 36'h0;
    rows[9][18] = 1'b1;
    rows[9][16] = negate[8];
    rows[10] = {{6{addend[17]}}, addend, 12'h0};
    rows[11] = offset;
  end

  // Reduce twelve rows to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  // Register the redundant pair
  always_ff @(posedge clk) begin
    sum_q <= level5[0];
    carry_q <= level5[1];
  end

  prefix_adder #(.WIDTH(36)) final_adder (
    .a(sum_q),
    .b(carry_q),
    .sum(product)
  );

endmodule
