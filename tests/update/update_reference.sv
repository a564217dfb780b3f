// Update arithmetic reference

package update_reference;

  // Exact values are kept as integers in units of 2^-149, wide enough for
  // the whole BF16 and FP32 range of both operands
  localparam int WIDE = 320;

  function automatic int highest_one(input logic [WIDE-1:0] value);
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Compute bf16(fp32(w) - fp32(eta) * fp32(g)) from the exact difference
  function automatic logic [15:0] reference_update(
    input logic [15:0] weight,
    input logic [15:0] gradient,
    input logic [15:0] eta
  );
    int weight_exponent;
    int gradient_exponent;
    int eta_exponent;
    bit weight_nan;
    bit weight_inf;
    bit weight_zero;
    bit gradient_nan;
    bit gradient_inf;
    bit gradient_zero;
    bit eta_nan;
    bit eta_inf;
    bit eta_zero;
    bit product_sign;
    bit product_nan;
    bit product_inf;
    bit product_zero;
    int product_significand;
    int product_lsb;
    int product_biased;
    logic [WIDE-1:0] weight_value;
    logic [WIDE-1:0] product_value;
    logic [WIDE-1:0] magnitude;
    logic [WIDE-1:0] kept;
    logic [WIDE-1:0] remainder;
    logic [WIDE-1:0] half;
    bit sign;
    int msb;
    int biased;
    int shift;
    logic [30:0] fp32;
    logic [14:0] upper;
    logic [15:0] lower;

    weight_exponent = int'(weight[14:7]);
    gradient_exponent = int'(gradient[14:7]);
    eta_exponent = int'(eta[14:7]);
    weight_nan = weight_exponent == 255 && weight[6:0] != 0;
    weight_inf = weight_exponent == 255 && weight[6:0] == 0;
    weight_zero = weight_exponent == 0;
    gradient_nan = gradient_exponent == 255 && gradient[6:0] != 0;
    gradient_inf = gradient_exponent == 255 && gradient[6:0] == 0;
    gradient_zero = gradient_exponent == 0;
    eta_nan = eta_exponent == 255 && eta[6:0] != 0;
    eta_inf = eta_exponent == 255 && eta[6:0] == 0;
    eta_zero = eta_exponent == 0;

    // Product, exact, then limited to the FP32 exponent range
    product_sign = gradient[15] ^ eta[15];
    product_nan = gradient_nan || eta_nan || (gradient_inf && eta_zero) || (eta_inf && gradient_zero);
    product_inf = !product_nan && (gradient_inf || eta_inf);
    product_zero = !product_nan && !product_inf && (gradient_zero || eta_zero);
    product_value = '0;
    if (!product_nan && !product_inf && !product_zero) begin
      product_significand = (128 + int'(gradient[6:0])) * (128 + int'(eta[6:0]));
      product_lsb = gradient_exponent + eta_exponent - 268;
      product_biased = product_lsb + ((product_significand >= 32768) ? 15 : 14) + 127;
      if (product_biased < 1) begin
        product_zero = 1;
      end else if (product_biased > 254) begin
        product_inf = 1;
      end else begin
        product_value = WIDE'(product_significand) << (product_lsb + 149);
      end
    end

    // Special operands
    if (weight_nan || product_nan) begin
      return 16'h7FC0;
    end
    if (weight_inf && product_inf) begin
      return (weight[15] == product_sign) ? 16'h7FC0 : {weight[15], 15'h7F80};
    end
    if (weight_inf) begin
      return {weight[15], 15'h7F80};
    end
    if (product_inf) begin
      return {~product_sign, 15'h7F80};
    end

    // Exact difference in sign and magnitude
    weight_value = weight_zero ? '0 : (WIDE'(128 + int'(weight[6:0])) << (weight_exponent + 15));
    if (weight[15] == !product_sign) begin
      magnitude = weight_value + product_value;
      sign = weight[15];
    end else if (weight_value > product_value) begin
      magnitude = weight_value - product_value;
      sign = weight[15];
    end else begin
      magnitude = product_value - weight_value;
      sign = !product_sign;
    end
    if (magnitude == 0) begin
      return {weight[15] & !product_sign, 15'd0};
    end

    // FP32 with subnormals flushed
    msb = highest_one(magnitude);
    biased = msb - 22;
    if (biased < 1) begin
      return {sign, 15'd0};
    end
    if (msb > 23) begin
      shift = msb - 23;
      kept = magnitude >> shift;
      remainder = magnitude - (kept << shift);
      half = WIDE'(1) << (shift - 1);
      if (remainder > half || (remainder == half && kept[0])) begin
        kept = kept + 1;
      end
      if (kept == (WIDE'(1) << 24)) begin
        kept = kept >> 1;
        biased = biased + 1;
      end
    end else begin
      kept = magnitude << (23 - msb);
    end
    if (biased > 254) begin
      return {sign, 15'h7F80};
    end

    // BF16, to nearest even on the 16 dropped bits
    fp32 = {biased[7:0], kept[22:0]};
    upper = fp32[30:16];
    lower = fp32[15:0];
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0])) begin
      upper = upper + 1;
    end
    return {sign, upper};
  endfunction

endpackage
