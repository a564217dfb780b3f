// Register ring neighbour: upstream sender and downstream receiver

module egu_tb_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [45:0] ring_in_data,
  input  logic ring_out_credit,
  input  logic ring_out_valid,
  input  logic [45:0] ring_out_data,
  output logic ring_in_credit
);

  import egu_tb_pkg::*;

  typedef struct {
    int id;
    logic [45:0] transfer;
    logic [45:0] expected;
    bit access;
  } flight_t;

  flight_t to_send[$];
  flight_t in_flight[$];
  bit done[int];
  logic [31:0] read_data[int];
  bit error[int];
  logic [45:0] requested[int];
  realtime sent_at[int];
  realtime answered_at[int];
  int next_id = 0;
  int resets = 0;
  int send_credits = 0;
  int return_credits = 0;
  int credit_delay[$];
  longint cycle = 0;
  int accesses_done = 0;
  bit receive_slow = 1'b0;
  bit node_up = 1'b0;
  int settle_edges = 0;

  initial begin
    ring_in_data = 46'd0;
  end

  function automatic logic [45:0] transfer_of(input bit response, input bit write, input logic [2:0] hops,
                                              input logic [7:0] address, input logic [31:0] data);
    return {1'b0, response, write, hops, address, data};
  endfunction

  // Queue a transfer and the transfer expected back for it
  function automatic int post(input logic [45:0] transfer, input logic [45:0] expected, input bit access);
    flight_t flight;
    flight.id = next_id;
    flight.transfer = transfer;
    flight.expected = expected;
    flight.access = access;
    next_id++;
    to_send.push_back(flight);
    return flight.id;
  endfunction

  // Queue a register access of this node and return its number
  function automatic int request(input bit write, input logic [7:0] address, input logic [31:0] data);
    int id;
    id = post(transfer_of(1'b0, write, 3'd0, address, write ? data : 32'd0),
              transfer_of(1'b1, write, 3'd0, address, 32'd0), 1'b1);
    requested[id] = transfer_of(1'b0, write, 3'd0, address, data);
    return id;
  endfunction

  // Wait for the response to a queued access; lost is set when a ring reset cut it
  task automatic wait_response(input int id, input int resets_at_start, output logic [31:0] result,
                               output bit refused, output bit lost);
    result = 32'd0;
    refused = 1'b0;
    lost = 1'b0;
    for (int waited = 0; !done.exists(id) && resets == resets_at_start; waited++) begin
      if (waited == 1000) begin
        fail($sformatf("ring access (write %0d) of register %02h got no response in 1000 ring cycles",
                       requested[id][43], requested[id][39:32]));
      end
      @(posedge ring_clk);
    end
    requested.delete(id);
    if (!done.exists(id)) begin
      lost = 1'b1;
      return;
    end
    result = read_data[id];
    refused = error[id];
    done.delete(id);
    read_data.delete(id);
    error.delete(id);
  endtask

  // Times at which an answered access was sampled by the node and its response by this side
  function automatic void access_times(input int id, output realtime sampled, output realtime answered);
    sampled = sent_at[id];
    answered = answered_at[id];
    sent_at.delete(id);
    answered_at.delete(id);
  endfunction

  // One register access of this node; lost is set when a ring reset cut it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit refused, output bit lost);
    int id;
    int resets_at_start;
    resets_at_start = resets;
    id = request(write, address, data);
    wait_response(id, resets_at_start, result, refused, lost);
    sent_at.delete(id);
    answered_at.delete(id);
  endtask

  // A transfer for another node passes with one hop less; a response passes unchanged
  task automatic pass_through(input logic [45:0] transfer);
    logic [45:0] expected;
    int id;
    int resets_at_start;
    resets_at_start = resets;
    expected = transfer;
    if (!transfer[44]) begin
      expected[42:40] = transfer[42:40] - 3'd1;
    end
    id = post(transfer, expected, 1'b0);
    for (int waited = 0; !done.exists(id) && resets == resets_at_start; waited++) begin
      if (waited == 1000) begin
        fail($sformatf("ring transfer %012h did not come back in 1000 ring cycles", transfer));
      end
      @(posedge ring_clk);
    end
    done.delete(id);
  endtask

  function automatic bit idle_now();
    return to_send.size() == 0 && in_flight.size() == 0;
  endfunction

  // Ring reset: credits and transfers in progress are gone at once
  logic valid_q = 1'b0;
  logic credit_q = 1'b0;
  assign ring_in_valid = valid_q && ring_rst_n;
  assign ring_in_credit = credit_q && ring_rst_n;

  // Note the edge at which the node samples an access sent at the edge before
  int sampled_next = -1;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    valid_q <= 1'b0;
    credit_q <= 1'b0;
    if (sampled_next >= 0) begin
      sent_at[sampled_next] = $realtime;
      sampled_next = -1;
    end
    if (!ring_rst_n) begin
      resets++;
      send_credits = 0;
      to_send.delete();
      in_flight.delete();
      credit_delay.delete();
      return_credits = 2;
      node_up = 1'b0;
      settle_edges = 0;
    end else if (settle_edges < 3) begin
      // Ignore the node for three edges, as a neighbour behind a reset synchronizer does
      settle_edges++;
    end else begin
      receive();
      send();
      give_credit();
    end
  end

  // Transfers from the node
  task automatic receive();
    flight_t flight;
    if (ring_out_credit) begin
      node_up = 1'b1;
      send_credits++;
      if (send_credits > egu_pkg::RING_CREDITS) begin
        fail($sformatf("ring credit count reached %0d, above the node's %0d input entries", send_credits,
                       egu_pkg::RING_CREDITS));
      end
    end
    if (!ring_out_valid) begin
      return;
    end
    credit_delay.push_back(receive_slow ? pick_between(STREAM_RING, 1, 6) : 0);
    if (in_flight.size() == 0) begin
      fail($sformatf("unexpected ring transfer %012h", ring_out_data));
      return;
    end
    flight = in_flight.pop_front();
    if (flight.access) begin
      if (ring_out_data[44:32] != flight.expected[44:32]) begin
        fail($sformatf("ring response %012h to request %012h: wrong response, write, hops or address",
                       ring_out_data, flight.transfer));
      end
      if (flight.transfer[43] && ring_out_data[31:0] != 32'd0) begin
        fail($sformatf("ring response %012h to a write carries data", ring_out_data));
      end
      read_data[flight.id] = ring_out_data[31:0];
      error[flight.id] = ring_out_data[45];
      answered_at[flight.id] = $realtime;
      accesses_done++;
    end else if (ring_out_data != flight.expected) begin
      fail($sformatf("ring transfer %012h passed as %012h, expected %012h", flight.transfer, ring_out_data,
                     flight.expected));
    end
    done[flight.id] = 1'b1;
  endtask

  // Transfers to the node, one for each credit held
  task automatic send();
    flight_t flight;
    if (send_credits == 0 || to_send.size() == 0) begin
      return;
    end
    flight = to_send.pop_front();
    send_credits--;
    valid_q <= 1'b1;
    ring_in_data <= flight.transfer;
    in_flight.push_back(flight);
    if (flight.access) begin
      sampled_next = flight.id;
    end
  endtask

  // Credits back to the node: two after reset, then one for each transfer taken.
  // The node's own credit shows that its reset has ended; a credit returned earlier could be lost.
  task automatic give_credit();
    if (!node_up) begin
      return;
    end
    if (credit_delay.size() > 0) begin
      if (credit_delay[0] == 0) begin
        return_credits++;
        void'(credit_delay.pop_front());
      end else begin
        credit_delay[0]--;
      end
    end
    if (return_credits > 0) begin
      credit_q <= 1'b1;
      return_credits--;
    end
  endtask

endmodule
