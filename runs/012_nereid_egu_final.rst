Run 012: top to GDS with the routed partitions
==============================================

The top was laid out with the views of the partitions of runs 009 and 011
(LEF, Liberty at SS, TT and FF from extracted parasitics, GDS), with the
default rule on its clock trunks (run 008) and repeaters allowed on the scan
enable tree (run 007). The first global routes overflowed on 12,453 gcell
edges, and the router cleared them in its later rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 32801 tracks on 14675 gcell edges, 12453 edges short of tracks.
   Total          3847676        554336           14.41%             0 /  0 /  0
   layout: global route setup 141.796 ps, hold 11.024 ps
   layout: 0 router violations

The partitions' clock pins are clocked about one internal latency ahead of
the top's registers (u_bank0 at 207.6 ps against a register mean of 364.9 ps
at SS), which the builder takes from the views.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Main figures
   * - placement, grid, macros, routing
     - PASS
     - utilization 76.0% (partitions included), 32,478 cells, 5,107.7 um2,
       0 router violations, 16,212 um of wire on M7
   * - electrical
     - PASS, 13 of 13
     -
   * - slack
     - PASS, 36 of 36
     - setup 154.6 ps (func, SS), hold 7.1 ps (FF), by the partitions' views
   * - clocks
     - PASS, 16 of 16
     - skew 18.1 ps, clock slew 33.8 ps, port skew 9.0 ps, latency 370.5 ps

The flat timing check (``make flat-timing``), which reads every level's routed
netlist and extracted parasitics, gave on the same layout:

.. code-block:: text

   corner mode   check   worst ps    tns ps  failing
   SS     func   setup       71.3       0.0        0
   SS     func   hold        28.6       0.0        0
   SS     shift  setup     1007.9       0.0        0
   FF     func   hold         7.4       0.0        0
   FF     shift  hold         7.4       0.0        0

The worst flat setup path is the bank's lane adder (run 009), at the bank's
figure of 71.3 ps. The worst flat hold path runs from the top's
input ``axi_rvalid`` to ``u_update``'s pin register ``r_valid_q``, against
6.6 ps for the partition's worst hold end alone.

The checks left out (bench, equivalence, crossings, power, IR drop, DRC, LVS
and the rest) were not run here, and the top is not signed off by this run.
DRC and LVS of the top's GDS followed in run 013.
