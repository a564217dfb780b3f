Run 019: bank throughput, eviction reads between merge reads
============================================================

Run 010 left the workload at 8.274 cycles a row. Its profile showed the banks
stalling bursts of rows, and one cause stood out in the intake model: an
eviction took the partial sums' read port for eight consecutive cycles while
the merges waited. This attempt removes that stall and looks at the other bank
causes that the profile names.

Every figure below comes from the bench at the named commit. The profile lines
are printed by ``make profile`` (``+test=workload +profile``), the three-copy
run's by the same binary with ``+test=workload_three +seed=12 +profile``, and
the model figures by ``make intake-model`` or by ``scripts/intake_model.py``
on the ``TRACE`` lines that ``+trace`` prints.

Cause
-----

A merging beat was read once and the lanes took it in two steps from the read
data, which the register file holds until its next read. The read port was
therefore idle every second cycle but could not be used, and an eviction stalled
the merges for its eight reads. On the trace of the workload run the model gives
8.275 with that stall and 8.115 without it.

Fix
---

* An operand register holds the read data for the lanes' second step, so the
  read port is free between merge reads.
* An eviction reads one beat every two cycles at fixed times after its grant,
  and merge reads take the cycles between. A merge read that falls on an
  eviction cycle waits one cycle.
* The bank sends beat k of a row in cycle g + 3 + 2k after the grant is in its
  pin register. The hub's gather now has two row buffers and writes each
  arriving beat into the buffer whose row is due in that cycle. Two rows can
  then arrive interleaved, one on even and one on odd cycles, which keeps the
  gather's rate of two rows in 16 cycles after a pause.
* A bank offers its next row as soon as a grant is taken, and the hub grants it
  again 16 cycles later, so one bank alone still sends a row every 16 cycles.

The changed sections of the specification were given, with the requirements, to
a reviewer who had no part in the change. The seven findings are R17 to R23 in
*Nereid-EGU design review*. Four were ambiguities of the text that one reading
breaks (a second grant on a stale request, a grant rule stated on arrivals, a
marker that waits too early, and the end of a data phase), and the text now
states the rules on grant times and cycles. The other three were a slow single
bank (21 cycles a row, now 16), the three-lane rate and two stale derivations.

The lookup and the new row's first write were read as well. A new row's first
write already directly follows the last merge write. What it waits for is the
lanes' drain of about six cycles, because the register files have one write
port. The lookup binds only where two allocating rows follow each other in one
bank, and after the change it was only looking up in 3% of the cycles in which
the hub waited for a bank. Neither was changed.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 8558861
     - After, 7119046
   * - ``intake_cycles_per_row``
     - 8.274
     - 8.133
   * - ``intake_cycles_per_row_three_copies``
     - 8.313
     - 8.190
   * - Link beats a cycle
     - 0.967
     - 0.984
   * - Hub waiting for a bank's credit (banks 0 to 3)
     - 5.2, 4.9, 5.0, 6.2%
     - 3.3, 2.9, 3.2, 4.3%
   * - Waited-for bank merging, stalled by an eviction read, new row waiting
       for the lanes, new row writing, looking up only, no room
     - 52, 16, 13, 15, 2, 2%
     - 56, 1.4, 16, 21, 3, 3%
   * - Gather output empty
     - 3.6%
     - 0.8%
   * - Update lanes busy
     - 0.969
     - 0.986
   * - Model on the workload trace, the RTL's bank option
     - 8.275 (stall)
     - 8.115 (interleave)

In the three-copy run the banks are merging in 80% of the cycles in which the
hub waits for them, against 74% before. The model gives 8.180 for that trace
with interleaved reads, and the bench 8.190.

All twelve bench runs pass. In its frozen outline the bank has setup slack of
+141 ps and hold slack of +8.2 ps at its final stage (commit bd46bf8,
``make all``). Synthesis gives 16,521 cells against 16,415 before, mostly the
128 bits of the operand register that the lanes read, since synthesis removes
the unused half.

What binds next
---------------

In the workload run the update lanes are now 98.6% busy and the remaining gap
lies at the update side (run 020). In the three-copy run the banks bind alone.
Bursts of rows to one bank fill its queue and the shared ingress
buffer while it merges at two cycles a beat, which four lanes cannot shorten.

Not run
-------

The bank and hub unit testbenches in ``tests/bank`` and ``tests/top`` were
written for the old eviction protocol and failed on it after this change. They
are brought in line in a later commit.
