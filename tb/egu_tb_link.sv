// Gradient link driver

module egu_tb_link (
  input  logic clk,
  input  logic rst_n,
  output logic grad_valid,
  output logic grad_marker,
  output logic [3:0] grad_table,
  output logic [23:0] grad_row,
  output logic [2:0] grad_beat,
  output logic [127:0] grad_data,
  input  logic grad_credit
);

  import egu_tb_pkg::*;

  typedef struct {
    bit marker;
    logic [27:0] key;
    logic [1023:0] data;
    int idle_before;
  } item_t;

  item_t items[$];
  item_t current;
  bit in_row = 1'b0;
  int beat = 0;
  int idle = 0;
  int credits = 0;
  int credits_seen = 0;
  int beat_gap_percent = 0;
  longint cycle = 0;
  int rows_sent = 0;
  int markers_sent_here = 0;
  longint row_cycle[$];

  initial begin
    grad_marker = 1'b0;
    grad_table = 4'd0;
    grad_row = 24'd0;
    grad_beat = 3'd0;
    grad_data = 128'd0;
  end

  function automatic void push_row(input logic [27:0] key, input logic [1023:0] data, input int idle_before);
    item_t item;
    item.marker = 1'b0;
    item.key = key;
    item.data = data;
    item.idle_before = idle_before;
    items.push_back(item);
  endfunction

  function automatic void push_marker(input int idle_before);
    item_t item;
    item.marker = 1'b1;
    item.key = 28'd0;
    item.data = 1024'd0;
    item.idle_before = idle_before;
    items.push_back(item);
  endfunction

  function automatic bit idle_now();
    return items.size() == 0 && !in_row;
  endfunction

  // Drop the transfer at once when the core reset is asserted
  logic valid_q = 1'b0;
  assign grad_valid = valid_q && rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cycle_now = cycle;
    valid_q <= 1'b0;

    if (!rst_n) begin
      credits = 0;
      in_row = 1'b0;
      beat = 0;
      idle = 0;
    end else begin

      // Count returned credits
      if (grad_credit) begin
        credits++;
        credits_seen++;
        if (credits > egu_pkg::LINK_CREDITS) begin
          fail($sformatf("link credit count reached %0d, above the %0d that the engine holds", credits,
                         egu_pkg::LINK_CREDITS));
        end
      end

      // Take the next item
      if (!in_row && items.size() > 0) begin
        current = items.pop_front();
        in_row = 1'b1;
        beat = 0;
        idle = current.idle_before;
      end

      // Send one beat or marker when a credit is held
      if (in_row) begin
        if (idle > 0) begin
          idle--;
        end else if (credits > 0) begin
          credits--;
          valid_q <= 1'b1;
          grad_marker <= current.marker;
          grad_table <= current.key[27:24];
          grad_row <= current.key[23:0];
          grad_beat <= 3'(beat);
          grad_data <= current.data[128*beat +: 128];
          if (current.marker) begin
            marker_sent();
            markers_sent_here++;
            in_row = 1'b0;
          end else begin
            if (beat == 0) begin
              void'(row_sent(current.key, current.data, cycle));
              row_cycle.push_back(cycle);
              rows_sent++;
            end
            beat++;
            if (beat == egu_pkg::BEATS_PER_ROW) begin
              in_row = 1'b0;
            end else if (beat_gap_percent > 0 && chance(STREAM_LINK, beat_gap_percent)) begin
              idle = pick_between(STREAM_LINK, 1, 3);
            end
          end
        end
      end
    end
  end

endmodule
