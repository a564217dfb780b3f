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

  // Eviction models
  eviction_t evictions [BANKS][$];
  eviction_t sent_rows [BANKS][$];
  int grants_seen = 0;
  int bad_request = 0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_evict_model
    logic grant_pin;
    int state;
    int wait_count;
    int beat_index;
    eviction_t current;
    logic [DATA_BITS-1:0] beat_data;

    always @(posedge clk) begin
      grant_pin <= ev_grant[bank];
      if (!rst_n) begin
        state = 0;
        ev_req[bank] <= 1'b0;
        ev_valid[bank] <= 1'b0;
        ev_marker[bank] <= 1'b0;
      end else begin
        ev_valid[bank] <= 1'b0;
        ev_marker[bank] <= 1'b0;
        if (grant_pin && state != 1) begin
          bad_request++;
        end
        case (state)
          0: begin
            if (evictions[bank].size() != 0) begin
              current = evictions[bank].pop_front();
              if (current.token) begin
                ev_marker[bank] <= 1'b1;
              end else begin
                ev_req[bank] <= 1'b1;
                state = 1;
              end
            end
          end
          1: begin
            if (grant_pin) begin
              // Keep the request up for one more cycle, the latest the rules allow
              wait_count = int'(current.delay);
              beat_index = 0;
              state = 2;
            end
          end
          2: begin
            ev_req[bank] <= 1'b0;
          end
          default: begin
          end
        endcase
        if (state == 2 && wait_count == 0) begin
          if (beat_index == 0) begin
            sent_rows[bank].push_back(current);
          end
          beat_data = {current.seed, current.key, 4'(bank), 29'(beat_index), 32'(~current.seed), 3'(beat_index)};
          ev_valid[bank] <= 1'b1;
          ev_key[bank] <= current.key;
          ev_set[bank] <= current.set;
          ev_way[bank] <= current.way;
          ev_data[bank] <= beat_data;
          beat_index++;
          if (beat_index == BEATS_PER_ROW) begin
            state = 0;
          end
        end else if (state == 2) begin
          wait_count--;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      grants_seen <= grants_seen + $countones(ev_grant);
    end
  end

  // Update model: staging credits, row checks and beat pacing
  logic up_valid;
  logic up_marker;
  logic [BANK_BITS-1:0] up_bank;
  logic [SET_BITS-1:0] up_set;
  logic [WAY_BITS-1:0] up_way;
  logic [KEY_BITS-1:0] up_key;
  logic [BEAT_BITS-1:0] up_beat;
  logic [DATA_BITS-1:0] up_data;
  int staging_to_return = 0;
  bit hold_staging = 1'b0;
  int rows_received = 0;
  int markers_received = 0;
  int row_errors = 0;
  int pacing_errors = 0;
  longint last_beat_cycle = -10;
  longint row_start [$];
  eviction_t row_expected;
  int marker_needed [$];
  int marker_order_errors = 0;
  int token_count [BANKS] = '{default: 0};
  int update_credit_delay = 0;

  always @(posedge clk) begin
    up_valid <= update_ev_valid;
    up_marker <= update_ev_marker;
    up_bank <= update_ev_bank;
    up_set <= update_ev_set;
    up_way <= update_ev_way;
    up_key <= update_ev_key;
    up_beat <= update_ev_beat;
    up_data <= update_ev_data;
    if (!rst_n) begin
      staging_to_return = 0;
      update_credit_delay = 12;
      update_ev_credit <= 1'b0;
    end else begin
      if (update_credit_delay > 0) begin
        update_credit_delay--;
        if (update_credit_delay == 0) begin
          staging_to_return = STAGING_ROWS;
        end
      end
      if (up_valid && up_marker) begin
        row_errors++;
      end
      if (up_valid) begin
        if (cycle - last_beat_cycle < 2) begin
          pacing_errors++;
        end
        last_beat_cycle = cycle;
        if (up_beat == 0) begin
          row_start.push_back(cycle);
          if (sent_rows[up_bank].size() == 0) begin
            row_errors++;
          end else begin
            row_expected = sent_rows[up_bank].pop_front();
          end
        end
        if (up_key !== row_expected.key || up_set !== row_expected.set || up_way !== row_expected.way
            || up_data !== {row_expected.seed, row_expected.key, 4'(up_bank), 29'(up_beat), 32'(~row_expected.seed), 3'(up_beat)}) begin
          row_errors++;
        end
        if (up_beat == BEAT_BITS'(BEATS_PER_ROW - 1)) begin
          rows_received++;
          if (!hold_staging) begin
            staging_to_return++;
          end
        end
      end
      if (up_marker) begin
        markers_received++;
        if (marker_needed.size() == 0) begin
          marker_order_errors++;
        end else if (rows_received < marker_needed.pop_front()) begin
          marker_order_errors++;
        end
      end
      update_ev_credit <= (staging_to_return > 0);
      if (staging_to_return > 0) begin
        staging_to_return--;
      end
    end
  end

  // Record the grants issued before the last token of each marker arrived
  always @(posedge clk) begin
    bit all_present;
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        token_count[bank] = 0;
      end
    end else begin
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
        marker_needed.push_back(grants_seen + $countones(ev_grant));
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

  initial begin
    int credits_before;
    int count_before;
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
    row_start.delete();
    for (int row = 0; row < 32; row++) begin
      eviction_t plan;
      plan.token = 1'b0;
      plan.key = KEY_BITS'($urandom);
      plan.set = SET_BITS'($urandom);
      plan.way = WAY_BITS'($urandom);
      plan.delay = 3'($urandom);
      plan.seed = $urandom;
      evictions[row % BANKS].push_back(plan);
    end
    repeat (700) @(negedge clk);
    check(rows_received == 32, $sformatf("%0d of 32 rows gathered", rows_received));
    check(row_errors == 0, "gathered row content or order wrong");
    check(pacing_errors == 0, "beats closer than two cycles");
    check(bad_request == 0, "grant to a bank that did not request");
    span = row_start[row_start.size() - 1] - row_start[0];
    $display("  32 rows, first beats %0d cycles apart on average (x100: %0d)", span / 31, span * 100 / 31);
    check(span <= 31 * 16 + 8, "gather slower than one row every 16 cycles");

    $display("tb_hub: gather with the longest grant delay");
    row_start.delete();
    for (int row = 0; row < 16; row++) begin
      eviction_t plan;
      plan.token = 1'b0;
      plan.key = KEY_BITS'($urandom);
      plan.set = SET_BITS'($urandom);
      plan.way = WAY_BITS'($urandom);
      plan.delay = 3'd7;
      plan.seed = $urandom;
      evictions[row % BANKS].push_back(plan);
    end
    repeat (400) @(negedge clk);
    check(rows_received == 48, $sformatf("%0d of 48 rows gathered", rows_received));
    span = row_start[row_start.size() - 1] - row_start[0];
    check(span <= 15 * 16 + 8, $sformatf("gather with delay 7 took %0d cycles for 15 rows", span));
    check(row_errors == 0 && pacing_errors == 0, "rows wrong with delay 7");

    $display("tb_hub: staging credits limit the rows in flight");
    hold_staging = 1'b1;
    rows = rows_received;
    for (int row = 0; row < 40; row++) begin
      eviction_t plan;
      plan.token = 1'b0;
      plan.key = KEY_BITS'($urandom);
      plan.set = SET_BITS'($urandom);
      plan.way = WAY_BITS'($urandom);
      plan.delay = 3'($urandom);
      plan.seed = $urandom;
      evictions[row % BANKS].push_back(plan);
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
      for (int row = 0; row < 2 + bank; row++) begin
        eviction_t plan;
        plan.token = 1'b0;
        plan.key = KEY_BITS'($urandom);
        plan.set = SET_BITS'($urandom);
        plan.way = WAY_BITS'($urandom);
        plan.delay = 3'($urandom);
        plan.seed = $urandom;
        evictions[bank].push_back(plan);
      end
      evictions[bank].push_back('{token: 1'b1, default: '0});
      evictions[bank].push_back('{token: 1'b0, key: KEY_BITS'($urandom), set: '0, way: '0, delay: 3'd2, seed: 32'd7});
      evictions[bank].push_back('{token: 1'b1, default: '0});
    end
    repeat (600) @(negedge clk);
    check(markers_received - count_before == 2, $sformatf("%0d markers forwarded, not 2", markers_received - count_before));
    check(marker_order_errors == 0, "marker overtook a row granted before its last token");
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
