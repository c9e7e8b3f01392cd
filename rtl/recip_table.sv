// Reciprocal seed table

module recip_table (
  input  logic [15:0] index_low,
  input  logic [15:0] index_high,
  output logic [15:0] value
);

  function automatic logic [15:0] entry(input int position);
    return 16'((33'd1 << 25) / (2 * position + 513));
  endfunction

  // OR together every entry under its own index decode
  // The index comes as two one-hot nibbles, so each decode is one AND of a bit of each. The decodes exclude each
  // other, so no entry has priority and synthesis builds a tree rather than a chain.
  always_comb begin
    value = 16'h0;
    for (int position = 0; position < 256; position++) begin
      value = value | ({16{index_low[position % 16] && index_high[position / 16]}} & entry(position));
    end
  end

endmodule
