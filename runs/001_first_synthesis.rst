Run 001: first synthesis of every level
=======================================

This was the first synthesis of the full design. It ran at the slow corner with
all three Vt flavours, kept every register by name and took the partitions as
black boxes at the top. Slack is the synthesis estimate with its wire model and
a 5% derate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - SLVT
     - Slack (ps)
     - Plan
   * - ``egu_bank``, 4 lanes
     - 16,381
     - 5,267
     - 4,193.1
     - 1.3%
     - +1
     - 21,000
   * - ``egu_update``
     - 15,422
     - 6,462
     - 4,250.0
     - 0.7%
     - +4
     - 21,000
   * - ``nereid_egu`` (top logic)
     - 17,431
     - 7,806
     - 3,238.5
     - 0.3%
     - +4
     - 11,000

With four banks the design holds about 98,400 cells and 22 macros against the
planned 116,000.

Merge lanes
-----------

``MERGE_LANES`` gave 14,217 cells at 2 lanes, 15,284 at 3 and 16,381 at 4. Four
lanes come nearest the planned 21,000, and the specification's throughput
estimate needs four, so the parameter stays at 4. The bank is 4,600 cells under
its estimate with the parameter at its limit. By the specification's rule its
measured size is recorded as the planned one, and no logic was added.

Where the cells are
-------------------

In the bank the partial-sum datapath and its four lanes take 6,552 cells, the
slot table 3,296 and the intake queue 2,414. In the update partition the lanes
take 5,224 and the write buffer 2,979. The top is over its estimate because
its two 16-beat buffers (ingress and gather) are 4,624 flops with their read
multiplexers, and the AXI request slices add 2,600 cells.

Worst paths
-----------

The synthesis timing report, which uses ideal clocks and leaves high-fanout
nets unbuffered, read -252 ps in the bank from the intake queue's key read
pointer into the lookup's wait flag and table address. Placement with buffering
met it (run 002). The lane adders' alignment stage and the update lanes' product
add are the next deepest, at 15 to 28 cells.
