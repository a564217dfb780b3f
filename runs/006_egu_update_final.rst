Run 006: update partition to GDS
================================

``egu_update`` was taken to GDS with the flow that the bank had settled
(SRAM clock buffers on the ungated tree, port buffers at placement). Global
routing ended without overflow after five rounds, and the detailed route was
clean at its first attempt.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 461 tracks on 357 gcell edges, 35 edges short of tracks.
   [INFO GRT-9011] Tightest area (22.8, 50.2) (25.1, 52.4) um: 91% of what detailed routing can fill
   layout: global route setup 168.920 ps, hold 10.022 ps
   layout: 0 router violations

Sign-off passed all seven checks that were run:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Main figures
   * - placement, grid, macros, routing
     - PASS
     - utilization 61.0%, 19,838 cells, 0 router violations
   * - electrical
     - PASS, 13 of 13
     -
   * - slack
     - PASS, 36 of 36
     - setup 182.0 ps (func, SS), hold 6.8 ps (FF, func and shift)
   * - clocks
     - PASS, 10 of 10
     - skew 24.6 ps, clock slew 33.2 ps, port skew 11.3 ps

The hold figure is the path that limits the hold margin of the flow: 10 ps
were asked of repair, and 6.8 ps are left after extraction. The staging
macros' paths rest on their typical-only view, so their figures are estimates.
