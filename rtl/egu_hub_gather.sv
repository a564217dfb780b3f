// Hub gather of evicted rows

module egu_hub_gather
  import egu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Bank eviction streams
  input  logic [BANKS-1:0] ev_req,
  output logic [BANKS-1:0] ev_grant,
  input  logic [BANKS-1:0] ev_valid,
  input  logic [BANKS-1:0] ev_marker,
  input  logic [BANKS-1:0][KEY_BITS-1:0] ev_key,
  input  logic [BANKS-1:0][SET_BITS-1:0] ev_set,
  input  logic [BANKS-1:0][WAY_BITS-1:0] ev_way,
  input  logic [BANKS-1:0][DATA_BITS-1:0] ev_data,

  // Update partition
  output logic update_valid,
  output logic update_marker,
  output logic [BANK_BITS-1:0] update_bank,
  output logic [SET_BITS-1:0] update_set,
  output logic [WAY_BITS-1:0] update_way,
  output logic [KEY_BITS-1:0] update_key,
  output logic [BEAT_BITS-1:0] update_beat,
  output logic [DATA_BITS-1:0] update_data,
  input  logic update_credit
);

  localparam int FIFO_BITS = 1 + DATA_BITS;
  localparam int HEADER_BITS = BANK_BITS + KEY_BITS + SET_BITS + WAY_BITS;

  logic [BANKS-1:0] request_q;
  logic [BANKS-1:0] token_q;
  logic credit_q;

  logic arrival_valid;
  logic [BANK_BITS-1:0] arrival_bank;
  logic [KEY_BITS-1:0] arrival_key;
  logic [SET_BITS-1:0] arrival_set;
  logic [WAY_BITS-1:0] arrival_way;
  logic [DATA_BITS-1:0] arrival_data;
  logic [BANK_BITS-1:0] valid_bank;
  logic [KEY_BITS-1:0] merged_key;
  logic [SET_BITS-1:0] merged_set;
  logic [WAY_BITS-1:0] merged_way;
  logic [DATA_BITS-1:0] merged_data;

  logic [BEAT_BITS-1:0] arrival_count;
  logic row_waiting;
  logic first_beat;

  logic [5:0] staging_credits;
  logic [4:0] committed;
  logic spacing_ok;
  logic room_ok;
  logic grant_allowed;
  logic [BANKS-1:0] grant_request;
  logic [BANKS-1:0] arbiter_grant;
  logic [BANKS-1:0] grant;
  logic grant_any;

  logic [BANKS-1:0][5:0] token_count;
  logic [BANKS-1:0] token_available;
  logic token_take;
  logic marker_pending;
  logic marker_write;

  logic fifo_write;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic fifo_empty;
  logic read_paced;
  logic fifo_read;
  logic [FIFO_BITS-1:0] fifo_read_data;
  logic read_marker;
  logic [DATA_BITS-1:0] read_data;
  logic [BEAT_BITS-1:0] read_beat;
  logic row_read;
  logic [1:0] row_write_pointer;
  logic [1:0] row_read_pointer;
  logic [HEADER_BITS-1:0] row_read_data;
  logic [BANK_BITS-1:0] read_bank;
  logic [KEY_BITS-1:0] read_key;
  logic [SET_BITS-1:0] read_set;
  logic [WAY_BITS-1:0] read_way;

  // Register requests, marker tokens and staging credits at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      token_q <= '0;
      credit_q <= 1'b0;
    end else begin
      request_q <= ev_req;
      token_q <= ev_marker;
      credit_q <= update_credit;
    end
  end

  // Merge the four eviction streams, of which at most one is active
  always_comb begin
    valid_bank = '0;
    merged_key = '0;
    merged_set = '0;
    merged_way = '0;
    merged_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ev_valid[bank]) begin
        valid_bank = valid_bank | BANK_BITS'(bank);
      end
      merged_key = merged_key | (ev_key[bank] & {KEY_BITS{ev_valid[bank]}});
      merged_set = merged_set | (ev_set[bank] & {SET_BITS{ev_valid[bank]}});
      merged_way = merged_way | (ev_way[bank] & {WAY_BITS{ev_valid[bank]}});
      merged_data = merged_data | (ev_data[bank] & {DATA_BITS{ev_valid[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= |ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_bank <= valid_bank;
    arrival_key <= merged_key;
    arrival_set <= merged_set;
    arrival_way <= merged_way;
    arrival_data <= merged_data;
  end

  // Follow the granted rows as their beats arrive
  assign first_beat = arrival_valid & (arrival_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
      row_waiting <= 1'b0;
    end else begin
      arrival_count <= arrival_count + BEAT_BITS'(arrival_valid);
      row_waiting <= grant_any | (row_waiting & ~first_beat);
    end
  end

  // Grant one row at a time. A bank can answer four cycles after the grant
  // leaves, so the next grant waits for the fourth beat of the row before it.
  // The granted bank's request is stale until its first beat arrives and low
  // from then until its last, so the request needs no mask of its own.
  assign spacing_ok = ~row_waiting & ((arrival_count == '0) | arrival_count[2]);
  assign room_ok = (committed <= 5'(BEATS_PER_ROW));
  assign grant_allowed = spacing_ok & room_ok & (staging_credits != '0) & ~marker_pending;
  assign grant_request = request_q;

  egu_hub_arbiter u_grant_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(grant_request),
    .advance(grant_allowed),
    .grant(arbiter_grant)
  );

  assign grant = arbiter_grant & {BANKS{grant_allowed}};
  assign grant_any = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_grant <= '0;
    end else begin
      ev_grant <= grant;
    end
  end

  // Count staging credits of the update partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_credits <= '0;
    end else begin
      staging_credits <= staging_credits + 6'(credit_q) - 6'(grant_any);
    end
  end

  // Count marker tokens and take one from each bank once all have one
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_token
    assign token_available[bank] = (token_count[bank] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token_count[bank] <= '0;
      end else begin
        token_count[bank] <= token_count[bank] + 6'(token_q[bank]) - 6'(token_take);
      end
    end
  end

  assign token_take = (&token_available) & ~marker_pending;

  // Queue the marker once every row granted before it has arrived
  assign marker_write = marker_pending & ~row_waiting & (arrival_count == '0) & ~arrival_valid & (committed != 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= token_take | (marker_pending & ~marker_write);
    end
  end

  // Reserve a whole row of FIFO entries at each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + (grant_any ? 5'(BEATS_PER_ROW) : 5'd0) + 5'(marker_write) - 5'(fifo_read);
    end
  end

  // Gather FIFO of beats and markers
  assign fifo_write = arrival_valid | marker_write;
  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_read = ~fifo_empty & ~read_paced;

  egu_hub_storage #(
    .WIDTH(FIFO_BITS),
    .INDEX_BITS(4)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(fifo_write),
    .write_index(write_pointer[3:0]),
    .write_data({~arrival_valid, arrival_data}),
    .read_index(read_pointer[3:0]),
    .read_data(fifo_read_data)
  );

  assign {read_marker, read_data} = fifo_read_data;

  // Keep bank, key, set and way once per row. A grant needs eight free
  // entries, so at most two rows are between their first beat's arrival and
  // their last beat's read.
  assign row_read = fifo_read & ~read_marker & (read_beat == BEAT_BITS'(BEATS_PER_ROW - 1));

  egu_hub_storage #(
    .WIDTH(HEADER_BITS),
    .INDEX_BITS(1)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(first_beat),
    .write_index(row_write_pointer[0]),
    .write_data({arrival_bank, arrival_key, arrival_set, arrival_way}),
    .read_index(row_read_pointer[0]),
    .read_data(row_read_data)
  );

  assign {read_bank, read_key, read_set, read_way} = row_read_data;

  // Send at most one entry every two cycles, the staging write rate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      row_write_pointer <= '0;
      row_read_pointer <= '0;
      read_beat <= '0;
      read_paced <= 1'b0;
      update_valid <= 1'b0;
      update_marker <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(fifo_write);
      read_pointer <= read_pointer + 5'(fifo_read);
      row_write_pointer <= row_write_pointer + 2'(first_beat);
      row_read_pointer <= row_read_pointer + 2'(row_read);
      read_beat <= read_beat + BEAT_BITS'(fifo_read && !read_marker);
      read_paced <= fifo_read;
      update_valid <= fifo_read & ~read_marker;
      update_marker <= fifo_read & read_marker;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= read_bank;
    update_set <= read_set;
    update_way <= read_way;
    update_key <= read_key;
    update_beat <= read_beat;
    update_data <= read_data;
  end

  // Check only once the reset has been held for four cycles, so that a random
  // start state is not judged. These registers start low in simulation and feed
  // the assertions alone.
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the bank and credit rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(ev_valid)) else $error("eviction beats from two banks at once");
      assert (!(first_beat && !row_waiting)) else $error("eviction row without a grant");
      assert ((ev_valid & ev_marker) == '0) else $error("marker token with an eviction beat");
      assert (staging_credits <= 6'(STAGING_ROWS)) else $error("staging credits above the staging size");
      assert (committed <= 5'd16) else $error("gather FIFO overcommitted");
      assert (!(first_beat && (row_write_pointer - row_read_pointer) == 2'd2)) else $error("third row in the gather FIFO");
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_token_check
    always_ff @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(token_q[bank] && token_count[bank] == '1)) else $error("marker tokens of bank %0d overflow", bank);
      end
    end
  end

endmodule
