Nereid-EGU integration notes
============================

Nereid-EGU is the embedding gradient-update engine of the training accelerator.
The die holds eight of them, one for each HBM channel group. Each engine is a
hard block of 315.576 um by 218.430 um, placed with its long side north, where
every wide interface comes out. Inside it, four copies of the bank partition
``egu_bank`` and one update partition ``egu_update`` are hardened blocks of
their own, joined by the top level's hub, crossbar and register ring node.

This guide is for you as the chip team. It says what to connect, what the block
expects from its neighbours and its supply, and what you receive. The ports,
protocols and registers are specified in *Nereid-EGU interface*, and the
budgets are derived in *Nereid-EGU constraints*.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Connect to
     - Notes
   * - ``clk``, ``rst_n``
     - The engine's core clock (800 MHz) and core reset
     - The pooling engine and the AXI subordinate must be reset with
       ``rst_n``, which also reaches ``axi_arvalid``, ``axi_awvalid`` and
       ``axi_wvalid`` through a gate
   * - ``grad_*``, ``grad_credit``
     - The pooling engine's gradient link
     - The sender starts with no credits and receives 16 after every core
       reset
   * - ``axi_*``
     - A 128-bit AXI4 port of the HBM fabric
     - No ID signals. Several reads and writes are outstanding, each kind in
       order
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - The previous and next engine on the register ring
     - Every node of a ring must share ``ring_rst_n``
   * - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - The test controller
     - Thirteen chains, each on one clock. The scan flops have only an
       inverted output, so chains 1, 4, 6, 8, 10 and 12 return their data
       inverted

Pin order
---------

Every wide interface is on the north edge on M5, in the order of the fabric
above the block, bits ascending from west to east. Place the fabric's ports in
the same order, so that no bus crosses another. The scan pins are on the west
edge on M4. The table below gives each bus by its first and last pin, measured
from the block's west edge (north edge) or south edge (west edge). The full
table, one pin a row, is ``nereid_egu_pins.csv`` in the hand-off folder. It is
written from the routed database by ``flow/handoff_ports.tcl``, and the figures
below are from run 023, and release 1.1's run (run 026) gave the same at
both grades.

.. list-table::
   :header-rows: 1

   * - Bus
     - Edge
     - Pins
     - First, um
     - Last, um
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_credit``
     - north
     - 48
     - 1.500
     - 46.716
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_credit``
     - north
     - 48
     - 47.676
     - 92.892
   * - ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``
     - north
     - 4
     - 93.852
     - 96.732
   * - ``grad_valid``, ``grad_marker``, ``grad_table``, ``grad_row``,
       ``grad_beat``, ``grad_data``, ``grad_credit``
     - north
     - 162
     - 109.500
     - 206.460
   * - AR: ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``
     - north
     - 55
     - 218.892
     - 232.044
   * - R: ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``,
       ``axi_rlast``
     - north
     - 133
     - 232.284
     - 264.348
   * - AW: ``axi_awvalid`` to ``axi_awburst``
     - north
     - 55
     - 264.636
     - 277.740
   * - W: ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_wlast``
     - north
     - 147
     - 277.980
     - 313.500
   * - B: ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - north
     - 4
     - 313.740
     - 314.460
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 27
     - 97.404
     - 108.972

Clocks and resets
-----------------

``clk`` runs at 800 MHz, or 1.0 GHz in that grade. A slower core clock is not
supported in functional mode. ``ring_clk`` runs at 200 MHz, asynchronous to
``clk``. A slower ring clock is not supported in functional mode. In shift mode
both run at 100 MHz. The two clocks meet only at the ring node's handshake. Each
reset is asynchronous and active low, and enters a two-flop synchronizer of its
own clock. The clock must therefore run during reset. Hold a reset low for at
least four cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Clears every core register, the configuration included, drops every
       row in flight and disables the engine until ``CONTROL`` is written
       again. The banks clear their conflict tables, and the hub then returns
       16 link credits. While the core is in reset, ``axi_rready`` and
       ``axi_bready`` are low and ring requests for this engine get an error
       response. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` fall with
       the pin itself and are low at the subordinate by the edge after the one
       at which it samples the reset. Rows that were in flight are lost, and
       the software must treat the batch as failed.
   * - ``ring_rst_n``
     - Returns only the ring node to idle. An access in progress completes in
       the core or is not started, and no response is sent for it. The core
       keeps its configuration and goes on with its rows.

Register ring
-------------

The ring carries the configuration from one engine to the next on ``ring_clk``.
A transfer is 46 bits, with a ``hops`` field that counts the engines still to
pass, so you address an engine by its place on the ring. Each direction is
credit based. A node holds two input entries and, after ``ring_rst_n`` is
released, returns one credit for each on ``ring_out_credit``. *Nereid-EGU
interface*, section *Register ring*, gives the edges after the reset at which a
node counts credits and sends its first one. Whatever closes the ring at the die
level must follow the same rules. The constraints leave 2.0 ns of the 5 ns ring
cycle outside the block at each ring port. Time the wiring between two engines
with their timing views.

After ``rst_n`` rises, an access for this engine can still get an error
response for up to 36 ``clk`` cycles plus 2 ``ring_clk`` cycles (*Nereid-EGU
interface*, section *Register ring*). A write answered with an error has
changed nothing, so software that configures the engine right after a core
reset must repeat every access that was refused, or first read ``STATUS``
until it answers without an error.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in an M8 and M9 mesh
of 2 um straps, which expects 16 um bumps at a pitch of 40 um on each rail. The
VDD bumps are centred at (14 + 40i, 9 + 40j) um and the VSS bumps at
(34 + 40i, 29 + 40j) um from the block's south-west corner, and each bump must
meet every M9 strap of its rail beneath it. The sign-off configuration of the
top lists the feed points that these bumps give.

The static drop allowed for each rail is 2%, shared as 0.5% in each partition
and 1.5% at the top, because the drops of the two levels add. The figures below
are at SS with the workload's activity and the SRAM powers of the
requirements, from release 1.0's run (run 023), which release 1.1's run
(run 026) repeated.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop
     - Power
   * - ``egu_bank``
     - 0.5%
     - 0.386%
     - 29.9 mW
   * - ``egu_update``
     - 0.5%
     - 0.247%
     - 12.5 mW
   * - ``nereid_egu``, partitions included
     - 1.5%
     - 1.01% on VDD, 1.06% on VSS
     - 138.5 mW

Port budgets
------------

Every partition port is registered at the partition's pin, and its budget is
the time left outside the partition, counted from the mean clock arrival at the
partition's registers. The budgets are derived in *Nereid-EGU constraints*,
section Port budgets.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Functional mode
     - Shift mode
   * - ``egu_bank``
     - ``in_*``, ``in_credit``, ``ev_grant``, ``stat_*``
     - 600 ps
     - 3.0 ns
   * - ``egu_bank``
     - ``rst_n``, ``cfg_*``, ``rel_*``, ``scan_in``
     - 700 ps
     - 3.0 ns
   * - ``egu_bank``
     - ``ev_*`` outputs, ``scan_out``
     - 820 ps, ``scan_out`` 780 ps
     - 3.0 ns
   * - ``egu_update``
     - ``rst_n``, ``ev_*``, ``rel_*``, ``cfg_*``, AXI ready inputs
     - 600 ps
     - 3.0 ns
   * - ``egu_update``
     - ``axi_ar*``, ``axi_aw*``, ``axi_wdata``, ``axi_wlast``, ``scan_in``
     - 700 ps
     - 3.0 ns
   * - ``egu_update``
     - ``axi_r*`` and ``axi_b*`` inputs
     - 675 ps
     - 3.0 ns
   * - ``egu_update``
     - ``axi_rready``, ``axi_bready``, ``axi_wvalid``
     - 870 ps, ``axi_wvalid`` 860 ps
     - 3.0 ns
   * - ``egu_update``
     - ``scan_out``
     - 720 ps
     - 3.0 ns

These are the 800 MHz budgets from release 1.2 on. Releases 1.0 and 1.1 gave
600 ps, 675 ps at AXI R and B, 250 ps at the scan ports and 2.0 ns in shift,
which the routed top overran at 13 ports, each covered only by the partition's
slack. ``make port-budgets`` compares each budget with the time that the routed
top takes outside the partition at that port, at the slow corner: the data
arrival at the partition pin, or the required time there, against the
partition's clock pin and the reference register of its budgets. It fails at
both grades on any port that the top leaves less than 20 ps of its budget, in
either mode. It runs on the layouts after the post-route ECO stage. In run
028's layouts every port passes, the closest by 41.1 ps at
``u_update/axi_bready`` at 800 MHz and by 46.4 ps at ``u_update/axi_rready`` at
1.0 GHz. A later change of a partition must keep its pin paths within what the
budget leaves it.

The budgets follow from three causes (*Nereid-EGU constraints*, section Speed
grades). The hub's gather and the top's W register slice use ``ev_valid`` and
``axi_wvalid`` as the load enable of a whole beat, so the valid fans out to
more than a hundred registers before it is captured. The scan chains and the
ready outputs run straight from the partition to the top's pins or the next
chain. And the partitions' reference registers are clocked 60 to 115 ps after
the top's.

Spare cells
-----------

Every level's base layers hold clusters of spare cells for a metal-only change
(*Nereid-EGU floorplan*, section Spare cells). A cluster has two inverters, a
buffer, NAND2 and NOR2 (two each in a partition), AOI21, OAI21, XOR2, XNOR2, an
AO22 for a multiplexer, and a plain flop (two in a partition), all LVT, with
their inputs tied low through the cluster's own tie cells and their outputs
open. Every point of a level's standard-cell area lies within 25 um of a spare
of each kind, which keeps a one-gate fix under about 40 ps at SS. Every spare's
name starts with ``spare_``, and a spare flop is clocked by a tie, outside the
scan chains and the clock tree. To use one, disconnect its inputs from the tie
net and connect them and its output by wiring. The cells' pins are on M1, the
partitions route signals on M2 to M6 and the top on M2 to M7, so such a change
touches M1 to M6 (M7 at the top) and their vias, and no base layer. The RTL
changes after the freeze were laid out by a new run of the whole flow (run 030),
so the project holds no functional ECO script.

Post-route ECO
--------------

Every level passes through a post-route ECO stage after detailed routing
(*Nereid-EGU constraints*, section Post-route ECO). It repairs hold on
extracted wires to a margin R per level and grade, with every other cell and
the spares locked, routes the touched nets again and lists in its run record
the cells that it added or resized and every net whose wires moved, neighbours
included. The acceptance figure is the hold target H: at least 10 ps of hold
at FF at every level, at both grades and in flat timing, which each level's
sign-off configuration holds as a goal. In run 031 the stage added 1165 hold
buffers to the 800 MHz top, 437 to the 1.0 GHz bank and 5482 to the 1.0 GHz
top, and changed nothing in the other three levels. Every level then read at
least +12.7 ps of hold at FF at sign-off and in flat timing. A later timing ECO on
these databases should start from the stage's own database
(``4_eco.odb``), and a metal-only change from the final one.

The 1.0 GHz grade
-----------------

The same RTL is also built with the core clock at 1.0 GHz at SS, in the same
outlines, with the same pins, pin order, grid and bumps. Every other target is
unchanged: the ring at 200 MHz, scan shift at 100 MHz, setup uncertainty
37.5 ps, hold uncertainty 8 ps, and the top's port budgets (550 ps on the
gradient link, 600 ps on credits out, 550 and 600 ps on AXI, 2.0 ns on the
ring). ``make GRADE=1000`` builds it into ``build/1000`` and ``make GRADE=1000
handoff`` writes its views into ``build/1000/handoff``, with the same files as
listed under Hand-off views. The grade's sign-off configurations are those of
the 800 MHz grade run with ``-D grade=1000 -D suffix=-1000 -D build=build/1000``,
and its levels are named ``egu_bank-1000``, ``egu_update-1000`` and
``nereid_egu-1000``. Take the views of one grade together: a partition's
timing view of one grade does not time the other grade's top.

At SS the top's tree brings its own registers to a mean of 339 ps and the
partitions' clock pins to 131 to 205 ps, and the partitions' own trees bring
their budgets' reference registers 225 ps (bank) and 279 ps (update partition)
behind the pin. The partitions' registers therefore run 60 to 90 ps after the
top's (run 025). The budgets of this grade follow
from that (*Nereid-EGU constraints*, section Speed grades): paths into a
partition keep 600 to 700 ps outside, and the outputs that the top takes
farthest get 780 to 830 ps. At this grade every port is inside its budget on
the routed top, in both modes, and the budget check fails on any overrun. A
later change of a partition must keep its pin paths within what the budget
leaves it, down to 132 ps from its mean clock to ``axi_rready``,
``axi_bready`` and ``axi_wvalid``.

The static drop of this grade is judged twice. The sign-off command counts
each SRAM at the specification's power, which is given for 800 MHz and which
no configuration can raise, while the cells and the macros' own clock energy
follow the 1.0 GHz clock. ``make GRADE=1000 ir-estimate`` scales the
specification's figures by 1.25 as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Sign-off drop, macro figures at 800 MHz
     - Estimate, macro figures at 1.0 GHz
     - Power at sign-off
   * - ``egu_bank``
     - 0.5%
     - 0.447% on VDD, 0.456% on VSS
     - 0.469% on VDD, 0.479% on VSS
     - 35.3 mW
   * - ``egu_update``
     - 0.5%
     - 0.192% on VDD, 0.291% on VSS
     - 0.204% on VDD, 0.309% on VSS
     - 14.7 mW
   * - ``nereid_egu``, partitions included
     - 1.5%
     - 1.197% on VDD, 1.252% on VSS
     - 1.255% on VDD, 1.312% on VSS
     - 164.4 mW

The figures are from run 025, and release 1.1's run (run 026) gave the same.
The bank has the least room, 0.021% on VSS at the partial-sum macro
``u_sums.g_macro[2]``, and the drops of a bank and the top add to 1.79% on VSS
against 2%. No grid or feed was changed for this grade.

Hold is thinner at this grade at the top, +7.4 ps at FF inside the hub, and
flat timing across the levels read +7.6 ps at FF, against +15.5 ps and
+16.2 ps at 800 MHz. The update partition's hold rose from +7.9 ps to +12.4 ps.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/LEVEL`` for the top
``nereid_egu`` and both partitions. Run ``make`` first, or let ``make handoff``
build what is missing. Each view is rebuilt from the checkout and the installed
tools, and none is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``LEVEL.gds``
     - The GDS merge of the final stage. The SRAM macros stay empty cells
       because the kit has no layout for them. You merge their layouts when
       you stream out the die
   * - Abstract
     - ``LEVEL.lef``
     - The abstract stage, from the routed database
   * - Timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - The abstract stage, one corner in each session, from constraints
       without a driving cell
   * - Netlist
     - ``LEVEL.v``
     - The final stage. The top's netlist instantiates the partitions as
       cells
   * - Parasitics
     - ``LEVEL.spef``
     - The final stage's extraction. One file serves SS, TT and FF, because
       the kit has one set of extraction rules
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The hand-off stage. Each budget names the register that it counts
       from on the routed level, and the file therefore needs no separate
       script
   * - Port budgets
     - ``PARTITION_budgets_func.csv``, ``PARTITION_budgets_shift.csv``
     - The budget check, one row for each port
   * - Pin order
     - ``nereid_egu_pins.csv``
     - The hand-off stage, from the routed top

The SRAM macros have a typical timing model only. Because each path through an
SRAM is derated by 10% each way at all corners, the timing views of all three
levels, at SS, TT and FF alike, and the power and drop figures are estimates
where SRAMs take part. The netlists, SPEF, LEF, GDS and pin order do not
depend on those models.

The parasitics in ``LEVEL.spef`` come from the place-and-route tool's
extractor, which grounds every coupling capacitance. On the bank its wire
capacitance reads about 20% above the sign-off extraction's, which couples
neighbouring nets instead, and timing read with this SPEF is therefore slightly
pessimistic (run 022).

``make handoff-read`` opens every view once in the tool that reads it: the LEF
and timing views of each level with a small wrapper in the timing tool, the
netlist and SPEF together, and the GDS in the layout viewer. All 15 reads
passed in runs 022 and 023, at both grades in run 026, and at both grades on
the layouts of run 031. Run 022 lists what was read and what was not.

Open items
----------

The block is not signed off, and two items stay open.

- The intake rate on the workload is 8.123 cycles a row against at most 8.0. On
  that workload exactly half of the rows merge. The update side, which retires
  one update every 16 cycles, then has no margin, and each cycle in which its
  lanes wait shows in the intake rate. The staging macros alone allow no less
  than 7.992 on this workload. With two thirds of the rows merging the rate is
  8.190, bound by bursts of rows to one bank. For the system this means that
  the pooling engine is held back by credits about 1.5% of the time at half
  merging. Nothing is lost, but the backward pass takes that much longer when
  it is bound by this block.
- Release 1.2's layouts have not had their release run yet. Their sign-off
  figures are from run 031. The budget and drop figures in these notes are from
  earlier runs, as each names.
