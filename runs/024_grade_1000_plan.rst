Run 024: plan for the 1.0 GHz grade
===================================

The 1.0 GHz grade is release 1.0 with the core clock at 1.0 ns at SS, 0.63 V,
100 C. The RTL, the outlines and every other target stay as they are. This
record plans the grade's closure before its first layout run. It starts from
the routed release (run 023) and from the grade's synthesis, which has already
run and whose figures are recorded here.

Release 1.0 at 1.0 ns
---------------------

Run 023 signed off setup at SS with +153.8 ps in the bank, +161.7 ps in the
update partition and +223.9 ps at the top, and flat timing gave +145.6 ps. The
SLVT share was 0.0%, 0.1% and 0.0% (10, 23 and 2 cells).

At 1.0 ns a register-to-register path loses 250 ps. A partition's port budgets
outside the partition become 700 ps for every port in the grade's constraints,
against 600 ps, 675 ps for AXI R and B and 250 ps for the scan ports at 800 MHz.
A partition's port path therefore loses 350 ps, 275 ps or 700 ps. The top's
own port and scan budgets, the ring clock and the shift mode at 10 ns do not
change, so a top port path loses 250 ps and nothing in shift mode needs
anything. The setup uncertainty stays at 37.5 ps, as in the grade's
constraints.

Applied to every timed endpoint of run 023's sign-off at SS in ``func``, this
gives the table below.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 1.25 ns
     - Worst at 1.0 ns
     - Failing ends, registers and ports
     - Total negative
   * - ``egu_bank``
     - +153.8 ps
     - −96.2 ps
     - 290 and 30
     - −7,172 ps
   * - ``egu_update``
     - +161.7 ps
     - −88.3 ps
     - 87 and 6
     - −2,043 ps
   * - ``nereid_egu``
     - +223.9 ps
     - −26.1 ps
     - 12 and 4
     - −103 ps
   * - Flat
     - +145.6 ps
     - −104.4 ps
     - not counted
     - not counted

Ten worst paths
---------------

The paths were found by running OpenSTA (in an OpenROAD session, one thread)
on run 023's routed DEF of each level, with the sign-off command's own SS
extraction of that level and the release SDCs of commit 14b5c13. The top read
the partitions' SS views. The session set what sign-off sets: propagated
clocks, on-chip variation, recovery and gated-clock checks, and the clock tree
marked as built, so that the budgets count from the mean clock arrival. Its
worst slacks equal the sign-off figures in both modes at every level. With the
router's own SPEF the bank's worst path reads 147.6 ps instead of 153.8 ps. The
tables give each level's ten worst endpoints, each with its worst path.

In the names, ``adder N`` is ``u_sums.g_lane[N].u_adder``, ``lane N`` is
``u_lanes.g_lane[N].u_lane``, ``slot N`` is ``u_slots.g_slot[N]``, ``ingress``
is ``u_hub.u_ingress`` and ``order N`` is its ``g_order[N].u_order``. Register
suffixes and pins are left out. R/L/SL counts the RVT, LVT and SLVT cells on the
path with the launching register. Depth counts the cells after the launching
register or input port. Slacks and needs are in ps, and a need is the slack at
1.0 ns below zero.

``egu_bank``, ``func``:

==  =========================  ======================  =======  =====  ======  =====  ==============================
#   Start                      End                     1.25 ns  Needs  R/L/SL  Depth  Choice
==  =========================  ======================  =======  =====  ======  =====  ==============================
1   adder 2 s2_sum[1]          adder 2 s3_exponent[7]  153.8    96.2   21/0/0  20     LVT on the path
2   adder 3 s1_shifted_larger  adder 3 s2_sum[27]      161.4    88.6   2/22/1  24     Synthesis at 1.0 ns, then SLVT
3   adder 3 a_q[23]            adder 3 s1_shifted[0]   162.9    87.1   12/8/0  19     LVT on its RVT cells
4   adder 3 s2_sum[4]          adder 3 s3_exponent[7]  167.8    82.2   18/1/0  18     LVT on the path
5   adder 1 a_q[24]            adder 1 s1_sign         169.9    80.1   20/1/0  20     LVT on the path
6   slot 11 set_q[2]           u_slots.order_count[4]  173.1    76.9   14/6/0  19     LVT on the path
7   adder 3 a_q[23]            adder 3 s1_shifted[8]   174.1    75.9   12/9/0  20     LVT on its RVT cells
8   adder 2 b_q[7]             adder 2 s1_shifted[8]   175.3    74.7   9/9/0   17     LVT on its RVT cells
9   adder 2 s1_shifted_larger  adder 2 s2_sum[27]      178.3    71.7   4/23/1  27     Synthesis at 1.0 ns, then SLVT
10  adder 3 s1_shifted_larger  adder 3 s2_sum[26]      179.3    70.7   2/21/1  23     Synthesis at 1.0 ns, then SLVT
==  =========================  ======================  =======  =====  ======  =====  ==============================

``egu_update``, ``func``:

==  =================================  =========================  =======  =====  =======  =====  ==============================
#   Start                              End                        1.25 ns  Needs  R/L/SL   Depth  Choice
==  =================================  =========================  =======  =====  =======  =====  ==============================
1   lane 1 aligned4[1]                 lane 1 sum5[27]            161.7    88.3   6/21/0   26     Synthesis at 1.0 ns, then SLVT
2   lane 1 aligned4[1]                 lane 1 sum5[26]            175.2    74.8   6/20/0   25     Synthesis at 1.0 ns, then SLVT
3   ev_key_q[25]                       u_staging.row_address[29]  185.7    64.3   0/23/9   31     Synthesis at 1.0 ns (adder)
4   lane 2 aligned4[1]                 lane 2 sum5[27]            186.4    63.6   5/22/0   26     Synthesis at 1.0 ns, then SLVT
5   ev_key_q[25]                       u_staging.row_address[30]  190.3    59.7   0/23/9   31     Synthesis at 1.0 ns (adder)
6   lane 0 aligned4[1]                 lane 0 sum5[27]            196.0    54.0   3/24/0   26     Synthesis at 1.0 ns, then SLVT
7   lane 2 subtrahend_significand2[5]  lane 2 shift3[1]           196.8    53.2   20/0/0   19     LVT on the path
8   lane 2 subtrahend_significand2[5]  lane 2 shift3[3]           197.6    52.4   20/0/0   19     LVT on the path
9   lane 2 subtrahend_significand2[5]  lane 2 shift3[2]           197.6    52.4   20/0/0   19     LVT on the path
10  ev_key_q[25]                       u_staging.row_address[39]  198.3    51.7   0/17/16  32     Synthesis at 1.0 ns (adder)
==  =================================  =========================  =======  =====  =======  =====  ==============================

``nereid_egu``, ``func``:

==  ===============================  ============================  =======  =====  =======  =====  ================================
#   Start                            End                           1.25 ns  Needs  R/L/SL   Depth  Choice
==  ===============================  ============================  =======  =====  =======  =====  ================================
1   axi_awready                      u_aw_slice.push_ready         223.9    26.1   5/5/0    10     Sizing and placement at the pins
2   axi_arready                      u_ar_slice.push_ready         240.3    9.7    3/7/0    10     Sizing and placement at the pins
3   ingress order 1 read_pointer[0]  ingress bank_credits[19]      240.4    9.6    11/14/0  24     LVT on its RVT cells
4   axi_wready                       u_w_slice.push_ready          242.1    7.9    5/5/0    10     Sizing and placement at the pins
5   axi_arready                      u_ar_slice.count[2]           243.1    6.9    4/6/0    10     Sizing and placement at the pins
6   ingress order 2 read_pointer[2]  ingress entry_pending[6][0]   243.9    6.1    10/15/0  24     LVT on its RVT cells
7   ingress order 2 read_pointer[2]  ingress entry_pending[8][2]   244.0    6.0    9/15/0   23     LVT on its RVT cells
8   ingress order 2 read_pointer[2]  ingress entry_pending[10][0]  245.0    5.0    10/15/0  24     LVT on its RVT cells
9   ingress order 2 read_pointer[2]  ingress entry_pending[6][3]   245.3    4.7    10/15/0  24     LVT on its RVT cells
10  ingress order 2 read_pointer[2]  ingress entry_pending[6][1]   245.4    4.6    10/15/0  24     LVT on its RVT cells
==  ===============================  ============================  =======  =====  =======  =====  ================================

In ``shift`` the ten worst paths of each partition are port paths with more
than 7.39 ns, and the top's are ``clk`` to ``ring_clk`` crossings, bounded by
the 1,250 ps maximum delay that the shift constraints keep in both grades. None
needs anything.

==========  ==  =========================  ========================  ======  ======  =====
Level       #   Start                      End                       Slack   R/L/SL  Depth
==========  ==  =========================  ========================  ======  ======  =====
egu_bank    1   u_evict.ev_req             ev_req                    7397.2  3/0/0   2
egu_bank    2   u_evict.ev_data[17]        ev_data[17]               7408.0  4/0/0   3
egu_bank    3   u_evict.ev_data[25]        ev_data[25]               7412.8  3/0/0   2
egu_bank    4   u_evict.ev_data[24]        ev_data[24]               7415.8  3/0/0   2
egu_bank    5   u_evict.ev_data[58]        ev_data[58]               7416.8  4/0/0   3
egu_bank    6   u_evict.ev_data[2]         ev_data[2]                7416.9  4/0/0   3
egu_bank    7   u_evict.ev_data[60]        ev_data[60]               7416.9  4/0/0   3
egu_bank    8   u_evict.ev_data[89]        ev_data[89]               7417.3  3/0/0   2
egu_bank    9   u_evict.ev_data[55]        ev_data[55]               7417.9  3/0/0   2
egu_bank    10  u_evict.ev_data[63]        ev_data[63]               7419.8  4/0/0   3
egu_update  1   ev_valid                   u_ev_gate enable          7392.5  2/0/0   2
egu_update  2   cfg_addr_q[3]              scan_out[0]               7415.9  3/0/0   2
egu_update  3   u_read.axi_arvalid         scan_out[1]               7418.1  4/0/0   3
egu_update  4   axi_rvalid                 u_r_gate enable           7420.0  1/1/0   2
egu_update  5   u_retire.rel_valid         rel_valid                 7425.1  3/0/0   2
egu_update  6   u_read.axi_rready          axi_rready                7436.7  4/0/0   3
egu_update  7   u_read.axi_araddr[30]      axi_araddr[30]            7442.9  3/0/0   2
egu_update  8   u_read.axi_araddr[33]      axi_araddr[33]            7446.4  3/0/0   2
egu_update  9   u_read.axi_araddr[26]      axi_araddr[26]            7448.9  3/0/0   2
egu_update  10  u_read.axi_araddr[18]      axi_araddr[18]            7451.2  3/0/0   2
nereid_egu  1   u_regs.ring_read_data[5]   u_ring.response_data[5]   1012.0  2/2/0   3
nereid_egu  2   u_regs.ring_read_data[0]   u_ring.response_data[0]   1012.6  2/2/0   3
nereid_egu  3   u_regs.ring_read_data[6]   u_ring.response_data[6]   1014.1  2/2/0   3
nereid_egu  4   u_regs.ring_read_data[7]   u_ring.response_data[7]   1015.3  2/2/0   3
nereid_egu  5   u_regs.ring_read_data[3]   u_ring.response_data[3]   1036.6  1/2/0   2
nereid_egu  6   u_regs.ring_read_data[2]   u_ring.response_data[2]   1041.3  2/1/0   2
nereid_egu  7   u_regs.ring_read_data[9]   u_ring.response_data[9]   1043.1  2/1/0   2
nereid_egu  8   u_regs.ring_read_data[26]  u_ring.response_data[26]  1043.3  2/1/0   2
nereid_egu  9   u_regs.ring_read_data[8]   u_ring.response_data[8]   1043.5  2/1/0   2
nereid_egu  10  u_regs.ring_read_data[23]  u_ring.response_data[23]  1045.6  2/1/0   2
==========  ==  =========================  ========================  ======  ======  =====

Ports and boundaries
--------------------

The wider partition budgets move port paths that were far from the top of the
lists at 1.25 ns below zero. From run 023's endpoints:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.25 ns
     - Needs
     - Choice
   * - ``egu_bank`` ``u_evict.ev_req`` to ``ev_req``, and 29 ``ev_data`` bits
     - +309.7 ps
     - 40.3 ps, ``ev_data`` up to 29.5 ps
     - Sizing. The SDFHx1 drives 12 loads and takes 139 ps to QN.
   * - ``egu_update`` ``ev_valid`` to the enable of ``u_ev_gate``
     - +305.0 ps
     - 45.0 ps
     - The clock tree. The gate is clocked 141 ps before the mean arrival.
   * - ``egu_update`` ``cfg_addr_q[3]`` and ``u_read.axi_arvalid`` to
       ``scan_out[0]`` and ``scan_out[1]``
     - +678.4 ps, +680.6 ps
     - 21.6 ps, 19.4 ps
     - Sizing of the last flop of each chain
   * - ``egu_update`` ``axi_rvalid`` to the enable of ``u_r_gate``
     - +257.5 ps
     - 17.5 ps
     - The clock tree, as for ``u_ev_gate``
   * - ``egu_update`` ``u_retire.rel_valid`` to ``rel_valid``, ``u_read.axi_rready``
       to ``axi_rready``
     - +337.6 ps, +274.2 ps
     - 12.4 ps, 0.8 ps
     - Sizing

At the top, the path from ``axi_awready`` carries a hold buffer and two slew
buffers (107 ps) among its ten cells, and the slice register is clocked 60 ps
before the mean arrival from which the 550 ps count. Sizing and a slice placed
against its pins cover the 26 ps, and the other two ready inputs look alike.

Flat timing across the levels (run 023) had its worst crossing at ``u_bank2``,
``u_evict.ev_valid`` to ``u_hub.u_gather.arrival_data[125]``, with +230.8 ps,
and at ``u_update``, ``u_write.axi_wvalid`` to ``u_w_slice.entry[3][127]``, with
+243.7 ps. At 1.0 ns these need 19.2 ps and 6.3 ps. The crossings at
``u_bank0``, ``u_bank1`` and ``u_bank3`` keep +9.3, +74.2 and +13.7 ps. The
choice for these is the clock tree's latency at the partitions' pins, which sets
how far the hub's pin registers and the partitions' pin registers are apart.

Release 1.0's views cannot time the grade's top. They state minimum clock
periods of 1,057.9 ps for the bank and 1,062.5 ps for the update partition (the
top's sign-off read ``u_update/clk`` with +187.5 ps at 1.25 ns), so the top must
read views written from the grade's own partitions.

The grade's synthesis
---------------------

The grade's synthesis ran at the 1.0 ns clock with all three Vt libraries. Its
layout estimate counts wires, the clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - RVT, LVT, SLVT
     - Estimate at 1.0 ns
     - Latest path
   * - ``egu_bank``
     - 16,548
     - 5,401
     - 4,238.3
     - 89.3%, 6.7%, 4.0%
     - met, 2 ps to spare
     - ``u_release.head_set[3]`` to ``u_lookup.port_data[12]``, 12 cells
   * - ``egu_update``
     - 15,555
     - 6,469
     - 4,269.5
     - 90.9%, 5.7%, 3.3%
     - met, 4 ps to spare
     - ``u_write.axi_wdata[78]`` to the port ``axi_wdata[78]``
   * - ``nereid_egu``
     - 17,861
     - 7,807
     - 3,277.0
     - 87.0%, 8.7%, 4.3%
     - missed by 56 ps
     - ``u_w_slice.read_pointer[1]`` to the port ``axi_wdata[1]``, 550 ps budget

In the bank the estimate's next paths are ``u_slots.full_set_value[4]`` to
``u_slots.order_count[4]`` (+3.3 ps) and the ``ev_data``, ``ev_valid`` and
``stat_release_errors`` outputs (+3.6 to +4.9 ps). The synthesis's own timing,
with ideal clocks and no buffering of high fanout, has the adders' stages at
+23 ps and more. Its worst end is the intake queue's key read pointer into
``u_lookup.lookup_wait`` at −153.7 ps, the high-fanout path that placement
buffered in run 002. In the update partition the estimate has ``ev_key_q[25]``
to ``u_staging.row_address[30]`` at +7.8 ps and lane 0's sum at +10.8 ps.

The top's miss is a port path. The estimate wants the data at ``axi_wdata[1]``
139.2 ps after the launching register's clock edge and has it there at
195.0 ps. It charges the clock tree's depth to the port, while the constraints
count the 550 ps from the mean clock arrival at the registers. In run 023 the
worst path to the same port reaches it 376 ps after its register's edge and
still has +296.0 ps at 1.25 ns, +46.0 ps at 1.0 ns, and the top's worst output
(``u_aw_slice.read_pointer[1]`` to ``axi_awaddr[39]``) has +280.2 ps and
+30.2 ps. The miss is therefore not expected in layout. The estimate's second
path, ``ingress order 3 read_pointer[2]`` to ``ingress bank_credits[14]`` at
−14.8 ps,
is the real one, and it matches the ingress paths of the table above.

Choices
-------

At SS an LVT cell is about 24% faster than its RVT version and an SLVT cell
about 18% faster than the LVT one (``OA331x1``, by the libraries' delay
tables). The paths that need up to 96 ps on about 1 ns of logic are mostly RVT
in the release, so LVT on them is enough. The adders' carry paths and the
update lanes' sums are already mostly LVT, and they rely on the grade's
synthesis, which met them by its estimate, and then on SLVT. The grade's
synthesis uses 4.0%, 3.3% and 4.3% SLVT, so the cap of 32% leaves the repair
about 6,000 cells or more at each level. Port registers with heavy fanout are
sized. Clock gates fed straight from an input, and the crossings between the
levels, are handled by the clock tree's latency. Every choice keeps the RTL and
the outlines.

Drop estimate before routing
----------------------------

Static IR drop is linear in the currents. At 1.0 GHz every current of the same
workload grows by at most the frequency ratio 1.25, since dynamic power follows
the frequency and leakage does not. The macros are counted the same way, at the
specification's figures scaled by 1.25. The drop is therefore at most 1.25 times
run 023's, and an estimate in proportion to the power scales all power but
leakage by 1.25.

The bank's ``macro_power_mw`` of 27.05 mW is not the specification's figures
alone. It is the Liberty power of the five macros, 20.05 mW, plus the
specification's figures, which the sign-off command adds to each instance,
4 x 1.5 + 1.0 = 7.0 mW. The Liberty part is 4 x 4.44 mW for the
``fakeregfile_128x64`` macros, almost all the internal energy of their two
clock pins, and 2.28 mW for the ``fakeram7_256x34``, with 0.64 mW of leakage
among them. The update partition's 8.19 mW is 4.59 mW of Liberty power and
2 x 1.8 = 3.6 mW added. The top's 132.03 mW is the partitions' own runs,
4 x 29.88 + 12.49 mW. The Liberty part follows the clock, because it is energy
per clock edge. The added figures are limits of the specification, which no
configuration can raise, so the grade's sign-off will count them at their
800 MHz values. It will then read about 1.75 mW less in a bank than this
estimate, for example 0.458% on VSS where the estimate gives 0.480%. The
grade's drop figures must therefore be raised by that difference before they
are compared with the limit.

``python3 scripts/ir_estimate.py REPORT --limit L`` on run 023's reports, with
0.5 for the partitions and 1.5 for the top, gave:

.. code-block:: text

   ir estimate: egu_bank at sign-off 29.88 mW, macros 27.05 mW, the rest 2.83 mW, leakage 0.72 mW
   ir estimate: at 1.25 times the clock 37.18 mW, 1.2440 times the sign-off power
   rail    sign-off %      mV  estimate %   bound %   limit %  worst place
   VDD         0.3786    2.38      0.4709    0.4732      0.50  u_sums.g_macro[2].u_sums.u_macro (6.34, 53.664)
   VSS         0.3862    2.43      0.4804    0.4827      0.50  u_sums.g_macro[2].u_sums.u_macro (6.34, 53.28)
   ir estimate: PASS egu_bank: every estimate within 0.5%
   ir estimate: egu_update at sign-off 12.49 mW, macros 8.19 mW, the rest 4.30 mW, leakage 0.34 mW
   ir estimate: at 1.25 times the clock 15.52 mW, 1.2431 times the sign-off power
   rail    sign-off %      mV  estimate %   bound %   limit %  worst place
   VDD         0.1697    1.07      0.2109    0.2121      0.50  u_staging.u_staging_high.u_macro (66.68, 23.328)
   VSS         0.2471    1.56      0.3072    0.3089      0.50  clock_macro_buffer_1 (40.932, 43.74)
   ir estimate: PASS egu_update: every estimate within 0.5%
   ir estimate: nereid_egu at sign-off 138.55 mW, macros 132.03 mW, the rest 6.52 mW, leakage 0.11 mW
   ir estimate: at 1.25 times the clock 173.16 mW, 1.2498 times the sign-off power
   rail    sign-off %      mV  estimate %   bound %   limit %  worst place
   VDD         1.0122    6.38      1.2650    1.2652      1.50  u_bank2 (157.8, 48.957)
   VSS         1.0581    6.67      1.3224    1.3226      1.50  u_bank1 (48.6, 48.573)
   ir estimate: PASS nereid_egu: every estimate within 1.5%

No grid or feed needs strengthening. Every bound is within its limit, and the
worst bounds of a partition and the top add to 0.4827% + 1.3226% = 1.805% on
VSS against 2% per rail. The top's 1.06% on VSS (run 023) comes with its M8
and M9 straps already at the widest that the rules allow (run 016), and its
bound leaves 0.18% spare. The bank has the least room, 0.017% on VSS at the partial-sum
macro ``u_sums.g_macro[2]``. In proportion it stays within 0.5% while its power
at 1.0 GHz stays below 38.7 mW, 1.5 mW above the scaled 37.2 mW. The update
partition has room up to 25.3 mW and the top up to 196 mW. The Vt swaps above
must therefore keep the bank's added leakage well under 1.5 mW, against
0.07 mW of cell leakage today.

Cell accounting
---------------

``python3 scripts/cell_counts.py`` on run 023's final DEFs of the three levels,
with ``--signoff`` naming run 023's sign-off folder, gave:

.. code-block:: text

   class                                               egu_bank  egu_update  nereid_egu         all
   instances                                                  4           1           1           6
   logic cells from synthesis                            16,340      15,505      17,418      98,283
   logic cells remapped by timing repair                    128           0          75         587
   synthesis buffers                                          0           0          42          42
   tie cells                                                  0           0           5           5
   clock tree buffers and inverters                         362         650         475       2,573
   scan enable tree buffers                                 293         585         585       2,342
   timing and design repair buffers and inverters           625         565       8,193      11,258
   hold repair buffers                                    4,462       5,426       6,777      30,051
   port buffers                                             367         612         616       2,696
   placed standard cells                                 22,577      23,343      34,186     147,837
   taps and row ends                                      1,517       1,615       3,552      11,235
   fill and decap                                        97,943      94,031     516,078   1,001,881
   macros                                                     5           2           0          22
   SLVT cells                                                10          23           2          65
   SLVT share of placed cells                              0.0%        0.1%        0.0%        0.0%
   synthesized logic, buffers and ties aside             16,513      15,510      17,515      99,077
   of which removed in layout                               173           5          97         794

   cell counts: 147,837 placed standard cells over every instance, against the requirements' 116,000
   cell counts: sign-off all_levels_cells 99,077, over every instance 99,077
   cell counts: PASS

The placed cells equal the sign-off figure ``placed_cells`` at each level
(22,577, 23,343 and 34,186), which leaves out taps, fill and decap. The sign-off
figure ``logic_cells`` counts the synthesized netlist without its buffers and
ties (16,513, 15,510 and 17,515). The DEF holds those cells less the ones that
timing repair removed, plus the gates that it remapped, and the script checks
that every logic cell of the DEF comes from that netlist. Over every instance
the logic is 99,077 cells, the sign-off figure ``all_levels_cells``. The
placed total of 147,837 is 48,760 more, mainly 30,051 hold buffers and 11,258
timing and design repair cells, against the requirements' about 116,000.

The script fails on a DEF that it cannot read, on a line that it cannot parse
and on a cell that it cannot classify.
``python3 scripts/cell_counts.py tests/cases/cell_counts_bad/egu_bank.def``
ended with exit 1:

.. code-block:: text

   cell counts: FAIL u_sums.spare_adder: unknown master ADDER8_SPARE, neither a library cell, a macro nor a level whose DEF is given

``python3 scripts/ir_estimate.py tests/cases/ir_estimate_bad/report.json
--limit 0.5``, on a made-up bank report with 0.42% on VSS, ended with exit 1:

.. code-block:: text

   ir estimate: FAIL egu_bank: VSS estimate 0.5226% over 0.5%

Not run
-------

No layout run of the grade is part of this record, and its layout files were
not read. Hold, the TT and FF corners, flat timing at 1.0 ns and a power run at
1.0 ns were not done. The figures at 1.0 ns are run 023's slacks shifted by the
period and the budgets, so they leave out any change in the clock tree, in
repair or in the grade's netlist. Paths through the SRAM macros rest on their
typical-only models, and the power and drop figures are estimates.
The timing session was run once for this record and is not kept among the
project's scripts.
