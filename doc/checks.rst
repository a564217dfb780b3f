Nereid-EGU project checks
=========================

Nereid-EGU is built as a top level ``nereid_egu`` that places four copies of
the bank partition ``egu_bank`` (``u_bank0`` to ``u_bank3``) and one update
partition ``egu_update`` (``u_update``). The sign-off command judges each level
on its own, and it neither traces scan chains, times the levels together nor
counts the bank latency on a netlist. It also does not compare the levels'
budgets or read the hand-off views as a chip team will. Scripts in the project
cover these checks. They read the routed netlists and parasitics under
``build/<level>/`` and write their results under ``build/scan_shift/``,
``build/flat_timing/`` and ``build/latency/``. With ``GRADE=1000`` they read and
write the same folders of the 1.0 GHz grade under ``build/1000/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Passes on
   * - ``make scan-shift``
     - Shift simulation through all 13 chains of every level
     - ``SCAN SHIFT PASS``
   * - ``make flat-timing``
     - Flat setup and hold of the top with all partitions linked in, on the
       sign-off runs' netlists and parasitics, hold held to 10 ps
     - ``FLAT TIMING PASS``
   * - ``make scan-shift-bad``
     - The shift simulation on a bank with one chain cut
     - ``SCAN SHIFT FAIL`` on that chain alone
   * - ``make flat-timing-bad``
     - Flat timing with ``clk`` cut to 64% of the grade's period (800 ps, or
       640 ps at 1.0 GHz)
     - ``FLAT TIMING FAIL`` on setup, and on hold against a 1000 ps target
   * - ``make equivalence-egu_bank-routed``
     - The routed bank's final netlist against its RTL, in functional mode
       without the scan outputs, by the equivalence checker
     - ``EQUIVALENT``
   * - ``make equivalence-egu_bank-routed-bad``
     - The same with one NAND2 of the eviction logic made an AND2
     - ``NOT-EQUIVALENT``
   * - ``make hold-gap``
     - The gap between the ECO stage's hold at FF and the sign-off run's at
       the same ends, which the stage's margin counts in (a measurement)
     - the gap of each level printed
   * - ``make hold-gap-bad``
     - The same with an empty list of the stage's ends
     - ``hold gap: FAIL``
   * - ``make latency-netlist``
     - The bank latency simulation on the routed netlists
     - ``LATENCY PASS``, 4 and 3 edges at every bank
   * - ``make latency-netlist-bad``
     - The same with a link limit of 3 edges
     - ``LATENCY FAIL`` on that limit
   * - ``make check-spares-LEVEL``
     - The routed level's spare clusters: mix, ties, open outputs, no spare
       on a logic, scan or clock net, and the reach of every kind
     - ``spares: all passed``
   * - ``make check-spares-bad``
     - The same on a bank with one cluster removed and one spare input
       floating
     - ``FAIL clusters`` and ``FAIL inputs_tied``
   * - ``make port-budgets``
     - Each partition budget against the routed top's use of it, in both
       modes. At both grades any port that the top leaves less than 20 ps of
       its budget fails
     - ``port-budgets: PASS``
   * - ``make port-budgets-bad``
     - The same with every bank budget cut to a third, and again with every
       bank budget shortened until the closest port keeps 10 ps
     - ``port budgets: FAIL egu_bank`` both times, the second on the spare
   * - ``make ir-estimate``
     - Each level's sign-off drop with the specification's macro figures
       scaled from 800 MHz to the grade's clock, against the level's limit
     - ``ir-estimate: PASS``
   * - ``make ir-estimate-bad``
     - The same on a made-up bank report with 0.42% on VSS at 1.25 times the
       clock
     - ``ir estimate: FAIL egu_bank``
   * - ``make cell-counts``
     - The placed cells of every level by class, over every instance, against
       the sign-off figures; fails on a cell it cannot classify (shown on
       ``tests/cases/cell_counts_bad``)
     - ``cell counts: PASS``
   * - ``make handoff-read``
     - Every hand-off view opened in the tool that reads it
     - ``handoff-read: PASS``
   * - ``make handoff-read-bad``
     - The same reads on a LEF with a renamed pin and a wrong outline, and a
       GDS against the wrong top cell
     - each read fails for its planted fault

The checks need the final stage of every level (``5_final.v``, the chain report
``reports/scan_chains.rpt`` and ``5_final.spef``). Run the layout through the
final stage first, because a check whose inputs are missing fails. The make
rules are in ``tools/checks.mk`` and, for the latency simulation,
``tools/bench.mk``.

Scan shift simulation
---------------------

Every level is simulated on its routed netlist with the PDK's cell models,
which are read in place. Because the kit ships RVT models only, LVT and SLVT
copies are made at run time by renaming the cells. At the top, the partitions'
routed netlists replace their abstracts, and all 13 chains run through real
cells. The SRAMs use the project's models in ``macros/``.

The run for one level has two steps:

1. ``scripts/scan_shift/trace_chains.py`` follows each ``scan_out`` bit back
   through flops, buffers and inverters, into and out of the partitions, until
   it reaches a ``scan_in`` bit. It counts the flops and the inversions.
   Because each SDFH flop has only a QN output and inverts once, a chain
   inverts when its flop count plus its inverter count is odd. The trace fails
   a chain that ends on a constant or on any other cell, that starts at another
   port bit, or whose length differs from the flow's chain report. It also
   fails a level that has a scan flop on no chain.
2. ``scripts/scan_shift/scan_shift_tb.sv`` holds ``scan_en`` high, clocks
   ``clk`` and ``ring_clk`` at the 10 ns shift period and drives a
   pseudo-random pattern into every chain at once. The pattern is 64 bits
   longer than the longest chain, and the bench shifts for the longest chain
   plus the pattern. Inputs change and outputs are sampled at the falling edge.
   Each ``scan_out`` must repeat its pattern after the traced number of shifts,
   inverted by the traced parity. The bench also searches all shift counts at
   both polarities and prints where the pattern was found, so that you can see
   the real length of a broken chain.

The simulation runs without the cells' timing (zero delay). It proves the
chain connections, the clocking through the clock gates with ``scan_en`` high
and the inversion count, not the shift timing, which flat timing covers in the
``shift`` mode.

The verdict is ``SCAN SHIFT PASS`` only if all chains of all levels pass
both the trace and the simulation. Logs are ``trace.log`` and ``shift.log`` in
``build/scan_shift/<level>/``.

Flat timing
-----------

``scripts/flat_timing/flat_timing.tcl`` reads the netlist of each level as the
sign-off command exported it (``layout/final.v`` of the level's sign-off run),
links the flat hierarchy, and reads the parasitics that the sign-off command
extracted at the session's corner (``parasitics/SS.spef`` or
``parasitics/FF.spef``): the top's, then each partition's once for each copy
with ``read_spef -path``. So flat timing and sign-off time the same wires, and
there is no extraction gap between them. Without a sign-off run of every level
of the grade under ``build/signoff`` (``build/1000/signoff`` at 1.0 GHz), the
check cannot run and fails. The constraints are the top's SDC
for the mode (``constraints/nereid_egu_func.sdc`` or
``constraints/nereid_egu_shift.sdc``), read with the clock tree in place. The
script adds the SRAMs' 10% derate, which the top's SDC does not hold because
the SRAMs sit inside the partitions.

Each corner and mode runs in a separate session, as in the sign-off command:

.. list-table::
   :header-rows: 1

   * - Corner
     - Modes
     - Checks
   * - SS
     - ``func``, ``shift``
     - setup and hold
   * - FF
     - ``func``, ``shift``
     - hold

For each check the script reports the worst slack, the total negative slack
and the number of failing endpoints. It also reports, for each partition copy,
the worst path that passes through that copy's ports. The verdict is
``FLAT TIMING PASS`` only if all four sessions ran, no slack is negative and
no hold slack is under the hold target H of 10 ps (*Nereid-EGU constraints*,
section Post-route ECO).
The table is in ``build/flat_timing/summary.rpt``, and the full paths are in
``paths.rpt`` of each session's folder.

Note that the timer does not prune the scan flops' conditional timing checks by
the ``scan_en`` case, and both modes therefore show hold on the D and SI pins
alike. A few full-adder carry outputs have no load and therefore no parasitics.
The session log lists them.

Results
-------

The figures below come from the release run, ``make signoff`` from a clean
checkout of the release commit (run 023). Release 1.1's run (run 026) gave
the same figures at 800 MHz.

Scan chains
~~~~~~~~~~~

All chains passed at all levels (``SCAN SHIFT PASS``), with 35,880 scan flops
on 13 chains at the top and none left off a chain. The partitions' chains gave
the same lengths when simulated alone. The output column gives the polarity
that the trace found from the flops and the other inverters on each chain.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Chain
     - Flops
     - Output
     - Result
   * - ``scan_in[0]``, ``scan_out[0]``
     - Top core chain 0
     - 3760
     - not inverted
     - PASS
   * - ``scan_in[1]``, ``scan_out[1]``
     - Top core chain 1
     - 3761
     - inverted
     - PASS
   * - ``scan_in[2]``, ``scan_out[2]``
     - Ring chain
     - 286
     - not inverted
     - PASS
   * - ``scan_in[3]``, ``[5]``, ``[7]``, ``[9]``
     - ``u_bank0`` to ``u_bank3`` chain 0
     - 2700
     - not inverted
     - PASS
   * - ``scan_in[4]``, ``[6]``, ``[8]``, ``[10]``
     - ``u_bank0`` to ``u_bank3`` chain 1
     - 2701
     - inverted
     - PASS
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``u_update`` chain 0
     - 3234
     - not inverted
     - PASS
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``u_update`` chain 1
     - 3235
     - inverted
     - PASS

Each chain showed its pattern at the traced length and parity and at no other.

Flat timing
~~~~~~~~~~~

The flat run gave ``FLAT TIMING PASS``. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup
     - Hold
   * - SS
     - ``func``
     - 145.6
     - 49.1
   * - SS
     - ``shift``
     - 1009.3
     - 49.1
   * - FF
     - ``func``
     - not timed
     - 16.2
   * - FF
     - ``shift``
     - not timed
     - 16.2

The worst paths across the partition boundaries in ``func`` mode are:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Worst hold path at FF
   * - ``u_bank0``
     - 259.3
     - 136.9
     - 39.2
     - ``u_regs.cfg_addr[6]`` to ``cfg_addr_q[6]``
   * - ``u_bank1``
     - 324.2
     - 111.4
     - 35.6
     - ``scan_in[6]`` to the first flop of chain 1
   * - ``u_bank2``
     - 230.8
     - 146.4
     - 56.5
     - ``u_hub.u_gather.ev_grant[2]`` to ``ev_grant_q``
   * - ``u_bank3``
     - 263.7
     - 157.2
     - 75.5
     - ``u_hub.u_gather.ev_grant[3]`` to ``ev_grant_q``
   * - ``u_update``
     - 243.7
     - 56.1
     - 16.2
     - ``axi_rdata[22]`` to ``r_data_q[22]``

The worst flat hold, 16.2 ps at FF, is the path from the ``axi_rdata[22]`` port
into ``u_update``, with its input delay of 0 ps.

Latency on the netlists
~~~~~~~~~~~~~~~~~~~~~~~

``make latency-netlist`` simulates ``tests/latency/egu_latency_tb.sv`` on the
three routed netlists in four states, with the PDK's cell models and the
project's SRAM models. Net names are gone in the netlists, so the bench reads
its probes from registers, whose names the flow keeps. A step of a bank's
intake write pointer at an edge stands for the queue write at that edge, a
step of its read pointer for the pop, and the top's ``credit_return`` flops for
the hub's credit counter update. The scan flops' QN pin carries the inverse of
each register. Before it measures, the bench checks that each probe reads 0
after reset, and it fails on a pointer that moves by anything but one or a
probe that goes unknown.

Each bank gave 4 edges from the link capture to the intake queue write and 3
edges from the pop to the credit counter, for all 8 beats and pops, as on the
RTL (``LATENCY PASS``). The run counts clock edges without cell delays. It
shows the pipeline, not its timing, which sign-off and flat timing judge.

Failing cases
~~~~~~~~~~~~~

``make scan-shift-bad`` runs ``scripts/scan_shift/break_chain.py`` on a copy of
the bank's routed netlist in ``build/scan_shift/egu_bank_bad/``. It ties low
the scan input of the middle flop of chain 1
(``u_release.g_entry[32].data_q[2]``). The trace stopped there after 1318 flops
and found 1318 flops on no chain. In the simulation, chain 0 passed and chain
1 had 1316 of 2700 bits wrong, with the pattern found at no shift count and
neither polarity, and the run ended with ``SCAN SHIFT FAIL``.

``make flat-timing-bad`` repeats the flat run with ``FLAT_CLOCK_PERIOD=800``,
which sets the ``clk`` period in a run-time copy of each SDC. SS setup then
failed by 380.9 ps in ``func`` mode (8333 failing endpoints) and by 2367.5 ps in
``shift`` mode, and the run ended with ``FLAT TIMING FAIL``. The target then
reads the same sessions' results again against a hold target of 1000 ps, and
passes only if that reading fails on hold at FF in ``func`` mode.

``make latency-netlist-bad`` repeats the netlist latency run with a link limit
of 3 edges (``+link_limit=3``). Each bank still showed 4 edges and the run
ended with ``LATENCY FAIL``, and the target passes only when that limit alone
caused the failure.

The 1.0 GHz grade
~~~~~~~~~~~~~~~~~

At the 1.0 GHz grade (run 025, and again in release 1.1's run, run 026)
every check passed and each failing case failed. Flat timing read setup +36.0 ps and hold +23.9 ps at SS in ``func``
and hold +7.6 ps at FF, and the scan shift simulation passed on all 13 chains.
``make GRADE=1000 flat-timing-bad`` cut ``clk`` to 640 ps and failed SS setup
by 324.0 ps. ``make GRADE=1000 ir-estimate`` passed every level, and its
failing case failed. The hand-off view reads first failed at this grade on
unused full-adder outputs that have no net, which the netlist read counted as
loaded drivers without parasitics. It now counts them as unloaded, and all 15
reads passed.

Port budgets and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget check and the view reads are described with their results in
*Nereid-EGU integration notes*, sections Port budgets and Hand-off views, and in
run 022.

Not covered
~~~~~~~~~~~

The SRAMs have a typical timing view only, and all figures that involve an
SRAM path are estimates. The shift simulation does not check shift timing
and does not cover capture cycles.
