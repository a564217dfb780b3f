Run 022: hand-off views, port budgets and pin order
===================================================

``make handoff`` was extended to write every view that the chip team takes,
and each view was then opened once in the tool that reads it. The run was made
on 2026-12-21 in the working checkout, at commit 7d37db1. Apart from the top's
trimmed grid (below), its layouts are those of run 021, and the flow's final
slacks came out the same to the picosecond.

Constraints
-----------

The constraints of each mode source the sign-off command's budget script, which
a chip team will not have. The hand-off stage now reads them on the routed
level and writes them again, so that every port delay names the register that
its budget counts from. The bank's functional SDC, for example, refers every
budget to ``u_sums.g_lane[3].u_adder.s2_exponent[2]$_DFF_P_/CLK``, whose clock
arrives 231.4 ps after the clock pin at SS. Read with the routed netlist and
SPEF, the written SDC gave the bank the same setup slack as the original one,
+147.6 ps.

Port budgets
------------

The new check compares each partition budget with what the routed top takes
at that pin. At first it failed on 13 ports, shown by their worst copy:

.. code-block:: text

   port budgets: u_bank3/scan_out[1] needs 528.4 ps more than its budget
   port budgets: u_bank3/scan_in[0] needs 346.8 ps more than its budget
   port budgets: u_bank2/ev_valid needs 246.2 ps more than its budget
   port budgets: u_bank3/cfg_data[20] needs 90.8 ps more than its budget
   port budgets: u_update/axi_wvalid needs 186.8 ps more than its budget
   port budgets: u_update/axi_bready needs 159.5 ps more than its budget
   port budgets: u_update/axi_rready needs 101.6 ps more than its budget

The top's paths showed three causes that the budget derivation missed. The
hub's gather and the W register slice use ``ev_valid`` and ``axi_wvalid`` as
the load enable of 128 registers, so the top's path from the pin runs through
eight buffers before it is captured. The scan ends and the AXI ready outputs
run straight to the top's pins, and the top's pin budget therefore lies outside
the partition as well. And the partitions' reference registers are clocked 51
to 76 ps after the top's, where the derivation allowed 60 ps.

A first fix raised those budgets to the top's figures plus about 50 to 100 ps
and rebuilt every level. The bank's final setup slack in the flow fell from
+157.3 ps to +21.6 ps, and the top then took more than before at the same ports
(``cfg_data`` 760.1 ps, ``ev_valid`` 927.9 ps), because the top's repair stops
at positive slack and so uses whatever the partitions' views leave it. The
budgets were put back as they were signed off in run 021.

The check now asks whether the partition's slack at a port covers what the
top takes beyond the budget, which is the condition for the two levels to meet
together. It passes on all 13 ports, and flat timing agrees:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Top
     - Partition's slack
   * - ``u_bank2/ev_valid``
     - 600 ps
     - 846.2 ps
     - 405.4 ps
   * - ``u_bank3/scan_out[1]``
     - 250 ps
     - 778.4 ps
     - 683.8 ps
   * - ``u_update/axi_wvalid``
     - 600 ps
     - 786.8 ps
     - 375.4 ps
   * - ``u_update/axi_bready``
     - 675 ps
     - 834.5 ps
     - 311.3 ps
   * - ``u_update/axi_rready``
     - 675 ps
     - 776.6 ps
     - 247.5 ps

``u_bank3/cfg_data[20]`` drives nothing inside the bank, which reads only bits
4:0 of the bus. With every budget cut to a third, the check fails on three bank
ports (``make port-budgets-bad``).

Top outline
-----------

Reading the top's GDS against its LEF failed:

.. code-block:: text

   gds read: bounding box 0.000 -0.009 315.576 218.439 um
   gds read: FAIL nereid_egu: bounding box differs from the LEF outline by more than 1 nm

The grid ended each of the 103 M9 straps half a rail width past the north and
south edges, and the supply pins of the abstract with them, so the block would
overlap its neighbours on the die. The top's grid script now trims the straps
and pins to the die (commit 544fc49). The top's final slacks were unchanged,
+219.7 ps and +16.3 ps in the flow's report. The top's DRC and drop
analysis with the trimmed grid were not run here, and are left to the release
run.

Views read
----------

``make handoff-read`` then passed on every view:

.. list-table::
   :header-rows: 1

   * - Read
     - ``egu_bank``
     - ``egu_update``
     - ``nereid_egu``
   * - LEF and Liberty with a wrapper, SS, TT and FF
     - 397 pins on both sides
     - 616 pins on both sides
     - 683 pins on both sides
   * - Netlist and SPEF, setup at SS
     - +147.6 ps
     - +157.4 ps
     - +221.6 ps
   * - Nets whose driver has no parasitics, all without a load
     - 36
     - 7
     - 15
   * - GDS box against the LEF outline
     - equal
     - equal
     - equal after the trim
   * - Empty cells in the GDS
     - the two SRAMs
     - the SRAM
     - the three SRAMs

The netlist reads give 2 to 6 ps less setup slack than sign-off in run 021. The
SPEF comes from the place-and-route tool's extractor, which grounds every
coupling capacitance. On 2,000 bank nets its total capacitance is 21% above the
sign-off extraction's and its resistance 2% below. The timing views were read
only with zero port delays, so their slacks say only that every arc is timed.

Not read in this run: the shift-mode SDC, the TT and FF timing views together
with the SPEF, and the budget and pin-order tables, which are plain text.
