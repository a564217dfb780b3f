// Update lanes and their control

module egu_update_lanes (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write_phase,
  input  logic [5:0] arrive_pointer,
  input  logic [15:0] learning_rate,
  input  logic [127:0] staging_data,
  output logic staging_read,
  output logic [7:0] staging_read_address,
  input  logic beat_available,
  input  logic [127:0] beat_data,
  output logic beat_pop,
  input  logic result_space,
  output logic beat_issue,
  output logic result_valid,
  output logic result_half,
  output logic [63:0] result_data
);

  localparam int LANES = 4;
  localparam int STAGES = 7;

  logic [5:0] fetch_row;
  logic [2:0] fetch_beat;
  logic fetch;
  logic gradient_ready;
  logic high_pending;
  logic [63:0] gradient_half;
  logic [63:0] weight_half;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_half;
  logic [STAGES-1:0] stage_clk;

  // Start a beat in a write cycle once its gradient, its weights and room
  // for its result are all there
  assign beat_issue = write_phase & gradient_ready & beat_available & result_space;

  // Fetch the next gradient beat as soon as the held one is taken
  assign fetch = write_phase & (fetch_row != arrive_pointer) & (~gradient_ready | beat_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_read <= 1'b0;
      fetch_row <= 6'd0;
      fetch_beat <= 3'd0;
      gradient_ready <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      staging_read <= fetch;
      if (fetch) begin
        {fetch_row, fetch_beat} <= {fetch_row, fetch_beat} + 9'd1;
      end
      gradient_ready <= staging_read | (gradient_ready & ~beat_issue);
      high_pending <= beat_issue;
    end
  end

  always_ff @(posedge clk) begin
    staging_read_address <= {fetch_row[4:0], fetch_beat};
  end

  // Feed the low half of a beat, then the high half in the next cycle.
  // The staging output holds through both cycles, because the next read is
  // sampled on the same edge that takes the high half.
  assign gradient_half = high_pending ? staging_data[127:64] : staging_data[63:0];
  assign weight_half = high_pending ? beat_data[127:64] : beat_data[63:0];
  assign beat_pop = high_pending;

  // Track valid halves through the lane stages
  assign stage_enable[0] = beat_issue | high_pending;
  assign stage_enable[STAGES-1:1] = stage_valid[STAGES-2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage_half <= {stage_half[STAGES-2:0], high_pending};
  end

  assign result_valid = stage_valid[STAGES-1];
  assign result_half = stage_half[STAGES-1];

  // Gate each stage of all four lanes together
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    egu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[k]),
      .clear(reset),
      .scan_en(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    egu_update_lane u_lane (
      .stage_clk(stage_clk),
      .learning_rate(learning_rate),
      .gradient_in(gradient_half[16*i +: 16]),
      .weight_in(weight_half[16*i +: 16]),
      .result(result_data[16*i +: 16])
    );
  end

endmodule
