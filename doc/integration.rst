Nereid-EGU integration notes
============================

The die holds eight Nereid-EGU engines, one for each HBM channel group. Each is
a hard block of its own, placed with its long side north, where all of its wide
interfaces come out. This page says what you connect, what you receive and what
you have to arrange around the block. The port list, protocols and registers
are in *Nereid-EGU interface*, and the budgets in *Nereid-EGU constraints*.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Connect to
     - Notes
   * - ``clk``, ``rst_n``
     - The engine's core clock (800 MHz) and core reset
     - ``rst_n`` may be asserted and released at any time; the engine
       synchronizes it. The pooling engine and the AXI subordinate must be
       reset with it
   * - ``grad_*``, ``grad_credit``
     - The pooling engine's gradient link
     - The sender starts with no credits and receives 16 after every core reset
   * - ``axi_*``
     - A 128-bit AXI4 port of the HBM fabric
     - No ID signals. Several reads and writes are outstanding, all in order
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - The previous and next engine on the register ring
     - Every node of a ring must share ``ring_rst_n``. ``hops`` in a request
       counts the engines to pass
   * - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - The tester
     - Thirteen chains, each on one clock. Every chain inverts, because the
       scan flops have only an inverted output

Pins
----

Every wide interface is on the north edge, in this order from west to east,
bits ascending west to east: the ring group at the northwest corner, ``clk``
and ``rst_n``, the gradient link, then AR, R, AW, W and B. The scan pins are on
the west edge. Place the fabric's ports in the same order above the block, so
that no wide bus crosses another.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - Top GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - ``make`` (see the README for the targets and what is built so far)
   * - Partition abstracts (``egu_bank``, ``egu_update``): LEF and Liberty at
       each corner
     - The abstract stage, one corner in each session
   * - Port budgets of the partitions
     - *Nereid-EGU constraints*, section on partition budgets

Power
-----

The block has one supply pair. Its top grid ends in an M8 and M9 mesh of 2 um
straps, which expects 16 um bumps at a pitch of 40 um for each rail. The VDD
bumps are centred at (14 + 40i, 9 + 40j) um and the VSS bumps at
(34 + 40i, 29 + 40j) um from the block's south-west corner, and each must meet
every M9 strap of its rail beneath it. The sign-off configuration of the top
lists the feed points. The static drop is budgeted as 1.5% at the top level and
0.5% in each partition, which together stay within the 2% allowed for each
rail.

Known limits
------------

The intake rate measured on the workload, where exactly half of the rows
merge, is 8.12 cycles a row, against the requirement of at most 8.0. The update
side retires one update every 16 cycles, the full rate of its staging macros,
so at half the rows merging it has no margin, and every cycle in which its
lanes wait shows in the intake rate (specification, section Throughput, and
runs 019 and 020). With two thirds of the rows merging the intake rate is 8.19,
bound by bursts of rows to one bank. A pooling engine that sends faster simply
holds more credits back, so nothing is lost, but the engine sustains less than
the full rate.
