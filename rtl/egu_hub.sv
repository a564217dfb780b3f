// Hub: ingress, crossbar, gather and release routing

module egu_hub
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic banks_ready,

  // Gradient link
  input  logic grad_valid,
  input  logic grad_marker,
  input  logic [TABLE_BITS-1:0] grad_table,
  input  logic [ROW_BITS-1:0] grad_row,
  input  logic [BEAT_BITS-1:0] grad_beat,
  input  logic [DATA_BITS-1:0] grad_data,
  output logic grad_credit,

  // Bank intake
  output logic [BANKS-1:0] in_valid,
  output logic [BANKS-1:0] in_marker,
  output logic [BANKS-1:0][KEY_BITS-1:0] in_key,
  output logic [BANKS-1:0][BEAT_BITS-1:0] in_beat,
  output logic [BANKS-1:0][DATA_BITS-1:0] in_data,
  input  logic [BANKS-1:0] in_credit,

  // Bank eviction streams
  input  logic [BANKS-1:0] ev_req,
  output logic [BANKS-1:0] ev_grant,
  input  logic [BANKS-1:0] ev_valid,
  input  logic [BANKS-1:0] ev_marker,
  input  logic [BANKS-1:0][KEY_BITS-1:0] ev_key,
  input  logic [BANKS-1:0][SET_BITS-1:0] ev_set,
  input  logic [BANKS-1:0][WAY_BITS-1:0] ev_way,
  input  logic [BANKS-1:0][DATA_BITS-1:0] ev_data,

  // Bank releases
  output logic [BANKS-1:0] rel_valid,
  output logic [SET_BITS-1:0] rel_set,
  output logic [WAY_BITS-1:0] rel_way,

  // Update partition
  output logic update_ev_valid,
  output logic update_ev_marker,
  output logic [BANK_BITS-1:0] update_ev_bank,
  output logic [SET_BITS-1:0] update_ev_set,
  output logic [WAY_BITS-1:0] update_ev_way,
  output logic [KEY_BITS-1:0] update_ev_key,
  output logic [BEAT_BITS-1:0] update_ev_beat,
  output logic [DATA_BITS-1:0] update_ev_data,
  input  logic update_ev_credit,
  input  logic update_rel_valid,
  input  logic [BANK_BITS-1:0] update_rel_bank,
  input  logic [SET_BITS-1:0] update_rel_set,
  input  logic [WAY_BITS-1:0] update_rel_way
);

  logic rst_q;
  logic [3:0] credit_return;

  // Register the synchronized reset once for the hub
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Register bank credits at the pins (P2), counted at P3
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_return <= '0;
    end else begin
      credit_return <= in_credit;
    end
  end

  egu_hub_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .enable(enable),
    .banks_ready(banks_ready),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_key({grad_table, grad_row}),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .in_valid(in_valid),
    .in_marker(in_marker),
    .in_key(in_key),
    .in_beat(in_beat),
    .in_data(in_data),
    .credit_return(credit_return)
  );

  egu_hub_gather u_gather (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .ev_req(ev_req),
    .ev_grant(ev_grant),
    .ev_valid(ev_valid),
    .ev_marker(ev_marker),
    .ev_key(ev_key),
    .ev_set(ev_set),
    .ev_way(ev_way),
    .ev_data(ev_data),
    .update_valid(update_ev_valid),
    .update_marker(update_ev_marker),
    .update_bank(update_ev_bank),
    .update_set(update_ev_set),
    .update_way(update_ev_way),
    .update_key(update_ev_key),
    .update_beat(update_ev_beat),
    .update_data(update_ev_data),
    .update_credit(update_ev_credit)
  );

  egu_hub_release u_release (
    .clk(clk),
    .rst_n(rst_q),
    .update_rel_valid(update_rel_valid),
    .update_rel_bank(update_rel_bank),
    .update_rel_set(update_rel_set),
    .update_rel_way(update_rel_way),
    .rel_valid(rel_valid),
    .rel_set(rel_set),
    .rel_way(rel_way)
  );

endmodule
