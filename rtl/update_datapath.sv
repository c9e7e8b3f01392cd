// Kalman update of one projection

module update_datapath #(
  parameter logic [17:0] VARIANCE = 18'd16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture,
  input  logic [4:0]  stage_valid,
  input  logic [89:0] state_in,
  input  logic [17:0] measurement_in,
  input  logic [11:0] radius_in,
  input  logic [2:0]  failed,
  output logic [16:0] chi,
  output logic [89:0] state_out
);

  localparam logic [17:0] HIGH = 18'h1ffff;
  localparam logic [17:0] LOW = 18'h20000;
  localparam logic [35:0] VARIANCE_OFFSET = {6'h0, VARIANCE, 12'h0};
  localparam logic [35:0] RECIP_OFFSET = 36'h20000ffff;

  localparam int COPIES = 46;

  logic [3:0]  phase;
  logic [COPIES-1:0] copy_next;
  logic [COPIES-1:0] copy_q;
  logic [3:0]  stage_load;
  logic        square_load;
  logic [2:0]  gain_load;
  logic        residual_load;
  logic        covariance_load;
  logic [3:0]  multiplicand_select [4];
  logic [3:0]  digits_select [4];
  logic [1:0]  addend_select [3];
  logic [1:0]  offset_select;

  logic [89:0] state_stage [5];
  logic [17:0] measurement_q;
  logic [11:0] radius_q;
  logic [17:0] x0_in;
  logic [17:0] x1_in;
  logic [17:0] p00_in;
  logic [17:0] p01_in;
  logic [17:0] p11_in;
  logic [17:0] x0_last;
  logic [17:0] x1_last;
  logic [17:0] p00_last;
  logic [17:0] p01_last;
  logic [17:0] p11_last;

  logic [17:0] projection_q;
  logic [17:0] residual_q [4];
  logic [17:0] gain0_q [4];
  logic [17:0] gain1_q [4];
  logic [20:0] variance_sum_q;
  logic        square_large_q;
  logic [16:0] normal_q;
  logic [15:0] index_low_q;
  logic [15:0] index_high_q;
  logic [4:0]  exponent_q [2];
  logic [4:0]  shift_coarse_q [2];
  logic [3:0]  shift_fine_q [2];
  logic [16:0] sign_mask_q;
  logic [16:0] residual_square_q [2];
  logic [15:0] seed_q;
  logic [15:0] reciprocal_q;
  logic [34:0] kalman0_full_q;
  logic [34:0] kalman1_full_q;
  logic [20:0] chi_full_q;
  logic [17:0] kalman0_q;
  logic [17:0] kalman1_q;
  logic [16:0] chi_q;
  logic [17:0] update_x0_q;
  logic [17:0] update_x1_q;
  logic [17:0] update_p00_q;
  logic [17:0] update_p01_q;
  logic [17:0] update_p11_q;

  logic [17:0] multiplicand_q [4];
  logic [26:0] digits_q [4];
  logic [17:0] addend_q [3];
  logic [17:0] addend [4];
  logic [35:0] offset [4];
  logic [35:0] product [4];

  logic [17:0] gain0;
  logic [17:0] gain1;
  logic [17:0] residual;
  logic [26:0] normal_digits;
  logic [16:0] normal;
  logic [4:0]  exponent;
  logic [15:0] seed;
  logic [17:0] kalman0;
  logic [17:0] kalman1;
  logic [16:0] chi_shifted;
  logic [89:0] state_new;

  function automatic logic [17:0] saturate(input logic [20:0] value);
    if (value[20:17] == 4'b0000 || value[20:17] == 4'b1111) begin
      return value[17:0];
    end
    return value[20] ? LOW : HIGH;
  endfunction

  function automatic logic [17:0] scale_saturate(input logic [17:0] shifted, input logic [17:0] high,
                                                 input logic [16:0] sign_mask);
    if (((high[16:0] ^ {17{high[17]}}) & sign_mask) == 17'h0) begin
      return shifted;
    end
    return high[17] ? LOW : HIGH;
  endfunction

  function automatic logic [17:0] add_saturate(input logic [17:0] a, input logic [17:0] b, input logic subtract);
    logic [18:0] total;
    if (subtract) begin
      total = {a[17], a} - {b[17], b};
    end else begin
      total = {a[17], a} + {b[17], b};
    end
    return saturate({{2{total[18]}}, total});
  endfunction

  function automatic logic [17:0] select4(input logic [3:0] one_hot, input logic [17:0] a, input logic [17:0] b,
                                          input logic [17:0] c, input logic [17:0] d);
    return ({18{one_hot[0]}} & a) | ({18{one_hot[1]}} & b) | ({18{one_hot[2]}} & c) | ({18{one_hot[3]}} & d);
  endfunction

  function automatic logic [26:0] select4_digits(input logic [3:0] one_hot, input logic [26:0] a, input logic [26:0] b,
                                                 input logic [26:0] c, input logic [26:0] d);
    return ({27{one_hot[0]}} & a) | ({27{one_hot[1]}} & b) | ({27{one_hot[2]}} & c) | ({27{one_hot[3]}} & d);
  endfunction

  // Shift right by four times the coarse step plus the fine step, each one-hot, in two levels of selects
  function automatic logic [20:0] shift_right(input logic [34:0] value, input logic [4:0] coarse,
                                              input logic [3:0] fine);
    logic [23:0] part;
    logic [20:0] shifted;
    part = 24'h0;
    for (int step = 0; step < 5; step++) begin
      part = part | ({24{coarse[step]}} & 24'(value >> (4 * step)));
    end
    shifted = 21'h0;
    for (int step = 0; step < 4; step++) begin
      shifted = shifted | ({21{fine[step]}} & 21'(part >> step));
    end
    return shifted;
  endfunction

  function automatic logic [26:0] booth_digits(input logic [17:0] value);
    logic [19:0] extended;
    logic [26:0] digits;
    extended = {value[17], value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      logic [2:0] group;
      group = extended[2*i +: 3];
      digits[3*i] = group[1] ^ group[0];
      digits[3*i+1] = (group == 3'b100) || (group == 3'b011);
      digits[3*i+2] = group[2];
    end
    return digits;
  endfunction

  // Track the slot phase
  // Phase k is high k + 1 cycles after a capture cycle, so phase 3 lines up
  // with the next capture and marks every stage boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 4'h0;
    end else begin
      phase <= {phase[2:0], capture};
    end
  end

  // Copy the phase for each register group
  // Every group of registers and every operand select gets its own copy of
  // the phase, loaded one cycle ahead, so no control net drives more than
  // about a hundred loads. Copy k of a select loads the products that start
  // in phase k + 1. The issue copies take the issue bus into multipliers 0
  // to 2 whenever no other product is due, which starts the first step of a
  // slot from the capture edge, also right after reset.
  assign copy_next = {
    {9{phase[3]}},
    {10{phase[0]}},
    {11{phase[1]}},
    {7{phase[2]}},
    {9{!(phase[3] || phase[0] || phase[1])}}
  };

  // Each copy sits in its own block with the keep attribute, because
  // synthesis merges equal flops and would undo the split.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        copy_q[copy] <= copy < 9;
      end else begin
        copy_q[copy] <= copy_next[copy];
      end
    end
  end

  assign {
    square_load, multiplicand_select[3][0], multiplicand_select[2][0], multiplicand_select[1][0],
    multiplicand_select[0][0], digits_select[3][0], digits_select[2][0], digits_select[1][0], digits_select[0][0],
    gain_load, addend_select[0][0], multiplicand_select[2][1], multiplicand_select[1][1],
    multiplicand_select[0][1], digits_select[2][1], digits_select[1][1], digits_select[0][1],
    residual_load, offset_select, multiplicand_select[3][2], multiplicand_select[2][2], multiplicand_select[1][2],
    multiplicand_select[0][2], digits_select[3][2], digits_select[2][2], digits_select[1][2], digits_select[0][2],
    stage_load, covariance_load, multiplicand_select[3][3], digits_select[3][3],
    addend_select[2][1], addend_select[1][1], addend_select[0][1], multiplicand_select[2][3],
    multiplicand_select[1][3], multiplicand_select[0][3], digits_select[2][3], digits_select[1][3],
    digits_select[0][3]
  } = copy_q;

  assign multiplicand_select[3][1] = 1'b0;
  assign digits_select[3][1] = 1'b0;
  assign addend_select[1][0] = 1'b0;
  assign addend_select[2][0] = 1'b0;

  // Capture and carry the state
  always_ff @(posedge clk) begin
    if (capture) begin
      state_stage[0] <= state_in;
      measurement_q <= measurement_in;
      radius_q <= radius_in;
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (stage_load[stage-1]) begin
        state_stage[stage] <= state_stage[stage-1];
      end
    end
  end

  assign {p11_in, p01_in, p00_in, x1_in, x0_in} = state_in;
  assign {p11_last, p01_last, p00_last, x1_last, x0_last} = state_stage[4];

  // Load the operands one cycle before each product starts
  // Select k loads the products that start in phase k + 1.
  assign gain0 = saturate(product[1][32:12]);
  assign gain1 = saturate(product[2][32:12]);
  assign residual = add_saturate(measurement_q, projection_q, 1'b1);

  // Negate the normalised variance in its Booth digits
  // Flipping the sign of every digit gives -Sn without a carry chain, so
  // the table output goes to the multiplicand with no recoding behind it.
  always_comb begin
    normal_digits = booth_digits({1'b0, normal_q});
    for (int i = 0; i < 9; i++) begin
      normal_digits[3*i+2] = !normal_digits[3*i+2];
    end
  end

  always_ff @(posedge clk) begin
    multiplicand_q[0] <= select4(multiplicand_select[0], kalman0_q, gain1, residual, x1_in);
    digits_q[0] <= select4_digits(digits_select[0], booth_digits(residual_q[3]), booth_digits({6'h0, radius_q}),
                                  booth_digits(residual), booth_digits({6'h0, radius_in}));
    addend_q[0] <= select4(4'(addend_select[0]), gain0, x0_in, 18'h0, 18'h0);

    multiplicand_q[1] <= select4(multiplicand_select[1], kalman1_q, {2'h0, seed}, gain0_q[2], p01_in);
    digits_q[1] <= select4_digits(digits_select[1], booth_digits(residual_q[3]), normal_digits,
                                  booth_digits({2'h0, reciprocal_q}), booth_digits({6'h0, radius_in}));
    addend_q[1] <= {18{addend_select[1][1]}} & p00_in;

    multiplicand_q[2] <= select4(multiplicand_select[2], kalman0_q, kalman1, gain1_q[2], p11_in);
    digits_q[2] <= select4_digits(digits_select[2], booth_digits(gain0_q[3]), booth_digits(gain1_q[2]),
                                  booth_digits({2'h0, reciprocal_q}), booth_digits({6'h0, radius_in}));
    addend_q[2] <= {18{addend_select[2][1]}} & p01_in;

    multiplicand_q[3] <= select4(multiplicand_select[3], kalman0_q, 18'h0, {1'b0, residual_square_q[1]},
                                 {1'b0, product[1][32:16]});
    digits_q[3] <= select4_digits(digits_select[3], booth_digits(gain1_q[3]), 27'h0,
                                  booth_digits({2'h0, reciprocal_q}), booth_digits({2'h0, seed_q}));
  end

  assign addend[0] = addend_q[0];
  assign addend[1] = addend_q[1];
  assign addend[2] = addend_q[2];
  assign addend[3] = 18'h0;
  assign offset[0] = {36{offset_select[0]}} & VARIANCE_OFFSET;
  assign offset[1] = {36{offset_select[1]}} & RECIP_OFFSET;
  assign offset[2] = 36'h0;
  assign offset[3] = 36'h0;

  for (genvar unit = 0; unit < 4; unit++) begin : g_multiplier
    multiplier_18x18 multiplier_unit (
      .clk,
      .multiplicand(multiplicand_q[unit]),
      .multiplier_digits(digits_q[unit]),
      .addend(addend[unit]),
      .offset(offset[unit]),
      .product(product[unit])
    );
  end

  // Clamp and normalise the innovation variance
  // The clamp is applied here rather than after the final add, so that
  // its zero test runs beside the normalising shifts.
  always_comb begin
    logic [16:0] value;
    logic [4:0]  zeros;
    logic        not_positive;
    logic        too_large;
    value = variance_sum_q[16:0];
    zeros = 5'd0;
    if (value[16:1] == 16'h0) begin
      value = value << 16;
      zeros = zeros + 5'd16;
    end
    if (value[16:9] == 8'h0) begin
      value = value << 8;
      zeros = zeros + 5'd8;
    end
    if (value[16:13] == 4'h0) begin
      value = value << 4;
      zeros = zeros + 5'd4;
    end
    if (value[16:15] == 2'h0) begin
      value = value << 2;
      zeros = zeros + 5'd2;
    end
    if (!value[16]) begin
      value = value << 1;
      zeros = zeros + 5'd1;
    end
    not_positive = variance_sum_q[20] || variance_sum_q == 21'h0;
    too_large = !variance_sum_q[20] && variance_sum_q[19:17] != 3'h0;
    if (not_positive) begin
      normal = 17'h10000;
      exponent = 5'd0;
    end else if (too_large) begin
      normal = 17'h1ffff;
      exponent = 5'd16;
    end else begin
      normal = value;
      exponent = 5'd16 - zeros;
    end
  end

  recip_table table_rom (
    .index_low(index_low_q),
    .index_high(index_high_q),
    .value(seed)
  );

  // Scale the gains and the chi-square increment
  // A gain fits when bits 17 + exponent to 33 of the unshifted product equal its sign. That test runs beside the
  // shift under a mask decoded from the exponent, instead of on the shifted value. The exponent is at most 16, so
  // the gains' bits never reach past the product's sign bit and need no sign fill.
  always_comb begin
    logic [17:0] gain0_shifted;
    logic [17:0] gain1_shifted;
    logic [20:0] chi_value;
    gain0_shifted = 18'(shift_right(kalman0_full_q, shift_coarse_q[0], shift_fine_q[0]));
    gain1_shifted = 18'(shift_right(kalman1_full_q, shift_coarse_q[0], shift_fine_q[0]));
    chi_value = shift_right({14'h0, chi_full_q}, shift_coarse_q[1], shift_fine_q[1]);
    kalman0 = scale_saturate(gain0_shifted, kalman0_full_q[34:17], sign_mask_q);
    kalman1 = scale_saturate(gain1_shifted, kalman1_full_q[34:17], sign_mask_q);
    chi_shifted = (chi_value[20:17] != 4'h0) ? 17'h1ffff : chi_value[16:0];
  end

  // Register the values that are read only in the next cycle
  // These load every cycle without an enable, because only the value that
  // follows the right phase is ever read.
  always_ff @(posedge clk) begin
    projection_q <= saturate(product[0][32:12]);
    variance_sum_q <= product[0][32:12];
    normal_q <= normal;
    for (int value = 0; value < 16; value++) begin
      index_low_q[value] <= normal[11:8] == 4'(value);
      index_high_q[value] <= normal[15:12] == 4'(value);
    end
    kalman0_full_q <= product[1][34:0];
    kalman1_full_q <= product[2][34:0];
    chi_full_q <= product[3][32:12];
    update_x0_q <= saturate({product[0][35], product[0][35:16]});
    update_x1_q <= saturate({product[1][35], product[1][35:16]});
    update_p00_q <= saturate({product[2][35], product[2][35:16]});
    update_p01_q <= saturate({product[3][35], product[3][35:16]});

    // Flag a large residual before squaring it, because the square
    // exceeds the 18-bit range exactly when the magnitude is above 362.
    square_large_q <= $signed(residual_q[0]) > 18'sd362 || $signed(residual_q[0]) < -18'sd362;
  end

  // Hold the values that are read later in their phase
  always_ff @(posedge clk) begin
    if (square_load) begin
      residual_square_q[0] <= square_large_q ? 17'h1ffff : product[0][16:0];
      residual_square_q[1] <= residual_square_q[0];
      exponent_q[0] <= exponent;
      exponent_q[1] <= exponent_q[0];
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        sign_mask_q[bit_index] <= 5'(bit_index) >= exponent_q[1];
      end
    end
    if (gain_load[0]) begin
      gain0_q[0] <= gain0;
      for (int copy = 1; copy < 4; copy++) begin
        gain0_q[copy] <= gain0_q[copy-1];
      end
    end
    if (gain_load[1]) begin
      gain1_q[0] <= gain1;
      for (int copy = 1; copy < 4; copy++) begin
        gain1_q[copy] <= gain1_q[copy-1];
      end
    end
    if (gain_load[2]) begin
      reciprocal_q <= product[3][31:16];
      seed_q <= seed;
      kalman0_q <= kalman0;
      kalman1_q <= kalman1;
      chi_q <= chi_shifted;
    end
    if (residual_load) begin
      residual_q[0] <= residual;
      for (int copy = 1; copy < 4; copy++) begin
        residual_q[copy] <= residual_q[copy-1];
      end
    end
    if (covariance_load) begin
      update_p11_q <= saturate({product[2][35], product[2][35:16]});
    end
  end

  // Decode the exponent into one-hot shift steps, one copy for the gains and one for chi-square
  // The decode runs a stage ahead, when the exponent moves to its last register, so the shift in cycle 14
  // starts from flops. Synthesis merges equal flops, so each copy sits in its own block with the keep attribute.
  for (genvar copy = 0; copy < 2; copy++) begin : g_shift
    (* keep *)
    always_ff @(posedge clk) begin
      if (square_load) begin
        shift_coarse_q[copy] <= 5'(1) << exponent_q[1][4:2];
        shift_fine_q[copy] <= 4'(1) << exponent_q[1][1:0];
      end
    end
  end

  assign chi = chi_q;

  // Apply the update, or keep the old state on a failed cut
  assign state_new = {
    add_saturate(p11_last, update_p11_q, 1'b1),
    add_saturate(p01_last, update_p01_q, 1'b1),
    add_saturate(p00_last, update_p00_q, 1'b1),
    add_saturate(x1_last, update_x1_q, 1'b0),
    add_saturate(x0_last, update_x0_q, 1'b0)
  };
  for (genvar third = 0; third < 3; third++) begin : g_state_out
    assign state_out[30 * third +: 30] = failed[third] ? state_stage[4][30 * third +: 30] : state_new[30 * third +: 30];
  end

  // Check the decoded index in the table's cycle, and the shift steps after each load
  // Both read registers without reset, so each check runs only when its stage holds a node.
  index_one_hot: assert property (@(posedge clk) disable iff (rst)
    phase[1] && stage_valid[1] |-> index_low_q == 16'(1) << normal_q[11:8] && index_high_q == 16'(1) << normal_q[15:12]);
  shift_copies_agree: assert property (@(posedge clk) disable iff (rst)
    square_load && stage_valid[3] |=> shift_coarse_q[1] == shift_coarse_q[0] && shift_fine_q[1] == shift_fine_q[0]
      && $onehot(shift_coarse_q[0]) && $onehot(shift_fine_q[0]));

endmodule
