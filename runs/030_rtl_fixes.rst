Run 030: three RTL fixes, laid out and signed off at both grades
================================================================

Three faults at the ports were found by simulation on the RTL frozen at commit
bd46bf8, and each was mended for a failing test of the top's bench:

- A ring write answered with an error could still take effect, when a core
  reset of 4 to 10 cycles met a request that the ring node raised from a stale
  ready flag (``egu_regs``, commit 6c3e17f). The core now keeps its ready flag
  low for 32 cycles after its reset, so the node alone decides an access that
  meets a reset (*Nereid-EGU specification*, section Ring node).
- A release that ended a full-set wait also evicted the set's next-oldest sum
  (``egu_bank_slots``, commit ab87441). A release that frees a way of the
  recorded set now ends the record.
- ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` stayed high for three
  edges into a core reset (``nereid_egu``, commit c774dfe). Each is now gated
  by the ``rst_n`` pin, with a bound on that path in both modes.

The new tests are phases of ``+test=core_reset`` and ``+test=full_set`` and a
check in the bench's AXI subordinate, with matching cases in the bank and ring
unit benches. Each failed on the frozen RTL at both grades and passes after
its fix. The workload figures did not change: 8.123 cycles a row at 800 MHz and
8.122 at 1.0 GHz, and 8.190 with three copies of each key.

Every level was laid out again at both grades. ``make signoff SIGNOFF_JOBS=4``
ran in two clean clones of commit 2815fa8, one per grade, each with ``build/``
linked to an empty folder and the locked limits beside it.

The 800 MHz top
---------------

The partitions passed at both grades, but at 800 MHz the top's hold at FF read
below the 10 ps target, at two ends that top-level input ports launch:

.. code-block:: text

   FF slack min hold 0.009196 u_bank1/scan_in[0] scan_in[5]
   FF slack min hold 0.009602 u_hub.u_ingress.ingress_key[15]$_DFF_P_/D grad_row[15]
   hold gap: nereid_egu: stage minus sign-off, largest +8.0 ps, mean +1.0 ps, smallest -0.6 ps
     u_bank1/scan_in[0]: sign-off 9.2 ps, stage 17.2 ps, gap +8.0 ps
     u_hub.u_ingress.ingress_key[15]$_DFF_P_/D: sign-off 9.6 ps, stage 14.8 ps, gap +5.1 ps

The ECO stage read both above its margin of 11.9 ps and changed nothing. Its
gap to sign-off is 5 to 8 ps at port-launched ends and at most 1.9 ps
elsewhere, because an input's delay counts from the mean clock arrival, which
the stage and sign-off each find on their own extraction. The top's sign-off
run was stopped, since the goal was already missed.

A first fix set R to H + g = 18 ps. The stage then added 4335 hold buffers
and rerouted 8608 nets, and ``make port-budgets`` failed:
``u_bank3/ev_valid`` kept 5.7 ps of its 820 ps budget and
``u_update/axi_bready`` 8.7 ps of 870 ps, under the check's 20 ps. With R back
at 11.9 ps and an extra 8 ps of hold margin at the gradient link and core scan
inputs alone, both ports still kept under 6 ps, so the budget miss came from
the new top's placement and not from the hold buffers. The partitions' late
derate in the top's repair was 1.7 at both grades. At 800 MHz it is now 2.0,
and the top's placement then keeps every budget (commit 228785c):

.. list-table::
   :header-rows: 1

   * - 800 MHz top
     - Stage's hold at FF
     - Closest budget
     - Sign-off hold at FF
   * - RTL of run 030, R 11.9 ps
     - +14.7 ps, nothing repaired
     - not run
     - +9.2 ps
   * - R 18 ps
     - +20.8 ps, 4335 buffers
     - ``u_bank3/ev_valid`` 5.7 ps, ``u_update/axi_bready`` 8.7 ps
     - not run
   * - R 11.9 ps, inputs 8 ps more
     - +19.0 ps, 1110 buffers
     - ``u_update/axi_bready`` 5.5 ps, ``u_bank3/ev_valid`` 5.7 ps
     - not run
   * - as above, derate 2.0
     - +19.0 ps, 1165 buffers
     - ``u_bank3/cfg_data[18]`` 32.0 ps
     - +18.6 ps

The 800 MHz top was then built from commit 228785c in the same clone, and its
sign-off ran alone (``-j 10``, with ``--record``), followed by the project's
checks. The partitions' runs were kept: their DEFs, GDS and timing views from
commit 228785c are byte for byte those that their sign-off runs read, and the
1.0 GHz levels built from that commit are byte for byte those of the 1.0 GHz
run, so every figure below holds for commit 228785c.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS egu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nereid_egu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS egu_bank-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egu_update-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nereid_egu-1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Drop, VDD and VSS
     - Cell area
   * - ``egu_bank``
     - +136.8 ps
     - +15.5 ps
     - 29.85 mW
     - 0.379%, 0.386%
     - 3804.1 um2
   * - ``egu_update``
     - +131.8 ps
     - +15.0 ps
     - 12.49 mW
     - 0.170%, 0.273%
     - 4070.9 um2
   * - ``nereid_egu``
     - +208.0 ps
     - +18.6 ps
     - 138.43 mW
     - 1.011%, 1.057%
     - 5499.2 um2
   * - ``egu_bank-1000``
     - +3.0 ps
     - +17.4 ps
     - 35.53 mW
     - 0.447%, 0.456%
     - 3791.0 um2
   * - ``egu_update-1000``
     - +25.4 ps
     - +12.9 ps
     - 14.68 mW
     - 0.192%, 0.336%
     - 4101.4 um2
   * - ``nereid_egu-1000``
     - +65.4 ps
     - +15.9 ps
     - 165.22 mW
     - 1.204%, 1.258%
     - 5548.6 um2

The update partition's figures equal run 029's, because its RTL and layout did
not change. The 1.0 GHz bank's setup fell from +7.8 ps to +3.0 ps, and it
passes. Every partition and top kept its mutant and coverage figures (bank 29
of 30 and 17 of 20, update and top 28 of 30 and 20 of 20). The only open item
at each top is the intake goal (8.123 cycles a row at 800 MHz, 8.122 at
1.0 GHz). The ECO stage's changes at every level are listed in
``runs/030_eco_changes/`` (generated by ``flow/eco_changes.py``).

What else was found
-------------------

Flat timing passed at 800 MHz (setup +127.8 ps, hold +13.3 ps at FF). At
1.0 GHz it read setup +30.1 ps and hold +9.1 ps at FF at ``axi_wdata[39]``,
under H, and failed. Flat timing counts that output's delay from the mean clock
arrival over every level's registers, about 46 ps later at FF than the top's
own, so neither the top's sign-off (+15.9 ps) nor the ECO stage sees it. A
trial gave the stage 50 ps of extra hold margin at the AXI request outputs at
1.0 GHz: it added 5482 hold buffers in place of 4243, the top's sign-off timing
(``--only slack``) then read setup +67.2 ps and hold +12.7 ps, the budgets
passed with 51.5 ps to spare, and flat timing passed. Its full sign-off could
not run in the time left, so the trial is not in the flow, and the miss stands
in ``signoff/pending`` as ``flat-timing-1000``.

Every other project check passed at both grades, each failing case failed, and
the port budgets kept at least 32.0 ps at 800 MHz and 49.7 ps at 1.0 GHz. The
routed bank's equivalence failing case named a cell that the new synthesis no
longer has and stopped with 'no cell was changed'. It now finds its cell by name
prefix (commit 8347299), and then failed as it should at both grades. At
800 MHz the checks that read the top's layout (the routed top's check, the spare
check, the port budgets, scan shift and the latency on the netlists) ran again
on the final layout. All passed, and the
routed bank's equivalence failing case, whose bank did not change, had already
failed as it should on it.

Not run
-------

The release run of both grades, and ``make handoff-read``. The mutants'
survivors at the top were not followed through the RTL again, and the sign-off
notes of run 030 were not compared with the list in *Nereid-EGU releases*.
