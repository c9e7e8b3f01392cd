// Reciprocal seed table

module recip_table (
  input  logic [7:0]  index,
  output logic [15:0] value
);

  typedef logic [15:0] table_t [256];

  function automatic table_t entries();
    table_t result;
    for (int position = 0; position < 256; position++) begin
      result[position] = 16'((33'd1 << 25) / (2 * position + 513));
    end
    return result;
  endfunction

  // Index a constant array, which synthesis maps to a balanced multiplexer tree
  localparam table_t TABLE = entries();

  assign value = TABLE[index];

endmodule
