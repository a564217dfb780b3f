// Update lane

module egu_update_lane (
  input  logic [6:0] stage_clk,
  input  logic [15:0] learning_rate,
  input  logic [15:0] gradient_in,
  input  logic [15:0] weight_in,
  output logic [15:0] result
);

  // Reduce three rows to a sum row and a carry row
  function automatic logic [31:0] compress(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [15:0] third
  );
    logic [15:0] sum;
    logic [15:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Count leading zeros with a tree of pairwise merges
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] found1;
    logic [15:0] count1;
    logic [7:0] found2;
    logic [7:0][1:0] count2;
    logic [3:0] found3;
    logic [3:0][2:0] count3;
    logic [1:0] found4;
    logic [1:0][3:0] count4;
    for (int i = 0; i < 16; i++) begin
      found1[i] = value[2*i+1] | value[2*i];
      count1[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found2[i] = found1[2*i+1] | found1[2*i];
      count2[i] = found1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found3[i] = found2[2*i+1] | found2[2*i];
      count3[i] = found2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      found4[i] = found3[2*i+1] | found3[2*i];
      count4[i] = found3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
    end
    return found4[1] ? {1'b0, count4[1]} : {1'b1, count4[0]};
  endfunction

  // Stage 0: operands
  logic [15:0] gradient0;
  logic [15:0] weight0;

  // Stage 1: partial product rows and exponent sum
  logic eta_sign;
  logic [7:0] eta_exponent;
  logic [6:0] eta_mantissa;
  logic eta_zero;
  logic eta_inf;
  logic eta_nan;
  logic gradient_sign;
  logic [7:0] gradient_exponent;
  logic [6:0] gradient_mantissa;
  logic gradient_zero;
  logic gradient_inf;
  logic gradient_nan;
  logic [7:0] multiplicand;
  logic [7:0] multiplier;
  logic [7:0][15:0] partial;
  logic [31:0] level1a;
  logic [31:0] level1b;
  logic [31:0] level2a;
  logic [31:0] level2b;
  logic [31:0] level3;
  logic [31:0] level4;
  logic [13:0] product_sum1;
  logic [15:5] product_carry1;
  logic [9:0] exponent_sum1;
  logic product_sign1;
  logic product_nan1;
  logic product_inf1;
  logic product_zero1;
  logic [15:0] weight1;

  // Stage 2: product and weight in FP32 terms
  logic [15:0] product;
  logic [7:0] exponent_next;
  logic product_high;
  logic product_underflow;
  logic product_overflow;
  logic product_zero;
  logic product_inf;
  logic [15:0] product_significand;
  logic [7:0] product_exponent;
  logic weight_zero;
  logic weight_inf;
  logic weight_nan;
  logic weight_sign2;
  logic [7:0] weight_exponent2;
  logic [7:0] weight_significand2;
  logic subtrahend_sign2;
  logic [7:0] subtrahend_exponent2;
  logic [15:0] subtrahend_significand2;
  logic nan2;
  logic inf2;
  logic inf_sign2;

  // Stage 3: operands ordered by magnitude
  logic weight_larger;
  logic [7:0] difference_weight_first;
  logic [7:0] difference_subtrahend_first;
  logic [7:0] exponent_difference;
  logic [7:0] larger_exponent3;
  logic [15:0] larger_significand3;
  logic [15:0] smaller_significand3;
  logic [4:0] shift3;
  logic subtract3;
  logic sign3;
  logic zero_sign3;
  logic nan3;
  logic inf3;
  logic inf_sign3;

  // Stage 4: aligned smaller operand
  logic [46:0] shifted;
  logic [7:0] larger_exponent4;
  logic [15:0] larger_significand4;
  logic [26:0] aligned4;
  logic subtract4;
  logic sign4;
  logic zero_sign4;
  logic nan4;
  logic inf4;
  logic inf_sign4;

  // Stage 5: exact sum
  logic [27:0] larger_frame;
  logic [27:0] addend;
  logic [27:0] sum5;
  logic [7:0] larger_exponent5;
  logic sign5;
  logic zero_sign5;
  logic nan5;
  logic inf5;
  logic inf_sign5;

  // Stage 6: normalized sum
  logic [4:0] shift_left;
  logic [27:0] normalized;
  logic [22:0] fraction6;
  logic guard6;
  logic sticky6;
  logic sum_zero6;
  logic [7:0] larger_exponent6;
  logic [4:0] shift_left6;
  logic sign6;
  logic zero_sign6;
  logic nan6;
  logic inf6;
  logic inf_sign6;

  // Stage 7: both roundings
  logic [9:0] result_exponent;
  logic tiny;
  logic huge;
  logic round_fp32;
  logic ones_low;
  logic any_low;
  logic round_bf16;
  logic [14:0] rounded;

  always_ff @(posedge stage_clk[0]) begin
    gradient0 <= gradient_in;
    weight0 <= weight_in;
  end

  // Unpack the learning rate and the gradient, reading subnormals as zero
  assign eta_sign = learning_rate[15];
  assign eta_exponent = learning_rate[14:7];
  assign eta_mantissa = learning_rate[6:0];
  assign eta_zero = eta_exponent == 8'd0;
  assign eta_inf = (eta_exponent == 8'hFF) & (eta_mantissa == 7'd0);
  assign eta_nan = (eta_exponent == 8'hFF) & (eta_mantissa != 7'd0);
  assign gradient_sign = gradient0[15];
  assign gradient_exponent = gradient0[14:7];
  assign gradient_mantissa = gradient0[6:0];
  assign gradient_zero = gradient_exponent == 8'd0;
  assign gradient_inf = (gradient_exponent == 8'hFF) & (gradient_mantissa == 7'd0);
  assign gradient_nan = (gradient_exponent == 8'hFF) & (gradient_mantissa != 7'd0);

  // Form the partial products of the two significands
  assign multiplicand = {1'b1, eta_mantissa};
  assign multiplier = {1'b1, gradient_mantissa};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial[j] = multiplier[j] ? ({8'd0, multiplicand} << j) : 16'd0;
    end
  end

  // Reduce eight rows to two
  assign level1a = compress(partial[0], partial[1], partial[2]);
  assign level1b = compress(partial[3], partial[4], partial[5]);
  assign level2a = compress(level1a[15:0], level1a[31:16], level1b[15:0]);
  assign level2b = compress(level1b[31:16], partial[6], partial[7]);
  assign level3 = compress(level2a[15:0], level2a[31:16], level2b[15:0]);
  assign level4 = compress(level3[15:0], level3[31:16], level2b[31:16]);

  // Keep only the row bits that can be set. Bits 4:0 of the carry row and
  // bit 15 of the sum row are always zero, and bit 14 of the sum row is
  // always the complement of bit 15 of the carry row.
  always_ff @(posedge stage_clk[1]) begin
    product_sum1 <= level4[13:0];
    product_carry1 <= level4[31:21];
    exponent_sum1 <= {2'd0, eta_exponent} + {2'd0, gradient_exponent} - 10'd127;
    product_sign1 <= eta_sign ^ gradient_sign;
    product_nan1 <= eta_nan | gradient_nan | (eta_inf & gradient_zero) | (gradient_inf & eta_zero);
    product_inf1 <= (eta_inf | gradient_inf) & ~eta_nan & ~gradient_nan & ~eta_zero & ~gradient_zero;
    product_zero1 <= (eta_zero | gradient_zero) & ~eta_inf & ~gradient_inf & ~eta_nan & ~gradient_nan;
    weight1 <= weight0;
  end

  // Add the product rows and normalize by one place
  assign product = {1'b0, ~product_carry1[15], product_sum1} + {product_carry1, 5'd0};
  assign product_high = product[15];
  assign exponent_next = exponent_sum1[7:0] + 8'd1;
  assign product_significand = product_high ? product : {product[14:0], 1'b0};

  // Check the FP32 exponent range for both normalizations at once
  assign product_underflow = product_high ? $signed(exponent_sum1) < 0 : $signed(exponent_sum1) < 1;
  assign product_overflow = product_high ? $signed(exponent_sum1) > 253 : $signed(exponent_sum1) > 254;
  assign product_exponent = product_high ? exponent_next : exponent_sum1[7:0];
  assign product_zero = product_zero1 | (~product_nan1 & ~product_inf1 & product_underflow);
  assign product_inf = product_inf1 | (~product_nan1 & ~product_zero1 & product_overflow);

  // Unpack the weight
  assign weight_zero = weight1[14:7] == 8'd0;
  assign weight_inf = (weight1[14:7] == 8'hFF) & (weight1[6:0] == 7'd0);
  assign weight_nan = (weight1[14:7] == 8'hFF) & (weight1[6:0] != 7'd0);

  always_ff @(posedge stage_clk[2]) begin
    weight_sign2 <= weight1[15];
    weight_exponent2 <= weight1[14:7];
    weight_significand2 <= weight_zero ? 8'd0 : {1'b1, weight1[6:0]};
    subtrahend_sign2 <= ~product_sign1;
    subtrahend_exponent2 <= product_zero ? 8'd0 : product_exponent;
    subtrahend_significand2 <= product_zero ? 16'd0 : product_significand;
    nan2 <= weight_nan | product_nan1 | (weight_inf & product_inf & (weight1[15] == product_sign1));
    inf2 <= (weight_inf | product_inf) & ~weight_nan & ~product_nan1 & ~(weight_inf & product_inf & (weight1[15] == product_sign1));
    inf_sign2 <= weight_inf ? weight1[15] : ~product_sign1;
  end

  // Order the operands by magnitude
  assign weight_larger = {weight_exponent2, weight_significand2, 8'd0} >= {subtrahend_exponent2, subtrahend_significand2};
  assign difference_weight_first = weight_exponent2 - subtrahend_exponent2;
  assign difference_subtrahend_first = subtrahend_exponent2 - weight_exponent2;
  assign exponent_difference = weight_larger ? difference_weight_first : difference_subtrahend_first;

  always_ff @(posedge stage_clk[3]) begin
    larger_exponent3 <= weight_larger ? weight_exponent2 : subtrahend_exponent2;
    larger_significand3 <= weight_larger ? {weight_significand2, 8'd0} : subtrahend_significand2;
    smaller_significand3 <= weight_larger ? subtrahend_significand2 : {weight_significand2, 8'd0};
    shift3 <= (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    subtract3 <= weight_sign2 ^ subtrahend_sign2;
    sign3 <= weight_larger ? weight_sign2 : subtrahend_sign2;
    zero_sign3 <= weight_sign2 & subtrahend_sign2;
    nan3 <= nan2;
    inf3 <= inf2;
    inf_sign3 <= inf_sign2;
  end

  // Align the smaller operand, keeping guard, round and sticky places
  assign shifted = {smaller_significand3, 31'd0} >> shift3;

  always_ff @(posedge stage_clk[4]) begin
    larger_exponent4 <= larger_exponent3;
    larger_significand4 <= larger_significand3;
    aligned4 <= {shifted[46:21], |shifted[20:0]};
    subtract4 <= subtract3;
    sign4 <= sign3;
    zero_sign4 <= zero_sign3;
    nan4 <= nan3;
    inf4 <= inf3;
    inf_sign4 <= inf_sign3;
  end

  // Add or subtract; the larger operand keeps the sum non-negative
  assign larger_frame = {1'b0, larger_significand4, 11'd0};
  assign addend = {1'b0, aligned4} ^ {28{subtract4}};

  always_ff @(posedge stage_clk[5]) begin
    sum5 <= larger_frame + addend + {27'd0, subtract4};
    larger_exponent5 <= larger_exponent4;
    sign5 <= sign4;
    zero_sign5 <= zero_sign4;
    nan5 <= nan4;
    inf5 <= inf4;
    inf_sign5 <= inf_sign4;
  end

  // Normalize so that the leading one reaches bit 27
  assign shift_left = leading_zeros({sum5, 4'd0});
  assign normalized = sum5 << shift_left;

  always_ff @(posedge stage_clk[6]) begin
    fraction6 <= normalized[26:4];
    guard6 <= normalized[3];
    sticky6 <= |normalized[2:0];
    sum_zero6 <= sum5 == 28'd0;
    larger_exponent6 <= larger_exponent5;
    shift_left6 <= shift_left;
    sign6 <= sign5;
    zero_sign6 <= zero_sign5;
    nan6 <= nan5;
    inf6 <= inf5;
    inf_sign6 <= inf_sign5;
  end

  // Place the exponent; below the normal range the result is flushed
  assign result_exponent = {2'd0, larger_exponent6} + 10'd1 - {5'd0, shift_left6};
  assign tiny = $signed(result_exponent) < 1;
  assign huge = $signed(result_exponent) > 254;

  // Round to FP32, then to BF16, both to nearest even, in one increment.
  // The FP32 increment only reaches the BF16 decision through a run of ones
  // below bit 16, so both decisions are taken from the unrounded fraction.
  assign round_fp32 = guard6 & (sticky6 | fraction6[0]);
  assign ones_low = &fraction6[14:0];
  assign any_low = |fraction6[14:0];
  assign round_bf16 = round_fp32
    ? (ones_low ? (fraction6[15] | fraction6[16]) : fraction6[15])
    : (fraction6[15] & (any_low | fraction6[16]));
  assign rounded = {result_exponent[7:0], fraction6[22:16]} + {14'd0, round_bf16};

  // Select the special results
  always_comb begin
    if (nan6) begin
      result = 16'h7FC0;
    end else if (inf6) begin
      result = {inf_sign6, 15'h7F80};
    end else if (sum_zero6) begin
      result = {zero_sign6, 15'd0};
    end else if (tiny) begin
      result = {sign6, 15'd0};
    end else if (huge) begin
      result = {sign6, 15'h7F80};
    end else begin
      result = {sign6, rounded};
    end
  end

endmodule
