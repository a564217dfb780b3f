Nereid-EGU protocol models
==========================

Two Murphi models check the protocol by which the banks, the hub and the update
partition hand rows and releases to each other, and the bank's lookup pipeline
that reads the conflict table and writes it back later. The message model
(``model/egu_messages.m``) treats each partition as a state machine that
exchanges whole messages. The bank pipeline model
(``model/egu_bank_pipeline.m``) steps one bank cycle by cycle, with its table
port, slot table, in-flight bitmap, release FIFO and eviction engine, and
abstracts the hub, the link and the update partition around it. Both are run
with Rumur at the smallest sizes at which requests collide.

Running the models
------------------

You run both models with ``make model`` from the top of the repository or from
``model/``. The target needs the Debian package ``rumur``. It generates each
verifier in ``build/model``, compiles it with ``cc -O2 -mcx16`` and runs it with
four threads (``THREADS`` changes that). The log of each run is kept as
``build/model/NAME.log``. A verifier exits with an error on a failed assertion
or invariant, a read of an undefined value, a deadlock, a failed liveness
property, or a cover property that was never reached, and ``make`` stops there.
``make -C model clean`` removes the build folder. The models are not part of
CI.

Last results, with rumur v2025.02.02 on four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``egu_messages.m``
     - 2,334,969
     - 8,144,556
     - 98 s
     - No error, all covers reached
   * - ``egu_bank_pipeline.m``
     - 383,176
     - 1,064,723
     - 36 s
     - No error, all covers reached

Message model
-------------

The model contains the link and the hub's ingress, one bank, the hub's
eviction arbiter and gather buffer, and the update partition. A row is one
message. Every agent takes the message at the head of each of its input
channels in whatever state it is in, and a message that its state does not
expect ends the run with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - Sender to receiver
     - Unexpected when
   * - Row, marker
     - Hub to bank intake
     - The hub holds no credit (the intake would overflow)
   * - ``in_credit``
     - Bank to hub
     - The hub already holds all intake credits
   * - ``ev_req`` rising, ``ev_req`` falling
     - Bank to hub
     - Rising while a grant is unanswered, falling without a grant
   * - ``ev_grant``
     - Hub to bank
     - The bank's ``ev_req`` is not high
   * - Evicted row
     - Bank to hub
     - No grant is unanswered, or ``ev_req`` is still high
   * - Marker token
     - Bank to hub
     - A grant is unanswered, ``ev_req`` is high, or the bank's previous token
       is still counted
   * - Row, marker
     - Hub to update partition
     - A row without a staging credit, a marker while another is incomplete
   * - ``ev_credit``
     - Update partition to hub
     - The hub already holds all staging credits
   * - Release
     - Update partition through the hub to the bank
     - The release FIFO is full, or the entry is not in flight

The bank ``ev_req`` level is carried as rise and fall events in the same
ordered channel as the evicted rows and tokens, because the hub sees all of
them through the same pin registers. The bank's lookup, its table write and
the pop of the row are one step. The row's write into its sum is a later step,
so a slot can be selected for eviction while rows are pending on it. Retiring a
row stands for the AXI read, the lanes and the write response together, and the
update partition may retire its staged rows in any order.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks
     - 1
     - 4
   * - Keys
     - 3, symmetric
     - 2\ :sup:`28`
   * - Sets and ways
     - 1 set of 2 ways
     - 32 sets of 8 ways
   * - Slots
     - 2
     - 16
   * - Intake queue
     - 2 rows or markers
     - 16 beats
   * - Rows popped and not yet written into a sum
     - 2
     - 2
   * - Gather buffer
     - 2 rows
     - 2 rows
   * - Staging rows
     - 2
     - 32
   * - Release FIFO
     - 2
     - 40
   * - ``LOW_WATER``
     - 0 and 1
     - 0 to 31
   * - Rows on the link
     - 5 in all, at most 3 for one key
     - Any number
   * - Markers
     - Any number, one outstanding at a time
     - Any number

Every ``LOW_WATER`` value from ``SLOTS - 1`` up behaves the same, so the
values 0 and 1 cover the register's whole range at this size.

Bank pipeline model
-------------------

One rule of this model is one clock cycle. In each cycle the environment
chooses what the hub sends (nothing, the next beat of the current row, beat 0
of a new row, or a marker), whether the update side releases one of the rows it
holds, and whether the hub grants a pending ``ev_req``. The bank then updates
all its registers from their values at the start of the cycle, following the
specification's sections Conflict table, Lookup, Slot table, Data phase and
merge lanes, Eviction, Releases, Marker drain and Reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Behavior in the model
   * - Table port
     - One access a cycle. The reset clear goes first, then a lookup in
       progress, then the ``FLIGHT`` write, the release write, and a new lookup
   * - Lookup
     - Reads way 0 and way 1 on consecutive cycles, then spends one cycle on
       the write-back, which writes nothing when the row must wait. A waiting
       lookup is retried after a table write or a slot free
   * - Data phase
     - An allocation writes one beat a cycle. A merge reads a beat, adds it in
       the next cycle and writes it back in the cycle after, while the next
       beat is read. A merge read waits while the eviction reads
   * - Eviction
     - Selection, ``FLIGHT`` write, ``ev_req`` once the pending count is zero,
       beat reads on consecutive cycles after the grant reaches the pin
       register, ``ev_valid`` one cycle after each read. The slot is free
       after the last read. ``ev_req`` falls as late as the interface allows
   * - Releases
     - The release pin register feeds the FIFO, and each entry is applied by
       one table write that uses the in-flight bitmap and the held flags
   * - Marker
     - Drain, pre-marker flags, token and pop as specified
   * - Reset
     - The table starts with unknown contents and the bank clears both ways
       before it returns its credits one a cycle. A read of the table before
       the clear would be a read of an undefined value, which fails the run

The partial sums are kept per slot and beat as the key and the range of row
numbers that the word holds, so a torn eviction, a lost row or a row merged
twice shows up as a mismatch.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Keys
     - 3, symmetric, all in one set
     - 2\ :sup:`28`
   * - Ways, reads per lookup
     - 2 ways, 2 reads and 1 write
     - 8 ways, 8 reads and 1 write
   * - Slots
     - 3
     - 16
   * - Beats per row
     - 2
     - 8
   * - Intake queue
     - 4 beats
     - 16 beats
   * - Release FIFO
     - 2
     - 40
   * - Rows held by the update side
     - 2
     - 32 and the paths
   * - ``LOW_WATER``
     - 0, 1 and 2
     - 0 to 31
   * - Rows on the link
     - 4 in all, at most 3 for one key
     - Any number
   * - Markers
     - Any number, one outstanding at a time
     - Any number

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - At most one non-``FREE`` table entry per key, at most one slot per key
       that is allocated and not evicting, and at most one row per key from
       its ``FLIGHT`` write to its release. Entries, slots, held flags and the
       in-flight bitmap agree in every state
   * - Data
     - Every row that crosses the link is counted exactly once, in the intake,
       in a sum, on its way out or as applied (message model, in every state),
       and every row has been applied once the system is idle. An eviction
       row's beats must hold the same sum (pipeline model)
   * - Order
     - A row merges only as the next row of its key in link order, and a sum is
       applied only if it starts with the next unapplied row of its key. No row
       after a marker joins a sum that holds a row from before it. The token
       leaves the bank only after every earlier row has left, and the marker
       completes only after every earlier row has been applied
   * - Deadlock
     - No state without a successor, and from every state the system can drain
       back to idle (a liveness property)
   * - Credits
     - Intake and staging credits are conserved, and a credit beyond the
       buffer depth is an error
   * - R1
     - The eviction reads a slot only while its pending count is zero and no
       data phase or merge write targets it, including two rows of one key
       back to back and a newly allocated row
   * - R2
     - No release or ``FLIGHT`` write lands in the set between a lookup's
       first read and its write-back

Each model also lists cover properties for the collisions that it must reach,
and a run that misses one fails. Among them: a release and a ``FLIGHT`` write
that wait while a lookup owns the port, a slot that is selected while a row
merges into it, while it is being allocated, and while the next row of its key
is being looked up, a lookup that hits a ``FLIGHT`` entry, a row that merges
into a held sum, a full set, and a marker drain that waits for a held sum.

What the models leave out
-------------------------

The models do not contain the arithmetic, the BF16 and FP32 formats, the
hash, the hub's ingress buffer and crossbar, the AXI master, the configuration
bus or the ring. The message model has one bank, so the hub's token counting
across banks and the arbitration between banks are not checked. The pipeline
model has one set, so tables of other sets are not checked. The hub in the
pipeline model may send a beat in any cycle in which it holds a credit, which
includes every latency of the pin registers and the credit path. A core reset
in mid-traffic is not modeled, only the clear after power-up. The bounds on the
rows sent and the buffer depths are far below the design's, and the release
FIFO depth of 40 is covered by its overflow assertion in the RTL, not by the
models.

Fault injection
---------------

To confirm that the checks catch real faults, each fault below was put into a
scratch copy of a model, which then failed. None of them is in the models that
``make model`` runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Caught by
     - States to the failure
   * - A release write takes the port between a lookup's reads and its
       write-back
     - Pipeline
     - The R2 invariant, and without it the entry and slot agreement
       (``FLIGHT_HELD`` entry with no row in flight)
     - 313 and 268
   * - ``ev_req`` rises before the pending count is zero
     - Pipeline
     - The R1 assertion, and without it a merge into the freed slot
     - 874 and 1,345
   * - ``ev_req`` rises before the pending count is zero
     - Messages
     - Eviction read while a row is merging
     - 705
   * - A release ignores the held slot and frees the entry
     - Messages
     - One open sum per key
     - 5,548
   * - The hub grants while an earlier grant is unanswered
     - Messages
     - ``ev_grant`` without ``ev_req`` at the bank
     - 1,092

Counterexamples and decisions
-----------------------------

No counterexample against the bank rules or the partition interfaces was
found. The runs that failed while the models were written showed faults of
the models themselves, such as a FIFO shift that read empty entries.

The rules leave the following points open. The models take the choices below,
and the RTL and the testbench should take the same ones.

- The hub treats a grant as answered when the row's last beat arrives, not the
  first. ``ev_req`` may still be high in the cycle after the grant reaches the
  bank's pin register, so a hub that counted the first beat could see that
  stale level and grant again.
- The hub grants only while its gather buffer has room for the rows of every
  grant it has given, so a granted row never waits inside the bank.
- A bank with several evicting slots requests them in the order in which it
  selected them.
- A lookup that writes nothing records whether it met a full set. The record is
  cleared by the next lookup that succeeds, and it keeps the full-set
  selection active until then. As written, the rule can therefore evict more
  than one ``MERGING`` way of a full set before the head row gets its way. A
  variant that selects only while no way of the set is already on its way to
  ``FREE`` also passed (363,722 states). The model keeps the rule as written
  because a full set is rare.
- When a slot frees, or the table is written, in the same cycle as a lookup
  gives up, the retry is still allowed. The model also passed with the other
  order (364,840 states), because the release of the freed slot's row always
  triggers a later retry.
- A merging beat is read, added in the next cycle and written in the cycle
  after, and the pending count drops with the last beat's write. With two beats
  to a row this is the shortest timing at which the next row of the key can be
  looked up while the current one is still merging. The pending count never
  exceeded 2.
- A release for an entry that is not in flight is an error in both models. The
  RTL counts it in ``stat_release_errors``, but with a correct update partition
  it never happens.

The specification's section Eviction selects while the number of slots that
are free or already evicting is at or under ``LOW_WATER``, where the bank rules
count free slots only. Both forms passed: the message model with the
specification's form explored 2,013,876 states without error, and the pipeline
model with it found no error but no longer reached its cover for a slot
selected while the next row of its key is looked up. The models keep the form
of the bank rules. The RTL uses the specification's form, because with free
slots alone the bank selects one mergeable slot after another while the first
waits for its grant, and merging stops.

Bench tests
-----------

No counterexample needs its own test. The two review cases that the injected
faults reproduced give the following bench tests.

Release against a lookup (R2). Send a row of key K and let the bank evict it,
so that its entry is ``FLIGHT``. Hold the row's write response in the AXI
model. Send a new row of K, and release the first row so that the release
reaches the bank's FIFO in the cycle after the lookup's first read. The bank
must allocate a new slot as ``FLIGHT_HELD`` and apply the release after the
write-back, which turns the entry ``MERGING``. The test then sends a marker and
checks that it completes, that the second row is written to memory after the
first, and that ``stat_release_errors`` stays zero. With the fault the entry
stays ``FLIGHT_HELD`` with no row in flight, and the marker never completes.

Eviction against a merge (R1). Set ``LOW_WATER`` to 15 so that every
allocation is selected at once. Send a row of key K, then a second row of K
right behind it, and grant the eviction as soon as ``ev_req`` rises. The
evicted row must hold the sum of both rows, or the first row alone followed by
a later row holding the second, and the scoreboard checks each element. Repeat
with the grant held back by different numbers of cycles. With the fault an
evicted row holds a partial sum and the second row's beats are added to a
freed or reused slot.
