Nereid-EGU constraints
======================

Nereid-EGU is timed at three levels: the top ``nereid_egu``, the bank partition
``egu_bank`` and the update partition ``egu_update``. Each level has one SDC
file for each mode in ``constraints/``. The files are in ps and fF, the units of
the ASAP7 libraries, while the sign-off limits are in ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - ``nereid_egu``
     - ``nereid_egu_func.sdc``
     - ``nereid_egu_shift.sdc``
   * - ``egu_bank``
     - ``egu_bank_func.sdc``
     - ``egu_bank_shift.sdc``
   * - ``egu_update``
     - ``egu_update_func.sdc``
     - ``egu_update_shift.sdc``

Synthesis and placement read the functional file. Sign-off reads both files of
a level, one mode at a time, at every corner. The files serve both speed grades
and take the core period and the partitions' budgets from the grade's parameter
file (see Speed grades).

Clocks and corners
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``func``
     - 1250 ps, or 1000 ps in the 1.0 GHz grade
     - 37.5 ps
     - 8 ps
   * - ``ring_clk``
     - ``func``
     - 5000 ps
     - 150 ps
     - 8 ps
   * - ``clk``, ``ring_clk``
     - ``shift``
     - 10000 ps
     - 300 ps
     - 8 ps

Setup uncertainty is 3% of the 800 MHz period. The specification's limits fix it
in picoseconds, so the 1.0 GHz grade keeps 37.5 ps, 3.75% of its period. The two clocks are asynchronous in both
modes, and they meet only at the ring node's handshake (see Exceptions).

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. Every cell and net
is derated by 5%, early 0.95 and late 1.05. The SRAM macros have a typical view
only. Their instances are therefore derated by 10% in each direction, and all
figures on a path through them are estimates. The partitions' timing views
cover all three corners and take the ordinary 5% at the top.

Modes
-----

In ``func`` the constraints hold ``scan_en`` at 0 by case analysis. In ``shift``
they hold it at 1, run both clocks at 10 ns and give every port a budget of
2.0 ns each way, a fifth of the shift period. In the 1.0 GHz grade the
partitions' ports take 3.0 ns in shift, because the top's longer scan wiring
there takes up to 2.4 ns. The tester holds the functional
ports steady during shift, but their paths still reach the macros and the clock
gates, so they are timed rather than cut.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Each SDC sources
the sign-off command's script ``/opt/signoff/sdc.tcl`` after its clocks, case analysis and
loads, and takes the clock words for every port delay from
``at_mean_arrival``. Before the clock tree is built this gives the ideal clock.
After it, the delay refers to the register nearest the mean arrival, at every
corner. Each input and output has a ``-max`` delay equal to its budget and a
``-min`` delay of 0.

Top level
~~~~~~~~~

The budgets at the top are the specification's. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. A channel's budget also
holds for its ready signal.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - Gradient link
     - ``grad_*`` in, ``grad_credit`` out
     - 550 ps
     - 600 ps
   * - AXI read address, write address, write data
     - ``axi_ar*``, ``axi_aw*``, ``axi_w*``
     - 550 ps
     - 550 ps
   * - AXI read data, write response
     - ``axi_r*``, ``axi_b*``
     - 600 ps
     - 600 ps
   * - Register ring (``ring_clk``)
     - ``ring_in_*``, ``ring_out_*``
     - 2000 ps
     - 2000 ps
   * - Scan chain ends
     - ``scan_in``, ``scan_out``
     - 250 ps
     - 250 ps

Because chain 2 is the ring chain, ``scan_in[2]`` and ``scan_out[2]`` are timed
against ``ring_clk`` and the other chain ends against ``clk``. In ``func`` the
scan ports carry no data, and 250 ps is only a bound on their wiring.

Partitions
~~~~~~~~~~

Every partition input and output except ``clk`` and the scan ports is
registered at its pin, and so is the hub's end of every partition port. A path
that crosses a partition boundary therefore runs from one pin register to the
other, and the 1250 ps are shared between the top's wiring and the partition's
pin register. The shares come from the longest route of the first floorplan
estimate in the specification (section Floorplan).

Tiles are about 96 um by 90 um, with 12 um channels and a 12 um north strip. A
bank's pin group takes the east half of its north edge (48 um) and the north
half of its east edge (45 um), next to a corner of the hub region. The longest
run is ``u_bank0``'s north group: about 60 um west along the north strip and
12 um across it. The update partition's hub ports take its west edge, 90 um
long, across the 12 um channel from the hub region. With up to 30 um from the
hub's pin registers to the edge of the hub region, the longest route is about
100 um. The derivation takes 120 um, which two repeaters split into 60 um
segments.

The delays are those of the RVT cells at SS without derates. A wire of 60 um
has 1.94 kilohm and 10.4 fF with the platform's average signal wire of
32.3 ohm and 0.173 fF per um.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay
   * - ``SDFHx1`` clock to QN
     - 86 ps
   * - ``SDFHx1`` setup
     - 40 ps
   * - ``BUFx4`` repeater driving 60 um of wire
     - 65 ps
   * - 60 um of wire, half of R times C
     - 10 ps
   * - ``BUFx2`` port buffer into 5 fF
     - 45 ps

The top's part of a path into a partition is the hub register's clock to Q
and two repeated segments, 86 + 2 x (65 + 10) = 236 ps, or 248 ps with the 5%
derate. The clocks of the two levels' pin registers may differ by up to 5% of
the period, about 60 ps, so the top needs about 310 ps. The partition's part is its
port buffer and the setup of its pin register, 85 ps, or 90 ps derated.

Out of a partition, the partition needs clock to Q and its port buffer,
131 ps or 138 ps derated. The top needs two segments and the setup of the hub
register, 190 ps or 200 ps derated, and the 60 ps of clock difference, 260 ps.

The synchronized core reset is the one partition input that does not start in
the hub region. It fans out from the reset synchronizer to all five partitions,
up to about 300 um, and five repeated segments take 86 + 5 x 75 = 461 ps, or
544 ps derated and with the clock difference.

Each boundary therefore takes a budget of 600 ps for the outside. Into a
partition this leaves 1250 - 600 - 37.5 = 612.5 ps for a path of 90 ps, and
the top has 290 ps over its 310 ps. Out of a partition it leaves 612.5 ps for
a path of 138 ps, and the top has 340 ps over its 260 ps.

The update partition's AR, AW and W ports meet the top's register slices,
which stand between the partition and the top's AXI pins, so they take the same
600 ps as the hub ports. The R and B channels are wired straight from the top's
pins, which sit above the partition's north edge, to the partition's pin
registers. The top's part there is its port buffer and at most 30 um through
the north strip, about 50 ps derated, taken as 75 ps to leave room for a second
buffer. The partition's R and B budgets are the top's 600 ps plus 75 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - ``egu_bank``
     - ``rst_n``, ``in_*``, ``ev_*``, ``rel_*``, ``cfg_*``, ``stat_*``
     - 600 ps
     - 600 ps
   * - ``egu_update``
     - ``rst_n``, ``ev_*``, ``rel_*``, ``cfg_*``, ``axi_ar*``, ``axi_aw*``,
       ``axi_w*``
     - 600 ps
     - 600 ps
   * - ``egu_update``
     - ``axi_r*``, ``axi_b*``
     - 675 ps
     - 675 ps
   * - both
     - ``scan_in``, ``scan_out``
     - 250 ps
     - 250 ps

Every partition input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
carries 10 fF, which is about 50 um of wire to the first repeater of the top
and the repeater's input. The ``-min`` delay of 0 means that the partition
meets hold at its pins, with no help from the wiring outside.

These budgets and drivers stand in the partitions' sign-off configurations,
``signoff/egu_bank.toml`` and ``signoff/egu_update.toml``.

Budgets on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-budgets`` reads how much of each budget the routed top really takes
at the slow corner, from the data arrival or required time at every partition
pin against the partition's clock pin and reference register. It fails where
the top takes more than the budget and the partition's slack at that port
together. In run 022 the top took more than the budget at 13 ports, each
covered by the partition's slack. The check passes and flat timing agrees.
The ports and the three causes, which this derivation did not foresee, are
listed in *Nereid-EGU integration notes*, section Port budgets.

Speed grades
------------

The block is built at two speed grades from one RTL and one set of constraint
files. ``constraints/grade_800.tcl`` and ``constraints/grade_1000.tcl`` set the
core period and every partition budget of their grade, and each functional and
shift SDC sources the file that ``SPEED_GRADE`` names. Make exports
``SPEED_GRADE`` from ``GRADE`` (800 by default), and each sign-off mode sets it
from the configuration's ``grade`` variable. Releases 1.0 and 1.1 kept the
800 MHz budgets of the first derivation above. From release 1.2 on, both grades
take budgets fitted on their routed tops, as below, and *Nereid-EGU releases*
says how to build the older ones.

At 1.0 GHz the budgets were derived from the routed top of that grade (run 025)
and not from a floorplan estimate. A boundary path has 1000 - 37.5 = 962.5 ps.
Two effects decide the split, neither of which the 800 MHz derivation foresaw:

- The top's clock tree balances a partition's clock pin by the latency in its
  timing view, and the partition's mean register arrival, from which its
  budgets count, lies later than the top's mean at SS: 115 ps at ``u_bank0`` in
  the first pass, and 60 to 90 ps in the routed top of run 025. A path out of a
  partition loses that time on the top's side, and a path into a partition
  gains it.
- The AXI R and B handshakes (``axi_rready``, ``axi_bready``) run straight from
  the partition's pin register to the top's pins. At FF the partition launches
  them before the top's mean clock, so the top needs hold buffers there, which
  cost 70 to 110 ps at SS. ``axi_wvalid`` enables every entry of the top's
  write-data slice and crosses the north strip.

The same two effects hold at 800 MHz, where in release 1.1 the routed top took
up to 846.2 ps of a 600 ps budget (``ev_valid``), covered only by the
partitions' slack. Three kinds of port take the most outside time at both
grades:

- ``ev_valid`` of a bank and ``axi_wvalid`` of the update partition are the
  load enables of a whole 128-bit beat in the hub's gather and in the top's W
  slice, so each drives the enables of more than a hundred registers through a
  buffer tree on the top's side.
- The AXI R and B handshakes and the scan ports run straight to the top's pins
  or to the next partition's chain, with no top register between.
- Every path out of a partition starts from registers that are clocked after
  the top's, by the 60 to 115 ps above.

The configuration bus (``cfg_*`` and ``rst_n``) is the one input group close to
its budget, because it is broadcast from the north strip to all five
partitions and reaches ``u_bank3`` in the southeast last.

Inputs to the partitions keep 600 to 760 ps outside, which leaves the
partition's pin register at least 202 ps at 1.0 GHz. Outputs that the top takes farthest
get 780 to 830 ps, which leaves the partition 132 to 182 ps from its mean clock
to the pin. That is a pin register placed against its pin and sized, which the
partitions' layout meets.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - 800 MHz
     - 1.0 GHz
   * - ``egu_bank``
     - ``in_*``, ``in_credit``, ``ev_grant``
     - 600 ps
     - 600 ps
   * - ``egu_bank``
     - ``rst_n``, ``cfg_*``
     - 700 ps
     - 760 ps
   * - ``egu_bank``
     - ``rel_*``, ``scan_in``
     - 700 ps
     - 700 ps
   * - ``egu_bank``
     - ``stat_*``
     - 600 ps
     - 700 ps
   * - ``egu_bank``
     - ``ev_*`` outputs, ``scan_out``
     - 820 ps, ``scan_out`` 780 ps
     - 780 ps
   * - ``egu_update``
     - ``ev_*`` inputs
     - 600 ps
     - 600 ps
   * - ``egu_update``
     - ``rst_n``, ``cfg_*``, ``ev_credit``, ``rel_*``, AXI ready inputs
     - 600 ps
     - 700 ps
   * - ``egu_update``
     - ``axi_ar*``, ``axi_aw*``, ``axi_wdata``, ``axi_wlast``, ``scan_in``
     - 700 ps
     - 700 ps
   * - ``egu_update``
     - ``axi_r*`` and ``axi_b*`` inputs
     - 675 ps
     - 640 ps
   * - ``egu_update``
     - ``axi_rready``, ``axi_bready``, ``axi_wvalid``
     - 870 ps, ``axi_wvalid`` 860 ps
     - 830 ps
   * - ``egu_update``
     - ``scan_out``
     - 720 ps
     - 720 ps
   * - both
     - every port in ``shift``
     - 3000 ps
     - 3000 ps

The top is repaired against these budgets and not only against the
partitions' views, whose pin paths are faster than the budgets allow: in its
layout the partitions' cell delays are derated late, by 2.0 at 800 MHz and by
1.7 at 1.0 GHz, and at 1.0 GHz the hold margin is 10 ps. Its setup margins are 70 ps after the clock tree and 50 ps after global
routing, because flat timing counts the top's port budgets from the mean over
every level's registers, which the partitions' later registers move about 90 ps
later than the top's own. Without these, the 800 MHz top repaired only to its
own large slack on the partitions' views, and raising its budgets alone (run
022) raised its use with them.

``make port-budgets`` fails at both grades on any port that the routed top
leaves less than 20 ps of its budget, in either mode. Run 027 fitted the
budgets in two passes at 800 MHz and one at 1.0 GHz, after the spare cells:

.. list-table::
   :header-rows: 1

   * - Grade, pass
     - Change
     - Closest ports
   * - 800 MHz, 1
     - Top derate 1.7, setup margins 70 and 50 ps, release 1.1 budgets
     - ``axi_wvalid`` 798.3 ps, ``axi_bready`` 816.1 ps, ``ev_valid``
       745.8 ps, ``cfg_addr`` 637.6 ps, all over budget
   * - 800 MHz, 2
     - Budgets of the table above
     - Every port inside by at least 41.1 ps (``axi_bready``, 828.9 of
       870 ps), ``ev_valid`` 752.4 of 820 ps
   * - 1.0 GHz, 1
     - Spare cells in every level, run 025 budgets
     - ``u_bank3/cfg_data[13]`` 730.8 of 700 ps
   * - 1.0 GHz, 2
     - Bank ``cfg_*`` and ``rst_n`` 760 ps
     - Every port inside by at least 41.6 ps (``axi_rready``)
   * - 800 MHz, 3
     - The RTL of run 030, derate 1.7
     - ``u_bank3/ev_valid`` 5.7 ps and ``u_update/axi_bready`` 5.5 ps
       inside, under 20 ps
   * - 800 MHz, 4
     - Top derate 2.0
     - Every port inside by at least 32.0 ps (``u_bank3/cfg_data[18]``),
       ``axi_bready`` by 76.8 ps

The first four passes are from the layouts of run 027, the last two from
run 030, whose RTL changes moved the top's placement. No budget changed in run
030, and at 1.0 GHz its top passed with at least 49.7 ps to spare
(``u_update/axi_rdata[113]``), and with 51.5 ps at the same port in run 031,
after the ECO stage's output margin. Run 028 added the post-route ECO
stage below, which put 4033 hold buffers into the 1.0 GHz top and nothing into
the other levels, and ran the budget step of both grades again after it. No
budget had to change: the closest ports were ``axi_bready`` with 41.1 ps to
spare at 800 MHz, as before, and ``axi_rready`` with 46.4 ps (783.6 of 830 ps)
at 1.0 GHz, against 41.6 ps before the stage.

At 1.0 GHz the update partition's handshake outputs meet their 830 ps budget
in its own layout with 14.0 ps (``axi_rready``), 31.2 ps (``axi_bready``) and
30.0 ps (``axi_wvalid``) of the partition's slack left, and missed at 850 ps in
run 025. So the partition's ceiling at those ports is 844 ps at ``axi_rready``
and about 860 ps at the other two (run 028), and 830 ps is the budget that
both sides keep.

Post-route ECO
--------------

The flow's last repair before detailed routing works on wires estimated from
the global routes. The stage ``flow/4_eco.tcl`` follows detailed routing and
repairs on extracted wires: it extracts the routed level with the kit's rules,
reads the parasitics into the SS and FF corners of the functional constraints
(with ``scan_en`` free, so that shift paths count too), and repairs setup below
0 and hold below a repair margin R, by sizing and buffers. Every cell that the
repair does not add or resize, the spares included, is locked while the new
cells are legalized. The stage takes the wires off every net with a new or
resized pin, routes those nets again globally and in detail, extracts again,
reports setup and hold at both corners, and takes one more round where hold is
still short. The final stage, the views and the port-budget check all read its
database. Where nothing misses, the routed database passes through unchanged,
and the stage's DEF has the same wires.

Two figures govern hold at each level and grade:

- The hold target H is the acceptance figure: at least 10 ps of hold slack at
  FF, at every level, at both grades, and in flat timing. Each level's sign-off
  configuration holds it as a goal on its hold slack (every corner and mode),
  and flat timing's verdict fails below it.
- The repair margin R of the stage is H plus the gap g between the stage's own
  FF figure after its routing and sign-off's at the same ends. ``make
  hold-gap`` measures g with ``scripts/hold_gap.py``: over the ends that
  sign-off reads under H + 10 ps in the functional mode at FF, it takes the
  largest difference between the stage's slack and sign-off's.

The router's extraction and the sign-off command's use the same rules but not
the same timer setup, so g is small and positive at most ends. Ends that a
top-level input launches are the exception: an input's delay counts from the
mean clock arrival at the registers (see Port budgets), which the stage and
sign-off each find on their own extraction, so these ends carry that
difference too. The stage therefore gives the gradient link and core scan
inputs of the top an extra margin of their own (``ECO_INPUT_HOLD_MARGIN``, 8 ps
at 800 MHz and none at 1.0 GHz), as a minimum input delay that is that much
lower while it repairs. At 1.0 GHz it gives the AXI request outputs
(``axi_arvalid``, ``axi_araddr``, ``axi_awvalid``, ``axi_awaddr``,
``axi_wvalid``, ``axi_wdata`` and ``axi_wlast``) 50 ps more
(``ECO_OUTPUT_HOLD_MARGIN``, none at 800 MHz), as a minimum output delay of
-50 ps while it repairs, for flat timing (below). Run 030 measured g at every
level, and run 031 again at the 1.0 GHz top, the only level that the output
margin changed:

.. list-table::
   :header-rows: 1

   * - Level, grade
     - g (mean)
     - R
     - Stage's hold at FF
     - Sign-off hold at FF
     - Change by the stage
   * - ``egu_bank``, 800 MHz
     - 1.9 ps (0.9)
     - 12.7 ps
     - +16.9 ps
     - +15.5 ps
     - none
   * - ``egu_update``, 800 MHz
     - 1.5 ps (0.6)
     - 11.5 ps
     - +16.0 ps
     - +15.0 ps
     - none
   * - ``nereid_egu``, 800 MHz
     - 8.0 ps (1.0) at the inputs, 1.9 ps elsewhere, before the input margin
     - 11.9 ps, inputs 19.9 ps
     - +14.7 ps before, +19.0 ps after
     - +9.2 ps before, +18.6 ps after
     - 1165 hold buffers
   * - ``egu_bank``, 1.0 GHz
     - 1.7 ps (0.5)
     - 12.8 ps
     - +11.1 ps before, +18.1 ps after
     - +17.4 ps
     - 437 hold buffers
   * - ``egu_update``, 1.0 GHz
     - 2.6 ps (0.8)
     - 12.6 ps
     - +13.4 ps
     - +12.9 ps
     - none
   * - ``nereid_egu``, 1.0 GHz (run 031)
     - 1.2 ps (0.4)
     - 13 ps, AXI request outputs 63 ps
     - +8.9 ps before (-8.9 ps at the AXI request outputs with their
       margin), +13.1 ps after
     - +12.7 ps
     - 5482 hold buffers in two rounds

At the 1.0 GHz top R stops at 13 ps, because hold buffers on the AXI R and B
handshakes cost about 1.7 ps of their budgets at SS for each ps that they add
at FF. There g was 5.9 ps at the ingress keys in run 028, and the stage's repair
to 13 ps left them above 19 ps at sign-off in run 030. The 800 MHz bank and
update partition and the 1.0 GHz update partition already stood above their
margin after the flow's own repair, so the stage changed nothing there.

Flat timing reads the netlists and the per-corner parasitics of the sign-off
runs themselves, so it has no extraction gap to state. It counts the top's
output delays from the mean clock arrival over every level's registers, which at
1.0 GHz lies about 46 ps later at FF than the top's own. Without the output
margin above, the 1.0 GHz AXI request outputs kept +9.1 ps of hold there
(``axi_wdata[39]``, run 030), under H. In run 031 flat timing's hold at FF was
+13.3 ps at 800 MHz and +12.7 ps at 1.0 GHz.

Exceptions
----------

The constraints hold the exceptions below, each with its reason written above
it in the SDC. None cuts a path without a bound.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - From ``rst_n`` and ``ring_rst_n``
     - ``set_max_delay`` of one core period, ``-ignore_clock_latency``
     - Asynchronous inputs that reach the first stage of a two-flop
       synchronizer. No clock launches them, so only the wire is bounded.
   * - From ``rst_n`` to ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``
     - ``set_max_delay``, ``-ignore_clock_latency``, of one core period in
       ``func`` and 3250 ps in ``shift``, the output delay included
     - The pin gates the three valids, so that they are low while the AXI
       subordinate is in reset. A subordinate that samples ``rst_n`` low at
       an edge acts on it at the next one, and the valids must be low at its
       pins by then. This leaves 700 ps from pin to pin at 800 MHz and
       450 ps at 1.0 GHz. In ``shift`` the 2000 ps output delay is longer
       than a core period, so the path gets one core period beyond it, as
       the synchronizer wires have.
   * - ``ring_clk`` to ``clk`` and back
     - ``set_max_delay`` of one core period, ``-ignore_clock_latency``
     - The handshake words must settle before the other side sees the
       synchronized request or acknowledge, at least one core cycle later.
   * - ``ring_clk`` to ``clk`` and back
     - ``set_false_path -hold``
     - Hold has no meaning between asynchronous clocks.
   * - ``scan_en``
     - ``set_case_analysis``
     - Selects the mode: 0 in ``func``, 1 in ``shift``.

The crossings themselves are listed in the top's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Source
     - Into
     - Scheme
   * - ``rst_n``, ``ring_rst_n``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - Reset synchronizer
   * - ``u_ring.core_request``
     - ``u_regs.u_request_sync``
     - Two-flop synchronizer
   * - ``u_regs.ring_acknowledge``, ``u_regs.core_ready``
     - ``u_ring.u_acknowledge_sync``, ``u_ring.u_ready_sync``
     - Two-flop synchronizer
   * - ``u_ring.core_address``, ``core_write``, ``core_write_data``
     - Core registers
     - Qualified by the synchronized request
   * - ``u_regs.ring_read_data``, ``ring_error``
     - Ring node response
     - Qualified by the synchronized acknowledge

Timing views
------------

The top reads each partition through timing views written from the placed
partition, one corner at a time. A driving cell on the clock port would be
counted into every arc of such a view, so the views are written from a copy of
the functional SDC without its ``set_driving_cell`` lines. ``make
synth-egu_bank`` and ``make synth-egu_update`` write that copy to
``build/<level>/synth/views.sdc``. Keep each ``set_driving_cell`` on a line of
its own, so that the copy stays complete.
