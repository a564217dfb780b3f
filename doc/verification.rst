Nereid-EGU verification
=======================

The self-checking testbench ``egu_tb`` (``tb/``) drives the top's ports only:
the gradient link with its credits, an AXI subordinate with a sparse memory,
random latencies, back-pressure and error responses, and a ring master that
configures the engine and reads its registers. Its scoreboard checks every
write burst against the reference model in ``tb/egu_ref_pkg.sv``, applied to
the memory's contents and to a run of consecutive pending rows of that key in
link order, and it accounts for every row at the end of a run. A run passes
when its last line is ``BENCH PASS``.

The sign-off command runs the bench on the RTL and on each level's netlist,
measures coverage and draws mutants. The same bench serves the partitions, at
``dut.u_bank0`` and ``dut.u_update``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``+test=workload``
     - Rows back to back, each key twice within 32 rows, giving
       ``intake_cycles_per_row`` and the activity for power
   * - ``+test=random +seed=2``
     - Random traffic, latencies and back-pressure on every channel
   * - ``+test=markers +seed=3``
     - Markers behind rows in flight and behind held rows
   * - ``+test=full_set +seed=4``
     - More live keys than one conflict-table set has ways, then
       ``LOW_WATER`` at 0 with every slot of one bank in use, then nine keys
       of one set with write responses 400 cycles late, where exactly one
       row of the set, the oldest, must be read from the first row until 500
       cycles after its write response
   * - ``+test=evict_merge +seed=5``
     - Constant low-water pressure against merges, rows of one key back to
       back
   * - ``+test=release_lookup +seed=6``
     - Releases timed to meet lookups of the same key and set
   * - ``+test=core_reset +seed=7``
     - Core reset alone, mid-traffic, mid-row and during the table clear, and
       accesses in the first allowed cycle after it. Then six resets while
       AR, AW and W each hold a request that the subordinate has not taken,
       with ``rst_n`` falling at phases across the ``clk`` period, and the
       three valids checked low at every edge with ``rst_n`` low. Then ring
       writes to ``LEARNING_RATE`` and ``TABLE_BASE_HI`` across resets of 4 to
       10 cycles at phases 0.7 ns apart, alone and behind a forwarded read,
       each read back against its error bit, and the latest request refused
       after such a reset
   * - ``+test=ring_reset +seed=8``
     - Ring reset alone, mid-traffic and across register writes
   * - ``+test=axi_errors +seed=9``
     - Read and write errors around markers, then every staging row in use
       with spaced write responses and read errors on the last beat
   * - ``+test=one_bank +seed=10``
     - Every row to one bank, write responses held back and then back to back
   * - ``+test=lane_corners +seed=11``
     - Cancellation, tiny operands and infinities in the update lanes, then a
       learning rate that needs the product's full width, with long W stalls
   * - ``+test=workload_three +seed=12``
     - Rows back to back, each key three times within 32 rows, giving
       ``intake_cycles_per_row_three_copies`` over the same window as the
       workload run

The twelve runs take about 16 s together in Verilator (``make bench-verilator``),
and the sign-off command runs all of them, as ``design.json`` lists them.

Workload profile
----------------

``make profile`` runs ``+test=workload`` with two more plusargs and keeps its
log in ``build/profile/``. ``+trace`` prints a line beginning ``TRACE`` for
each row sent, with its position, key in hex, bank and the cycle of its first
beat, and the make target collects them into ``build/profile/workload.trace``.
The bench writes no file itself. ``+profile`` turns on the monitor
``tb/egu_tb_profile.sv``, which reads the hub, the banks and the update
partition by hierarchical reference and prints the lines below for the cycles
from the first beat of row 256 to that of row 2304, the window of the intake
figure. The monitor is bound into the bench that the make include builds, and
not into the sign-off bench, because a netlist has none of the signals that it
probes. Its classes are defined in comments in the monitor, where each probe is
also kept qualified by its valid.

.. list-table::
   :header-rows: 1

   * - Line
     - What is counted
   * - ``link beats per cycle``
     - Beats on the gradient link over the window's cycles
   * - ``link idle``
     - Cycles without a beat, and the share of them with 10 or more ingress
       entries in use and with a bank out of credits
   * - ``hub waiting for bank B``
     - Cycles in which the hub holds a beat for bank B, in its order or in the
       ingress register, and has no credit for it
   * - ``bank B while waited for``
     - What the bank does in those cycles, one class a cycle
   * - ``gather output empty``
     - Cycles in which no row buffer of the gather is in use
   * - ``update lanes busy``, ``update lanes idle``
     - Cycles in which the update lanes take a half beat, and the cause of
       each idle cycle
   * - ``rows in window``
     - Distinct keys, merged and allocating rows among the 2,048 rows whose
       first beat is in the window
   * - ``AXI write bursts in window``
     - Write addresses accepted in the window

The run fails with ``BENCH FAIL`` if a probe is unknown once the core is out of
reset, which the four-state simulator shows and Verilator does not. The same
options work in ``+test=workload_three``. ``+low_water=N`` sets another
low-water mark for the workload run, for a study of the eviction policy. The
intake goal is judged at the default of 4.

``make intake-model`` runs ``make profile`` and then ``scripts/intake_model.py``
on the trace, once for each bank option below. The model follows every beat
through the link credits, the shared ingress buffer with its bank orders and
credits, the intake queues, the lookup, the data phase, the slots with their
low-water eviction, the gather, the staging and the update lanes, with a fixed
AXI round trip (``--read-cycles``, ``--write-cycles``). It prints the intake
figure over the same window and the update bound, 16 cycles for each row of the
window that allocates a slot, divided by 2,048. It is an estimate. It does not
model full conflict-table sets, markers, or the spread of AXI latencies.

.. list-table::
   :header-rows: 1

   * - Option
     - Eviction reads in the bank
   * - ``ideal``
     - Cost merges nothing
   * - ``stall``
     - Take the read port ahead of merges, which stall for 8 cycles, as the
       RTL did before run 019
   * - ``interleave``
     - Take only the read cycles that merges leave free, so no merge stalls.
       The RTL has worked this way since run 019

Coverage and mutants
--------------------

In run 031's ``make signoff`` at both grades, from clean checkouts of commit
cf2818a, every level passed coverage and mutants, with the same figures at both
grades. The mutant check draws 30 mutants over
all modules and 20 more in control logic, and the bench must catch at least 85%
and 70% of them. Coverage must reach 90% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
   * - ``egu_bank``
     - 99.4%
     - 99.4%
     - 29 of 30
     - 17 of 20
   * - ``egu_update``
     - 99.0%
     - 98.8%
     - 28 of 30
     - 20 of 20
   * - ``nereid_egu``
     - 99.5%
     - 99.4%
     - 28 of 30
     - 20 of 20

Mutants left alive
~~~~~~~~~~~~~~~~~~

Each survivor of the full runs was followed through the RTL. Those below were
not answered with a test that sign-off runs, for the reason given. The numbers
are those of run 031, at both grades. Because the draw numbers its mutants
afresh when the RTL changes, the same mutant had another number in earlier
runs. At the top, mutant 21 (a clock gate's scan enable stuck at 0) was set
aside by the command's rule for a test pin held at 0 in the functional mode,
without a proof.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no test catches it
   * - ``egu_bank`` 27
     - ``~current_count[BEAT_BITS]`` stuck at 1 in the merge issue term
     - With four lanes the read hold is non-zero in exactly the cycle where
       the beat count reaches 8, so the term is redundant.
   * - ``egu_bank`` 90
     - ``capture_cycle`` stuck at 0 in its increment
     - Only the idle value changes, because each merge issue resets the
       counter and the adder operands load only while the capture is valid.
   * - ``egu_bank`` 91
     - ``stat_release_errors`` stops counting
     - A release that finds no row in flight cannot be produced through the
       ports without breaking the AXI rules. The bench checks that
       ``RELEASE_ERRORS`` reads 0.
   * - ``egu_bank`` 107
     - ``read_enable`` held at 1 during reset in the partial sums
     - The register files are then read during reset, which changes only
       their read data. After reset every merge and eviction issues its
       read before it uses the data, so nothing at the ports changes.
   * - ``egu_update`` 3
     - ``cfg_write`` stuck at 0 in the read-pending term
     - It reloads the partition's ``cfg_rdata`` on a write, which the
       specification (section Configuration bus) forbids: the partition holds
       it until the next read. The top samples ``cfg_rdata`` only after a
       read, and the bench of sign-off sees only the top's ports (its design
       check refuses a bench that reaches inside the design). The update
       partition's unit bench (``tests/update/run.sh``) checks after every
       write that ``cfg_rdata`` holds for three edges; it passes on the RTL
       and fails on this mutant, applied by hand. Sign-off does not run that
       bench, so its count still has the mutant as a survivor.
   * - ``egu_update`` 24
     - The sign compare of the lane's infinity case inverted
     - With an infinite weight and product of opposite signs the add path
       already gives the weight's infinity, so the output does not change.
       This rests on reasoning. No test in the repository compares the
       mutant's lane with the original over many inputs.
   * - ``nereid_egu`` 5
     - ``~sender_busy`` stuck at 1 in the marker send
     - During a marker drain every allocated slot is older than the marker,
       and a slot stays allocated until its last beat is read, so the term is
       already implied.
   * - ``nereid_egu`` 20
     - ``last_granted[0]`` stuck at 0 in the gather's round-robin arbiter
     - Only the order of grants among banks changes, which the interface
       leaves free, and the grants still rotate.
