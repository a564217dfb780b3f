#!/usr/bin/env python3
# Intake cycle model

import argparse
import collections
import sys

WINDOW_FIRST = 255
WINDOW_END = 2303
BEATS = 8
SLOTS = 16
LINK_CREDITS = 16
BANK_CREDITS = 16
STAGING_ROWS = 32

# Times are clock edges. A decision at edge t sees only registers loaded at
# edges before t, so each delay below counts edges between two registers.
LINK_TO_DISPATCH = 2
DISPATCH_TO_QUEUE = 3
POP_TO_CREDIT = 3
LOOKUP_CYCLES = 10
LANES_AFTER_MERGE = 8
MERGE_TO_DONE = 8
GRANT_TO_PENDING = 2
READ_TO_GATHER = 3
READ_TO_SLOT_FREE = 2
GATHER_TO_STAGED = 3
RETIRE_TO_CREDIT = 3
RETIRE_TO_RELEASE = 6

OPTIONS = {
    "ideal": "ideal bank, eviction reads cost merges nothing",
    "stall": "eviction reads stall merges for 8 cycles, as the bank did before run 019",
    "interleave": "eviction reads take the read cycles that merges leave free",
}


def key_bank(key):
    return (key ^ (key >> 7) ^ (key >> 14) ^ (key >> 21)) & 3


class Bank:
    def __init__(self, rows, keys, option, low_water):
        self.rows = collections.deque(rows)
        self.keys = keys
        self.option = option
        self.low_water = low_water
        self.queue = collections.deque()
        self.key_edge = {}
        self.table = {}
        self.slots = [None] * SLOTS
        self.age = 0
        self.merged = {}
        self.credit_returns = collections.Counter()
        self.lookup_row = None
        self.lookup_wait = False
        self.row = None
        self.row_end = None
        self.last_issue = -100
        self.done = []
        self.low_water_active = False
        self.selected = None
        self.send_order = collections.deque()
        self.ev_req = None
        self.eviction = None
        self.releases = collections.deque()

    def step(self, t):
        # Take the registers as they stand before this edge
        if self.row is not None and self.row_end is not None and t > self.row_end:
            self.row = None
        for item in [item for item in self.done if item[0] < t]:
            self.slots[item[1]]["pending"] -= 1
            self.done.remove(item)
        lookup_was_active = self.lookup_row is not None
        selected_before = self.selected
        previous_issue = self.last_issue
        free_count = sum(1 for slot in self.slots if slot is None or slot["evicting"])

        # Request the gather once the oldest selected row is written FLIGHT and complete
        if self.ev_req is None and self.eviction is None and self.send_order:
            head = self.slots[self.send_order[0]]
            if head["flight_written"] and head["pending"] == 0:
                self.ev_req = t

        # Decide the lookup once the previous data phase is over, then move the data phase on
        if lookup_was_active and t >= self.lookup_start + LOOKUP_CYCLES and self.row is None:
            self.decide(t)
        if self.row is not None and self.row_end is None:
            self.data_phase(t)
        self.evict_reads(t, previous_issue)

        # Give the table port to the FLIGHT write, then a release, then a new lookup
        if not lookup_was_active:
            if self.selected is not None:
                slot = self.slots[self.selected]
                self.table[slot["key"]] = ("FLIGHT", None)
                slot["flight_written"] = True
                self.selected = None
            elif self.releases and self.releases[0][0] < t:
                self.release(self.releases.popleft()[1])
            elif self.rows and not self.lookup_wait and self.key_edge.get(self.rows[0], t) < t:
                self.lookup_row = self.rows[0]
                self.lookup_start = t

        # Select the oldest MERGING slot while free and evicting slots are at or under the low water
        if selected_before is None and self.selected is None and self.low_water_active:
            candidates = [i for i, slot in enumerate(self.slots) if slot and not slot["held"] and not slot["evicting"]]
            if candidates:
                oldest = min(candidates, key=lambda i: self.slots[i]["age"])
                self.slots[oldest]["evicting"] = True
                self.selected = oldest
                self.send_order.append(oldest)
        self.low_water_active = free_count <= self.low_water

    def decide(self, t):
        row = self.lookup_row
        key = self.keys[row]
        entry = self.table.get(key)
        self.lookup_row = None
        free = [i for i in range(SLOTS) if self.slots[i] is None]
        if entry is not None and entry[0] in ("MERGING", "HELD"):
            merge = True
            index = entry[1]
        elif free:
            merge = False
            index = free[0]
            held = entry is not None
            self.slots[index] = {"key": key, "age": self.age, "pending": 0, "held": held,
                                 "evicting": False, "flight_written": False}
            self.age += 1
            self.table[key] = ("HELD" if held else "MERGING", index)
        else:
            self.lookup_wait = True
            return
        self.slots[index]["pending"] += 1
        self.rows.popleft()
        self.merged[row] = merge
        self.row = row
        self.row_end = None
        self.merge = merge
        self.beat = 0
        self.slot = index
        self.next_issue = t

    def data_phase(self, t):
        head = self.queue[0] if self.queue else None
        if head is None or head[0] != self.row or head[2] >= t:
            return

        # Write a new row a beat a cycle, once the last merge has left the lanes
        if not self.merge:
            if t < self.last_issue + LANES_AFTER_MERGE:
                return
            self.queue.popleft()
            self.credit_returns[t + POP_TO_CREDIT] += 1
            self.beat += 1
            if self.beat == BEATS:
                self.row_end = t
                self.done.append((t + 1, self.slot))
            return

        # Read a merging beat every two cycles, and pop it a cycle later
        if t < self.next_issue or self.merge_blocked(t):
            return
        self.queue.popleft()
        self.credit_returns[t + 1 + POP_TO_CREDIT] += 1
        self.last_issue = t
        self.next_issue = t + 2
        self.beat += 1
        if self.beat == BEATS:
            self.row_end = t + 1
            self.done.append((t + MERGE_TO_DONE, self.slot))

    def merge_blocked(self, t):
        eviction = self.eviction
        if self.option != "stall" or eviction is None or t <= eviction["pending"]:
            return False
        return eviction["go"] is None or t <= eviction["go"] + BEATS - 1

    def granted(self, edge, row):
        index = self.send_order.popleft()
        self.ev_req = None
        self.eviction = {"slot": index, "pending": edge + GRANT_TO_PENDING, "go": None, "reads": 0, "free": None,
                         "row": row}
        row["key"] = self.slots[index]["key"]

    def evict_reads(self, t, previous_issue):
        eviction = self.eviction
        if eviction is None:
            return
        if eviction["free"] is not None:
            if t >= eviction["free"]:
                self.slots[eviction["slot"]] = None
                self.eviction = None
                self.lookup_wait = False
            return
        if t <= eviction["pending"]:
            return

        # In the stall option the reads start once no merge beat holds the read data, and then run back to back
        if self.option == "stall":
            if eviction["go"] is None:
                if previous_issue == t - 1:
                    return
                eviction["go"] = t
        elif self.option == "interleave" and self.last_issue == t:
            return
        eviction["reads"] += 1
        eviction["row"]["arrivals"].append(t + READ_TO_GATHER)
        if eviction["reads"] == BEATS:
            eviction["free"] = t + READ_TO_SLOT_FREE

    def release(self, key):
        state, index = self.table[key]
        if state == "HELD":
            self.table[key] = ("MERGING", index)
            self.slots[index]["held"] = False
        else:
            del self.table[key]


class Gather:
    def __init__(self, update):
        self.update = update
        self.rows = collections.deque()
        self.last = None
        self.committed = 0
        self.credits = STAGING_ROWS
        self.credit_returns = collections.Counter()
        self.last_read = -10
        self.priority = 3

    def step(self, t, banks):
        # Grant one requesting bank in turn, after the fourth beat of the row before, with room and a credit
        requests = [b for b, bank in enumerate(banks) if bank.ev_req is not None and bank.ev_req <= t - 2]
        spaced = self.last is None or sum(1 for edge in self.last["arrivals"] if edge <= t - 2) >= 4
        if requests and spaced and self.committed <= BEATS and self.credits > 0:
            chosen = next(b for b in turn_order(self.priority, len(banks)) if b in requests)
            self.priority = chosen
            self.last = {"bank": banks[chosen], "arrivals": [], "sent": 0}
            banks[chosen].granted(t, self.last)
            self.rows.append(self.last)
            self.committed += BEATS
            self.credits -= 1

        # Forward one beat every two cycles, a whole row at a time in grant order
        if self.rows and self.last_read < t - 1:
            head = self.rows[0]
            sent = head["sent"]
            if sent < len(head["arrivals"]) and head["arrivals"][sent] <= t - 2:
                head["sent"] = sent + 1
                self.committed -= 1
                self.last_read = t
                if head["sent"] == BEATS:
                    self.rows.popleft()
                    if self.last is head:
                        self.last = None
                    self.update.staged(t + GATHER_TO_STAGED, head["bank"], head["key"], self)

        self.credits += self.credit_returns.pop(t, 0)


class Update:
    def __init__(self, read_cycles, write_cycles):
        self.read_cycles = read_cycles
        self.write_cycles = write_cycles
        self.lanes_free = 0
        self.last_retire = 0
        self.busy = []

    def staged(self, edge, bank, key, gather):
        # Start the lanes once the weights are back, 16 cycles a row, and retire in order
        start = max(self.lanes_free, edge + self.read_cycles)
        self.lanes_free = start + 16
        self.busy.append((start, start + 16))
        retire = max(start + 16 + self.write_cycles, self.last_retire + 1)
        self.last_retire = retire
        gather.credit_returns[retire + RETIRE_TO_CREDIT] += 1
        bank.releases.append((retire + RETIRE_TO_RELEASE, key))


def turn_order(last, count):
    return [(last + offset) % count for offset in range(1, count + 1)]


def run(keys, option, read_cycles, write_cycles, low_water):
    bank_of = [key_bank(key) for key in keys]
    banks = [Bank([r for r in range(len(keys)) if bank_of[r] == b], keys, option, low_water) for b in range(4)]
    update = Update(read_cycles, write_cycles)
    gather = Gather(update)

    beats = [(row, beat) for row in range(len(keys)) for beat in range(BEATS)]
    next_beat = 0
    link_credits = 0
    credit_pending = LINK_CREDITS
    grad_credit = False
    dispatched_before = 0
    arriving = collections.deque()
    orders = [collections.deque() for _ in banks]
    bank_credits = [BANK_CREDITS] * len(banks)
    writes = collections.defaultdict(list)
    read_priority = 3
    first_edge = {}

    t = 0
    while any(bank.rows for bank in banks) or next_beat < len(beats):
        t += 1
        if t > 40 * len(keys) + 10000:
            raise RuntimeError(f"no progress by edge {t}")

        # Write the beats dispatched three edges ago into the intake queues
        for bank_index, row, beat in writes.pop(t, []):
            banks[bank_index].queue.append((row, beat, t))
            if beat == 0:
                banks[bank_index].key_edge[row] = t

        # Return link credits one a cycle, and send a beat while a credit is held
        if grad_credit:
            link_credits += 1
        grad_credit = credit_pending > 0
        credit_pending += dispatched_before - (1 if credit_pending > 0 else 0)
        if link_credits > 0 and next_beat < len(beats):
            row, beat = beats[next_beat]
            if beat == 0:
                first_edge[row] = t
            arriving.append((t + LINK_TO_DISPATCH, row, beat))
            next_beat += 1
            link_credits -= 1

        # Read one buffered beat, taking the banks in turn, and bypass a beat whose bank order is empty
        dispatched = 0
        was_empty = [not order for order in orders]
        requests = [b for b in range(len(banks)) if orders[b] and orders[b][0][0] < t and bank_credits[b] > 0]
        if requests:
            chosen = next(b for b in turn_order(read_priority, len(banks)) if b in requests)
            read_priority = chosen
            _, row, beat = orders[chosen].popleft()
            bank_credits[chosen] -= 1
            writes[t + DISPATCH_TO_QUEUE].append((chosen, row, beat))
            dispatched += 1
        if arriving and arriving[0][0] == t:
            _, row, beat = arriving.popleft()
            bank_index = bank_of[row]
            if was_empty[bank_index] and bank_credits[bank_index] > 0:
                bank_credits[bank_index] -= 1
                writes[t + DISPATCH_TO_QUEUE].append((bank_index, row, beat))
                dispatched += 1
            else:
                orders[bank_index].append((t, row, beat))
        dispatched_before = dispatched

        for bank in banks:
            bank.step(t)
        gather.step(t, banks)
        for b, bank in enumerate(banks):
            bank_credits[b] += bank.credit_returns.pop(t, 0)

    merged = {row: flag for bank in banks for row, flag in bank.merged.items()}
    return first_edge, merged, update.busy


def read_trace(path):
    keys = []
    cycles = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or int(fields[0]) != len(keys):
                sys.exit(f"{path}:{number}: expected 'position key bank cycle' in order, found: {line.strip()}")
            key = int(fields[1], 16)
            if key_bank(key) != int(fields[2]):
                sys.exit(f"{path}:{number}: bank {fields[2]} does not match the hash of key {fields[1]}")
            keys.append(key)
            cycles.append(int(fields[3]))
    if len(keys) <= WINDOW_END:
        sys.exit(f"{path}: {len(keys)} rows, the window needs {WINDOW_END + 1}")
    return keys, cycles


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the intake, from a workload row trace")
    parser.add_argument("trace")
    parser.add_argument("--bank", choices=list(OPTIONS) + ["all"], default="all")
    parser.add_argument("--read-cycles", type=int, default=34, help="AXI read round trip, staged row to weights")
    parser.add_argument("--write-cycles", type=int, default=32, help="end of a row in the lanes to its retirement")
    parser.add_argument("--low-water", type=int, default=4)
    arguments = parser.parse_args()

    keys, cycles = read_trace(arguments.trace)
    window = range(WINDOW_FIRST, WINDOW_END)
    distinct = len({keys[row] for row in window})
    bench = (cycles[WINDOW_END] - cycles[WINDOW_FIRST]) / len(window)
    print(f"intake model: an estimate at beat level, not a simulation of the RTL; {len(keys)} rows from "
          f"{arguments.trace}, whose bench figure is {bench:.3f}")
    print(f"intake model: AXI read {arguments.read_cycles} cycles, write to retirement {arguments.write_cycles} "
          f"cycles, low water {arguments.low_water}; conflict-table sets and markers are not modeled")

    for option in list(OPTIONS) if arguments.bank == "all" else [arguments.bank]:
        first_edge, merged, busy = run(keys, option, arguments.read_cycles, arguments.write_cycles,
                                       arguments.low_water)
        start = first_edge[WINDOW_FIRST]
        end = first_edge[WINDOW_END]
        merges = sum(1 for row in window if merged[row])
        updates = len(window) - merges
        lanes = sum(max(0, min(stop, end) - max(begin, start)) for begin, stop in busy) / (end - start)
        print(f"MODEL {option}: {OPTIONS[option]}")
        print(f"MODEL {option} intake_cycles_per_row {(end - start) / len(window):.3f} (estimate), "
              f"update lanes busy {lanes:.3f}")
        print(f"MODEL {option} update bound {16 * updates / len(window):.3f} cycles a row: {updates} updates, "
              f"{distinct} distinct keys, {merges} merged rows of {len(window)}")


if __name__ == "__main__":
    main()
