Scan shift and flat timing checks
=================================

Nereid-EGU is built as a top level ``nereid_egu`` that places four copies of
the bank partition ``egu_bank`` (``u_bank0`` to ``u_bank3``) and one update
partition ``egu_update`` (``u_update``). The sign-off command judges each level
on its own and neither traces scan chains nor times the levels together. Two
scripts of the project cover that ground. They read the routed netlists and
parasitics under ``build/<level>/`` and write their results under
``build/scan_shift/`` and ``build/flat_timing/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Passes on
   * - ``make scan-shift``
     - Shift simulation through all 13 chains of every level
     - ``SCAN SHIFT PASS``
   * - ``make flat-timing``
     - Flat setup and hold of the top with all partitions linked in
     - ``FLAT TIMING PASS``
   * - ``make scan-shift-bad``
     - The shift simulation on a bank with one chain cut
     - ``SCAN SHIFT FAIL`` on that chain alone
   * - ``make flat-timing-bad``
     - Flat timing with ``clk`` cut to 0.8 ns
     - ``FLAT TIMING FAIL`` on setup

Both checks need the final stage of every level (``5_final.v``, the chain
report ``reports/scan_chains.rpt`` and ``5_final.spef``), so run the layout
through the final stage first. A check whose inputs are missing fails. The
make rules are in ``tools/checks.mk``.

Scan shift simulation
---------------------

Every level is simulated on its routed netlist with the PDK's cell models,
which are read in place. The kit ships RVT models only, so LVT and SLVT copies
are made at run time by renaming the cells. At the top, the partitions' routed
netlists replace their abstracts, so all 13 chains run through real cells. The
SRAMs use the project's own models in ``macros/``.

The run for one level has two steps:

1. ``scripts/scan_shift/trace_chains.py`` follows each ``scan_out`` bit back
   through flops, buffers and inverters, into and out of the partitions, until
   it reaches a ``scan_in`` bit. It counts the flops and the inversions. Each
   SDFH flop has only a QN output and inverts once, so a chain inverts when its
   flop count plus its inverter count is odd. The trace fails a chain that
   ends on a constant or on any other cell, that starts at another port bit, or
   whose length differs from the flow's chain report. It also fails a level
   that has a scan flop on no chain.
2. ``scripts/scan_shift/scan_shift_tb.sv`` holds ``scan_en`` high, clocks
   ``clk`` and ``ring_clk`` at the 10 ns shift period and drives a
   pseudo-random pattern into every chain at once. The pattern is 64 bits
   longer than the longest chain, and the bench shifts for the longest chain
   plus the pattern. Inputs change and outputs are sampled at the falling
   edge. Each ``scan_out`` must repeat its own pattern after exactly the
   traced number of shifts, inverted by the traced parity. The bench also
   searches every shift count at both polarities and prints where the pattern
   was found, so that you can see the real length of a broken chain.

The simulation runs without the cells' timing (zero delay). It proves the
chain connections, the clocking through the clock gates with ``scan_en`` high
and the inversion count, not the shift timing, which flat timing covers in the
``shift`` mode.

The verdict is ``SCAN SHIFT PASS`` only if every chain of every level passes
both the trace and the simulation. Logs are ``trace.log`` and ``shift.log`` in
``build/scan_shift/<level>/``.

Flat timing
-----------

``scripts/flat_timing/flat_timing.tcl`` reads the top's final netlist and each
partition's, links the flat hierarchy, reads the top's SPEF and then each
partition's SPEF once for every copy with ``read_spef -path``. Where a level
has no SPEF, it is extracted from ``5_final.odb`` with the PDK's extraction
rules into ``build/flat_timing/spef/``. The constraints are the top's own SDC
for the mode (``constraints/nereid_egu_func.sdc`` or
``constraints/nereid_egu_shift.sdc``), read with the clock tree in place. The
script adds the SRAMs' 10% derate, which the top's SDC does not hold because
the SRAMs sit inside the partitions.

Each corner and mode runs in a session of its own, as the sign-off command
times them:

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

For every check the script reports the worst slack, the total negative slack
and the number of failing endpoints. It also reports, for each partition copy,
the worst path that passes through that copy's ports. The verdict is
``FLAT TIMING PASS`` only if all four sessions ran and no slack is negative.
The table is in ``build/flat_timing/summary.rpt``, and the full paths are in
``paths.rpt`` of each session's folder.

Note that the timer does not prune the scan flops' conditional timing checks
by the ``scan_en`` case, so both modes show hold on the D and SI pins alike.
A few full-adder carry outputs have no load and so no parasitics. The session
log lists them.

Results
-------

The figures below come from the routed databases written on 2026-12-20
between 17:12 and 17:14 UTC, with these netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - ``5_final.v`` (SHA-256, first 12 digits)
     - ``5_final.spef``
   * - ``egu_bank``
     - ``ea60ec497b3f``
     - ``f7c13114d7fb``
   * - ``egu_update``
     - ``27e671dadedb``
     - ``ec499477c04a``
   * - ``nereid_egu``
     - ``2a5185bf7366``
     - ``e945bc657782``

Scan chains
~~~~~~~~~~~

Every chain passed at every level (``SCAN SHIFT PASS``), with 35,356 scan flops
on 13 chains at the top and none left off a chain. The partitions' chains gave
the same figures when simulated alone.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Chain
     - Flops
     - Other inverters
     - Output
     - Result
   * - ``scan_in[0]``, ``scan_out[0]``
     - Top core chain 0
     - 3760
     - 0
     - not inverted
     - PASS
   * - ``scan_in[1]``, ``scan_out[1]``
     - Top core chain 1
     - 3760
     - 0
     - not inverted
     - PASS
   * - ``scan_in[2]``, ``scan_out[2]``
     - Ring chain
     - 286
     - 0
     - not inverted
     - PASS
   * - ``scan_in[3]``, ``[5]``, ``[7]``, ``[9]``
     - ``u_bank0`` to ``u_bank3`` chain 0
     - 2636
     - 38
     - not inverted
     - PASS
   * - ``scan_in[4]``, ``[6]``, ``[8]``, ``[10]``
     - ``u_bank0`` to ``u_bank3`` chain 1
     - 2636
     - 14
     - not inverted
     - PASS
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``u_update`` chain 0
     - 3231
     - 20
     - inverted
     - PASS
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``u_update`` chain 1
     - 3231
     - 6
     - inverted
     - PASS

Every length equals the flow's chain report, and every chain showed its
pattern at the traced length and parity and at no other.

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
     - 71.3
     - 28.6
   * - SS
     - ``shift``
     - 1007.9
     - 28.6
   * - FF
     - ``func``
     - not timed
     - 7.4
   * - FF
     - ``shift``
     - not timed
     - 7.4

The worst setup path at SS ends in the lane 2 adder of ``u_sums``
(``result[25]``) in every bank copy, at 71.3 ps, the same slack as the routed
bank alone. The worst paths across the partition boundaries are:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, SS ``func``
     - Hold, SS
     - Hold, FF
     - Worst hold path at FF
   * - ``u_bank0``
     - 240.8
     - 120.8
     - 50.9
     - ``u_regs.cfg_data[0]`` to ``cfg_data_q[0]``
   * - ``u_bank1``
     - 381.3
     - 96.8
     - 36.3
     - ``scan_in[5]`` to the first flop of chain 0
   * - ``u_bank2``
     - 213.6
     - 132.3
     - 45.2
     - ``u_hub.u_gather.ev_grant[2]`` to ``ev_grant_q``
   * - ``u_bank3``
     - 164.0
     - 145.7
     - 63.3
     - ``u_hub.u_release.rel_set[1]`` to ``rel_set_q[1]``
   * - ``u_update``
     - 104.5
     - 44.1
     - 7.4
     - ``axi_rvalid`` to ``r_valid_q``

The worst flat hold at FF, 7.4 ps, is the path from the ``axi_rvalid`` port into
``u_update``, with its input delay of 0 ps.

Failing cases
~~~~~~~~~~~~~

``make scan-shift-bad`` runs ``scripts/scan_shift/break_chain.py`` on a copy of
the bank's routed netlist in ``build/scan_shift/egu_bank_bad/``. It ties low
the scan input of the middle flop of chain 1
(``u_release.g_entry[32].data_q[2]``). The trace stopped there after 1318 flops
and found 1318 flops on no chain. In the simulation, chain 0 passed and chain
1 had 1316 of 2700 bits wrong, with the pattern found at no shift count and
neither polarity, so the run ended with ``SCAN SHIFT FAIL``.

``make flat-timing-bad`` repeats the flat run with ``FLAT_CLOCK_PERIOD=800``,
which sets the ``clk`` period in a run-time copy of each SDC. SS setup then
failed by 378.7 ps in ``func`` mode (8366 failing endpoints) and by 2358.0 ps in
``shift`` mode, and the run ended with ``FLAT TIMING FAIL``.

Not covered
~~~~~~~~~~~

The SRAMs have a typical timing view only, so every figure that involves an
SRAM path is an estimate. The shift simulation does not check shift timing
and does not cover capture cycles.
