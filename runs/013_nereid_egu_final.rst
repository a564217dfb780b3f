Run 013: top GDS, the mirrored bank misplaced
=============================================

The first run of the decks on the top's GDS stopped LVS at the cell check:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 520 s
           fail gds/cells: 2 cells differ between the GDS and the database: u_bank3 (egu_bank) is not at its place in the GDS, only the GDS has a egu_bank at 218.376 0.000 um
           error run: the connections were not traced, since the cells differ

``u_bank3`` is placed mirrored (FN in the DEF) with its lower left corner at
218.376 um. In the GDS its instance had the mirror but its origin at
218.376 um, so the bank lay over ``u_bank2`` from 121.176 to 218.376 um. The
merge script had given the partitions' LEF files by relative paths, which the
DEF reader takes from the DEF's folder. It found no LEF for ``egu_bank`` and
``egu_update``, warned that it made dummy macros of no size, and so placed the
mirrored bank without the shift by its width. The platform's LEF files have
absolute paths, and the partitions' GDS files were therefore right.

The script now makes every LEF path absolute and stops when a master of the
DEF has no LEF. Only the top's GDS changed. ``u_bank3`` now stands at
218.376 to 315.576 um.

.. list-table::
   :header-rows: 1

   * - Check (top GDS)
     - Before
     - After
   * - lvs
     - FAIL (gds/cells), connections not traced
     - PASS, 7 of 7, the partitions traced to their pins
   * - drc
     - stopped by hand after the LVS failure
     - PASS, 3 of 3, on 141 of the die's 704 windows; 89,534 markers in the
       14 rules that stock blocks also break, not judged

The DRC run used all cores of the machine, since it was started without
``-j``. The partitions' decks (runs 009 and 011) passed on their GDS,
which this fault did not touch.
