// Hub unit testbench

`timescale 1ps/1ps

module tb_hub;
  import egu_pkg::*;

  typedef struct packed {
    logic marker;
    logic [KEY_BITS-1:0] key;
    logic [BEAT_BITS-1:0] beat;
    logic [DATA_BITS-1:0] data;
  } transfer_t;

  typedef struct packed {
    logic token;
    logic [KEY_BITS-1:0] key;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic [2:0] delay;
    logic [31:0] seed;
  } eviction_t;

  // Clock and cycle count
  logic clk = 1'b0;
  longint cycle = 0;

  always #625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic banks_ready;
  logic grad_valid = 1'b0;
  logic grad_marker = 1'b0;
  logic [TABLE_BITS-1:0] grad_table = '0;
  logic [ROW_BITS-1:0] grad_row = '0;
  logic [BEAT_BITS-1:0] grad_beat = '0;
  logic [DATA_BITS-1:0] grad_data = '0;
  logic grad_credit;
  logic [BANKS-1:0] in_valid;
  logic [BANKS-1:0] in_marker;
  logic [BANKS-1:0][KEY_BITS-1:0] in_key;
  logic [BANKS-1:0][BEAT_BITS-1:0] in_beat;
  logic [BANKS-1:0][DATA_BITS-1:0] in_data;
  logic [BANKS-1:0] in_credit;
  logic [BANKS-1:0] ev_req;
  logic [BANKS-1:0] ev_grant;
  logic [BANKS-1:0] ev_valid;
  logic [BANKS-1:0] ev_marker;
  logic [BANKS-1:0][KEY_BITS-1:0] ev_key;
  logic [BANKS-1:0][SET_BITS-1:0] ev_set;
  logic [BANKS-1:0][WAY_BITS-1:0] ev_way;
  logic [BANKS-1:0][DATA_BITS-1:0] ev_data;
  logic [BANKS-1:0] rel_valid;
  logic [SET_BITS-1:0] rel_set;
  logic [WAY_BITS-1:0] rel_way;
  logic update_ev_valid;
  logic update_ev_marker;
  logic [BANK_BITS-1:0] update_ev_bank;
  logic [SET_BITS-1:0] update_ev_set;
  logic [WAY_BITS-1:0] update_ev_way;
  logic [KEY_BITS-1:0] update_ev_key;
  logic [BEAT_BITS-1:0] update_ev_beat;
  logic [DATA_BITS-1:0] update_ev_data;
  logic update_ev_credit;
  logic update_rel_valid = 1'b0;
  logic [BANK_BITS-1:0] update_rel_bank = '0;
  logic [SET_BITS-1:0] update_rel_set = '0;
  logic [WAY_BITS-1:0] update_rel_way = '0;

  egu_hub dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .banks_ready(banks_ready),
    .grad_valid(grad_valid),
    .grad_marker(grad_marker),
    .grad_table(grad_table),
    .grad_row(grad_row),
    .grad_beat(grad_beat),
    .grad_data(grad_data),
    .grad_credit(grad_credit),
    .in_valid(in_valid),
    .in_marker(in_marker),
    .in_key(in_key),
    .in_beat(in_beat),
    .in_data(in_data),
    .in_credit(in_credit),
    .ev_req(ev_req),
    .ev_grant(ev_grant),
    .ev_valid(ev_valid),
    .ev_marker(ev_marker),
    .ev_key(ev_key),
    .ev_set(ev_set),
    .ev_way(ev_way),
    .ev_data(ev_data),
    .rel_valid(rel_valid),
    .rel_set(rel_set),
    .rel_way(rel_way),
    .update_ev_valid(update_ev_valid),
    .update_ev_marker(update_ev_marker),
    .update_ev_bank(update_ev_bank),
    .update_ev_set(update_ev_set),
    .update_ev_way(update_ev_way),
    .update_ev_key(update_ev_key),
    .update_ev_beat(update_ev_beat),
    .update_ev_data(update_ev_data),
    .update_ev_credit(update_ev_credit),
    .update_rel_valid(update_rel_valid),
    .update_rel_bank(update_rel_bank),
    .update_rel_set(update_rel_set),
    .update_rel_way(update_rel_way)
  );

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Link sender
  int link_credits = 0;
  int link_credits_returned = 0;
  transfer_t expected [BANKS][$];
  longint expected_e0 [BANKS][$];

  // The sender keeps no credits while it is in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      link_credits = 0;
    end else if (grad_credit) begin
      link_credits++;
      link_credits_returned++;
    end
  end

  function automatic logic [KEY_BITS-1:0] key_for_bank(input int bank);
    logic [KEY_BITS-1:0] key;
    key = KEY_BITS'($urandom);
    key[1:0] = key[1:0] ^ key_bank(key) ^ BANK_BITS'(bank);
    return key;
  endfunction

  typedef struct packed {
    logic idle;
    logic marker;
    logic [KEY_BITS-1:0] key;
    logic [BEAT_BITS-1:0] beat;
  } link_request_t;

  link_request_t link_queue [$];

  // Drive one queued transfer a cycle while the link holds a credit
  always @(negedge clk) begin
    link_request_t request;
    transfer_t item;
    grad_valid = 1'b0;
    if (link_queue.size() != 0 && (link_queue[0].idle || link_credits > 0)) begin
      request = link_queue.pop_front();
      if (!request.idle) begin
        link_credits--;
        item.marker = request.marker;
        item.key = request.key;
        item.beat = request.beat;
        item.data = {$urandom, $urandom, $urandom, $urandom};
        grad_valid = 1'b1;
        grad_marker = item.marker;
        {grad_table, grad_row} = item.key;
        grad_beat = item.beat;
        grad_data = item.data;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (item.marker || key_bank(item.key) == BANK_BITS'(bank)) begin
            expected[bank].push_back(item);
            expected_e0[bank].push_back(cycle);
          end
        end
      end
    end
  end

  task automatic send_transfer(input logic marker, input logic [KEY_BITS-1:0] key, input logic [BEAT_BITS-1:0] beat);
    link_queue.push_back('{idle: 1'b0, marker: marker, key: key, beat: beat});
  endtask

  task automatic send_row(input logic [KEY_BITS-1:0] key);
    for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
      send_transfer(1'b0, key, BEAT_BITS'(beat));
    end
  endtask

  task automatic link_gap(input int cycles);
    repeat (cycles) begin
      link_queue.push_back('{idle: 1'b1, default: '0});
    end
  endtask

  task automatic link_idle(input int cycles);
    while (link_queue.size() != 0) begin
      @(negedge clk);
    end
    repeat (cycles) @(negedge clk);
  endtask

  // Bank models: pin register at E3, queue write at E4, credits at P1
  logic [BANKS-1:0] pin_valid;
  logic [BANKS-1:0] pin_marker;
  logic [BANKS-1:0][KEY_BITS-1:0] pin_key;
  logic [BANKS-1:0][BEAT_BITS-1:0] pin_beat;
  logic [BANKS-1:0][DATA_BITS-1:0] pin_data;
  logic [BANKS-1:0] popped;
  logic [BANKS-1:0] stat_ready;
  logic [BANKS-1:0] pop_enable = '0;
  int queue_count [BANKS] = '{default: 0};
  int ready_delay [BANKS] = '{default: 0};
  int initial_credits [BANKS] = '{default: 0};
  int received [BANKS] = '{default: 0};
  int latency_last [BANKS] = '{default: 0};
  int latency_bad = 0;
  longint pop_cycles [BANKS][$];
  int credit_latency_checked = 0;
  int credit_latency_bad = 0;
  longint last_write_cycle [BANKS];

  assign banks_ready = &stat_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_model
    always @(posedge clk) begin
      transfer_t item;
      longint e0;
      logic pop_now;
      pin_valid[bank] <= in_valid[bank];
      pin_marker[bank] <= in_marker[bank];
      pin_key[bank] <= in_key[bank];
      pin_beat[bank] <= in_beat[bank];
      pin_data[bank] <= in_data[bank];
      if (!rst_n) begin
        queue_count[bank] = 0;
        initial_credits[bank] = 0;
        popped[bank] <= 1'b0;
        in_credit[bank] <= 1'b0;
        stat_ready[bank] <= 1'b0;
        pop_cycles[bank].delete();
      end else begin
        if (pin_valid[bank]) begin
          queue_count[bank]++;
          received[bank]++;
          last_write_cycle[bank] = cycle;
          if (queue_count[bank] > BANK_CREDITS) begin
            check(1'b0, $sformatf("bank %0d queue overrun", bank));
          end
          if (expected[bank].size() == 0) begin
            check(1'b0, $sformatf("bank %0d got an unexpected transfer (marker %0d key %h beat %0d)", bank, pin_marker[bank], pin_key[bank], pin_beat[bank]));
          end else begin
            item = expected[bank].pop_front();
            e0 = expected_e0[bank].pop_front();
            latency_last[bank] = int'(cycle - e0);
            if (item.marker !== pin_marker[bank]) begin
              check(1'b0, $sformatf("bank %0d marker flag wrong", bank));
            end else if (!item.marker && (item.key !== pin_key[bank] || item.beat !== pin_beat[bank] || item.data !== pin_data[bank])) begin
              check(1'b0, $sformatf("bank %0d transfer content or order wrong", bank));
            end
          end
        end
        pop_now = 1'b0;
        if (ready_delay[bank] > 0) begin
          ready_delay[bank]--;
          if (ready_delay[bank] == 0) begin
            initial_credits[bank] = BANK_CREDITS;
          end
        end else if (initial_credits[bank] > 0) begin
          initial_credits[bank]--;
          pop_now = 1'b1;
          if (initial_credits[bank] == 0) begin
            stat_ready[bank] <= 1'b1;
          end
        end else if (pop_enable[bank] && queue_count[bank] > 0) begin
          queue_count[bank]--;
          pop_now = 1'b1;
        end
        if (pop_now) begin
          pop_cycles[bank].push_back(cycle);
        end
        popped[bank] <= pop_now;
        in_credit[bank] <= popped[bank];
      end
    end

    // Credit latency: pop at P0, counter incremented at P3
    always @(posedge clk) begin
      longint p0;
      if (rst_n && dut.credit_return[bank]) begin
        credit_latency_checked++;
        if (pop_cycles[bank].size() == 0) begin
          credit_latency_bad++;
        end else begin
          p0 = pop_cycles[bank].pop_front();
          if (cycle - p0 != 3) begin
            credit_latency_bad++;
          end
        end
      end
    end
  end

  // Eviction models. With the grant in the pin register in cycle g, beat k
  // leaves in cycle g + 3 + 2k and the next row can be offered from g + 2.
  localparam int FIRST_BEAT_DELAY = 3;
  localparam int GRANT_SPACING = 16;

  eviction_t evictions [BANKS][$];
  eviction_t sent_rows [BANKS][$];
  int bad_request = 0;
  int beat_collisions = 0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_evict_model
    logic grant_pin;
    bit offered;
    int wait_count;
    longint offer_allowed;
    eviction_t current;
    eviction_t leaving [$];
    longint leaving_grant [$];

    always @(posedge clk) begin
      logic [DATA_BITS-1:0] beat_data;
      longint offset;
      int beat_index;
      int due;
      grant_pin <= ev_grant[bank];
      if (!rst_n) begin
        offered = 1'b0;
        wait_count = 0;
        offer_allowed = 0;
        leaving.delete();
        leaving_grant.delete();
        ev_req[bank] <= 1'b0;
        ev_valid[bank] <= 1'b0;
        ev_marker[bank] <= 1'b0;
      end else begin
        ev_valid[bank] <= 1'b0;
        ev_marker[bank] <= 1'b0;

        // Take the grant that is in the pin register in this cycle
        if (grant_pin) begin
          if (!offered) begin
            bad_request++;
          end else begin
            leaving.push_back(current);
            leaving_grant.push_back(cycle);
            sent_rows[bank].push_back(current);
            offered = 1'b0;
            ev_req[bank] <= 1'b0;
            offer_allowed = cycle + 1;
          end
        end

        // Drive the beats due in the next cycle
        due = 0;
        foreach (leaving[index]) begin
          offset = cycle + 1 - leaving_grant[index] - FIRST_BEAT_DELAY;
          if (offset >= 0 && offset % 2 == 0 && offset / 2 < BEATS_PER_ROW) begin
            beat_index = int'(offset / 2);
            beat_data = {leaving[index].seed, leaving[index].key, 4'(bank), 29'(beat_index),
                         32'(~leaving[index].seed), 3'(beat_index)};
            ev_valid[bank] <= 1'b1;
            ev_key[bank] <= leaving[index].key;
            ev_set[bank] <= leaving[index].set;
            ev_way[bank] <= leaving[index].way;
            ev_data[bank] <= beat_data;
            due++;
          end
        end
        if (due > 1) begin
          beat_collisions++;
        end
        while (leaving.size() != 0
               && cycle + 1 >= leaving_grant[0] + FIRST_BEAT_DELAY + 2 * (BEATS_PER_ROW - 1)) begin
          void'(leaving.pop_front());
          void'(leaving_grant.pop_front());
        end

        // Offer the next row, or send a token behind the rows already left
        if (!offered && evictions[bank].size() != 0 && cycle >= offer_allowed) begin
          if (evictions[bank][0].token) begin
            if (leaving.size() == 0 && due == 0) begin
              void'(evictions[bank].pop_front());
              ev_marker[bank] <= 1'b1;
            end
          end else if (wait_count < int'(evictions[bank][0].delay)) begin
            wait_count++;
          end else begin
            current = evictions[bank].pop_front();
            offered = 1'b1;
            wait_count = 0;
            ev_req[bank] <= 1'b1;
          end
        end
      end
    end
  end

  // Update model: staging credits, and the forwarded rows in grant order
  int staging_to_return = 0;
  bit hold_staging = 1'b0;
  int update_credit_delay = 0;
  int rows_received = 0;
  int markers_received = 0;
  int row_errors = 0;
  int pacing_errors = 0;
  int marker_order_errors = 0;
  longint last_beat_cycle = -10;
  longint row_start [$];
  int next_beat = 0;
  int forward_bank = 0;
  eviction_t row_expected;
  int grant_order [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      staging_to_return = 0;
      update_credit_delay = 12;
      update_ev_credit <= 1'b0;
      next_beat = 0;
      grant_order.delete();
    end else begin
      if (update_credit_delay > 0) begin
        update_credit_delay--;
        if (update_credit_delay == 0) begin
          staging_to_return = STAGING_ROWS;
        end
      end
      if (update_ev_valid && update_ev_marker) begin
        row_errors++;
      end

      // One beat every two cycles, beats 0 to 7 of one row, rows in grant order
      if (update_ev_valid) begin
        if (cycle - last_beat_cycle < 2) begin
          pacing_errors++;
        end
        last_beat_cycle = cycle;
        if (next_beat == 0) begin
          row_start.push_back(cycle);
          if (grant_order.size() == 0) begin
            row_errors++;
            $display("FAIL at cycle %0d: row forwarded without a grant", cycle);
          end else begin
            forward_bank = grant_order.pop_front();
            if (int'(update_ev_bank) != forward_bank) begin
              row_errors++;
              $display("FAIL at cycle %0d: row of bank %0d forwarded where bank %0d was granted", cycle,
                       update_ev_bank, forward_bank);
            end
            if (sent_rows[forward_bank].size() == 0) begin
              row_errors++;
            end else begin
              row_expected = sent_rows[forward_bank].pop_front();
            end
          end
        end
        if (int'(update_ev_beat) != next_beat || int'(update_ev_bank) != forward_bank) begin
          row_errors++;
          $display("FAIL at cycle %0d: beat %0d of bank %0d forwarded where beat %0d of bank %0d was due", cycle,
                   update_ev_beat, update_ev_bank, next_beat, forward_bank);
        end
        if (update_ev_key !== row_expected.key || update_ev_set !== row_expected.set
            || update_ev_way !== row_expected.way
            || update_ev_data !== {row_expected.seed, row_expected.key, 4'(forward_bank), 29'(next_beat),
                                   32'(~row_expected.seed), 3'(next_beat)}) begin
          row_errors++;
          $display("FAIL at cycle %0d: beat %0d of bank %0d has the wrong content", cycle, next_beat, forward_bank);
        end
        next_beat = (next_beat + 1) % BEATS_PER_ROW;
        if (next_beat == 0) begin
          rows_received++;
          if (!hold_staging) begin
            staging_to_return++;
          end
        end
      end

      // A marker only between rows, after every granted row
      if (update_ev_marker) begin
        markers_received++;
        if (next_beat != 0 || grant_order.size() != 0) begin
          marker_order_errors++;
          $display("FAIL at cycle %0d: marker forwarded with %0d granted rows not yet forwarded", cycle,
                   grant_order.size() + int'(next_beat != 0));
        end
      end

      update_ev_credit <= (staging_to_return > 0);
      if (staging_to_return > 0) begin
        staging_to_return--;
      end
    end
  end

  // Grant rules, checked at the ev_grant outputs, one cycle after the grant cycle
  int grants_seen = 0;
  int grant_errors = 0;
  int interleaved_rows = 0;
  int marker_held_requests = 0;
  int credits_seen = 0;
  int grant_forwarded = 0;
  longint recent_grants [$];
  longint grant_log [$];
  longint bank_grant [BANKS];
  int token_count [BANKS] = '{default: 0};
  longint marker_sets [$];
  longint marker_wait_start = -1;

  task automatic grant_error(input string what);
    grant_errors++;
    if (grant_errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    bit all_present;
    if (!rst_n) begin
      recent_grants.delete();
      marker_sets.delete();
      marker_wait_start = -1;
      grants_seen = 0;
      credits_seen = 0;
      grant_forwarded = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_grant[bank] = -1000;
        token_count[bank] = 0;
      end
    end else begin
      while (recent_grants.size() != 0 && cycle - recent_grants[0] >= GRANT_SPACING) begin
        void'(recent_grants.pop_front());
      end

      if (!$onehot0(ev_grant)) begin
        grant_error("two banks granted in one cycle");
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ev_grant[bank]) begin
          if (cycle - bank_grant[bank] < GRANT_SPACING) begin
            grant_error($sformatf("bank %0d granted %0d cycles after its previous grant", bank,
                                  cycle - bank_grant[bank]));
          end
          foreach (recent_grants[index]) begin
            if ((cycle - recent_grants[index]) % 2 == 0) begin
              grant_error($sformatf("grant %0d cycles after an earlier grant", cycle - recent_grants[index]));
            end
          end
          if (recent_grants.size() != 0 && cycle - recent_grants[recent_grants.size() - 1] < 14) begin
            interleaved_rows++;
          end
          if (grants_seen - grant_forwarded >= 2) begin
            grant_error("grant with both row buffers still holding rows");
          end
          if (grants_seen >= credits_seen) begin
            grant_error("grant without a staging credit");
          end
          if (marker_wait_start >= 0 && cycle >= marker_wait_start) begin
            grant_error("grant while a marker waits");
          end
          bank_grant[bank] = cycle;
          recent_grants.push_back(cycle);
          grant_order.push_back(bank);
          grant_log.push_back(cycle);
          grants_seen++;
        end
      end

      if (marker_wait_start >= 0 && cycle >= marker_wait_start && ev_req != '0) begin
        marker_held_requests++;
      end

      // Rows and credits seen up to this cycle count for the next grant
      if (update_ev_valid && update_ev_beat == BEAT_BITS'(BEATS_PER_ROW - 1)) begin
        grant_forwarded++;
      end
      if (update_ev_credit) begin
        credits_seen++;
      end

      // Track the waiting marker. The hub takes a set of tokens two cycles after
      // the last of them is on its pins (pin register, count), or in the cycle
      // after the previous marker goes out, and grants nothing from the next
      // cycle on. At the ev_grant outputs that window starts two cycles later
      // and ends with the cycle in which the marker goes out.
      if (update_ev_marker) begin
        if (marker_sets.size() != 0) begin
          void'(marker_sets.pop_front());
        end
        marker_wait_start = -1;
        if (marker_sets.size() != 0) begin
          marker_wait_start = (marker_sets[0] + 4 > cycle + 2) ? marker_sets[0] + 4 : cycle + 2;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        token_count[bank] += int'(ev_marker[bank]);
      end
      all_present = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        all_present = all_present & (token_count[bank] > 0);
      end
      if (all_present) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          token_count[bank]--;
        end
        marker_sets.push_back(cycle);
        if (marker_sets.size() == 1) begin
          marker_wait_start = cycle + 4;
        end
      end
    end
  end

  // Release checks at the bank pins
  int releases_seen [BANKS] = '{default: 0};
  int release_errors = 0;
  logic [SET_BITS-1:0] release_expected_set;
  logic [WAY_BITS-1:0] release_expected_way;
  int release_expected_bank = -1;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && rel_valid[bank]) begin
        releases_seen[bank]++;
        if (bank != release_expected_bank || rel_set !== release_expected_set || rel_way !== release_expected_way) begin
          release_errors++;
        end
      end
    end
  end

  // Stall banks at random for a while
  bit random_stalls = 1'b0;

  always begin
    repeat (40) @(negedge clk);
    if (random_stalls) begin
      pop_enable = 4'($urandom);
    end
  end

  // Test steps
  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    enable = 1'b0;
    link_queue.delete();
    link_credits = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ready_delay[bank] = 40 + 17 * bank;
      expected[bank].delete();
      expected_e0[bank].delete();
      evictions[bank].delete();
      sent_rows[bank].delete();
      received[bank] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    int pending;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      pending = 0;
      pending = link_queue.size();
      for (int bank = 0; bank < BANKS; bank++) begin
        pending += expected[bank].size();
      end
    end while (pending != 0 && waited < limit);
    check(pending == 0, $sformatf("%0d transfers still undelivered", pending));
  endtask

  // Queue rows at one bank, each offered after the given delay, or a random one for -1
  task automatic add_rows(input int bank, input int count, input int delay);
    for (int row = 0; row < count; row++) begin
      eviction_t plan;
      plan.token = 1'b0;
      plan.key = KEY_BITS'($urandom);
      plan.set = SET_BITS'($urandom);
      plan.way = WAY_BITS'($urandom);
      plan.delay = (delay < 0) ? 3'($urandom) : 3'(delay);
      plan.seed = $urandom;
      evictions[bank].push_back(plan);
    end
  endtask

  task automatic wait_rows(input int target, input int limit);
    int waited;
    waited = 0;
    while (rows_received < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int credits_before;
    int count_before;
    int grants_before;
    longint span;
    int rows;

    $display("tb_hub: reset and initial link credits");
    reset_all();
    repeat (30) @(negedge clk);
    check(link_credits_returned == 0, "link credits returned before the banks were ready");
    repeat (150) @(negedge clk);
    check(banks_ready === 1'b1, "banks not ready");
    check(link_credits == LINK_CREDITS, $sformatf("link holds %0d credits after reset, not 16", link_credits));
    check(dut.u_ingress.bank_credits[0] == 5'(BANK_CREDITS), "bank 0 credits not 16");
    check(credit_latency_bad == 0, "initial bank credits not counted at P3");

    $display("tb_hub: nothing is dispatched while enable is low");
    pop_enable = '1;
    for (int bank = 0; bank < BANKS; bank++) begin
      send_transfer(1'b0, key_for_bank(bank), 3'd0);
    end
    link_idle(40);
    check(received[0] + received[1] + received[2] + received[3] == 0, "beats dispatched while disabled");
    check(link_credits == LINK_CREDITS - 4, "buffered beats returned their link credits early");
    enable = 1'b1;
    wait_drained(100);
    link_idle(10);
    check(link_credits == LINK_CREDITS, "link credits not returned after dispatch");

    $display("tb_hub: latency to each bank queue and credit back");
    for (int bank = 0; bank < BANKS; bank++) begin
      latency_last[bank] = -1;
      credit_latency_checked = 0;
      credit_latency_bad = 0;
      send_transfer(1'b0, key_for_bank(bank), 3'd0);
      link_idle(20);
      check(latency_last[bank] == 4, $sformatf("bank %0d: queue written %0d edges after E0, not 4", bank, latency_last[bank]));
      check(credit_latency_checked == 1 && credit_latency_bad == 0, $sformatf("bank %0d: credit not counted at P3", bank));
      $display("  bank %0d: edge to queue %0d cycles, pop to counter 3 cycles", bank, latency_last[bank]);
    end

    $display("tb_hub: a blocked bank blocks no other bank");
    pop_enable = 4'b1110;
    for (int row = 0; row < 3; row++) begin
      send_row(key_for_bank(0));
    end
    count_before = received[1];
    for (int row = 0; row < 4; row++) begin
      send_row(key_for_bank(1));
      send_row(key_for_bank(2));
    end
    link_idle(30);
    check(received[1] - count_before == 32, "bank 1 starved behind the blocked bank 0");
    check(expected[0].size() == 8, $sformatf("bank 0 should hold 8 beats back, holds %0d", expected[0].size()));
    check(expected[2].size() == 0, "bank 2 starved behind the blocked bank 0");
    pop_enable = '1;
    wait_drained(200);

    $display("tb_hub: marker broadcast in order");
    send_row(key_for_bank(0));
    send_row(key_for_bank(3));
    send_transfer(1'b1, '0, '0);
    send_row(key_for_bank(1));
    send_row(key_for_bank(0));
    wait_drained(200);
    link_idle(10);
    check(link_credits == LINK_CREDITS, "marker entry not freed after all four banks took it");

    $display("tb_hub: random traffic with stalled banks");
    random_stalls = 1'b1;
    for (int row = 0; row < 120; row++) begin
      if (row % 17 == 16) begin
        send_transfer(1'b1, '0, '0);
      end
      send_row(key_for_bank(int'($urandom_range(0, 3))));
      if ($urandom_range(0, 3) == 0) begin
        link_gap(int'($urandom_range(1, 6)));
      end
    end
    random_stalls = 1'b0;
    pop_enable = '1;
    wait_drained(2000);
    link_idle(10);
    check(link_credits == LINK_CREDITS, $sformatf("link holds %0d credits after random traffic", link_credits));
    for (int bank = 0; bank < BANKS; bank++) begin
      check(dut.u_ingress.bank_credits[bank] == 5'(BANK_CREDITS), $sformatf("bank %0d credits not restored", bank));
    end
    check(credit_latency_bad == 0, "a bank credit took other than three cycles");

    $display("tb_hub: gather pacing, one row every 16 cycles");
    for (int bank = 0; bank < BANKS; bank++) begin
      longint shortest;
      longint longest;
      rows = rows_received;
      row_start.delete();
      add_rows(bank, 8, 0);
      wait_rows(rows + 8, 400);
      check(rows_received - rows == 8, $sformatf("bank %0d alone: %0d of 8 rows gathered", bank, rows_received - rows));
      shortest = 1000;
      longest = 0;
      for (int row = 1; row < row_start.size(); row++) begin
        shortest = (row_start[row] - row_start[row - 1] < shortest) ? row_start[row] - row_start[row - 1] : shortest;
        longest = (row_start[row] - row_start[row - 1] > longest) ? row_start[row] - row_start[row - 1] : longest;
      end
      $display("  bank %0d alone: 8 rows, first beats %0d to %0d cycles apart", bank, shortest, longest);
      check(shortest == 16 && longest == 16, $sformatf("bank %0d alone: rows not forwarded every 16 cycles", bank));
    end
    check(row_errors == 0, "gathered row content or order wrong");
    check(pacing_errors == 0, "beats closer than two cycles");
    check(bad_request == 0, "grant to a bank that did not request");

    $display("tb_hub: gather from four banks at once");
    row_start.delete();
    rows = rows_received;
    for (int row = 0; row < 32; row++) begin
      add_rows(row % BANKS, 1, -1);
    end
    wait_rows(rows + 32, 700);
    check(rows_received - rows == 32, $sformatf("%0d of 32 rows gathered", rows_received - rows));
    span = (row_start.size() > 1) ? row_start[row_start.size() - 1] - row_start[0] : 0;
    $display("  32 rows, first beats %0d cycles apart on average (x100: %0d)", span / 31, span * 100 / 31);
    check(span <= 31 * 16 + 8, "gather slower than one row every 16 cycles");
    check(row_errors == 0 && pacing_errors == 0, "rows wrong from four banks");

    $display("tb_hub: gather with rows offered late");
    row_start.delete();
    rows = rows_received;
    for (int row = 0; row < 16; row++) begin
      add_rows(row % BANKS, 1, 7);
    end
    wait_rows(rows + 16, 400);
    check(rows_received - rows == 16, $sformatf("%0d of 16 rows gathered", rows_received - rows));
    span = (row_start.size() > 1) ? row_start[row_start.size() - 1] - row_start[0] : 0;
    check(span <= 15 * 16 + 8, $sformatf("gather with delay 7 took %0d cycles for 15 rows", span));
    check(row_errors == 0 && pacing_errors == 0, "rows wrong with delay 7");

    $display("tb_hub: two banks' rows arrive interleaved");
    repeat (40) @(negedge clk);
    rows = rows_received;
    count_before = interleaved_rows;
    grants_before = grant_log.size();
    add_rows(1, 3, 0);
    add_rows(2, 3, 0);
    wait_rows(rows + 6, 400);
    check(rows_received - rows == 6, $sformatf("%0d of 6 interleaved rows gathered", rows_received - rows));
    check(grant_log.size() - grants_before == 6, "interleaved rows not granted six times");
    if (grant_log.size() - grants_before >= 2) begin
      $display("  second grant %0d cycle after the first, %0d rows overlapping the previous row",
               grant_log[grants_before + 1] - grant_log[grants_before], interleaved_rows - count_before);
      check(grant_log[grants_before + 1] - grant_log[grants_before] == 1,
            "second bank not granted in the cycle after the first");
    end
    check(interleaved_rows - count_before >= 1, "no rows arrived interleaved");
    check(row_errors == 0 && pacing_errors == 0, "interleaved rows forwarded wrong");

    $display("tb_hub: staging credits limit the rows in flight");
    hold_staging = 1'b1;
    rows = rows_received;
    for (int row = 0; row < 40; row++) begin
      add_rows(row % BANKS, 1, -1);
    end
    repeat (800) @(negedge clk);
    check(rows_received - rows == STAGING_ROWS, $sformatf("%0d rows sent on 32 staging credits", rows_received - rows));
    hold_staging = 1'b0;
    staging_to_return = STAGING_ROWS;
    repeat (300) @(negedge clk);
    check(rows_received - rows == 40, "rows not resumed after staging credits returned");

    $display("tb_hub: marker tokens behind earlier rows");
    count_before = markers_received;
    for (int bank = 0; bank < BANKS; bank++) begin
      add_rows(bank, 2 + bank, -1);
      evictions[bank].push_back('{token: 1'b1, default: '0});
      evictions[bank].push_back('{token: 1'b0, key: KEY_BITS'($urandom), set: '0, way: '0, delay: 3'd2, seed: 32'd7});
      evictions[bank].push_back('{token: 1'b1, default: '0});
    end
    repeat (600) @(negedge clk);
    check(markers_received - count_before == 2, $sformatf("%0d markers forwarded, not 2", markers_received - count_before));
    check(marker_order_errors == 0, "marker forwarded before a row granted ahead of it");
    check(row_errors == 0 && pacing_errors == 0, "rows wrong around markers");

    $display("tb_hub: marker waits for a row still in flight");
    count_before = markers_received;
    for (int bank = 0; bank < 3; bank++) begin
      evictions[bank].push_back('{token: 1'b1, default: '0});
    end
    evictions[0].push_back('{token: 1'b0, key: KEY_BITS'($urandom), set: 5'd1, way: 3'd1, delay: 3'd7, seed: 32'd11});
    evictions[3].push_back('{token: 1'b0, key: KEY_BITS'($urandom), set: 5'd2, way: 3'd2, delay: 3'd0, seed: 32'd12});
    evictions[3].push_back('{token: 1'b1, default: '0});
    repeat (100) @(negedge clk);
    check(markers_received - count_before == 1, "marker not forwarded");
    check(marker_order_errors == 0, "marker overtook a row in flight");

    $display("tb_hub: grant rules over all eviction cases");
    $display("  %0d grants, %0d rows overlapping the previous row, %0d request cycles held by a waiting marker",
             grants_seen, interleaved_rows, marker_held_requests);
    check(grant_errors == 0, "the gather broke a grant rule");
    check(marker_held_requests > 0, "no request met a waiting marker");
    check(bad_request == 0, "grant to a bank that did not request");
    check(beat_collisions == 0, "two rows of one bank due in one cycle");

    $display("tb_hub: release routing");
    for (int bank = 0; bank < BANKS; bank++) begin
      count_before = releases_seen[bank];
      @(negedge clk);
      release_expected_bank = bank;
      release_expected_set = SET_BITS'($urandom);
      release_expected_way = WAY_BITS'($urandom);
      update_rel_valid = 1'b1;
      update_rel_bank = BANK_BITS'(bank);
      update_rel_set = release_expected_set;
      update_rel_way = release_expected_way;
      @(negedge clk);
      update_rel_valid = 1'b0;
      repeat (2) @(negedge clk);
      check(releases_seen[bank] - count_before == 1, $sformatf("release to bank %0d not seen at its pins", bank));
    end
    check(release_errors == 0, "release at the wrong bank or with the wrong set and way");

    $display("tb_hub: core reset in mid-traffic, then traffic once the link credits are back");
    pop_enable = 4'b0101;
    for (int row = 0; row < 3; row++) begin
      send_row(key_for_bank(row));
    end
    repeat (12) @(negedge clk);
    reset_all();
    credits_before = link_credits_returned;
    repeat (20) @(negedge clk);
    check(link_credits_returned == credits_before, "link credits returned in reset");
    repeat (200) @(negedge clk);
    check(link_credits == LINK_CREDITS, "link credits after reset not 16");
    pop_enable = '1;
    enable = 1'b1;
    send_row(key_for_bank(2));
    wait_drained(100);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
