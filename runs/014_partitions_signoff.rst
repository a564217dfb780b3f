Run 014: whole sign-off of both partitions
==========================================

Both partitions were taken through every check of the sign-off command with
``--record``, on the layouts rebuilt after two fixes that a first whole run of
the bank had called for. Both runs ended in SIGNOFF PASS.

First whole run of the bank
---------------------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 41 s
           fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[10], ...
   FAIL  ir           0 of 2 items passed, 716 s
           fail drop/VDD: 0.67413 % (at most 0.5), 4.25 mV at clock_macro_buffer_2 (28.08, 33.75)
           fail drop/VSS: 0.70444 % (at most 0.5), 4.44 mV at clock_macro_buffer_2 (28.08, 34.02)
   FAIL  gatesim      0 of 22 items passed, 731 s
           fail synth/test=workload: fails from seed2, seed3, ones: %Error: egu_hub_gather.sv:299: Assertion failed
   ERROR record       0 of 1 items passed, 0 s

- Structure: a bank reads only bits 4:0 of the shared configuration bus, so
  bits 31:5 are listed as unread inputs with that reason. The update partition
  and the top had the like cases (bit 0 of the AXI responses, the fixed burst
  fields), found with ``--only structure`` and listed the same way.
- Gate simulation: from a random start the synchronized reset reaches the hub
  two cycles after time zero, and the hub's assertion judged the banks' random
  eviction outputs before that. Every RTL assertion is now armed only after its
  reset has been held for four cycles. The netlists did not change.
- IR drop: the worst point was the SRAM clock buffers, with 5.4 um of M2 rail
  between M5 straps. The M5 straps now lie every 2.7 um.
- Record: the first run with ``--record`` writes ``runs/signoff.csv``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``egu_bank``
     - ``egu_update``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Setup slack, SS
     - +74.4 ps
     - +194.1 ps
   * - Hold slack, worst corner
     - +8.5 ps
     - +6.9 ps
   * - Clock skew
     - 20.2 ps
     - 26.1 ps
   * - Power at SS, workload
     - 29.7 mW
     - 12.3 mW
   * - Static IR drop (limit 0.5%)
     - 0.386%
     - 0.242%
   * - Utilization after routing
     - 58.4%
     - 61.2%
   * - Placed cells
     - 20,433
     - 20,033
   * - Die
     - 97.2 x 97.2 um
     - 96.8 x 97.2 um
   * - Coverage, lines and branches
     - 99.4%, 99.4%
     - 99.0%, 98.8%

Power and drop include the macros' Liberty power and the specification's
figures of 1.5 mW for each 128x64 regfile, 1.0 mW for the 256x34 table and
1.8 mW for each 256x64 staging macro. Paths through the macros rest on their
typical-only views, so the slacks through them are estimates.
