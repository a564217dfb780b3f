Run 021: make signoff from a clean checkout
===========================================

``make signoff`` was run on 2026-12-21 in a fresh clone of commit aec3e3c, with
``build/`` linked to an empty folder. It synthesized and laid out every level
in its frozen outline, wrote the hand-off views, ran the sign-off command on
the two partitions side by side and then on the top, each with ``--record``,
and then each of the project's checks with its failing case. The whole run took
75 minutes. Its recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS egu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3174 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.123 (at most 8) [open: ...]
   SIGNOFF OPEN nereid_egu (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: not signed off: signoff:nereid_egu(OPEN)

The top is open on the intake goal alone, after the attempts of runs 010, 019
and 020, with its figure and cause in ``signoff/pending``. The die-area goals
that hold the frozen outlines pass at every level. The lock check reads
"not applicable" in this run because a clone elsewhere has no copy of the
locked limits beside it. In the working checkout ``signoff lock`` reads
LOCK PASS.

A first clean run of commit c6ebd9c failed hold at FF in the update partition
(-3.05 ps on ten ``ev_data`` input registers, where the flow's final report
read +3.5 ps). It was stopped, the hold repair margin was raised from 10 to
20 ps at every level (commit aec3e3c), and this run was started again from an
empty folder. The higher margin adds hold buffers: on the same netlist the
bank's placed cells went from 20,408 to 22,577.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``egu_bank``
     - ``egu_update``
     - ``nereid_egu``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN, the intake goal
   * - Setup slack, SS
     - +153.8 ps
     - +161.7 ps
     - +223.9 ps
   * - Hold slack, worst corner
     - +16.9 ps
     - +7.9 ps
     - +15.5 ps
   * - Clock skew
     - 24.3 ps
     - 19.6 ps
     - 23.9 ps
   * - Power at SS, workload
     - 29.9 mW
     - 12.5 mW
     - 138.5 mW, partitions included
   * - Static IR drop
     - 0.386%
     - 0.247%
     - 1.01% on VDD, 1.11% on VSS
   * - Coverage, lines and branches
     - 99.4%, 99.4%
     - 99.0%, 98.8%
     - 99.3%, 99.2%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Cells after synthesis
     - 16,516
     - 15,513
     - 17,562; 99,077 placed over all levels
   * - Standard cells placed, area
     - 22,577, 3,730.8 um2
     - 23,343, 4,065.0 um2
     - 34,186, 5,255.4 um2
   * - SLVT share
     - 0.0%
     - 0.1%
     - 0.0%

The project's checks all passed and each failing case failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-LEVEL``
     - Every rule passes at each level, with 10, 23 and 2 SLVT cells
   * - ``check-floorplan-bad``
     - Fails on every rule its case breaks
   * - ``scan-shift``, ``scan-shift-bad``
     - 13 chains, 35,880 flops, longest 3,761, no bit wrong. The broken
       chain fails
   * - ``reset-check``, ``reset-check-bad``
     - No unknown control output after reset. The bad case has 448 unknown
       samples
   * - ``flat-timing``, ``flat-timing-bad``
     - Setup +145.6 ps at SS, hold +16.2 ps at FF in both modes. A 0.8 ns
       clock fails
   * - ``latency``, ``latency-netlist``, ``latency-netlist-bad``
     - 4 and 3 edges at every bank, on the RTL and on the routed netlists.
       A 3-edge limit fails

Hold paths at FF
----------------

The flat timing check lists the ten worst hold ends at FF in each mode
(``build/flat_timing/FF_func/paths.rpt`` and ``FF_shift``). Both modes give
the same ends, because the scan input pins are timed in both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Ends, slack
     - Where, and what bounds them
   * - ``clk``
     - ``u_update/r_data_q[4,5,7,11,22]``, +16.2 to +16.8 ps
     - The update partition's AXI R input registers. The R data comes from
       the top's ports through input buffers alone, and the minimum input
       delay is 0, so the data path is a buffer chain against the clock's
       insertion delay at the partition's pin registers. The repair margin
       of 20 ps sets it.
   * - ``clk``
     - ``SI`` of ``u_update/u_row_table`` and ``u_config`` registers,
       ``u_read.read_failed[24]`` and a hub ingress entry, +16.2 to +16.7 ps
     - Scan paths from one flop's QN straight to the next flop's SI, the
       shortest data paths there are, bounded by clock skew between the two
       flops and held off by the repair margin.
   * - ``ring_clk``
     - ``u_ring.in_data_q[11,13,15,26,27,33,35,44]`` and two ``SI`` of
       ``u_ring.g_entry[0]``, +16.6 to +19.8 ps
     - The ring node's input registers behind the ``ring_in_data`` ports,
       whose minimum input delay is 0, against the ring clock's insertion
       delay of about 95 ps.

Per level, the sign-off command's hold reports at FF (five ends each) give the
same picture. In the bank the worst ends are scan paths into the lane adders
and the intake queue (+16.9 ps). In the update partition they are the pin
registers of ``axi_arready`` (+7.9 ps) and ``ev_data`` (+9.4 ps), inputs that
the partition's budgets start at the mean clock arrival with no minimum delay.
The update partition is the thinnest level because its budget sees its inputs
without the hub's clock-to-output delay, which flat timing adds (+16.2 ps
there).

Not run
-------

The unit testbenches in ``tests/`` are not part of ``make signoff``. They were
last run at commits d6584cc (hub, ring node and update partition) and ed61c48
(bank) and passed. The protocol models were run with ``make model`` at commit
3cb8c22 (no error, every cover reached).
