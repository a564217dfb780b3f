Nereid-EGU design review
========================

The architecture plan (*Nereid-EGU architecture plan*) was reviewed before any
design work by reviewers who had no part in it and were given only the
requirements (*Nereid-EGU requirements*) and the plan. R1 to R12 are their
findings. R13 to R15 came from a second reading of the plan and the
requirements, in which nothing was run. R16 was found when the partitions'
interfaces were checked against each other during integration. R17 to R23 came
from a review of the changed bank eviction and hub gather (section Eviction of
the bank partition and section Gather and marker tokens of the hub) by a
reviewer who had no part in the change and was given only the requirements and
the changed specification. Each fix is part of *Nereid-EGU specification*. The
bench runs are named by their ``+test`` argument. The status is that of the
bench on the RTL of commit aec3e3c in both simulators, the protocol models, and
the layout of run 021 (see the runs folder).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A new row of key K merges into the slot that eviction has just chosen as
       the oldest ``MERGING`` one. The eviction reads beats before the merge
       writes them back and frees the slot, so the late writes corrupt another
       key's sum. The same slot could also be chosen twice.
     - serious
     - Selection writes the entry ``FLIGHT``, the read waits until no row is
       writing the slot, and a slot is selected once
     - Bank pipeline model, ``+test=evict_merge``
     - passed
   * - R2
     - A release writes ``FREE`` to K's ``FLIGHT`` entry between the reads and
       the write-back of a lookup of K, which then writes ``FLIGHT_HELD``. No
       release follows, the slot is stuck and the next marker deadlocks the
       bank and the link.
     - serious
     - A lookup owns the table port from its first read to its write-back, and
       the next lookup starts after it
     - Bank pipeline model, ``+test=release_lookup``
     - passed
   * - R3
     - With 4-way sets a new key finds its set full in a tenth to a half of the
       workload runs, and each time the link stalls for a whole memory round
       trip of about 130 cycles.
     - serious
     - 32 sets of 8 ways, which makes a full set rarer than one in a million
       new keys
     - ``+test=full_set``, ``+test=workload``
     - ``full_set`` passed, workload 8.123 with the goal missed
   * - R4
     - With one ingress FIFO, three rows in a row to one bank use up its
       credits and the head beat blocks the other banks. Random keys then give
       about 8.2 cycles a row.
     - serious
     - Shared 16-beat ingress buffer with an order per bank, allocation writes
       without the lanes, 4 merge lanes
     - ``+test=workload``, latency simulation
     - latency passed, workload 8.123 with the goal missed
   * - R5
     - The conflict table keeps its words through a core reset and powers up
       unknown. A stale ``MERGING`` entry adds a gradient into another key's
       sum, and a stale ``FLIGHT`` entry waits for a release that does not come.
     - serious
     - Each bank writes ``FREE`` to all 256 entries after each core reset,
       before its first credit
     - ``+test=core_reset``, four-state reset simulation
     - ``core_reset`` and the four-state reset check passed
   * - R6
     - A row whose read returns an error is not written and gets no B
       response, and the marker behind it and all later markers stay
       incomplete.
     - serious
     - A row retires on its B response or on a failed read, and a marker
       completes when all earlier rows have retired
     - ``+test=axi_errors``, ``+test=markers``, message protocol model
     - passed
   * - R7
     - Configuration copies in two clock domains diverge. A ring reset during
       the reload after a core reset leaves the link without credits, and a
       ring reset followed by a core reset reloads a default table base, so
       weights of another table are overwritten.
     - serious
     - The registers live only in the core domain and the ring node only
       carries accesses. A ring reset resets only the node, and an access whose
       core is in reset gets an error response.
     - ``+test=ring_reset``, ``+test=core_reset``
     - passed
   * - R8
     - The release FIFO did not count rows between a freed staging row and its
       B response. With all rows in one bank and long write latency, 9 to 20
       more releases than it holds arrive back to back, one is lost and its
       entry stays ``FLIGHT``.
     - serious
     - A staging row is held until its row retires, and the release FIFO holds
       32 + 2 + 1 + 5 = 40 entries
     - ``+test=one_bank`` with the FIFO overflow assertion
     - passed
   * - R9
     - The bank's macros have 176 um of pin sides against about 170 um of two
       tile edges, and the M4 pins rule out rotation.
     - serious
     - Macros stand upright, and the partial-sum macros form two mirrored
       pairs around a shared channel
     - Floorplan check
     - passed
   * - R10
     - At 54% a 92 x 86 um bank tile leaves too little area, because the
       registers the plan fixes already take about 1,250 um2 as scan flops.
     - minor
     - Tiles are derived from the first synthesis, about 8,400 um2 or more
       for a bank
     - Utilization script
     - passed
   * - R11
     - Equal tiles put the update partition at 52.8% against its 56% target.
     - minor
     - Each partition is sized on its own and the hub region takes up the
       difference
     - Utilization script
     - passed
   * - R12
     - A gated register group whose enable is low during a synchronous reset
       is not cleared, and a stale lane valid pushes an old beat onto W after
       the reset.
     - minor
     - The synchronized reset is ORed into every clock gate's enable
     - ``+test=core_reset``, mutants on the reset terms, four-state reset
       simulation
     - ``core_reset``, mutants and the four-state reset check passed
   * - R13
     - Two rows of K hit the same ``MERGING`` slot back to back. The first
       row's last write clears the slot's busy flag while the second row is
       still merging, and an eviction selected meanwhile reads a sum that lacks
       part of the second row.
     - serious
     - A pending-row count per slot, raised by each lookup that uses the slot
       and lowered at that row's last write, replaces the busy flag, and
       eviction reads only at zero
     - Bank pipeline model, ``+test=evict_merge``, ``+test=random``
     - passed
   * - R14
     - A ring reset clears the node's request, address and data while the
       core is already executing the access. The core completes it with the
       cleared values, and its late acknowledge is taken for the next access,
       which then returns wrong read data.
     - serious
     - A ring reset clears only the request (address and data have no reset),
       and the node waits until the acknowledge has been low for longer than
       the longest core access. The core acts only on a rising request seen
       after its own reset.
     - ``+test=ring_reset``, ``+test=core_reset``
     - passed
   * - R15
     - Without flow control on the ring, a node sends a transfer to a
       neighbour that is in reset or whose buffer is full, and the transfer is
       lost, and the access that sent it waits for a response that does not
       come.
     - serious
     - Credits in each direction, two entries per node, first credits sent
       only after the node leaves reset
     - ``+test=ring_reset``
     - passed
   * - R16
     - Because every partition pin is registered, the update partition sees
       ``axi_arready``, ``axi_awready`` and ``axi_wready`` a cycle late. Holding
       ``valid`` until it sees ready either sends a request twice or withdraws
       one, and neither is AXI.
     - serious
     - The top holds a four-entry request slice on AR, AW and W at its ports.
       The partition pushes a request only while the slice's registered ready is
       high, and the slice offers that ready only while three entries are
       free.
     - ``+test=random`` with backpressure on every channel, the AXI
       subordinate's protocol checks
     - passed
   * - R17
     - One bank that holds every evicted row (a marker drain of one bank) must
       keep ``ev_req`` low until its last beat has left, so the hub grants it
       again 21 cycles after the previous grant. That is 76% of the update
       partition's rate, and a drain of 12 rows takes 252 cycles instead of
       192.
     - minor
     - The bank offers its next row as soon as a grant is taken, and the hub
       grants a bank again no sooner than 16 cycles later, when its reads can
       follow the previous row's without a gap
     - ``+test=one_bank``, ``+test=markers``, the gather's beat-timing
       assertions
     - passed
   * - R18
     - With three lanes a merge read falls on an eviction read cycle on every
       beat, so a merging beat takes four cycles during an eviction. The text
       said that neither stream stalls the other beyond one cycle.
     - minor
     - The specification states the three-lane rate during an eviction. The
       design uses four lanes.
     - None, because four lanes are built
     - not applicable
   * - R19
     - The gather buffer's size was derived from rows that arrive in 8 cycles,
       and the throughput table had no row for eviction and the gather.
     - minor
     - New derivation under Sizes and margins and a row in the throughput
       table
     - ``+test=workload``
     - passed
   * - R20
     - "Unanswered" was not defined. Read as "answered once delivered", the hub
       grants the same bank again 3 cycles later on its stale request. If the
       bank has no second row, a row buffer and a staging credit wait for a
       row that does not come, and the evictions stop.
     - serious
     - The 16-cycle rule of R17 replaces "unanswered" and covers the stale
       request
     - Bank assertion on a grant without a request, the gather's assertions on
       a beat without a grant, ``+test=one_bank``
     - passed
   * - R21
     - "Every row still arriving" read as "a row whose first beat has arrived"
       lets a grant at 102 follow one at 100, and seven beats of the two rows
       meet in the arrival register.
     - serious
     - The rule is stated on grant times: every earlier grant less than 16
       cycles before has an odd distance
     - The gather's assertions on two rows due in one cycle and on a beat off
       its cycle, in every bench run
     - passed
   * - R22
     - "No marker is waiting" read as "a bank's token count is above zero"
       stops the grants to a bank that still has pre-marker rows to send, so
       its token never comes and the engine deadlocks.
     - serious
     - A marker waits only from the decrement of the token counts until
       ``ev_marker`` is sent
     - ``+test=markers``, ``+test=core_reset``
     - passed
   * - R23
     - The end of a merging row's data phase was not stated. If an allocating
       row may write from the last merge read, its writes meet the merge
       write-backs on the single write port.
     - minor
     - A following merging row reads two cycles after the last merge read. A
       following allocating row writes directly after the last merge write.
     - Bank assertion on colliding allocation and merge writes,
       ``+test=evict_merge``, ``+test=workload``
     - passed

The reviewers also recomputed the following and found them sound: the totals
of 116,000 cells and 22 macros, the word and address widths of the three
macros, the 4-cycle and 3-cycle paths against 1.25 ns at SS with derates, the
550 ps and 600 ps port budgets, the staging bandwidth, the scan chain counts
and clocks, and the IR drop split.

Review of the 1.0 GHz grade
---------------------------

The plan for the second speed grade (the core clock at 1.0 GHz at SS, with the
RTL, the outlines and every other target unchanged) was read by one reviewer
with the requirements, the specification's limits, the released project and the
sign-off command's manual. G1 to G5 are the findings, and each fix is part of
the build (section Speed grades of *Nereid-EGU constraints*). The status is that
of the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Deriving new budgets for both grades changes the 800 MHz partitions'
       constraints, so make synthesizes and lays out the released grade again,
       and a suffix on every configuration's name renames the 800 MHz rows of
       the run table.
     - serious
     - The 800 MHz grade keeps release 1.0's constraints, budgets, names,
       build folders and records. Only the 1.0 GHz grade has its own budgets, a
       suffixed name and its own build folder. A change of the RTL rebuilds
       both grades.
     - A clean ``make signoff`` of the default grade against release 1.0's
       figures (the record check)
     - passed
   * - G2
     - ``make signoff`` records with ``--record``, so a release run's
       ``--release`` compares figures written minutes before, and a grade with
       no committed rows still passes the record check.
     - serious
     - The release run does not record, and the committed run table holds both
       grades and stays unchanged by the run.
     - The release run's record, with the run table unchanged afterwards
     - passed
   * - G3
     - Under ``--release`` a pending item fails, so the top can read neither
       PASS nor OPEN there, and a pending list copied from the lock beside
       ``signoff/pending`` stops every run with two lists of open items.
     - serious
     - Done reads OPEN in ``make signoff`` and FAIL in ``--release`` on the
       intake goal alone. The lock is copied without its pending list.
     - The release run's record, ``signoff lock`` in CI
     - passed
   * - G4
     - The sign-off drop counts each macro at the specification's fixed power,
       which the limits give for 800 MHz and no configuration can raise, while
       the cells follow the period. The top already read 1.06% of its 1.5%
       with its straps at their widest.
     - serious
     - An own estimate of every level's drop with the macro figures scaled by
       1.25, before routing and at release, recorded beside the sign-off
       figure, which the documents mark as counting the macros at 800 MHz
     - ``make ir-estimate`` (run 024 before routing, and the grade's sign-off
       runs)
     - passed
   * - G5
     - A goal of at most 1.0 ns on ``period_ns`` in the shared configuration
       binds both grades, so the 800 MHz run fails its goals.
     - serious
     - The goal stands in a file that only the 1.0 GHz variant includes, named
       through the grade variable.
     - The goals check of each grade in the release run
     - passed

G4 passed before routing (run 024), on the grade's sign-off runs (run 025) and
in release 1.1's run (run 026). G1, G2, G3 and G5 passed in that release run
from clean checkouts of commit 8dd7aa7. The 800 MHz grade's layouts came out
byte for byte equal to release 1.0's, and its record check passed at every
level against release 1.0's rows. No level recorded, and ``runs/signoff.csv``
was unchanged after every step. Both tops read SIGNOFF OPEN in ``make
signoff`` and SIGNOFF FAIL in ``--release`` on the intake goal alone, with the
lock copied without its pending list and the lock check passing. The goals
check held the 1.0 GHz levels to the period goal and the 800 MHz levels not,
and passed it at all three 1.0 GHz levels.

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (spare cells in every level, a post-route ECO stage,
and partition budgets that the routed top keeps at both grades, on the frozen
RTL) was read with the requirements, the locked limits, the released project,
its flow scripts and run records, and the sign-off command's notes on ECOs.
H1 to H5 are the findings. The status is that of runs 027 and 028, the work
so far toward the release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Spare flops meet the scan swap, the stitch, the unclocked-register check
       at placement and the scan rules on the routed level. Spares placed in
       the floorplan DEF also move the bank from 54.52% to 55.39% at 2% of its
       cell area, past the utilization check's 55.0%.
     - serious
     - One name prefix for every spare, skipped by the scan swap, the
       unclocked-register check and the scan rules; spares placed after the
       floorplan stage, about 1% of cell area; the floorplan check's failing
       case keeps a non-spare flop out of a chain.
     - Spare check and its failing case; CI's bank placement and floorplan
       check; ``check-final`` of every level at both grades
     - passed in run 027's layouts
   * - H2
     - A hold margin set to the gap between the flow's and sign-off's figures
       cannot be met: the flow's extracted figure differs from sign-off's by
       about 6.5 ps at the 800 MHz update partition, and flat timing reads the
       flow's own parasitics.
     - serious
     - Two figures per level and grade: a sign-off target H of at least 10 ps,
       and a repair margin R = H + g, with g measured once between the ECO
       stage's FF figure and sign-off's. Flat timing reads sign-off's
       parasitics or states its gap.
     - Sign-off hold at FF of every level at both grades; flat timing in the
       release run
     - passed in run 028's layouts (sign-off's hold at FF at least +12.1 ps
       at every level, flat +13.1 and +12.2 ps on sign-off's parasitics)
   * - H3
     - Raising the 800 MHz budgets to the top's figures repeats run 022: the
       top's use rose with them (``ev_valid`` 846.2 to 927.9 ps), because the
       800 MHz top repairs only to its own slack on the partitions' views, and
       the budget check fails only below zero.
     - serious
     - The 800 MHz top gets the 1.0 GHz levers (late derate of the partitions'
       cells, setup margins that count flat timing's reference); budgets
       fitted pass by pass on the routed top; the check fails below 20 ps of
       spare at both grades.
     - Port-budget check and its failing case at both grades in the release
       run
     - passed in run 027's layouts
   * - H4
     - At 1.0 GHz the closest port has 34.4 ps to spare (``axi_bready``), and
       spares, ECO rerouting and hold buffers at the handshakes all land under
       that budget with nothing to refit it.
     - serious
     - The 1.0 GHz budget step runs again after the spares and the ECO stage,
       with the update partition's ceiling stated; the top's hold repair at
       the handshakes stops at what gives sign-off at least H.
     - Port-budget check at 1.0 GHz after the ECO stage; the grade's sign-off
       runs
     - passed in run 028's layouts (closest port ``axi_rready`` with 46.4 ps
       after the stage; ceiling 844 ps)
   * - H5
     - An ECO's detailed route can stop on untouched nets, and neighbouring
       wires and clock trunks move, which shifts the partitions' clock-pin
       arrivals; the stage as first written never re-extracts after its own
       routing.
     - serious
     - Neighbouring wires may move; unchanged cells, spares included, stay
       locked in legalization; the stage re-extracts at SS and FF after
       routing and takes one more round where hold is short; rerouted nets are
       listed from a wire comparison of the DEFs.
     - ECO stage's run record at every level and grade
     - passed in run 028 (4033 buffers and 4118 rerouted nets at the 1.0 GHz
       top, 158 of them neighbours; no change elsewhere)

In run 027 the spares' scan and constraint skips are in the flow and the
floorplan check, CI's bank placement, floorplan check, equivalence and early
sign-off pass with them, and the spare check and ``check-final`` pass at every
level of both grades. Run 028 added the post-route ECO stage with its margins
R = H + g (*Nereid-EGU constraints*, section Post-route ECO), moved flat timing
onto the sign-off runs' parasitics and ran the budget step of both grades again
after the stage. Each finding's last cover is the release run, which has not
run yet.
