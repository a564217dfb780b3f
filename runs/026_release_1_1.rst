Run 026: release 1.1 from a clean checkout
==========================================

Release 1.1 was built and judged on 2026-12-21 and 22 from commit 8dd7aa7, in
two fresh clones, one for each grade. Each clone had ``build/`` linked to an
empty folder and the locked limits copied into it without their pending list.
The two grades ran side by side. ``make signoff`` ran without recording
(``SIGNOFF_RECORD=``) at four threads a sign-off run, and the release runs at
three threads for a partition and four for a top.

.. list-table::
   :header-rows: 1

   * - Step
     - 800 MHz
     - 1.0 GHz
   * - ``make -j 3 [GRADE=1000] signoff SIGNOFF_RECORD= SIGNOFF_JOBS=4``
     - 173 min. ``egu_bank`` and ``egu_update`` SIGNOFF PASS,
       ``nereid_egu`` SIGNOFF OPEN on the intake goal. Every project check
       passed and each failing case failed
     - 173 min. ``egu_bank-1000`` and ``egu_update-1000`` SIGNOFF PASS,
       ``nereid_egu-1000`` SIGNOFF OPEN on the intake goal. Every project
       check passed and each failing case failed
   * - ``make handoff``
     - 59 s, every view written, port budgets PASS
     - 59 s, every view written, port budgets PASS with no port over its
       budget
   * - ``make handoff-read``
     - 5 min, 15 of 15 reads passed
     - 5 min, 15 of 15 reads passed
   * - ``make handoff-read-bad``
     - 22 s, each planted fault failed its read
     - 26 s, each planted fault failed its read
   * - ``signoff run signoff/NAME.toml --release`` for the two partitions
     - bank 46 min, update partition 44 min, both SIGNOFF PASS, 29 checks
       passed
     - bank 46 min, update partition 43 min, both SIGNOFF PASS, 29 checks
       passed
   * - ``signoff run signoff/nereid_egu.toml --release``
     - 140 min, SIGNOFF FAIL on the intake goal alone, 29 checks passed
     - 136 min, SIGNOFF FAIL on the intake goal alone, 29 checks passed

The 1.0 GHz runs took ``-D grade=1000 -D suffix=-1000 -D build=build/1000``.
After every step ``git status`` showed ``runs/signoff.csv`` unchanged in both
clones. Only the README's pictures were rewritten, with new date stamps and
the same pixels.

``make signoff`` ended with these lines at 1.0 GHz:

.. code-block:: text

   SIGNOFF PASS egu_bank-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egu_update-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.122 (at most 8) [open: ...]
   SIGNOFF OPEN nereid_egu-1000 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   signoff: not signed off: signoff:nereid_egu(OPEN)

and with these at 800 MHz:

.. code-block:: text

   SIGNOFF PASS egu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egu_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.123 (at most 8) [open: ...]
   SIGNOFF OPEN nereid_egu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   signoff: not signed off: signoff:nereid_egu(OPEN)

The record check compared every level with the committed rows of its grade
and passed, 15 of 15 figures at a partition and 17 of 17 at a top. The goals
check held the 1.0 GHz levels to one goal more than the 800 MHz levels, the
period of at most 1.0 ns, and it passed at all three.

Every partition gave SIGNOFF PASS in its release run, as in ``make signoff``,
with the lock, goals and record checks passing. Both tops failed the release
bars on the intake goal alone, which a release run counts as a failure while
it stands in ``signoff/pending``:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.122 (at most 8) [open: ...]
   SIGNOFF FAIL nereid_egu-1000 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_intake_cycles_per_row: 8.123 (at most 8) [open: ...]
   SIGNOFF FAIL nereid_egu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A first start
-------------

The first ``make signoff`` of both clones was started before the locked
limits had been copied beside them, so the sign-off command found no lock to
compare and reported its lock check as not applicable. Both partitions of each
grade still gave SIGNOFF PASS, with 28 checks. Both runs were stopped while the
tops' runs were under way, the limits were copied, and ``make signoff`` was
started again in the same clones. Make redoes a stage only when its inputs
change, so the second start took the synthesized netlists and layouts that the
first had built in the same checkout and ran every sign-off run and project
check again in full. The table above gives the second start. Its layouts are
byte for byte equal to run 023's at 800 MHz and to run 025's at 1.0 GHz
(``5_final.def`` and ``5_final.v`` of every level).

The steps overlapped to fit the session. The release runs of the 1.0 GHz
partitions started at 02:17, after their ``make signoff`` runs had passed and
while the tops' runs were still under way. The tops' release runs started at
02:37, after the tops' ``make signoff`` runs, and ran beside the project's
checks, the hand-off and the view reads. The release runs of the 800 MHz
partitions started at 02:57, after the view reads. Each step writes into its
own folder, and none of them writes what another reads.

Figures
-------

Every figure equals that of run 023 at 800 MHz and of run 025 at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``egu_bank``
     - ``egu_update``
     - ``nereid_egu``
   * - Setup slack at SS, 800 MHz
     - +153.8 ps
     - +161.7 ps
     - +223.9 ps
   * - Setup slack at SS, 1.0 GHz
     - +50.6 ps
     - +13.3 ps
     - +75.7 ps
   * - Hold slack at FF, 800 MHz
     - +16.9 ps
     - +7.9 ps
     - +15.5 ps
   * - Hold slack at FF, 1.0 GHz
     - +15.7 ps
     - +12.4 ps
     - +7.4 ps
   * - Static IR drop at sign-off, 800 MHz
     - 0.386%
     - 0.247%
     - 1.06%
   * - Static IR drop at sign-off, 1.0 GHz
     - 0.456%
     - 0.291%
     - 1.252%
   * - Drop estimate with the macro figures at 1.0 GHz
     - 0.479%
     - 0.309%
     - 1.312%
   * - Power at SS, workload, 800 MHz and 1.0 GHz
     - 29.9 and 35.3 mW
     - 12.5 and 14.7 mW
     - 138.5 and 164.4 mW, partitions included
   * - Logic and placed cells, 800 MHz
     - 16,513 and 22,577
     - 15,510 and 23,343
     - 17,515 and 34,186
   * - Logic and placed cells, 1.0 GHz
     - 16,734 and 23,376
     - 15,576 and 23,602
     - 17,809 and 32,711

The project's checks gave the same at both grades, apart from the figures
named:

.. list-table::
   :header-rows: 1

   * - Check
     - 800 MHz
     - 1.0 GHz
   * - Floorplan and scan rules on the routed levels
     - all passed
     - all passed
   * - Scan shift
     - 13 chains, 35,880 flops, every chain at its traced length and parity
     - the same
   * - Four-state reset check
     - no control output unknown after reset
     - the same
   * - Flat timing
     - setup +145.6 ps, hold +16.2 ps at FF
     - setup +36.0 ps, hold +7.6 ps at FF
   * - Latency on the RTL and on the routed netlists
     - 4 and 3 edges at every bank
     - the same
   * - Port budgets against the routed top
     - passed, 13 ports over their budgets and covered by the partitions'
       slack
     - passed, no port over its budget
   * - Drop estimate
     - not part of this grade's checks
     - passed, every level within its share
   * - Hand-off view reads, setup at SS from the netlists and SPEF
     - +147.6, +157.4 and +221.6 ps
     - +51.2, +12.6 and +67.3 ps

The unit testbenches and the protocol models ran in a third clone of the same
commit, beside the tops' sign-off runs: ``bash tests/bank/run.sh`` passed 2 of
2, ``bash tests/top/run.sh`` 317 of 317, ``bash tests/update/run.sh`` its
2,000,000 lane vectors and the partition bench, and ``make model`` passed both
models with 2,502,776 and 599,396 states in 340 s.

Not run
-------

``.ci/run`` was not part of this run. ``make profile``, ``make intake-model``
and ``make cell-counts`` were not run, and their figures stand as in runs 019,
020 and 025. Timing with the SRAMs' own slow and fast models was not run,
because the kit has none, and those paths rest on the typical model derated
by 10%.
