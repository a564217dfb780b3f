Run 008: top routing, hold repair behind the clock trunks
=========================================================

With the tree built as in the partitions, trunks with double width and
spacing on M4 to M7, the top met hold after the tree on estimated wires but
missed it by 35 ps on the global routes, and repair then put in 4,118 hold
buffers at 1,661 ends:

.. code-block:: text

   worst slack min -35.1
   [INFO RSZ-0046] Found 1661 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4118 hold buffers.

Nearly all ends were the AXI request slices in the north strip, fed by
``u_update``:

.. code-block:: text

   517 u_update -> u_w_slice
   151 u_update -> u_ar_slice
    96 u_update -> u_aw_slice
    76 u_hub -> u_hub

On one such path the capture clock went through a trunk buffer in the hub region
whose net runs 80 um east into the north strip above ``u_update``. Its stage
took 37.7 ps on placement estimates and 73.3 ps on the global routes, while the
launch side through ``u_update``'s clock pin did not move. The north strip is
12 um high and carries 394 AXI pins, and the doubled trunks took longer routes
there than the estimate assumed.

Three trials from the same placement were compared. Moving the top's clock to
M6 and M7 made it worse (5,759 hold buffers at global route). Evening out the
tree on the global routes gained nothing, since its only round for ``clk``
raised the skew and was undone. Routing the top's trunks with the default rule
brought the estimate and the global routes together (worst hold +3.2 ps before
repair), and the top now uses it. The partitions keep the doubled trunks,
which routed there as estimated.

.. list-table::
   :header-rows: 1

   * - Top trunks
     - Worst hold on global routes before repair
     - Hold buffers after tree, at global route
     - Cells
     - Setup slack
     - Hold slack
   * - Double width and spacing, M4 to M7
     - -35.1 ps
     - 2,048, 4,118
     - 33,727
     - 149.5 ps
     - 6.5 ps
   * - M6 and M7 only, doubled
     - -49.7 ps
     - 1,689, 5,759
     - not finished
     -
     -
   * - Default rule, M4 to M7
     - +3.2 ps
     - 2,433, 2,593
     - 32,478
     - 150.7 ps
     - 8.0 ps

Setup and hold slack are the final stage's, on extracted parasitics at SS and
FF. Most hold buffers still serve the shift paths, and at global route repair
pads ends that meet hold by less than the 10 ps margin.
