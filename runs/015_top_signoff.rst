Run 015: whole sign-off of the top and its static drop
======================================================

The top was run through every check with ``--record``, on the layout built
with the partitions of run 014. Every check that had finished when this record
was written passed except the static drop: lock, size, structure, placement,
design, equivalence, crossings, grid, RTL, routing, electrical, parasitics,
slack, corners, bench, LVS, macros, power, exceptions, clocks, constrained,
SDC, coverage and gate simulation (22 of 22, which failed in every run of the
bank's first whole run until the assertions waited for the reset). DRC and
mutants were still running on the layout before the change below, so their
verdicts are not recorded here.

Static drop
-----------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1441 s
           fail drop/VDD: 6.047 % (at most 1.5), 38.1 mV at input4869 (314.307, 218.43)

The worst point is an input buffer in the north-east corner of the north strip,
the part of the die farthest from the assumed bumps: the VDD bump rows stopped
at y = 180 um on a die 218.4 um high. The workload draws 137 mW at SS, 131 mW
of it in the partitions, whose SRAMs carry the specification's macro powers.

Two changes followed, each judged with ``--only power,ir``:

.. list-table::
   :header-rows: 1

   * - Change
     - VDD drop
     - VSS drop
   * - Before (bumps at 40 um from x = 14, y = 20; M8 and M9 1.6 um wide every 20 um)
     - 6.05%
     - passed
   * - Bump rows from 9 um off the south edge to within 10 um of the north edge,
       three feed points under each 16 um pad
     - 5.88%
     - 3.72% at ``u_bank1``'s supply pins
   * - M8 and M9 straps 2.0 um wide (the layers' maximum) every 10 um
     - 4.33%
     - 2.69%

The VSS figure of the first line came from a run in which the partitions' power
was not yet recorded, and it is therefore not comparable with the later lines.
The drop still misses the top's 1.5% share and stands in the pending list. The
remaining resistance lies in the path from the M8 straps down through the M7
straps, 0.544 um wide every 10.8 um, to the partitions' M6 pins, which carry
about 47 mA into each bank. More M7 over the partitions, or M7 straps widened
where no top signal crosses, is the next step.

The M8 and M9 change also moved the top's layout (final setup +146.7 ps and
hold +8.3 ps by the flow's report), so the DRC that passed on the earlier
GDS (run 013) has not been repeated on this one.
