Run 017: make signoff at every level
====================================

``make signoff`` was run twice on 2026-12-20. It builds every level to GDS and
the hand-off views, runs the sign-off command on each level with ``--record``,
and then each of the project's checks and its failing case.

First run, commit b033ac3
-------------------------

Both partitions reached SIGNOFF PASS and each of the project's checks passed.
The top failed one item, because the DRC pending row still stood although the
deck found nothing beyond the classes that stock blocks break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3293 s
           fail pending/*: nothing fails under the pending row nereid_egu:drc: remove the row
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL nereid_egu (not signed off): 27 passed; failed: drc; open: goals

The row was removed. The mutant check left 15 survivors over the three levels,
so the bench was sharpened (commit 6de9ea0) before the second run. The
survivors that remain are explained in *Nereid-EGU verification*.

Second run, commit 6de9ea0
--------------------------

.. code-block:: text

   SIGNOFF PASS egu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS egu_update: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 2656 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.274 (at most 8) [open: ...]
   SIGNOFF OPEN nereid_egu (not signed off): 28 passed; open: goals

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
     - +74.4 ps
     - +194.1 ps
     - +137.8 ps
   * - Hold slack, worst corner
     - +8.5 ps
     - +6.9 ps
     - +4.6 ps
   * - Clock skew
     - 20.2 ps
     - 26.1 ps
     - 16.0 ps
   * - Power at SS, workload
     - 29.7 mW
     - 12.3 mW
     - 137.2 mW, partitions included
   * - Static IR drop
     - 0.386%
     - 0.242%
     - 1.107%
   * - Coverage, lines and branches
     - 99.4%, 99.4%
     - 99.0%, 98.8%
     - 99.3%, 99.3%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Cells
     - 16,407
     - 15,417
     - 98,424 over all levels

The project's checks all passed: the floorplan and SLVT rules on the three
routed levels, scan shift through the 13 chains, the four-state reset check,
flat timing (setup +69.1 ps, hold +6.0 ps at FF) and the netlist latency run,
each with its failing case. The partitions' layouts are those of run 014 and
the top's that of run 016, so their figures repeat those runs.

The top is not signed off, since the workload's intake rate of 8.274 cycles a
row misses its goal of at most 8.0 (run 010). The top's hold slack of 4.6 ps is
the thinnest of the three levels, and flat timing reads 6.0 ps at FF.
