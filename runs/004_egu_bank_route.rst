Run 004: bank routing, faults at the upright macros' pins
=========================================================

The first detailed route of ``egu_bank`` ended with 659 violations after six
rounds, and the router reported that the count no longer fell. Every marker lay
at x = 30.67 um, the pin edge of the two upright (R0) partial-sum macros:

.. code-block:: text

   351 Metal Spacing M4, 155 Short M4, 102 Lef58EolKeepOut M4, 51 on M5, M6 and V5
   violation type: Metal Spacing
        srcs: net:_3676_ net:VDD
        bbox = (30.7070, 4.1760) - (30.7200, 4.2480) on Layer M4

The mirrored (MY) macros across the same channel, with the same pins and the
same supply straps, had none. The macro pins are 0.024 um squares at the edge,
0.048 um from the macro's M4 supply pins. The upright column started at
30.672 um, a whole number of M5 pitches (0.048 um), so every pin was centred on
an M5 track. The router then reached the pins from M5 through a via whose M4
end reached into the macro and met the supply pins. The mirrored column's pins
lay 0.032 um off the tracks, and the router entered them on M4 from outside.

Two trials from the same netlist tested this. Moving the upright column east by
0.032 um, to the mirrored column's phase, routed clean. Moving it by 2.688 um, a
whole number of pitches that also puts the pins 3.7 um from the nearest M5
strap, left 605 violations.

The floorplan now moves the upright column to the mirrored column's offset from
the M5 tracks (0.032 um with this netlist).

.. list-table::
   :header-rows: 1

   * - Upright column at
     - Router violations
     - Setup slack at global route
     - Hold slack at global route
   * - 30.672 um, pins on the tracks
     - 659
     - 109.6 ps
     - 11.5 ps
   * - 33.360 um, pins on the tracks
     - 605
     - 124.8 ps
     - 10.4 ps
   * - 30.704 um, pins off the tracks
     - 0
     - 130.2 ps
     - 10.8 ps
