Run 018: workload with three copies of each key
===============================================

The second throughput run, ``+test=workload_three +seed=12``, sends 2,304 rows
back to back as the workload run does, but with every key three times, its
later copies within 32 rows of the first. It measures the same window, the
first beats of rows 256 to 2304, and prints
``intake_cycles_per_row_three_copies``. Two thirds of its rows merge, so the
update side has a wide margin and the run shows what the banks take alone. Both
runs pass, with every write burst checked by the scoreboard.

The profile monitor and the intake model were run on both, each with
``+profile`` and ``+trace`` and the model's three bank options.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload, seed 1
     - Three copies, seed 12
   * - Intake cycles a row
     - 8.274
     - 8.313
   * - Distinct keys, merged rows, allocating rows in the window
     - 1,028, 1,025, 1,023
     - 688, 1,373, 675
   * - Update bound, 16 cycles for each allocating row
     - 7.992
     - 5.273
   * - Update lanes busy
     - 0.969
     - 0.641
   * - Gather output empty
     - 3.6%
     - 37.6%
   * - Hub waiting for a bank's credit (banks 0 to 3)
     - 5.2, 4.9, 5.0, 6.2%
     - 6.2, 5.6, 5.4, 7.2%
   * - Waited-for bank merging, stalled by an eviction read, new row waiting
       for the lanes, new row writing, looking up only
     - 52, 16, 13, 15, 2%
     - 74, 10, 8, 9, 0%
   * - Model, ideal bank, stall as today, interleaved eviction reads
     - 8.113, 8.275, 8.115
     - 8.180, 8.313, 8.180

Cause
-----

The goal of 8.0 is missed with the update lanes idle a third of the time, and
the banks therefore bind alone. The four banks together could merge two rows
every 8 cycles, but the keys hash to banks at random, and a short run of rows
to one bank fills its 16-beat queue and then the shared ingress buffer. That
bank then merges at two cycles a beat while the link waits. With most rows
merging, the bank is merging in 74% of the cycles in which the hub waits for
it.

The model's stall option gives the bench's figure on both traces and the same
merged rows, and on the workload trace its first-beat cycles stay within 19
cycles of the bench's over the 2,304 rows. A change of 10 cycles in its AXI
round trip, or of 16 in its write time, moves the figure by up to 0.03, which
is its accuracy. Without eviction stalls the model gives 8.18, so the stalls
cost about 0.13 cycles a row in this run and the rest comes from merges at two
cycles a beat meeting bursts of rows to one bank.

Checks and what was not run
---------------------------

All twelve bench runs pass in Verilator and in the four-state simulator, which
gives 8.271 and 8.312 for the two figures. The profile monitor passes in both
simulators on both workloads. With one probe pointed at a register without a
reset, it failed the run with ``BENCH FAIL`` in the four-state simulator at the
first check after reset. The sign-off command does not run ``workload_three``,
so it has not been run on a netlist.
