// Clock gate

module egu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic clear,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_or_clear;

  // Open the gate during a synchronous clear, so that gated registers reset too
  assign enable_or_clear = enable | clear;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_clear),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
