// Assertion arming after reset

module egu_checks_armed (
  input  logic clk,
  input  logic reset,
  output logic armed
);

  // Arm only once the reset has been held for four cycles, so that a random
  // start state is not judged. These registers start low in simulation, and
  // synthesis removes them because only assertions read armed.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  // Count the reset cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // Arm on the fourth, and stay armed
  always_ff @(posedge clk) begin
    if (reset && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  assign armed = checks_armed;

endmodule
