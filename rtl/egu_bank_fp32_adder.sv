// FP32 adder lane

module egu_bank_fp32_adder (
  input  logic clk,
  input  logic clear,
  input  logic scan_en,
  input  logic operand_load,
  input  logic [31:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [3:0] stage_valid,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Gated clocks, one per stage
  logic [4:0] stage_clk;

  egu_clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_load),
    .clear(clear),
    .scan_en(scan_en),
    .gated_clk(stage_clk[0])
  );

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    egu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .clear(clear),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage + 1])
    );
  end

  // Operand registers, the gradient as BF16 because its lower half is zero
  logic [31:0] a_q;
  logic [15:0] b_q;

  always_ff @(posedge stage_clk[0]) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // Unpack, classify and align
  logic [31:0] b_full;
  logic a_zero;
  logic b_zero;
  logic a_max_exponent;
  logic b_max_exponent;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic b_exponent_larger;
  logic [7:0] shift_raw;
  logic [4:0] shift_amount;
  logic [23:0] kept_mantissa;
  logic [23:0] shifted_mantissa;
  logic [54:0] shifted_wide;
  logic swap;

  assign b_full = {b_q, 16'h0000};
  assign a_zero = (a_q[30:23] == 8'd0);
  assign b_zero = (b_full[30:23] == 8'd0);
  assign a_max_exponent = (a_q[30:23] == 8'hFF);
  assign b_max_exponent = (b_full[30:23] == 8'hFF);
  assign a_nan = a_max_exponent & (a_q[22:0] != 23'd0);
  assign b_nan = b_max_exponent & (b_full[22:0] != 23'd0);
  assign a_inf = a_max_exponent & (a_q[22:0] == 23'd0);
  assign b_inf = b_max_exponent & (b_full[22:0] == 23'd0);

  // Subnormal inputs are read as zero
  assign a_magnitude = a_zero ? 31'd0 : a_q[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b_full[30:0];
  assign a_mantissa = {~a_zero, a_magnitude[22:0]};
  assign b_mantissa = {~b_zero, b_magnitude[22:0]};

  // The shift is the exponent difference whichever operand is larger in magnitude
  assign a_minus_b = {1'b0, a_q[30:23]} - {1'b0, b_full[30:23]};
  assign b_minus_a = {1'b0, b_full[30:23]} - {1'b0, a_q[30:23]};
  assign b_exponent_larger = a_minus_b[8];
  assign shift_raw = b_exponent_larger ? b_minus_a[7:0] : a_minus_b[7:0];
  assign shift_amount = (shift_raw > 8'd31) ? 5'd31 : shift_raw[4:0];
  assign kept_mantissa = b_exponent_larger ? b_mantissa : a_mantissa;
  assign shifted_mantissa = b_exponent_larger ? a_mantissa : b_mantissa;
  assign shifted_wide = {shifted_mantissa, 31'd0} >> shift_amount;

  // Equal exponents leave the shifted operand as the larger one only by its mantissa
  assign swap = (b_magnitude > a_magnitude);

  logic [7:0] s1_exponent;
  logic [23:0] s1_kept;
  logic [26:0] s1_shifted;
  logic s1_shifted_larger;
  logic s1_sign;
  logic s1_subtract;
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;
  logic s1_zero_sign;

  always_ff @(posedge stage_clk[1]) begin
    s1_exponent <= b_exponent_larger ? b_full[30:23] : a_q[30:23];
    s1_kept <= kept_mantissa;
    s1_shifted <= {shifted_wide[54:29], |shifted_wide[28:0]};
    s1_shifted_larger <= swap & ~b_exponent_larger;
    s1_sign <= swap ? b_full[31] : a_q[31];
    s1_subtract <= a_q[31] ^ b_full[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a_q[31] ^ b_full[31]));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a_q[31] : b_full[31];
    s1_zero_sign <= a_q[31] & b_full[31];
  end

  // Add or subtract, larger magnitude first
  logic [27:0] kept_extended;
  logic [27:0] shifted_extended;
  logic [27:0] larger_extended;
  logic [27:0] smaller_extended;
  logic [27:0] mantissa_sum;

  assign kept_extended = {1'b0, s1_kept, 3'b000};
  assign shifted_extended = {1'b0, s1_shifted};
  assign larger_extended = s1_shifted_larger ? shifted_extended : kept_extended;
  assign smaller_extended = s1_shifted_larger ? kept_extended : shifted_extended;
  assign mantissa_sum = s1_subtract ? (larger_extended - smaller_extended)
                                    : (larger_extended + smaller_extended);

  logic [27:0] s2_sum;
  logic [7:0] s2_exponent;
  logic s2_sign;
  logic s2_nan;
  logic s2_inf;
  logic s2_inf_sign;
  logic s2_zero_sign;

  always_ff @(posedge stage_clk[2]) begin
    s2_sum <= mantissa_sum;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Normalize
  logic [4:0] leading_zeros;
  logic [26:0] shifted_left;
  logic [26:0] normalized;
  logic signed [9:0] normalized_exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (s2_sum[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  assign shifted_left = s2_sum[26:0] << leading_zeros;
  assign normalized = s2_sum[27] ? {s2_sum[27:2], s2_sum[1] | s2_sum[0]} : shifted_left;
  assign normalized_exponent = s2_sum[27]
    ? $signed({2'b00, s2_exponent}) + 10'sd1
    : $signed({2'b00, s2_exponent}) - $signed({5'd0, leading_zeros});

  logic [25:0] s3_mantissa;
  logic signed [9:0] s3_exponent;
  logic s3_sum_zero;
  logic s3_sign;
  logic s3_nan;
  logic s3_inf;
  logic s3_inf_sign;
  logic s3_zero_sign;

  always_ff @(posedge stage_clk[3]) begin
    s3_mantissa <= {normalized[26:2], normalized[1] | normalized[0]};
    s3_exponent <= normalized_exponent;
    s3_sum_zero <= (s2_sum == 28'd0);
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // Round to nearest even and apply the special cases
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] rounded_exponent;
  logic overflow;
  logic underflow;
  logic [31:0] packed_result;

  assign round_up = s3_mantissa[1] & (s3_mantissa[0] | s3_mantissa[2]);
  assign rounded = {1'b0, s3_mantissa[25:2]} + {24'd0, round_up};
  assign rounded_exponent = s3_exponent + $signed({9'd0, rounded[24]});
  assign overflow = (rounded_exponent >= 10'sd255);

  // Results under the normal range are exact, so the flush needs no rounding
  assign underflow = (s3_exponent <= 10'sd0);

  always_comb begin
    if (s3_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (s3_inf) begin
      packed_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_sum_zero) begin
      packed_result = {s3_zero_sign, 31'd0};
    end else if (underflow) begin
      packed_result = {s3_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s3_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    result <= packed_result;
  end

endmodule
