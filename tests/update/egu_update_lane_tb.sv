// Update lane testbench

module egu_update_lane_tb;

  import update_reference::*;

  localparam int VECTORS = 2000000;
  localparam int LATENCY = 7;

  logic clk;
  logic [15:0] learning_rate;
  logic [15:0] gradient;
  logic [15:0] weight;
  logic [15:0] result;
  logic [15:0] expected [$];
  int errors;
  int checked;
  int seed;

  egu_update_lane u_lane (
    .stage_clk({7{clk}}),
    .learning_rate(learning_rate),
    .gradient_in(gradient),
    .weight_in(weight),
    .result(result)
  );

  // Draw a BF16 value with its exponent in a band, or any pattern at all
  function automatic logic [15:0] draw(input int low, input int high);
    logic [15:0] value;
    value = 16'($urandom);
    if ($urandom_range(9) != 0) begin
      value[14:7] = 8'($urandom_range(high, low));
    end
    return value;
  endfunction

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    logic [15:0] next_eta;
    logic [15:0] eta_queue [$];
    int mode;
    int target;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checked = 0;
    learning_rate = 16'h3C00;
    $display("lane: %0d vectors, seed %0d", VECTORS, seed);
    for (int n = 0; n < VECTORS + LATENCY + 1; n++) begin
      @(negedge clk);
      // The learning rate is read one cycle after the operands are taken
      learning_rate = (eta_queue.size() != 0) ? eta_queue.pop_front() : learning_rate;
      mode = $urandom_range(5);
      case (mode)
        0: begin
          next_eta = draw(0, 255);
          gradient = draw(0, 255);
          weight = draw(0, 255);
        end
        1: begin
          next_eta = draw(110, 127);
          gradient = draw(100, 140);
          weight = draw(100, 140);
        end
        4, 5: begin
          // Place the weight near the last FP32 place of the product, or the
          // product near the last place of the weight, where both roundings act
          next_eta = draw(110, 127);
          gradient = draw(100, 150);
          target = int'(gradient[14:7]) + int'(next_eta[14:7]) - 127;
          target = target + ((mode == 4) ? -16 - $urandom_range(2) : 8 + $urandom_range(2));
          weight = 16'($urandom);
          weight[14:7] = 8'((target < 1) ? 1 : (target > 254) ? 254 : target);
          if ($urandom_range(1) == 1) begin
            weight[6:0] = 7'h7F;
          end
        end
        default: begin
          // Aim the product at the weight's exponent to force cancellation
          next_eta = draw(110, 127);
          weight = draw(60, 200);
          target = int'(weight[14:7]) - int'(next_eta[14:7]) + 127 + $urandom_range(2) - 1;
          gradient = 16'($urandom);
          gradient[14:7] = 8'((target < 1) ? 1 : (target > 254) ? 254 : target);
          if (mode == 3 && $urandom_range(1) == 1) begin
            gradient[15] = weight[15] ^ next_eta[15];
          end
        end
      endcase
      eta_queue.push_back(next_eta);
      expected.push_back(reference_update(weight, gradient, next_eta));
      if (n >= LATENCY) begin
        logic [15:0] want;
        want = expected.pop_front();
        if (n - LATENCY < VECTORS) begin
          checked++;
          if (result !== want) begin
            errors++;
            if (errors <= 10) begin
              $display("lane: mismatch at vector %0d: result %h, expected %h", n - LATENCY, result, want);
            end
          end
        end
      end
      if (n % 500000 == 0 && n != 0) begin
        $display("lane: %0d vectors checked, %0d errors", checked, errors);
      end
    end
    if (errors == 0) begin
      $display("lane: PASS, %0d vectors", checked);
    end else begin
      $display("lane: FAIL, %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
