Run 016: the top's static drop
==============================

Run 015 left the top's static drop at 4.33% on VDD and 2.69% on VSS against the
top's share of 1.5%. The analysis files of that run were read point by point
before anything was changed. Two causes stood out.

Causes
------

The worst VDD points lay in one row, the top row of the north strip, whose
outer rail runs along the die's north edge at y = 218.43 um. That rail dropped
27.3 mV at the north-east corner, while every other rail of the strip stayed
under 2.9 mV. The grid places no via where the via would stand out of the die,
so the M5 straps ended one row short and the rail was fed only where it met
the strips west of the hub. The floorplan log showed the same for the south
edge's VSS rail in the channels (PDN-0195, vias removed at y = 0.001 um). The
440 input buffers of the north pins sat in that row.

At the partitions, the analysis feeds each of a partition's M6 supply pins at
the pin's midpoint. The currents showed each bank's 47 mA entering at
x = 48.6 um on its 18 VSS pins and running 3.4 um along the 0.288 um M6 pin to
the nearest M7 strap, about 7 mV of the 16.9 mV seen at ``u_bank1``. The rest
was the spread of that current through the M8 and M9 mesh to the bumps.

.. code-block:: text

   u_bank1  VSS  M6 48.6 .. 45.2 um   1.625 mA   (one of 18 pins)
   u_bank1  VSS  M6 48.6 .. 56.0 um   0.962 mA

Estimates
---------

Each change was first tried on run 015's routed database, with its grid torn
up and laid again in a scratch session and the drop solved with the same
instance powers and sources. The top and bottom rows' cells were dropped in
these estimates. They are estimates only, and the rebuilt layout below is the
figure that counts.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 015's grid, edge rows removed
     - 1.98%
     - 2.69%
   * - M7 VSS and VDD pairs straddling every partition's centre
     - 1.77%
     - 1.86%
   * - and M8, M9 every 8 um per rail, every strap under a pad fed
     - 1.26%
     - 1.21%
   * - and M8, M9 every 6 um per rail (2 um straps, 1 um apart)
     - 1.01%
     - 1.11%

Moving the bumps so that both rails share columns over the partitions' centres
gave 1.05% and 0.96%, too little to justify a different bump array.

Fix
---

- The floorplan drops the rows along the north and south edges.
- The M7 straps come in VSS and VDD pairs 0.128 um apart. The pitch, 10.92 um,
  is a tenth of the distance between two south-row partition centres, so every
  partition has a pair within 0.5 um of its centre.
- M8 and M9 are 2 um straps, the widest the deck allows, at the deck's 1 um
  spacing for wide metal, so each rail has a strap every 6 um.
- The sign-off configuration feeds every M9 strap of a rail under each 16 um
  pad at three points 6 um apart, as ``scripts/bump_points.py`` writes them.

Result
------

The top was rebuilt from the floorplan and judged with ``--only power,ir``,
with the partitions' power taken from their whole runs of run 014.

.. code-block:: text

   PASS  power        4 of 4 items passed, 268 s
           note: each egu_bank counts with the 29.72 mW of its own run
           note: each egu_update counts with the 12.3 mW of its own run
   VDD   Worstcase IR drop: 6.34e-03 V   Percentage drop  : 1.01 %
   VSS   Worstcase IR drop: 6.97e-03 V   Percentage drop  : 1.11 %
   figures: power_mw=137.25

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Static drop, VDD
     - 4.33%
     - 1.01%
   * - Static drop, VSS
     - 2.69%
     - 1.11%
   * - Final setup and hold (flow report)
     - +146.7 ps, +8.3 ps
     - +142.7 ps, +7.1 ps
   * - Global route overflow, router violations
     - 0, 0
     - 1 edge with free tracks, 0

With the partitions' 0.386% and 0.242%, the drop stays within 2% on
each rail. The DRC of the new grid was not part of this run.
