Nereid-EGU releases
===================

Nereid-EGU is handed to chip integration in releases. Release 1.0 is the
800 MHz grade, commit 14b5c13. Release 1.1 adds a 1.0 GHz grade of the same
RTL beside it and is in progress: the grade is built and judged by ``make
GRADE=1000 signoff`` (run 025), and its release run from a clean checkout has
not been made yet.

Release 1.0
-----------

Release 1.0 is the first hand-off. It is commit 14b5c13 of the repository, and
every figure in this section comes from run 023, which built and judged that
commit from a clean checkout.

The block is not signed off. Both partitions pass sign-off and the release
bars. The top passes all checks but the workload's intake rate, which is
8.123 cycles a row against at most 8.0. The top is therefore open in sign-off
and fails the release bars on that item alone.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module a file, frozen at commit bd46bf8
     - ``rtl/``, with the SRAM models in ``macros/``
   * - Self-checking testbench and reference model, latency and unit benches
     - ``tb/``, ``tests/``
   * - Protocol models
     - ``model/``
   * - Constraints of each mode for every level
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
       final stage, abstracts and hand-off stage
     - ``tools/``, ``flow/``
   * - Project checks of scan shift, reset, flat timing, latency, floorplan,
       port budgets and hand-off views
     - ``scripts/``, ``tests/``
   * - Sign-off configurations and locked limits
     - ``signoff/``
   * - Specification, interface, constraints, floorplan, integration notes,
       verification, checks, design review
     - ``doc/``
   * - Run table and records
     - ``runs/``

The hand-off views are not kept in the repository. ``make handoff`` writes them
into ``build/handoff`` for the top and both partitions, as listed in
*Nereid-EGU integration notes*, section Hand-off views.

Release run
~~~~~~~~~~~

Run 023 cloned commit 14b5c13 into an empty folder, with the locked limits
beside it, and ran ``make signoff``, ``make handoff``, ``make handoff-read``
and ``make handoff-read-bad``. It then ran the sign-off command with
``--release`` on the three levels side by side. The release bars are that
whole run with nothing open, so a pending item fails them.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
   * - ``egu_bank``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``egu_update``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``nereid_egu``
     - SIGNOFF OPEN, 28 checks passed, the intake goal open
     - SIGNOFF FAIL, 29 checks passed, the intake goal failed

The project's checks all passed, and each of their failing cases failed: the
floorplan and scan rules on the routed levels, the scan shift simulation
through all 13 chains, the four-state reset check, flat timing across the
levels (setup +145.6 ps, hold +16.2 ps at FF), the latency simulation on the
RTL and the routed netlists (4 and 3 edges at every bank), the port budgets
against the routed top, and the reads of every hand-off view. The figures of
each level are in run 023 and ``runs/signoff.csv``, and the README's table
compares them with the targets. The protocol models (``make model``) and the
unit testbenches of the bank, the hub and ring node, and the update partition
also passed in the same checkout.

What is signed off
~~~~~~~~~~~~~~~~~~

``egu_bank`` and ``egu_update`` are signed off. Their GDS, abstracts, timing
views, netlists, SPEF, constraints and budget tables can be used as they are.

The top is not signed off, so the block as a whole is not. Apart from the
intake goal, the top passes every check of sign-off, the checks of the
project, and the reads of its views.

Open items
~~~~~~~~~~

- The intake rate on the workload is 8.123 cycles a row against the goal of
  at most 8.0. This is the one item that keeps the top open and fails its
  release bars. On this workload half of the rows merge, and the update side
  then runs at its full rate with no margin. The staging macros alone allow
  no less than 7.992. Three attempts took the figure from 9.156 to 8.123
  (runs 010, 019 and 020), and the rest is idle time of the update lanes
  after bursts of rows to one bank. It stands in ``signoff/pending``. For the
  system it means that the intake takes 1.5% longer than the full rate at
  half merging, and 2.4% longer with two thirds merging (8.190).
- 13 partition ports are over their budgets on the routed top, each covered
  by the partition's own slack. A later change of a partition must keep that
  slack (*Nereid-EGU integration notes*, section Port budgets).
- The update partition's hold slack, +7.9 ps at FF, is the thinnest of the
  three levels.
- Nine mutants survive at the three levels, each explained in *Nereid-EGU
  verification*, section Mutants left alive.

Not run
~~~~~~~

- Silicon. Every figure is from analysis and simulation.
- ``.ci/run`` was not part of run 023. It passed on its own clean clone of
  commit 14b5c13, beside the top's release run, in 29 minutes.
- ``make profile`` and ``make intake-model``. Their figures stand as in runs
  019 and 020.
- Timing with the SRAMs' own slow and fast models, which the kit does not
  have. The SRAM paths are derated by 10% from the typical model, and their
  figures are estimates.
- An antenna check, because the kit has no antenna rules.
- A read of the TT and FF timing views together with the SPEF, and of the
  shift-mode constraints by a second tool.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its own commit. Clone the repository, check
out commit 14b5c13, copy the specification's locked limits beside it, link
``build/`` to an empty folder, and run ``make signoff``, ``make handoff``,
``make handoff-read`` and ``make handoff-read-bad``, then ``signoff run
signoff/LEVEL.toml --release`` for each level. Later commits build the same
design as their 800 MHz grade, which is the default of make. At the commit of
run 025 the 800 MHz grade's synthesized netlists, routed DEFs and netlists,
GDS and timing views of all three levels came out byte for byte equal to
run 023's.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade runs the core clock at 1.0 ns at SS, 0.63 V, 100 C, in the
same outlines and from the same RTL (frozen at commit bd46bf8). Every other
target of the specification is unchanged. Its budgets, its top's clock and
repair settings and its drop estimate are described in *Nereid-EGU
constraints*, section Speed grades, and *Nereid-EGU integration notes*,
section The 1.0 GHz grade. Run 024 is its plan and run 025 its build and
sign-off.

Run 025 built the grade with ``make GRADE=1000`` at commit 90c1836 and judged
it with the sign-off command and every project check of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (run 025)
     - Setup at SS
     - Hold at FF
   * - ``egu_bank-1000``
     - SIGNOFF PASS, 28 checks passed
     - +50.6 ps
     - +15.7 ps
   * - ``egu_update-1000``
     - SIGNOFF PASS, 28 checks passed
     - +13.3 ps
     - +12.4 ps
   * - ``nereid_egu-1000``
     - SIGNOFF OPEN, 28 checks passed, the intake goal open
     - +75.7 ps
     - +7.4 ps

Every project check passed and each failing case failed, among them flat
timing across the levels (setup +36.0 ps, hold +7.6 ps at FF) and the port
budgets, which at this grade fail on any overrun and found none. All 15
hand-off views of the grade were written and read back. The figures are
recorded in ``runs/signoff.csv`` under the grade's names, beside release 1.0's
rows, which are unchanged.

The views of this grade are written by ``make GRADE=1000 handoff`` into
``build/1000/handoff``. Its budgets, power and drop are in *Nereid-EGU
integration notes*, section The 1.0 GHz grade. The sign-off drop counts the
SRAMs at the specification's 800 MHz figures. With those figures scaled to
1.0 GHz the drop is 0.479% in a bank and 1.312% at the top, within 0.5% and
1.5%.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The release run has not been made. It is ``make signoff`` of each grade
  without recording (``make signoff SIGNOFF_RECORD=`` and ``make GRADE=1000
  signoff SIGNOFF_RECORD=``) from a clean checkout of the release commit, with
  ``runs/signoff.csv`` unchanged afterwards, then ``make handoff``, ``make
  handoff-read`` and ``signoff run ... --release`` on every level of both
  grades. Until then release 1.1 is not made, and review findings G1, G2, G3
  and G5 stay open (*Nereid-EGU design review*).
- The intake rate, 8.122 cycles a row at 1.0 GHz, keeps the top open at both
  grades, as at release 1.0.
- The top's hold at FF, +7.4 ps, and flat hold, +7.6 ps, are the thinnest of
  the grade.
- The update partition's handshake outputs ``axi_rready``, ``axi_bready`` and
  ``axi_wvalid`` leave the partition 132 ps from its mean clock to the pin.
