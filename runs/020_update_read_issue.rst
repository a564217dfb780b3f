Run 020: update side, why the lanes idle
========================================

After run 019 the banks alone no longer held the workload back, and the
figure stood at 8.133 cycles a row against a floor of 7.992 that the staging
macros set (*Nereid-EGU specification*, section Throughput). This attempt reads
why the update lanes still idle and removes the cause that lies in the update
partition. The figures come from ``make profile`` and ``make intake-model`` at
the named commits.

Cause
-----

The update lanes were busy in 98.6% of the window and idle for 232 cycles. The
profile monitor classes each idle cycle by the first cause that holds.

.. list-table::
   :header-rows: 1

   * - Cause of an idle lane cycle
     - Share, 7119046
   * - Read data of a row staged less than one AXI round trip before
     - 91.4%
   * - Gather empty, gather pacing, no staging credit, gather arbitration
     - 0%
   * - Read issue, write buffer full
     - 0%
   * - Other (the lanes' start of a row)
     - 8.6%

No staging credit, grant or write response held anything up. The lanes waited
because the next row reached the staging only just before they needed it, so
its read had not returned. The partition issued that read only once the row's
last beat was staged, 14 cycles after its first.

Fix
---

The read is now issued in the cycle after the row's first beat is staged, from
an address that is recorded in the row table at that beat, so the read runs
while the other seven beats arrive. The row's location and marker count are
still recorded with its last beat. A failed read cannot end before its row is
staged, because the lanes take R beats only for a staged row and the R buffer
holds four, and an assertion in the retirement checks it. The update
partition's unit testbench now checks that no read is issued before its row's
first beat.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 7119046
     - After, bd46bf8
   * - ``intake_cycles_per_row``
     - 8.133
     - 8.123
   * - ``intake_cycles_per_row_three_copies``
     - 8.190
     - 8.190
   * - Update lanes busy
     - 0.986
     - 0.987
   * - Update lanes idle
     - 232 cycles
     - 212 cycles
   * - Idle waiting for a recent row's read data
     - 91.4%
     - 92.0%
   * - AXI write bursts in the window
     - 1,027
     - 1,026
   * - Link idle
     - 272 cycles
     - 251 cycles

What binds
----------

The figure is now the floor plus what the update side loses. Over the window
of 16,635 cycles the update side performed 1,026 updates of 16 cycles, which
is 16,416 cycles, and idled for 212. The split of the gap between 8.274 and
the floor of 7.992 is then:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles a row
   * - Eviction reads stalling merges in the banks, removed in run 019
     - 0.141
   * - The update side's reads, removed here
     - 0.010
   * - Update lanes idle while the next row's read is on its way
     - 0.104
   * - Three more updates in the window than its rows produce
     - 0.023
   * - The rest, 7 cycles of the window
     - 0.004
   * - Floor, 1,023 updates of 16 cycles
     - 7.992

The lanes idle when no evicted row has been staged far enough ahead. The banks
evict only when a bank runs low on free slots, so the supply of evicted rows
follows the arrival of new keys. After a stretch in which the link waits for a
bank (the link was idle for 251 cycles, in two thirds of them with the hub
waiting for a bank's credits) fewer new keys have come, and the staging runs
nearly dry. A bench run with a higher low-water mark, which evicts sooner,
showed the other side of that choice. At 6 it gave 8.126 with 1,031 updates in
the window, at 8 it gave 8.165 with 1,045, the lanes then busy 99.2% and 100%.
Evicting early turns merges into extra updates, which cost more than the idle
cycles they fill. Those runs were first made on a scratch copy of the bench.
The workload run now takes ``+low_water=N`` for such a study (default 4, at
which the goal is judged), and ``egu_tb +test=workload +profile +low_water=6``
(and 8) on the bench that ``make bench-verilator`` builds gives the same
figures.

The goal of 8.0 is 16 cycles above the floor over the whole window. The update
side would have to work every cycle of the window, and the window would have to
hold no update of an earlier row, which the measured 1,026 updates already
exceed. The goal is therefore not reachable with this workload at the rate that
the staging macros allow, and it stays in the pending list at 8.123.

Checks
------

All twelve bench runs, the update partition's unit testbench and its lane
testbench pass at bd46bf8.
