Run 010: workload throughput, lookup overlap
============================================

The workload run (``+test=workload``) measured ``intake_cycles_per_row`` at
9.156 against the goal of at most 8.0, with 1,150 of its 1,152 key pairs
merged. The bench's profile monitor (``make profile``) counts, over rows 256 to
2304, where each stage spends its cycles. The Before column comes from the same
monitor bound into the bench of commit 614f86e, the parent of the fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Link beats a cycle
     - 0.874
     - 0.967
   * - Hub waiting for a bank's credit (banks 0 to 3)
     - 11.5, 13.5, 8.9, 13.5%
     - 5.2, 4.9, 5.0, 6.2%
   * - Bank looking up, with no row in its data phase, while the hub waits
       for it
     - 36.4%
     - 2.0%
   * - Gather output empty
     - 13.7%
     - 3.6%
   * - Update lanes busy
     - 0.873
     - 0.969
   * - ``intake_cycles_per_row`` (seed 1)
     - 9.156
     - 8.274

Cause
-----

The hub, the gather and the update partition met their specified rates in
both runs. The update lanes idled almost only while a row that had reached staging
less than one AXI read round trip earlier waited for its weights. No staging
credit, write buffer or slow read held anything up. The bank started a lookup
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

Every one of the 562 idle link cycles in the window has the ingress buffer 10
or more entries full. In 72% of them a bank has a beat waiting and no credit
for it. The bank that the hub waits for spends 52% of those cycles merging at
two cycles a beat, 16% with merges stalled by eviction reads, 13% with a new
row waiting for the last merge to leave the lanes, 15% writing a new row and 2%
looking up with no row in its data phase. The intake model (``make
intake-model``) on the same rows gives 8.113 with an ideal bank, 8.275 with
eviction reads stalling merges as they do today and 8.115 with eviction reads
interleaved with merges.

The update side is at its limit. This workload produces 1,154 updates for 2,304
rows, which at 16 cycles an update needs 8.014 cycles a row over the run. In
the window, 1,023 of the 2,048 rows allocate a slot, a bound of 7.992. Measured
in simulation, doubling the ingress buffer and link credits gave 8.068,
doubling the bank queue and its credits 8.069, and both 8.027, with the update
lanes then 99.8% busy. The link credits and queue depths are fixed by the
specification, and the update rate of one row in 16 cycles has no margin at
half the rows merging, so the goal is not met at the planned sizes. The miss
stands in the pending list with its figure.
