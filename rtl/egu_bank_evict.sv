// Bank eviction sender

module egu_bank_evict
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Grant from the pin register
  input  logic grant,

  // Rows ready to send
  input  logic ready_valid,
  input  logic [SLOT_BITS-1:0] ready_slot,
  output logic [SLOT_BITS-1:0] send_slot,
  input  logic [KEY_BITS-1:0] send_key,
  input  logic [SET_BITS-1:0] send_set,
  input  logic [WAY_BITS-1:0] send_way,

  // Partial-sum reads
  output logic evict_start,
  output logic [SLOT_BITS-1:0] evict_slot,
  input  logic evict_data_valid,
  input  logic evict_last,
  input  logic [4*64-1:0] evict_data,

  // Marker token
  input  logic marker_send,
  output logic busy,

  // Output pin registers
  output logic ev_req,
  output logic ev_valid,
  output logic ev_marker,
  output logic [KEY_BITS-1:0] ev_key,
  output logic [SET_BITS-1:0] ev_set,
  output logic [WAY_BITS-1:0] ev_way,
  output logic [DATA_BITS-1:0] ev_data
);

  // Round to nearest even, any NaN to the canonical one
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic is_nan;
    logic round_up;
    is_nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
    round_up = value[15] & ((|value[14:0]) | value[16]);
    return is_nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};
  endfunction

  // Offer the next row as soon as a grant is taken. The hub grants a bank again
  // no sooner than 16 cycles later, after this row's last read.
  logic [SLOT_BITS-1:0] offer_slot;
  logic sending;
  logic started;

  assign evict_start = grant & ev_req;
  assign evict_slot = offer_slot;
  assign send_slot = offer_slot;
  assign busy = ev_req | sending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_req <= 1'b0;
    end else if (grant) begin
      ev_req <= 1'b0;
    end else if (ready_valid) begin
      ev_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ev_req) begin
      offer_slot <= ready_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
    end else if (evict_start) begin
      sending <= 1'b1;
    end else if (evict_data_valid && evict_last) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= evict_start;
    end
  end

  // Row identity, taken while the granted slot is still offered and after the
  // previous row's last beat has left
  always_ff @(posedge clk) begin
    if (started) begin
      ev_key <= send_key;
      ev_set <= send_set;
      ev_way <= send_way;
    end
  end

  // Beats
  logic data_clk;

  egu_clock_gate u_gate_data (
    .clk(clk),
    .enable(evict_data_valid),
    .clear(rst),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int element = 0; element < ELEMENTS_PER_BEAT; element++) begin
      ev_data[element * 16 +: 16] <= round_bf16(evict_data[element * 32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      ev_marker <= 1'b0;
    end else begin
      ev_valid <= evict_data_valid;
      ev_marker <= marker_send;
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(grant && !ev_req))
        else $error("eviction grant without a request");
      assert (!(marker_send && (busy || evict_data_valid)))
        else $error("marker token while a row is leaving");
    end
  end

endmodule
