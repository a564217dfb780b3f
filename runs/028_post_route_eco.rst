Run 028: post-route ECO stage and the hold target
=================================================

This run added the post-route ECO stage to the flow, measured the gap between
its hold figures and the sign-off command's, set its repair margins from that
gap, and moved flat timing onto the sign-off command's netlists and
parasitics. Both grades were laid out from an empty build folder at four
threads, on the RTL frozen at commit bd46bf8. The layout figures are at commit
55b59e5, whose six final DEFs are byte for byte those of commit c7f88c9's
build with the first margins (checked with ``sha256sum`` after a rebuild of
both grades).

The stage
---------

``flow/4_eco.tcl`` runs between detailed routing and the final stage
(*Nereid-EGU constraints*, section Post-route ECO). Its make rule lists what it
changed in ``reports/4_eco_changes.rpt``, from the routed DEF and the stage's
DEF (``flow/eco_changes.py``): added, resized and removed cells, and every net
whose wires differ, marked ``edited`` where it reaches a changed cell and
``neighbour`` otherwise.

.. list-table::
   :header-rows: 1

   * - Level, grade
     - R
     - Setup, hold at the stage's start
     - Setup, hold at its end
     - Cells added, resized
     - Nets rerouted
   * - ``egu_bank``, 800 MHz
     - 12.7 ps
     - +106.3, +15.3 ps
     - unchanged
     - 0, 0
     - none
   * - ``egu_update``, 800 MHz
     - 11.5 ps
     - +122.5, +16.0 ps
     - unchanged
     - 0, 0
     - none
   * - ``nereid_egu``, 800 MHz
     - 11.9 ps
     - +209.2, +15.5 ps
     - unchanged
     - 0, 0
     - none
   * - ``egu_bank``, 1.0 GHz
     - 12.8 ps
     - +7.8, +14.9 ps
     - unchanged
     - 0, 0
     - none
   * - ``egu_update``, 1.0 GHz
     - 12.6 ps
     - +14.9, +13.4 ps
     - unchanged
     - 0, 0
     - none
   * - ``nereid_egu``, 1.0 GHz
     - 13 ps
     - +16.2, +6.8 ps
     - +16.2, +15.2 ps
     - 4033, 0
     - 4118

The full lists of each level and grade, every added cell, new net and
rerouted net by name, are in ``runs/028_eco_changes/``, copied from the
stage's reports. Where the stage changed nothing, its report says ``the ECO stage changed
nothing`` and all nets compare equal (23,599, 23,971 and 36,419 at 800 MHz,
23,501 and 24,453 in the 1.0 GHz partitions).

At the 1.0 GHz top one round sufficed. It added 4006 ``BUFx2_ASAP7_75t_R`` and
27 ``BUFx4_ASAP7_75t_R`` hold buffers (294.8 um2; placed standard cells from
5267.1 to 5561.9 um2, the area outside the macros from 24.71% to 26.07% full)
and resized none. Of the 4118 rerouted nets, 3960 reach a new buffer and 158
are neighbours that no edit touched, 8 of them clock nets of the hub's gated
branches (``clknet_*_u_hub_u_gather_*`` and ``clknet_*_u_hub_u_ingress_*``).
Detailed routing left no violation, and the pin-access fallback of the stage
(taking the wires off every net and routing again) was not needed.

The gap g
---------

``make hold-gap`` compared the stage's list of hold ends at FF with the
per-end slacks of the sign-off command's functional mode at FF, from its
timing groups (``signoff run signoff/LEVEL.toml --only timing``, with
``-D grade=1000 -D suffix=-1000 -D build=build/1000`` for the faster grade).
Over the ends that sign-off reads under 20 ps, all of which are in the stage's
list:

.. code-block:: text

   egu_bank         sign-off 13.0 ps;  73 ends; stage minus sign-off largest +2.7 ps, mean +0.8 ps
   egu_update       sign-off 15.0 ps; 116 ends; largest +1.5 ps, mean +0.6 ps
   nereid_egu       sign-off 14.7 ps;  80 ends; largest +1.9 ps, mean +0.6 ps
   egu_bank-1000    sign-off 12.1 ps;  75 ends; largest +2.8 ps, mean +0.7 ps
   egu_update-1000  sign-off 12.9 ps; 241 ends; largest +2.6 ps, mean +0.8 ps
   nereid_egu-1000  sign-off 14.9 ps; 579 ends; largest +5.9 ps, mean +0.4 ps

The shift mode gave the same figures. At the 1.0 GHz top the 5.9 ps is one
end, ``u_hub.u_ingress.ingress_key[1]$_DFF_P_/D`` (stage 25.4 ps, sign-off
19.5 ps); the next largest is 1.1 ps. The first margins were a provisional
13 ps at every level; the stage's result at each level is the same with the
measured margins, which are all under the levels' figures except at the
1.0 GHz top, where 13 ps was kept (*Nereid-EGU constraints*, section
Post-route ECO). ``make hold-gap-bad`` gave the script an empty list of ends,
and it failed as planned.

Sign-off timing
---------------

The sign-off command's timing groups (8 checks, SIGNOFF PARTIAL) passed at
every level of both grades on these layouts, with these worst figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, 800 MHz
     - Hold at FF, 800 MHz
     - Setup at SS, 1.0 GHz
     - Hold at FF, 1.0 GHz
   * - ``egu_bank``
     - +117.3 ps
     - +13.0 ps
     - +7.8 ps
     - +12.1 ps
   * - ``egu_update``
     - +131.8 ps
     - +15.0 ps
     - +25.4 ps
     - +12.9 ps
   * - ``nereid_egu``
     - +211.3 ps
     - +14.7 ps
     - +65.3 ps
     - +14.9 ps

The 1.0 GHz top's hold rose from +3.1 ps (run 027) to +14.9 ps and its setup
fell from +89.1 ps to +65.3 ps. Every other figure equals run 027's.

Flat timing
-----------

Flat timing now reads each level's netlist and parasitics from its sign-off
run (``layout/final.v``, ``parasitics/SS.spef`` and ``parasitics/FF.spef``).
On the timing runs above it passed at both grades, and its verdict now also
holds hold to the 10 ps target:

.. code-block:: text

   grade     SS setup   SS hold   FF hold   verdict
   800 MHz   +117.1     +42.1     +13.1     FLAT TIMING PASS
   1.0 GHz    +30.8     +31.1     +12.2     FLAT TIMING PASS

Port budgets after the stage
----------------------------

``make port-budgets`` passed at both grades on the layouts after the stage,
with every port at least 20 ps inside its budget. At 800 MHz the closest port
is still ``axi_bready`` with 41.1 ps. At 1.0 GHz it is ``axi_rready`` with 46.4
ps (783.6 of 830 ps), then ``axi_bready`` with 46.5 ps and a bank's
``ev_valid`` with 78.1 ps. No budget changed.
