Nereid-EGU interface
====================

Nereid-EGU is seen through four interfaces: the gradient link from the pooling
engine, an AXI4 master towards HBM, the register ring and the test ports. All of
them but the ring run on ``clk``. This page gives what you need to drive and
check the block from its ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz, or 1.0 GHz in that grade. A slower core clock is not supported in functional mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. *Nereid-EGU specification*, section *Clocks,
       modes and resets*, gives the edges at which the ports follow it
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 200 MHz, asynchronous to ``clk``. A slower ring clock is not supported in functional mode.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     -
     - Scan chain ports, one pair for each chain
   * - ``grad_valid``
     - in
     - 1
     - ``clk``
     - A link transfer is present
   * - ``grad_marker``
     - in
     - 1
     - ``clk``
     - The transfer is a batch-end marker and carries no row
   * - ``grad_table``
     - in
     - 4
     - ``clk``
     - Table index of the row
   * - ``grad_row``
     - in
     - 24
     - ``clk``
     - Row index within the table
   * - ``grad_beat``
     - in
     - 3
     - ``clk``
     - Beat number within the row, 0 to 7
   * - ``grad_data``
     - in
     - 128
     - ``clk``
     - Eight BF16 gradient elements, element 0 in bits 15:0
   * - ``grad_credit``
     - out
     - 1
     - ``clk``
     - One link credit returned for each cycle it is high
   * - ``axi_ar*``, ``axi_r*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - mixed
     -
     - ``clk``
     - AXI4 master, 40-bit addresses, 128-bit data, no ID signals
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 46
     - ``ring_clk``
     - Ring transfer from the upstream node
   * - ``ring_out_credit``
     - out
     - 1
     - ``ring_clk``
     - One ring credit returned to the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 46
     - ``ring_clk``
     - Ring transfer to the downstream node
   * - ``ring_in_credit``
     - in
     - 1
     - ``ring_clk``
     - One ring credit returned by the downstream node

Gradient link
-------------

A transfer takes place in every cycle in which ``grad_valid`` is high at the
rising edge of ``clk``. There is no ready signal. The sender keeps a credit
count, which is zero while ``rst_n`` is asserted, adds one for every cycle in
which ``grad_credit`` is high and subtracts one for each transfer. It must not
send a transfer while its count is zero. The engine holds 16 link credits.

A row is eight consecutive transfers with beats 0 to 7 in order, each carrying
the same table and row index. No other transfer, marker included, may come
between the beats of a row. Gaps of idle cycles between beats are allowed. A
marker is a single transfer with ``grad_marker`` high. Its other fields are
ignored. Markers separate batches.

After ``rst_n`` is released the engine clears its conflict tables (the first of
the 16 credits is sampled high at the 264th rising edge of ``clk`` after
``rst_n`` rises, or the 265th when the reset synchronizer resolves a cycle late)
and then raises ``grad_credit`` for 16 cycles. Transfers are accepted into the
ingress buffer from then on, but no row is processed until the ``enable`` bit of
``CONTROL`` is set.

Number formats and arithmetic
-----------------------------

Gradients, weights and the learning rate are BF16. Partial sums are IEEE 754
binary32 (FP32). The arithmetic is defined as follows, and the reference model
in the testbench implements it.

- BF16 to FP32 is exact (the BF16 bits become the upper half of the FP32 word).
  A subnormal BF16 value is read as zero of the same sign.
- FP32 addition and subtraction round to nearest, ties to even. Subnormal
  inputs are read as zero and subnormal results are flushed to zero of the same
  sign. Infinities and NaNs follow IEEE 754, and every NaN result is the
  canonical quiet NaN (``0x7FC00000``).
- FP32 to BF16 rounds to nearest, ties to even, on the 16 dropped bits, and
  overflows to infinity. A NaN becomes ``0x7FC0``.
- The BF16 product of the learning rate and a gradient is exact in FP32 before
  its exponent range is applied. A product whose exponent falls below the FP32
  normal range is zero, and one above it is infinity. A subnormal learning
  rate counts as zero.

A row's first transfer into a free slot is converted to FP32. Every later row
with the same key that merges into that slot is added element by element, in
the order in which the rows crossed the link. When the slot is evicted each FP32
sum is rounded to BF16, giving the gradient ``g``. The update partition reads
the weight row ``w`` and writes

``w_new = bf16(fp32(w) - eta * g)``

element by element, where the subtraction is one FP32 operation as above and
``bf16`` is the rounding above.

How many rows merge into one update depends on timing: on the slots in use, the
low-water mark, markers and the AXI latencies. A checker must therefore accept
any split of a key's rows into consecutive runs, each run giving one write, in
link order.

AXI4 master
-----------

For each evicted row the engine issues one read burst and, unless the read
fails, one write burst, both at ``base[table] + row * 128`` (byte address, 40
bits, wrapping at 2^40). The write goes to the address of the row's read. Change
a table's base only while no row of that table is in flight. ``axi_arlen`` and
``axi_awlen`` are 7, ``axi_arsize`` and ``axi_awsize`` are 4 (16 bytes) and
``axi_arburst`` and ``axi_awburst`` are 1 (INCR). ``axi_wstrb`` is all ones, and
``axi_wlast`` is high on the eighth beat. Because no ID signals are used, all
reads return in order and all writes complete in order. Several reads and
several writes may be outstanding.

``axi_rready`` falls while the engine's read buffer is full. ``axi_bready`` is
always high outside reset. A W beat may be presented before its AW has been
accepted.

A read burst that returns SLVERR or DECERR on any beat is a failed read. The
row is not written, ``READ_ERRORS`` counts it, and the row is released as if it
had been written. A write burst answered with SLVERR or DECERR counts in
``WRITE_ERRORS``, and the row is released. The weights in memory are then
whatever the subordinate kept.

Two rows with the same key are not at the AXI side at the same time, because
the owning bank keeps any newer sum for a key until the earlier row's write
response (or failed read) has come back. The read of the newer row therefore
returns the weights written by the earlier one.

Register ring
-------------

The register ring links the engines of a die in a chain on ``ring_clk``. A
transfer is 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``data``
     - Write data, or read data in a response
   * - 39:32
     - ``address``
     - Register word address
   * - 42:40
     - ``hops``
     - Nodes still to pass (0 addresses this node)
   * - 43
     - ``write``
     - 1 for a write, 0 for a read
   * - 44
     - ``response``
     - 1 for a response, 0 for a request
   * - 45
     - ``error``
     - Set in a response when the access was refused

A transfer takes place in every ``ring_clk`` cycle in which the valid signal is
high. Each direction is credit based. The receiving node holds two input
entries, and after its ``ring_rst_n`` is released it returns one credit for each
on its ``ring_out_credit`` output, one a cycle. A sender's credit count is zero
in reset, and it sends only while the count is above zero. Every node of a ring
is reset together by ``ring_rst_n``.

The reset reaches the node through a synchronizer. Edges are counted from the
first rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The node counts
every credit that it samples from the fifth edge on, and raises its first credit
no earlier than after the sixth edge, so that its neighbour samples it on the
seventh edge at the earliest. A neighbour must do the same.

A request with ``hops`` zero is executed by this node. Its response, with
``response`` set, ``hops`` zero, the same address and ``write`` bit, and the
read data, or zero for a write and for every response with ``error`` set, leaves
on ``ring_out`` in its place. A request with ``hops`` above zero leaves with
``hops`` one lower. A response passes unchanged. Transfers leave in the order in
which they arrived. A node executes one access at a time. A read of an unused
address returns zero with ``error`` set, and a write to it or to a read-only
register is ignored with ``error`` set.

While the core is in reset, and for a short wait after it, a request for this
node gets an error response and changes nothing. A request that the node
samples on ``ring_in_valid`` more than 36 ``clk`` cycles plus 2 ``ring_clk``
cycles after ``rst_n`` rises is executed. The table gives this bound and the
latest refused request that ``+test=core_reset`` measured after resets of 4 to
10 cycles.

.. list-table::
   :header-rows: 1

   * - Grade
     - Bound after ``rst_n`` rises
     - Latest refused request in simulation
   * - 800 MHz
     - 55.0 ns
     - 42.3 ns, 34 ``clk`` or 8.5 ``ring_clk`` cycles
   * - 1.0 GHz
     - 46.0 ns
     - 34.1 ns, 34 ``clk`` or 6.8 ``ring_clk`` cycles

An access for this node that is in progress when ``rst_n`` falls either
completes before the reset takes hold or gets an error response. A write
answered with an error leaves its register as the reset left it. A write
answered without an error has taken effect, and if it was in progress when the
reset came, the reset has cleared it again.

Registers
---------

All registers are 32 bits wide and live in the core domain. Unused bits read as
zero and are ignored on write. A core reset returns every register to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - rw
     - 0
     - Bit 0 ``enable``: rows are dispatched to the banks only while set
   * - 0x01
     - ``LOW_WATER``
     - rw
     - 4
     - Bits 4:0: a bank evicts while its slots that are free or already chosen for eviction are at or under this number
   * - 0x02
     - ``LEARNING_RATE``
     - rw
     - 0
     - Bits 15:0: ``eta`` in BF16. Each element takes the value current when it enters the update lanes, so a row in the lanes during a write can use both values.
   * - 0x03
     - ``STATUS``
     - ro
     - 0
     - Bit 0 ``ready``: every bank has cleared its conflict table
   * - 0x04
     - ``MARKERS_DONE``
     - ro
     - 0
     - Bits 15:0: markers completed, wrapping
   * - 0x05
     - ``READ_ERRORS``
     - ro
     - 0
     - Bits 15:0: failed read bursts, saturating
   * - 0x06
     - ``WRITE_ERRORS``
     - ro
     - 0
     - Bits 15:0: write bursts with an error response, saturating
   * - 0x08 to 0x0B
     - ``RELEASE_ERRORS0`` to ``3``
     - ro
     - 0
     - Bits 7:0: releases that found no row in flight, for each bank, saturating
   * - 0x10 + 2t
     - ``TABLE_BASE_LO[t]``
     - rw
     - 0
     - Bits 31:0 of table ``t``'s base address, t from 0 to 15. Bits 6:0 must be zero.
   * - 0x11 + 2t
     - ``TABLE_BASE_HI[t]``
     - rw
     - 0
     - Bits 7:0: bits 39:32 of the base address

A core reset sets ``LOW_WATER`` back to 4, its reset value.

Markers
-------

A marker completes when every row that crossed the link before it has retired,
that is, has had its write response or its failed read. ``MARKERS_DONE`` then
counts it. Rows after the marker may be merged, evicted and even retired before
the marker completes, but not into a sum that holds a row from before it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A row whose key has a sum being merged in its bank
     - The row is added to that sum
   * - A row whose key is at the update side with no newer sum
     - The row starts a newer sum, held in its bank until the earlier row is released
   * - A row whose key is at the update side with a newer sum held
     - The row is added to the held sum
   * - A row for a set whose eight ways are all in use
     - The bank's intake waits. If any way holds a mergeable sum, the oldest is evicted at once, so the wait ends when it is released
   * - A release and a lookup of the same set
     - The lookup sees the state either before or after the release, not a mix.
       The order is free and the sums are the same
   * - A marker and rows before it, merged or held
     - Every such row is evicted and retired before the marker completes
   * - Two rows of the same key back to back
     - Both are added, and eviction of the slot waits for the last one
   * - A link transfer while ``rst_n`` is asserted, or before credits are returned
     - Not allowed, because the sender holds no credits then
   * - A ring request while the core is in reset
     - Error response, nothing changes
   * - A ring request in the wait after ``rst_n`` rises (see `Register
       ring`_)
     - Error response with nothing changed, or executed without error. A
       request after the wait is executed
   * - A core reset while a register access is in progress
     - The access either completes before the reset, and a write is then
       cleared by the reset, or gets an error response. A write answered with
       an error leaves its register at the reset value
   * - A ring reset while a register access is in progress
     - The access either takes effect in full or not at all. No response is
       sent for it
   * - An AXI error response
     - Counted, and the row is released. A failed read writes nothing

Resets
------

``rst_n`` alone clears every core register, the configuration included, and
drops every row in flight. The link's and the AXI subordinate's partners are
reset with it. After it the engine clears its tables, returns its 16 link
credits and waits for ``enable``. ``ring_rst_n`` alone returns only the ring
node to idle. The core keeps its configuration and goes on with its rows.

Latency
-------

A beat captured at the link pins reaches the intake queue of any bank on the
fourth rising edge after the edge that captured it. The queue entry it frees
returns as a credit to the hub's counter on the third edge after the pop.
