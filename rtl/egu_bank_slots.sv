// Bank slot table

module egu_bank_slots
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Eviction policy
  input  logic [4:0] low_water,
  input  logic drain_start,
  input  logic drain_active,

  // Lookup outcome
  input  logic allocate,
  input  logic [SLOT_BITS-1:0] allocate_slot,
  input  logic [KEY_BITS-1:0] allocate_key,
  input  logic [SET_BITS-1:0] allocate_set,
  input  logic [WAY_BITS-1:0] allocate_way,
  input  logic allocate_held,
  input  logic hit,
  input  logic [SLOT_BITS-1:0] hit_slot,
  input  logic full_set_report,
  input  logic [SET_BITS-1:0] full_set,
  output logic free_slot_valid,
  output logic [SLOT_BITS-1:0] free_slot,

  // Last write of a row into the partial sums
  input  logic done,
  input  logic [SLOT_BITS-1:0] done_slot,

  // Eviction FLIGHT write
  output logic flight_request,
  output logic [SLOT_BITS-1:0] flight_slot,
  output logic [KEY_BITS-1:0] flight_key,
  output logic [SET_BITS-1:0] flight_set,
  output logic [WAY_BITS-1:0] flight_way,
  input  logic flight_grant,

  // Release at the head of the release FIFO
  input  logic [SET_BITS-1:0] release_set,
  input  logic [WAY_BITS-1:0] release_way,
  output logic release_in_flight,
  output logic release_held,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic [KEY_BITS-1:0] release_key,
  input  logic release_apply,

  // Eviction sender
  output logic ready_valid,
  output logic [SLOT_BITS-1:0] ready_slot,
  input  logic send_taken,
  input  logic [SLOT_BITS-1:0] send_slot,
  output logic [KEY_BITS-1:0] send_key,
  output logic [SET_BITS-1:0] send_set,
  output logic [WAY_BITS-1:0] send_way,
  input  logic slot_free,
  input  logic [SLOT_BITS-1:0] slot_free_index,

  // Marker drain
  output logic pre_marker_pending
);

  // Slot state
  localparam int ENTRIES = (1 << SET_BITS) * WAYS;
  logic [ENTRIES-1:0] in_flight;
  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] evicting;
  logic [SLOTS-1:0] flight_written;
  logic [SLOTS-1:0] pre_marker;
  logic [1:0] pending [SLOTS];
  logic [KEY_BITS-1:0] slot_key [SLOTS];
  logic [SET_BITS-1:0] slot_set [SLOTS];
  logic [WAY_BITS-1:0] slot_way [SLOTS];

  // Age order, older_upper[i][j] (i < j) set when slot i was allocated before slot j
  logic [SLOTS-1:0] older_upper [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          older[i][j] = older_upper[i][j];
        end else if (i > j) begin
          older[i][j] = ~older_upper[j][i];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  function automatic logic [SLOTS-1:0] oldest_of(input logic [SLOTS-1:0] mask,
                                                  input logic [SLOTS-1:0] order [SLOTS]);
    logic [SLOTS-1:0] chosen;
    for (int i = 0; i < SLOTS; i++) begin
      chosen[i] = mask[i] & (&(~mask | order[i]));
    end
    return chosen;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (one_hot[i]) begin
        index = index | SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

  // Free slot for the next allocation
  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!allocated[i]) begin
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  assign free_slot_valid = ~&allocated;

  // Count the slots that are free or on their way out
  logic [4:0] free_count;
  logic low_water_active;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + {4'd0, ~allocated[i] | evicting[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_water_active <= 1'b0;
    end else begin
      low_water_active <= (free_count <= low_water);
    end
  end

  // Choose the oldest MERGING slot to evict
  logic full_set_valid;
  logic full_set_armed;
  logic [SET_BITS-1:0] full_set_value;
  logic will_free;
  logic [SLOTS-1:0] merging;
  logic [SLOTS-1:0] full_set_candidates;
  logic [SLOTS-1:0] general_candidates;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] chosen;
  logic select_valid;
  logic [SLOTS-1:0] selected;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      merging[i] = allocated[i] & ~held[i] & ~evicting[i];
      full_set_candidates[i] = merging[i] & full_set_armed & ~will_free & (slot_set[i] == full_set_value);
      general_candidates[i] = merging[i] & (low_water_active | (drain_active & pre_marker[i]));
    end
  end

  assign candidates = (|full_set_candidates) ? full_set_candidates : general_candidates;
  assign chosen = oldest_of(candidates, older);

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (flight_grant) begin
      select_valid <= 1'b0;
    end else if (!select_valid && (|candidates)) begin
      select_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!select_valid) begin
      selected <= chosen;
    end
  end

  // Remember a full set until its row finds room. A release that frees a way of the set
  // also ends the record, because the retry will find that way FREE. Until then will_free
  // holds off a second eviction.
  logic full_set_freed;

  assign full_set_freed = release_apply & ~release_held & (release_set == full_set_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_set_valid <= 1'b0;
    end else if (full_set_report) begin
      full_set_valid <= 1'b1;
    end else if (allocate || hit || full_set_freed) begin
      full_set_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (full_set_report) begin
      full_set_value <= full_set;
    end
  end

  // Select for the full set only once will_free has been formed for its set
  always_ff @(posedge clk) begin
    if (rst) begin
      full_set_armed <= 1'b0;
    end else begin
      full_set_armed <= full_set_valid & ~full_set_report & ~allocate & ~hit & ~full_set_freed;
    end
  end

  // A way of the full set frees without help when its entry is FLIGHT with no newer
  // sum held, or when one of its slots is already evicting. Nothing more is evicted then.
  logic [WAYS-1:0] set_in_flight;
  logic [WAYS-1:0] set_held;
  logic set_evicting;

  always_comb begin
    set_held = '0;
    set_evicting = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_set[i] == full_set_value) begin
        if (held[i]) begin
          set_held[slot_way[i]] = 1'b1;
        end
        if (allocated[i] && evicting[i]) begin
          set_evicting = 1'b1;
        end
      end
    end
  end

  assign set_in_flight = in_flight[full_set_value * WAYS +: WAYS];

  always_ff @(posedge clk) begin
    if (rst) begin
      will_free <= 1'b0;
    end else begin
      will_free <= (|(set_in_flight & ~set_held)) | set_evicting;
    end
  end

  // FLIGHT write request
  assign flight_request = select_valid;
  assign flight_slot = encode(selected);

  always_comb begin
    flight_key = '0;
    flight_set = '0;
    flight_way = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (selected[i]) begin
        flight_key = flight_key | slot_key[i];
        flight_set = flight_set | slot_set[i];
        flight_way = flight_way | slot_way[i];
      end
    end
  end

  // Rows in flight, by table entry

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      if (flight_grant) begin
        in_flight[{flight_set, flight_way}] <= 1'b1;
      end
      if (release_apply) begin
        in_flight[{release_set, release_way}] <= 1'b0;
      end
    end
  end

  // Release lookup
  logic [SLOTS-1:0] release_match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      release_match[i] = held[i] & (slot_set[i] == release_set) & (slot_way[i] == release_way);
    end
  end

  assign release_in_flight = in_flight[{release_set, release_way}];
  assign release_held = |release_match;
  assign release_slot = encode(release_match);

  always_comb begin
    release_key = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (release_match[i]) begin
        release_key = release_key | slot_key[i];
      end
    end
  end

  // Rows go out in the order of their selection, each once its FLIGHT write is done
  // and nothing is pending on it
  logic [SLOT_BITS-1:0] send_order [SLOTS];
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS-1:0] order_read;
  logic [SLOT_BITS:0] order_count;
  logic order_push;
  logic [SLOT_BITS-1:0] order_head;

  assign order_push = ~select_valid & (|candidates);
  assign order_head = send_order[order_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (send_taken) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + {{SLOT_BITS{1'b0}}, order_push} - {{SLOT_BITS{1'b0}}, send_taken};
    end
  end

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_order
    logic [SLOT_BITS-1:0] order_q;

    always_ff @(posedge clk) begin
      if (order_push && order_write == SLOT_BITS'(entry)) begin
        order_q <= encode(chosen);
      end
    end

    assign send_order[entry] = order_q;
  end

  assign ready_valid = (order_count != '0) & flight_written[order_head] & (pending[order_head] == 2'd0);
  assign ready_slot = order_head;
  assign send_key = slot_key[send_slot];
  assign send_set = slot_set[send_slot];
  assign send_way = slot_way[send_slot];

  assign pre_marker_pending = |(allocated & pre_marker);

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  // Per-slot control state
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic allocate_here;
    logic hit_here;
    logic done_here;
    logic free_here;

    assign allocate_here = allocate & (allocate_slot == SLOT_BITS'(i));
    assign hit_here = hit & (hit_slot == SLOT_BITS'(i));
    assign done_here = done & (done_slot == SLOT_BITS'(i));
    assign free_here = slot_free & (slot_free_index == SLOT_BITS'(i));

    logic allocated_q;
    logic held_q;
    logic evicting_q;
    logic flight_written_q;
    logic pre_marker_q;
    logic [1:0] pending_q;

    always_ff @(posedge clk) begin
      if (rst || free_here) begin
        allocated_q <= 1'b0;
        held_q <= 1'b0;
        evicting_q <= 1'b0;
        flight_written_q <= 1'b0;
        pre_marker_q <= 1'b0;
      end else if (allocate_here) begin
        allocated_q <= 1'b1;
        held_q <= allocate_held;
        evicting_q <= 1'b0;
        flight_written_q <= 1'b0;
        pre_marker_q <= 1'b0;
      end else begin
        if (release_apply && release_match[i]) begin
          held_q <= 1'b0;
        end
        if (!select_valid && chosen[i]) begin
          evicting_q <= 1'b1;
        end
        if (flight_grant && selected[i]) begin
          flight_written_q <= 1'b1;
        end
        if (drain_start) begin
          pre_marker_q <= allocated_q;
        end
      end
    end

    assign allocated[i] = allocated_q;
    assign held[i] = held_q;
    assign evicting[i] = evicting_q;
    assign flight_written[i] = flight_written_q;
    assign pre_marker[i] = pre_marker_q;
    assign pending[i] = pending_q;

    // Pending rows, up at each lookup that uses the slot, down at the row's last write
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 2'd0;
      end else begin
        pending_q <= pending_q + {1'b0, allocate_here | hit_here} - {1'b0, done_here};
      end
    end

    // Key and entry location, loaded at allocation
    logic entry_clk;

    egu_clock_gate u_gate_entry (
      .clk(clk),
      .enable(allocate_here),
      .clear(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [KEY_BITS-1:0] key_q;
    logic [SET_BITS-1:0] set_q;
    logic [WAY_BITS-1:0] way_q;

    always_ff @(posedge entry_clk) begin
      key_q <= allocate_key;
      set_q <= allocate_set;
      way_q <= allocate_way;
    end

    assign slot_key[i] = key_q;
    assign slot_set[i] = set_q;
    assign slot_way[i] = way_q;

    // Age: a new slot is younger than every other
    logic [SLOTS-1:0] older_q;

    always_ff @(posedge clk) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (allocate_here) begin
          older_q[j] <= 1'b0;
        end else if (allocate && (allocate_slot == SLOT_BITS'(j))) begin
          older_q[j] <= 1'b1;
        end
      end
    end

    always_comb begin
      older_upper[i] = '0;
      for (int j = i + 1; j < SLOTS; j++) begin
        older_upper[i][j] = older_q[j];
      end
    end

    // Pending count must never wrap
    always_ff @(posedge clk) begin
      if (!rst && checks_armed) begin
        assert (pending_q != 2'd3)
          else $error("slot %0d pending count above two", i);
        assert (!(pending_q == 2'd0 && done_here && !(allocate_here || hit_here)))
          else $error("slot %0d pending count underflow", i);
        assert (!(allocate_here && allocated_q && !free_here))
          else $error("slot %0d allocated twice", i);
      end
    end
  end

endmodule
