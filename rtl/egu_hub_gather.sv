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

  localparam int HEADER_BITS = BANK_BITS + KEY_BITS + SET_BITS + WAY_BITS;
  localparam int ROW_BUFFERS = 2;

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

  logic [ROW_BUFFERS-1:0] buffer_used;
  logic [ROW_BUFFERS-1:0][BEAT_BITS:0] buffer_arrived;
  logic [ROW_BUFFERS-1:0][4:0] buffer_age;
  logic [ROW_BUFFERS-1:0] buffer_clear;
  logic [ROW_BUFFERS-1:0][BANK_BITS-1:0] buffer_bank;
  logic [ROW_BUFFERS-1:0] buffer_due;
  logic [BANKS-1:0][3:0] bank_hold;
  logic [BANKS-1:0] bank_held;
  logic arrival_buffer;
  logic [BEAT_BITS-1:0] arrival_beat;
  logic arrival_first;
  logic arrival_last;

  logic [5:0] staging_credits;
  logic next_buffer;
  logic timing_ok;
  logic grant_allowed;
  logic [BANKS-1:0] grant_request;
  logic [BANKS-1:0] arbiter_grant;
  logic [BANKS-1:0] grant;
  logic grant_any;
  logic [BANK_BITS-1:0] granted_bank;

  logic [BANKS-1:0][5:0] token_count;
  logic [BANKS-1:0] token_available;
  logic token_take;
  logic marker_pending;
  logic marker_send;

  logic read_buffer;
  logic [BEAT_BITS-1:0] read_beat;
  logic read_paced;
  logic beat_read;
  logic row_read;
  logic [DATA_BITS-1:0] read_data;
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

  // Merge the four eviction streams, of which at most one drives a beat in a cycle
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

  // Place each arriving beat in the row buffer whose row is due in this cycle,
  // at its count there. Beat k of a row arrives 6 + 2k cycles after its grant.
  for (genvar buffer = 0; buffer < ROW_BUFFERS; buffer++) begin : g_due
    assign buffer_due[buffer] = buffer_used[buffer] & ~buffer_age[buffer][0]
                              & (buffer_age[buffer] >= 5'd6) & (buffer_age[buffer] <= 5'd20);
  end

  assign arrival_buffer = buffer_due[1];
  assign arrival_beat = buffer_arrived[arrival_buffer][BEAT_BITS-1:0];
  assign arrival_first = arrival_valid & (buffer_arrived[arrival_buffer] == '0);
  assign arrival_last = arrival_valid & (arrival_beat == BEAT_BITS'(BEATS_PER_ROW - 1));

  // Grant into the next row buffer once it is free. A grant must not fall an
  // even number of cycles under 16 after an earlier grant, or their beats would
  // meet in the arrival register.
  always_comb begin
    timing_ok = 1'b1;
    for (int buffer = 0; buffer < ROW_BUFFERS; buffer++) begin
      if (buffer_used[buffer] && !buffer_age[buffer][0] && !buffer_age[buffer][4]) begin
        timing_ok = 1'b0;
      end
    end
  end

  assign grant_allowed = ~buffer_used[next_buffer] & timing_ok & (staging_credits != '0) & ~marker_pending;
  assign grant_request = request_q & ~bank_held;

  egu_hub_arbiter u_grant_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(grant_request),
    .advance(grant_allowed),
    .grant(arbiter_grant)
  );

  assign grant = arbiter_grant & {BANKS{grant_allowed}};
  assign grant_any = |grant;

  always_comb begin
    granted_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (arbiter_grant[bank]) begin
        granted_bank = BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_grant <= '0;
    end else begin
      ev_grant <= grant;
    end
  end

  // Grant a bank again no sooner than 16 cycles later. Its request is stale for
  // a few cycles after a grant, and its next row is read after this one.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_held[bank] = (bank_hold[bank] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_hold[bank] <= '0;
      end else if (grant[bank]) begin
        bank_hold[bank] <= 4'd15;
      end else if (bank_held[bank]) begin
        bank_hold[bank] <= bank_hold[bank] - 4'd1;
      end
    end
  end

  // Row buffer state: in use from grant to the last beat forwarded
  for (genvar buffer = 0; buffer < ROW_BUFFERS; buffer++) begin : g_buffer
    assign buffer_clear[buffer] = row_read & (read_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_used[buffer] <= 1'b0;
      end else if (grant_any && next_buffer == 1'(buffer)) begin
        buffer_used[buffer] <= 1'b1;
      end else if (buffer_clear[buffer]) begin
        buffer_used[buffer] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_any && next_buffer == 1'(buffer)) begin
        buffer_arrived[buffer] <= '0;
        buffer_age[buffer] <= 5'd1;
      end else begin
        if (arrival_valid && arrival_buffer == 1'(buffer)) begin
          buffer_arrived[buffer] <= buffer_arrived[buffer] + 1'b1;
        end
        if (buffer_age[buffer] != '1) begin
          buffer_age[buffer] <= buffer_age[buffer] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (grant_any && next_buffer == 1'(buffer)) begin
        buffer_bank[buffer] <= granted_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
    end else if (grant_any) begin
      next_buffer <= ~next_buffer;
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

  // Send the marker once every row granted before it has been forwarded
  assign marker_send = marker_pending & (buffer_used == '0) & ~read_paced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= token_take | (marker_pending & ~marker_send);
    end
  end

  // Beats of both row buffers, at {buffer, beat}
  egu_hub_storage #(
    .WIDTH(DATA_BITS),
    .INDEX_BITS(4)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(arrival_valid),
    .write_index({arrival_buffer, arrival_beat}),
    .write_data(arrival_data),
    .read_index({read_buffer, read_beat}),
    .read_data(read_data)
  );

  // Bank, key, set and way of each row buffer, from its first beat
  egu_hub_storage #(
    .WIDTH(HEADER_BITS),
    .INDEX_BITS(1)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(arrival_first),
    .write_index(arrival_buffer),
    .write_data({arrival_bank, arrival_key, arrival_set, arrival_way}),
    .read_index(read_buffer),
    .read_data(row_read_data)
  );

  assign {read_bank, read_key, read_set, read_way} = row_read_data;

  // Forward rows in grant order, one beat every two cycles, each beat once it has arrived
  assign beat_read = buffer_used[read_buffer] & (buffer_arrived[read_buffer] > {1'b0, read_beat}) & ~read_paced;
  assign row_read = beat_read & (read_beat == BEAT_BITS'(BEATS_PER_ROW - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_beat <= '0;
      read_paced <= 1'b0;
      update_valid <= 1'b0;
      update_marker <= 1'b0;
    end else begin
      read_buffer <= read_buffer ^ row_read;
      read_beat <= read_beat + BEAT_BITS'(beat_read);
      read_paced <= beat_read | marker_send;
      update_valid <= beat_read;
      update_marker <= marker_send;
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

  // Arm the checks after four cycles of reset
  logic checks_armed;

  egu_checks_armed u_checks_armed (
    .clk(clk),
    .reset(!rst_n),
    .armed(checks_armed)
  );

  // Check the bank and credit rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(ev_valid)) else $error("eviction beats from two banks at once");
      assert (!(arrival_valid && buffer_due == '0)) else $error("eviction beat without a grant");
      assert (!(arrival_valid && buffer_bank[arrival_buffer] != arrival_bank)) else $error("eviction beat from another bank than granted");
      assert (!(arrival_valid && buffer_arrived[arrival_buffer] != 4'((buffer_age[arrival_buffer] - 5'd6) >> 1)))
        else $error("eviction beat off its cycle");
      assert (!(buffer_due == '1)) else $error("two rows due in one cycle");
      assert (!(arrival_valid && buffer_arrived[arrival_buffer][BEAT_BITS])) else $error("ninth beat of a row");
      assert ((ev_valid & ev_marker) == '0) else $error("marker token with an eviction beat");
      assert (staging_credits <= 6'(STAGING_ROWS)) else $error("staging credits above the staging size");
      assert (!(grant_any && (grant_request & grant) == '0)) else $error("grant without a request");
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
