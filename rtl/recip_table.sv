// Reciprocal seed table

module recip_table (
  input  logic [7:0]  index,
  output logic [15:0] value
);

  function automatic logic [15:0] entry(input int position);
    return 16'((33'd1 << 25) / (2 * position + 513));
  endfunction

  // OR together every entry under its own index decode
  // The decodes exclude each other, so no entry has priority and synthesis builds a tree rather than a chain.
  always_comb begin
    value = 16'h0;
    for (int position = 0; position < 256; position++) begin
      value = value | ({16{index == 8'(position)}} & entry(position));
    end
  end

endmodule
