Run 005: bank sign-off, port buffers
====================================

The first routed ``egu_bank`` passed the placement, grid, macros, routing,
slack and clocks checks of sign-off and failed electrical:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 111 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_valid, ev_grant, in_valid, rel_valid

Placement repair had put buffers on most inputs because of their fanout, but
these four drove their logic straight from the pin. The placement stage now
runs ``buffer_ports`` on inputs and outputs after timing-driven global
placement, ahead of repair. ``scan_en`` is under case analysis and ``clk`` is a
clock, so both are left to their own trees. Both partitions were then taken
to GDS again, and the bank passed all seven checks.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before
     - After
   * - electrical
     - FAIL (port_buffers)
     - PASS, 13 of 13
   * - Setup slack, func, SS
     - 139.9 ps
     - 153.2 ps
   * - Hold slack, worst of func and shift, FF
     - 7.3 ps
     - 6.9 ps
   * - Cell area (no fill or taps)
     - 3,477.4 um2
     - 3,490.2 um2
   * - Router violations
     - 0
     - 0

After the fix the clock figures were 27.9 ps of skew, 30.2 ps of clock slew at
TT and 16.4 ps of port skew. The run left out lock, design, bench, equivalence,
power, IR drop, DRC, LVS and the other checks outside the seven named, so the
bank is not signed off by it.
