Run 029: recorded sign-off of both grades
=========================================

This run recorded the sign-off figures of release 1.2's layouts: ``make
signoff SIGNOFF_JOBS=4`` at 800 MHz in the working copy at commit 64ff536,
and ``make GRADE=1000 signoff SIGNOFF_JOBS=4`` side by side in a second
checkout of the same commit, with its own empty build folder. The commits
after it, up to the one that records these figures, change no input of the
layouts or of the sign-off runs. Both wrote their rows of ``runs/signoff.csv``
(``--record``), and the two grades' rows were joined into the committed file.
The second checkout's build of the 1.0 GHz grade gave routed DEFs byte for
byte equal to the first checkout's. The 800 MHz grade took 2 h 37 min: 33 min
for the partitions side by side, 1 h 58 min for the top, whose DRC windows ran
from its 12th minute to its end, and 6 min for the project's checks. The
1.0 GHz grade, which first built its layouts, took as long for the top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS egu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nereid_egu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS egu_bank-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nereid_egu-1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run: it wrote 13 figures of
each partition and 15 of each top and compared none. The only open item at
each top is the intake goal (8.123 cycles a row at 800 MHz, 8.122 at 1.0 GHz,
against at most 8.0), which stands in ``signoff/pending``. The new goal on hold
slack (at least 10 ps, *Nereid-EGU constraints*, section Post-route ECO)
passed at every level.

Every project check of ``make signoff`` passed at both grades, and each
failing case failed as planned: the routed checks of every level, the spare
checks, scan shift, the reset check, flat timing, the latency runs, the port
budgets and, at 1.0 GHz, the drop estimate. The routed bank's equivalence
(``make equivalence-egu_bank-routed``) and its failing case joined the list
after this run started, and were run by hand at both grades: the check gave
EQUIVALENT at both, and the failing case NOT-EQUIVALENT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Drop, VDD and VSS
     - Cell area
   * - ``egu_bank``
     - +117.3 ps
     - +13.0 ps
     - 29.84 mW
     - 0.379%, 0.386%
     - 3747.4 um2
   * - ``egu_update``
     - +131.8 ps
     - +15.0 ps
     - 12.49 mW
     - 0.170%, 0.273%
     - 4070.9 um2
   * - ``nereid_egu``
     - +211.3 ps
     - +14.7 ps
     - 138.43 mW
     - 1.011%, 1.057%
     - 5356.0 um2
   * - ``egu_bank-1000``
     - +7.8 ps
     - +12.1 ps
     - 35.36 mW
     - 0.447%, 0.456%
     - 3740.3 um2
   * - ``egu_update-1000``
     - +25.4 ps
     - +12.9 ps
     - 14.68 mW
     - 0.192%, 0.336%
     - 4101.4 um2
   * - ``nereid_egu-1000``
     - +65.3 ps
     - +14.9 ps
     - 164.52 mW
     - 1.198%, 1.252%
     - 5561.9 um2

Flat timing read setup +117.1 ps and hold +13.1 ps at FF at 800 MHz, and
+30.8 ps and +12.2 ps at 1.0 GHz, on the sign-off runs' parasitics. The port
budgets passed with at least 41.1 ps (800 MHz, ``axi_bready``) and 46.4 ps
(1.0 GHz, ``axi_rready``) to spare. The drop estimate at 1.0 GHz, with the
SRAM figures scaled by 1.25, passed at every level (0.479% on the bank's VSS).

What the spares changed
-----------------------

The spares draw leakage only: 2.79 uW in a bank, 2.62 uW in the update
partition and 6.38 uW at the top, from the sign-off power runs' per-instance
figures at both grades, under 0.01% of each level's power. Their own current
does not show in the drop. Against release 1.1 (run 026), the levels' power
moved by under 0.5% (bank 29.88 to 29.84 mW, update 12.49 to 12.49 mW, top
138.55 to 138.43 mW at 800 MHz), and the drop by up to 0.045 points: the
update partition's VSS drop rose from 0.247% to 0.273% at 800 MHz and from
0.291% to 0.336% at 1.0 GHz, where its worst point is now a macro clock
buffer's (``clock_macro_buffer_1``) rather than an SRAM's, because the
placement around the clusters differs. At 800 MHz the budgets and the top's
repair levers changed too (run 027), so the change there is not the spares'
alone. The spares' effect on setup and hold is in run 027.

Sign-off notes on partial checks
--------------------------------

*Nereid-EGU releases*, section Release 1.2, lists every note of these runs
that says a check was done only in part, with its reason.

Trial of the release bars
-------------------------

After the record was committed (commit 7204f29), ``signoff run
signoff/LEVEL.toml --release`` ran on the two 800 MHz partitions in the same
working copy, as a trial and not as the release run: both gave SIGNOFF PASS
with 29 checks passed, the record check comparing their figures with the
committed rows. The tops and the 1.0 GHz levels were not tried.
