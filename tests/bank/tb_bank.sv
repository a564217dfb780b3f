// Bank partition unit test

module tb_bank;

  import egu_pkg::*;

  `include "egu_bank_reference.svh"

  parameter int MERGE_LANES = 4;

  typedef logic [DATA_BITS-1:0] beat_t;
  typedef logic [BEATS_PER_ROW*DATA_BITS-1:0] row_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bank ports
  logic in_valid = 1'b0;
  logic in_marker = 1'b0;
  logic [KEY_BITS-1:0] in_key = '0;
  logic [BEAT_BITS-1:0] in_beat = '0;
  logic [DATA_BITS-1:0] in_data = '0;
  logic in_credit;
  logic ev_req;
  logic ev_grant = 1'b0;
  logic ev_valid;
  logic ev_marker;
  logic [KEY_BITS-1:0] ev_key;
  logic [SET_BITS-1:0] ev_set;
  logic [WAY_BITS-1:0] ev_way;
  logic [DATA_BITS-1:0] ev_data;
  logic rel_valid = 1'b0;
  logic [SET_BITS-1:0] rel_set = '0;
  logic [WAY_BITS-1:0] rel_way = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic stat_ready;
  logic [7:0] stat_release_errors;
  logic [1:0] scan_out;

  egu_bank #(
    .MERGE_LANES(MERGE_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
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
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stat_ready(stat_ready),
    .stat_release_errors(stat_release_errors)
  );

  // Random numbers from one seeded state, shared by every process of the test
  int random_state = 1;

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    int unsigned value;
    value = $unsigned($random(random_state));
    return low + value % (high - low + 1);
  endfunction

  // Test state
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("tb_bank: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Transfers waiting to be sent by the hub model
  typedef struct {
    logic marker;
    logic [KEY_BITS-1:0] key;
    logic [BEAT_BITS-1:0] beat;
    beat_t data;
  } transfer_t;

  transfer_t send_queue [$];
  int credits = 0;
  int credits_returned = 0;
  int gap_percent = 0;

  // Scoreboard: rows sent per key, in link order, not yet seen in an eviction
  row_t sent_rows [logic [KEY_BITS-1:0]][$];
  int rows_sent = 0;
  int rows_accounted = 0;
  int rows_evicted = 0;
  int markers_sent = 0;
  int markers_seen = 0;
  int rows_before_marker [$];

  // Update side model: rows at the update side and their release times
  typedef struct {
    longint due;
    logic [KEY_BITS-1:0] key;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
  } release_t;

  release_t release_queue [$];
  int release_delay_min = 0;
  int release_delay_max = 40;
  int grant_percent = 50;
  logic [SET_BITS-1:0] bogus_set;
  logic [WAY_BITS-1:0] bogus_way;
  int bogus_releases = 0;
  bit at_update [logic [KEY_BITS-1:0]];

  // Expected order of evicted keys and expected way, where a phase checks them
  logic [KEY_BITS-1:0] order_expected [$];
  bit order_check = 0;
  int expected_way = -1;

  // Granted rows still leaving, in grant order. The grant cycle is the cycle in
  // which the grant is in the bank's pin register.
  typedef struct {
    longint grant_cycle;
    int slot;
    int beats;
    bit follows_previous;
    row_t row;
    logic [KEY_BITS-1:0] key;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
  } granted_row_t;

  localparam int GRANT_SPACING = 16;
  localparam int FIRST_BEAT_DELAY = 3;
  localparam int SLOT_FREE_DELAY = 16;

  granted_row_t granted [$];
  longint last_grant_cycle = -1000;
  int grants = 0;
  longint last_beat_cycle = -1000;
  logic ev_req_previous = 1'b0;
  int back_to_back_rows = 0;

  // Held grant of the beside phase, placed in a chosen cycle
  bit beside_armed = 0;
  longint beside_target = -1;
  longint beside_grant_cycle = -1000;

  // Queue a row of eight beats
  task automatic queue_row(input logic [KEY_BITS-1:0] key, input row_t row);
    for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
      transfer_t transfer;
      transfer.marker = 1'b0;
      transfer.key = key;
      transfer.beat = BEAT_BITS'(beat);
      transfer.data = row[beat * DATA_BITS +: DATA_BITS];
      send_queue.push_back(transfer);
    end
  endtask

  task automatic queue_marker();
    transfer_t transfer;
    transfer.marker = 1'b1;
    transfer.key = '0;
    transfer.beat = '0;
    transfer.data = '0;
    send_queue.push_back(transfer);
  endtask

  // Random BF16 gradient values in a narrow range, with a few specials
  function automatic logic [15:0] random_bf16();
    logic [15:0] value;
    int kind;
    kind = draw(0, 99);
    value = 16'(draw(0, 65535));
    if (kind == 0) begin
      return {value[15], 15'd0};
    end else if (kind == 1) begin
      return {value[15], 8'd0, value[6:0]};
    end
    return {value[15], 8'(120 + draw(0, 10)), value[6:0]};
  endfunction

  function automatic row_t random_row();
    row_t row;
    for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
      for (int element = 0; element < ELEMENTS_PER_BEAT; element++) begin
        row[(beat * ELEMENTS_PER_BEAT + element) * 16 +: 16] = random_bf16();
      end
    end
    return row;
  endfunction

  // Keys that share a conflict-table set: the hash folds four 7-bit fields
  function automatic logic [KEY_BITS-1:0] set_key(input logic [KEY_BITS-1:0] base, input int index);
    logic [6:0] x;
    x = 7'(index);
    return base ^ {7'd0, 7'd0, x, x};
  endfunction

  // Give a key the hash of a chosen set in bank 0
  function automatic logic [KEY_BITS-1:0] key_with_set(input logic [KEY_BITS-1:0] key, input int set);
    logic [KEY_BITS-1:0] result;
    result = key;
    result[6:0] = {5'(set), 2'd0} ^ key[13:7] ^ key[20:14] ^ key[27:21];
    return result;
  endfunction

  // Check an evicted row against the oldest rows of its key
  task automatic check_eviction(input logic [KEY_BITS-1:0] key, input row_t row);
    logic [31:0] sum [64];
    int count;
    bit matched;
    checks++;
    if (!sent_rows.exists(key) || sent_rows[key].size() == 0) begin
      fail($sformatf("eviction of key %h with no row outstanding", key));
      return;
    end
    count = sent_rows[key].size();
    matched = 1'b0;
    for (int element = 0; element < 64; element++) begin
      sum[element] = reference_widen(sent_rows[key][0][element * 16 +: 16]);
    end
    for (int used = 1; used <= count && !matched; used++) begin
      bit equal;
      if (used > 1) begin
        for (int element = 0; element < 64; element++) begin
          sum[element] = reference_add(sum[element],
            reference_widen(sent_rows[key][used - 1][element * 16 +: 16]));
        end
      end
      equal = 1'b1;
      for (int element = 0; element < 64; element++) begin
        if (reference_narrow(sum[element]) !== row[element * 16 +: 16]) begin
          equal = 1'b0;
        end
      end
      if (equal) begin
        matched = 1'b1;
        for (int drop = 0; drop < used; drop++) begin
          void'(sent_rows[key].pop_front());
        end
        rows_accounted += used;
      end
    end
    if (!matched) begin
      fail($sformatf("eviction of key %h matches no run of its %0d rows", key, count));
    end
  endtask

  // Take the due beat of the oldest granted row, and check the row once it is whole
  task automatic receive_beat();
    if ($isunknown({ev_key, ev_set, ev_way, ev_data})) begin
      fail("unknown key, entry or data with an eviction beat");
    end
    if (granted[0].beats == 0) begin
      granted[0].key = ev_key;
      granted[0].set = ev_set;
      granted[0].way = ev_way;
      if (granted[0].follows_previous) begin
        if (last_beat_cycle != cycle - 2) begin
          fail($sformatf("row granted 16 cycles after the previous one starts %0d cycles after its last beat",
                         cycle - last_beat_cycle));
        end else begin
          back_to_back_rows++;
        end
      end
    end else if (ev_key != granted[0].key || ev_set != granted[0].set || ev_way != granted[0].way) begin
      fail("row identity changed within a row");
    end
    granted[0].row[granted[0].beats * DATA_BITS +: DATA_BITS] = ev_data;
    granted[0].beats++;
    last_beat_cycle = cycle;

    if (granted[0].beats == BEATS_PER_ROW) begin
      granted_row_t done;
      release_t entry;
      done = granted.pop_front();
      rows_evicted++;
      if (done.set != key_set(done.key)) begin
        fail("eviction set does not match the key");
      end
      if (at_update.exists(done.key)) begin
        fail($sformatf("key %h evicted while its earlier row is still at the update side", done.key));
      end
      at_update[done.key] = 1'b1;
      if (order_check) begin
        if (order_expected.size() == 0 || order_expected[0] != done.key) begin
          fail($sformatf("key %h evicted out of age order", done.key));
        end else begin
          void'(order_expected.pop_front());
        end
      end
      if (expected_way >= 0 && int'(done.way) != expected_way) begin
        fail($sformatf("row took way %0d, expected the first FREE way %0d", done.way, expected_way));
      end
      check_eviction(done.key, done.row);
      entry.due = cycle + longint'(draw(release_delay_min, release_delay_max));
      entry.key = done.key;
      entry.set = done.set;
      entry.way = done.way;
      release_queue.push_back(entry);
    end
  endtask

  // The granted slot stays allocated until its last read returns in g + 16, and
  // is freed in exactly that cycle
  task automatic check_granted_slot(input int index);
    longint age;
    int slot;
    age = cycle - granted[index].grant_cycle;
    if (age == 0) begin
      granted[index].slot = int'(dut.evict_slot);
    end
    slot = granted[index].slot;
    if (age < 0 || age > SLOT_FREE_DELAY || slot < 0) begin
      return;
    end
    if (!dut.u_slots.allocated[slot]) begin
      fail($sformatf("slot %0d free %0d cycles after its grant, before its last read", slot, age));
    end
    if (dut.slot_free && int'(dut.evict_read_slot) == slot && age != SLOT_FREE_DELAY) begin
      fail($sformatf("slot %0d released %0d cycles after its grant", slot, age));
    end
    if (age == SLOT_FREE_DELAY && !(dut.slot_free && int'(dut.evict_read_slot) == slot)) begin
      fail($sformatf("slot %0d not released 16 cycles after its grant", slot));
    end
  endtask

  // Grant the offered row, with the grant in the pin register in the next cycle
  task automatic grant_row();
    granted_row_t entry;
    ev_grant = 1'b1;
    entry.grant_cycle = cycle + 1;
    entry.slot = -1;
    entry.beats = 0;
    entry.follows_previous = (cycle + 1 - last_grant_cycle == GRANT_SPACING);
    granted.push_back(entry);
    last_grant_cycle = cycle + 1;
    grants++;
  endtask

  // Hub and update side, driven between clock edges
  longint pop_cycles [$];
  bit first_access_pending = 0;
  bit first_access_driven = 0;
  logic reset_released_previous = 1'b0;

  always @(negedge clk) begin
    transfer_t transfer;

    // A configuration write and a release in the first cycle out of reset
    if (first_access_driven) begin
      cfg_valid = 1'b0;
      first_access_driven = 0;
    end
    if (first_access_pending && dut.rst_q && !reset_released_previous) begin
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = REG_LOW_WATER;
      cfg_data = 32'd6;
      bogus_set = 5'd9;
      bogus_way = 3'd1;
      bogus_releases = 1;
      first_access_pending = 0;
      first_access_driven = 1;
    end
    reset_released_previous = dut.rst_q;

    if (!rst_n) begin
      credits = 0;
      in_valid = 1'b0;
      ev_grant = 1'b0;
      rel_valid = 1'b0;
      granted.delete();
      last_grant_cycle = -1000;
      ev_req_previous = 1'b0;
    end else begin
      // Control outputs are never unknown out of reset
      if ($isunknown({in_credit, ev_req, ev_valid, ev_marker, stat_ready, stat_release_errors, scan_out})) begin
        fail("unknown control output");
      end

      // Credits
      if (in_credit) begin
        credits++;
        credits_returned++;
        if (credits > BANK_CREDITS) begin
          fail("more credits than queue entries");
        end
      end

      // Latency: a pop returns its credit two edges later
      if (dut.intake_pop) begin
        pop_cycles.push_back(cycle + 2);
      end
      if (in_credit && stat_ready && credits_returned > BANK_CREDITS) begin
        if (pop_cycles.size() == 0 || pop_cycles[0] != cycle) begin
          fail("credit not two cycles after its pop");
        end else begin
          void'(pop_cycles.pop_front());
        end
      end

      // The queue write follows the pin register by one edge
      if (dut.intake_push !== in_valid) begin
        fail("queue write not one edge after the pin register");
      end

      // Send a transfer against a credit
      in_valid = 1'b0;
      if (credits > 0 && send_queue.size() > 0 && draw(0, 99) >= gap_percent) begin
        transfer = send_queue.pop_front();
        in_valid = 1'b1;
        in_marker = transfer.marker;
        in_key = transfer.key;
        in_beat = transfer.beat;
        in_data = transfer.data;
        credits--;
        if (transfer.marker) begin
          markers_sent++;
          rows_before_marker.push_back(rows_sent);
        end else if (transfer.beat == 3'd7) begin
          rows_sent++;
        end
      end

      // Eviction beats, beat k exactly in cycle g + 3 + 2k after a grant in cycle g
      ev_grant = 1'b0;
      if (granted.size() > 0 && cycle == granted[0].grant_cycle + FIRST_BEAT_DELAY + 2 * granted[0].beats) begin
        if (!ev_valid) begin
          fail($sformatf("beat %0d of the row granted in cycle %0d missing", granted[0].beats,
                         granted[0].grant_cycle));
          void'(granted.pop_front());
        end else begin
          receive_beat();
        end
      end else if (ev_valid) begin
        fail("eviction beat off its cycle");
      end
      if (ev_valid && ev_marker) begin
        fail("marker token with a beat");
      end

      // Slot of each granted row, held until its last beat is read
      foreach (granted[index]) begin
        check_granted_slot(index);
      end

      // Request rules: low in g + 1, and never withdrawn otherwise
      if (ev_req && cycle == last_grant_cycle + 1) begin
        fail("ev_req high in the cycle after the grant was in the pin register");
      end
      if (ev_req_previous && !ev_req && cycle != last_grant_cycle + 1) begin
        fail("ev_req fell without a grant");
      end
      ev_req_previous = ev_req;

      if (ev_marker) begin
        markers_seen++;
        if (granted.size() > 0) begin
          fail("marker token while a granted row is still leaving");
        end
        if (rows_before_marker.size() == 0) begin
          fail("marker token without a marker");
        end else begin
          int expected_rows;
          expected_rows = rows_before_marker.pop_front();
          if (rows_accounted < expected_rows) begin
            fail($sformatf("marker token with %0d of %0d earlier rows evicted", rows_accounted, expected_rows));
          end
        end
      end

      // Grant against the request, never sooner than 16 cycles after the last grant
      if (beside_armed) begin
        if (beside_target >= 0 && ev_req && cycle + 1 >= beside_target
            && cycle + 1 - last_grant_cycle >= GRANT_SPACING) begin
          grant_row();
          beside_grant_cycle = cycle + 1;
          beside_armed = 0;
        end
      end else if (ev_req && cycle + 1 - last_grant_cycle >= GRANT_SPACING && draw(0, 99) < grant_percent) begin
        grant_row();
      end

      // Releases, one a cycle, in due order
      rel_valid = 1'b0;
      if (bogus_releases > 0) begin
        rel_valid = 1'b1;
        rel_set = bogus_set;
        rel_way = bogus_way;
        bogus_releases--;
      end else if (release_queue.size() > 0 && release_queue[0].due <= cycle) begin
        release_t entry;
        entry = release_queue.pop_front();
        rel_valid = 1'b1;
        rel_set = entry.set;
        rel_way = entry.way;
        at_update.delete(entry.key);
      end
    end
  end

  // Count the cases that the directed runs must reach
  int full_set_stalls = 0;
  int held_allocations = 0;
  int merges = 0;
  int releases_to_merging = 0;
  int double_pending = 0;
  int evictions_while_pending = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.full_set_report) begin
        full_set_stalls++;
      end
      if (dut.allocate && dut.allocate_held) begin
        held_allocations++;
      end
      if (dut.hit) begin
        merges++;
      end
      if (dut.release_apply && dut.release_held) begin
        releases_to_merging++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (dut.u_slots.pending[slot] == 2'd2) begin
          double_pending++;
        end
        if (dut.u_slots.evicting[slot] && dut.u_slots.pending[slot] != 2'd0) begin
          evictions_while_pending++;
        end
      end
    end
  end

  // Merge reads against the eviction reads of the held grant. A ready merge read that
  // meets the first or a later eviction read must be made in the next cycle.
  int beside_first = 0;
  int beside_later = 0;
  int beside_between = 0;
  bit merge_waiting = 0;

  always @(negedge clk) begin
    longint age;
    logic merge_ready;
    if (rst_n) begin
      merge_ready = dut.u_sums.current_active & dut.u_sums.current_merge
                  & ~dut.u_sums.current_count[BEAT_BITS] & dut.u_sums.head_valid & (dut.u_sums.read_hold == 0);
      if (merge_waiting && !dut.u_sums.issue_merge) begin
        fail("merge read held by an eviction read not made in the next cycle");
      end
      merge_waiting = 0;

      age = cycle - beside_grant_cycle;
      if (age >= 0 && age < 2 * BEATS_PER_ROW) begin
        if (merge_ready && dut.u_sums.evict_start) begin
          beside_first++;
          merge_waiting = 1;
        end else if (merge_ready && dut.u_sums.evict_read) begin
          beside_later++;
          merge_waiting = 1;
        end
        if (dut.u_sums.issue_merge && dut.u_sums.evict_active && dut.u_sums.evict_between) begin
          beside_between++;
        end
      end
    end
  end

  // Wait until every queued transfer is sent and every row is back
  task automatic drain(input string phase, input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || markers_seen < markers_sent || release_queue.size() > 0
            || granted.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (waited >= limit) begin
      fail($sformatf("%s: timed out (queue %0d, markers %0d of %0d)", phase, send_queue.size(),
                     markers_seen, markers_sent));
    end
    $display("tb_bank: %s done at cycle %0d, rows sent %0d, evicted %0d, accounted %0d, errors %0d",
             phase, cycle, rows_sent, rows_evicted, rows_accounted, errors);
  endtask

  task automatic expect_all_accounted(input string phase);
    foreach (sent_rows[key]) begin
      if (sent_rows[key].size() != 0) begin
        fail($sformatf("%s: key %h has %0d rows never evicted", phase, key, sent_rows[key].size()));
      end
    end
  endtask

  task automatic record_rows(input logic [KEY_BITS-1:0] key, input row_t row);
    sent_rows[key].push_back(row);
    queue_row(key, row);
  endtask

  task automatic reset_bank(input int hold);
    @(negedge clk);
    rst_n = 1'b0;
    send_queue.delete();
    release_queue.delete();
    sent_rows.delete();
    at_update.delete();
    rows_before_marker.delete();
    pop_cycles.delete();
    rows_sent = 0;
    rows_accounted = 0;
    rows_evicted = 0;
    markers_sent = 0;
    markers_seen = 0;
    credits_returned = 0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(input string phase);
    int waited;
    longint start;
    start = cycle;
    waited = 0;
    while (!(stat_ready && credits == BANK_CREDITS) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("%s: no ready and 16 credits after reset", phase));
    end else if (cycle - start < 256) begin
      fail($sformatf("%s: credits back before the table clear could finish", phase));
    end
    $display("tb_bank: %s ready after %0d cycles with %0d credits", phase, cycle - start, credits);
  endtask

  task automatic write_low_water(input int value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = REG_LOW_WATER;
    cfg_data = 32'(value);
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    logic [KEY_BITS-1:0] base;
    int seed;
    int rows_before_phase;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    $display("tb_bank: start, MERGE_LANES %0d, seed %0d", MERGE_LANES, seed);

    reset_bank(4);
    wait_ready("reset");

    // Allocate: one row into an empty set, then a marker brings it back
    expected_way = 0;
    record_rows(28'h1000123, random_row());
    queue_marker();
    drain("allocate", 2000);
    expected_way = -1;

    // Merge: three rows of one key back to back, then a marker
    for (int copy = 0; copy < 3; copy++) begin
      record_rows(28'h2000456, random_row());
    end
    queue_marker();
    drain("merge", 2000);

    // Back to back: with rows ready, a grant every 16 cycles gets rows without a gap
    grant_percent = 100;
    rows_before_phase = back_to_back_rows;
    for (int index = 0; index < 8; index++) begin
      record_rows(28'h2800000 + 28'(index * 389), random_row());
    end
    queue_marker();
    drain("back to back", 4000);
    if (back_to_back_rows - rows_before_phase != 7) begin
      fail($sformatf("back to back: %0d of 7 rows followed the previous row without a gap",
                     back_to_back_rows - rows_before_phase));
    end
    checks++;

    // Beside a merge: key B allocates, which selects key A, and A's grant is held.
    // The rows that merge into B are then sent, and A is granted a swept number of
    // cycles later, so that B's merge reads start before, with or after the eviction reads.
    // A low-water mark of 14 selects the older slot as soon as two slots are MERGING.
    write_low_water(14);
    rows_before_phase = rows_evicted;
    for (int round = 0; round < 24; round++) begin
      logic [KEY_BITS-1:0] key_a;
      logic [KEY_BITS-1:0] key_b;
      int waited;
      key_a = 28'h8000000 + 28'(round * 1031);
      key_b = 28'h8800000 + 28'(round * 1031);

      // Let A merge once and the previous B leave
      record_rows(key_a, random_row());
      record_rows(key_a, random_row());
      waited = 0;
      while ((send_queue.size() > 0 || granted.size() > 0 || rows_evicted < rows_before_phase + 2 * round)
             && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      repeat (40) @(negedge clk);

      // Allocate B and hold A's grant until A is offered
      beside_target = -1;
      beside_armed = 1;
      record_rows(key_b, random_row());
      waited = 0;
      while (!ev_req && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (dut.send_key != key_a) begin
        fail($sformatf("beside: key %h offered instead of key %h", dut.send_key, key_a));
      end

      // Send the merging rows of B and place the grant
      beside_target = cycle + 2 + round;
      for (int copy = 0; copy < 3; copy++) begin
        record_rows(key_b, random_row());
      end
      waited = 0;
      while (beside_armed && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (beside_armed) begin
        fail($sformatf("beside: no grant for key %h in round %0d", key_a, round));
        beside_armed = 0;
      end
    end
    queue_marker();
    drain("beside", 20000);
    expect_all_accounted("beside");
    $display("tb_bank: beside: merge reads on the first eviction read %0d, on a later one %0d, between two %0d",
             beside_first, beside_later, beside_between);
    if (beside_first == 0 || beside_later == 0 || beside_between == 0) begin
      if (MERGE_LANES == 4) begin
        fail("beside: a merge read position was not reached");
      end
    end
    checks++;
    write_low_water(LOW_WATER_DEFAULT);
    grant_percent = 50;

    // Age order: distinct keys leave in the order in which they took their slots
    order_check = 1;
    for (int index = 0; index < 24; index++) begin
      record_rows(28'h3800000 + 28'(index * 613), random_row());
      order_expected.push_back(28'h3800000 + 28'(index * 613));
    end
    queue_marker();
    drain("age order", 20000);
    order_check = 0;

    // Evict under low-water pressure: 40 distinct keys, some repeated
    for (int index = 0; index < 40; index++) begin
      record_rows(28'h3000000 + 28'(index * 977), random_row());
      if (index % 5 == 0) begin
        record_rows(28'h3000000 + 28'(index * 977), random_row());
      end
    end
    queue_marker();
    drain("evict", 20000);
    expect_all_accounted("evict");

    // Held rows: the key comes back while its earlier row is at the update side, and a
    // release can make the held slot evictable while the next row still merges into it
    release_delay_max = 60;
    write_low_water(15);
    for (int copy = 0; copy < 12; copy++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        record_rows(28'h4000777, random_row());
      end
      record_rows(28'h4000888, random_row());
      record_rows(28'h4000888, random_row());
    end
    queue_marker();
    drain("release", 40000);
    expect_all_accounted("release");
    write_low_water(4);
    release_delay_max = 40;

    // Release errors: a release for an entry that is not in flight
    bogus_set = 5'd3;
    bogus_way = 3'd5;
    bogus_releases = 3;
    repeat (20) @(negedge clk);
    if (stat_release_errors != 8'd3) begin
      fail($sformatf("stat_release_errors is %0d, expected 3", stat_release_errors));
    end
    bogus_releases = 300;
    repeat (320) @(negedge clk);
    if (stat_release_errors != 8'd255) begin
      fail($sformatf("stat_release_errors is %0d, expected to saturate at 255", stat_release_errors));
    end
    checks += 2;

    // Full set: twelve keys of one set with slow releases
    release_delay_max = 300;
    base = 28'h5012345;
    for (int index = 0; index < 12; index++) begin
      record_rows(set_key(base, index), random_row());
    end
    for (int index = 0; index < 12; index++) begin
      record_rows(set_key(base, index), random_row());
    end
    queue_marker();
    drain("full set", 40000);
    expect_all_accounted("full set");
    release_delay_max = 40;

    // One eviction per wait: with LOW_WATER 0, eight keys of set 8 fill its ways and a
    // ninth waits. Only the oldest may be granted, and its release 300 cycles after the
    // eviction must leave way 0 FREE for the ninth.
    write_low_water(0);
    release_delay_min = 300;
    release_delay_max = 300;
    base = key_with_set(28'h5A00000, 8);
    rows_before_phase = grants;
    order_check = 1;
    order_expected.push_back(set_key(base, 0));
    for (int index = 0; index < 9; index++) begin
      record_rows(set_key(base, index), random_row());
    end
    begin
      int waited;
      waited = 0;
      while (!(dut.allocate && dut.row_key == set_key(base, 8)) && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 4000) begin
        fail("one eviction per wait: the ninth key of set 8 was never allocated");
      end else if (dut.allocate_way != 3'd0) begin
        fail($sformatf("one eviction per wait: the ninth key took way %0d, expected the freed way 0",
                       dut.allocate_way));
      end
      repeat (200) @(negedge clk);
    end
    $display("tb_bank: one eviction per wait: %0d row(s) granted from the first row until 200 cycles after the ninth key took its way",
             grants - rows_before_phase);
    if (grants - rows_before_phase != 1) begin
      fail($sformatf("one eviction per wait: %0d rows of set 8 granted for one full-set wait, expected 1",
                     grants - rows_before_phase));
    end
    checks++;
    order_check = 0;
    order_expected.delete();
    release_delay_min = 0;
    release_delay_max = 40;
    queue_marker();
    drain("one eviction per wait", 40000);
    expect_all_accounted("one eviction per wait");
    write_low_water(4);

    // Random traffic with repeats, gaps and markers
    gap_percent = 20;
    grant_percent = 30;
    for (int index = 0; index < 300; index++) begin
      logic [KEY_BITS-1:0] key;
      key = 28'h6000000 + 28'(draw(0, 23));
      if (draw(0, 3) == 0) begin
        key = set_key(28'h6100000, draw(0, 9));
      end
      record_rows(key, random_row());
      if (draw(0, 49) == 0) begin
        queue_marker();
      end
    end
    queue_marker();
    drain("random", 200000);
    expect_all_accounted("random");
    gap_percent = 0;
    grant_percent = 50;

    // Reset in mid-traffic, then the same keys again
    for (int index = 0; index < 20; index++) begin
      record_rows(28'h7000000 + 28'(index), random_row());
    end
    repeat (150) @(negedge clk);
    first_access_pending = 1;
    reset_bank(3);
    wait_ready("mid-traffic reset");
    if (dut.low_water != 5'd6 || stat_release_errors != 8'd1) begin
      fail($sformatf("access in the first cycle after reset: low water %0d, release errors %0d",
                     dut.low_water, stat_release_errors));
    end
    checks++;
    write_low_water(4);
    for (int index = 0; index < 20; index++) begin
      record_rows(28'h7000000 + 28'(index), random_row());
    end
    queue_marker();
    drain("after reset", 40000);
    expect_all_accounted("after reset");

    $display("tb_bank: cases reached: %0d merges, %0d held allocations, %0d releases to MERGING, %0d full-set stalls",
             merges, held_allocations, releases_to_merging, full_set_stalls);
    $display("tb_bank: cases reached: %0d slot-cycles with two rows pending, %0d slot-cycles evicting with rows pending",
             double_pending, evictions_while_pending);
    $display("tb_bank: cases reached: %0d rows sent straight after the previous row", back_to_back_rows);
    if (merges == 0 || held_allocations == 0 || releases_to_merging == 0 || full_set_stalls == 0
        || evictions_while_pending == 0 || back_to_back_rows == 0) begin
      fail("a directed case was not reached");
    end
    $display("tb_bank: %0d evictions checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_bank: failed");
    end
    $finish;
  end

  // Overall time limit
  initial begin
    #2000000;
    fail("simulation time limit");
    $display("0 passed, 1 failed");
    $fatal(1, "tb_bank: time limit");
  end

endmodule
