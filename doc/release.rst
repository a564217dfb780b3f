Nereid-EGU releases
===================

Nereid-EGU is handed to chip integration in releases. Release 1.0 is the
800 MHz grade, commit 14b5c13. Release 1.1 is commit 8dd7aa7. It keeps the
800 MHz grade exactly as release 1.0 built it and adds a 1.0 GHz grade of the
same RTL beside it.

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
signoff/LEVEL.toml --release`` for each level. Up to release 1.1 the 800 MHz
grade, the default of make, built the same design: at the commit of run 025
its synthesized netlists, routed DEFs and netlists, GDS and timing views of all
three levels came out byte for byte equal to run 023's, and at release 1.1
(run 026) its routed DEFs and netlists did too. From run 027 on, the 800 MHz
grade has spare cells, other budgets and other layouts, so release 1.0 and
release 1.1 are each rebuilt from their own commit (14b5c13 and 8dd7aa7) in
the same way, with ``GRADE=1000`` added for release 1.1's faster grade.

Release 1.1
-----------

Release 1.1 is commit 8dd7aa7, and every figure in this section comes from
run 026, which built and judged that commit from clean checkouts at both
grades.

The 800 MHz grade is the default of make (``GRADE=800``) and builds release
1.0's design into ``build/``, with its constraints, budgets, layouts, names
and records. Its netlists, layouts and views are byte for byte equal to
release 1.0's. The 1.0 GHz grade runs the core clock at 1.0 ns at SS, 0.63 V,
100 C, in the same outlines and from the same RTL (frozen at commit bd46bf8).
Every other target of the specification is unchanged. ``make GRADE=1000``
builds it into ``build/1000``, and its levels are named ``egu_bank-1000``,
``egu_update-1000`` and ``nereid_egu-1000``. Its budgets, its top's clock and
repair settings and its drop estimate are described in *Nereid-EGU
constraints*, section Speed grades, and *Nereid-EGU integration notes*,
section The 1.0 GHz grade. Run 024 is its plan and run 025 its build.

The block is not signed off at either grade. At both, the partitions pass
sign-off and the release bars, and the top passes all checks but the
workload's intake rate (8.123 cycles a row at 800 MHz and 8.122 at 1.0 GHz,
against at most 8.0).

Contents
~~~~~~~~

Release 1.1 holds the parts listed for release 1.0, with these additions:

- a grade variable in make, with a build folder for each grade
  (``build/`` and ``build/1000``)
- the grade's core period and partition budgets in
  ``constraints/grade_800.tcl`` and ``constraints/grade_1000.tcl``, which the
  constraints of each mode source
- the 1.0 GHz goal of at most 1.0 ns on the period, in
  ``signoff/LEVEL_grade_1000.toml``, which only that grade's runs include
- the bench's period for each grade in its design description
- the own checks ``make ir-estimate`` (the drop with the SRAM figures scaled
  to the grade's clock) and ``make cell-counts`` (cells of every class over
  every instance)

The views of the 1.0 GHz grade are written by ``make GRADE=1000 handoff`` into
``build/1000/handoff``, with the same files as those of the 800 MHz grade.

Release run
~~~~~~~~~~~

Run 026 cloned commit 8dd7aa7 once for each grade into an empty folder, with
the locked limits beside it, and ran ``make signoff`` without recording
(``make signoff SIGNOFF_RECORD=`` and ``make GRADE=1000 signoff
SIGNOFF_RECORD=``), ``make handoff``, ``make handoff-read`` and ``make
handoff-read-bad``, and then the sign-off command with ``--release`` on each
level. The record check of every level compared its figures with the
committed rows of its grade and passed, and ``runs/signoff.csv`` was
unchanged afterwards.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
   * - ``egu_bank``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``egu_update``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``nereid_egu``
     - SIGNOFF OPEN, 29 checks passed, the intake goal open
     - SIGNOFF FAIL, 29 checks passed, the intake goal failed
   * - ``egu_bank-1000``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``egu_update-1000``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``nereid_egu-1000``
     - SIGNOFF OPEN, 29 checks passed, the intake goal open
     - SIGNOFF FAIL, 29 checks passed, the intake goal failed

The project's checks all passed at both grades, and each of their failing
cases failed. At 1.0 GHz flat timing read setup +36.0 ps and hold +7.6 ps at
FF, the port budgets found no port over its budget, and the drop estimate
with the SRAM figures at 1.0 GHz was 0.479% in a bank, 0.309% in the update
partition and 1.312% at the top. All 15 hand-off views of each grade were
read back. The protocol models and the unit testbenches also passed at the
same commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, 800 MHz
     - Setup at SS, 1.0 GHz
     - Hold at FF, 800 MHz
     - Hold at FF, 1.0 GHz
   * - bank
     - +153.8 ps
     - +50.6 ps
     - +16.9 ps
     - +15.7 ps
   * - update partition
     - +161.7 ps
     - +13.3 ps
     - +7.9 ps
     - +12.4 ps
   * - top
     - +223.9 ps
     - +75.7 ps
     - +15.5 ps
     - +7.4 ps
   * - flat, across the levels
     - +145.6 ps
     - +36.0 ps
     - +16.2 ps
     - +7.6 ps

What is signed off
~~~~~~~~~~~~~~~~~~

At both grades ``egu_bank`` and ``egu_update`` are signed off, and their
views can be used as they are. Take the views of one grade together: a
partition's timing view of one grade does not time the other grade's top.
The top is not signed off at either grade, so the block as a whole is not.

Open items
~~~~~~~~~~

- The intake rate keeps the top open at both grades, as at release 1.0
  (8.123 and 8.122 cycles a row against at most 8.0). It stands in
  ``signoff/pending``.
- At 800 MHz, 13 partition ports are still over their budgets on the routed
  top, each covered by the partition's own slack. At 1.0 GHz every port is
  within its budget.
- The 1.0 GHz top's hold at FF, +7.4 ps, and flat hold, +7.6 ps, are the
  thinnest of the grade, and the update partition's +7.9 ps at FF is the
  thinnest at 800 MHz.
- The update partition's handshake outputs ``axi_rready``, ``axi_bready`` and
  ``axi_wvalid`` leave the partition 132 ps from its mean clock to the pin at
  1.0 GHz. A later change of the partition must keep that.
- The sign-off drop counts the SRAMs at the specification's 800 MHz figures
  at both grades. At 1.0 GHz the own estimate, with those figures scaled by
  1.25, stands beside it.
- Nine mutants survive at the three levels, as at release 1.0.

Not run
~~~~~~~

- Silicon. Every figure is from analysis and simulation.
- ``.ci/run`` was not part of run 026.
- ``make profile``, ``make intake-model`` and ``make cell-counts``. Their
  figures stand as in runs 019, 020 and 025.
- Timing with the SRAMs' own slow and fast models, which the kit does not
  have, and an antenna check, because the kit has no antenna rules.

Release 1.2, in progress
------------------------

Release 1.2 is not made yet: its release run, from clean checkouts with the
recorded figures compared, has not run. The repository's main line holds the
release's content, on the RTL frozen at commit bd46bf8 with three fixes after
it, and runs 027 to 031 record its state:

- Spare cell clusters in every level at both grades (*Nereid-EGU floorplan*,
  section Spare cells), their check on every routed level with a failing case,
  and their use for a metal-only change (*Nereid-EGU integration notes*,
  section Spare cells). Run 027.
- The 800 MHz top repaired with the levers of the 1.0 GHz grade, budgets fitted
  on the routed top at both grades, and a port-budget check that fails below
  20 ps of spare at both grades, with a failing case for that threshold
  (*Nereid-EGU constraints*, section Speed grades). Run 027.
- A post-route ECO stage at every level, with a hold target H of 10 ps at FF
  and a repair margin R = H + g per level and grade (*Nereid-EGU constraints*,
  section Post-route ECO). It added 4033 hold buffers to the 1.0 GHz top and
  changed nothing elsewhere. The budget step of both grades ran again after it
  and kept every budget. Run 028.
- H as a goal of each level's sign-off configuration, flat timing on the sign-off
  runs' own netlists and parasitics with H in its verdict, and the routed
  bank's equivalence with the project's checker among the checks of ``make
  signoff``. Runs 028 and 029.
- Three RTL fixes, each for a failing test of the bench: a ring write answered
  with an error no longer takes effect, a release that ends a full-set wait no
  longer evicts a second sum, and ``axi_arvalid``, ``axi_awvalid`` and
  ``axi_wvalid`` are low from the first edge of a core reset. Every level was
  laid out again. Run 030.
- At the 1.0 GHz top, 50 ps more hold margin in the ECO stage at the AXI
  request outputs, so that flat timing meets H there too (*Nereid-EGU
  constraints*, section Post-route ECO). Run 031.
- The recorded sign-off of both grades in ``runs/signoff.csv``. Run 031, which
  replaced run 030's figures of the 1.0 GHz top and left every other level's
  unchanged.

Recorded sign-off
~~~~~~~~~~~~~~~~~

Run 031 ran ``make signoff`` at both grades with ``--record``, each as one
command in a clean checkout of commit cf2818a. Every partition gave SIGNOFF
PASS and each top SIGNOFF OPEN on the intake goal alone, with 28 checks passed
at every level, and every project check passed while each failing case failed.
Hold at FF is at least +12.7 ps at every level and in flat timing at both
grades.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, 800 MHz
     - Setup at SS, 1.0 GHz
     - Hold at FF, 800 MHz
     - Hold at FF, 1.0 GHz
   * - bank
     - +136.8 ps
     - +3.0 ps
     - +15.5 ps
     - +17.4 ps
   * - update partition
     - +131.8 ps
     - +25.4 ps
     - +15.0 ps
     - +12.9 ps
   * - top
     - +208.0 ps
     - +67.2 ps
     - +18.6 ps
     - +12.7 ps
   * - flat, across the levels
     - +127.8 ps
     - +32.1 ps
     - +13.3 ps
     - +12.7 ps

The 1.0 GHz bank keeps 3.0 ps of setup, which passes sign-off but is the
grade's thinnest figure.

Sign-off notes on partial checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command writes a note where a check was done only in part. These
are all such notes of run 031, at both grades, with their reasons; the list
was compared with the notes of all six of its runs. Notes that
only describe a setting, such as a survivor of the mutants or an empty list of
views to compare, are left out here; the mutants' survivors are listed in
*Nereid-EGU verification*.

.. list-table::
   :header-rows: 1

   * - Check, levels
     - Note
     - Reason, and what covers the rest
   * - ``rtl``, bank
     - 1 of 17,009 compare points rests on 20,000 random cycles
       (``u_slots.low_water_active``), not a full proof
     - The command's proof did not close that register. The project's own
       equivalence check (``make equivalence-egu_bank-routed``) proved the
       routed bank's outputs equal to its RTL at both grades, with the
       registers free and not paired one to one, ``scan_en`` at 0 and the
       scan outputs left out. That proves every output that the register
       reaches; it is no proof of the register itself as a paired point, and
       none is claimed.
   * - ``equiv``, ``rtl``, every level
     - Compared only with ``scan_en`` at 0; the scan outputs not compared
     - Shift mode is judged by the project's shift simulation of every chain
       on the routed netlists (``make scan-shift``), which is a simulation and
       not a proof.
   * - ``crossings``, every level
     - Shift mode not searched; at the top, structure only (Gray coding,
       pulse widths and data stability left to the bench)
     - Shift mode only shifts the chains. The ring's crossings are tested by
       the top's bench.
   * - ``crossings``, every level
     - An input that the SDC times against a clock is taken as synchronous
       unless a crossing entry names it
     - The partitions have one clock. At the top the crossing entries name
       both resets, the ring handshake and the ring's data; every other input
       is timed against the clock of the registers that take it.
   * - ``electrical``, every level
     - Neither the Liberty views nor the SDC limit fanout
     - Slew and capacitance limits are checked; fanout has no limit to check.
   * - ``antenna``, every level
     - Not applicable: the kit has no antenna rules
     - No antenna check is made.
   * - ``drc``, every level
     - The deck ran on 36 of a partition's 100 windows and on 141 of the top's
       704; markers of 12 to 15 rules that stock blocks break too are not
       judged
     - The command samples windows to bound its time; ``--seed`` draws
       others. No other DRC deck for the kit is at hand.
   * - ``drc``, ``lvs``, levels with SRAMs
     - The SRAMs are black boxes, taken as their LEF pins
     - The kit's memories have no layout.
   * - ``lvs``, every level
     - No LVS deck for the kit: metal and vias traced to the cells' pins, no
       device extracted; at the top, the partitions traced to their pins and
       not checked inside
     - Each partition's own run traces its inside.
   * - ``slack``, every level
     - Paths through the SRAMs are estimates (typical views only); the top is
       timed by the partitions' Liberty views, not flat
     - The SRAM views carry a 10% derate. Flat timing (``make flat-timing``)
       times the top with every partition linked in.
   * - ``corners``, every level
     - One set of RC rules serves the slow and the fast corner
     - The kit has one set of extraction rules.
   * - ``power``, ``ir``, every level
     - Activity from a run without cell delays (no glitch power); the SRAMs'
       power only from their Liberty and the specification's figures; static
       drop with ideal supplies at the pins (partitions) or the bump points
       (top)
     - Power and drop are estimates. At 1.0 GHz ``make ir-estimate`` scales
       the SRAM figures to the grade's clock.
   * - ``routing``, partitions
     - Nets with a non-default rule held to the LEF's spacing, not the rule's
     - The clock trunks' double spacing is the flow's own rule.
   * - ``size``, top
     - Cells inside the partitions not counted
     - ``make cell-counts`` counts every instance.
   * - ``constrained``, top
     - ``ring_rst_n`` and ``rst_n`` timed by ``set_max_delay`` alone, with no
       port budget
     - Both are asynchronous and reach only a two-flop synchronizer's first
       stage (*Nereid-EGU constraints*, section Exceptions).
   * - ``mutants``, top
     - Mutant 21 set aside by rule, without proof, and redrawn
     - It holds a clock gate's scan enable at 0, which changes nothing unless
       that test pin rises, and the functional mode holds it at 0.
   * - ``bench``, partitions
     - Tested through the top's bench
     - The partitions have no bench of their own.
   * - ``record``, every level
     - Figures written, not compared
     - Run 031 recorded them; the release run compares them.

Still to do
~~~~~~~~~~~

The release run: from clean checkouts of the release commit for each grade,
``make signoff SIGNOFF_RECORD=`` (so that the record check compares the
committed figures and ``runs/signoff.csv`` stays unchanged), ``make handoff``
with ``make handoff-read`` and ``make handoff-read-bad``, and ``signoff run
signoff/LEVEL.toml --release`` on each level. The README's table still gives
release 1.1's run until then.
