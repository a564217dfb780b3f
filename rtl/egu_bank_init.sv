// Bank table clear and credit start

module egu_bank_init (
  input  logic clk,
  input  logic rst,

  // Table clear writes, one a cycle
  output logic clear_active,
  output logic [7:0] clear_index,

  // Initial intake credits, then ready
  output logic credit,
  output logic ready
);

  typedef enum logic [1:0] {
    PHASE_CLEAR,
    PHASE_CREDIT,
    PHASE_DONE
  } phase_t;

  phase_t phase;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_CLEAR;
      count <= '0;
    end else if (phase != PHASE_DONE) begin
      count <= count + 1'b1;
      if (phase == PHASE_CLEAR && count == 8'd255) begin
        phase <= PHASE_CREDIT;
        count <= '0;
      end else if (phase == PHASE_CREDIT && count == 8'd15) begin
        phase <= PHASE_DONE;
      end
    end
  end

  assign clear_active = (phase == PHASE_CLEAR);
  assign clear_index = count;
  assign credit = (phase == PHASE_CREDIT);
  assign ready = (phase != PHASE_CLEAR);

endmodule
