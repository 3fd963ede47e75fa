Lahr-ORB interface
==================

Lahr-ORB takes CXL.io and CXL.cache host-to-device traffic from the mesh stop
and sends it to the link layer as one 512-bit slot per core cycle. This page
gives what is seen at the ports and registers, fully enough to verify the
block from. Times are in core cycles of ``clk`` unless a port says otherwise.
Cycle *t* is the cycle that ends at a rising edge of ``clk``; a transfer "in
cycle *t*" is sampled at that edge.

Ports
-----

Every mesh and link port is registered at the boundary. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 833 ps in releases 2.0 and 2.0.1 (941 ps in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``mesh_io_valid``
     - in
     - 1
     - an io request is on ``mesh_io_header`` and ``mesh_io_data``
   * - ``mesh_io_ready``
     - out
     - 3
     - one bit per io class: 0 posted, 1 non-posted, 2 completion
   * - ``mesh_io_header``
     - in
     - 128
     - io request header (see `io header`_)
   * - ``mesh_io_data``
     - in
     - 512
     - io payload, 64 bytes; read only when the header says the request has data
   * - ``mesh_cache_req_valid``, ``mesh_cache_req_ready``
     - in, out
     - 1, 1
     - cache request handshake
   * - ``mesh_cache_req``
     - in
     - 64
     - cache request (see `cache messages`_)
   * - ``mesh_cache_rsp_valid``, ``mesh_cache_rsp_ready``
     - in, out
     - 1, 1
     - cache response handshake
   * - ``mesh_cache_rsp``
     - in
     - 32
     - cache response
   * - ``mesh_cache_data_valid``, ``mesh_cache_data_ready``
     - in, out
     - 1, 1
     - cache data handshake
   * - ``mesh_cache_data``
     - in
     - 512
     - cache data, 64 bytes
   * - ``link_slot_valid``
     - out
     - 1
     - a slot is on ``link_slot_data`` and ``link_slot_sideband``
   * - ``link_slot_data``
     - out
     - 512
     - slot contents (see `Slot format`_)
   * - ``link_slot_sideband``
     - out
     - 32
     - slot sideband (see `Sideband`_)
   * - ``link_credit_return``
     - in
     - 6
     - one credit returned per bit and cycle, by channel number
   * - ``link_credit_init``
     - out
     - 1
     - the block holds no credits; the link layer drops its record of them
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - APB clock (10 ns) and reset, active low, asynchronous
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_wdata``, ``apb_strb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - read data, ready and error
   * - ``tdr_tck``, ``tdr_rst_n``
     - in
     - 1, 1
     - test clock (20 ns) and segment reset, low in Test-Logic-Reset
   * - ``tdr_select``, ``tdr_capture``, ``tdr_shift``, ``tdr_update``
     - in
     - 1 each
     - segment select and the capture, shift and update enables
   * - ``tdr_tdi``, ``tdr_tdo``
     - in, out
     - 1, 1
     - serial data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains; ``scan_out`` is driven only once the chains are stitched

Channels
--------

The block has six channels. The channel number is used by
``link_credit_return``, by the sideband and by the registers.

.. list-table::
   :header-rows: 1

   * - channel
     - name
     - source
     - slots per message
   * - 0
     - posted
     - io, posted class
     - 1, or 2 with data
   * - 1
     - non-posted
     - io, non-posted class
     - 1, or 2 with data
   * - 2
     - completion
     - io, completion class
     - 1, or 2 with data
   * - 3
     - cache request
     - ``mesh_cache_req``
     - 1
   * - 4
     - cache response
     - ``mesh_cache_rsp``
     - 1
   * - 5
     - cache data
     - ``mesh_cache_data``
     - 1

Mesh ports
----------

A mesh port transfers a message in a cycle in which its valid and ready are
both high. For the io port the ready bit is the one of the header's class. All
ready outputs are registers, so the mesh stop decides what to present from the
ready it saw in the previous cycle. A request that was presented and not taken
may be changed or withdrawn in the next cycle. In particular the mesh stop may
replace a non-posted request that found its ready low by a posted write, which
is how a posted write passes a stalled non-posted request at the port. The
block never relies on valid staying high.

A ready bit is high only if the block can take one more message of that kind
whatever it takes in the same cycle. It is low

* while the core logic is in reset, from the first cycle in which it sees the
  synchronized reset (see `Resets`_),
* for 8 cycles after the core reset ends (the memories settle after the memory
  test select changes),
* from the start of a memory test run until the next core reset,
* while the ingress enable of its port group is 0 (``CONTROL``),
* when its queue, or for posted writes and cache requests the conflict table
  side, has no free place.

Queue and table sizes:

.. list-table::
   :header-rows: 1

   * - kind
     - places
   * - posted (io lines 0 to 63)
     - 64 lines, and one free write-side table entry
   * - non-posted (io lines 64 to 95)
     - 32
   * - completion (io lines 96 to 127)
     - 32
   * - cache request
     - one free request-side table entry (``CONFLICT_ENTRIES``)
   * - cache response
     - 32
   * - cache data
     - 64

``CONFLICT_ENTRIES`` is a parameter of ``lahr_orb`` (legal 16 to 48); its value
is given in the specification.

When a table side is full, its ready rises in the cycle in which the last slot
of its oldest message is on the link. When the non-posted, completion, cache
response or cache data queue is full, its ready rises two cycles after its
oldest message is chosen, which is the cycle before that message's first slot
is on the link.

io header
~~~~~~~~~

The header is the PCIe transaction-layer header in its 4-DW form, with the tag
moved into a fixed field. Fields that the block does not name are carried to
the link unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 127:125
     - Fmt
     - bit 126 set: the request carries data (one 64-byte data slot)
   * - 124:120
     - Type
     - class decode
   * - 119:108
     - tag
     - copied into the sideband tag of both slots
   * - 63:0
     - address
     - bits 51:6 are the line for the conflict table (posted only)

Class decode from Type:

.. list-table::
   :header-rows: 1

   * - Type
     - class
   * - ``00000`` and ``10xxx`` (memory write, message)
     - posted, when Fmt bit 126 is set or Type is ``10xxx``; a memory read
       (``00000`` without data) is non-posted
   * - ``01010``, ``01011`` (completion)
     - completion
   * - anything else
     - non-posted

Every posted request takes a write-side table entry and is compared on header
bits 51:6, messages included. A message whose address bits happen to match a
pending cache request waits for it, which is safe.

Cache messages
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - bits
     - field
   * - request
     - 2:0
     - opcode (carried)
   * - request
     - 51:6
     - line address, compared by the conflict table
   * - request
     - 63:52
     - UQID, the sideband tag
   * - response
     - 29:18
     - CQID, the sideband tag
   * - response
     - other
     - carried
   * - data
     - 511:0
     - carried; the sideband tag of a cache data slot is 0

Link ports
----------

Slot format
~~~~~~~~~~~

``link_slot_data`` is 0 where a message does not fill it.

.. list-table::
   :header-rows: 1

   * - slot
     - ``link_slot_data``
   * - io header
     - bits 127:0 hold the header, 511:128 are 0
   * - io data
     - bits 511:0 hold ``mesh_io_data``
   * - cache request
     - bits 63:0 hold the request
   * - cache response
     - bits 31:0 hold the response
   * - cache data
     - bits 511:0 hold the data

Sideband
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 0
     - valid
     - equal to ``link_slot_valid``
   * - 3:1
     - channel
     - 0 to 5
   * - 4
     - kind
     - 0 header or single-slot message, 1 io data slot
   * - 5
     - last
     - 1 on the last slot of a message
   * - 17:6
     - tag
     - io tag, UQID, CQID, or 0 for cache data
   * - 31:18
     - reserved
     - 0

When ``link_slot_valid`` is 0 the whole sideband and ``link_slot_data`` are 0.

Credits
~~~~~~~

Each message of a channel uses one credit of that channel when it is chosen. A
message is sent only while its channel holds a credit. A 1 on bit *c* of
``link_credit_return`` in cycle *t* adds one credit to channel *c*; the arbiter
can use it no later than cycle *t* + 3. Each counter holds up to 255 credits, and
the link layer's allowance per channel must not exceed 255.

The counters are 0 after a core reset. ``link_credit_init`` is high from the
first cycle of a core reset until the first cycle after the credit port
register leaves reset, and low otherwise. Returns in cycles in which
``link_credit_init`` is high are not counted. Once it falls, the link layer
returns its whole allowance as ordinary returns, so a core reset alone (for
example the one that follows a memory test) never strands credits.

Order at the link
-----------------

Slots leave in the order in which the arbiter chooses messages. An io request
with data takes its header slot and its data slot in consecutive cycles, with
nothing between them. Between channels the order is free, except for the
rules below. Within a channel, messages leave in arrival order.

The age of two messages is the order of the cycles in which they were
transferred at their mesh ports. Messages transferred in the same cycle on
different ports are ordered as the rules say.

1. A non-posted request or completion never leaves before a posted request that
   was transferred before it. Posted requests never wait for the other io
   classes, and may pass a stalled non-posted request or completion without
   limit. The relaxed-ordering attribute is ignored.
2. Conflict rule. A cache request and a posted request on the same line
   (address bits 51:6) leave in age order. The younger does not leave before
   the last slot of the older has left. When both are transferred in the same
   cycle, the posted request is the older.
3. A cache request never leaves before a cache response that was transferred
   before it or in the same cycle. This keeps a snoop behind an earlier GO
   response for the same line, as CXL.cache requires. Every response counts,
   because responses carry no address.
4. Responses, cache data, and cache requests that no rule holds, leave freely
   against the other channels.

The arbiter is round robin over the six channels, skipping a channel that has
no credit, whose head is held by a rule above, or that is empty. After a core
reset the first choice takes the lowest-numbered eligible channel. These cases
have fixed outcomes:

* A posted request and a cache request to the same line transferred in the
  same cycle: the posted request leaves first.
* A request compared in the cycle in which the matching older entry leaves: it
  does not wait for that entry. A match against the other side's port register
  in that same cycle still counts.
* A table entry taken again after it is freed: a request that waited on the
  old entry is released; a request that matches the new entry waits for it.
* Credits at zero on one channel: that channel stops, the others go on, and
  requests held behind its messages by the rules above wait with it.
* More than 64 posted requests passing a stalled non-posted request: the
  non-posted request leaves after the posted request that was youngest when it
  arrived, never later because of the count.

Latency
~~~~~~~

A message transferred in cycle *t* to an idle block, with credits available and
no rule holding it, puts its first slot on the link ports in cycle *t* + 5. The
data slot of an io request follows in *t* + 6. With contention or a held
message the latency grows; it never exceeds 8 cycles without either. Cycles
in which ``pause`` is 1 (release 2.2.1) are not counted.

A held message is released as follows, when its channel holds a credit and no
other message competes for the link:

* held by rule 1 or rule 3: its first slot leaves 2 cycles after the first
  slot of the message that it waited for, which is the cycle right after that
  message's data slot when it has one (the wait is cleared by the choice
  pulse, registered a cycle after the choice);
* held by the conflict rule: its first slot leaves 3 cycles after the last
  slot of the message that it waited for (that slot's free pulse, the
  decision, then the choice).

Registers
---------

APB
~~~

The APB port follows AMBA APB with ``apb_strb`` and ``apb_slverr``. Registers in
the APB domain answer in the access phase without wait states. Core-side
registers cross to ``clk`` by a four-phase handshake and answer when the core
acknowledges, typically within 6 APB cycles. Writes to read-only registers are
ignored and end without ``apb_slverr``. An access to an unmapped address reads
0 and ends with ``apb_slverr`` high.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x4C414852
   * - 0x004
     - ``STATUS``
     - APB
     - RO
     - bit 0: core in reset (synchronized)
   * - 0x008
     - ``CONTROL``
     - core
     - RW
     - bit 0: io ingress enable, bit 1: cache ingress enable, bit 2:
       ``pause`` from release 2.2.1 (see `Link pause`_); reset value 3
   * - 0x010 + 4 *c*
     - ``CREDITS``\ *c*
     - core
     - RO
     - bits 7:0: credits held by channel *c*, *c* = 0 to 5
   * - 0x030
     - ``SLOTS``
     - core
     - RO
     - slots sent since the core reset, modulo 2^32
   * - 0x034
     - ``HOLDS``
     - core
     - RO
     - requests held by the conflict rule since the core reset, modulo 2^32

The bits that no field names (``CONTROL`` bits 31:3, ``STATUS`` bits 31:1 and
``CREDITS``\ *c* bits 31:8) read 0, and writes to them are ignored.

An access to a core-side register while the core is in reset, or one that is
pending when a core reset starts, ends with ``apb_slverr`` high and reads 0. A
write ended that way may or may not have taken effect before the reset cleared
the register. An access to a core-side register never takes effect twice.

After a core reset, software knows that the core side serves again from
``STATUS`` bit 0. The bit rises at the second or third ``apb_clk`` edge after
``rst_n`` falls and falls at the fourth or fifth ``apb_clk`` edge after
``rst_n`` rises (the fourth in simulation). An access to a core-side register
whose setup phase starts before the edge at which the bit falls ends with
``apb_slverr``, and one whose setup phase starts after that edge is served, at
any core period shorter than the ``apb_clk`` period. A wait counted in core
cycles is not enough, because ``apb_clk`` is asynchronous to ``clk`` and the
bound does not shrink with the core period. So software either polls ``STATUS`` until bit 0 reads
0 or repeats an access that ended with ``apb_slverr``. Note that a ``STATUS``
read in the first two ``apb_clk`` cycles after ``rst_n`` falls may still show
0, so a poll that follows a short core reset starts after the third edge.

Link pause
~~~~~~~~~~

From release 2.2.1, ``CONTROL`` bit 2 (``pause``) holds the link output
without a reset, for link retraining. In release 2.2 the bit reads 0 and a
write to it is ignored. While ``pause`` is 1:

* No message is chosen. Slots already chosen still leave, and an io data
  slot still follows its header.
* Returns on ``link_credit_return`` are counted as usual, and ``CREDITS``\ *c*
  shows them.
* The mesh ports keep taking messages until a queue or a table side is full,
  and its ready bit then falls as for any full queue.

When ``pause`` returns to 0, the choice resumes where it stopped, in the
same round-robin order and with the messages and credits that the pause
left. The specification gives the cycle in which a write of ``pause`` first
stops and first restarts the choice, counted from the core's acknowledge of
the write. The acknowledge comes at least two ``apb_clk`` cycles before the
write is answered, so once a write of 1 has been answered no slot is on the
link until ``pause`` is written to 0.

A core reset clears ``pause``, so ``CONTROL`` reads 3 after it. An APB
reset leaves ``pause`` as it is.

Register segment
~~~~~~~~~~~~~~~~

The segment is one test-data register on ``tdr_tck``, using the recommended
test data register interface of IEEE 1149.1-2013. Capture, shift and update
happen at the rising edge of ``tdr_tck`` when ``tdr_select`` and the matching
enable are high. Shift moves the register one place towards bit 0;
``tdr_tdi`` enters bit 21 and ``tdr_tdo`` is bit 0. Update loads only bit 0.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - capture
     - update
   * - 0
     - ``start``
     - the start bit as last updated
     - sets the start bit
   * - 1
     - ``done``
     - 1 when the run started by the last rise of start has finished
     - none
   * - 21:2
     - ``fail``
     - per macro, 1 when it failed; all 0 unless ``done`` is captured as 1
     - none

Fail bit numbers: 0 to 7 io payload lanes 0 to 7, 8 to 15 cache data lanes 0
to 7, 16 io header low (header bits 63:0), 17 io header high, 18 cache request
store, 19 cache response store.

Test software starts a run by updating ``start`` to 1 and reads ``done`` and
``fail`` by capture. A rise of ``start`` seen by the core starts one run of
March C- on all 20 macros. A fall of ``start`` clears ``done``. A second run
needs ``start`` updated to 0 and then to 1. After a core reset the core waits
until it sees ``start`` low before it takes a rise, so a reset never starts a
run, and neither does a segment reset, which clears ``start``.

A run takes under 1,400 core cycles. From its start to the next core reset the
block takes no traffic. Slots that were already chosen when the run started
still leave, and an io data slot still follows its header; after that no slot
is sent until the next core reset. The memories' contents are lost, so a core
reset must follow before traffic. A run started while traffic is in flight
still runs, and the traffic that had not left is lost.

Resets
------

Each reset may be asserted and released at any time, and is synchronized into
its own domain in both directions. The logic behind it sees the reset from the
second or third rising edge of its clock after the port falls, all at the same
edge, and leaves reset at the fourth or fifth edge after the port rises. A
message transferred before that first edge is lost with the rest of the
block's contents. No port accepts a transfer while the logic behind it is in
reset. In scan test (``test_mode`` high) the two synchronizing stages are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Queues, table, arbiter, slot register and credit counters are cleared,
       and every message in the block is lost. Mesh ready bits fall in the
       first cycle of the reset and rise again at the earliest 8 cycles after
       it ends. ``link_slot_valid`` is 0 and ``link_credit_init`` is 1 through
       the reset. An io request whose header slot has left may lose its data
       slot, and the link layer discards such a header once it sees
       ``link_credit_init`` high. ``CONTROL`` returns to 3, with ``pause`` at 0,
       and the counters to 0. A memory test
       run stops and ``done`` falls. From release 2.2.2 the fail bits keep
       their values until the next run starts, so a capture that reads
       ``done`` as 1 shows that run's fail bits at any time of the reset
       (releases 2.2 and 2.2.1 clear them with ``done``, see the integration
       notes). APB accesses to
       core-side registers end with ``apb_slverr`` while it lasts, and
       ``STATUS`` bit 0 is 1.
   * - ``apb_rst_n``
     - The APB side returns to idle and ``apb_ready`` is low through the
       reset. An access to a core-side register that was pending may or may
       not have taken effect. Core-side registers keep their values, and
       traffic goes on. The APB master must not start a transfer before the
       fifth ``apb_clk`` edge after ``apb_rst_n`` rises.
   * - ``tdr_rst_n``
     - The segment and its ``start`` bit are cleared. The core sees ``start``
       fall and clears ``done``; a run in progress ends as usual. No run
       starts, and traffic goes on.
