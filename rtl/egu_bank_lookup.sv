// Bank lookup pipeline and table port

module egu_bank_lookup
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Table clear after reset
  input  logic clear_active,
  input  logic [7:0] clear_index,

  // Row at the head of the intake queue
  input  logic row_waiting,
  input  logic data_busy,
  input  logic key_valid,
  input  logic [KEY_BITS-1:0] key,
  output logic key_pop,

  // Slot table
  input  logic free_slot_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic slot_freed,
  output logic allocate,
  output logic [SLOT_BITS-1:0] allocate_slot,
  output logic [SET_BITS-1:0] allocate_set,
  output logic [WAY_BITS-1:0] allocate_way,
  output logic allocate_held,
  output logic hit,
  output logic [SLOT_BITS-1:0] hit_slot,
  output logic full_set_report,
  output logic [SET_BITS-1:0] full_set,

  // Data phase
  output logic row_start,
  output logic [SLOT_BITS-1:0] row_slot,
  output logic row_merge,

  // Eviction FLIGHT write
  input  logic flight_request,
  input  logic [SLOT_BITS-1:0] flight_slot,
  input  logic [KEY_BITS-1:0] flight_key,
  input  logic [SET_BITS-1:0] flight_set,
  input  logic [WAY_BITS-1:0] flight_way,
  output logic flight_grant,

  // Release at the head of the release FIFO
  input  logic release_valid,
  input  logic [SET_BITS-1:0] release_set,
  input  logic [WAY_BITS-1:0] release_way,
  input  logic release_in_flight,
  input  logic release_held,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic [KEY_BITS-1:0] release_key,
  output logic release_take,
  output logic release_apply,
  output logic release_error
);

  localparam int ENTRY_BITS = KEY_BITS + 2 + SLOT_BITS;
  localparam int TABLE_ADDRESS_BITS = SET_BITS + WAY_BITS;
  localparam int DECISION_STEP = 10;

  function automatic logic [ENTRY_BITS-1:0] make_entry(input logic [KEY_BITS-1:0] entry_key,
                                                       input entry_state_t state,
                                                       input logic [SLOT_BITS-1:0] slot);
    return {entry_key, state, slot};
  endfunction

  // Table port registers, straight into the macro
  logic port_enable;
  logic port_write;
  logic [TABLE_ADDRESS_BITS-1:0] port_address;
  logic [ENTRY_BITS-1:0] port_data;
  logic [ENTRY_BITS-1:0] read_data;

  egu_sram_table u_table (
    .clk(clk),
    .chip_enable(port_enable),
    .write_enable(port_write),
    .address(port_address),
    .write_data(port_data),
    .read_data(read_data)
  );

  // Lookup sequence. The eight ways are read on consecutive cycles, and the decision
  // with its write-back follows two cycles after the last read.
  logic lookup_active;
  logic lookup_wait;
  logic [3:0] lookup_step;
  logic [SET_BITS-1:0] lookup_set;

  assign lookup_set = key_set(key);

  // Read pipeline from port register to compare
  logic issue_valid;
  logic [WAY_BITS-1:0] issue_way;
  logic issued_valid;
  logic [WAY_BITS-1:0] issued_way;
  logic sample_valid;
  logic [WAY_BITS-1:0] sample_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      issued_valid <= issue_valid;
      sample_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_way <= issue_way;
    sample_way <= issued_way;
  end

  // Compare each word as it leaves the macro
  logic compare_valid;
  logic [WAY_BITS-1:0] compare_way;
  logic compare_hit;
  logic compare_free;
  entry_state_t compare_state;
  logic [SLOT_BITS-1:0] compare_slot;
  entry_state_t read_state;

  assign read_state = entry_state_t'(read_data[SLOT_BITS +: 2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      compare_way <= sample_way;
      compare_hit <= (read_data[ENTRY_BITS-1 -: KEY_BITS] == key) && (read_state != ENTRY_FREE);
      compare_free <= (read_state == ENTRY_FREE);
      compare_state <= read_state;
      compare_slot <= read_data[SLOT_BITS-1:0];
    end
  end

  // Keep the first hit and the first FREE way
  logic found_hit;
  logic [WAY_BITS-1:0] found_hit_way;
  entry_state_t found_hit_state;
  logic [SLOT_BITS-1:0] found_hit_slot;
  logic found_free;
  logic [WAY_BITS-1:0] found_free_way;
  logic start;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      found_hit <= 1'b0;
      found_free <= 1'b0;
    end else if (compare_valid) begin
      if (compare_hit && !found_hit) begin
        found_hit <= 1'b1;
      end
      if (compare_free && !found_free) begin
        found_free <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_hit && !found_hit) begin
      found_hit_way <= compare_way;
      found_hit_state <= compare_state;
      found_hit_slot <= compare_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_free && !found_free) begin
      found_free_way <= compare_way;
    end
  end

  // Outcome, taken with way 7 still in the compare registers
  logic decide;
  logic any_hit;
  logic [WAY_BITS-1:0] any_hit_way;
  entry_state_t any_hit_state;
  logic [SLOT_BITS-1:0] any_hit_slot;
  logic any_free;
  logic [WAY_BITS-1:0] any_free_way;
  logic merge_row;
  logic allocate_row;
  logic set_full;

  // Hold the outcome, and the port, until the previous row has left its data phase
  assign decide = lookup_active & (lookup_step == 4'(DECISION_STEP)) & ~data_busy;

  assign any_hit = found_hit | compare_hit;
  assign any_hit_way = found_hit ? found_hit_way : compare_way;
  assign any_hit_state = found_hit ? found_hit_state : compare_state;
  assign any_hit_slot = found_hit ? found_hit_slot : compare_slot;
  assign any_free = found_free | compare_free;
  assign any_free_way = found_free ? found_free_way : compare_way;

  assign merge_row = any_hit & (any_hit_state != ENTRY_FLIGHT);
  assign allocate_row = free_slot_valid & ((any_hit & (any_hit_state == ENTRY_FLIGHT)) | (~any_hit & any_free));
  assign set_full = ~any_hit & ~any_free;

  assign hit = decide & merge_row;
  assign hit_slot = any_hit_slot;
  assign allocate = decide & allocate_row;
  assign allocate_slot = free_slot;
  assign allocate_set = lookup_set;
  assign allocate_way = any_hit ? any_hit_way : any_free_way;
  assign allocate_held = any_hit;
  assign full_set_report = decide & set_full;
  assign full_set = lookup_set;
  assign row_start = decide & (merge_row | allocate_row);
  assign row_slot = merge_row ? any_hit_slot : free_slot;
  assign row_merge = merge_row;
  assign key_pop = row_start;

  // Grant the port in this order: table clear, the lookup that owns it, FLIGHT write,
  // release, new lookup
  logic lookup_owns;
  logic release_turn;
  logic table_written;
  logic written_set_matches;

  assign lookup_owns = ~clear_active & lookup_active;
  assign flight_grant = ~clear_active & ~lookup_active & flight_request;
  assign release_turn = ~clear_active & ~lookup_active & ~flight_request & release_valid;
  assign release_take = release_turn;
  assign release_apply = release_turn & release_in_flight;
  assign release_error = release_turn & ~release_in_flight;
  assign start = ~clear_active & ~lookup_active & ~flight_request & ~release_valid
               & row_waiting & key_valid & ~lookup_wait;

  assign issue_valid = start | (lookup_owns & (lookup_step < 4'd8));
  assign issue_way = start ? 3'd0 : lookup_step[WAY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= clear_active | issue_valid | row_start | flight_grant | release_apply;
      port_write <= clear_active | row_start | flight_grant | release_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      port_address <= clear_index;
      port_data <= '0;
    end else if (issue_valid) begin
      port_address <= {lookup_set, issue_way};
    end else if (row_start) begin
      port_address <= {lookup_set, allocate_way};
      if (merge_row) begin
        port_data <= make_entry(key, any_hit_state, any_hit_slot);
      end else if (any_hit) begin
        port_data <= make_entry(key, ENTRY_FLIGHT_HELD, free_slot);
      end else begin
        port_data <= make_entry(key, ENTRY_MERGING, free_slot);
      end
    end else if (flight_grant) begin
      port_address <= {flight_set, flight_way};
      port_data <= make_entry(flight_key, ENTRY_FLIGHT, flight_slot);
    end else if (release_apply) begin
      port_address <= {release_set, release_way};
      port_data <= release_held ? make_entry(release_key, ENTRY_MERGING, release_slot) : '0;
    end
  end

  // Lookup state
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_active <= 1'b0;
      lookup_step <= '0;
    end else if (start) begin
      lookup_active <= 1'b1;
      lookup_step <= 4'd1;
    end else if (decide) begin
      lookup_active <= 1'b0;
    end else if (lookup_owns && lookup_step != 4'(DECISION_STEP)) begin
      lookup_step <= lookup_step + 1'b1;
    end
  end

  // A row that found no room waits for a table write to its set or a free slot
  assign table_written = flight_grant | release_apply;
  assign written_set_matches = flight_grant ? (flight_set == lookup_set) : (release_set == lookup_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_wait <= 1'b0;
    end else if (decide && !row_start) begin
      lookup_wait <= ~slot_freed;
    end else if (slot_freed || (table_written && written_set_matches)) begin
      lookup_wait <= 1'b0;
    end
  end

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(rst),
    .armed(checks_armed)
  );

  // No write may reach the table while a lookup owns it
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(lookup_active && (flight_grant || release_take)))
        else $error("table write during a lookup");
      assert (!(start && !row_waiting))
        else $error("lookup started without a row at the head");
    end
  end

endmodule
