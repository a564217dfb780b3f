Nereid-EGU protocol models
==========================

Two Murphi models check the protocol by which the banks, the hub and the update
partition hand rows and releases to each other, and the bank's lookup pipeline
that reads the conflict table and writes it back later. The message model
(``model/egu_messages.m``) treats each partition as a state machine that
exchanges whole messages. The bank pipeline model
(``model/egu_bank_pipeline.m``) steps one bank cycle by cycle, with its table
port, slot table, in-flight bitmap, release FIFO, merge lanes, the ports of its
partial sums and its eviction engine, and abstracts the hub, the link and the
update partition around it. Both are run with Rumur at the smallest sizes at
which requests collide.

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

Last results, with rumur v2025.02.02 on four threads. The run time depends on
the load of the machine, and the state counts do not.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``egu_messages.m``
     - 2,372,458
     - 8,171,811
     - 143 s
     - No error, all covers reached
   * - ``egu_bank_pipeline.m``
     - 537,391
     - 1,417,565
     - 67 s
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
     - A row with no free staging row, a marker while another is incomplete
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

The hub grants a bank only while a row buffer is free, a staging credit is
held and no marker waits, and the grant spends the credit. The update side
offers one or two staging rows, chosen at the start like ``LOW_WATER``, because
with two ways no more than two rows can be outside the bank and two staging
rows would never run out of credits. Rows arrive at the hub interleaved beat by
beat only from two different banks, and the model has one bank, so a row stays
one message in the gather buffer. The bank also sends its evicted row in one
step, although it reads the row over 16 cycles between merge reads, because
the pipeline model checks that interleaving cycle by cycle.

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
     - 1 and 2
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
holds, and whether the hub grants a pending ``ev_req``. A grant may come in any
cycle in which ``ev_req`` is high, which includes every grant time that the
hub's own rules allow. The bank then updates all its registers from their
values at the start of the cycle, following the specification's sections
Conflict table, Lookup, Slot table, Data phase and merge lanes, Eviction,
Releases, Marker drain and Reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Behavior in the model
   * - Table port
     - One access a cycle. The reset clear goes first, then a lookup in
       progress, then the ``FLIGHT`` write, the release write, and a new lookup
   * - Lookup
     - Starts once beat 0 of the next row is in the intake queue, also behind
       the beats of the row in its data phase. Reads way 0 and way 1 on
       consecutive cycles, then spends one cycle on the write-back, which
       writes nothing when the row must wait. A waiting lookup is retried
       after a table write or a slot free
   * - Data phase
     - Starts in the cycle after the previous row has popped its last beat.
       An allocation writes one beat a cycle once the lanes and the merge
       write-back are empty. A merge reads a beat at most every second cycle,
       counted across rows, and a read that falls on an eviction read waits
       one cycle
   * - Merge lanes
     - Four lanes, two steps a beat. The first step takes the read data in
       the cycle after the read and loads the operand register, the second
       takes the operand register, and the sum is written back in the cycle
       after that. The pending count drops with the last beat's write
   * - Partial sums
     - One read port and one write port. The read data holds until the next
       read, and a read of a word written in the same cycle returns the old
       word
   * - Eviction
     - Selection, ``FLIGHT`` write, ``ev_req`` once the pending count is zero.
       The beat reads come 0 and 2 cycles after the grant is in the pin
       register. Each word is taken from the read data in the next cycle and
       leaves with ``ev_valid`` a cycle later, so beat k leaves 3 + 2k cycles
       after the grant. The slot is free 4 cycles after the grant, once the
       last word has been taken. ``ev_req`` falls as late as the interface
       allows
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
twice shows up as a mismatch. The read data, and the operand register loaded
from it, carry a tag that names the read behind the word. A beat or an operand
taken from another read therefore fails the run in the cycle it is taken, even
where the words happen to agree.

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
   * - Merge lanes
     - 4
     - 2 to 4
   * - Merge read to write-back
     - 3 cycles
     - 8 cycles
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
       row's beats must hold the same sum, and both lane steps of a merging
       beat must take the same word (pipeline model)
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
       buffer depth is an error. A staging credit counts as spent from the
       grant until the row retires
   * - Read port
     - Every eviction word and every merge operand comes from the read made
       for it. Eviction beat k leaves exactly 3 + 2k cycles after the grant
       is in the pin register, a merge read waits at most one cycle for the
       eviction, and the partial sums take at most one read and one write a
       cycle (pipeline model)
   * - R1
     - The eviction reads a slot only while its pending count is zero and no
       data phase, lane step or merge write targets it, including two rows of
       one key back to back and a newly allocated row
   * - R2
     - No release or ``FLIGHT`` write lands in the set between a lookup's
       first read and its write-back

Each model also lists cover properties for the collisions that it must reach,
and a run that misses one fails. Among them: a release and a ``FLIGHT`` write
that wait while a lookup owns the port, a slot that is selected while a row
merges into it, while it is being allocated, and while the next row of its key
is being looked up, a lookup that hits a ``FLIGHT`` entry, a row that merges
into a held sum, a full set, and a marker drain that waits for a held sum. The
pipeline model also reaches a merge read that waits for an eviction read, a
merge read between two eviction reads, a second lane step while the read data
holds an eviction word, the next row of a key that is due to read a beat in the
cycle in which the previous row writes it, and an allocation that waits for the
last merge write. The message model reaches a request that waits for a staging
credit and one that waits while the marker waits.

What the models leave out
-------------------------

The models do not contain the arithmetic, the BF16 and FP32 formats, the
hash, the hub's ingress buffer and crossbar, the AXI master, the configuration
bus or the ring. The hub's arrival timing, and the grant spacing that keeps two
interleaved rows apart, are in neither model. The message model has one bank, so the hub's token counting
across banks and the arbitration between banks are not checked. The pipeline
model has one set, so tables of other sets are not checked. It has four merge
lanes, so the read spacing of three or two lanes is not checked. The hub in the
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
``make model`` runs. The state counts vary a little from run to run, because
the four threads explore in a different order.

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
     - 703 and 1,560
   * - ``ev_req`` rises before the pending count is zero
     - Pipeline
     - The R1 assertion, and without it the pending count, which underflows
       when the row's last write reaches the freed slot
     - 828 and 2,838
   * - The eviction takes its word from the read data in the cycle in which
       it drives the pins
     - Pipeline
     - The eviction beat's read tag, and without it a beat that holds another
       key's sum at the hub
     - 6,374 and 7,541
   * - The second lane step takes the read data instead of the operand
       register
     - Pipeline
     - The operand's read tag, and without it two lane steps that took
       different words
     - 8,801 and 8,581
   * - The bank drives each eviction beat one cycle early
     - Pipeline
     - Eviction beat outside its fixed cycle
     - 188
   * - ``ev_req`` rises before the pending count is zero
     - Messages
     - Eviction read while a row is merging
     - 2,805
   * - A release ignores the held slot and frees the entry
     - Messages
     - One open sum per key
     - 54,700
   * - The hub grants while an earlier grant is unanswered
     - Messages
     - Staging credit conservation, and without it ``ev_grant`` without
       ``ev_req`` at the bank
     - 1,288 and 5,031
   * - The hub grants without a staging credit
     - Messages
     - Staging credit conservation, and without it a row with no free staging
       row
     - 44,913 and 116,156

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
- A bank with several evicting slots requests them in the order in which it
  selected them.
- A lookup that writes nothing records whether it met a full set. The record is
  cleared by the next lookup that succeeds, and it keeps the full-set
  selection active until then. As written, the rule can therefore evict more
  than one ``MERGING`` way of a full set before the head row gets its way. A
  variant that selects only while no way of the set is already on its way to
  ``FREE`` also passed (512,505 states). The model keeps the rule as written
  because a full set is rare.
- When a slot frees, or the table is written, in the same cycle as a lookup
  gives up, the retry is still allowed. The model also passed with the other
  order (538,577 states), because the release of the freed slot's row always
  triggers a later retry.
- A merge read is made in cycle r. The lanes take the first step from the
  read data in r + 1 and load the operand register, take the second step from
  it in r + 2, and the sum is written in r + 3. The pending count drops with the
  last beat's write. Merge reads are spaced by at least two cycles from the
  previous merge read, also across rows, so the next row of a key reads a beat
  no earlier than the cycle after the previous row wrote it. This cuts the
  design's 16 cycles against 8 of lane latency to 4 against 3. The pending
  count reached 2 and never exceeded it.
- The data phase of a row ends when its last beat leaves the intake queue,
  which for a merge is its last read, and the next row starts in the following
  cycle. An allocation then waits until the lanes and the merge write-back are
  empty, because both use the one write port, so its first write comes at
  least one cycle after the last merge write.
- The lookup of the next row starts once its beat 0 is anywhere in the intake
  queue, as the section Lookup states. A lookup that waited for beat 0 to reach
  the head of the queue would never let the next row of a key read right
  behind the current one, and that case would go unchecked.
- The eviction takes each word from the read data in the cycle after its read
  and holds it in a register until it drives the pins. The specification fixes
  only the read cycle and the pin cycle. The capture cycle follows from them,
  because a merge read may follow an eviction read in the next cycle and
  replaces the read data one cycle later.
- The slot is freed once the last word has been taken, so it is free 4 cycles
  after the grant is in the pin register (16 in the design). A lookup can
  allocate it in that cycle, and the first allocation write comes later than
  the last eviction read.
- No row is granted while the marker waits, as specified. The message model
  also passed without that rule (3,791,812 states), because its gather buffer
  keeps the marker in order with the rows.
- A release for an entry that is not in flight is an error in both models. The
  RTL counts it in ``stat_release_errors``, but with a correct update partition
  it never happens.

The specification's section Eviction selects while the number of slots that
are free or already evicting is at or under ``LOW_WATER``, where the bank rules
count free slots only. Both forms passed: the message model with the
specification's form explored 2,060,333 states without error, and the pipeline
model with it found no error but no longer reached its cover for a slot
selected while the next row of its key is looked up. The models keep the form
of the bank rules. The RTL uses the specification's form, because with free
slots alone the bank selects one mergeable slot after another while the first
waits for its grant, and merging stops.

Bench tests
-----------

No counterexample needs its own test. The review cases that the injected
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

Eviction beside a merge (read port). Set ``LOW_WATER`` so that a slot of key A
is selected while rows of key B merge into another slot. Grant the eviction in
different cycles against the merge reads of B, so that a merge read falls on
the grant's cycle, on a later eviction read, and between two eviction reads.
Beat k of the evicted row must arrive at the hub exactly 3 + 2k cycles after
the grant is in the bank's pin register, every beat must hold the sum of A, and
the scoreboard checks the sum of B when it is evicted in turn. With either
fault that takes a word one cycle late, an evicted beat or a merged sum holds
the other row's data. No directed bench run does this. The case occurs throughout
``+test=workload`` and ``+test=evict_merge``, where the profile of the
workload run counts merge reads delayed by an eviction read, the scoreboard
checks every sum and the gather's assertions check the cycle of every beat, but
no run is arranged to put a merge read on each of the three positions.
