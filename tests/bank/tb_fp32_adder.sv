// FP32 adder lane test

module tb_fp32_adder;

  `include "egu_bank_reference.svh"

  logic clk = 1'b0;
  logic clear = 1'b1;
  logic operand_load = 1'b0;
  logic [31:0] operand_a = '0;
  logic [15:0] operand_b = '0;
  logic [4:0] valid = '0;
  logic [31:0] result;
  logic [31:0] expected [$];
  int checked = 0;
  int failed = 0;

  always #1 clk = ~clk;

  egu_bank_fp32_adder dut (
    .clk(clk),
    .clear(clear),
    .scan_en(1'b0),
    .operand_load(operand_load),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .stage_valid(valid[3:0]),
    .result(result)
  );

  // Draw an operand from a mix of ordinary and special values
  function automatic logic [31:0] draw_fp32(input logic [31:0] near);
    logic [31:0] value;
    int kind;
    kind = $urandom_range(0, 19);
    value = $urandom;
    case (kind)
      0: value = {value[31], 31'd0};
      1: value = {value[31], 8'hFF, 23'd0};
      2: value = {value[31], 8'hFF, value[22:0] | 23'd1};
      3: value = {value[31], 8'd0, value[22:0]};
      4: value = {value[31], 8'hFE, value[22:0]};
      5: value = {value[31], 8'd1, value[22:0]};
      6, 7, 8, 9: value = {~near[31], near[30:23], near[22:16], value[15:0]};
      10, 11: value = {value[31], near[30:23] + 8'(int'($urandom_range(0, 4)) - 2), value[22:0]};
      default: value = {value[31], 8'(96 + $urandom_range(0, 63)), value[22:0]};
    endcase
    return value;
  endfunction

  initial begin
    logic [31:0] a;
    logic [31:0] b;
    $display("tb_fp32_adder: start");
    repeat (3) @(negedge clk);
    clear = 1'b0;
    for (int i = 0; i < 200000; i++) begin
      b = draw_fp32($urandom);
      b[15:0] = '0;
      a = draw_fp32(b);
      @(negedge clk);
      operand_load = 1'b1;
      operand_a = a;
      operand_b = b[31:16];
      expected.push_back(reference_add(a, b));
    end
    @(negedge clk);
    operand_load = 1'b0;
    repeat (8) @(posedge clk);
    $display("tb_fp32_adder: %0d checked, %0d mismatches", checked, failed);
    if (failed == 0 && checked == 200000) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fp32_adder: failed");
    end
    $finish;
  end

  always_ff @(posedge clk) begin
    valid <= {valid[3:0], operand_load};
  end

  always @(posedge clk) begin
    if (valid[4]) begin
      logic [31:0] want;
      want = expected.pop_front();
      checked++;
      if (result !== want) begin
        failed++;
        if (failed <= 10) begin
          $display("tb_fp32_adder: mismatch got %h want %h", result, want);
        end
      end
    end
  end

endmodule
