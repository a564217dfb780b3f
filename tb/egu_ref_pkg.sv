// Nereid-EGU reference arithmetic

package egu_ref_pkg;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  function automatic bit fp32_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit bf16_is_nan(input logic [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] != 7'd0;
  endfunction

  // BF16 to FP32, subnormal read as signed zero
  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    if (value[14:7] == 8'd0) begin
      return {value[15], 31'd0};
    end
    return {value, 16'd0};
  endfunction

  // FP32 to BF16, round to nearest even on the 16 dropped bits
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [15:0] upper;
    logic [15:0] lower;
    if (fp32_is_nan(value)) begin
      return BF16_QNAN;
    end
    if (value[30:23] == 8'd0) begin
      return {value[31], 15'd0};
    end
    upper = value[31:16];
    lower = value[15:0];
    if (value[30:23] == 8'hFF) begin
      return upper;
    end
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0])) begin
      upper = upper + 16'd1;
    end
    return upper;
  endfunction

  // FP32 add with subnormal inputs and results flushed to zero
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [23:0] mant_a;
    logic [23:0] mant_b;
    logic big_sign;
    int big_exp;
    int small_exp;
    logic [23:0] big_mant;
    logic [23:0] small_mant;
    logic [54:0] big_wide;
    logic [54:0] small_wide;
    logic [54:0] shifted_out;
    logic [54:0] sum;
    int shift;
    int lead;
    int exponent;
    logic [24:0] kept;
    logic round_bit;
    logic sticky;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];

    // Special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QNAN;
    end
    if (exp_a == 8'hFF && exp_b == 8'hFF) begin
      if (sign_a != sign_b) begin
        return FP32_QNAN;
      end
      return a;
    end
    if (exp_a == 8'hFF) begin
      return a;
    end
    if (exp_b == 8'hFF) begin
      return b;
    end

    // Zeros, subnormal inputs included
    if (exp_a == 8'd0 && exp_b == 8'd0) begin
      return {sign_a & sign_b, 31'd0};
    end
    if (exp_a == 8'd0) begin
      return b;
    end
    if (exp_b == 8'd0) begin
      return a;
    end

    // Order by magnitude
    mant_a = {1'b1, a[22:0]};
    mant_b = {1'b1, b[22:0]};
    if (a[30:0] >= b[30:0]) begin
      big_sign = sign_a;
      big_exp = int'(exp_a);
      big_mant = mant_a;
      small_exp = int'(exp_b);
      small_mant = mant_b;
    end else begin
      big_sign = sign_b;
      big_exp = int'(exp_b);
      big_mant = mant_b;
      small_exp = int'(exp_a);
      small_mant = mant_a;
    end

    // Align with 30 extra bits, sticky folded into bit 0
    big_wide = {1'b0, big_mant, 30'd0};
    small_wide = {1'b0, small_mant, 30'd0};
    shift = big_exp - small_exp;
    if (shift >= 55) begin
      small_wide = 55'd1;
    end else if (shift > 0) begin
      shifted_out = small_wide & ((55'd1 << shift) - 55'd1);
      small_wide = small_wide >> shift;
      if (shifted_out != 55'd0) begin
        small_wide[0] = 1'b1;
      end
    end

    if (sign_a == sign_b) begin
      sum = big_wide + small_wide;
    end else begin
      sum = big_wide - small_wide;
    end
    if (sum == 55'd0) begin
      return 32'd0;
    end

    // Normalize so that the leading one sits at bit 53
    lead = 54;
    while (!sum[lead]) begin
      lead = lead - 1;
    end
    exponent = big_exp;
    if (lead == 54) begin
      sticky = sum[0];
      sum = sum >> 1;
      sum[0] = sum[0] | sticky;
      exponent = exponent + 1;
    end else begin
      sum = sum << (53 - lead);
      exponent = exponent - (53 - lead);
    end

    // A tiny sum of two normal numbers is exact, so flushing it needs no rounding
    if (exponent <= 0) begin
      return {big_sign, 31'd0};
    end

    kept = {1'b0, sum[53:30]};
    round_bit = sum[29];
    sticky = sum[28:0] != 29'd0;
    if (round_bit && (sticky || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {big_sign, 8'hFF, 23'd0};
    end
    return {big_sign, exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_sub(input logic [31:0] a, input logic [31:0] b);
    return fp32_add(a, {~b[31], b[30:0]});
  endfunction

  // Exact BF16 product, then clamped to the FP32 normal range
  function automatic logic [31:0] bf16_mul(input logic [15:0] a, input logic [15:0] b);
    logic sign;
    logic a_zero;
    logic b_zero;
    logic a_inf;
    logic b_inf;
    logic [15:0] product;
    int exponent;
    logic [22:0] fraction;

    sign = a[15] ^ b[15];
    a_zero = a[14:7] == 8'd0;
    b_zero = b[14:7] == 8'd0;
    a_inf = a[14:7] == 8'hFF && a[6:0] == 7'd0;
    b_inf = b[14:7] == 8'hFF && b[6:0] == 7'd0;

    if (bf16_is_nan(a) || bf16_is_nan(b)) begin
      return FP32_QNAN;
    end
    if ((a_inf && b_zero) || (b_inf && a_zero)) begin
      return FP32_QNAN;
    end
    if (a_inf || b_inf) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (a_zero || b_zero) begin
      return {sign, 31'd0};
    end

    product = {8'd0, 1'b1, a[6:0]} * {8'd0, 1'b1, b[6:0]};
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (product[15]) begin
      exponent = exponent + 1;
      fraction = {product[14:0], 8'd0};
    end else begin
      fraction = {product[13:0], 9'd0};
    end
    if (exponent < 1) begin
      return {sign, 31'd0};
    end
    if (exponent > 254) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, exponent[7:0], fraction};
  endfunction

  // One weight element: bf16(fp32(w) - eta * g)
  function automatic logic [15:0] update_element(input logic [15:0] weight, input logic [15:0] eta,
                                                 input logic [15:0] gradient);
    return fp32_to_bf16(fp32_sub(bf16_to_fp32(weight), bf16_mul(eta, gradient)));
  endfunction

  // Row functions on a 1024-bit row, element i in bits 16i+15:16i
  function automatic logic [2047:0] row_start_sum(input logic [1023:0] row);
    logic [2047:0] sum;
    for (int i = 0; i < 64; i++) begin
      sum[32*i +: 32] = bf16_to_fp32(row[16*i +: 16]);
    end
    return sum;
  endfunction

  function automatic logic [2047:0] row_merge(input logic [2047:0] sum, input logic [1023:0] row);
    logic [2047:0] result;
    for (int i = 0; i < 64; i++) begin
      result[32*i +: 32] = fp32_add(sum[32*i +: 32], bf16_to_fp32(row[16*i +: 16]));
    end
    return result;
  endfunction

  function automatic logic [1023:0] row_round(input logic [2047:0] sum);
    logic [1023:0] result;
    for (int i = 0; i < 64; i++) begin
      result[16*i +: 16] = fp32_to_bf16(sum[32*i +: 32]);
    end
    return result;
  endfunction

  function automatic logic [1023:0] row_update(input logic [1023:0] weights, input logic [15:0] eta,
                                               input logic [1023:0] gradient);
    logic [1023:0] result;
    for (int i = 0; i < 64; i++) begin
      result[16*i +: 16] = update_element(weights[16*i +: 16], eta, gradient[16*i +: 16]);
    end
    return result;
  endfunction

  // Hand-computed vectors; returns the number of mismatches
  function automatic int self_test();
    int errors;
    logic [31:0] sum;
    errors = 0;

    // Conversion to BF16: ties to even, overflow, NaN
    if (fp32_to_bf16(32'h3F80_8000) != 16'h3F80) errors++;
    if (fp32_to_bf16(32'h3F81_8000) != 16'h3F82) errors++;
    if (fp32_to_bf16(32'h3F80_8001) != 16'h3F81) errors++;
    if (fp32_to_bf16(32'hBF80_7FFF) != 16'hBF80) errors++;
    if (fp32_to_bf16(32'h7F7F_FFFF) != 16'h7F80) errors++;
    if (fp32_to_bf16(32'hFF80_0000) != 16'hFF80) errors++;
    if (fp32_to_bf16(32'h7FC0_0001) != 16'h7FC0) errors++;
    if (fp32_to_bf16(32'hFF80_0001) != 16'h7FC0) errors++;

    // Conversion to FP32: subnormal flushed
    if (bf16_to_fp32(16'h3F80) != 32'h3F80_0000) errors++;
    if (bf16_to_fp32(16'h0001) != 32'h0000_0000) errors++;
    if (bf16_to_fp32(16'h8040) != 32'h8000_0000) errors++;

    // Addition: ties to even
    if (fp32_add(32'h3F80_0000, 32'h3F80_0000) != 32'h4000_0000) errors++;
    if (fp32_add(32'h3F80_0000, 32'h3380_0000) != 32'h3F80_0000) errors++;
    if (fp32_add(32'h3F80_0001, 32'h3380_0000) != 32'h3F80_0002) errors++;
    if (fp32_add(32'h3F80_0000, 32'h3440_0000) != 32'h3F80_0002) errors++;
    if (fp32_add(32'h3F80_0000, 32'hB380_0000) != 32'h3F7F_FFFF) errors++;
    if (fp32_add(32'h3F80_0000, 32'hB300_0000) != 32'h3F80_0000) errors++;
    if (fp32_add(32'h4040_0000, 32'hBF80_0000) != 32'h4000_0000) errors++;

    // Addition: zeros, subnormal inputs and results
    if (fp32_add(32'h3F80_0000, 32'hBF80_0000) != 32'h0000_0000) errors++;
    if (fp32_add(32'h8000_0000, 32'h8000_0000) != 32'h8000_0000) errors++;
    if (fp32_add(32'h0000_0001, 32'h0000_0001) != 32'h0000_0000) errors++;
    if (fp32_add(32'h3F80_0000, 32'h007F_FFFF) != 32'h3F80_0000) errors++;
    if (fp32_add(32'h0100_0000, 32'h80C0_0000) != 32'h0000_0000) errors++;
    if (fp32_add(32'h8100_0000, 32'h00C0_0000) != 32'h8000_0000) errors++;
    if (fp32_add(32'h0100_0000, 32'h8080_0000) != 32'h0080_0000) errors++;

    // Addition: overflow, infinities, NaN
    if (fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF) != 32'h7F80_0000) errors++;
    if (fp32_add(32'hFF7F_FFFF, 32'hFF00_0000) != 32'hFF80_0000) errors++;
    if (fp32_add(32'h7F80_0000, 32'hFF80_0000) != 32'h7FC0_0000) errors++;
    if (fp32_add(32'h7F80_0000, 32'h3F80_0000) != 32'h7F80_0000) errors++;
    if (fp32_add(32'h7F80_0001, 32'h3F80_0000) != 32'h7FC0_0000) errors++;
    if (fp32_add(32'h3F80_0000, 32'hFFC0_0000) != 32'h7FC0_0000) errors++;

    // Products: exact, underflow, overflow
    if (bf16_mul(16'h3F00, 16'h4040) != 32'h3FC0_0000) errors++;
    if (bf16_mul(16'h3F81, 16'h3F81) != 32'h3F82_0200) errors++;
    if (bf16_mul(16'hBF80, 16'h4000) != 32'hC000_0000) errors++;
    if (bf16_mul(16'h0180, 16'h3D80) != 32'h0000_0000) errors++;
    if (bf16_mul(16'h0180, 16'h3E80) != 32'h0080_0000) errors++;
    if (bf16_mul(16'h7F00, 16'h4000) != 32'h7F80_0000) errors++;
    if (bf16_mul(16'h7F80, 16'h0000) != 32'h7FC0_0000) errors++;
    if (bf16_mul(16'h0001, 16'h3F80) != 32'h0000_0000) errors++;

    // Update of one element
    if (update_element(16'h3F80, 16'h3F00, 16'h3F80) != 16'h3F00) errors++;
    if (update_element(16'h3F80, 16'h3F80, 16'h3B80) != 16'h3F7F) errors++;
    if (update_element(16'h3F80, 16'h3F80, 16'h3B00) != 16'h3F80) errors++;
    if (update_element(16'h0000, 16'h3F80, 16'h3F80) != 16'hBF80) errors++;
    if (update_element(16'h7F80, 16'h3F80, 16'h7F80) != 16'h7FC0) errors++;

    // Merging in FP32: two halves of an ulp sum to one
    sum = bf16_to_fp32(16'h3F80);
    sum = fp32_add(sum, bf16_to_fp32(16'h3B80));
    if (fp32_to_bf16(sum) != 16'h3F80) errors++;
    sum = fp32_add(sum, bf16_to_fp32(16'h3B80));
    if (fp32_to_bf16(sum) != 16'h3F81) errors++;

    return errors;
  endfunction

endpackage
