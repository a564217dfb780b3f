// Register ring node

module egu_ring_node
  import egu_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ring
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_credit,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic ring_in_credit,

  // Four-phase handshake into the core
  output logic core_request,
  output logic [CFG_ADDR_BITS-1:0] core_address,
  output logic core_write,
  output logic [CFG_DATA_BITS-1:0] core_write_data,
  input  logic core_acknowledge,
  input  logic [CFG_DATA_BITS-1:0] core_read_data,
  input  logic core_error,
  input  logic core_ready
);

  // The core answers within about ten core cycles (under three ring cycles)
  // of seeing the request. Eight ring cycles with the acknowledge low rule
  // out a late answer to an access that a reset or an error cut short.
  localparam logic [2:0] RECOVER_LAST = 3'd7;

  typedef enum logic [1:0] {
    HANDSHAKE_RECOVER = 2'd0,
    HANDSHAKE_IDLE = 2'd1,
    HANDSHAKE_REQUEST = 2'd2,
    HANDSHAKE_RELEASE = 2'd3
  } handshake_t;

  logic rst_q;
  logic acknowledge_sync;
  logic ready_sync;

  logic in_valid_q;
  logic [RING_BITS-1:0] in_data_q;
  logic in_credit_q;

  logic [RING_BITS-1:0] entry_data [RING_CREDITS];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_count;
  logic [1:0] out_credits;
  logic [1:0] credit_pending;
  logic [1:0] credit_hold;

  logic [RING_BITS-1:0] head;
  logic head_valid;
  logic head_response;
  logic [2:0] head_hops;
  logic head_local;
  logic head_waiting;
  logic [RING_BITS-1:0] passed_word;
  logic [RING_BITS-1:0] response_word;

  handshake_t state;
  logic [2:0] recover_count;
  logic head_done;
  logic response_error;
  logic [CFG_DATA_BITS-1:0] response_data;

  logic credit_return;
  logic can_send;
  logic send_pass;
  logic send_response;
  logic send;
  logic access_start;
  logic access_refused;
  logic access_complete;
  logic access_abort;
  logic answer;

  // Register the synchronized ring reset once
  always_ff @(posedge ring_clk) begin
    rst_q <= rst_n;
  end

  // Synchronize the core's acknowledge and ready flag
  egu_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(core_acknowledge),
    .q(acknowledge_sync)
  );

  egu_sync u_ready_sync (
    .clk(ring_clk),
    .d(core_ready),
    .q(ready_sync)
  );

  // Register the ring inputs at the pins
  always_ff @(posedge ring_clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
      in_credit_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_credit_q <= ring_in_credit;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Input entries, one for each credit
  for (genvar entry = 0; entry < RING_CREDITS; entry++) begin : g_entry
    logic entry_clk;
    logic [RING_BITS-1:0] stored;

    egu_clock_gate u_gate (
      .clk(ring_clk),
      .enable(in_valid_q & (write_pointer == 1'(entry))),
      .clear(~rst_q),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data_q;
    end

    assign entry_data[entry] = stored;
  end

  // Decode the oldest entry
  assign head = entry_data[read_pointer];
  assign head_valid = (entry_count != '0);
  assign head_response = head[RING_RESPONSE_BIT];
  assign head_hops = head[RING_HOPS_LSB +: 3];
  assign head_local = ~head_response & (head_hops == '0);
  assign head_waiting = head_valid & head_local & ~head_done;

  // Forward transfers in arrival order, a local request as its response
  assign can_send = (out_credits != '0);
  assign send_pass = head_valid & ~head_local & can_send;
  assign send_response = head_valid & head_local & head_done & can_send;
  assign send = send_pass | send_response;

  always_comb begin
    passed_word = head;
    if (!head_response) begin
      passed_word[RING_HOPS_LSB +: 3] = head_hops - 3'd1;
    end
  end

  always_comb begin
    response_word = '0;
    response_word[RING_ERROR_BIT] = response_error;
    response_word[RING_RESPONSE_BIT] = 1'b1;
    response_word[RING_WRITE_BIT] = head[RING_WRITE_BIT];
    response_word[RING_ADDR_LSB +: CFG_ADDR_BITS] = head[RING_ADDR_LSB +: CFG_ADDR_BITS];
    response_word[RING_DATA_LSB +: CFG_DATA_BITS] = response_data;
  end

  // Return the first credits three cycles after reset. The neighbour's reset
  // synchronizer can resolve a cycle later than this one, and a credit that
  // reaches it while it is still in reset would be lost.
  assign credit_return = (credit_pending != '0) & (credit_hold == '1);

  always_ff @(posedge ring_clk) begin
    if (!rst_q) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= '0;
      out_credits <= '0;
      credit_pending <= 2'(RING_CREDITS);
      credit_hold <= '0;
      ring_out_credit <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ in_valid_q;
      read_pointer <= read_pointer ^ send;
      entry_count <= entry_count + 2'(in_valid_q) - 2'(send);
      out_credits <= out_credits + 2'(in_credit_q) - 2'(send);
      credit_hold <= credit_hold + 2'(credit_hold != '1);
      credit_pending <= credit_pending + 2'(send) - 2'(credit_return);
      ring_out_credit <= credit_return;
      ring_out_valid <= send;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= send_response ? response_word : passed_word;
  end

  // Run one local access at a time through the handshake
  assign access_start = head_waiting & (state == HANDSHAKE_IDLE) & ready_sync;
  assign access_refused = head_waiting & (state == HANDSHAKE_IDLE) & ~ready_sync;
  assign access_complete = (state == HANDSHAKE_REQUEST) & acknowledge_sync;
  assign access_abort = (state == HANDSHAKE_REQUEST) & ~acknowledge_sync & ~ready_sync;
  assign answer = access_complete | access_abort | access_refused;

  always_ff @(posedge ring_clk) begin
    if (!rst_q) begin
      state <= HANDSHAKE_RECOVER;
      recover_count <= '0;
      core_request <= 1'b0;
      head_done <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_RECOVER: begin
          if (acknowledge_sync) begin
            recover_count <= '0;
          end else if (recover_count == RECOVER_LAST) begin
            state <= HANDSHAKE_IDLE;
          end else begin
            recover_count <= recover_count + 3'd1;
          end
        end
        HANDSHAKE_IDLE: begin
          if (access_start) begin
            state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (access_complete) begin
            state <= HANDSHAKE_RELEASE;
          end else if (access_abort) begin
            state <= HANDSHAKE_RECOVER;
            recover_count <= '0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= HANDSHAKE_IDLE;
          end
        end
      endcase
      core_request <= access_start | (core_request & ~access_complete & ~access_abort);
      head_done <= answer | (head_done & ~send_response);
    end
  end

  // Hold address and data through a ring reset, so that an access the core
  // has already seen completes with the values it started with
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      core_address <= head[RING_ADDR_LSB +: CFG_ADDR_BITS];
      core_write <= head[RING_WRITE_BIT];
      core_write_data <= head[RING_DATA_LSB +: CFG_DATA_BITS];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      response_error <= ~access_complete | core_error;
      response_data <= access_complete ? core_read_data : '0;
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(ring_clk),
    .reset(!rst_q),
    .armed(checks_armed)
  );

  // Check the upstream credits
  always_ff @(posedge ring_clk) begin
    if (rst_q && checks_armed) begin
      assert (!(in_valid_q && entry_count == 2'(RING_CREDITS))) else $error("ring transfer without a credit");
    end
  end

endmodule
