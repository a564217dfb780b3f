-- Nereid-EGU message protocol

const
  BANKS: 1;
  KEYS: 3;
  WAYS: 2;
  SLOTS: 2;
  INTAKE_DEPTH: 2;
  MERGE_DEPTH: 2;
  EVENT_DEPTH: 4;
  GATHER_ROWS: 2;
  STAGING_ROWS: 2;
  RELEASE_DEPTH: 2;
  ROWS_PER_KEY: 3;
  LINK_ROWS: 5;

type
  Bank: 0..BANKS-1;
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Seq: 0..ROWS_PER_KEY-1;
  RowCount: 0..ROWS_PER_KEY;
  Pending: 0..MERGE_DEPTH;
  Staging: 0..STAGING_ROWS-1;
  LowWater: 0..SLOTS-1;
  StagingCount: 1..STAGING_ROWS;

  EntryState: enum { FREE, MERGING, FLIGHT, FLIGHT_HELD };

  Entry: record
    state: EntryState;
    key: Key;
    slot: Slot;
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
    evict_rank: 0..SLOTS-1;
    pre_marker: boolean;
    first: Seq;
    count: RowCount;
  end;

  -- evicted row as it travels to the update side
  Row: record
    bank: Bank;
    way: Way;
    key: Key;
    first: Seq;
    count: RowCount;
  end;

  IntakeEntry: record
    marker: boolean;
    key: Key;
    seq: Seq;
  end;

  MergeEntry: record
    slot: Slot;
    key: Key;
    seq: Seq;
    allocate: boolean;
  end;

  EventKind: enum { REQ_UP, REQ_DOWN, EV_ROW, EV_TOKEN };

  Event: record
    kind: EventKind;
    row: Row;
  end;

  GatherEntry: record
    marker: boolean;
    row: Row;
  end;

  LookupOutcome: enum { STALL, HIT_MERGE, HIT_FLIGHT, MISS_ALLOCATE };

  BankState: record
    table: array [Way] of Entry;
    in_flight: array [Way] of boolean;
    slots: array [Slot] of SlotRecord;
    intake: array [0..INTAKE_DEPTH-1] of IntakeEntry;
    intake_count: 0..INTAKE_DEPTH;
    merges: array [0..MERGE_DEPTH-1] of MergeEntry;
    merge_count: 0..MERGE_DEPTH;
    releases: array [0..RELEASE_DEPTH-1] of Way;
    release_count: 0..RELEASE_DEPTH;
    draining: boolean;
    requesting: boolean;
    sending: boolean;
    read_slot: Slot;
    events: array [0..EVENT_DEPTH-1] of Event;
    event_count: 0..EVENT_DEPTH;
    grant_wire: boolean;
  end;

  HubBank: record
    credits: 0..INTAKE_DEPTH;
    marker_pending: boolean;
    request_seen: boolean;
    drop_owed: boolean;
    rows_owed: 0..GATHER_ROWS;
    token: boolean;
    marker_hold: boolean;
  end;

  StagingRecord: record
    valid: boolean;
    row: Row;
    pre_marker: boolean;
  end;

var
  low_water: LowWater;
  staging_rows: StagingCount;
  banks: array [Bank] of BankState;
  hub: array [Bank] of HubBank;

  -- link source
  sent: array [Key] of RowCount;
  link_rows: 0..LINK_ROWS;
  marker_outstanding: boolean;
  marker_boundary: array [Key] of RowCount;

  -- hub gather and forwarding
  gather: array [0..GATHER_ROWS] of GatherEntry;
  gather_count: 0..GATHER_ROWS+1;
  marker_armed: boolean;
  staging_credits: 0..STAGING_ROWS;

  -- update partition
  staging: array [Staging] of StagingRecord;
  update_marker: boolean;
  applied: array [Key] of RowCount;

-- Key mapping

-- Keys are a scalarset, which allows no arithmetic, so the model keeps one bank
function key_bank(k: Key): Bank;
begin
  return 0;
end;

-- Slot functions

function free_slots(b: Bank): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if !banks[b].slots[s].allocated then n := n + 1; endif;
  endfor;
  return n;
end;

function allocated_slots(b: Bank): SlotCount;
begin
  return SLOTS - free_slots(b);
end;

function evicting_slots(b: Bank): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if banks[b].slots[s].allocated & banks[b].slots[s].evicting then n := n + 1; endif;
  endfor;
  return n;
end;

function is_queued(b: Bank; s: Slot): boolean;
begin
  return banks[b].slots[s].allocated & banks[b].slots[s].evicting & !banks[b].slots[s].granted;
end;

function queued_slots(b: Bank): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if is_queued(b, s) then n := n + 1; endif;
  endfor;
  return n;
end;

function is_merging(b: Bank; s: Slot): boolean;
begin
  return banks[b].slots[s].allocated & !banks[b].slots[s].held & !banks[b].slots[s].evicting;
end;

procedure clear_slot(var r: SlotRecord);
begin
  r.allocated := false;
  r.held := false;
  r.evicting := false;
  r.granted := false;
  r.pre_marker := false;
  r.pending := 0;
  undefine r.key;
  undefine r.way;
  undefine r.age;
  undefine r.evict_rank;
  undefine r.first;
  undefine r.count;
end;

procedure clear_entry(var e: Entry);
begin
  e.state := FREE;
  undefine e.key;
  undefine e.slot;
end;

-- Release a slot and close the gap in age. The slot left the eviction order
-- at its grant.
procedure free_slot(b: Bank; s: Slot);
var age: 0..SLOTS-1;
begin
  age := banks[b].slots[s].age;
  clear_slot(banks[b].slots[s]);
  for t: Slot do
    if banks[b].slots[t].allocated then
      if banks[b].slots[t].age > age then
        banks[b].slots[t].age := banks[b].slots[t].age - 1;
      endif;
    endif;
  endfor;
end;

-- Take the granted slot out of the eviction order
procedure take_grant(b: Bank; s: Slot);
begin
  banks[b].slots[s].granted := true;
  undefine banks[b].slots[s].evict_rank;
  for t: Slot do
    if t != s & is_queued(b, t) then
      banks[b].slots[t].evict_rank := banks[b].slots[t].evict_rank - 1;
    endif;
  endfor;
end;

-- Channel functions

procedure push_event(b: Bank; kind: EventKind);
begin
  if banks[b].event_count = EVENT_DEPTH then
    error "bank to hub event channel overflow";
  endif;
  banks[b].events[banks[b].event_count].kind := kind;
  undefine banks[b].events[banks[b].event_count].row;
  banks[b].event_count := banks[b].event_count + 1;
end;

procedure push_row(b: Bank; r: Row);
begin
  if banks[b].event_count = EVENT_DEPTH then
    error "bank to hub event channel overflow";
  endif;
  banks[b].events[banks[b].event_count].kind := EV_ROW;
  banks[b].events[banks[b].event_count].row := r;
  banks[b].event_count := banks[b].event_count + 1;
end;

procedure pop_event(b: Bank);
begin
  for i := 0 to EVENT_DEPTH-2 do
    if i + 1 < banks[b].event_count then
      banks[b].events[i] := banks[b].events[i+1];
    endif;
  endfor;
  undefine banks[b].events[banks[b].event_count - 1];
  banks[b].event_count := banks[b].event_count - 1;
end;

procedure pop_intake(b: Bank);
begin
  for i := 0 to INTAKE_DEPTH-2 do
    if i + 1 < banks[b].intake_count then
      banks[b].intake[i] := banks[b].intake[i+1];
    endif;
  endfor;
  undefine banks[b].intake[banks[b].intake_count - 1];
  banks[b].intake_count := banks[b].intake_count - 1;
  if hub[b].credits = INTAKE_DEPTH then
    error "intake credit beyond the queue depth";
  endif;
  hub[b].credits := hub[b].credits + 1;
end;

procedure push_gather(marker: boolean; r: Row);
begin
  if gather_count = GATHER_ROWS + 1 then
    error "gather buffer overflow";
  endif;
  gather[gather_count].marker := marker;
  if marker then
    undefine gather[gather_count].row;
  else
    gather[gather_count].row := r;
  endif;
  gather_count := gather_count + 1;
end;

function gather_rows(): 0..GATHER_ROWS+1;
var n: 0..GATHER_ROWS+1;
begin
  n := 0;
  for i := 0 to GATHER_ROWS do
    if i < gather_count then
      if !gather[i].marker then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function marker_waiting(): boolean;
begin
  if marker_armed then return true; endif;
  for i := 0 to GATHER_ROWS do
    if i < gather_count then
      if gather[i].marker then return true; endif;
    endif;
  endfor;
  return false;
end;

function granted_count(): 0..GATHER_ROWS;
var n: 0..GATHER_ROWS;
begin
  n := 0;
  for b: Bank do
    n := n + hub[b].rows_owed;
  endfor;
  return n;
end;

-- Lookup of the row at the intake head

function hit_way(b: Bank; k: Key): 0..WAYS;
begin
  for w: Way do
    if banks[b].table[w].state != FREE then
      if banks[b].table[w].key = k then return w; endif;
    endif;
  endfor;
  return WAYS;
end;

function free_way(b: Bank): 0..WAYS;
begin
  for w: Way do
    if banks[b].table[w].state = FREE then return w; endif;
  endfor;
  return WAYS;
end;

function free_slot_index(b: Bank): 0..SLOTS;
begin
  for s: Slot do
    if !banks[b].slots[s].allocated then return s; endif;
  endfor;
  return SLOTS;
end;

-- A row at the head needs a new way in a full set
function set_full_stall(b: Bank): boolean;
var k: Key;
begin
  if banks[b].intake_count = 0 then return false; endif;
  if banks[b].intake[0].marker then return false; endif;
  if banks[b].draining then return false; endif;
  k := banks[b].intake[0].key;
  return hit_way(b, k) = WAYS & free_way(b) = WAYS;
end;

-- Oldest MERGING slot, or SLOTS if none
function oldest_merging(b: Bank): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for s: Slot do
    if is_merging(b, s) then
      if best = SLOTS then
        best := s;
      elsif banks[b].slots[s].age < banks[b].slots[best].age then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function evict_head(b: Bank): 0..SLOTS;
begin
  for s: Slot do
    if is_queued(b, s) then
      if banks[b].slots[s].evict_rank = 0 then return s; endif;
    endif;
  endfor;
  return SLOTS;
end;

function evict_ready(b: Bank): boolean;
var s: 0..SLOTS;
begin
  s := evict_head(b);
  if s = SLOTS then return false; endif;
  return banks[b].slots[s].pending = 0;
end;

-- Outcome of a lookup of the head row
function lookup_outcome(b: Bank): LookupOutcome;
var k: Key;
var w: 0..WAYS;
begin
  k := banks[b].intake[0].key;
  w := hit_way(b, k);
  if w != WAYS then
    if banks[b].table[w].state != FLIGHT then return HIT_MERGE; endif;
    if free_slot_index(b) = SLOTS then return STALL; endif;
    return HIT_FLIGHT;
  endif;
  if free_way(b) = WAYS | free_slot_index(b) = SLOTS then return STALL; endif;
  return MISS_ALLOCATE;
end;

procedure allocate(b: Bank; s: Slot; k: Key; w: Way; held: boolean);
begin
  banks[b].slots[s].allocated := true;
  banks[b].slots[s].key := k;
  banks[b].slots[s].way := w;
  banks[b].slots[s].age := allocated_slots(b) - 1;
  banks[b].slots[s].pending := 0;
  banks[b].slots[s].held := held;
  banks[b].slots[s].evicting := false;
  banks[b].slots[s].granted := false;
  undefine banks[b].slots[s].evict_rank;
  banks[b].slots[s].pre_marker := false;
  undefine banks[b].slots[s].first;
  banks[b].slots[s].count := 0;
end;

procedure start_merge(b: Bank; s: Slot; alloc: boolean);
var i: 0..MERGE_DEPTH-1;
begin
  i := banks[b].merge_count;
  banks[b].merges[i].slot := s;
  banks[b].merges[i].key := banks[b].intake[0].key;
  banks[b].merges[i].seq := banks[b].intake[0].seq;
  banks[b].merges[i].allocate := alloc;
  banks[b].merge_count := i + 1;
  banks[b].slots[s].pending := banks[b].slots[s].pending + 1;
  pop_intake(b);
end;

-- Idle and accounting

function bank_idle(b: Bank): boolean;
begin
  return banks[b].intake_count = 0 & banks[b].merge_count = 0 &
         banks[b].release_count = 0 & banks[b].event_count = 0 &
         !banks[b].grant_wire & !banks[b].draining &
         !banks[b].requesting & !banks[b].sending &
         allocated_slots(b) = 0 &
         (forall w: Way do banks[b].table[w].state = FREE & !banks[b].in_flight[w] endforall) &
         hub[b].credits = INTAKE_DEPTH & !hub[b].marker_pending &
         !hub[b].request_seen & !hub[b].drop_owed & hub[b].rows_owed = 0 & !hub[b].token;
end;

function system_idle(): boolean;
begin
  return (forall b: Bank do bank_idle(b) endforall) &
         gather_count = 0 &
         (forall i: Staging do !staging[i].valid endforall) &
         !marker_outstanding & !marker_armed & !update_marker &
         staging_credits = staging_rows;
end;

function staged_rows(): 0..STAGING_ROWS;
var n: 0..STAGING_ROWS;
begin
  n := 0;
  for i: Staging do
    if staging[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Rows of key k held anywhere, counted once each
function rows_held(k: Key): 0..255;
var n: 0..255;
begin
  n := applied[k];
  for b: Bank do
    for i := 0 to INTAKE_DEPTH-1 do
      if i < banks[b].intake_count then
        if !banks[b].intake[i].marker & banks[b].intake[i].key = k then n := n + 1; endif;
      endif;
    endfor;
    for i := 0 to MERGE_DEPTH-1 do
      if i < banks[b].merge_count then
        if banks[b].merges[i].key = k then n := n + 1; endif;
      endif;
    endfor;
    for s: Slot do
      if banks[b].slots[s].allocated then
        if banks[b].slots[s].key = k then n := n + banks[b].slots[s].count; endif;
      endif;
    endfor;
    for i := 0 to EVENT_DEPTH-1 do
      if i < banks[b].event_count then
        if banks[b].events[i].kind = EV_ROW then
          if banks[b].events[i].row.key = k then n := n + banks[b].events[i].row.count; endif;
        endif;
      endif;
    endfor;
  endfor;
  for i := 0 to GATHER_ROWS do
    if i < gather_count then
      if !gather[i].marker then
        if gather[i].row.key = k then n := n + gather[i].row.count; endif;
      endif;
    endif;
  endfor;
  for i: Staging do
    if staging[i].valid then
      if staging[i].row.key = k then n := n + staging[i].row.count; endif;
    endif;
  endfor;
  return n;
end;

-- Rows of key k from the FLIGHT write until the release
function rows_outside(k: Key): 0..255;
var n: 0..255;
begin
  n := 0;
  for b: Bank do
    for s: Slot do
      if banks[b].slots[s].allocated then
        if banks[b].slots[s].evicting & banks[b].slots[s].key = k then n := n + 1; endif;
      endif;
    endfor;
    for i := 0 to EVENT_DEPTH-1 do
      if i < banks[b].event_count then
        if banks[b].events[i].kind = EV_ROW then
          if banks[b].events[i].row.key = k then n := n + 1; endif;
        endif;
      endif;
    endfor;
  endfor;
  for i := 0 to GATHER_ROWS do
    if i < gather_count then
      if !gather[i].marker then
        if gather[i].row.key = k then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for i: Staging do
    if staging[i].valid then
      if staging[i].row.key = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Start state

-- The update side offers one or two staging rows, so that a grant can wait for a credit
ruleset lw: LowWater; rows: StagingCount do
startstate "reset"
begin
  low_water := lw;
  staging_rows := rows;
  for b: Bank do
    for w: Way do
      clear_entry(banks[b].table[w]);
      banks[b].in_flight[w] := false;
    endfor;
    for s: Slot do
      clear_slot(banks[b].slots[s]);
    endfor;
    undefine banks[b].intake;
    banks[b].intake_count := 0;
    undefine banks[b].merges;
    banks[b].merge_count := 0;
    undefine banks[b].releases;
    banks[b].release_count := 0;
    banks[b].draining := false;
    banks[b].requesting := false;
    banks[b].sending := false;
    undefine banks[b].read_slot;
    undefine banks[b].events;
    banks[b].event_count := 0;
    banks[b].grant_wire := false;

    hub[b].credits := INTAKE_DEPTH;
    hub[b].marker_pending := false;
    hub[b].request_seen := false;
    hub[b].drop_owed := false;
    hub[b].rows_owed := 0;
    hub[b].token := false;
    hub[b].marker_hold := false;
  endfor;

  for k: Key do
    sent[k] := 0;
    applied[k] := 0;
    marker_boundary[k] := 0;
  endfor;
  marker_outstanding := false;
  link_rows := 0;

  undefine gather;
  gather_count := 0;
  marker_armed := false;
  staging_credits := staging_rows;

  for i: Staging do
    staging[i].valid := false;
    undefine staging[i].row;
    staging[i].pre_marker := false;
  endfor;
  update_marker := false;
end;
endruleset;

-- Link and hub ingress

ruleset k: Key do
rule "link sends a row"
  sent[k] < ROWS_PER_KEY &
  link_rows < LINK_ROWS &
  hub[key_bank(k)].credits > 0 &
  !hub[key_bank(k)].marker_pending
==>
var b: Bank;
begin
  b := key_bank(k);
  banks[b].intake[banks[b].intake_count].marker := false;
  banks[b].intake[banks[b].intake_count].key := k;
  banks[b].intake[banks[b].intake_count].seq := sent[k];
  banks[b].intake_count := banks[b].intake_count + 1;
  hub[b].credits := hub[b].credits - 1;
  sent[k] := sent[k] + 1;
  link_rows := link_rows + 1;
end;
endruleset;

-- Only one marker is outstanding between the link and its completion
rule "link sends a marker"
  !marker_outstanding
==>
begin
  marker_outstanding := true;
  for k: Key do
    marker_boundary[k] := sent[k];
  endfor;
  for b: Bank do
    hub[b].marker_pending := true;
  endfor;
end;

ruleset b: Bank do

rule "hub dispatches the marker"
  hub[b].marker_pending & hub[b].credits > 0
==>
begin
  banks[b].intake[banks[b].intake_count].marker := true;
  undefine banks[b].intake[banks[b].intake_count].key;
  undefine banks[b].intake[banks[b].intake_count].seq;
  banks[b].intake_count := banks[b].intake_count + 1;
  hub[b].credits := hub[b].credits - 1;
  hub[b].marker_pending := false;
end;

-- Bank lookup, merge and eviction

rule "bank looks up the head row"
  !banks[b].draining &
  banks[b].intake_count > 0 &
  !banks[b].intake[0].marker &
  banks[b].merge_count < MERGE_DEPTH &
  lookup_outcome(b) != STALL
==>
var k: Key;
var w: 0..WAYS;
var s: 0..SLOTS;
begin
  k := banks[b].intake[0].key;
  switch lookup_outcome(b)
  case HIT_MERGE:
    w := hit_way(b, k);
    start_merge(b, banks[b].table[w].slot, false);
  case HIT_FLIGHT:
    w := hit_way(b, k);
    s := free_slot_index(b);
    allocate(b, s, k, w, true);
    banks[b].table[w].state := FLIGHT_HELD;
    banks[b].table[w].slot := s;
    start_merge(b, s, true);
  case MISS_ALLOCATE:
    w := free_way(b);
    s := free_slot_index(b);
    allocate(b, s, k, w, false);
    banks[b].table[w].state := MERGING;
    banks[b].table[w].key := k;
    banks[b].table[w].slot := s;
    start_merge(b, s, true);
  endswitch;
end;

rule "bank writes a row into its sum"
  banks[b].merge_count > 0
==>
var m: MergeEntry;
begin
  m := banks[b].merges[0];
  alias r: banks[b].slots[m.slot] do
    if !r.allocated | r.key != m.key then
      error "row written into a slot of another key";
    endif;
    if m.allocate then
      if r.count != 0 then error "allocation into a slot holding a sum"; endif;
      r.first := m.seq;
      r.count := 1;
    else
      if r.count = 0 then error "merge into an empty slot"; endif;
      if m.seq != r.first + r.count then error "rows of a key merged out of link order"; endif;
      if marker_outstanding & r.first < marker_boundary[m.key] & m.seq >= marker_boundary[m.key] then
        error "row after a marker merged into a sum from before it";
      endif;
      r.count := r.count + 1;
    endif;
    r.pending := r.pending - 1;
  endalias;
  for i := 0 to MERGE_DEPTH-2 do
    if i + 1 < banks[b].merge_count then
      banks[b].merges[i] := banks[b].merges[i+1];
    endif;
  endfor;
  undefine banks[b].merges[banks[b].merge_count - 1];
  banks[b].merge_count := banks[b].merge_count - 1;
end;

rule "bank selects a slot for eviction"
  (free_slots(b) <= low_water | banks[b].draining | set_full_stall(b)) &
  oldest_merging(b) != SLOTS
==>
var s: Slot;
begin
  s := oldest_merging(b);
  alias r: banks[b].slots[s] do
    if banks[b].table[r.way].state != MERGING | banks[b].table[r.way].slot != s then
      error "evicted slot does not match its entry";
    endif;
    banks[b].table[r.way].state := FLIGHT;
    banks[b].in_flight[r.way] := true;
    r.evict_rank := queued_slots(b);
    r.evicting := true;
  endalias;
end;

-- The bank offers the next row as soon as the previous grant is taken, also
-- while that row is still being read
rule "bank raises ev_req"
  !banks[b].requesting &
  evict_ready(b)
==>
begin
  banks[b].requesting := true;
  push_event(b, REQ_UP);
end;

rule "bank receives ev_grant"
  banks[b].grant_wire
==>
var s: 0..SLOTS;
begin
  banks[b].grant_wire := false;
  if !banks[b].requesting then
    error "ev_grant without ev_req";
  endif;
  if banks[b].sending then
    error "ev_grant while the previous row is being read";
  endif;
  s := evict_head(b);
  if s = SLOTS then error "grant with no slot to evict"; endif;
  banks[b].requesting := false;
  banks[b].sending := true;
  banks[b].read_slot := s;
  take_grant(b, s);
  push_event(b, REQ_DOWN);
end;

-- The row read is the granted one, which need not be the head of the order now
rule "bank sends the evicted row"
  banks[b].sending
==>
var s: Slot;
var r: Row;
begin
  s := banks[b].read_slot;
  if !banks[b].slots[s].allocated | !banks[b].slots[s].granted then
    error "eviction of a slot that was not granted";
  endif;
  if banks[b].slots[s].pending != 0 then error "eviction read while a row is merging"; endif;
  if banks[b].slots[s].count = 0 then error "eviction of an empty slot"; endif;
  r.bank := b;
  r.way := banks[b].slots[s].way;
  r.key := banks[b].slots[s].key;
  r.first := banks[b].slots[s].first;
  r.count := banks[b].slots[s].count;
  push_row(b, r);
  free_slot(b, s);
  banks[b].sending := false;
  undefine banks[b].read_slot;
end;

rule "bank applies a release"
  banks[b].release_count > 0
==>
var w: Way;
var held: 0..SLOTS;
begin
  w := banks[b].releases[0];
  for i := 0 to RELEASE_DEPTH-2 do
    if i + 1 < banks[b].release_count then
      banks[b].releases[i] := banks[b].releases[i+1];
    endif;
  endfor;
  undefine banks[b].releases[banks[b].release_count - 1];
  banks[b].release_count := banks[b].release_count - 1;

  if !banks[b].in_flight[w] then
    error "release for an entry that is not in flight";
  endif;
  banks[b].in_flight[w] := false;
  held := SLOTS;
  for s: Slot do
    if banks[b].slots[s].allocated & banks[b].slots[s].held & banks[b].slots[s].way = w then
      held := s;
    endif;
  endfor;
  if held != SLOTS then
    banks[b].table[w].state := MERGING;
    banks[b].slots[held].held := false;
  else
    clear_entry(banks[b].table[w]);
  endif;
end;

rule "bank starts a marker drain"
  !banks[b].draining &
  banks[b].intake_count > 0 &
  banks[b].intake[0].marker
==>
begin
  banks[b].draining := true;
  for s: Slot do
    if banks[b].slots[s].allocated then
      banks[b].slots[s].pre_marker := true;
    endif;
  endfor;
end;

rule "bank sends its marker token"
  banks[b].draining &
  !banks[b].requesting & !banks[b].sending &
  evicting_slots(b) = 0 &
  (forall s: Slot do !(banks[b].slots[s].allocated & banks[b].slots[s].pre_marker) endforall)
==>
begin
  push_event(b, EV_TOKEN);
  pop_intake(b);
  banks[b].draining := false;
end;

-- Hub event handling

rule "hub takes a bank event"
  banks[b].event_count > 0
==>
var e: Event;
begin
  e := banks[b].events[0];
  pop_event(b);
  switch e.kind
  case REQ_UP:
    if hub[b].request_seen then
      error "ev_req raised while it is high";
    endif;
    hub[b].request_seen := true;
  case REQ_DOWN:
    if !hub[b].request_seen | !hub[b].drop_owed then
      error "ev_req dropped without a grant";
    endif;
    hub[b].request_seen := false;
    hub[b].drop_owed := false;
  case EV_ROW:
    if hub[b].rows_owed = 0 then
      error "eviction row without a grant";
    endif;
    if hub[b].drop_owed & hub[b].rows_owed = 1 then
      error "eviction row before the bank took its grant";
    endif;
    hub[b].rows_owed := hub[b].rows_owed - 1;
    push_gather(false, e.row);
    if marker_armed & hub[b].marker_hold & hub[b].rows_owed = 0 then
      hub[b].marker_hold := false;
    endif;
  case EV_TOKEN:
    if hub[b].rows_owed > 0 | hub[b].request_seen | hub[b].token then
      error "marker token while a row is owed";
    endif;
    hub[b].token := true;
    if forall c: Bank do hub[c].token endforall then
      marker_armed := true;
      for c: Bank do
        hub[c].marker_hold := hub[c].rows_owed > 0;
        hub[c].token := false;
      endfor;
    endif;
  endswitch;
end;

-- The 16-cycle spacing of grants to one bank has no message of its own. Within
-- it the hub sees ev_req fall for the previous grant and the bank reads the
-- previous row, so the hub grants only on a request raised after that fall and
-- only while the bank is not reading.
rule "hub grants an eviction"
  hub[b].request_seen & !hub[b].drop_owed &
  !banks[b].sending &
  gather_rows() + granted_count() < GATHER_ROWS &
  staging_credits > 0 &
  !marker_waiting()
==>
begin
  hub[b].rows_owed := hub[b].rows_owed + 1;
  hub[b].drop_owed := true;
  banks[b].grant_wire := true;
  staging_credits := staging_credits - 1;
end;

endruleset;

rule "hub queues the marker for the update side"
  marker_armed &
  (forall b: Bank do !hub[b].marker_hold endforall)
==>
var r: Row;
begin
  marker_armed := false;
  undefine r;
  push_gather(true, r);
end;

-- The row's staging credit was spent at its grant
rule "hub forwards the gather head"
  gather_count > 0
==>
var g: GatherEntry;
var free: 0..STAGING_ROWS;
begin
  g := gather[0];
  for i := 0 to GATHER_ROWS-1 do
    if i + 1 < gather_count then
      gather[i] := gather[i+1];
    endif;
  endfor;
  undefine gather[gather_count - 1];
  gather_count := gather_count - 1;

  -- update side takes the row or marker
  if g.marker then
    if update_marker then error "second marker before the first completed"; endif;
    update_marker := true;
    for i: Staging do
      staging[i].pre_marker := staging[i].valid;
    endfor;
  else
    free := STAGING_ROWS;
    for i: Staging do
      if !staging[i].valid & i < staging_rows then free := i; endif;
    endfor;
    if free = STAGING_ROWS then error "row with no free staging row"; endif;
    staging[free].valid := true;
    staging[free].row := g.row;
    staging[free].pre_marker := false;
  endif;
end;

-- Update partition

-- Retire covers the AXI read, the lanes and the write response in any order
ruleset i: Staging do
rule "update retires a row"
  staging[i].valid
==>
var r: Row;
begin
  r := staging[i].row;
  if r.first != applied[r.key] then
    error "rows of a key applied out of link order";
  endif;
  applied[r.key] := applied[r.key] + r.count;
  if banks[r.bank].release_count = RELEASE_DEPTH then
    error "release FIFO overflow";
  endif;
  banks[r.bank].releases[banks[r.bank].release_count] := r.way;
  banks[r.bank].release_count := banks[r.bank].release_count + 1;
  staging[i].valid := false;
  undefine staging[i].row;
  staging[i].pre_marker := false;
  if staging_credits = staging_rows then
    error "staging credit beyond the staging rows";
  endif;
  staging_credits := staging_credits + 1;
end;
endruleset;

rule "update completes the marker"
  update_marker &
  (forall i: Staging do !staging[i].pre_marker endforall)
==>
begin
  for k: Key do
    if applied[k] < marker_boundary[k] then
      error "marker completed before an earlier row retired";
    endif;
  endfor;
  update_marker := false;
  marker_outstanding := false;
end;

-- Properties

invariant "every row accounted exactly once"
  forall k: Key do rows_held(k) = sent[k] endforall;

invariant "one table entry per key"
  forall b: Bank do forall w: Way do forall v: Way do
    (w != v & banks[b].table[w].state != FREE & banks[b].table[v].state != FREE)
      -> banks[b].table[w].key != banks[b].table[v].key
  endforall endforall endforall;

invariant "one open sum per key"
  forall b: Bank do forall s: Slot do forall t: Slot do
    (s != t & banks[b].slots[s].allocated & banks[b].slots[t].allocated &
     !banks[b].slots[s].evicting & !banks[b].slots[t].evicting)
      -> banks[b].slots[s].key != banks[b].slots[t].key
  endforall endforall endforall;

invariant "one row per key outside its bank"
  forall k: Key do rows_outside(k) <= 1 endforall;

invariant "entries and slots agree"
  forall b: Bank do forall w: Way do
    (banks[b].table[w].state = MERGING ->
       (banks[b].slots[banks[b].table[w].slot].allocated &
        banks[b].slots[banks[b].table[w].slot].way = w &
        banks[b].slots[banks[b].table[w].slot].key = banks[b].table[w].key &
        !banks[b].slots[banks[b].table[w].slot].held &
        !banks[b].slots[banks[b].table[w].slot].evicting)) &
    (banks[b].table[w].state = FLIGHT_HELD ->
       (banks[b].slots[banks[b].table[w].slot].allocated &
        banks[b].slots[banks[b].table[w].slot].way = w &
        banks[b].slots[banks[b].table[w].slot].held &
        banks[b].in_flight[w])) &
    (banks[b].table[w].state = FLIGHT -> banks[b].in_flight[w]) &
    (banks[b].table[w].state = FREE -> !banks[b].in_flight[w])
  endforall endforall;

invariant "intake credits conserved"
  forall b: Bank do
    hub[b].credits + banks[b].intake_count = INTAKE_DEPTH
  endforall;

invariant "staging credits conserved"
  staging_credits + granted_count() + gather_rows() + staged_rows() = staging_rows;

liveness "the system can drain to idle" system_idle();

-- Collisions the run must reach
cover "a row merges into a held sum"
  exists b: Bank do exists s: Slot do
    banks[b].slots[s].allocated & banks[b].slots[s].held & banks[b].slots[s].count = 2
  endexists endexists;
cover "two rows of a key wait to be merged"
  exists b: Bank do banks[b].merge_count = 2 & banks[b].merges[0].slot = banks[b].merges[1].slot endexists;
cover "a slot is selected while a row merges into it"
  exists b: Bank do exists s: Slot do
    banks[b].slots[s].allocated & banks[b].slots[s].evicting & banks[b].slots[s].pending > 0
  endexists endexists;
cover "a full set stalls the head row"
  exists b: Bank do set_full_stall(b) endexists;
cover "a request waits for a staging credit"
  exists b: Bank do hub[b].request_seen & !hub[b].drop_owed & staging_credits = 0 &
    gather_rows() + granted_count() < GATHER_ROWS endexists;
cover "a request waits while the marker waits"
  exists b: Bank do hub[b].request_seen & !hub[b].drop_owed & staging_credits > 0 &
    gather_rows() + granted_count() < GATHER_ROWS & marker_waiting() endexists;
cover "a bank requests its next row while the granted row is still on its way"
  exists b: Bank do hub[b].request_seen & !hub[b].drop_owed & hub[b].rows_owed > 0 endexists;
cover "a bank is granted again before its previous row has reached the hub"
  exists b: Bank do hub[b].rows_owed = 2 endexists;
cover "a marker drain waits for a held sum"
  exists b: Bank do banks[b].draining & exists s: Slot do banks[b].slots[s].held endexists endexists;
