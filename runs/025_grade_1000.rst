Run 025: the 1.0 GHz grade
==========================

This run built the 1.0 GHz grade (``make GRADE=1000``) from the frozen RTL,
derived its partition budgets from its routed top, and signed it off with
``make GRADE=1000 signoff``. The plan is run 024. Each layout pass of all three
levels took about five minutes at four threads, so the budgets were judged on
the routed top, pass by pass, with ``make GRADE=1000 port-budgets``.

Synthesis
---------

Synthesis at 1.0 ns met the clock by its own layout estimate in both partitions
(+2 ps in the bank, +4 ps in the update partition) and missed it by 56 ps at
the top on a port path, which run 024 showed to be an artifact of the
estimate. The cells rose from 16,516, 15,513 and 17,562 at 800 MHz to 16,548,
15,555 and 17,861, with 4.0%, 3.3% and 4.3% SLVT.

Placement repair put a ``CKINVDCx16`` on ``scan_en`` in the bank, which the
scan enable tree did not count as an inverter, so the clock tree stage stopped
with "rebuffer99 takes scan_en inverted". The tree now follows ``CKINV`` cells
too. At 800 MHz no such cell occurs, and the 800 MHz layouts stay as they were.

Budgets on the routed top
-------------------------

The plan gave every functional partition port 700 ps outside. Both partitions
closed in layout with it (final setup +27.5 ps and +3.8 ps in the flow), and
the top with +49.6 ps. The top still took more than 700 ps at five interfaces:

.. code-block:: text

   port budgets: egu_bank ev_data      top uses   817.6 ps, margin  -117.6 ps (u_bank0/ev_data[55])
   port budgets: egu_bank ev_valid     top uses   812.1 ps, margin  -112.1 ps (u_bank0/ev_valid)
   port budgets: egu_bank scan_out     top uses   760.3 ps, margin   -60.3 ps (u_bank3/scan_out[0])
   port budgets: egu_update axi_bready top uses   829.6 ps, margin  -129.6 ps (u_update/axi_bready)
   port budgets: egu_update axi_rready top uses   846.1 ps, margin  -146.1 ps (u_update/axi_rready)
   port budgets: egu_update axi_wvalid top uses   796.3 ps, margin   -96.3 ps (u_update/axi_wvalid)

The paths show two causes. The top's tree had placed ``u_bank0/clk`` at 190 ps
and the hub's gather registers at 302 ps, while the bank's own mean register
arrival is 227 ps behind its pin. The partitions' registers therefore run
about 115 ps behind the top's, and every path out of a partition pays that on
the top's side. Second, the top repairs only to its own slack, which the
partitions' fast pin registers leave large (+129 ps on ``u_bank0``'s
``ev_data[55]``), so its paths to the gather stayed long: ten slew and repair
buffers between ``u_bank0`` and ``u_hub.u_gather.arrival_data``.

Three ways to bring the partitions' registers to the top's were tried and
dropped:

- Feeding every partition's clock pin from the root buffer's output moved the
  pins to 98 to 171 ps, but the top's own mean went from about 300 ps to
  382 ps, and at FF the partitions now launched before the top's registers.
  Hold repair filled the paths out of the partitions with buffers, and every
  interface got worse (``ev_valid`` 874 ps, ``axi_rready`` 910 ps, and
  ``cfg_data``, an input, 689 ps).
- Feeding them two buffers ahead of their pins left the update partition on the
  root. Its AXI R and B inputs, which come straight from the top's pins, then
  missed setup by 42 ps at global routing, and the flow stopped.
- Choosing the feed point from the top's mean at the clock tree stage
  (328.5 ps) put every partition on the root, and the routed top's mean came
  out at 421.8 ps. The tree stage's estimate of the top's clock wires is about
  90 ps short of the routed ones, so a balance set there does not hold.

The clock tree was left as at 800 MHz, and the budgets follow the direction of
each path instead. Inputs keep 600 to 700 ps, which the top uses up to
670.6 ps (``cfg_data``, the configuration bus to all five partitions). Outputs
that the top takes farthest get 780 to 830 ps. The top's layout times the
partitions' cell delays 1.7 late, which is about what such a budget leaves a
partition's output over what its view gives, so that repair shortens the top's
side of those paths, and its hold margin is 10 ps to limit the hold buffers on
``axi_rready`` and ``axi_bready``. Five passes found the numbers:

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Result
   * - 1
     - Inputs 600 to 700 ps, outputs ``ev_*`` 780 ps and the update
       partition's AXI handshakes 800 ps, top repaired as before
     - Over at ``u_bank2/ev_valid`` (3.9 ps), ``axi_bready``, ``axi_rready``
       and ``axi_wvalid`` (36 to 39 ps)
   * - 2
     - Top derate 1.5 and hold margin 10 ps, handshakes 780 ps
     - Every bank port inside. ``axi_rready`` over by 33.7 ps
   * - 3
     - Handshakes 820 ps
     - The update partition missed on ``scan_out[0]`` (-5.2 ps), and the top
       took 849 ps at the handshakes
   * - 4
     - Handshakes 850 ps, ``axi_wvalid`` 840 ps, update ``scan_out`` 720 ps,
       bank ``scan_out`` 780 ps, top derate 1.7
     - The update partition's handshake outputs missed by 31 ps at global
       routing, and the flow stopped
   * - 5
     - Handshakes and ``axi_wvalid`` 830 ps
     - Every port of both modes inside its budget, the closest
       ``axi_bready`` by 18.6 ps

With the strict check the shift mode then showed the scan ports and the two
handshakes taking up to 2.41 ns of the 2.0 ns shift budget, so the partitions'
shift budgets became 3.0 ns, against a slack of more than 6.4 ns inside them.

Flat timing then failed by 4.5 ps at ``u_w_slice.push_ready``, behind the
``axi_wready`` input. Flat timing counts the top's port budgets from the mean
over every level's registers, which the partitions' later registers move about
90 ps later than the top's own. The top's setup margins went from 40 and 20 ps
to 70 and 50 ps after the clock tree and after global routing. The top then
closed at +42.8 ps in its flow, flat setup read +36.0 ps, and every port stayed
inside its budget, the closest ``axi_bready`` by 34.4 ps. The partitions'
layouts came out byte for byte as before.

Sign-off
--------

``make GRADE=1000 signoff`` ran the partitions' sign-off first. Their ``sdc``
check failed, because the grade's configurations still held the plan's uniform
700 ps while the constraints gave the budgets above. With the configurations
matching (commit 1881a6a), ``make GRADE=1000 signoff`` ran again and both
partitions passed. The top was then laid out again with the wider margins
(commit 90c1836), which left the partitions' files unchanged, and its sign-off
and the project's checks were run by hand with the commands of ``make
signoff``, ``--record`` included. Every figure below is at commit 90c1836.

.. code-block:: text

   SIGNOFF PASS egu_bank-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nereid_egu-1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's open goal is the workload's intake rate, 8.122 cycles a row against
at most 8.0, under its pending row, which names the level and so covers both
grades. The period goal of at most 1.0 ns passed at every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``egu_bank``
     - ``egu_update``
     - ``nereid_egu``
   * - Setup at SS, 800 MHz (run 023)
     - +153.8 ps
     - +161.7 ps
     - +223.9 ps
   * - Setup at SS, 1.0 GHz
     - +50.6 ps
     - +13.3 ps
     - +75.7 ps
   * - Hold at FF, 800 MHz (run 023)
     - +16.9 ps
     - +7.9 ps
     - +15.5 ps
   * - Hold at FF, 1.0 GHz
     - +15.7 ps
     - +12.4 ps
     - +7.4 ps
   * - SLVT of the placed cells
     - 0.5%
     - 1.0%
     - 0.0%
   * - Logic and placed cells
     - 16,734 and 23,376
     - 15,576 and 23,602
     - 17,809 and 32,711
   * - Power at SS
     - 35.3 mW
     - 14.7 mW
     - 164.4 mW
   * - Sign-off drop, VDD and VSS
     - 0.447%, 0.456%
     - 0.192%, 0.291%
     - 1.197%, 1.252%
   * - Drop with the macro figures at 1.0 GHz
     - 0.469%, 0.479%
     - 0.204%, 0.309%
     - 1.255%, 1.312%

The top's worst hold is inside the hub, from the ingress buffer to its bypass
register, and its hold margin of 10 ps shows there. The bank's drop estimate
leaves 0.021% of its 0.5%.

Every project check passed at this grade, and each failing case failed:

.. code-block:: text

   check: all passed                                   (check-final of each level)
   SCAN SHIFT PASS                                     (13 chains, 35,880 flops)
   RESET CHECK PASS
   FLAT TIMING PASS                                    (setup +36.0 ps, hold +7.6 ps at FF)
   LATENCY PASS                                        (4 and 3 edges at every bank, RTL and netlists)
   port-budgets: PASS                                  (no port over its budget, both modes)
   ir-estimate: PASS
   flat-timing-bad: the check failed at 640 ps, as it should
   port-budgets-bad: the check failed at budgets cut to a third, as it should
   ir-estimate-bad: the check failed on a drop that the faster clock takes past the limit, as it should

``make GRADE=1000 handoff`` wrote every view, and ``make GRADE=1000
handoff-read`` first failed on the netlists of the update partition and the
top: the read counted unused full-adder outputs, which have no net, as loaded
drivers without parasitics. With that fixed (commit 2d365c0) all 15 reads
passed, and ``make GRADE=1000 handoff-read-bad`` failed each planted fault.
``make GRADE=1000 cell-counts`` gave 149,817 placed cells over every instance
(100,321 logic cells).

The 800 MHz grade was built again at the same commit with ``make``. Its
synthesized netlists, routed DEFs and netlists, GDS and timing views of all
three levels are byte for byte equal to run 023's. ``make signoff
SIGNOFF_RECORD=`` was then started on it in this checkout, without recording.
Both partitions gave SIGNOFF PASS with 29 checks, the record check passing 15
of 15 figures against release 1.0's rows, and ``runs/signoff.csv`` was
unchanged. The top's run and the project's checks had not ended when this
record was written, so they are not part of it.

Not run: the release run of either grade from a clean checkout (``make
signoff`` without recording, the hand-off and ``--release`` on every level),
``make profile`` and ``make intake-model``, and the unit testbenches.
