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

The last results were taken with rumur v2025.02.02 on four threads. The run
time depends on the load of the machine, and the state counts do not.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``egu_messages.m``
     - 2,502,776
     - 8,572,341
     - 120 s
     - No error, all covers reached
   * - ``egu_bank_pipeline.m``
     - 570,455
     - 1,501,595
     - 125 s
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
     - Rising while it is high, falling other than once after each grant
   * - ``ev_grant``
     - Hub to bank
     - The bank's ``ev_req`` is not high, or the bank is still reading the
       previous row
   * - Evicted row
     - Bank to hub
     - No row is owed, or the only row owed is that of a grant whose
       ``ev_req`` fall has not arrived
   * - Marker token
     - Bank to hub
     - A row is owed, ``ev_req`` is high, or the bank's previous token is still
       counted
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

The hub grants a bank only while a row buffer is free, a staging credit is held
and no marker waits, and the grant spends the credit. The update side offers
one or two staging rows, chosen at the start like ``LOW_WATER``, because with
two ways no more than two rows can be outside the bank and two staging rows
would never run out of credits. Because rows arrive at the hub interleaved beat
by beat only from two different banks and the model has one bank, a row stays
one message in the gather buffer. The bank also sends its evicted row in one
step, although it reads the row over 16 cycles between merge reads, because the
pipeline model checks that interleaving cycle by cycle.

The bank offers its next row as soon as it has taken a grant, so ``ev_req``
may rise while the granted row is still on its way to the hub. The hub may
grant the bank again before that row has arrived and can owe it two rows. The
16-cycle spacing between the two grants has no message, and the model stands
in for it as described under Counterexamples and decisions.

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
holds, and whether the hub grants a pending ``ev_req``. The bank then updates
all its registers from their values at the start of the cycle, following the
specification's sections Conflict table, Lookup, Slot table, Data phase and
merge lanes, Eviction, Releases, Marker drain and Reset.

The hub may grant in any cycle in which it sees ``ev_req`` high and its
previous grant to the bank is at least 4 cycles old (2 cycles a beat, the
model's counterpart of 16). The grant reaches the bank's pin register two
cycles later, through the hub's output register. The hub sees ``ev_req`` in the
cycle in which the bank drives it, one cycle earlier than through its pin
register. With two beats a row, the next row's request would otherwise reach
the hub too late for a grant 4 cycles after the previous one. The hub tracks
two granted rows, the most that the spacing allows.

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
     - Selection, ``FLIGHT`` write, ``ev_req`` once the pending count is zero
       for the first slot in selection order. With the grant in the pin
       register in cycle g, ``ev_req`` is low in g + 1 and high again in g + 2
       if the next slot is ready, which is then offered. The beat reads come
       in g and g + 2. Each word is taken from the read data in the next cycle
       and leaves with ``ev_valid`` a cycle later, so beat k leaves in
       g + 3 + 2k. Key and way are taken in g + 1 from the slot offered at the
       grant and stay on the pins until the row's last beat has left. The slot
       read is free in g + 4, once its last word has been taken
   * - Full-set selection
     - A lookup that finds the set full sets the record, and the row's next
       successful lookup or a release that frees a way clears it. The
       selection is armed in the cycle after the record is set, and it is held
       off while a way is ``FLIGHT`` with no held sum or a slot is evicting, as
       seen one cycle earlier, with the same registers as the RTL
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
     - 4, of the 2 to 4 that the parameter allows
   * - Merge read to write-back
     - 3 cycles
     - 8 cycles
   * - Intake queue
     - 4 beats
     - 16 beats
   * - Release FIFO
     - 2
     - 40
   * - Grants to one bank, apart
     - 4 cycles or more
     - 16 cycles or more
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
   * - Eviction stream
     - ``ev_req`` is low in the cycle after each grant, and the bank sees no
       grant without ``ev_req`` and none before the previous row's last word
       has been taken. The beats of a row arrive in order, each in its fixed
       cycle, also when the next grant follows 4 cycles after the previous
       one. Every beat carries the key of the sum that it holds and a way
       whose entry is in flight for that key, and all beats of a row carry
       the same key and way. The offered slot is selected, written ``FLIGHT``
       and first in selection order, only the slot being read is marked
       granted, and the slot freed at the end of the reads is that slot
       (pipeline model). In the message model a row reaches the hub only for
       a grant that the bank has taken, and the bank sends the slot that it
       was granted and takes no grant while it reads
   * - R1
     - The eviction reads a slot only while its pending count is zero and no
       data phase, lane step or merge write targets it, including two rows of
       one key back to back and a newly allocated row
   * - R2
     - No release or ``FLIGHT`` write lands in the set between a lookup's
       first read and its write-back
   * - Full set
     - One wait of the head row on a full set selects at most one ``MERGING``
       way for eviction, counted from the first lookup that finds the set full
       to the row's successful lookup (pipeline model)

Each model also lists cover properties for the collisions that it must reach,
and a run that misses one fails. Among them: a release and a ``FLIGHT`` write
that wait while a lookup owns the port, a slot that is selected while a row
merges into it, while it is being allocated, and while the next row of its key
is being looked up, a lookup that hits a ``FLIGHT`` entry, a row that merges
into a held sum, a full set, and a marker drain that waits for a held sum. The
pipeline model also reaches a merge read that waits for an eviction read, a
merge read between two eviction reads, a second lane step while the read data
holds an eviction word, the next row of a key that is due to read a beat in the
cycle in which the previous row writes it, an allocation that waits for the
last merge write, the next row offered in the second cycle after a grant, a
second grant that reaches the bank 4 cycles after the first, so that its reads
follow the previous row's without a gap, a full set that evicts its oldest
``MERGING`` way, and the release of that way, which ends the full-set record
before the row's retry. The message model reaches a request that waits for a
staging credit, one that waits while the marker waits, a request raised while
the granted row is still on its way, and a second grant to a bank before its
previous row has reached the hub.

What the models leave out
-------------------------

The models do not contain the arithmetic, the BF16 and FP32 formats, the hash,
the hub's ingress buffer and crossbar, the AXI master, the configuration bus or
the ring. Both models have one bank, so the hub's arrival register, the rule on
odd distances that keeps the beats of two banks' rows apart, the hub's token
counting across banks and the arbitration between banks are not checked. The
spacing of grants to one bank is checked in the pipeline model only, with the
hub's view of ``ev_req`` one cycle early as described above. The pipeline model
has one set, so tables of other sets, the set carried with each beat and the
compare of a release's set with the full-set record are not checked. It has
four merge lanes, so the read spacing of three or two lanes is not checked. The
hub in the pipeline model may send a beat in any cycle in which it holds a
credit, which includes every latency of the pin registers and the credit path.
A core reset in mid-traffic is not modeled, only the clear after power-up. The
bounds on the rows sent and the buffer depths are far below the design's, and
the release FIFO depth of 40 is covered by its overflow assertion in the RTL,
not by the models.

Fault injection
---------------

To confirm that the checks catch real faults, each fault below was put into a
scratch copy of a model, which then failed. None of them is in the models that
``make model`` runs. Every fault was run on the models as they stand. The state
counts vary a little from run to run, because the four threads explore in a
different order.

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
     - 742 and 1,001
   * - ``ev_req`` rises before the pending count is zero
     - Pipeline
     - The offered-row invariant, and without it the R1 assertion
     - 305 and 880
   * - The eviction takes its word from the read data in the cycle in which
       it drives the pins
     - Pipeline
     - The eviction beat's read tag, and without it a beat that holds another
       key's sum at the hub
     - 8,885 and 13,441
   * - The second lane step takes the read data instead of the operand
       register
     - Pipeline
     - The operand's read tag, and without it two lane steps that took
       different words
     - 9,278 and 8,201
   * - The bank drives each eviction beat one cycle early
     - Pipeline
     - Eviction beat outside its fixed cycle
     - 334
   * - The bank takes the row's key and way in the cycle of the grant instead
       of the cycle after
     - Pipeline
     - A beat that holds another key's sum at the hub, and without it beats of
       one row with different keys or ways
     - 7,160 and 6,682
   * - The hub grants a bank again 2 cycles after its previous grant (14 in
       the design)
     - Pipeline
     - Eviction grant without a request, and without it a grant while the
       previous row is being read
     - 234 and 221
   * - The slot freed at the end of the reads is the offered slot whenever
       one is offered
     - Pipeline
     - Freed slot that is not the slot whose reads ended, and without it the
       offered-row invariant
     - 6,243 and 5,971
   * - ``ev_req`` stays high in the cycle after the grant
     - Pipeline
     - The offered-row invariant, and without it ``ev_req`` high in the cycle
       after the grant at the hub
     - 117 and 157
   * - ``ev_req`` rises before the pending count is zero
     - Messages
     - Eviction read while a row is merging
     - 2,042
   * - A release ignores the held slot and frees the entry
     - Messages
     - One open sum per key
     - 55,106
   * - The hub grants on the request that it saw before its previous grant
       was taken
     - Messages
     - ``ev_grant`` without ``ev_req`` at the bank, and without it a grant with
       no slot to evict
     - 7,175 and 6,846
   * - The bank sends the row first in selection order instead of the granted
       row
     - Messages
     - Eviction of a slot that was not granted, and without it an eviction
       read while a row is merging
     - 8,248 and 8,749
   * - A release that frees a way of the full set leaves the full-set record
     - Pipeline
     - One wait on a full set evicts at most one ``MERGING`` way
     - 23,878
   * - The full-set selection ignores the ways on their way to ``FREE``
     - Pipeline
     - One wait on a full set evicts at most one ``MERGING`` way
     - 3,736
   * - The hub grants without a staging credit
     - Messages
     - Staging credit conservation, and without it a row with no free staging
       row
     - 35,244 and 131,192

Counterexamples and decisions
-----------------------------

No counterexample against the rules of the bank or the partition interfaces was
found, before or after the change of R17. The runs that failed while the models
were written showed faults of the models themselves, such as a FIFO shift that
read empty entries.

The rules leave the following points open. The models take the choices below,
and the RTL and the testbench should take the same ones.

- Within the 16 cycles between two grants to one bank, the hub sees ``ev_req``
  fall for the previous grant, and the bank reads the previous row. The
  message model's hub therefore grants only on a request raised after that
  fall, and only while the bank is not reading.
- The pipeline model's hub sees ``ev_req`` one cycle early (see Bank pipeline
  model), so it sees the request that a grant answers for two cycles after the
  grant, where the design's hub sees it for three. A spacing of 4 cycles
  covers both, and a spacing of 2 grants that stale request.
- A bank with several evicting slots requests them in the order in which it
  selected them. A slot leaves that order when its grant is taken, and the bank
  records it as the slot being read. The slot freed after the last read is the
  recorded one, because the next slot may already be offered by then.
- The specification does not fix the cycle in which the bank takes the row's
  key, set and way. The model takes them in g + 1, from the slot offered at
  the grant, as the RTL does. With grants 16 cycles apart (4 in the model) the
  previous row's last beat is on the pins in g + 1, so no earlier cycle works.
- The pipeline model's bank flags a grant in any cycle before the previous
  row's last word has been taken. The RTL assertion on an eviction started
  during an eviction ends one cycle earlier, with the last read. A grant in
  that cycle would also take the new row's key while the previous row's last
  beat is on the pins.
- A lookup that writes nothing records whether it met a full set. The record
  ends with the row's next successful lookup, or with a release that frees a
  way of the set, because the retry after that write finds the way ``FREE``.
  While the record stands, the oldest ``MERGING`` way is selected only if no
  way of the set is ``FLIGHT`` with no held sum and no slot is evicting. A
  record that outlived the release would let the selection take the set's
  next ``MERGING`` way in the cycles before the retry reads the set, and the
  invariant on one eviction a wait fails on it (see Fault injection). A
  release of a ``FLIGHT_HELD`` way frees nothing and leaves the record. The
  message model keeps the simpler rule, in which the bank may select whenever
  the head row's set is full, so it also explores more than one eviction for
  a wait.
- When a slot frees, or the table is written, in the same cycle as a lookup
  gives up, the retry is still allowed. The model also passed with the other
  order (601,131 states), because the release of the freed slot's row always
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
  the head of the queue would not let the next row of a key read right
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
  also passed without that rule (3,994,350 states), because its gather buffer
  keeps the marker in order with the rows.
- A release for an entry that is not in flight is an error in both models. The
  RTL counts it in ``stat_release_errors``, but with a correct update partition
  it does not happen.

The specification's section Eviction selects while the number of slots that
are free or already evicting is at or under ``LOW_WATER``, where the bank
partition of *Nereid-EGU architecture plan* counts free slots only. Both forms passed: the message model with the
specification's form explored 2,144,933 states without error, and the pipeline
model with it found no error but no longer reached its cover for a slot
selected while the next row of its key is looked up. The models keep the plan's form. The RTL uses the specification's form, because with free
slots alone the bank selects one mergeable slot after another while the first
waits for its grant, and merging stops.

Bench tests
-----------

No counterexample needs a separate test. The review cases that the injected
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

Rows of one bank granted 16 cycles apart (R17, R20). Send rows of many keys to
one bank with a low-water mark at which every allocation is selected, and let
the update side return its staging credits without delay, so that the bank
always has a second row ready and the hub grants it every 16 cycles. The bank
must raise ``ev_req`` two cycles after each grant reaches its pin register, the
beats of consecutive rows must follow each other every two cycles in order, and
every beat must carry the key, set and way of the sum that it holds. With the
key taken one cycle early, the last beat of each row carries the next row's
key. With the hub granting after 14 cycles, the bank sees a grant without
``ev_req`` or one during the previous row's reads. The bank's unit testbench
(``tests/bank/run.sh``) does this in its back-to-back phase, which requires
every row granted 16 cycles after the previous one to start two cycles after
that row's last beat.

One eviction per wait on a full set. Set ``LOW_WATER`` to 0, send eight keys
of one set and then a ninth, and hold each write response about 400 cycles.
The ninth row waits, and the bank must evict only the oldest key. Its release
frees way 0, which the ninth key then takes, and no other row of the set may
leave the bank. With a record that outlives the release, the set's
next-oldest key is evicted as well. ``+test=full_set`` does this in its last
phase and expects exactly one read burst of the set, for the oldest key, until
500 cycles after that key's write response. The bank's unit testbench does it
at its ports, with releases 300 cycles after each eviction, and expects one
grant and the ninth key in way 0.

Eviction beside a merge (read port). Set ``LOW_WATER`` so that a slot of key A
is selected while rows of key B merge into another slot. Grant the eviction in
different cycles against the merge reads of B, so that a merge read falls on
the grant's cycle, on a later eviction read, and between two eviction reads.
Beat k of the evicted row must arrive at the hub exactly 3 + 2k cycles after
the grant is in the bank's pin register, every beat must hold the sum of A, and
the scoreboard checks the sum of B when it is evicted in turn. With either
fault that takes a word one cycle late, an evicted beat or a merged sum holds
the other row's data. The bank's unit testbench (``tests/bank/run.sh``) does
this in a separate phase. Its hub holds A's grant until A is offered and
then places it 2 to 25 cycles after B's merging rows start, and the run fails
unless each of the three positions is reached (7, 5 and 143 times with four
lanes). With the lanes' second step taken from the read data instead of the
operand register, that phase fails first. The top-level runs ``+test=workload``
and ``+test=evict_merge`` hold the case too, without placing it.
