Run 011: update partition to GDS on the final netlist
=====================================================

The update partition was taken to GDS again on the same synthesis delivery as
run 009. Global routing ended without overflow, the detailed route was clean,
and sign-off passed the seven checks that were run.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Main figures
   * - placement, grid, macros, routing
     - PASS
     - utilization 61.1%, 19,804 cells, 3,791.3 um2, 0 router violations
   * - electrical
     - PASS, 13 of 13
     -
   * - slack
     - PASS, 36 of 36
     - setup 197.8 ps (func, SS), hold 6.6 ps (FF)
   * - clocks
     - PASS, 10 of 10
     - skew 26.7 ps, clock slew 33.2 ps, port skew 11.6 ps, latency 246.7 ps

Hold is the closest figure. Repair aimed at 10 ps on estimated wires, and the
extracted layout keeps 6.6 ps, on the path from the input ``ev_data[66]`` to
its pin register, whose budget has a least input delay of 0. In flat timing of
the top (run 012) the worst hold end is also a pin register of ``u_update``
(``r_valid_q``, from ``axi_rvalid``), at 7.4 ps. The staging macros'
paths are estimates from their typical-only view.

A separate sign-off run of the decks on the same GDS passed DRC (3 of 3,
36 of the die's 100 windows; 16,752 markers in the ten rules that stock blocks
also break, which are not judged) and LVS (7 of 7, with the staging macros as
black boxes taken by their LEF pins).
