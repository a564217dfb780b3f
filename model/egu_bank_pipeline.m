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

  EvictState: enum { EV_IDLE, EV_REQUEST, EV_SEND };
  EvictCycle: 0..2*BEATS;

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
    evict_state: EvictState;
    evict_slot: Slot;
    evict_cycle: EvictCycle;
    evict_key: Key;
    evict_way: Way;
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
    granted: boolean;
    grant_age: 0..2*BEATS+2;
    gather: Sum;
    gather_beat: Beat;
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

function evict_head(b: BankState): SlotIndex;
begin
  for s: Slot do
    if b.slots[s].allocated & b.slots[s].evicting then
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
  r.flight_written := false;
  r.pre_marker := false;
  undefine r.key;
  undefine r.way;
  undefine r.age;
  undefine r.evict_rank;
end;

procedure free_slot(var b: BankState; s: Slot);
var age: 0..SLOTS-1;
var rank: 0..SLOTS-1;
begin
  age := b.slots[s].age;
  rank := b.slots[s].evict_rank;
  clear_slot(b.slots[s]);
  for t: Slot do
    if b.slots[t].allocated then
      if b.slots[t].age > age then b.slots[t].age := b.slots[t].age - 1; endif;
      if b.slots[t].evicting then
        if b.slots[t].evict_rank > rank then b.slots[t].evict_rank := b.slots[t].evict_rank - 1; endif;
      endif;
    endif;
  endfor;
  for beat: Beat do
    undefine b.sums[s][beat];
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
begin
  cur := bank;
  port_busy := false;
  table_written := false;
  slot_freed := false;
  sums_written := false;

  -- Drop single-cycle pulses
  bank.in_credit := false;
  bank.grant_in := false;
  bank.rel_valid_in := false;
  undefine bank.rel_way_in;
  bank.ev_valid := false;
  bank.ev_marker := false;
  undefine bank.ev_key;
  undefine bank.ev_way;
  undefine bank.ev_beat;
  undefine bank.ev_data;

  -- Hub side of the eviction stream. grant_age is 1 in the cycle in which the
  -- grant is in the bank's pin register, so beat k is due at age 4 + 2k.
  if env.granted then
    env.grant_age := env.grant_age + 1;
  endif;
  if cur.ev_req & env.granted & env.grant_age >= 3 then
    error "ev_req still high two cycles after the grant";
  endif;
  if env.granted & !cur.ev_valid & env.grant_age = 4 + 2 * env.gather_beat then
    error "eviction beat missing at its fixed cycle";
  endif;
  if cur.ev_valid then
    if !env.granted then error "eviction beat without a grant"; endif;
    if cur.ev_beat != env.gather_beat then error "eviction beats out of order"; endif;
    if env.grant_age != 4 + 2 * env.gather_beat then error "eviction beat outside its fixed cycle"; endif;
    if cur.ev_beat = 0 then
      env.gather := cur.ev_data;
    elsif env.gather != cur.ev_data then
      error "torn eviction: beats of one row hold different sums";
    endif;
    if cur.ev_data.key != cur.ev_key then error "eviction beat holds another key's sum"; endif;
    if cur.ev_beat = BEATS - 1 then
      o := OUTSIDE_ROWS;
      for i: Outside do
        if !env.outside[i].valid then o := i; endif;
      endfor;
      if o = OUTSIDE_ROWS then error "more rows outside the bank than the model holds"; endif;
      env.outside[o].valid := true;
      env.outside[o].key := cur.ev_key;
      env.outside[o].way := cur.ev_way;
      env.outside[o].first := cur.ev_data.first;
      env.outside[o].count := cur.ev_data.count;
      env.outside[o].pre_marker := false;
      env.granted := false;
      env.grant_age := 0;
      undefine env.gather;
      env.gather_beat := 0;
    else
      env.gather_beat := env.gather_beat + 1;
    endif;
  endif;
  if cur.ev_marker then
    if cur.ev_valid | env.granted then error "marker token during an eviction row"; endif;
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
  if grant then
    if !cur.ev_req | env.granted then error "grant not allowed"; endif;
    env.granted := true;
    env.grant_age := 0;
    bank.grant_in := true;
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

  -- Eviction reads come 0, 2, 4 ... cycles after the grant is in the pin
  -- register and are never moved. Each word is taken from the read data in the
  -- next cycle, because a merge read may follow, and leaves a cycle later.
  evict_read := (cur.evict_state = EV_REQUEST & cur.grant_in) |
                (cur.evict_state = EV_SEND & cur.evict_cycle % 2 = 0 & cur.evict_cycle < 2 * BEATS);
  if evict_read then
    s := cur.evict_slot;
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
    if cur.evict_state = EV_REQUEST then
      bank.read_data.beat := 0;
    else
      bank.read_data.beat := cur.evict_cycle / 2;
    endif;
    bank.read_data.word := cur.sums[s][bank.read_data.beat];
  endif;

  switch cur.evict_state
  case EV_IDLE:
    s := evict_head(cur);
    if s != SLOTS then
      if cur.slots[s].flight_written & cur.slots[s].pending = 0 then
        bank.evict_state := EV_REQUEST;
        bank.evict_slot := s;
        bank.ev_req := true;
      endif;
    endif;
  case EV_REQUEST:
    if cur.grant_in then
      bank.evict_state := EV_SEND;
      bank.evict_cycle := 1;
      bank.evict_key := cur.slots[cur.evict_slot].key;
      bank.evict_way := cur.slots[cur.evict_slot].way;
      -- ev_req may stay high for one more cycle
      bank.ev_req := true;
    endif;
  case EV_SEND:
    bank.ev_req := false;
    c := cur.evict_cycle;
    if c % 2 = 1 then
      alias r: cur.read_data do
        if r.source != READ_EVICT | r.slot != cur.evict_slot | r.beat != c / 2 then
          error "eviction beat taken from another read";
        endif;
        bank.evict_word := r.word;
      endalias;
      if c = 2 * BEATS - 1 then
        free_slot(bank, cur.evict_slot);
        slot_freed := true;
        undefine bank.evict_slot;
      endif;
    else
      bank.ev_valid := true;
      bank.ev_key := cur.evict_key;
      bank.ev_way := cur.evict_way;
      bank.ev_beat := c / 2 - 1;
      bank.ev_data := cur.evict_word;
      undefine bank.evict_word;
    endif;
    if c = 2 * BEATS then
      bank.evict_state := EV_IDLE;
      undefine bank.evict_cycle;
      undefine bank.evict_key;
      undefine bank.evict_way;
    else
      bank.evict_cycle := c + 1;
    endif;
  endswitch;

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
        clear_entry(bank.table[w]);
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

  -- Select a slot for eviction
  if !cur.flight_pending then
    s := SLOTS;
    if free_slots(cur) <= low_water | cur.draining then
      s := oldest_merging(cur);
    elsif cur.set_full then
      s := oldest_merging(cur);
    endif;
    if s != SLOTS then
      if !bank.slots[s].allocated then error "selected slot freed in the same cycle"; endif;
      bank.slots[s].evict_rank := evicting_slots(bank);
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
  if cur.draining & cur.evict_state = EV_IDLE & !cur.flight_pending &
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
  bank.result.valid := false;
  bank.engine.job.valid := false;
  bank.engine.waited := false;
  bank.lane.valid := false;
  bank.merge_write.valid := false;
  bank.flight_pending := false;
  bank.draining := false;
  bank.release_count := 0;
  bank.evict_state := EV_IDLE;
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
  env.granted := false;
  env.grant_age := 0;
  env.gather_beat := 0;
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

function grant_allowed(grant: boolean): boolean;
begin
  return !grant | (bank.ev_req & !env.granted);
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
         !bank.draining & bank.release_count = 0 & bank.evict_state = EV_IDLE &
         !bank.in_credit & !bank.rel_valid_in & !bank.ev_req & !bank.ev_valid & !bank.ev_marker &
         free_slots(bank) = SLOTS &
         (forall w: Way do bank.table[w].state = FREE & !bank.in_flight[w] endforall) &
         env.credits = INTAKE_BEATS & !env.row_active & !env.marker_outstanding & !env.granted &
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
cover "a merge read waits one cycle for an eviction read"
  bank.engine.waited;
cover "a merge read between two eviction reads, with an eviction beat in its register"
  bank.evict_state = EV_SEND & bank.evict_cycle % 2 = 0 & bank.evict_cycle < 2 * BEATS &
  bank.lane.valid & !bank.lane.second_step;
cover "a merge takes its second step while the read data holds an eviction beat"
  bank.lane.valid & bank.lane.second_step & bank.read_data.source = READ_EVICT;
cover "the next row of a key is due to read a beat in the cycle in which the previous row writes it"
  bank.merge_write.valid & bank.engine.job.valid & !bank.engine.job.allocate &
  bank.engine.job.slot = bank.merge_write.slot & bank.engine.beat = bank.merge_write.beat;
cover "an allocation waits for the last merge write"
  bank.engine.job.valid & bank.engine.job.allocate & bank.merge_write.valid;
