Nereid-EGU specification
========================

Nereid-EGU merges the gradient rows that the pooling engine produces in the
backward pass and applies them to the embedding weights in HBM. Rows that share
a table and row index are added into FP32 partial sums, so a key that occurs
several times in a batch costs one weight update instead of several. The engine
is built in ASAP7 at 800 MHz as a top level, ``nereid_egu``, with two hardened
partitions: ``egu_bank``, placed four times, and ``egu_update``. A second speed
grade of the same RTL runs the core clock at 1.0 GHz.

A row enters on the gradient link as eight 128-bit beats. The hub hashes its key
to one of four banks and passes the beats through its crossbar. The bank looks
the key up in its conflict table and either starts a partial sum in a free slot
or adds the row into the sum it already holds for that key. When slots run low,
or at a batch-end marker, the bank evicts its oldest sum, rounded to BF16,
through the hub to the update partition. The update partition reads the weight
row over AXI4, computes ``w - eta * g``, writes the row back and, on the write
response, releases the row's conflict-table entry in its bank. Until then the
bank keeps any newer sum for that key apart. A register ring on a separate clock
carries the configuration and status.

The ports, the link, AXI and ring protocols, the registers, the arithmetic and
the outcome of requests that meet are given in *Nereid-EGU interface*.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contains
     - Planned cells
     - Macros
   * - ``nereid_egu``
     - 1
     - Hub (ingress, hash, crossbar, gather, release routing), configuration
       registers, ring node, clock domain crossings, reset synchronizers
     - 17,431
     - none
   * - ``egu_bank``
     - ``u_bank0`` to ``u_bank3``
     - Intake queue, lookup pipeline, slot table, merge lanes, eviction,
       release handling
     - 16,381 each
     - 1 ``fakeram7_256x34``, 4 ``fakeregfile_128x64``
   * - ``egu_update``
     - ``u_update``
     - Staging, AXI4 read and write master, four update lanes, retirement
       and releases
     - 15,422
     - 2 ``fakeram_256x64``

The planned sizes are the logic cells of the first synthesis (run 001), about
98,400 over every instance and 22 macros. The requirements estimated 21,000
cells for a bank and for the update partition and 11,000 for the top logic,
about 116,000 placed cells in all. The placed cells also count the clock tree,
the scan enable tree and the port, repair and hold buffers (taps and fill
aside), and ``make cell-counts`` lists them by class for each level and over
every instance.

The merge lanes dominate the area of a bank. Their number is the parameter
``MERGE_LANES`` of ``egu_bank``, allowed from 2 to 4 and planned at 4. After
the first synthesis it was set to the value whose bank cell count came nearest
21,000, provided the throughput goal still held. Two lanes cannot hold it, and a
queueing estimate with three lanes gave 8.05 to 8.12 cycles a row, so four lanes
were kept.

All SRAMs, clock gates and synchronizers are instantiated through wrappers:
``egu_sram_table``, ``egu_sram_sums``, ``egu_sram_staging``,
``egu_clock_gate`` and ``egu_sync``. The shipped ``fakeregfile`` model has the
wrong ports, so the project writes behavioral models of all three macros from
their LEF and Liberty pins.

Data formats and hashing
------------------------

A key is ``{table[3:0], row[23:0]}``, 28 bits. A row holds 64 BF16 elements in
eight 128-bit beats, beat 0 first, with element 0 in bits 15:0 of each beat.
Partial sums are FP32. The conversions and the update arithmetic are defined in
*Nereid-EGU interface*, section *Number formats and arithmetic*.

The hash ``egu_pkg::key_hash`` folds the key into seven bits ``h`` by an XOR of
four 7-bit fields::

   h = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21]

The bank is ``h[1:0]`` (``key_bank``) and the conflict-table set is ``h[6:2]``
(``key_set``). The hub and the banks call the same package functions. For
example, table 1 and row ``0x000123`` give the key ``0x1000123``, ``h`` is
``0x29``, and the row goes to bank 1, set 10.

Pipeline and latency
--------------------

A beat is counted in clock edges from the edge that captures it at the link
pins (E0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - E0
     - Hub, under the gradient pins
     - Ingress register captures ``grad_*``
   * - E1
     - Hub
     - Hash and bank select, ingress buffer write, or bypass when that bank's
       order is empty
   * - E2
     - Hub, at the bank's channel
     - Crossbar output register for that bank
   * - E3
     - Bank, at its pins
     - Bank input register
   * - E4
     - Bank
     - Intake queue write, straight from the input register

The credit for a queue entry travels back as follows. The entry is popped at
P0, the bank's ``in_credit`` output register is loaded at P1, the hub's input
register at P2 and the hub's credit counter at P3.

On an unloaded path a beat therefore reaches the intake queue of each bank 4
cycles after E0, and the bank's credit is back in the hub's counter 3 cycles
after the pop. The latency simulation must show both figures at each of the
four banks by probing the queue write and the counter.

Hub
---

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

The ingress buffer holds 16 beats shared by the four banks. It has one write
port, one read port and a separate order (a FIFO of entry numbers) for each
bank, so a bank that has run out of credits blocks no other bank. Each cycle the
hub sends at most one beat to the crossbar register of a bank that holds a
credit and has a beat waiting, taking the banks in turn. A beat whose bank has
an empty order and a credit bypasses the buffer at E1. The beats of a row keep
their order because they share one bank order.

The hub keeps 16 credits for each bank, one for each entry of the bank's
intake queue, and spends one per transfer it sends. It returns one link
credit on ``grad_credit`` for each ingress entry that it frees, and a bypassed
beat counts as one entry.

While the ``enable`` bit of ``CONTROL`` is low, the hub accepts transfers into
the ingress buffer but dispatches nothing.

A marker takes one ingress entry and is sent to all four banks. Each copy goes
out after the earlier beats in that bank's order and spends one credit of that
bank. The entry and its link credit are freed when the last copy has left.

Gather and marker tokens
~~~~~~~~~~~~~~~~~~~~~~~~

The gather buffer holds two rows, each in a row buffer of eight beats. A bank
with ``ev_req`` high is granted in cycle G when all of these hold:

* the next row buffer is free,
* the hub holds a staging credit,
* the bank was last granted 16 or more cycles before G,
* every earlier grant G' with G - G' < 16 has G - G' odd,
* no marker is waiting, which is the case from the cycle after the token counts
  are decremented until ``ev_marker`` is sent.

The requesting banks are granted in turn, and each grant spends one staging
credit. The hub starts with no staging credits after reset and adds one for
each ``ev_credit`` pulse.

Beat k of a row granted in cycle G reaches the hub's arrival register in cycle
G + 6 + 2k (see `Bank eviction to hub`_). The fourth rule above keeps the beats
of two rows apart, so that two rows can arrive interleaved, one on even and one
on odd cycles. The hub writes each beat into the row buffer whose row is due in
that cycle. Rows are forwarded to the update partition at one beat every two
cycles, in grant order and a whole row at a time, each beat once it has
arrived. A row buffer is free again once its last beat has been forwarded.

The hub counts the marker tokens of each bank. When all four counts are above
zero, it decrements them and sends ``ev_marker`` to the update partition once
every row granted before that has been forwarded. No row is granted while the
marker waits.

Release routing
~~~~~~~~~~~~~~~

A release from the update partition carries ``{bank, set, way}``. The hub
passes ``{set, way}`` through registers to the ``rel_*`` ports of the bank
named by ``rel_bank``. Releases are neither refused nor merged. The path holds
at most 5 releases in registers between the update partition's output pin
register and the bank's release FIFO.

Registers and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the ring node executes each register access on the
configuration bus (``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_data``),
which goes from top-level registers to all partitions. The register map is in
*Nereid-EGU interface*, section *Registers*. The table below shows where each
register is held.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Held in
     - Read from
   * - 0x00
     - ``CONTROL``
     - Top
     - Top
   * - 0x01
     - ``LOW_WATER``
     - Each bank, and a copy at the top
     - Top copy
   * - 0x02
     - ``LEARNING_RATE``
     - Update partition
     - ``cfg_rdata``
   * - 0x03
     - ``STATUS``
     - Top, the AND of the four ``stat_ready``
     - Top
   * - 0x04 to 0x06
     - ``MARKERS_DONE``, ``READ_ERRORS``, ``WRITE_ERRORS``
     - Update partition
     - ``cfg_rdata``
   * - 0x08 to 0x0B
     - ``RELEASE_ERRORS0`` to ``3``
     - ``stat_release_errors`` of ``u_bank0`` to ``u_bank3``
     - Top
   * - 0x10 to 0x2F
     - ``TABLE_BASE_LO``, ``TABLE_BASE_HI``
     - Update partition
     - ``cfg_rdata``

The top decides from the address whether an access is refused (an unused
address, or a write to a read-only register) and sets the ring response's
``error`` bit.

Ring node
~~~~~~~~~

The ring node runs on ``ring_clk``. It has two input entries, forwards and
answers transfers as described in *Nereid-EGU interface*, section *Register
ring*, and passes an access addressed to it into the core through a four-phase
handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven in
     - Reset
     - Use
   * - Request
     - ``ring_clk``
     - Ring reset
     - Level, raised to start an access and lowered after the acknowledge
   * - Address, write bit, write data
     - ``ring_clk``
     - None
     - Held stable from before the request rises until the next access
   * - Acknowledge
     - ``clk``
     - Core reset
     - Raised when the access is done, lowered after the request falls
   * - Read data
     - ``clk``
     - Core reset
     - Held stable while the acknowledge is high
   * - Core ready
     - ``clk``
     - Core reset
     - Low in reset and for a fixed wait after it. While the node sees it
       low, it refuses new accesses and ends one in progress

The request, the acknowledge and the ready flag each cross through
``egu_sync``. The core starts an access when it sees the synchronized request
high while its ready flag is set and no access of its own is open. The node's
address, write bit and write data registers are loaded before the request
rises and are qualified by the handshake, so they cross without synchronizers.

A core reset clears the ready flag. After the synchronized reset ends, the
core keeps the flag low for 32 ``clk`` cycles (see `Sizes and margins`_) and
then sets it in the first cycle in which it sees the synchronized request low.
While the node sees the flag low, it answers a request for this node with an
error response without starting the handshake. It ends an access in progress
with an error response and lowers the request, unless the acknowledge has
already arrived. The node alone therefore decides the outcome of an access that
meets a core reset. After the reset the core never executes a request that the
node raised before it had seen the flag low, and the node never ends with an
error a request that it raised after it saw the flag set again.

This holds in every ordering. The node acts on the flag as its synchronizer
sampled it two edges earlier, so for a short time after the flag falls it can
still raise a request from the old high value. At its first edge that sees the
flag low it lowers every request that is still up, whether it was raised
before the reset, seen by the core or not, or raised from the old value. It
raises no new request until it sees the flag set again. The wait covers that
edge and the lowered request's way through the core's synchronizer, so no
stale request is high at the core when the flag rises, and the core checks
this once more before it sets the flag. An access that the core acknowledged
before its reset ends without error if the node sees the acknowledge first,
and with an error if it sees the flag low first. In both cases a write that
it made took effect before the reset, and the reset cleared it. The wait is
counted from the end of the synchronized reset, so a reset shorter than a
``ring_clk`` cycle gives the same long low pulse, and a second core reset
during the wait starts the wait again. A ring reset during the wait lowers the
request at once, and after its recovery the node decides again from the flag.

A ring reset clears the request but leaves the address, write bit and write
data as they were. A core that saw even a short request therefore completes
that access with the right address and data. No response is sent for it. After
a ring reset the node starts no new access until the synchronized acknowledge
has stayed low for longer than the longest core access (see `Sizes and
margins`_), so a late acknowledge of the interrupted access cannot be taken for
that of the next one.

The ring's credits work in each direction as described in *Nereid-EGU
interface*. The node sends its first two credits on ``ring_out_credit`` only
after it has left reset, so no transfer is sent to a node that is in reset or
whose buffer is full. This requires that all nodes of a ring are reset by the
same ``ring_rst_n``.

Bank partition
--------------

Conflict table
~~~~~~~~~~~~~~

The conflict table is one ``fakeram7_256x34`` behind ``egu_sram_table``, used as
32 sets of 8 ways at address ``{set[4:0], way[2:0]}``. An entry is
``{key[27:0], state[1:0], slot[3:0]}``, with the key in bits 33:6, the state in
bits 5:4 and the slot in bits 3:0. The states are ``egu_pkg::entry_state_t``.

.. list-table::
   :header-rows: 1

   * - State
     - Value
     - Meaning
     - A new row of this key
     - A release
   * - ``FREE``
     - 0
     - Entry unused
     - Allocates the entry and a slot, ``MERGING``
     - Error, counted
   * - ``MERGING``
     - 1
     - Sum in ``slot``, evictable
     - Merges into ``slot``
     - Error, counted
   * - ``FLIGHT``
     - 2
     - Row at the update side, no newer sum
     - Allocates a slot, ``FLIGHT_HELD``
     - ``FREE``
   * - ``FLIGHT_HELD``
     - 3
     - Row at the update side, newer sum held in ``slot``
     - Merges into ``slot``
     - ``MERGING``

The table has a single port, which four users share in this order of priority:
the table clear after reset, the eviction's ``FLIGHT`` write, the release
write, and the lookup. A lookup, once started, owns the port until its
write-back. No other write can therefore reach its set between its first read
and its write-back, and the next lookup, which starts only after that
write-back, sees it. One lookup is in progress at a time. The lookup pipeline
and the messages between the banks, the hub and the update partition are
model-checked as described in *Nereid-EGU protocol models*.

Lookup
~~~~~~

A lookup starts when the key of the next row is known (its beat 0 has been
written into the intake queue, and no marker is queued ahead of it), no lookup
is in progress and no marker drain is active. It may start while the previous
row is still in its data phase. It then holds its decision, and with it the
table port, until that data phase ends, so only one row is decided at a time
and no other write reaches the table during a lookup. It reads ways 0 to 7 on
eight consecutive cycles and compares each word with the key as it arrives. A
way hits when its key is equal and its state is not ``FREE``. After the eighth
read the lookup writes back one entry or nothing.

.. list-table::
   :header-rows: 1

   * - Result of the reads
     - Write-back
     - The row
   * - Hit, ``MERGING`` or ``FLIGHT_HELD``
     - Entry unchanged
     - Merges into the entry's slot
   * - Hit, ``FLIGHT``, a slot free
     - ``{key, FLIGHT_HELD, new slot}``
     - Is written into the new slot
   * - Miss, a ``FREE`` way (the lowest numbered), a slot free
     - ``{key, MERGING, new slot}`` in that way
     - Is written into the new slot
   * - Miss with no ``FREE`` way, or no free slot where one is needed
     - None
     - Waits at the head of the queue

A lookup that writes nothing gives up the port and is retried after a table
write to that set or after a slot becomes free. A lookup that finds the set
full also records the set. While the record stands, the bank selects the
oldest ``MERGING`` slot among the set's ways for eviction at once, unless the
set already has a way on its way to ``FREE``. That is the case while one of its
entries is ``FLIGHT`` with no newer sum held, or while one of its slots is
evicting. A full set therefore costs at most one eviction for each wait, and
the wait ends when that row is released.

The record ends when the waiting row's lookup allocates or merges, or when a
release turns a way of the set ``FREE``, because the retry after that write
finds the way ``FREE``. A release of a ``FLIGHT_HELD`` way turns it ``MERGING``
and leaves the record, so a way of the set can then be selected if none is on
its way to ``FREE``. Because the lookup owns the port from its first read to
its decision, a release is applied either before the lookup reads the set or
after the lookup has recorded it.

Slot table
~~~~~~~~~~

The 16 slots are described by a table in registers.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - Allocated
     - The slot holds a sum
   * - Key, set, way
     - The key and its conflict-table entry
   * - Age
     - Allocation order, to find the oldest slot
   * - Pending count
     - Rows that have looked the slot up and are not yet fully written
   * - Held
     - The entry is ``FLIGHT_HELD``
   * - Evicting
     - The slot is selected for eviction
   * - Pre-marker
     - The slot was allocated when the current marker reached the head of the
       queue

The pending count is incremented by each lookup that uses the slot, an
allocation included, and decremented when that row's last beat has been written
into the partial sums. An eviction reads a slot only while its pending count is
zero. Two rows of one key can therefore overlap in a slot (the next lookup
overlaps the current data phase) and the eviction still waits for both. A 2-bit
count is enough because at most two rows use a slot at once, the row being
written and the row whose lookup has just finished. An assertion checks that
the count stays at or under 2.

A slot is ``MERGING`` when it is allocated and neither held nor evicting.

Data phase and merge lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partial sums are held in four ``fakeregfile_128x64`` behind
``egu_sram_sums``, at address ``{slot[3:0], beat[2:0]}``. Macro ``m`` holds FP32
elements ``2m`` and ``2m+1`` of the beat, element ``2m`` in bits 31:0. After the
lookup the row's beats leave the intake queue, each pop giving one
``in_credit``.

A row that allocates a slot converts each BF16 beat to FP32 and writes it to the
four macros at ``{slot, beat}``, one beat a cycle, without a read and without
the lanes. A row that merges reads each beat, adds it in the lanes and writes it
back. With four lanes, lane ``i`` serves macro ``i`` and adds one element a
cycle, so a merging beat takes two cycles. With fewer lanes each lane serves
more than one macro, and a beat takes three cycles with three lanes and four
with two.

A merging beat is read once. The lanes take its first step straight from the
read data and the later steps from an operand register, which is loaded in the
first step. The read port is therefore free in every cycle in which no read is
issued, and an eviction can use it while a row merges (see Eviction). Merge
reads are issued at most once every two cycles with four lanes, and never in a
cycle that an eviction read takes.

The lookup of the next row overlaps the data phase of the current one. When
two rows of one key follow each other, the second reads each beat of the shared
slot at least 16 cycles after the first read it, against 8 cycles of lane
latency, so it always reads the first row's sum. This matters because the
register file returns the old word for a read of the address that it writes in
the same cycle. A new row's first allocation write may follow the previous
row's last merge write by one cycle.

A merging row's data phase ends with its last read, so the first read of a
following merging row comes two cycles later. A following allocating row pops
its first beat once the last merge write has reached the lanes' final stage, so
that its first write directly follows that merge write. Between the two the
allocating row waits for the lanes to drain, about six cycles, because the
register files have one write port.

Eviction
~~~~~~~~

The bank selects its oldest ``MERGING`` slot for eviction while the number of
slots that are free or already evicting is at or under ``LOW_WATER``, and
during a marker drain. For a full set it selects the oldest ``MERGING`` slot of
that set, at most one for each wait, as described under Lookup, and this
selection goes ahead of the others. A held slot is not ``MERGING`` and is not
selected, and a slot is selected only once.

Selection marks the slot evicting and writes its entry ``FLIGHT``, one table
write that takes the port as soon as no lookup owns it. A later row of that key
then allocates a new slot as ``FLIGHT_HELD``. When the ``FLIGHT`` write is done
and the pending count is zero, ``ev_req`` rises. On the grant the bank reads the
row's eight beats one every two cycles, the first in the cycle in which the
grant is in its pin register. It rounds each FP32 sum to BF16 and sends the
beats with the key, set and way. The eviction reads are fixed in time and take
precedence, so a merge read that falls on an eviction cycle waits one cycle and
the merges then take the cycles between the eviction reads. With four lanes
neither stream stalls the other beyond that one cycle. With three lanes a
merging beat takes four cycles while an eviction reads, and with two lanes the
merges fit the cycles between the eviction reads. The slot is free once its
last beat has been read, 16 cycles after the grant is in the pin register. The
next ready row is offered as soon as the grant has been taken.

Releases
~~~~~~~~

Each release ``{set, way}`` enters the 40-entry release FIFO and is applied by
one table write. If a slot's held flag matches ``{set, way}``, the entry becomes
``{key, MERGING, slot}`` and the held flag clears, which makes the slot
evictable. Otherwise the entry becomes ``FREE``.

A 256-bit bitmap in registers records which entries are in flight. The
``FLIGHT`` write sets an entry's bit and its release clears it. A release for an
entry whose bit is clear writes nothing and increments ``stat_release_errors``,
which saturates at 255. The bitmap avoids a read before the write. An assertion
flags a release FIFO overflow.

Marker drain
~~~~~~~~~~~~

A marker at the head of the intake queue stops new lookups. All slots allocated
at that moment are flagged pre-marker. The bank evicts the pre-marker
``MERGING`` slots, and each pre-marker held slot once its release has made it
``MERGING``. When no pre-marker slot is allocated and all beats of the
evicted rows have left, the bank pulses ``ev_marker``, pops the marker, which
returns one ``in_credit``, and resumes lookups.

Reset
~~~~~

The conflict table powers up unknown and keeps its words through a reset. After
each reset the bank therefore writes ``FREE`` to all 256 entries, then pulses
``in_credit`` 16 times, one a cycle, and raises ``stat_ready``, which stays high
until the next reset. The partial sums need no clearing, because an allocation
writes all eight beats of its slot.

Update partition
----------------

Staging
~~~~~~~

Evicted rows are staged as BF16 in two ``fakeram_256x64`` behind
``egu_sram_staging``, at address ``{staging_row[4:0], beat[2:0]}``. Macro 0
holds bits 63:0 and macro 1 bits 127:64 of each beat. The partition keeps each
staging row's bank, set, way and key in registers.

Writing and reading the staging at one row per 16 cycles takes the full
bandwidth of the single-port macros, so access is time-multiplexed. Even cycles
write an incoming beat and odd cycles read a beat for the lanes. A beat that
arrives in a read cycle waits one cycle in a register. The hub delivers at most
one beat every two cycles, and each staging row is granted to the hub as one
``ev_credit``. After each reset the partition pulses ``ev_credit`` 32 times, one
a cycle.

AXI master
~~~~~~~~~~

When a row's first beat has been staged, the partition issues its read burst
at ``base[table] + row * 128``, so that the read runs while the other seven
beats arrive. Reads are issued in staging order, several can be
outstanding, and with one ID the data returns in order. R beats enter a small
buffer. ``axi_rready`` is lowered early enough that the beats which can still
arrive before the lowered ready takes effect find room. The burst fields are in
*Nereid-EGU interface*, section *AXI4 master*.

Partition inputs and outputs are registered at the pins, so the partition
sees ``axi_arready``, ``axi_awready`` and ``axi_wready`` one cycle late and
cannot hold an AXI handshake at its pins. The top therefore places a
register slice for AR, AW and W between its ports and the partition. The
partition presents a transfer only while its registered ready is high, and the
slice takes each transfer presented. The slice lowers that ready while it has
fewer free entries than transfers that can still be on their way. R and B are
received straight from the top ports, because a receiver knows the value of its
ready.

Update lanes
~~~~~~~~~~~~

Four lanes each take one element a cycle. A lane multiplies ``eta`` by the
gradient element in BF16, subtracts the product from the FP32 weight and rounds
the result to BF16. A row therefore takes 16 cycles, and one staging read of a
beat every two cycles keeps the lanes busy. Each row gets one AW and eight W
beats. A W beat may be presented before its AW has been accepted.

Retirement
~~~~~~~~~~

Rows retire in staging order. A row retires on its B response, or after the
last beat of a failed read, in which case it writes nothing. A read ends only
after its row is staged, although it is issued at the first beat, because the
lanes take R beats only for a staged row and the R buffer holds four. The row's
location, which its release needs, is recorded with its last beat. A row with a failed
read counts in ``READ_ERRORS`` and an error on B counts in ``WRITE_ERRORS``. On
retirement the partition sends the release ``{bank, set, way}`` and frees the
staging row with one ``ev_credit``. A staging row is held until its row retires,
not only until the lanes have read it, because this bounds the rows that are
outside their banks.

Markers
~~~~~~~

A marker arrives after all four banks' tokens. The partition notes its place in
the row order and counts it in ``MARKERS_DONE`` when retirement has passed that
place. A marker with no row outstanding ahead of it completes at once. Markers
need no credit and are accepted in any cycle.

Partition interfaces
--------------------

Every partition input and output except ``clk`` and the scan ports is
registered at the partition pin, with a flop right behind each input pin and
right in front of each output pin. The partition ``rst_n`` is a synchronous,
active-low reset, synchronized at the top, and is registered once at the pin
before use. Only synchronous resets are used, because no ASAP7 scan flop has an
asynchronous reset. The scan ports are declared and ``scan_out`` is tied to
zero in the RTL until scan insertion.

Bank ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock, synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan
   * - ``in_valid``
     - in
     - 1
     - A beat or a marker, one cycle per transfer
   * - ``in_marker``
     - in
     - 1
     - The transfer is a marker
   * - ``in_key``, ``in_beat``, ``in_data``
     - in
     - 28, 3, 128
     - Key ``{table, row}``, beat number, eight BF16 elements
   * - ``in_credit``
     - out
     - 1
     - One pulse for each intake queue entry popped
   * - ``ev_req``
     - out
     - 1
     - Level, an evicted row is ready to send
   * - ``ev_grant``
     - in
     - 1
     - One-cycle grant from the hub
   * - ``ev_valid``
     - out
     - 1
     - A beat of the evicted row
   * - ``ev_marker``
     - out
     - 1
     - Marker token, one cycle
   * - ``ev_key``, ``ev_set``, ``ev_way``
     - out
     - 28, 5, 3
     - Key and conflict-table entry of the row, valid with each beat
   * - ``ev_data``
     - out
     - 128
     - BF16 rounding of the eight FP32 sums of the beat, element 0 in bits 15:0
   * - ``rel_valid``, ``rel_set``, ``rel_way``
     - in
     - 1, 5, 3
     - Release, one-cycle pulse
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 8, 32
     - Configuration bus
   * - ``stat_ready``
     - out
     - 1
     - The conflict table has been cleared since the last reset
   * - ``stat_release_errors``
     - out
     - 8
     - Releases that found no row in flight, saturating

Besides clock, reset and scan, a bank has 213 input and 177 output signals,
which the pin plan rounds to 210 and 180.

Update partition ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock, synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan
   * - ``ev_valid``
     - in
     - 1
     - A beat of an evicted row
   * - ``ev_marker``
     - in
     - 1
     - Marker, one cycle
   * - ``ev_bank``, ``ev_set``, ``ev_way``
     - in
     - 2, 5, 3
     - Bank and conflict-table entry of the row
   * - ``ev_key``, ``ev_beat``, ``ev_data``
     - in
     - 28, 3, 128
     - Key, beat number, eight BF16 gradient elements
   * - ``ev_credit``
     - out
     - 1
     - One pulse for each staging row freed
   * - ``rel_valid``, ``rel_bank``, ``rel_set``, ``rel_way``
     - out
     - 1, 2, 5, 3
     - Release, one-cycle pulse
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 8, 32
     - Configuration bus
   * - ``cfg_rdata``
     - out
     - 32
     - Read data for the registers this partition holds
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arready``
     - out, out, in
     - 1, 40, 1
     - Read address
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rready``
     - in, in, in, in, out
     - 1, 128, 2, 1, 1
     - Read data
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_awready``
     - out, out, in
     - 1, 40, 1
     - Write address
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wlast``, ``axi_wready``
     - out, out, out, in
     - 1, 128, 1, 1
     - Write data
   * - ``axi_bvalid``, ``axi_bresp``, ``axi_bready``
     - in, in, out
     - 1, 2, 1
     - Write response

The top drives the constant AXI fields (``axi_arlen``, ``axi_arsize``,
``axi_arburst``, the AW equivalents and ``axi_wstrb``).

Hub to bank intake
~~~~~~~~~~~~~~~~~~

``in_valid`` is high for one cycle per transfer, a beat or, with ``in_marker``,
a marker. The hub sends only against a credit. The 16-entry intake queue is
written straight from the pin register, and ``in_credit`` pulses once for each
entry popped, at the edges given under `Pipeline and latency`_. The credits
after a reset are described under Reset in the bank partition.

Bank eviction to hub
~~~~~~~~~~~~~~~~~~~~

``ev_req`` is a level, high while the bank has an evicted row ready to send,
which means a slot is selected, its entry written ``FLIGHT`` and no row pending
on it. The hub pulses ``ev_grant`` for one cycle. If the grant is in the bank's
pin register in cycle g, the bank drives beat k of the row with ``ev_valid``
high in cycle g + 3 + 2k, beat 0 first, and the row's key, set and way with
every beat. The timing is exact, because the hub interleaves two rows on its
arrival path by it. ``ev_req`` is low in cycle g + 1 and rises again in cycle
g + 2 if the bank has another row ready, which it then offers. The bank takes
the granted row's key, set and way in cycle g + 1, from the slot that was
offered at the grant, and after the last read it frees the slot that it read,
not the slot then offered. The hub grants a bank again no sooner than 16 cycles
after its previous grant to that bank. This
covers the cycles in which the hub still sees the request that a grant
answered, and it lets one bank send a row every 16 cycles, its reads following
each other without a gap.

A marker token is a one-cycle pulse on ``ev_marker``, not in a cycle with
``ev_valid``, and is sent only after all beats of the bank's earlier rows have
left. It needs no grant.

Hub to update partition
~~~~~~~~~~~~~~~~~~~~~~~

``ev_valid`` is high for one beat, at most one beat every two cycles. The beats
0 to 7 of a row are consecutive in that order, with no other row between them,
and each carries ``ev_bank``, ``ev_set``, ``ev_way``, ``ev_key``, ``ev_beat``
and ``ev_data``. ``ev_marker`` is a one-cycle pulse, not in a cycle with
``ev_valid``, sent as described under Gather and marker tokens. The hub spends a
staging credit when it grants a row, and the update partition returns one
``ev_credit`` pulse per freed staging row.

Release ports
~~~~~~~~~~~~~

``rel_valid`` is a one-cycle pulse with ``rel_set`` and ``rel_way`` at the
bank, and with ``rel_bank``, ``rel_set`` and ``rel_way`` from the update
partition. At most one release arrives in a cycle. At the bank's own ports at
most 40 rows may be granted whose release has not arrived, and a release may
come from the cycle after its row's last beat.

Configuration bus
~~~~~~~~~~~~~~~~~

``cfg_valid`` is a one-cycle pulse with ``cfg_write`` (1 for a write),
``cfg_addr`` (the register's word address from *Nereid-EGU interface*,
section *Registers*, so ``REG_LOW_WATER`` is 0x01) and ``cfg_data``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Takes writes to
     - Answers reads of
   * - Bank
     - ``REG_LOW_WATER``, bits 4:0, reset value 4
     - None
   * - Update
     - ``REG_LEARNING_RATE`` bits 15:0, ``REG_TABLE_BASE + 2t`` (bits 31:0 of
       table t's 40-bit base) and ``REG_TABLE_BASE + 2t + 1`` (bits 39:32)
     - The registers it takes writes to, and ``REG_MARKERS_DONE``,
       ``REG_READ_ERRORS``, ``REG_WRITE_ERRORS``

The update partition loads ``cfg_rdata`` two cycles after the read's
``cfg_valid`` is in its input pin register and holds it until the next read. An
address it does not hold reads as 0. ``stat_ready`` and
``stat_release_errors`` come from each bank.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Use
     - Address
     - Word
   * - ``fakeram7_256x34``
     - ``egu_sram_table``
     - 1 per bank
     - Conflict table
     - ``{set[4:0], way[2:0]}``
     - ``{key, state, slot}``
   * - ``fakeregfile_128x64``
     - ``egu_sram_sums``
     - 4 per bank
     - FP32 partial sums
     - ``{slot[3:0], beat[2:0]}``
     - Elements ``2m`` (bits 31:0) and ``2m+1`` of macro ``m``
   * - ``fakeram_256x64``
     - ``egu_sram_staging``
     - 2 in the update partition
     - BF16 staging
     - ``{staging_row[4:0], beat[2:0]}``
     - Bits 63:0 (macro 0) or 127:64 (macro 1) of a beat

The two single-port macros read synchronously. ``rd_out`` is valid about 220 ps
after the clock edge that samples ``ce_in`` high with ``we_in`` low, and holds
in a write cycle and while ``ce_in`` is low. The register file has a write port
with a bit mask (``wmask_in``, 1 writes the bit) and a read port whose
``rdata_out`` is loaded on ``rclk`` when ``ren_in`` is high and holds otherwise.
A read of the address being written in the same cycle returns the old word.

The macros have typical timing models only. Paths through them are derated by
10%, so the logic before their inputs and after their outputs is kept short.
Timing, power and IR figures that rest on these models are estimates.

Throughput
----------

The link delivers one row every 8 cycles. The table shows each stage's capacity
in rows per 8 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rows per 8 cycles
     - Margin at the full intake rate
   * - Link and hub, one beat a cycle
     - 1
     - 1.0
   * - Banks, 4 lanes, 2 cycles a merging beat
     - 2 over the four banks
     - 2.0
   * - Banks, 3 lanes, 3 cycles a merging beat (4 while an eviction reads)
     - 1.33
     - 1.33
   * - Banks, 2 lanes, 4 cycles a merging beat
     - 1
     - 1.0, fails under any imbalance
   * - Eviction and gather, a row every 16 cycles from any bank
     - 0.5 distinct rows
     - 1.0 when half of the rows merge
   * - Update, 16 cycles a row
     - 0.5 distinct rows
     - 1.0 when half of the rows merge

The workload run sends rows back to back with random keys from a fixed seed,
each key twice, the second copy within 32 rows of the first. After 256 rows of
warm-up it measures 2,048 rows and prints ``FIGURE intake_cycles_per_row X``.
The goal is at most 8.0. The same run gives the switching activity for power
and IR analysis. A second run, ``+test=workload_three``, sends every key three
times in the same way and prints ``FIGURE intake_cycles_per_row_three_copies X``
over the same window. Two thirds of its rows merge, so the update side has
margin and the run shows what the link, the hub and the banks sustain alone.

The update side sets a floor under the workload figure. Every update writes its
row into the staging and reads it back, eight 128-bit beats each way, through
the two single-port 256x64 macros, which take one access a cycle. An update
therefore occupies the macros for 16 cycles, whatever the lanes and the AXI
side do. Each row that allocates a slot becomes one update, and a row that
merges becomes none. A window of N rows of which U allocate therefore takes the
update side at least 16U cycles, and the figure over it is at least 16U / N.
In the workload run's window (seed 1), the 2,048 rows hold 1,028 distinct keys,
1,025 rows merge and 1,023 allocate, so the figure is at least
16 x 1,023 / 2,048 = 7.992 cycles a row (``make intake-model`` prints these
counts). The goal of 8.0 leaves 16 cycles above this floor in the whole window
of 16,384. Every cycle in which the update lanes idle, and every update of an
earlier row that falls into the window, uses up part of it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.25 ns, or 1.0 ns in the 1.0 GHz grade
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``. Uncertainties, corners, derates and port
budgets are given in *Nereid-EGU constraints*. The two clocks meet only at the
ring node's handshake, which includes the synchronized core-reset state.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to the clocks.
Each enters a two-flop ``egu_sync`` on its own clock, and the clock must run
during reset. Hold each reset low for at least four cycles of its clock. All
other registers have a synchronous reset.

Both the start and the end of a reset take effect two or three edges of its
clock after the pin changes, with one exception: ``axi_arvalid``,
``axi_awvalid`` and ``axi_wvalid`` follow ``rst_n`` at once. Each is the AND of
its request slice's valid and the pin, so it is low at every rising edge of
``clk`` at which ``rst_n`` is low, from the first, once the gate's delay has
passed. *Nereid-EGU constraints*, section *Exceptions*, bounds that delay. The
slices themselves are cleared by the synchronized reset at the third or fourth
edge after ``rst_n`` falls, and after the release a valid rises again only for
a new request of the core. ``rst_n`` must therefore still be low at that fourth
edge, which the four-cycle minimum ensures. After a shorter pulse a valid can
return with a request from before the reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Ports while in reset
   * - ``rst_n``
     - Clears all core registers, the configuration included, drops all rows
       in flight and disables the engine until ``CONTROL`` is written again. The
       banks then clear their tables, the hub returns its 16 link credits and
       the update partition its 32 staging credits. The ring node keeps
       running.
     - No link credits are held by the sender. The AXI subordinate is reset
       with ``rst_n``. ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``,
       ``axi_rready`` and ``axi_bready`` are low. Ring requests for this node
       get error responses.
   * - ``ring_rst_n``
     - Returns the ring node to idle and clears its request. An access in
       progress completes in the core or is not started, and no response is
       sent for it. The core keeps its configuration and goes on with its rows.
     - The neighbouring nodes hold no credits for this node, because they are
       reset with it.

No port accepts a transfer while the logic behind it is in reset. Inside the
engine this follows from the credits. The hub sends nothing to a bank before its
``in_credit`` pulses, nor to the update partition before its ``ev_credit``
pulses, and releases and grants answer only rows and requests made after the
reset. The ring node sees the end of a core reset through a synchronizer, which
delays it by at least two ``ring_clk`` cycles, longer than the extra pin
register that delays the partitions' reset, so the first access after a core
reset reaches partitions that are out of reset.

Scan and clock gating
---------------------

The design uses full scan with muxed-D SDFH flops. These have only a QN output,
so the chains invert the data along their length. The scan shift simulation
takes each chain's number of inversions from the netlist and checks the output
against the input with that parity. Chains do not mix clocks, and no chain ends
on a synchronizer's first stage. ``scan_en`` is the
only test input. It drives the scan multiplexers and the clock gates' test
enables through a buffer tree.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Chain
     - Clock
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - Top core chains
     - ``clk``
   * - ``scan_in[2]``, ``scan_out[2]``
     - Ring chain
     - ``ring_clk``
   * - ``scan_in[4:3]``, ``scan_out[4:3]``
     - ``u_bank0`` chains 1:0
     - ``clk``
   * - ``scan_in[6:5]``, ``scan_out[6:5]``
     - ``u_bank1`` chains 1:0
     - ``clk``
   * - ``scan_in[8:7]``, ``scan_out[8:7]``
     - ``u_bank2`` chains 1:0
     - ``clk``
   * - ``scan_in[10:9]``, ``scan_out[10:9]``
     - ``u_bank3`` chains 1:0
     - ``clk``
   * - ``scan_in[12:11]``, ``scan_out[12:11]``
     - ``u_update`` chains 1:0
     - ``clk``

That gives 13 chains: two in each partition, two core chains and one ring chain
at the top, each on a separate port pair.

Clock gates are instantiated only through ``egu_clock_gate``. They cover the
wide register groups that share an enable: queue entries, the slot table, lane
pipelines, the staging row registers and the configuration registers. The gate's
``clear`` input carries the synchronized reset (active high, ``~rst_q``) and is
ORed into the enable, so a gated group is clocked and cleared during reset.

Floorplan
---------

The die is a rectangle of about 1.5:1 with its long side north. It holds two
rows of three tiles with 12 um channels between them and a 12 um strip of top
logic along the north edge.

.. list-table::
   :header-rows: 1

   * - Tile
     - North row
     - South row
   * - West
     - ``u_bank0``, R0
     - ``u_bank1``, R0
   * - Centre
     - Hub region (top logic)
     - ``u_bank2``, R0
   * - East
     - ``u_update``, R0
     - ``u_bank3``, MY

Each partition is sized separately from the first synthesis and its starting
utilization (banks 54%, update partition 56%), and the hub region absorbs the
difference between the rows. A bank's pins are at its northeast corner, on the
east half of the north edge and the north half of the east edge, so each copy
has one pin group facing the hub or a channel junction. Over a partition the top
routes only on M7, which runs north to south. East to west runs use the north
strip, the horizontal channel or the hub region.

The update partition has its AXI pins on its north edge under the top's AXI pins
and its hub ports on its west edge. The top's wide pins are on the north edge,
from west to east: the ring group at the northwest corner, ``clk`` and
``rst_n``, the gradient link above the hub region, then AR, R, AW, W and B above
the update partition, with bits ascending from west to east. Scan pins are on
the west edge. The north strip holds the top's port buffers, the ring node and
the ring wiring.

Each macro has its signal pins on one long side on M4 and stands upright (R0
or MY, not rotated). Inside a bank the partial-sum macros form two mirrored
pairs whose pin sides face a shared channel beside the merge lanes, and the
conflict table faces the lookup logic.

Partitions route signals on M2 to M6 and the top on M2 to M7. A partition's
supplies are M1 and M2 rails with M5 and M6 straps, and its supply pins are the
M6 straps. The top joins them through M7 straps in VSS and VDD pairs, one pair
over the centre of every partition, to an M8 and M9 mesh of 2 um straps that
alternate every 3 um and carry only power. The mesh is fed at points on M9
under an assumed bump array with a 40 um pitch for each rail. The VDD bumps are
centred at (14 + 40i, 9 + 40j) um and the VSS bumps at (34 + 40i, 29 + 40j) um
from the die's south-west corner. A bump is taken as a pad 16 um across that
meets every strap of its rail under it, each at three points 6 um apart. The
top's rows along the north and south edges are left out, because their outer
rails lie on the die's edge, where no via can join them to the straps. The
static IR drop limit of 2% per rail is
split as 0.5% in each partition and 1.5% at the top, because the drops of the
two levels add. IR drop is judged at SS with the workload's activity and macro
powers of 1.5 mW per ``fakeregfile_128x64``, 1.0 mW per ``fakeram7_256x34``
and 1.8 mW per ``fakeram_256x64``.

The tile, channel and partition sizes are derived in *Nereid-EGU floorplan*.

Outline
-------

The outlines below are the specification's from RTL freeze on. They follow
from the first synthesis and the derivation in *Nereid-EGU floorplan*, and a
change to any of them is a change of the specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``egu_bank``
     - 97.200
     - 97.200
     - 9,447.8
   * - ``egu_update``
     - 96.768
     - 97.200
     - 9,405.8
   * - ``nereid_egu``
     - 315.576
     - 218.430
     - 68,931.3

RTL freeze
----------

The RTL was first frozen at commit 206b97e. It was opened for the intake work
of runs 019 and 020 (the interleaved eviction reads and gather, the read issue
at a row's first beat, review findings R17 to R23) and for one shared
definition of the assertion arming, and frozen again at commit bd46bf8, the
last change to ``rtl/`` and ``macros/``. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and the
commit that makes it names that reason.

Sizes and margins
-----------------

Intake queue and bank credits
   The hub spends a credit when it sends a beat to the crossbar register (E1).
   The beat is written at E4, popped no earlier than the next edge (P0), and
   the credit reaches the hub's counter 3 edges later, about 8 cycles after it
   was spent. Sixteen entries and credits cover this loop twice, so one bank can
   take a beat every cycle with a full loop in reserve.

Ingress buffer and link credits
   The ingress buffer holds 16 beats and the link has 16 credits, one for each
   entry. A queueing estimate with
   random keys, four lanes and direct allocation writes held 8.000 cycles a row
   at these sizes, against 8.10 to 8.19 with a single FIFO and no direct
   writes.

Release FIFO, 40 entries
   A release belongs to a row that has left its bank. Such a row holds one of
   the 32 staging rows, waits in the hub's gather buffer (2 rows) or is in
   transit between the bank and the hub (1 row). A release already sent can
   also sit in one of the 5 release path registers while its staging row is
   refilled. When all of these rows belong to one bank the FIFO must hold
   32 + 2 + 1 + 5 = 40 releases. The release write takes the table port
   ahead of any lookup, so the FIFO drains far faster than a staging row can
   be refilled and retired again (at least 16 cycles), and the count does not
   grow beyond this bound.

Staging bandwidth
   A row is eight 128-bit beats, one word in each staging macro. Writing it and
   reading it back takes 16 accesses of each single-port macro, which at one
   row per 16 cycles is the macros' full bandwidth. This fixes the even and odd
   cycles and the gather rate of one beat every two cycles.

Memory latency bound
   A staging row is held from its first beat until its row retires. With 32
   rows and one row every 16 cycles, a row may be held for 32 x 16 = 512
   cycles. The engine's steps take about 60 of them (16 cycles to stage the
   row, 16 in the lanes, and the pin, buffer and pipeline registers around the
   AXI channels). The update rate therefore holds while the read and write
   latencies together stay under about 450 cycles.

Eight ways
   A bank holds about 16 to 24 live keys (16 slots and the rows in flight). A
   new key finds its set full when 8 of the other keys share its set. With 24
   keys in 32 sets of 8 ways this happens for 2.9e-7 of the new keys. In 64
   sets of 4 ways it happens for 4.2e-4 of them, which in a workload run of
   1,152 distinct keys is 38% of runs, each full set stalling the link for a
   memory round trip.

Pending count, 2 bits
   At most two rows use a slot at once, as derived under Slot table.

Marker token counts
   A bank can be ahead of another by the markers that lie in the slower bank's
   path, which holds 16 ingress entries, the crossbar and pin registers and 16
   queue entries, 34 in all. A 6-bit count per bank holds this.

Core ready wait, 32 cycles
   A node decision reflects the ready flag as it was sampled two ``ring_clk``
   edges earlier. Counting one more edge for a first synchronizer stage that
   resolves late, the node sees the flag low no later than four ``ring_clk``
   cycles after it falls, and lowers its request at that edge. The lowered
   request reaches the core's synchronized request within three ``clk``
   cycles, one of them again for a late first stage. The flag must therefore
   stay low for at least 4 x 5.0 + 3 x 1.25 = 23.75 ns at 800 MHz and
   4 x 5.0 + 3 x 1.0 = 23 ns at 1.0 GHz. The flag falls one cycle after the
   synchronized reset starts and the wait of 32 cycles begins when it ends, so
   the flag is low for at least 32 cycles, 40 ns or 32 ns. This leaves at
   least 9 ns, almost two ``ring_clk`` cycles, at the faster grade, and the
   low pulse is longer than two ``ring_clk`` cycles, which the node's
   synchronizer always samples.

Ring node wait after a ring reset
   The longest core access is a read of a register in the update partition.
   From a rising request to the acknowledge seen at the node it takes about 3
   ``clk`` cycles to synchronize the request and detect its edge, 6 from the
   configuration bus register to the acknowledge register, and up to 3
   ``ring_clk`` cycles to synchronize the acknowledge, about 26 ns in all. The
   node must see the synchronized acknowledge low for at least 6 ``ring_clk``
   cycles (30 ns) before it starts a new access.

Gather buffer, 2 rows
   A row holds its row buffer from its grant in cycle G until its last beat is
   forwarded. Its beat k arrives in cycle G + 6 + 2k and can be forwarded from
   the next cycle, so the row is forwarded from G + 7 to G + 21 at the earliest.
   With grants every 16 cycles into alternating buffers, each buffer is free
   again about 10 cycles before its next grant, and two buffers carry one row
   every 16 cycles with no gap at the update partition. The second buffer also
   lets a row be granted while the previous one still arrives, one cycle
   later, which refills the pipeline after a pause in the evictions.
