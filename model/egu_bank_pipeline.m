-- Nereid-EGU bank lookup pipeline

const
  KEYS: 3;
  WAYS: 2;
  SLOTS: 3;
  BEATS: 2;
  INTAKE_BEATS: 4;
  RELEASE_DEPTH: 2;
  OUTSIDE_ROWS: 2;
  ROWS_PER_KEY: 3;
  LINK_ROWS: 4;
  GRANT_SPACING: 2 * BEATS;

type
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  WayIndex: 0..WAYS;
  Slot: 0..SLOTS-1;
  SlotIndex: 0..SLOTS;
  SlotCount: 0..SLOTS;
  Beat: 0..BEATS-1;
  Seq: 0..ROWS_PER_KEY-1;
  RowCount: 0..ROWS_PER_KEY;
  Pending: 0..2;
  Outside: 0..OUTSIDE_ROWS-1;
  LowWater: 0..SLOTS-1;

  EntryState: enum { FREE, MERGING, FLIGHT, FLIGHT_HELD };

  Entry: record
    state: EntryState;
    key: Key;
    slot: Slot;
  end;

  -- one word of the partial sums: which rows of which key it holds
  Sum: record
    key: Key;
    first: Seq;
    count: RowCount;
  end;

  SlotRecord: record
    allocated: boolean;
    key: Key;
    way: Way;
    age: 0..SLOTS-1;
    pending: Pending;
    held: boolean;
    evicting: boolean;
    granted: boolean;
    flight_written: boolean;
    evict_rank: 0..SLOTS-1;
    pre_marker: boolean;
  end;

  -- read data of the partial sums, tagged with the read that loaded it
  ReadSource: enum { READ_MERGE, READ_EVICT };

  ReadData: record
    source: ReadSource;
    slot: Slot;
    beat: Beat;
    word: Sum;
  end;

  IntakeEntry: record
    marker: boolean;
    key: Key;
    seq: Seq;
    beat: Beat;
  end;

  LookupPhase: enum { LOOKUP_IDLE, LOOKUP_READ, LOOKUP_WRITE };

  Lookup: record
    phase: LookupPhase;
    way: Way;
    seen: array [Way] of Entry;
    key: Key;
    seq: Seq;
  end;

  RowJob: record
    valid: boolean;
    slot: Slot;
    allocate: boolean;
    key: Key;
    seq: Seq;
  end;

  Engine: record
    job: RowJob;
    beat: Beat;
    waited: boolean;
  end;

  -- merging beat in the lanes
  LaneBeat: record
    valid: boolean;
    second_step: boolean;
    slot: Slot;
    beat: Beat;
    key: Key;
    seq: Seq;
    first_word: Sum;
  end;

  MergeWrite: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    sum: Sum;
    last: boolean;
  end;

  EvictCycle: 1..2*BEATS;

  BankState: record
    table: array [Way] of Entry;
    clear_way: WayIndex;
    init_credits: 0..INTAKE_BEATS;
    in_flight: array [Way] of boolean;
    slots: array [Slot] of SlotRecord;
    sums: array [Slot] of array [Beat] of Sum;
    intake: array [0..INTAKE_BEATS-1] of IntakeEntry;
    intake_count: 0..INTAKE_BEATS;
    lookup: Lookup;
    lookup_blocked: boolean;
    set_full: boolean;
    full_set_armed: boolean;
    will_free: boolean;
    wait_evictions: 0..2;
    result: RowJob;
    engine: Engine;
    lane: LaneBeat;
    operand: ReadData;
    read_data: ReadData;
    merge_write: MergeWrite;
    flight_pending: boolean;
    flight_slot: Slot;
    draining: boolean;
    releases: array [0..RELEASE_DEPTH-1] of Way;
    release_count: 0..RELEASE_DEPTH;
    offer_slot: Slot;
    sending: boolean;
    read_slot: Slot;
    evict_cycle: EvictCycle;
    evict_word: Sum;

    -- pin registers
    in_credit: boolean;
    grant_in: boolean;
    rel_valid_in: boolean;
    rel_way_in: Way;
    ev_req: boolean;
    ev_valid: boolean;
    ev_marker: boolean;
    ev_key: Key;
    ev_way: Way;
    ev_beat: Beat;
    ev_data: Sum;
  end;

  OutsideRow: record
    valid: boolean;
    key: Key;
    way: Way;
    first: Seq;
    count: RowCount;
    pre_marker: boolean;
  end;

  -- row granted by the hub and not yet gathered
  GrantedRow: record
    valid: boolean;
    age: 0..2*BEATS+3;
    beat: Beat;
    sum: Sum;
    key: Key;
    way: Way;
  end;

  -- abstract hub, link and update partition
  Environment: record
    credits: 0..INTAKE_BEATS;
    row_active: boolean;
    row_key: Key;
    row_seq: Seq;
    row_beat: Beat;
    sent: array [Key] of RowCount;
    link_rows: 0..LINK_ROWS;
    marker_outstanding: boolean;
    token_seen: boolean;
    boundary: array [Key] of RowCount;
    grant_out: boolean;
    hold: 0..GRANT_SPACING-1;
    rows: array [0..1] of GrantedRow;
    outside: array [Outside] of OutsideRow;
    applied: array [Key] of RowCount;
  end;

  HubAction: enum { HUB_IDLE, HUB_BEAT, HUB_MARKER, HUB_ROW };

var
  low_water: LowWater;
  bank: BankState;
  env: Environment;
  written_during_lookup: boolean;

-- Slot table functions

function free_slots(b: BankState): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if !b.slots[s].allocated then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_slot(b: BankState): SlotIndex;
begin
  for s: Slot do
    if !b.slots[s].allocated then return s; endif;
  endfor;
  return SLOTS;
end;

function is_merging(b: BankState; s: Slot): boolean;
begin
  return b.slots[s].allocated & !b.slots[s].held & !b.slots[s].evicting;
end;

function oldest_merging(b: BankState): SlotIndex;
var best: SlotIndex;
begin
  best := SLOTS;
  for s: Slot do
    if is_merging(b, s) then
      if best = SLOTS then
        best := s;
      elsif b.slots[s].age < b.slots[best].age then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function evicting_slots(b: BankState): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if b.slots[s].allocated & b.slots[s].evicting then n := n + 1; endif;
  endfor;
  return n;
end;

-- Selected slots that wait for their grant, in the order of selection
function is_queued(b: BankState; s: Slot): boolean;
begin
  return b.slots[s].allocated & b.slots[s].evicting & !b.slots[s].granted;
end;

function queued_slots(b: BankState): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if is_queued(b, s) then n := n + 1; endif;
  endfor;
  return n;
end;

function evict_head(b: BankState): SlotIndex;
begin
  for s: Slot do
    if is_queued(b, s) then
      if b.slots[s].evict_rank = 0 then return s; endif;
    endif;
  endfor;
  return SLOTS;
end;

function held_slot_of(b: BankState; w: Way): SlotIndex;
begin
  for s: Slot do
    if b.slots[s].allocated & b.slots[s].held then
      if b.slots[s].way = w then return s; endif;
    endif;
  endfor;
  return SLOTS;
end;

procedure clear_slot(var r: SlotRecord);
begin
  r.allocated := false;
  r.pending := 0;
  r.held := false;
  r.evicting := false;
  r.granted := false;
  r.flight_written := false;
  r.pre_marker := false;
  undefine r.key;
  undefine r.way;
  undefine r.age;
  undefine r.evict_rank;
end;

-- The send order drops a slot at its grant, so a freed slot holds no rank
procedure free_slot(var b: BankState; s: Slot);
var age: 0..SLOTS-1;
begin
  age := b.slots[s].age;
  clear_slot(b.slots[s]);
  for t: Slot do
    if b.slots[t].allocated then
      if b.slots[t].age > age then b.slots[t].age := b.slots[t].age - 1; endif;
    endif;
  endfor;
  for beat: Beat do
    undefine b.sums[s][beat];
  endfor;
end;

procedure take_grant(var b: BankState; s: Slot);
begin
  b.slots[s].granted := true;
  undefine b.slots[s].evict_rank;
  for t: Slot do
    if t != s & is_queued(b, t) then
      b.slots[t].evict_rank := b.slots[t].evict_rank - 1;
    endif;
  endfor;
end;

procedure allocate_slot(var b: BankState; s: Slot; k: Key; w: Way; held: boolean);
begin
  b.slots[s].allocated := true;
  b.slots[s].key := k;
  b.slots[s].way := w;
  b.slots[s].age := SLOTS - free_slots(b) - 1;
  b.slots[s].pending := 1;
  b.slots[s].held := held;
  b.slots[s].evicting := false;
  b.slots[s].granted := false;
  b.slots[s].flight_written := false;
  undefine b.slots[s].evict_rank;
  b.slots[s].pre_marker := false;
end;

procedure pop_intake(var b: BankState);
begin
  for i := 0 to INTAKE_BEATS-2 do
    if i + 1 < b.intake_count then
      b.intake[i] := b.intake[i+1];
    endif;
  endfor;
  undefine b.intake[b.intake_count - 1];
  b.intake_count := b.intake_count - 1;
  b.in_credit := true;
end;

procedure set_entry(var e: Entry; state: EntryState; k: Key; s: Slot);
begin
  e.state := state;
  e.key := k;
  e.slot := s;
end;

procedure clear_entry(var e: Entry);
begin
  e.state := FREE;
  undefine e.key;
  undefine e.slot;
end;

-- Queue position of beat 0 of the next row to look up. It can sit behind the
-- beats of the row in its data phase, but not behind a marker.
function next_row(b: BankState): 0..INTAKE_BEATS;
begin
  for i := 0 to INTAKE_BEATS-1 do
    if i < b.intake_count then
      if b.intake[i].marker then return INTAKE_BEATS; endif;
      if b.intake[i].beat = 0 then
        if !b.engine.job.valid then return i; endif;
        if b.intake[i].key != b.engine.job.key | b.intake[i].seq != b.engine.job.seq then return i; endif;
      endif;
    endif;
  endfor;
  return INTAKE_BEATS;
end;

function lookup_can_start(b: BankState): boolean;
begin
  if b.result.valid then return false; endif;
  if next_row(b) = INTAKE_BEATS then return false; endif;
  return b.lookup.phase = LOOKUP_IDLE & !b.draining & !b.lookup_blocked & b.clear_way = WAYS;
end;

procedure clear_granted_row(var r: GrantedRow);
begin
  r.valid := false;
  undefine r.age;
  undefine r.beat;
  undefine r.sum;
  undefine r.key;
  undefine r.way;
end;

-- Rows of key k that have left the bank

function rows_left(k: Key): 0..255;
var n: 0..255;
begin
  n := env.applied[k];
  for i: Outside do
    if env.outside[i].valid then
      if env.outside[i].key = k then n := n + env.outside[i].count; endif;
    endif;
  endfor;
  return n;
end;

-- One clock cycle of the bank and its neighbours

procedure cycle(action: HubAction; var new_key: Key; release: 0..OUTSIDE_ROWS; grant: boolean);
var cur: BankState;
var port_busy: boolean;
var table_written: boolean;
var slot_freed: boolean;
var evict_read: boolean;
var sums_written: boolean;
var hit: WayIndex;
var free_way: WayIndex;
var s: SlotIndex;
var stall: boolean;
var ok: boolean;
var k: Key;
var o: 0..OUTSIDE_ROWS;
var c: EvictCycle;
var due: 0..2;
var entry: 0..1;
var row_done: boolean;
var record_changed: boolean;
begin
  cur := bank;
  port_busy := false;
  table_written := false;
  record_changed := false;
  slot_freed := false;
  sums_written := false;

  -- Drop single-cycle pulses
  bank.in_credit := false;
  bank.rel_valid_in := false;
  undefine bank.rel_way_in;
  bank.ev_valid := false;
  bank.ev_marker := false;
  undefine bank.ev_beat;
  undefine bank.ev_data;

  -- Move the hub's grant register into the bank's pin register
  bank.grant_in := env.grant_out;
  env.grant_out := false;
  if env.hold > 0 then
    env.hold := env.hold - 1;
  endif;

  -- Hub side of the eviction stream. A row's age is 2 in the cycle in which its
  -- grant is in the bank's pin register, so its beat k is due at age 5 + 2k.
  due := 2;
  for i := 0 to 1 do
    if env.rows[i].valid then
      env.rows[i].age := env.rows[i].age + 1;
      if cur.ev_req & env.rows[i].age = 3 then
        error "ev_req high in the cycle after the grant";
      endif;
      if env.rows[i].age = 5 + 2 * env.rows[i].beat then
        if due != 2 then error "beats of two rows due in one cycle"; endif;
        due := i;
      endif;
    endif;
  endfor;
  if due != 2 & !cur.ev_valid then
    error "eviction beat missing at its fixed cycle";
  endif;
  row_done := false;
  if cur.ev_valid then
    if !env.rows[0].valid then error "eviction beat without a grant"; endif;
    if due != 0 then error "eviction beat outside its fixed cycle"; endif;
    alias g: env.rows[0] do
      if cur.ev_beat != g.beat then error "eviction beats out of order"; endif;
      if cur.ev_data.key != cur.ev_key then error "eviction beat holds another key's sum"; endif;
      alias e: cur.table[cur.ev_way] do
        if (e.state != FLIGHT & e.state != FLIGHT_HELD) | e.key != cur.ev_key then
          error "eviction beat carries a way that is not in flight for its key";
        endif;
      endalias;
      if cur.ev_beat = 0 then
        g.sum := cur.ev_data;
        g.key := cur.ev_key;
        g.way := cur.ev_way;
      else
        if g.sum != cur.ev_data then error "torn eviction: beats of one row hold different sums"; endif;
        if g.key != cur.ev_key | g.way != cur.ev_way then
          error "eviction beats of one row carry different keys or ways";
        endif;
      endif;
      if cur.ev_beat = BEATS - 1 then
        o := OUTSIDE_ROWS;
        for i: Outside do
          if !env.outside[i].valid then o := i; endif;
        endfor;
        if o = OUTSIDE_ROWS then error "more rows outside the bank than the model holds"; endif;
        env.outside[o].valid := true;
        env.outside[o].key := g.key;
        env.outside[o].way := g.way;
        env.outside[o].first := g.sum.first;
        env.outside[o].count := g.sum.count;
        env.outside[o].pre_marker := false;
        row_done := true;
      else
        g.beat := g.beat + 1;
      endif;
    endalias;
  endif;
  if row_done then
    env.rows[0] := env.rows[1];
    clear_granted_row(env.rows[1]);
  endif;
  if cur.ev_marker then
    if cur.ev_valid | env.rows[0].valid then error "marker token during an eviction row"; endif;
    if !env.marker_outstanding | env.token_seen then error "marker token without a marker"; endif;
    for kk: Key do
      if rows_left(kk) < env.boundary[kk] then
        error "marker token before every earlier row left the bank";
      endif;
    endfor;
    env.token_seen := true;
    for i: Outside do
      env.outside[i].pre_marker := env.outside[i].valid;
    endfor;
  endif;

  -- Grant through the hub's output register and the bank's pin register
  if grant then
    if !cur.ev_req | env.rows[1].valid then error "grant not allowed"; endif;
    env.hold := GRANT_SPACING - 1;
    env.grant_out := true;
    if env.rows[0].valid then
      entry := 1;
    else
      entry := 0;
    endif;
    env.rows[entry].valid := true;
    env.rows[entry].age := 0;
    env.rows[entry].beat := 0;
  endif;

  -- Update side releases a row that has retired
  if release != OUTSIDE_ROWS then
    alias r: env.outside[release] do
      if r.first != env.applied[r.key] then error "rows of a key applied out of link order"; endif;
      env.applied[r.key] := env.applied[r.key] + r.count;
      bank.rel_valid_in := true;
      bank.rel_way_in := r.way;
      r.valid := false;
      r.pre_marker := false;
      undefine r.key;
      undefine r.way;
      undefine r.first;
      undefine r.count;
    endalias;
  endif;
  if env.marker_outstanding & env.token_seen &
     (forall i: Outside do !env.outside[i].pre_marker endforall) then
    for kk: Key do
      if env.applied[kk] < env.boundary[kk] then
        error "marker completed before an earlier row retired";
      endif;
    endfor;
    env.marker_outstanding := false;
    env.token_seen := false;
  endif;

  -- Release pin register into the release FIFO
  if cur.rel_valid_in then
    if bank.release_count = RELEASE_DEPTH then error "release FIFO overflow"; endif;
    bank.releases[bank.release_count] := cur.rel_way_in;
    bank.release_count := bank.release_count + 1;
  endif;

  -- Check the grant against the offered row
  if cur.grant_in then
    if !cur.ev_req then error "eviction grant without a request"; endif;
    if cur.sending & cur.evict_cycle != 2 * BEATS then
      error "eviction grant while the previous row is being read";
    endif;
  endif;

  -- Eviction reads come 0, 2, 4 ... cycles after the grant is in the pin
  -- register and are never moved. Each word is taken from the read data in the
  -- next cycle, because a merge read may follow, and leaves a cycle later.
  evict_read := cur.grant_in |
                (cur.sending & cur.evict_cycle % 2 = 0 & cur.evict_cycle < 2 * BEATS);
  if evict_read then
    if cur.grant_in then
      s := cur.offer_slot;
    else
      s := cur.read_slot;
    endif;
    if !cur.slots[s].allocated | !cur.slots[s].evicting | !cur.slots[s].flight_written then
      error "eviction reads a slot that is not selected";
    endif;
    if cur.slots[s].pending != 0 then error "eviction reads a slot while a row merges into it"; endif;
    if cur.engine.job.valid then
      if cur.engine.job.slot = s then error "eviction reads the slot the data phase is writing"; endif;
    endif;
    if cur.lane.valid then
      if cur.lane.slot = s then error "eviction reads the slot the lanes are merging"; endif;
    endif;
    if cur.merge_write.valid then
      if cur.merge_write.slot = s then error "eviction reads the slot a merge is writing"; endif;
    endif;
    bank.read_data.source := READ_EVICT;
    bank.read_data.slot := s;
    if cur.grant_in then
      bank.read_data.beat := 0;
    else
      bank.read_data.beat := cur.evict_cycle / 2;
    endif;
    bank.read_data.word := cur.sums[s][bank.read_data.beat];
  endif;

  -- Drop the row identity once the row's last beat has left
  if cur.ev_valid & cur.ev_beat = BEATS - 1 then
    undefine bank.ev_key;
    undefine bank.ev_way;
  endif;

  -- Send the granted row
  if cur.sending then
    c := cur.evict_cycle;
    if c % 2 = 1 then
      alias r: cur.read_data do
        if r.source != READ_EVICT | r.slot != cur.read_slot | r.beat != c / 2 then
          error "eviction beat taken from another read";
        endif;
        bank.evict_word := r.word;
      endalias;

      -- The identity is taken in the cycle after the grant, from the slot that
      -- was offered at the grant. One cycle earlier it would replace the
      -- previous row's identity while that row's last beat is still on the pins.
      if c = 1 then
        bank.ev_key := cur.slots[cur.offer_slot].key;
        bank.ev_way := cur.slots[cur.offer_slot].way;
      endif;

      -- Free the slot being read, not the one offered now
      if c = 2 * BEATS - 1 then
        s := cur.read_slot;
        if !cur.slots[s].granted then error "freed slot is not the slot whose reads ended"; endif;
        free_slot(bank, s);
        slot_freed := true;
        undefine bank.read_slot;
      endif;
    else
      bank.ev_valid := true;
      bank.ev_beat := c / 2 - 1;
      bank.ev_data := cur.evict_word;
      undefine bank.evict_word;
    endif;
    if c = 2 * BEATS then
      bank.sending := false;
      undefine bank.evict_cycle;
    else
      bank.evict_cycle := c + 1;
    endif;
  endif;

  -- Take the grant. ev_req is low in the next cycle, and the offered slot is
  -- kept for one more cycle for the row identity.
  if cur.grant_in then
    bank.sending := true;
    bank.evict_cycle := 1;
    bank.read_slot := cur.offer_slot;
    take_grant(bank, cur.offer_slot);
    bank.ev_req := false;
  elsif !cur.ev_req then
    -- Offer the next ready row, also while the previous row is being read
    s := evict_head(cur);
    undefine bank.offer_slot;
    if s != SLOTS then
      if cur.slots[s].flight_written & cur.slots[s].pending = 0 then
        bank.ev_req := true;
        bank.offer_slot := s;
      endif;
    endif;
  endif;

  -- Table port: reset clear, then a lookup in progress, FLIGHT write, release, new lookup
  if cur.clear_way != WAYS then
    clear_entry(bank.table[cur.clear_way]);
    bank.clear_way := cur.clear_way + 1;
    port_busy := true;
  endif;

  if !port_busy & cur.lookup.phase = LOOKUP_READ then
    port_busy := true;
    bank.lookup.seen[cur.lookup.way] := cur.table[cur.lookup.way];
    if cur.lookup.way = WAYS - 1 then
      bank.lookup.phase := LOOKUP_WRITE;
    else
      bank.lookup.way := cur.lookup.way + 1;
    endif;
  endif;

  if !port_busy & cur.lookup.phase = LOOKUP_WRITE then
    port_busy := true;
    k := cur.lookup.key;
    hit := WAYS;
    free_way := WAYS;
    for w: Way do
      if cur.lookup.seen[w].state != FREE then
        if cur.lookup.seen[w].key = k then hit := w; endif;
      elsif free_way = WAYS then
        free_way := w;
      endif;
    endfor;
    stall := false;
    if hit != WAYS then
      switch cur.lookup.seen[hit].state
      case MERGING, FLIGHT_HELD:
        s := cur.lookup.seen[hit].slot;
        if !cur.slots[s].allocated then error "lookup hit points at a free slot"; endif;
        if cur.slots[s].key != k then error "lookup hit points at a slot of another key"; endif;
        bank.table[hit] := cur.lookup.seen[hit];
        bank.slots[s].pending := bank.slots[s].pending + 1;
        bank.result.valid := true;
        bank.result.slot := s;
        bank.result.allocate := false;
      case FLIGHT:
        s := first_free_slot(cur);
        if s = SLOTS then
          stall := true;
        else
          allocate_slot(bank, s, k, hit, true);
          set_entry(bank.table[hit], FLIGHT_HELD, k, s);
          bank.result.valid := true;
          bank.result.slot := s;
          bank.result.allocate := true;
        endif;
      endswitch;
    else
      s := first_free_slot(cur);
      if free_way = WAYS then
        stall := true;
        bank.set_full := true;
        record_changed := true;
      elsif s = SLOTS then
        stall := true;
      else
        allocate_slot(bank, s, k, free_way, false);
        set_entry(bank.table[free_way], MERGING, k, s);
        bank.result.valid := true;
        bank.result.slot := s;
        bank.result.allocate := true;
      endif;
    endif;
    if stall then
      bank.lookup_blocked := true;
    else
      bank.result.key := k;
      bank.result.seq := cur.lookup.seq;
      bank.set_full := false;
      bank.wait_evictions := 0;
      record_changed := true;
    endif;
    bank.lookup.phase := LOOKUP_IDLE;
    undefine bank.lookup.way;
    undefine bank.lookup.seen;
    undefine bank.lookup.key;
    undefine bank.lookup.seq;
  endif;

  if !port_busy & cur.flight_pending then
    port_busy := true;
    table_written := true;
    s := cur.flight_slot;
    alias w: cur.slots[s].way do
      if cur.table[w].state != MERGING | cur.table[w].slot != s then
        error "FLIGHT write to an entry that is not the slot's MERGING entry";
      endif;
      if cur.in_flight[w] then error "FLIGHT write to an entry already in flight"; endif;
      set_entry(bank.table[w], FLIGHT, cur.slots[s].key, s);
      bank.in_flight[w] := true;
    endalias;
    bank.slots[s].flight_written := true;
    bank.flight_pending := false;
    undefine bank.flight_slot;
  endif;

  if !port_busy & cur.release_count > 0 then
    port_busy := true;
    table_written := true;
    alias w: cur.releases[0] do
      if !cur.in_flight[w] then error "release for an entry that is not in flight"; endif;
      s := held_slot_of(cur, w);
      if s != SLOTS then
        set_entry(bank.table[w], MERGING, cur.slots[s].key, s);
        bank.slots[s].held := false;
      else
        -- The retry will find this way FREE, so the full-set record ends here
        clear_entry(bank.table[w]);
        bank.set_full := false;
        record_changed := true;
      endif;
      bank.in_flight[w] := false;
    endalias;
    for i := 0 to RELEASE_DEPTH-2 do
      if i + 1 < bank.release_count then
        bank.releases[i] := bank.releases[i+1];
      endif;
    endfor;
    undefine bank.releases[bank.release_count - 1];
    bank.release_count := bank.release_count - 1;
  endif;

  if !port_busy & lookup_can_start(cur) then
    port_busy := true;
    bank.lookup.phase := LOOKUP_READ;
    bank.lookup.key := cur.intake[next_row(cur)].key;
    bank.lookup.seq := cur.intake[next_row(cur)].seq;
    bank.lookup.seen[0] := cur.table[0];
    if WAYS = 1 then
      bank.lookup.phase := LOOKUP_WRITE;
    else
      bank.lookup.way := 1;
    endif;
  endif;

  if table_written & cur.lookup.phase != LOOKUP_IDLE then
    written_during_lookup := true;
  endif;
  if table_written | slot_freed then
    bank.lookup_blocked := false;
  endif;

  -- Arm the full-set selection a cycle after the record, with will_free taken a cycle late
  bank.full_set_armed := cur.set_full & !record_changed;
  bank.will_free := cur.set_full &
                    ((exists w: Way do cur.in_flight[w] & held_slot_of(cur, w) = SLOTS endexists) |
                     evicting_slots(cur) > 0);

  -- Select a slot for eviction
  if !cur.flight_pending then
    s := SLOTS;
    if free_slots(cur) <= low_water | cur.draining then
      s := oldest_merging(cur);
    elsif cur.full_set_armed & !cur.will_free then
      s := oldest_merging(cur);
      if s != SLOTS then
        bank.wait_evictions := cur.wait_evictions + 1;
      endif;
    endif;
    if s != SLOTS then
      if !bank.slots[s].allocated then error "selected slot freed in the same cycle"; endif;
      bank.slots[s].evict_rank := queued_slots(bank);
      bank.slots[s].evicting := true;
      bank.flight_pending := true;
      bank.flight_slot := s;
    endif;
  endif;

  -- Merge write-back, one cycle after the second step
  if cur.merge_write.valid then
    alias m: cur.merge_write do
      bank.sums[m.slot][m.beat] := m.sum;
      if m.last then
        bank.slots[m.slot].pending := bank.slots[m.slot].pending - 1;
      endif;
    endalias;
    sums_written := true;
    bank.merge_write.valid := false;
    undefine bank.merge_write.slot;
    undefine bank.merge_write.beat;
    undefine bank.merge_write.sum;
    undefine bank.merge_write.last;
  endif;

  -- First lane step from the read data
  if cur.lane.valid & !cur.lane.second_step then
    alias r: cur.read_data do
      if r.source != READ_MERGE | r.slot != cur.lane.slot | r.beat != cur.lane.beat then
        error "merge step taken from another read";
      endif;
      bank.lane.first_word := r.word;
      bank.operand := r;
      bank.lane.second_step := true;
    endalias;
  endif;

  -- Second lane step from the operand register
  if cur.lane.valid & cur.lane.second_step then
    alias l: cur.lane do
    alias r: cur.operand do
      if r.source != READ_MERGE | r.slot != l.slot | r.beat != l.beat then
        error "merge operand taken from another read";
      endif;
      if r.word != l.first_word then error "merge steps took different words"; endif;
      if r.word.key != l.key then error "merge into a sum of another key"; endif;
      if l.seq != r.word.first + r.word.count then error "rows of a key merged out of link order"; endif;
      if env.marker_outstanding | env.token_seen then
        if r.word.first < env.boundary[l.key] & l.seq >= env.boundary[l.key] then
          error "row after a marker merged into a sum from before it";
        endif;
      endif;
      bank.merge_write.valid := true;
      bank.merge_write.slot := l.slot;
      bank.merge_write.beat := l.beat;
      bank.merge_write.sum.key := l.key;
      bank.merge_write.sum.first := r.word.first;
      bank.merge_write.sum.count := r.word.count + 1;
      bank.merge_write.last := l.beat = BEATS - 1;
    endalias;
    endalias;
    bank.lane.valid := false;
    undefine bank.lane.second_step;
    undefine bank.lane.slot;
    undefine bank.lane.beat;
    undefine bank.lane.key;
    undefine bank.lane.seq;
    undefine bank.lane.first_word;
    undefine bank.operand;
  endif;

  -- Data phase of the decided row
  bank.engine.waited := false;
  if !cur.engine.job.valid & cur.result.valid then
    bank.engine.job := cur.result;
    bank.engine.beat := 0;
    bank.result.valid := false;
    undefine bank.result.slot;
    undefine bank.result.allocate;
    undefine bank.result.key;
    undefine bank.result.seq;
  endif;
  if bank.engine.job.valid & cur.intake_count > 0 then
    alias job: bank.engine.job do
    alias beat: bank.engine.beat do
      ok := false;
      if job.allocate then
        -- An allocation shares the write port with the merge write-back, so it
        -- waits until the lanes are empty.
        if !cur.lane.valid & !cur.merge_write.valid then
          ok := true;
        endif;
      elsif !(cur.lane.valid & !cur.lane.second_step) then
        -- A merge read that falls on an eviction read waits one cycle
        if evict_read then
          bank.engine.waited := true;
        else
          ok := true;
        endif;
      endif;
      if cur.engine.waited & !ok then
        error "merge read waited more than one cycle for the eviction";
      endif;
      if ok then
        if cur.intake[0].marker | cur.intake[0].key != job.key | cur.intake[0].seq != job.seq |
           cur.intake[0].beat != beat then
          error "data phase out of step with the intake queue";
        endif;
        pop_intake(bank);
        if job.allocate then
          if sums_written then error "two writes to the partial sums in one cycle"; endif;
          bank.sums[job.slot][beat].key := job.key;
          bank.sums[job.slot][beat].first := job.seq;
          bank.sums[job.slot][beat].count := 1;
          if beat = BEATS - 1 then
            bank.slots[job.slot].pending := bank.slots[job.slot].pending - 1;
          endif;
        else
          if evict_read then error "two reads of the partial sums in one cycle"; endif;
          bank.read_data.source := READ_MERGE;
          bank.read_data.slot := job.slot;
          bank.read_data.beat := beat;
          bank.read_data.word := cur.sums[job.slot][beat];
          bank.lane.valid := true;
          bank.lane.second_step := false;
          bank.lane.slot := job.slot;
          bank.lane.beat := beat;
          bank.lane.key := job.key;
          bank.lane.seq := job.seq;
        endif;
        if beat = BEATS - 1 then
          job.valid := false;
          undefine job.slot;
          undefine job.allocate;
          undefine job.key;
          undefine job.seq;
          undefine bank.engine.beat;
        else
          beat := beat + 1;
        endif;
      endif;
    endalias;
    endalias;
  endif;

  -- Marker drain
  if !cur.draining & cur.intake_count > 0 then
    if cur.intake[0].marker then
      bank.draining := true;
      for t: Slot do
        if cur.slots[t].allocated then bank.slots[t].pre_marker := true; endif;
      endfor;
    endif;
  endif;
  if cur.draining & !cur.sending & !cur.ev_req & !cur.flight_pending &
     evicting_slots(cur) = 0 &
     (forall t: Slot do !(cur.slots[t].allocated & cur.slots[t].pre_marker) endforall) then
    if !cur.intake[0].marker then error "drain without a marker at the head"; endif;
    pop_intake(bank);
    bank.ev_marker := true;
    bank.draining := false;
  endif;

  -- Credits after the reset clear, one a cycle
  if cur.clear_way = WAYS & cur.init_credits > 0 then
    bank.init_credits := cur.init_credits - 1;
    bank.in_credit := true;
  endif;

  -- Hub takes the credit pulse and sends at most one transfer
  if cur.in_credit then
    if env.credits = INTAKE_BEATS then error "intake credit beyond the queue depth"; endif;
    env.credits := env.credits + 1;
  endif;
  switch action
  case HUB_IDLE:
  case HUB_ROW:
    if env.credits = 0 | env.row_active | env.sent[new_key] = ROWS_PER_KEY | env.link_rows = LINK_ROWS then
      error "hub row not allowed";
    endif;
    env.row_active := true;
    env.row_key := new_key;
    env.row_seq := env.sent[new_key];
    env.row_beat := 0;
    env.sent[new_key] := env.sent[new_key] + 1;
    env.link_rows := env.link_rows + 1;
  case HUB_BEAT:
    if env.credits = 0 | !env.row_active then error "hub beat not allowed"; endif;
  case HUB_MARKER:
    if env.credits = 0 | env.row_active | env.marker_outstanding then error "hub marker not allowed"; endif;
  endswitch;
  if action != HUB_IDLE then
    if bank.intake_count = INTAKE_BEATS then error "intake queue overflow"; endif;
    env.credits := env.credits - 1;
    alias e: bank.intake[bank.intake_count] do
      if action = HUB_MARKER then
        e.marker := true;
        undefine e.key;
        undefine e.seq;
        undefine e.beat;
        env.marker_outstanding := true;
        env.token_seen := false;
        for kk: Key do
          env.boundary[kk] := env.sent[kk];
        endfor;
      else
        e.marker := false;
        e.key := env.row_key;
        e.seq := env.row_seq;
        e.beat := env.row_beat;
        if env.row_beat = BEATS - 1 then
          env.row_active := false;
          undefine env.row_key;
          undefine env.row_seq;
          undefine env.row_beat;
        else
          env.row_beat := env.row_beat + 1;
        endif;
      endif;
    endalias;
    bank.intake_count := bank.intake_count + 1;
  endif;
end;

-- Start state: table contents unknown, reset clear pending

ruleset lw: LowWater do
startstate "reset"
begin
  low_water := lw;
  written_during_lookup := false;

  undefine bank;
  bank.clear_way := 0;
  bank.init_credits := INTAKE_BEATS;
  for w: Way do
    bank.in_flight[w] := false;
  endfor;
  for s: Slot do
    clear_slot(bank.slots[s]);
  endfor;
  bank.intake_count := 0;
  bank.lookup.phase := LOOKUP_IDLE;
  bank.lookup_blocked := false;
  bank.set_full := false;
  bank.full_set_armed := false;
  bank.will_free := false;
  bank.wait_evictions := 0;
  bank.result.valid := false;
  bank.engine.job.valid := false;
  bank.engine.waited := false;
  bank.lane.valid := false;
  bank.merge_write.valid := false;
  bank.flight_pending := false;
  bank.draining := false;
  bank.release_count := 0;
  bank.sending := false;
  bank.in_credit := false;
  bank.grant_in := false;
  bank.rel_valid_in := false;
  bank.ev_req := false;
  bank.ev_valid := false;
  bank.ev_marker := false;

  undefine env;
  env.credits := 0;
  env.row_active := false;
  for k: Key do
    env.sent[k] := 0;
    env.applied[k] := 0;
    env.boundary[k] := 0;
  endfor;
  env.link_rows := 0;
  env.marker_outstanding := false;
  env.token_seen := false;
  env.grant_out := false;
  env.hold := 0;
  for i := 0 to 1 do
    clear_granted_row(env.rows[i]);
  endfor;
  for i: Outside do
    env.outside[i].valid := false;
    env.outside[i].pre_marker := false;
  endfor;
end;
endruleset;

-- Environment choices of one cycle

function release_allowed(release: 0..OUTSIDE_ROWS): boolean;
begin
  if release = OUTSIDE_ROWS then return true; endif;
  return env.outside[release].valid;
end;

-- The hub sees ev_req in the cycle in which the bank drives it, a cycle before
-- its own pin register would. With two beats a row the next row's request
-- could otherwise not be granted GRANT_SPACING cycles after the previous grant.
function grant_allowed(grant: boolean): boolean;
begin
  return !grant | (bank.ev_req & env.hold = 0 & !env.rows[1].valid);
end;

ruleset release: 0..OUTSIDE_ROWS; grant: boolean do

rule "cycle, hub idle"
  release_allowed(release) & grant_allowed(grant)
==>
var k: Key;
begin
  undefine k;
  cycle(HUB_IDLE, k, release, grant);
end;

rule "cycle, hub sends the next beat"
  release_allowed(release) & grant_allowed(grant) &
  env.credits > 0 & env.row_active
==>
var k: Key;
begin
  undefine k;
  cycle(HUB_BEAT, k, release, grant);
end;

rule "cycle, hub sends a marker"
  release_allowed(release) & grant_allowed(grant) &
  env.credits > 0 & !env.row_active & !env.marker_outstanding
==>
var k: Key;
begin
  undefine k;
  cycle(HUB_MARKER, k, release, grant);
end;

ruleset k: Key do
rule "cycle, hub starts a row"
  release_allowed(release) & grant_allowed(grant) &
  env.credits > 0 & !env.row_active &
  env.sent[k] < ROWS_PER_KEY & env.link_rows < LINK_ROWS
==>
var key: Key;
begin
  key := k;
  cycle(HUB_ROW, key, release, grant);
end;
endruleset;

endruleset;

-- Properties

function idle(): boolean;
begin
  return bank.clear_way = WAYS & bank.init_credits = 0 &
         bank.intake_count = 0 & bank.lookup.phase = LOOKUP_IDLE &
         !bank.result.valid & !bank.engine.job.valid & !bank.lane.valid & !bank.merge_write.valid &
         !bank.flight_pending &
         !bank.draining & bank.release_count = 0 & !bank.sending &
         !bank.in_credit & !bank.rel_valid_in & !bank.ev_req & !bank.ev_valid & !bank.ev_marker &
         free_slots(bank) = SLOTS &
         (forall w: Way do bank.table[w].state = FREE & !bank.in_flight[w] endforall) &
         env.credits = INTAKE_BEATS & !env.row_active & !env.marker_outstanding &
         !env.grant_out & !env.rows[0].valid &
         (forall i: Outside do !env.outside[i].valid endforall);
end;


invariant "no table write between a lookup's first read and its write-back"
  !written_during_lookup;

invariant "intake credits conserved"
  env.credits + bank.intake_count + (bank.in_credit ? 1 : 0) + bank.init_credits = INTAKE_BEATS;

invariant "one table entry per key"
  bank.clear_way != WAYS |
  forall w: Way do forall v: Way do
    (w != v & bank.table[w].state != FREE & bank.table[v].state != FREE)
      -> bank.table[w].key != bank.table[v].key
  endforall endforall;

invariant "one open sum per key"
  forall s: Slot do forall t: Slot do
    (s != t & bank.slots[s].allocated & bank.slots[t].allocated &
     !bank.slots[s].evicting & !bank.slots[t].evicting)
      -> bank.slots[s].key != bank.slots[t].key
  endforall endforall;

invariant "one row per key outside the bank"
  forall k: Key do
    (exists i: Outside do env.outside[i].valid & env.outside[i].key = k endexists) ->
    !(exists s: Slot do bank.slots[s].allocated & bank.slots[s].evicting & bank.slots[s].key = k endexists) &
    !(exists i: Outside do exists j: Outside do
        i != j & env.outside[i].valid & env.outside[j].valid &
        env.outside[i].key = k & env.outside[j].key = k endexists endexists)
  endforall;

invariant "entries and slots agree"
  bank.clear_way != WAYS |
  forall w: Way do
    (bank.table[w].state = MERGING ->
       (bank.slots[bank.table[w].slot].allocated &
        bank.slots[bank.table[w].slot].way = w &
        bank.slots[bank.table[w].slot].key = bank.table[w].key &
        !bank.slots[bank.table[w].slot].held &
        (!bank.slots[bank.table[w].slot].evicting | !bank.slots[bank.table[w].slot].flight_written))) &
    (bank.table[w].state = FLIGHT_HELD ->
       (bank.slots[bank.table[w].slot].allocated &
        bank.slots[bank.table[w].slot].way = w &
        bank.slots[bank.table[w].slot].held &
        bank.in_flight[w])) &
    (bank.table[w].state = FLIGHT -> bank.in_flight[w]) &
    (bank.table[w].state = FREE -> !bank.in_flight[w])
  endforall;

invariant "one wait on a full set evicts at most one MERGING way"
  bank.wait_evictions <= 1;

invariant "the offered row is selected, written FLIGHT and first in the send order"
  bank.ev_req ->
    (bank.slots[bank.offer_slot].allocated & bank.slots[bank.offer_slot].evicting &
     !bank.slots[bank.offer_slot].granted & bank.slots[bank.offer_slot].flight_written &
     bank.slots[bank.offer_slot].pending = 0 & bank.slots[bank.offer_slot].evict_rank = 0);

invariant "only the slot being read is granted"
  forall s: Slot do
    ((bank.slots[s].allocated & bank.slots[s].granted) ->
       (bank.sending & bank.evict_cycle < 2 * BEATS & bank.read_slot = s)) &
    ((bank.sending & bank.evict_cycle < 2 * BEATS & bank.read_slot = s) ->
       (bank.slots[s].allocated & bank.slots[s].granted))
  endforall;

invariant "a drained bank holds every row"
  idle() -> forall k: Key do env.applied[k] = env.sent[k] endforall;

liveness "the bank can drain to idle" idle();

-- Collisions the run must reach
cover "a release waits while a lookup owns the port"
  bank.lookup.phase != LOOKUP_IDLE & bank.release_count > 0;
cover "a FLIGHT write waits while a lookup owns the port"
  bank.lookup.phase != LOOKUP_IDLE & bank.flight_pending;
cover "a slot is selected while its row merges and the next row of its key is looked up"
  exists s: Slot do bank.slots[s].evicting & bank.slots[s].pending > 0 &
    bank.lookup.phase != LOOKUP_IDLE & bank.lookup.key = bank.slots[s].key endexists;
cover "a slot is selected while a row merges into it"
  exists s: Slot do bank.slots[s].evicting & bank.engine.job.valid & !bank.engine.job.allocate &
    bank.engine.job.slot = s endexists;
cover "a newly allocated slot selected for eviction"
  exists s: Slot do bank.slots[s].evicting & bank.engine.job.valid & bank.engine.job.allocate &
    bank.engine.job.slot = s endexists;
cover "a lookup hits a FLIGHT entry"
  exists s: Slot do bank.slots[s].held & bank.slots[s].pending > 0 endexists;
cover "a release turns a held slot into MERGING during a drain"
  bank.draining & exists s: Slot do bank.slots[s].pre_marker & bank.slots[s].evicting &
    bank.slots[s].age = 0 endexists;
cover "a full set stalls the head row"
  bank.set_full;
cover "a full set evicts its oldest MERGING way"
  bank.wait_evictions = 1;
cover "the release of the evicted way ends the full-set record before the retry"
  bank.wait_evictions = 1 & !bank.set_full;
cover "a merge read waits one cycle for an eviction read"
  bank.engine.waited;
cover "a merge read between two eviction reads, with an eviction beat in its register"
  bank.sending & bank.evict_cycle % 2 = 0 & bank.evict_cycle < 2 * BEATS &
  bank.lane.valid & !bank.lane.second_step;
cover "a merge takes its second step while the read data holds an eviction beat"
  bank.lane.valid & bank.lane.second_step & bank.read_data.source = READ_EVICT;
cover "the next row of a key is due to read a beat in the cycle in which the previous row writes it"
  bank.merge_write.valid & bank.engine.job.valid & !bank.engine.job.allocate &
  bank.engine.job.slot = bank.merge_write.slot & bank.engine.beat = bank.merge_write.beat;
cover "an allocation waits for the last merge write"
  bank.engine.job.valid & bank.engine.job.allocate & bank.merge_write.valid;
cover "the next row is offered in the second cycle after the grant"
  bank.ev_req & bank.sending & bank.evict_cycle = 2;
cover "a second grant reaches the bank as early as allowed after the first"
  bank.grant_in & bank.sending & bank.evict_cycle = 2 * BEATS;
