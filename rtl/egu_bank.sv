// Bank partition

module egu_bank
  import egu_pkg::*;
#(
  parameter int MERGE_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // Intake from the hub
  input  logic in_valid,
  input  logic in_marker,
  input  logic [27:0] in_key,
  input  logic [2:0] in_beat,
  input  logic [127:0] in_data,
  output logic in_credit,

  // Eviction rows and marker tokens to the hub
  output logic ev_req,
  input  logic ev_grant,
  output logic ev_valid,
  output logic ev_marker,
  output logic [27:0] ev_key,
  output logic [4:0] ev_set,
  output logic [2:0] ev_way,
  output logic [127:0] ev_data,

  // Releases from the update partition
  input  logic rel_valid,
  input  logic [4:0] rel_set,
  input  logic [2:0] rel_way,

  // Configuration writes
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_data,

  // Status
  output logic stat_ready,
  output logic [7:0] stat_release_errors
);

  // Reset pin register
  logic rst_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst = ~rst_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Input pin registers
  logic in_valid_q;
  logic in_marker_q;
  logic [KEY_BITS-1:0] in_key_q;
  logic [BEAT_BITS-1:0] in_beat_q;
  logic [DATA_BITS-1:0] in_data_q;
  logic ev_grant_q;
  logic rel_valid_q;
  logic [SET_BITS-1:0] rel_set_q;
  logic [WAY_BITS-1:0] rel_way_q;
  logic cfg_valid_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [4:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      ev_grant_q <= 1'b0;
      rel_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      ev_grant_q <= ev_grant;
      rel_valid_q <= rel_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_marker_q <= in_marker;
    in_key_q <= in_key;
    in_beat_q <= in_beat;
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    rel_set_q <= rel_set;
    rel_way_q <= rel_way;
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[4:0];
  end

  // Configuration
  logic [4:0] low_water;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_water <= LOW_WATER_DEFAULT;
    end else if (cfg_valid_q && cfg_write_q && cfg_addr_q == REG_LOW_WATER) begin
      low_water <= cfg_data_q;
    end
  end

  // Table clear and initial credits
  logic clear_active;
  logic [7:0] clear_index;
  logic init_credit;
  logic init_ready;

  egu_bank_init u_init (
    .clk(clk),
    .rst(rst),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .credit(init_credit),
    .ready(init_ready)
  );

  // Intake queue
  logic intake_push;
  logic intake_pop;
  logic head_valid;
  logic head_marker;
  logic [DATA_BITS-1:0] head_data;
  logic key_pop;
  logic key_valid;
  logic [KEY_BITS-1:0] row_key;

  assign intake_push = in_valid_q;

  egu_bank_intake u_intake (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(intake_push),
    .push_marker(in_marker_q),
    .push_first(in_beat_q == '0),
    .push_key(in_key_q),
    .push_data(in_data_q),
    .pop(intake_pop),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_data(head_data),
    .key_pop(key_pop),
    .key_valid(key_valid),
    .key(row_key)
  );

  // Release FIFO
  logic release_take;
  logic release_valid;
  logic [SET_BITS-1:0] release_set;
  logic [WAY_BITS-1:0] release_way;

  egu_bank_release u_release (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(rel_valid_q),
    .push_set(rel_set_q),
    .push_way(rel_way_q),
    .take(release_take),
    .head_valid(release_valid),
    .head_set(release_set),
    .head_way(release_way)
  );

  // Slot table
  logic drain_start;
  logic drain_active;
  logic allocate;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic [SET_BITS-1:0] allocate_set;
  logic [WAY_BITS-1:0] allocate_way;
  logic allocate_held;
  logic hit;
  logic [SLOT_BITS-1:0] hit_slot;
  logic full_set_report;
  logic [SET_BITS-1:0] full_set;
  logic free_slot_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic row_done;
  logic [SLOT_BITS-1:0] row_done_slot;
  logic flight_request;
  logic [SLOT_BITS-1:0] flight_slot;
  logic [KEY_BITS-1:0] flight_key;
  logic [SET_BITS-1:0] flight_set;
  logic [WAY_BITS-1:0] flight_way;
  logic flight_grant;
  logic release_in_flight;
  logic release_held;
  logic [SLOT_BITS-1:0] release_slot;
  logic [KEY_BITS-1:0] release_key;
  logic release_apply;
  logic ready_valid;
  logic [SLOT_BITS-1:0] ready_slot;
  logic [SLOT_BITS-1:0] send_slot;
  logic [KEY_BITS-1:0] send_key;
  logic [SET_BITS-1:0] send_set;
  logic [WAY_BITS-1:0] send_way;
  logic slot_free;
  logic evict_start;
  logic pre_marker_pending;

  egu_bank_slots u_slots (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .low_water(low_water),
    .drain_start(drain_start),
    .drain_active(drain_active),
    .allocate(allocate),
    .allocate_slot(allocate_slot),
    .allocate_key(row_key),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_held(allocate_held),
    .hit(hit),
    .hit_slot(hit_slot),
    .full_set_report(full_set_report),
    .full_set(full_set),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .done(row_done),
    .done_slot(row_done_slot),
    .flight_request(flight_request),
    .flight_slot(flight_slot),
    .flight_key(flight_key),
    .flight_set(flight_set),
    .flight_way(flight_way),
    .flight_grant(flight_grant),
    .release_set(release_set),
    .release_way(release_way),
    .release_in_flight(release_in_flight),
    .release_held(release_held),
    .release_slot(release_slot),
    .release_key(release_key),
    .release_apply(release_apply),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot),
    .send_taken(evict_start),
    .send_slot(send_slot),
    .send_key(send_key),
    .send_set(send_set),
    .send_way(send_way),
    .slot_free(slot_free),
    .slot_free_index(evict_read_slot),
    .pre_marker_pending(pre_marker_pending)
  );

  // Markers held in the intake queue
  logic [4:0] markers_queued;
  logic row_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      markers_queued <= '0;
    end else begin
      markers_queued <= markers_queued + 5'(intake_push & in_marker_q) - 5'(intake_pop & head_marker);
    end
  end

  // The next row is looked up during the data phase of the current one. A row
  // behind a queued marker must wait for the drain, so while a marker is queued
  // only the row whose beat 0 is at the head may start.
  assign row_waiting = ~drain_active & ((markers_queued == '0) | (head_valid & ~head_marker & ~row_busy));

  // Lookup pipeline and table port
  logic row_start;
  logic [SLOT_BITS-1:0] row_slot;
  logic row_merge;
  logic row_busy;
  logic release_error;

  egu_bank_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .row_waiting(row_waiting),
    .data_busy(row_busy),
    .key_valid(key_valid),
    .key(row_key),
    .key_pop(key_pop),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .slot_freed(slot_free),
    .allocate(allocate),
    .allocate_slot(allocate_slot),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_held(allocate_held),
    .hit(hit),
    .hit_slot(hit_slot),
    .full_set_report(full_set_report),
    .full_set(full_set),
    .row_start(row_start),
    .row_slot(row_slot),
    .row_merge(row_merge),
    .flight_request(flight_request),
    .flight_slot(flight_slot),
    .flight_key(flight_key),
    .flight_set(flight_set),
    .flight_way(flight_way),
    .flight_grant(flight_grant),
    .release_valid(release_valid),
    .release_set(release_set),
    .release_way(release_way),
    .release_in_flight(release_in_flight),
    .release_held(release_held),
    .release_slot(release_slot),
    .release_key(release_key),
    .release_take(release_take),
    .release_apply(release_apply),
    .release_error(release_error)
  );

  // Partial sums and merge lanes
  logic data_pop;
  logic [SLOT_BITS-1:0] evict_slot;
  logic evict_data_valid;
  logic evict_last;
  logic [SLOT_BITS-1:0] evict_read_slot;
  logic [4*64-1:0] evict_data;

  egu_bank_sums #(
    .MERGE_LANES(MERGE_LANES)
  ) u_sums (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .row_start(row_start),
    .row_slot(row_slot),
    .row_merge(row_merge),
    .row_busy(row_busy),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(data_pop),
    .done(row_done),
    .done_slot(row_done_slot),
    .evict_start(evict_start),
    .evict_slot(evict_slot),
    .evict_data_valid(evict_data_valid),
    .evict_last(evict_last),
    .evict_read_slot(evict_read_slot),
    .evict_data(evict_data)
  );

  // Eviction sender
  logic marker_send;
  logic sender_busy;

  assign slot_free = evict_data_valid & evict_last;

  egu_bank_evict u_evict (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .grant(ev_grant_q),
    .ready_valid(ready_valid),
    .ready_slot(ready_slot),
    .send_slot(send_slot),
    .send_key(send_key),
    .send_set(send_set),
    .send_way(send_way),
    .evict_start(evict_start),
    .evict_slot(evict_slot),
    .evict_data_valid(evict_data_valid),
    .evict_last(evict_last),
    .evict_data(evict_data),
    .marker_send(marker_send),
    .busy(sender_busy),
    .ev_req(ev_req),
    .ev_valid(ev_valid),
    .ev_marker(ev_marker),
    .ev_key(ev_key),
    .ev_set(ev_set),
    .ev_way(ev_way),
    .ev_data(ev_data)
  );

  // Marker drain
  assign drain_start = head_valid & head_marker & ~row_busy & ~drain_active;
  assign marker_send = drain_active & ~pre_marker_pending & ~sender_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (marker_send) begin
      drain_active <= 1'b0;
    end
  end

  // Queue pops and credits
  logic pop_q;

  assign intake_pop = data_pop | marker_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      pop_q <= intake_pop;
      in_credit <= pop_q | init_credit;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ready <= 1'b0;
    end else begin
      stat_ready <= init_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_release_errors <= '0;
    end else if (release_error && stat_release_errors != 8'hFF) begin
      stat_release_errors <= stat_release_errors + 1'b1;
    end
  end

endmodule
