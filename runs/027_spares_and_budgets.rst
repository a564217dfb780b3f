Run 027: spare cells and budgets at both grades
===============================================

This run started the work toward release 1.2 on the RTL frozen at commit
bd46bf8. It added spare cell clusters to every level, gave the 800 MHz top the
levers that closed the 1.0 GHz grade, fitted the partition budgets of both
grades on their routed tops, and made the port-budget check fail below 20 ps of
spare at both grades. Each grade was laid out from a clean build folder at
four threads; a whole grade took about three minutes after synthesis. The
figures are at commit 1e62e72.

Spare cells
-----------

The first placement of the clusters on square tiles put 96 clusters (3.7% of
the placed cells) into the top at an 18 um pitch, and at 26 um still left points
of the channels 26.6 um from a cluster. The clusters are now placed one at a
time at the sample farthest from all others, which covers the same area with
half as many (*Nereid-EGU floorplan*, section Spare cells):

.. code-block:: text

   egu_bank    spare: 16 clusters of 16 cells   35.2 um2 of spares over 3264.5 um2 of placed cells (1.08%)
   egu_update  spare: 15 clusters of 16 cells   33.0 um2 of spares over 3437.9 um2 of placed cells (0.96%)
   nereid_egu  spare: 47 clusters of 13 cells   76.1 um2 of spares over 4211.1 um2 of placed cells (1.81%)
               spare: every sample within 20.5 um of a cluster's point, cover 21.0 um, reach 25.0 um

Two faults showed on the way. The clock tree stage swapped a spare flop from
LVT to RVT, because the flops are kept free of ``dont_touch`` for the tree
builder; they are now set ``dont_touch`` right after the tree is built. And a
sign-off timing run of the bank failed its parasitics check on 16 nets, the
clusters' tie nets: each had its tie cell's name, so the parasitics' node names
read as that cell's pins. The nets are now named ``spare_NN_tied_low`` and
``spare_NN_tied_high``, and the check passes.

The spares changed the flow's own final figures as follows (the 800 MHz
columns also include the budget change below):

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``egu_bank``, 800 MHz
     - +145.6 ps
     - +106.3 ps
     - +17.0 ps
     - +15.3 ps
   * - ``egu_update``, 800 MHz
     - +157.3 ps
     - +122.5 ps
     - +13.5 ps
     - +16.0 ps
   * - ``nereid_egu``, 800 MHz
     - +219.7 ps
     - +209.2 ps
     - +16.3 ps
     - +15.5 ps
   * - ``egu_bank``, 1.0 GHz
     - +24.6 ps
     - +7.8 ps
     - +14.4 ps
     - +14.9 ps
   * - ``egu_update``, 1.0 GHz
     - +11.0 ps
     - +14.9 ps
     - +14.3 ps
     - +13.4 ps
   * - ``nereid_egu``, 1.0 GHz
     - +42.8 ps
     - +16.2 ps
     - +7.8 ps
     - +6.8 ps

The 1.0 GHz bank and top lost setup in the flow's figures, and the top's hold
fell to +6.8 ps, under the 10 ps target that the ECO stage is meant to reach.
Power and drop with the spares were not measured in this run.

The spare check (``make check-spares-LEVEL``, commit 9c69a1f) then passed at
every level of both grades, and ``check-final`` did too:

.. code-block:: text

   PASS mix: 16 clusters, 256 cells, each with the planned mix;      (egu_bank, both grades)
   PASS mix: 15 clusters, 240 cells, each with the planned mix;      (egu_update, both grades)
   PASS mix: 47 clusters, 611 cells, each with the planned mix;      (nereid_egu, both grades)
   PASS reach: dff    farthest point 21.9 um from a spare, at (3.2, 3.2), reach 25.0 um   (egu_update, 1.0 GHz)

Its failing case, a bank with cluster 03 removed and ``spare_00_inv_0/A``
floating, failed as planned:

.. code-block:: text

   FAIL clusters: 15 clusters, 16 placed by the flow
   FAIL inputs_tied: 1 inputs floating spare_00_inv_0/A, 0 not on a tie cell alone
   FAIL reach: buf    farthest point 29.0 um from a spare, at (27.2, 69.2), reach 25.0 um

``make cell-counts`` had failed on the spares' names and now lists them apart:
1,875 spare cells with their tie cells among 149,525 placed standard cells over
every instance at 800 MHz (run without a sign-off folder to compare with).

Budgets at 800 MHz
------------------

Pass 1 gave the 800 MHz top the 1.0 GHz grade's settings (the partitions'
cell delays derated 1.7 late, setup margins of 70 and 50 ps) on release 1.1's
budgets. The top's use of ``ev_valid`` fell from 846.2 ps to 745.8 ps, but
eleven interfaces were still over their budgets:

.. code-block:: text

   port budgets: egu_bank ev_valid        top uses   745.8 ps, margin  -145.8 ps (u_bank3/ev_valid)
   port budgets: egu_bank cfg_addr        top uses   637.6 ps, margin   -37.6 ps (u_bank3/cfg_addr[5])
   port budgets: egu_bank scan_out        top uses   697.6 ps, margin  -447.6 ps (u_bank2/scan_out[1])
   port budgets: egu_update axi_bready    top uses   816.1 ps, margin  -141.1 ps (u_update/axi_bready)
   port budgets: egu_update axi_wvalid    top uses   798.3 ps, margin  -198.3 ps (u_update/axi_wvalid)

Pass 2 raised the budgets of those groups (*Nereid-EGU constraints*, section
Speed grades). Every port of both modes was then inside its budget by at least
20 ps:

.. code-block:: text

   port budgets: PASS egu_bank, every port inside its budget by at least 20.0 ps, the closest u_bank0/ev_valid by 67.6 ps
   port budgets: PASS egu_update, every port inside its budget by at least 20.0 ps, the closest u_update/axi_bready by 41.1 ps

At 1.0 GHz the spares alone took ``u_bank3/cfg_data[13]`` to 730.8 ps of its
700 ps budget. The bank's ``rst_n`` and ``cfg_*`` budget became 760 ps, and
every port then passed, the closest ``u_update/axi_rready`` by 41.6 ps and
``u_bank2/ev_valid`` by 104.2 ps. ``make port-budgets-bad`` failed both ways:
on budgets cut to a third, and on every bank budget shortened by 57.6 ps, which
left the closest port 10 ps and no port over its budget.

Sign-off figures
----------------

The sign-off command's timing groups alone (``signoff run
signoff/LEVEL.toml --only timing``) were run on the 800 MHz partitions:

.. code-block:: text

   egu_bank    PASS parasitics, slack, electrical, corners   setup +117.3 ps at SS, hold +13.0 ps at FF
   egu_update  PASS parasitics, slack, electrical, corners   setup +131.8 ps at SS, hold +15.0 ps at FF

The same groups then passed for the 800 MHz top and all three 1.0 GHz levels
(8 checks each, SIGNOFF PARTIAL), with these worst figures in functional mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``nereid_egu``, 800 MHz
     - +211.3 ps
     - +14.7 ps
   * - ``egu_bank``, 1.0 GHz
     - +7.8 ps
     - +12.1 ps
   * - ``egu_update``, 1.0 GHz
     - +25.4 ps
     - +12.9 ps
   * - ``nereid_egu``, 1.0 GHz
     - +89.1 ps
     - +3.1 ps

The 1.0 GHz top's hold at FF, +3.1 ps, is under the 10 ps target H, and so is
the margin that the 1.0 GHz bank's setup keeps. Both are open for the ECO stage.
``make flat-timing`` passed at 800 MHz (setup +106.3 ps, hold +42.4 ps at SS),
and ``.ci/run`` passed from a clean clone of commit 9c69a1f's successor.

CI's own steps on the bank passed at this commit: placement, the floorplan and
scan check, equivalence of the placed bank and the early sign-off of every
level.

Not run
-------

- A whole sign-off of any level, at either grade, and therefore no recorded
  figures; the 800 MHz top's and every 1.0 GHz level's sign-off timing.
- The post-route ECO stage, which is not written yet.
- Flat timing at 1.0 GHz and at FF, the scan shift simulation, and the reset
  and latency checks on these layouts.
