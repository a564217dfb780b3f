Workload throughput: lookup overlap
===================================

The workload run (``+test=workload``) measured ``intake_cycles_per_row`` at
9.156 against the goal of at most 8.0, with 1,150 of its 1,152 key pairs
merged. A monitor bench built outside the repository counted, over rows 256 to
2304, where each stage spent its cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Link beats a cycle
     - 0.874
     - 0.967
   * - Hub waiting for a bank's credit (banks 0 to 3)
     - 11, 13, 9, 13%
     - 5, 5, 5, 6%
   * - Bank only looking up while the hub waits for it
     - 43%
     - 10%
   * - Gather output empty
     - 12.6%
     - 3.2%
   * - Update lanes busy
     - 0.873
     - 0.969
   * - ``intake_cycles_per_row`` (seed 1)
     - 9.156
     - 8.274

Cause
-----

The hub, the gather and the update partition met the plan in both runs: the
update lanes idled only when the gather had no row to pass on, and no AXI
channel, staging credit or release held anything up. The bank started a lookup
only after the previous row had popped its last beat, so each row cost about 10
lookup cycles plus 8 (new row) or 16 (merging row). When several rows in a row
went to one bank its queue and then the shared ingress buffer filled, and the
link ran out of credits.

Fix
---

The next row's lookup now starts as soon as its key is queued and holds its
decision, with the table port, until the previous data phase ends, so one row
is decided at a time and no other write reaches the table during a lookup. A
new row's first write may follow the last merge write by one cycle. The 4-cycle
and 3-cycle latencies are unchanged. All ten bench runs and the latency
simulation pass before and after.

What binds now
--------------

Every remaining idle link cycle has the ingress buffer 10 or more entries full,
held by one bank out of credits. That bank spends about half of those cycles
merging at two cycles a beat, 17% with merges stalled by eviction reads, 9% with
a new row waiting for the last merge write and 10% looking up (11 cycles against
8 for a new row). A cycle model of the same rows gives 8.01 with an ideal bank
and 8.21 once eviction stalls are added.

The update side is exactly at its limit: this workload produces 1,154 updates
for 2,304 rows, which at 16 cycles an update needs 8.014 cycles a row over the
run. Measured in simulation, doubling the ingress buffer and link credits gave
8.068, doubling the bank queue and its credits 8.069, and both 8.027, with the
update lanes then 99.8% busy. The link credits and queue depths are fixed by
the specification, and the update rate of one row in 16 cycles has no margin at
half the rows merging, so the goal is not met at the planned sizes. The miss
stands in the pending list with its figure.
