// Reference arithmetic for the bank tests

// Flush a subnormal FP32 value to zero of the same sign
function automatic logic [31:0] reference_flush(input logic [31:0] value);
  return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
endfunction

function automatic logic reference_is_nan(input logic [31:0] value);
  return (value[30:23] == 8'hFF) && (value[22:0] != 0);
endfunction

function automatic logic reference_is_inf(input logic [31:0] value);
  return (value[30:23] == 8'hFF) && (value[22:0] == 0);
endfunction

// Widen a normal FP32 value to a double, which is exact
function automatic real reference_to_real(input logic [31:0] value);
  logic [10:0] exponent;
  exponent = 11'(value[30:23]) + 11'd896;
  return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
endfunction

// Round a double to FP32, nearest even, flushing results under the normal range.
// Rounding the exact double sum once more is exact for FP32 operands.
function automatic logic [31:0] reference_from_real(input real value);
  logic [63:0] bits;
  int exponent;
  logic [52:0] mantissa;
  logic [23:0] kept;
  logic round_bit;
  logic sticky;
  logic [24:0] rounded;
  bits = $realtobits(value);
  exponent = int'(bits[62:52]) - 1023 + 127;
  mantissa = {1'b1, bits[51:0]};
  if (bits[62:0] == 0) begin
    return {bits[63], 31'd0};
  end
  if (exponent <= 0) begin
    return {bits[63], 31'd0};
  end
  kept = mantissa[52:29];
  round_bit = mantissa[28];
  sticky = |mantissa[27:0];
  rounded = {1'b0, kept} + ((round_bit && (sticky || kept[0])) ? 25'd1 : 25'd0);
  if (rounded[24]) begin
    exponent = exponent + 1;
    rounded = rounded >> 1;
  end
  if (exponent >= 255) begin
    return {bits[63], 8'hFF, 23'd0};
  end
  return {bits[63], exponent[7:0], rounded[22:0]};
endfunction

function automatic logic [31:0] reference_add(input logic [31:0] a_raw, input logic [31:0] b_raw);
  logic [31:0] a;
  logic [31:0] b;
  real sum;
  a = reference_flush(a_raw);
  b = reference_flush(b_raw);
  if (reference_is_nan(a) || reference_is_nan(b)) begin
    return 32'h7FC0_0000;
  end
  if (reference_is_inf(a) && reference_is_inf(b)) begin
    return (a[31] == b[31]) ? a : 32'h7FC0_0000;
  end
  if (reference_is_inf(a)) begin
    return a;
  end
  if (reference_is_inf(b)) begin
    return b;
  end
  if (a[30:0] == 0 && b[30:0] == 0) begin
    return {a[31] & b[31], 31'd0};
  end
  if (a[30:0] == 0) begin
    return b;
  end
  if (b[30:0] == 0) begin
    return a;
  end
  sum = reference_to_real(a) + reference_to_real(b);
  if (sum == 0.0) begin
    return 32'd0;
  end
  return reference_from_real(sum);
endfunction

// BF16 to FP32 with subnormals read as zero
function automatic logic [31:0] reference_widen(input logic [15:0] value);
  return reference_flush({value, 16'd0});
endfunction

// FP32 to BF16, nearest even; a NaN becomes 0x7FC0
function automatic logic [15:0] reference_narrow(input logic [31:0] value);
  logic round_up;
  if (reference_is_nan(value)) begin
    return 16'h7FC0;
  end
  round_up = value[15] && ((value[14:0] != 0) || value[16]);
  return value[31:16] + (round_up ? 16'd1 : 16'd0);
endfunction
