Run 002: floorplan and placement of every level
===============================================

Each partition was floorplanned from its synthesized area at its starting
utilization, its flops swapped for scan flops, placed timing-driven at 800 MHz,
stitched into two scan chains and legalized. The top was then floorplanned with
the partitions' placed views as macros and placed the same way. Slack is at the
slow corner with 5% derates, the 37.5 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization, floorplan / placed
     - Worst setup slack (ps)
     - TNS
     - SLVT
   * - ``egu_bank``
     - 97.200 x 97.200
     - 53.95% / 55.07%
     - +113.4
     - 0
     - 0.1%
   * - ``egu_update``
     - 96.768 x 97.200
     - 55.86% / 56.80%
     - +191.2
     - 0
     - 0.2%
   * - ``nereid_egu``
     - 315.576 x 218.430
     - 74.14% / 74.78% with the partitions
     - +184.2
     - 0
     - 0.0%

The top's die is 1.44 to 1 with the long side north. Its channels measure
12.000, 11.976 and 12.000 um and its north strip 12.03 um.

The worst paths of the bank are all in the lane adders
(``u_sums.g_lane[*].u_adder.result[*]``, 113 to 129 ps of slack), where
synthesis built the normalization's OR chain as a ripple of two-input gates.
In the update partition they run into ``u_staging.row_address`` and the lanes'
``sum5`` (191 to 228 ps). At the top they end in the ingress buffer's per-bank
credits and entry flags (184 to 224 ps). Setup in functional mode is the only
timing judged at this stage. Hold, shift mode and the clock tree come later.

A trial global route, outside the flow, found no overflow at any level. The
busiest spot is the top's channel at ``u_bank2``'s northeast pin corner (117%
of a single gcell's capacity).

Report excerpts
---------------

Ten worst setup ends of each partition, from ``reports/2_place_summary.rpt``
(required, arrival and slack in ps):

.. code-block:: text

   egu_bank
   u_sums.g_lane[0].u_adder.result[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1170.1 1056.7  113.4 (MET)
   u_sums.g_lane[0].u_adder.result[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.1 1063.9  115.2 (MET)
   u_sums.g_lane[0].u_adder.result[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.2 1063.9  115.3 (MET)
   u_sums.g_lane[0].u_adder.result[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.5 1057.0  122.5 (MET)
   u_sums.g_lane[0].u_adder.result[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.6 1056.6  123.0 (MET)
   u_sums.g_lane[1].u_adder.result[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1170.3 1046.1  124.1 (MET)
   u_sums.g_lane[2].u_adder.result[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1170.2 1044.6  125.6 (MET)
   u_sums.g_lane[0].u_adder.result[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.7 1052.9  126.8 (MET)
   u_sums.g_lane[2].u_adder.result[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.2 1051.6  127.6 (MET)
   u_sums.g_lane[1].u_adder.result[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1179.2 1050.3  128.9 (MET)

   egu_update
   u_staging.row_address[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1170.0  978.8  191.2 (MET)
   u_lanes.g_lane[1].u_lane.sum5[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1169.6  966.4  203.2 (MET)
   u_staging.row_address[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.9  968.9  204.1 (MET)
   u_staging.row_address[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1181.0  974.8  206.1 (MET)
   u_staging.row_address[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.6  958.8  213.8 (MET)
   u_lanes.g_lane[3].u_lane.sum5[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1169.9  955.2  214.7 (MET)
   u_lanes.g_lane[1].u_lane.sum5[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1174.0  955.2  218.8 (MET)
   u_staging.row_address[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.4  948.2  224.2 (MET)
   u_staging.row_address[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1169.9  944.1  225.8 (MET)
   u_lanes.g_lane[3].u_lane.sum5[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1173.7  945.5  228.2 (MET)

   nereid_egu
   u_hub.u_ingress.bank_credits[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.1  987.8  184.2 (MET)
   u_hub.u_ingress.bank_credits[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.0  986.9  185.1 (MET)
   u_hub.u_ingress.bank_credits[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1172.0  976.0  196.0 (MET)
   u_hub.u_ingress.bank_credits[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1171.9  974.1  197.8 (MET)
