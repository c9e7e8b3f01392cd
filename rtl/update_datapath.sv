// Kalman update of one projection

module update_datapath #(
  parameter logic [17:0] VARIANCE = 18'd16
) (
  input  logic        clk,
  input  logic [3:0]  phase,
  input  logic        capture,
  input  logic [89:0] state_in,
  input  logic [17:0] measurement_in,
  input  logic [11:0] radius_in,
  input  logic        failed,
  output logic [16:0] chi,
  output logic [89:0] state_out
);

  localparam logic [17:0] HIGH = 18'h1ffff;
  localparam logic [17:0] LOW = 18'h20000;
  localparam logic [35:0] RECIP_OFFSET = 36'h20000ffff;

  logic [89:0] state_stage [5];
  logic [17:0] measurement_q;
  logic [11:0] radius_q;
  logic [17:0] x0_first;
  logic [17:0] x1_first;
  logic [17:0] p00_first;
  logic [17:0] p01_first;
  logic [17:0] p11_first;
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
  logic [4:0]  exponent_q [3];
  logic [16:0] residual_square_q [2];
  logic [15:0] seed_q;
  logic [17:0] normal_negated_q;
  logic [16:0] correction_q;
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

  logic [17:0] multiplicand [4];
  logic [26:0] multiplier_digits [4];
  logic [26:0] radius_digits;
  logic [26:0] residual_first_digits;
  logic [26:0] residual_last_digits;
  logic [26:0] seed_digits;
  logic [26:0] reciprocal_digits;
  logic [26:0] gain0_last_digits;
  logic [26:0] gain1_last_digits;
  logic [35:0] addend [4];
  logic [35:0] offset [4];
  logic [35:0] product [4];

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

  function automatic logic [17:0] saturate_wide(input logic [34:0] value);
    if (value[34:17] == {18{value[34]}}) begin
      return value[17:0];
    end
    return value[34] ? LOW : HIGH;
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

  function automatic logic [35:0] scaled(input logic [17:0] value);
    return {{6{value[17]}}, value, 12'h0};
  endfunction

  function automatic logic [17:0] select4(input logic [3:0] one_hot, input logic [17:0] a, input logic [17:0] b,
                                          input logic [17:0] c, input logic [17:0] d);
    return ({18{one_hot[0]}} & a) | ({18{one_hot[1]}} & b) | ({18{one_hot[2]}} & c) | ({18{one_hot[3]}} & d);
  endfunction

  function automatic logic [26:0] select4_digits(input logic [3:0] one_hot, input logic [26:0] a, input logic [26:0] b,
                                                 input logic [26:0] c, input logic [26:0] d);
    return ({27{one_hot[0]}} & a) | ({27{one_hot[1]}} & b) | ({27{one_hot[2]}} & c) | ({27{one_hot[3]}} & d);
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

  // Capture and carry the state
  always_ff @(posedge clk) begin
    if (capture) begin
      state_stage[0] <= state_in;
      measurement_q <= measurement_in;
      radius_q <= radius_in;
    end
    if (phase[3]) begin
      for (int stage = 1; stage < 5; stage++) begin
        state_stage[stage] <= state_stage[stage-1];
      end
    end
  end

  assign {p11_first, p01_first, p00_first, x1_first, x0_first} = state_stage[0];
  assign {p11_last, p01_last, p00_last, x1_last, x0_last} = state_stage[4];

  // Recode the multiplier sources
  // Each source is Booth-recoded before the operand select, so that the
  // recoding runs beside the fan-out of the phase select.
  assign radius_digits = booth_digits({6'h0, radius_q});
  assign residual_first_digits = booth_digits(residual_q[0]);
  assign residual_last_digits = booth_digits(residual_q[3]);
  assign seed_digits = booth_digits({2'h0, seed_q});
  assign reciprocal_digits = booth_digits({2'h0, reciprocal_q});
  assign gain0_last_digits = booth_digits(gain0_q[3]);
  assign gain1_last_digits = booth_digits(gain1_q[3]);

  // Select the operands of each multiplier
  // Phase k selects the products that start in cycle class k, and each
  // product's final add follows one phase later.
  assign multiplicand[0] = select4(phase, x1_first, kalman0_q, gain1_q[0], residual_q[0]);
  assign multiplier_digits[0] = select4_digits(phase, radius_digits, residual_last_digits, radius_digits,
                                               residual_first_digits);
  assign addend[0] = phase[0] ? scaled(x0_first) : (phase[2] ? scaled(gain0_q[0]) : 36'h0);
  assign offset[0] = phase[2] ? scaled(VARIANCE) : 36'h0;

  assign multiplicand[1] = select4(phase, p01_first, kalman1_q, normal_negated_q, gain0_q[2]);
  assign multiplier_digits[1] = select4_digits(phase, radius_digits, residual_last_digits, seed_digits,
                                               reciprocal_digits);
  assign addend[1] = phase[0] ? scaled(p00_first) : 36'h0;
  assign offset[1] = phase[2] ? RECIP_OFFSET : 36'h0;

  assign multiplicand[2] = select4(phase, p11_first, kalman0_q, kalman1_q, gain1_q[2]);
  assign multiplier_digits[2] = select4_digits(phase, radius_digits, gain0_last_digits, gain1_last_digits,
                                               reciprocal_digits);
  assign addend[2] = phase[0] ? scaled(p01_first) : 36'h0;
  assign offset[2] = 36'h0;

  assign multiplicand[3] = select4(phase, {1'b0, correction_q}, kalman0_q, 18'h0, {1'b0, residual_square_q[1]});
  assign multiplier_digits[3] = select4_digits(phase, seed_digits, gain1_last_digits, 27'h0, reciprocal_digits);
  assign addend[3] = 36'h0;
  assign offset[3] = 36'h0;

  for (genvar unit = 0; unit < 4; unit++) begin : g_multiplier
    multiplier_18x18 multiplier_unit (
      .clk,
      .multiplicand(multiplicand[unit]),
      .multiplier_digits(multiplier_digits[unit]),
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
    .index(normal_q[15:8]),
    .value(seed)
  );

  // Scale the gains and the chi-square increment
  always_comb begin
    logic [34:0] gain0_shifted;
    logic [34:0] gain1_shifted;
    logic [20:0] chi_value;
    gain0_shifted = $signed(kalman0_full_q) >>> exponent_q[2];
    gain1_shifted = $signed(kalman1_full_q) >>> exponent_q[2];
    chi_value = chi_full_q >> exponent_q[2];
    kalman0 = saturate_wide(gain0_shifted);
    kalman1 = saturate_wide(gain1_shifted);
    chi_shifted = (chi_value[20:17] != 4'h0) ? 17'h1ffff : chi_value[16:0];
  end

  // Register the values that are read only in the next cycle
  // These load every cycle without an enable, because only the value that
  // follows the right phase is ever read.
  always_ff @(posedge clk) begin
    projection_q <= saturate(product[0][32:12]);
    variance_sum_q <= product[0][32:12];
    normal_q <= normal;
    normal_negated_q <= -{1'b0, normal_q};
    correction_q <= product[1][32:16];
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
    if (phase[0]) begin
      residual_square_q[0] <= square_large_q ? 17'h1ffff : product[0][16:0];
      residual_square_q[1] <= residual_square_q[0];
      exponent_q[0] <= exponent;
      exponent_q[1] <= exponent_q[0];
      exponent_q[2] <= exponent_q[1];
    end
    if (phase[1]) begin
      gain0_q[0] <= saturate(product[1][32:12]);
      gain1_q[0] <= saturate(product[2][32:12]);
      for (int copy = 1; copy < 4; copy++) begin
        gain0_q[copy] <= gain0_q[copy-1];
        gain1_q[copy] <= gain1_q[copy-1];
      end
      reciprocal_q <= product[3][31:16];
      seed_q <= seed;
      kalman0_q <= kalman0;
      kalman1_q <= kalman1;
      chi_q <= chi_shifted;
    end
    if (phase[2]) begin
      residual_q[0] <= add_saturate(measurement_q, projection_q, 1'b1);
      for (int copy = 1; copy < 4; copy++) begin
        residual_q[copy] <= residual_q[copy-1];
      end
    end
    if (phase[3]) begin
      update_p11_q <= saturate({product[2][35], product[2][35:16]});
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
  assign state_out = failed ? state_stage[4] : state_new;

endmodule
