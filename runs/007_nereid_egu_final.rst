Run 007: top sign-off, slew on the scan enable tree
===================================================

The first top run with the routed partitions' views passed placement, grid,
macros, routing, slack and clocks, and failed electrical on the scan enable
tree:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 197 s
           fail slew/func/SS: 7 pins over; worst scan_enable_tree_2_7/A 0.4314 ns (at most 0.32), scan_enable_tree_2_5/A 0.4074 ns (at most 0.32)

The seven pins are the inputs of the second level of the ``scan_en`` tree. The
root stands at the port on the west edge, and its eight loads are spread over a
315 x 218 um die, so the root's wires run up to about 250 um. The tree script
had marked both the buffers and their nets ``dont_touch``, which kept repair
from putting repeaters on those wires. In the partitions, at 97 um, the same
tree passed.

The script now marks only the tree's buffers. Repair then buffers the long
branches, and the structure of the tree stays as built. The same change was
run through both partitions and the top.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top)
     - Before
     - After
   * - electrical
     - FAIL, 7 of 13 (slew at 6 or 7 pins per mode and corner)
     - PASS, 13 of 13
   * - Setup slack, SS
     - 166.1 ps
     - 153.5 ps
   * - Hold slack, FF
     - 7.8 ps
     - 8.0 ps
   * - Clock skew, slew at TT, port skew
     - 19.8 ps, 31.1 ps, 12.1 ps
     - 18.2 ps, 33.8 ps, 9.3 ps
   * - Cells, cell area
     - 31,386, 5,034.6 um2
     - 33,727, 5,233.9 um2

The run after the fix also took a new netlist of every level from synthesis,
so the cell count and slack move for that reason too. The top is timed by the
partitions' views, not flat, in this check. ``make flat-timing`` on the same
layout gave 56.1 ps of setup slack and 6.5 ps of hold slack with both levels'
extracted parasitics.
