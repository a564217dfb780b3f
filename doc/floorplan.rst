Nereid-EGU floorplan
====================

Nereid-EGU is laid out as a top level with four placed copies of the bank
partition ``egu_bank`` and one of the update partition ``egu_update``. The die
holds two rows of three tiles with 12 um channels between them and a 12 um strip
of top logic along the north edge. The tile sizes, macro places, pins, power
grid and scan chains are derived here from the synthesized netlists, so that
you can follow each number back to its source and redo it after a new
synthesis. The floorplan scripts compute all of it again on each run, and
``build/LEVEL/reports/1_floorplan.rpt`` shows the result.

Partition size
--------------

A partition's core holds its cells, its taps and end caps, and its macros at
the starting utilization of the specification (section Floorplan):

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{U}

The cell area counts every flop as its scan twin, because the flops are replaced
by SDFH flops right after the floorplan is made (``DFFHQNx1`` is 0.2916 um2 and
``SDFHx1`` 0.3645 um2). The taps and end caps are estimated from the core's
rows and the tap distance of 25 um, and the estimate is refined three times
with the core it implies. The bank core is square. The update partition takes
the bank's die height, so that the north row of the top has one height, and its
width follows from its area.

The core is rounded up to 0.432 um in x, which holds whole sites (0.054 um) and
whole M5 tracks (0.048 um), and to 2.16 um in y, which holds whole rows
(0.27 um) and whole M4 tracks (0.048 um). A margin of 2.16 um between core and
die keeps the supply straps off the edge pins and puts the core's corner on
both grids, and a macro placed flush with the core then has its M4 pins on
tracks.

.. list-table:: Partition sizes from the netlists of the first synthesis (run 001)
   :header-rows: 1

   * - Quantity
     - ``egu_bank``
     - ``egu_update``
   * - Cells after synthesis
     - 16,381
     - 15,422
   * - Cell area with scan flops
     - 3,110.8 um2
     - 3,345.1 um2
   * - Macros
     - 1 ``fakeram7_256x34`` (375.1 um2), 4 ``fakeregfile_128x64``
       (280.9 um2 each), 1,498.6 um2
     - 2 ``fakeram_256x64`` (702.2 um2 each), 1,404.5 um2
   * - Taps and end caps (estimate)
     - 38.6 um2
     - 38.5 um2
   * - Utilization target
     - 54%
     - 56%
   * - Core
     - 92.880 x 92.880 um
     - 92.448 x 92.880 um
   * - Die
     - 97.200 x 97.200 um
     - 96.768 x 97.200 um
   * - Utilization at the floorplan
     - 53.95% (taps 44.2 um2)
     - 55.86% (taps 47.1 um2)

For the bank, (3,110.8 + 38.6 + 1,498.6) / 0.54 = 8,607 um2, a square of
92.78 um, which rounds to a core of 92.880 x 92.880 um (8,626.7 um2) and a die
of 97.200 x 97.200 um. The update partition takes the bank's core height of
92.880 um, and (3,345.1 + 38.5 + 1,404.5) / 0.56 / 92.880 = 92.06 um rounds to
a core width of 92.448 um. Rounding the bank's core up adds 19 um2, and the
taps take 5.6 um2 more than their estimate, so the bank reaches 53.95% where
54% was aimed at. The design review (R10) expected at least 8,400 um2 for a
bank core, and the netlist needs 8,627 um2.

These outlines were frozen with the RTL (*Nereid-EGU specification*, section
Outline), and the floorplan scripts now take them from the settings
(``DIE_SIZE``) instead of deriving them from the netlist. Each floorplan prints
the starting utilization that the current netlist gives in the frozen outline.
At commit aec3e3c the bank reads 54.5% (3,160.8 um2 of cells with scan flops,
the operand register of run 019 included) and the update partition 55.9%,
within the floorplan check's tolerance of one point of the targets.

Bank partition
--------------

The bank's five macros have 176 um of pin sides. The conflict table has 42 um
and each partial-sum macro 33.6 um, all on M4 along one long side. The macros
may not be rotated (*Nereid-EGU design review*, R9), and a pin side always runs
north to south. One 92.88 um edge of the core cannot hold all of them, and the
partial-sum macros are therefore placed as two mirrored pairs. Each pair has a
mirrored (MY) macro at the core's west edge, whose pins face east, and an
upright (R0) macro whose pins face west, across one channel that both pairs
share. The merge lanes are placed in that channel by their connections, lanes 0
and 1 beside the lower pair and lanes 2 and 3 beside the upper one, since lane
``i`` serves macro ``i``.

.. list-table:: Bank macros
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner
     - Pins face
   * - Partial sums 0
     - MY
     - core west edge, core south edge
     - east, into the channel
   * - Partial sums 1
     - R0
     - west edge + 8.36 um + channel, rounded up to 0.432 um, then moved east
       by up to 0.048 um (see below), core south edge
     - west, into the channel
   * - Partial sums 2
     - MY
     - core west edge, 34.56 um above sums 0
     - east, into the channel
   * - Partial sums 3
     - R0
     - as sums 1, 34.56 um above it
     - west, into the channel
   * - Conflict table
     - R0
     - flush with the core's east edge, core south edge
     - west, toward the lookup logic

The channel is 20 um wide. Each macro keeps a halo of 2 um, in which the rows
are cut, and a row shorter than 14 um beside a macro gets no tap, so the rows
in the channel must be at least 14 um long: 2 + 14 + 2 = 18 um at the least.
The remaining 2 um give the lanes' adders room beside the 420 pins that face
each other in the channel. The pair pitch of 34.56 um is the macro height of
33.6 um rounded up to the 2.16 um grid.

The upright macros are then moved east until their pin column has the same
offset from the M5 tracks (pitch 0.048 um) as the mirrored macros' column. The
pins are 0.024 um squares at the macro's edge, and with the upright column
centred on M5 tracks the router left M4 spacing faults and shorts at nearly
every pin of both upright macros. With the current netlist the move is
0.032 um, and the upright macros start at 30.704 um.

The conflict table stands at the core's east edge below the east pin group. Its
pins face west into the core, where the lookup pipeline sits between the intake
queue at the northeast corner and the table.

Bank pins
~~~~~~~~~

The bank has about 210 inputs and 180 outputs. They sit at its northeast corner
so that every copy has a pin group facing the hub or a channel junction beside
it. The inputs use the east half of the north edge on M5, and the outputs the
north half of the east edge on M4. Pins are spread evenly over their span and
snapped to the layer's tracks, each bus with its bits ascending.

.. list-table:: Bank pin groups, in rising coordinate
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - North, M5
     - die width / 2 to die width - 2.16 um
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``in_*``, ``rel_*``,
       ``cfg_*``, ``ev_grant``
   * - East, M4
     - die height / 2 to die height - 2.16 um
     - ``in_credit``, ``ev_*`` outputs, ``stat_*``, ``scan_out``

In ``u_bank3``, which is mirrored, the groups fall on the west half of the north
edge and the north half of the west edge, beside the channel to ``u_bank2``.

Update partition
----------------

The two staging macros stand on the south edge as a mirrored pair about a 20 um
channel, with the macro of bits 63:0 in the west. The pair is centred under the
lanes, which fill the north of the tile between the staging macros and the AXI
pins. The AXI pins take the whole north edge on M5, in the order of the top's
AXI pins (AR, R, AW, W, B). The hub ports take the west edge on M4, facing the
hub region across the channel.

Top level
---------

Because the tiles are the partitions' abstracts, their sizes are read from the
partition LEF files. With bank dies of :math:`W_b \times H_b`, an update die of
:math:`W_u \times H_u` and channels :math:`c` of 12 um:

.. math::

   W_{die} = 3 W_b + 2c, \qquad
   H_{die} = H_b + c + \max(H_b, H_u) + 12\ \mathrm{um}, \qquad
   W_{hub} = W_{die} - W_b - W_u - 2c

Tile corners are snapped down to the M5 pitch of 0.048 um, so that the
partitions' pins fall on the top's tracks and no channel grows past 12 um.
Because ``u_bank3`` is mirrored, its right edge is moved to half a pitch off
the grid for the same reason.

With the current partitions (bank dies of 97.200 x 97.200 um, an update die of
96.768 x 97.200 um), the south row starts ``u_bank2`` at 109.200 um and
``u_bank3`` at 218.376 um, which leaves channels of 12.000 and 11.976 um. The
die is 315.576 um wide. The north row starts at 97.200 + 12 = 109.200 um, and the
die is 109.200 + 97.200 + 12 = 218.400 um high, rounded up to whole rows as
218.430 um, which leaves a north strip of 12.03 um. The outline is 1.44:1.
``u_update`` starts at 218.784 um, and the hub region is therefore
218.784 - 12 - 109.200 = 97.584 um wide, about as wide as a bank.

.. list-table:: Top tiles
   :header-rows: 1

   * - Tile
     - Orientation
     - Lower left corner
   * - ``u_bank0``
     - R0
     - 0, 109.200 um
   * - ``u_update``
     - R0
     - 218.784, 109.200 um
   * - ``u_bank1``
     - R0
     - 0, 0
   * - ``u_bank2``
     - R0
     - 109.200, 0 um
   * - ``u_bank3``
     - MY
     - 218.376, 0 um

The top's cells are placed in the hub region, the north strip and the channels,
since the partitions cut every row they cover. A halo of 1 um around each
partition keeps the cells off its pins. Over each partition a routing blockage
on M2 to M6, inset by 0.5 um so that the partition's edge pins stay reachable,
leaves only M7 to the top's signals.

Top pins
~~~~~~~~

.. list-table:: Top pin groups
   :header-rows: 1

   * - Edge
     - Span
     - Ports, in order
   * - North, M5
     - 1 um to the east edge of ``u_bank0``
     - ring group (``ring_in_*``, ``ring_out_*``, ``ring_clk``,
       ``ring_rst_n``), ``clk``, ``rst_n``
   * - North, M5
     - above the hub region
     - gradient link (``grad_*``), ``grad_credit``
   * - North, M5
     - above ``u_update``
     - AXI AR, R, AW, W, B
   * - West, M4
     - the horizontal channel
     - ``scan_en``, ``scan_in``, ``scan_out``

Power grid
----------

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Where
   * - M1, M2
     - 0.018 um
     - every row
     - rails of every level
   * - M5
     - 0.12 um
     - 2.7 um in the partitions, 5.4 um at the top
     - partitions over the whole core and the macros, top outside the
       partitions
   * - M6
     - 0.288 um
     - 5.4 um
     - as M5, and a partition's M6 straps are its supply pins
   * - M7
     - 0.544 um
     - 10.92 um, the two straps of a pitch 0.128 um apart
     - top, over the whole die, one pair over every partition's centre
   * - M8, M9
     - 2.0 um, the widest the layers allow
     - 6 um, the two straps of a pitch 1 um apart
     - top mesh, supply pins on M9

A pitch holds one VDD and one VSS strap. The partitions' M5 pitch was halved
from 5.4 um after the bank's drop read 0.67% at its SRAM clock buffers against
its 0.5% share (run 014). The top's grid was rebuilt after its drop read 4.33%
(runs 015 and 016). The drop analysis feeds each of a partition's M6 pins at its
midpoint, so the M7 straps stand in pairs, and the pitch of 10.92 um, a tenth of
the distance between two south-row partition centres, puts a pair within 0.5 um
of every centre. The top's rows along the north and south edges are left out,
because their outer rails lie on the die's edge, where no via can join them.
The macros' M4 supply pins join the M5 straps that cross them. At the top, the
partitions' M6 pins join the M7 straps.
The vias from M6 to M7 are spaced at 0.078 um and those from M8 to M9 at
0.114 um, because the grid's default arrays break the via spacing rules there.
The platform gives M8 and M9 no resistance, so the flow sets the extraction
rules' values, 8.4e-3 and 8.9e-3 per um in the units of the other layers.

Routing layers
--------------

Partitions route signals on M2 to M6 and the top on M2 to M7, with M7 alone
over the partitions. Clock nets start at M4.

Clock tree
----------

The tree of ``clk`` (and ``ring_clk`` at the top) is built after placement by
the clock tree builder, with the limits below. They are set in the clock tree
group of each level's settings.

.. list-table:: Clock tree settings
   :header-rows: 1

   * - Setting
     - Value
   * - Buffers
     - ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, root ``BUFx16f`` in LVT
   * - Skew limit
     - 25 ps
   * - Slew at register clock pins
     - 50 ps at SS, to stay under the sign-off limit of 60 ps at TT
   * - Registers on a leaf buffer
     - 24 at most
   * - Layers
     - M4 to M6 in a partition, M4 to M7 at the top
   * - Wire estimate
     - M5's resistance and capacitance, in place of the platform's
       51 ohm/um for clock wires
   * - Non-default rule
     - double width and spacing on M4 to M6 for a partition's trunk nets,
       which drive no register or macro, and none at the top

Clock gates are sinks of the tree, and the builder balances the registers
behind them against the ungated ones. The top's trunks keep the default rule,
because doubled trunks through the 12 um north strip took longer routes than
estimated and cost hold buffers (run 008).

SRAMs
~~~~~

Before the tree is built, the clock pins of the fakeram and fakeregfile macros
are taken off ``clk``, because the builder would otherwise give the macros a
tree of their own and clock them far from the registers. After the tree is
built, each macro gets a separate ``BUFx12f`` beside its clock pins. Its input
is the net that drives the nearest leaf buffer of the ungated part of the tree,
so the macro is clocked one buffer below the same branch as the registers
around it. The two clock pins of a fakeregfile (25 fF each) share one buffer.
Run 003 shows how this was chosen, and run 004 why the upright partial-sum
macros sit off the M5 tracks.

.. list-table:: SRAM clock arrival against the registers' mean, after routing
   :header-rows: 1

   * - Level
     - Register mean at SS and FF
     - Macros at SS
     - Macros at FF
   * - ``egu_bank``
     - 202.6 ps, 113.9 ps
     - -9.3 to +16.0 ps
     - -1.8 to +11.9 ps
   * - ``egu_update``
     - 248.2 ps, 141.6 ps
     - -7.1 and +9.1 ps
     - -3.1 and +5.3 ps

Partitions at the top
~~~~~~~~~~~~~~~~~~~~~

At the top the partitions are blocks whose timing views carry their internal
clock latency, and the builder balances each partition's ``clk`` pin so that
the pin's arrival plus that latency meets the top's registers. A partition's
pin is therefore clocked about one internal latency ahead of the top's
registers. The views must come from the routed partitions, because the latency
of a placed partition's estimated tree is not the one that is built.

.. list-table:: Partition clocks at the top, after routing
   :header-rows: 1

   * - Corner
     - Top registers (mean)
     - ``u_bank0`` to ``u_bank3`` pin + internal latency
     - ``u_update`` pin + internal latency
   * - SS
     - 364.9 ps
     - 202.1 to 208.9 + 148 to 186 ps
     - 169.8 + 197 to 234 ps
   * - FF
     - 213.9 ps
     - 119.8 to 125.4 + 85 to 103 ps
     - 100.8 + 112 to 131 ps

The internal latency is a range because the views give it by the slew at the
pin.

Scan enable
~~~~~~~~~~~

``scan_en`` gets a separate buffer tree, built by ``flow/scan_enable_tree.tcl``
before the clock tree. The buffers that repair put on the net during placement
are taken out. The SE pins of the scan flops and clock gates are split by
location, at the median of the longer side, into groups of at most 24, each
driven by a ``BUFx4`` in RVT at its centre. The leaf buffers are grouped the same
way, at most 8 to a ``BUFx8``, until one root remains, which is placed at the
port. Later repair keeps the tree's buffers but may put repeaters on its
wires, which the top needs on the root's branches (run 007).

.. list-table:: Scan enable trees
   :header-rows: 1

   * - Level
     - SE pins
     - Leaf buffers
     - Levels
   * - ``egu_bank``
     - 5,365
     - 256
     - 4
   * - ``egu_update``
     - 6,562
     - 512
     - 4
   * - ``nereid_egu``
     - 7,848
     - 512
     - 4

Timing repair
~~~~~~~~~~~~~

Behind the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival, as at sign-off. The flow
frees ``scan_en``, which the functional SDC holds at 0, so that the shift paths
from each flop to the next one's SI pin get hold repair too. Setup and hold are
repaired at SS and FF together, with 20 ps of setup margin and 10 ps of hold
margin after the tree, and 10 ps of setup margin on the global routes. A hold
margin leaves room for the few picoseconds that hold inside a partition loses
in flat timing.

Spare cells
-----------

Every level carries clusters of spare cells, so that a functional fix after the
base layers are on masks can be made in metal alone. The mix follows the changes
that such a fix of this design most likely needs: gating or inverting a control
term, adding a term to a condition, a register for a missed state, and a buffer
for a long net.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (LVT)
     - Per cluster in a partition
     - Per cluster at the top
   * - Inverter
     - ``INVx2``
     - 2
     - 2
   * - Buffer
     - ``BUFx4f``
     - 1
     - 1
   * - NAND2, NOR2
     - ``NAND2x2``, ``NOR2x2``
     - 2 each
     - 1 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 each
   * - Two-input multiplexer
     - ``AO22x1`` with a spare inverter
     - 1
     - 1
   * - Flop
     - ``DFFHQNx1``
     - 2
     - 1
   * - Tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each

The library has no two-input multiplexer, so an AO22 with one of the cluster's
inverters on the select stands in for it. The cells are LVT at x2 drive where
the library offers it, because a fix must drive a wire back across the
cluster's reach.

Every point of a level's standard-cell area lies within 25 um (Manhattan) of a
spare of each kind. The distance comes from the delay that a one-gate fix may
add at 1.0 GHz. Such a fix breaks a net, runs a wire of length *d* to the
spare and another back. With the platform's wire estimate (32.3 ohm and
0.173 fF per um) and x2 drives on both sides (about 2.5 kOhm at SS, from the
``INVx2`` LVT table), the detour costs about
(2.5 + 2.5) kOhm x 0.173 fF/um x *d* + 32.3 ohm/um x 0.173 fF/um x *d*\ :sup:`2`,
and the gate itself about 13 ps. At *d* = 25 um that is 21.6 + 3.5 + 13 =
38 ps, inside the 40 ps (4% of the 1.0 GHz period) that a fix is allowed to
take from the path it enters.

The flow adds the clusters in the placement stage, after timing-driven global
placement and before repair (``flow/spare_cells.tcl``), so the floorplan's
utilization (54% and 56%) is measured without them. It samples the
standard-cell area (the core less each macro or partition and its halo) on a
1.08 um grid and places one cluster point at a time at the sample farthest from
every point so far, moving each point to the centre of the samples nearest it,
until every sample lies within 21 um of a point. The other 4 um allow for the
spread of a cluster's 13 to 16 cells around its point when they are legalized.
The count follows from the area's shape, and the cluster's content was then
sized to about 1% of each partition's placed cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare area
     - Placed cells before the spares
     - Share
   * - ``egu_bank``
     - 16
     - 35.2 um2
     - 3,259.9 um2
     - 1.08%
   * - ``egu_update``
     - 15
     - 33.0 um2
     - 3,445.2 um2
     - 0.96%
   * - ``nereid_egu``
     - 47
     - 76.1 um2
     - 4,214.2 um2
     - 1.80%

The top's standard-cell area is the hub region, the north strip and the 12 um
channels, about four times its cells' area, and a channel cluster serves only a
12 um wide strip. Its count is therefore set by the reach, and its share is
1.8% with the smallest cluster. The figures are from run 027 at 800 MHz; at
1.0 GHz they differ only in the placed area (3,270.5, 3,449.3 and 4,207.7 um2).

The utilization with and without the spares, over the whole core (macros and
taps included) and over the area outside the macros, after placement and on
the routed level (run 028, from the stages' area reports less the spares'
area):

.. list-table::
   :header-rows: 1

   * - Level, grade
     - Placed, with / without
     - Routed, with / without
     - Outside macros, routed, with / without
     - Spares' share of routed cells
   * - ``egu_bank``, 800 MHz
     - 56.51% / 56.10%
     - 61.32% / 60.92%
     - 53.19% / 52.70%
     - 0.94%
   * - ``egu_update``, 800 MHz
     - 57.95% / 57.57%
     - 64.32% / 63.93%
     - 57.34% / 56.88%
     - 0.81%
   * - ``nereid_egu``, 800 MHz
     - 74.94% / 74.83%
     - 76.39% / 76.28%
     - 25.12% / 24.77%
     - 1.42%
   * - ``egu_bank``, 1.0 GHz
     - 56.56% / 56.15%
     - 61.24% / 60.83%
     - 53.09% / 52.60%
     - 0.94%
   * - ``egu_update``, 1.0 GHz
     - 58.09% / 57.70%
     - 64.67% / 64.29%
     - 57.76% / 57.30%
     - 0.80%
   * - ``nereid_egu``, 1.0 GHz
     - 74.92% / 74.81%
     - 76.69% / 76.58%
     - 26.07% / 25.72%
     - 1.37%

The placed figures include the placement stage's first repair, so they lie
above the floorplan's starting 54.5% and 55.9%. The spares' share falls from
about 1% of the placed cells to 0.8 to 0.94% of the routed ones in the
partitions, because the clock tree, repair and hold buffers come after them.

Every spare instance name starts with ``spare_``, and a cluster's tie cells
drive nets of their own names (``spare_NN_tied_low``). Every spare input is
tied low through the cluster's ``TIELOx1``, and every output is left
unconnected. The spare flop is a plain flop with its clock and data tied, so it
is neither a scan flop nor a clock tree sink. The logic spares and the tie nets
are ``dont_touch`` from the start, so repair neither sizes nor buffers them.
The flops become ``dont_touch`` once the clock tree is built, because the tree
builder stops on a ``dont_touch`` register. The scan swap skips the prefix,
the constraint check of each stage leaves the spares' unclocked pins out, and
the floorplan check's scan rule leaves spare flops out of its count of flops
without scan.

``make check-spares-LEVEL`` checks the routed level: the count and mix of every
cluster, every spare input tied through a tie cell alone, every output open, no
spare pin on a net of the logic, a scan chain or the clock tree, and the
farthest point of the standard-cell area (sampled every 1 um) from a spare of
each kind against the 25 um reach. In run 027 every level passed at both
grades, the farthest point 21.9 um from its nearest spare flop in the 1.0 GHz
update partition. ``make check-spares-bad`` runs it on a copy of the bank with
cluster 03 removed and ``spare_00_inv_0/A`` floating, which fails on the
cluster count, the floating input and the reach (28.0 to 29.0 um).

Routing and final stage
-----------------------

Global routing keeps 25% of every signal layer free for the detailed router.
The routing stage stops when global routing leaves overflow, and it does not
start detailed routing unless setup slack on the global routes is at least
-25 ps and hold slack at least -5 ps after repair. The final stage fills every
gap in the rows with filler cells of each threshold voltage, writes the
database and the DEF, and only then extracts parasitics for the final timing
report.

Sign-off times the top by the partitions' views. The flat timing check
(``make flat-timing``) reads the routed netlists and extracted parasitics of
every level instead, and it alone shows the paths inside the partitions
together with the top's clock tree.

The GDS is merged by ``flow/merge_gds.py`` with KLayout from the final DEF and
the platform's cell layouts, and at the top from the partitions' GDS views.
The platform has no layout for the fakeram and fakeregfile macros, so their
cells stay empty under their names, placed as in the DEF. Any other cell
without a layout stops the merge, as does a DEF master that no LEF defines,
because the reader would then place it without its size and misplace a
mirrored block such as ``u_bank3`` (run 013).

Scan
----

After the floorplan every flop is swapped for its scan twin (``DFFHQNx*`` for
``SDFHx*``) under the same name, and ``scan_en`` is joined to every scan flop's
and clock gate's SE pin. After a first global placement the chains are stitched
by location: the flops of each clock are sorted along a serpentine of 5.4 um
bands, and the sequence is cut into as many chains as the clock has. A chain
does not end on a synchronizer's first stage (``sync_stage1``), nor on a flop
whose output has more than four loads (``SCAN_END_FANOUT``). When such a flop
falls last, the nearest other flop is moved behind it. The second rule keeps
``scan_out`` off the end of a buffer tree: the update partition's chain once
ended on its reset pin register, and flat timing then missed by 22.1 ps on that
path to the top's ``scan_out[12]``. The chain's last flop drives its
``scan_out`` port in place of the tie that the RTL puts there.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Port bits
     - Clock
   * - ``egu_bank``, ``egu_update``
     - 0 and 1
     - ``clk``
   * - ``nereid_egu``
     - 0 and 1
     - ``clk``
   * - ``nereid_egu``
     - 2
     - ``ring_clk``
   * - ``nereid_egu``
     - 3 to 12
     - the partitions' chains, two for each, as the RTL connects them

Because the SDFH flops have only a QN output, each stage inverts, but a chain
is still a shift register. Number the flops of a chain of N flops from 1 at
``scan_in`` to N at ``scan_out``. A bit shifted in appears at the QN output of
flop k inverted when k is odd, and reaches ``scan_out`` after N clocks, inverted
when N is odd. A value that flop k captures at its D pin leaves at ``scan_out``
inverted when N - k is even. A pattern must therefore be shifted in with these
inversions applied, and a response compared with them. ``scan_chains.rpt`` in
each level's reports gives every chain's length, clock, first and last flop.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` holds a placed level and the flow's settings to
the rules on this page. Run it with ``make check-floorplan-LEVEL``. It prints a
PASS or FAIL line for each rule and exits with 1 on any failure.

.. list-table:: Floorplan check rules
   :header-rows: 1

   * - Rule
     - Checks
   * - ``utilization``
     - the setting is 54% or 56%, and the floorplan reaches it within 1 point
   * - ``keepout``
     - the halo is at least 2 um (1 um at the top), and no cell lies in it
   * - ``macro_orientation``, ``macro_pins``
     - every macro is R0 or MY, with its signal pins on one long side on M4
   * - ``macro_arrangement``
     - the partial-sum macros form two mirrored pairs about one channel, the
       conflict table faces the core, the staging macros form a mirrored pair
   * - ``pin_sides``, ``pin_order``
     - every port is in its group, on its edge and span, in rising order
   * - ``scan_flops``, ``scan_enable``, ``scan_chains``
     - every flop is a scan flop, ``scan_en`` reaches every SE pin, each chain
       runs from its ``scan_in`` to its ``scan_out`` bit on one clock without
       ending on ``sync_stage1``, and each clock has its number of chains
   * - ``routing_layers``
     - the signal layers are M2 to M6 (M7 at the top), no pin lies outside
       them, and the top blocks M2 to M6 over each partition
   * - ``outline``, ``tiles``, ``channels``
     - at the top: an aspect of 1.35 to 1.65, the tile orientations, channels
       of at most 12 um and a north strip of 12 um
   * - ``threshold_voltage``
     - at most 32% of the logic cells are SLVT, taps and fill left out

``make check-floorplan-bad`` runs the check on ``tests/cases/floorplan_bad``, a
bank with a rotated macro, an output on the south edge, M7 in its routing
layers, a flop left out of the chains, a chain ending on ``sync_stage1`` and
three SLVT inverters among seven cells. It passes only if the check fails on
each of these rules. ``make check-final-LEVEL`` runs the same rules on a routed
level, whose SLVT share and chains include the cells that timing repair added.
