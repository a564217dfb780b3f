Run 023: release 1.0 from a clean checkout
==========================================

Release 1.0 was built and judged on 2026-12-21 from a fresh clone of commit
14b5c13, with ``build/`` linked to an empty folder and the locked limits beside
the clone. The run took these steps, in this order. The three release runs went
side by side, the partitions' at 4 threads each and the top's at 7, and the
protocol models and unit testbenches ran after the partitions' release runs,
beside the top's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 114 min
     - ``egu_bank`` and ``egu_update`` SIGNOFF PASS, ``nereid_egu`` SIGNOFF
       OPEN on the intake goal. Every project check passed and each failing
       case failed
   * - ``make handoff``
     - 33 s
     - every view of the three levels written, port budgets PASS
   * - ``make handoff-read``
     - 4 min
     - 15 of 15 reads passed
   * - ``make handoff-read-bad``
     - 22 s
     - each planted fault failed its read
   * - ``signoff run signoff/NAME.toml --release -j 4`` for the two
       partitions
     - 39 min
     - SIGNOFF PASS at both, 29 checks passed, the run record among them
   * - ``signoff run signoff/nereid_egu.toml --release -j 7``
     - 96 min
     - SIGNOFF FAIL, 29 checks passed, the goals failed on the intake rate
   * - The unit testbenches of the bank, the hub and ring node, and the update
       partition, each with ``bash tests/NAME/run.sh``
     - 1 min
     - bank 2 of 2, hub and ring node 317 of 317, update lanes 2,000,000
       vectors and mixed traffic, all passed
   * - ``make model``
     - 7 min
     - both protocol models passed, with 2,502,776 and 599,396 states

``make signoff`` ended with these lines:

.. code-block:: text

   SIGNOFF PASS egu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.123 (at most 8) [open: ...]
   SIGNOFF OPEN nereid_egu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: not signed off: signoff:nereid_egu(OPEN)

The first ``make model`` stopped at once, because the model checker's Debian
package ``rumur`` was not installed on the machine. It was installed, and the
second ``make model`` in the same checkout passed; the table gives that run.

The release runs wrote each partition's figures, equal to those of
``make signoff``:

.. code-block:: text

   SIGNOFF PASS egu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egu_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing views were written one corner a session, and they differ by corner
as they should: the bank's clock-to-output at ``ev_req`` starts its table at
288 ps at SS, 202 ps at TT and 153 ps at FF, and the view reads found the
wrapper's worst hold 45.5, 28.8 and 19.7 ps at those corners.

The lock check passed at every level, because this clone had the locked limits
beside it, which run 021's clone had not.

The release bars are the sign-off command's whole run with ``--release``, in
which nothing may be open. Both partitions pass them. The top fails them on
the intake goal alone, which is pending in ``signoff/pending`` and which the
release run counts as a failure. Its release run ended with these lines:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.123 (at most 8) [open: ...]
   SIGNOFF FAIL nereid_egu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Earlier attempts
----------------

A first release run of commit 8d3a403 was stopped after its partition release
runs had started. ``make signoff``, ``make handoff`` and the view reads had
given the results above, and the bank's release run passed. But make had taken
the synthesized netlists and the views' constraints for intermediate files and
deleted them when it ended, so the update partition's release run found no
synthesized netlist. Commit 14b5c13 keeps those files, and the run was started
again from an empty folder.

A second run of commit 14b5c13, from an empty folder, gave the same verdicts
and figures as the one above through the partitions' release runs, the
protocol models and the unit testbenches. The machine was then shut down while
the top's release run was under way, and its build folder was lost with it, so
that run gave no verdict for the top. The whole sequence was started again from
a fresh clone and an empty folder, and this record gives that run.

Figures
-------

The figures equal run 021's, apart from the top's drop on VSS, which the
trimmed M9 straps of run 022 took from 1.11% to 1.06%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``egu_bank``
     - ``egu_update``
     - ``nereid_egu``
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
     - 1.01% on VDD, 1.06% on VSS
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
     - 17,562
   * - Placed cells
     - 22,577
     - 23,343
     - 34,186, and 99,077 over all levels
   * - DRC violations
     - 0
     - 0
     - 0

The project's checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - setup +145.6 ps at SS, hold +49.1 ps at SS and +16.2 ps at FF
   * - Scan shift
     - 13 chains, 35,880 flops, every chain at its traced length and parity
   * - Four-state reset check
     - no control output unknown after reset
   * - Latency on the RTL and on the routed netlists
     - 4 and 3 edges at every bank
   * - Floorplan and scan rules on the routed levels
     - all passed
   * - Port budgets
     - passed, with 13 ports over their budgets and covered by the
       partitions' slack, as in run 022
   * - Hand-off view reads
     - 15 of 15, setup at SS +147.6, +157.4 and +221.6 ps from the netlists
       and SPEF

Not run
-------

``.ci/run`` was not part of this run. It passed separately on its own clean
clone of commit 14b5c13, beside the top's release run, in 29 minutes. ``make
profile`` and ``make intake-model`` were not run, and their figures stand as in
runs 019 and 020. The timing views were read with zero port delays only, and no
reader took the TT and FF views together with the SPEF. ``make`` rewrites the
README's picture with new date stamps, and its pixels are equal to the
committed file's.
