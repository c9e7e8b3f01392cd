// Reciprocal seed table

module recip_table (
  input  logic [7:0]  index,
  output logic [15:0] value
);

  function automatic logic [15:0] entry(input int position);
    return 16'((33'd1 << 25) / (2 * position + 513));
  endfunction

  // Decode the index against every entry
  always_comb begin
    value = 16'h0;
    for (int position = 0; position < 256; position++) begin
      if (index == 8'(position)) begin
        value = entry(position);
      end
    end
  end

endmodule
