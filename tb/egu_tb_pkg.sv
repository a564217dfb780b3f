// Nereid-EGU testbench scoreboard

package egu_tb_pkg;

  import egu_ref_pkg::*;

  typedef enum int {
    ROW_PENDING,
    ROW_WRITTEN,
    ROW_RETIRED,
    ROW_DROPPED
  } row_state_t;

  typedef struct {
    logic [27:0] key;
    logic [1023:0] data;
    int epoch;
    int period;
    row_state_t state;
    longint sent_cycle;
  } row_t;

  // Run configuration seen by the checks
  logic [15:0] eta = 16'h3F40;
  logic [39:0] table_base [16];

  // Scoreboard state
  row_t rows[$];
  int pending[logic [27:0]][$];
  int failed_reads[logic [27:0]];
  int failed_boundary[logic [27:0]];
  logic [27:0] address_key[logic [39:0]];
  int write_rows[int][$];
  int write_count = 0;
  int marker_boundary[$];
  int markers_sent = 0;
  int markers_checked = 0;
  int period = 0;
  int period_first_row = 0;
  int read_errors = 0;
  int write_errors = 0;
  int rows_written = 0;
  int rows_dropped = 0;
  int rows_reset = 0;
  int merged_writes = 0;
  longint progress_cycle = 0;
  longint cycle_now = 0;

  // Random numbers: splitmix64, one stream for each user
  localparam int STREAM_TEST = 0;
  localparam int STREAM_LINK = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_RING = 3;
  logic [63:0] random_stream [4];

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic void seed_streams(input int seed);
    for (int i = 0; i < 4; i++) begin
      random_stream[i] = mix(64'(seed) * 64'h0000_0100_0000_01B3 + 64'(i));
    end
  endfunction

  function automatic logic [63:0] next_random(input int stream);
    random_stream[stream] = random_stream[stream] + 64'h9E37_79B9_7F4A_7C15;
    return mix(random_stream[stream]);
  endfunction

  function automatic int pick(input int stream, input int range);
    logic [63:0] value;
    value = next_random(stream);
    if (range <= 1) begin
      return 0;
    end
    return int'({1'b0, value[62:32]} % 32'(range));
  endfunction

  function automatic int pick_between(input int stream, input int low, input int high);
    return low + pick(stream, high - low + 1);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return pick(stream, 100) < percent;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL at %0t ps (cycle %0d): %s", $time, cycle_now, reason);
    $finish;
  endfunction

  // Keys, hashes and addresses
  function automatic logic [6:0] hash_of(input logic [27:0] key);
    return egu_pkg::key_hash(key);
  endfunction

  function automatic logic [27:0] key_with_hash(input logic [27:0] key, input logic [6:0] hash);
    logic [27:0] result;
    result = key;
    result[6:0] = hash ^ key[13:7] ^ key[20:14] ^ key[27:21];
    return result;
  endfunction

  function automatic logic [27:0] key_with_bank(input logic [27:0] key, input logic [1:0] bank);
    logic [6:0] hash;
    hash = hash_of(key);
    return key_with_hash(key, {hash[6:2], bank});
  endfunction

  function automatic logic [39:0] row_address(input logic [27:0] key);
    return table_base[key[27:24]] + {9'd0, key[23:0], 7'd0};
  endfunction

  function automatic string key_text(input logic [27:0] key);
    logic [6:0] hash;
    hash = hash_of(key);
    return $sformatf("key %07h (table %0d row %0d, bank %0d set %0d)", key, key[27:24], key[23:0],
                     hash[1:0], hash[6:2]);
  endfunction

  // Rows and markers crossing the link
  function automatic int row_sent(input logic [27:0] key, input logic [1023:0] data, input longint cycle);
    row_t row;
    logic [39:0] address;
    row.key = key;
    row.data = data;
    row.epoch = markers_sent;
    row.period = period;
    row.state = ROW_PENDING;
    row.sent_cycle = cycle;
    rows.push_back(row);
    pending[key].push_back(rows.size() - 1);
    address = row_address(key);
    if (address_key.exists(address) && address_key[address] != key) begin
      fail($sformatf("bench setup: %s and key %07h share address %010h", key_text(key), address_key[address],
                     address));
    end
    address_key[address] = key;
    return rows.size() - 1;
  endfunction

  function automatic void marker_sent();
    marker_boundary.push_back(rows.size());
    markers_sent++;
  endfunction

  // Core reset: every row not yet retired is lost
  function automatic void core_reset();
    for (int i = period_first_row; i < rows.size(); i++) begin
      if (rows[i].state == ROW_PENDING || rows[i].state == ROW_WRITTEN) begin
        rows[i].state = ROW_DROPPED;
        rows_reset++;
      end
    end
    pending.delete();
    failed_reads.delete();
    failed_boundary.delete();
    write_rows.delete();
    marker_boundary.delete();
    markers_sent = 0;
    markers_checked = 0;
    read_errors = 0;
    write_errors = 0;
    period++;
    period_first_row = rows.size();
  endfunction

  function automatic bit known_address(input logic [39:0] address, output logic [27:0] key);
    if (!address_key.exists(address)) begin
      key = 28'd0;
      return 1'b0;
    end
    key = address_key[address];
    return 1'b1;
  endfunction

  // A read burst may only fetch weights for a key with rows not yet covered by failed reads
  function automatic int read_started(input logic [39:0] address);
    logic [27:0] key;
    int waiting;
    int failed;
    if (!known_address(address, key)) begin
      fail($sformatf("read burst at %010h, which no row sent maps to", address));
      return 0;
    end
    waiting = pending.exists(key) ? pending[key].size() : 0;
    failed = failed_reads.exists(key) ? failed_reads[key] : 0;
    if (waiting <= failed) begin
      fail($sformatf("read burst for %s with no row waiting (%0d pending, %0d failed reads)", key_text(key),
                     waiting, failed));
    end
    progress_cycle = cycle_now;
    return rows.size();
  endfunction

  // Only rows that crossed the link before the read was accepted can be in the failed update
  function automatic void read_failed(input logic [39:0] address, input int boundary);
    logic [27:0] key;
    void'(known_address(address, key));
    if (failed_reads.exists(key)) begin
      failed_reads[key]++;
    end else begin
      failed_reads[key] = 1;
    end
    failed_boundary[key] = boundary;
    read_errors++;
    progress_cycle = cycle_now;
  endfunction

  // Describe the nearest candidate for a write that matched none
  function automatic string mismatch_text(input logic [27:0] key, input logic [1023:0] weights,
                                          input logic [1023:0] written, input int start);
    logic [2047:0] sum;
    logic [1023:0] gradient;
    logic [1023:0] expected;
    int best_count;
    int best_rows;
    int best_element;
    logic [15:0] best_expected;
    logic [15:0] best_gradient;
    int equal_count;
    int first_bad;
    best_count = -1;
    best_rows = 0;
    best_element = 0;
    best_expected = 16'd0;
    best_gradient = 16'd0;
    for (int count = 1; start + count <= pending[key].size(); count++) begin
      if (count == 1) begin
        sum = row_start_sum(rows[pending[key][start]].data);
      end else begin
        sum = row_merge(sum, rows[pending[key][start + count - 1]].data);
      end
      gradient = row_round(sum);
      expected = row_update(weights, eta, gradient);
      equal_count = 0;
      first_bad = -1;
      for (int i = 0; i < 64; i++) begin
        if (expected[16*i +: 16] == written[16*i +: 16]) begin
          equal_count++;
        end else if (first_bad < 0) begin
          first_bad = i;
        end
      end
      if (equal_count > best_count) begin
        best_count = equal_count;
        best_rows = count;
        best_element = first_bad;
        best_expected = expected[16*first_bad +: 16];
        best_gradient = gradient[16*first_bad +: 16];
      end
    end
    return $sformatf("nearest is %0d row(s) from pending row %0d with %0d of 64 elements equal; element %0d: w %04h g %04h eta %04h expected %04h got %04h",
                     best_rows, start, best_count, best_element, weights[16*best_element +: 16], best_gradient,
                     eta, best_expected, written[16*best_element +: 16]);
  endfunction

  // A write burst must equal the reference applied to the old weights and to a run of pending rows
  function automatic int write_seen(input logic [39:0] address, input logic [1023:0] weights,
                                    input logic [1023:0] written);
    logic [27:0] key;
    int waiting;
    int failed;
    logic [2047:0] sum;
    logic [1023:0] expected;
    int id;
    if (!known_address(address, key)) begin
      fail($sformatf("write burst at %010h, which no row sent maps to", address));
      return -1;
    end
    waiting = pending.exists(key) ? pending[key].size() : 0;
    failed = failed_reads.exists(key) ? failed_reads[key] : 0;
    if (waiting == 0) begin
      fail($sformatf("write burst for %s with no row pending", key_text(key)));
      return -1;
    end

    // Failed reads each dropped at least one row, so they skip at least that many
    for (int start = failed; start < waiting; start++) begin
      if (start > 0 && pending[key][start - 1] >= failed_boundary[key]) begin
        break;
      end
      for (int count = 1; start + count <= waiting; count++) begin
        if (rows[pending[key][start + count - 1]].epoch != rows[pending[key][start]].epoch) begin
          break;
        end
        if (count == 1) begin
          sum = row_start_sum(rows[pending[key][start]].data);
        end else begin
          sum = row_merge(sum, rows[pending[key][start + count - 1]].data);
        end
        expected = row_update(weights, eta, row_round(sum));
        if (expected == written) begin
          id = write_count;
          write_count++;
          for (int i = 0; i < start; i++) begin
            rows[pending[key][0]].state = ROW_DROPPED;
            rows_dropped++;
            void'(pending[key].pop_front());
          end
          for (int i = 0; i < count; i++) begin
            rows[pending[key][0]].state = ROW_WRITTEN;
            write_rows[id].push_back(pending[key][0]);
            void'(pending[key].pop_front());
          end
          if (count > 1) begin
            merged_writes++;
          end
          failed_reads[key] = 0;
          progress_cycle = cycle_now;
          return id;
        end
      end
    end
    fail($sformatf("write for %s at %010h matches no run of its %0d pending row(s) (%0d failed reads): %s",
                   key_text(key), address, waiting, failed, mismatch_text(key, weights, written, failed)));
    return -1;
  endfunction

  function automatic void write_retired(input int id, input bit error);
    if (!write_rows.exists(id)) begin
      fail($sformatf("write response for unknown write %0d", id));
      return;
    end
    while (write_rows[id].size() > 0) begin
      rows[write_rows[id].pop_front()].state = ROW_RETIRED;
      rows_written++;
    end
    write_rows.delete(id);
    if (error) begin
      write_errors++;
    end
    progress_cycle = cycle_now;
  endfunction

  // A row is settled once retired, or pending behind a failed read that may have dropped it
  function automatic bit row_settled(input int id);
    if (rows[id].state == ROW_RETIRED || rows[id].state == ROW_DROPPED) begin
      return 1'b1;
    end
    if (rows[id].state == ROW_PENDING && failed_reads.exists(rows[id].key) && failed_reads[rows[id].key] > 0 &&
        id < failed_boundary[rows[id].key]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string row_text(input int id);
    string state;
    case (rows[id].state)
      ROW_PENDING: state = "not written";
      ROW_WRITTEN: state = "written without write response";
      ROW_RETIRED: state = "retired";
      default: state = "dropped";
    endcase
    return $sformatf("row %0d (%s, sent at cycle %0d, batch %0d) %s", id, key_text(rows[id].key),
                     rows[id].sent_cycle, rows[id].epoch, state);
  endfunction

  // MARKERS_DONE read back: every row before a counted marker must have retired
  function automatic void markers_done_seen(input int count);
    if (count > markers_sent) begin
      fail($sformatf("MARKERS_DONE is %0d with only %0d marker(s) sent since the core reset", count, markers_sent));
      return;
    end
    if (count < markers_checked) begin
      fail($sformatf("MARKERS_DONE went back from %0d to %0d", markers_checked, count));
      return;
    end
    while (markers_checked < count) begin
      for (int id = period_first_row; id < marker_boundary[markers_checked]; id++) begin
        if (!row_settled(id)) begin
          fail($sformatf("marker %0d counted while %s", markers_checked + 1, row_text(id)));
          return;
        end
      end
      markers_checked++;
    end
  endfunction

  // End of run: every row written or dropped by a failed read, and no write left open
  function automatic void account_all();
    foreach (pending[key]) begin
      int failed;
      failed = failed_reads.exists(key) ? failed_reads[key] : 0;
      if (pending[key].size() > 0 && failed == 0) begin
        fail($sformatf("%s never written", row_text(pending[key][0])));
        return;
      end
      if (pending[key].size() < failed) begin
        fail($sformatf("%0d failed read(s) of %s but only %0d row(s) left to drop", failed, key_text(key),
                       pending[key].size()));
        return;
      end
      while (pending[key].size() > 0) begin
        if (pending[key][0] >= failed_boundary[key]) begin
          fail($sformatf("%s never written; it crossed the link after the last failed read of its key",
                         row_text(pending[key][0])));
          return;
        end
        rows[pending[key][0]].state = ROW_DROPPED;
        rows_dropped++;
        void'(pending[key].pop_front());
      end
      failed_reads[key] = 0;
    end
    foreach (failed_reads[key]) begin
      if (failed_reads[key] > 0) begin
        fail($sformatf("%0d failed read(s) of %s account for no row", failed_reads[key], key_text(key)));
        return;
      end
    end
    for (int id = period_first_row; id < rows.size(); id++) begin
      if (rows[id].state != ROW_RETIRED && rows[id].state != ROW_DROPPED) begin
        fail($sformatf("%s at the end of the run", row_text(id)));
        return;
      end
    end
  endfunction

  function automatic int rows_open();
    int count;
    count = 0;
    for (int id = period_first_row; id < rows.size(); id++) begin
      if (rows[id].state == ROW_PENDING || rows[id].state == ROW_WRITTEN) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
