Run 009: bank to GDS on the final netlist
=========================================

Synthesis delivered a new bank netlist (5,272 flops, 20,522 cells after
layout), and the bank was taken to GDS again with the flow as it stands. The
worst setup path moved into merge lane 2's adder, a chain of 24 OR gates from
``s3_mantissa`` to ``result``, and still met at SS, by 71.3 ps in the flow's
own report and 76.9 ps in sign-off:

.. code-block:: text

   u_sums.g_lane[2].u_adder.result[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1360.8 1289.6   71.3 (MET)
   [INFO GRT-9011] Tightest area (71.8, 47.9) (74.1, 50.2) um: 96% of what detailed routing can fill
   layout: 0 router violations

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Main figures
   * - placement, grid, macros, routing
     - PASS
     - utilization 58.5%, 20,522 cells, 3,501.3 um2, 0 router violations
   * - electrical
     - PASS, 13 of 13
     -
   * - slack
     - PASS, 36 of 36
     - setup 76.9 ps (func, SS), hold 8.1 ps (FF)
   * - clocks
     - PASS, 10 of 10
     - skew 18.7 ps, clock slew 33.0 ps, port skew 4.9 ps, latency 200.8 ps

The setup slack fell from 153.2 ps (run 005) with the netlist, not with the
layout. Paths through the fakeram and fakeregfile macros rest on their
typical-only views and are estimates. Only these seven checks and the decks
below were run.

A separate sign-off run of the decks on the same GDS passed DRC (3 of 3,
36 of the die's 100 windows; 14,352 markers in the ten rules that stock blocks
also break, which are not judged) and LVS (7 of 7, with the fake memories as
black boxes taken by their LEF pins).
