Lahr-ORB specification
======================

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes MMIO
and coherent host-to-device traffic from the mesh stop, keeps the order that
PCIe and the conflict rule ask for, and hands it to the link layer as one
64-byte slot per core cycle. That is 68 GB/s against the port's 64 GB/s, so
the block has a little headroom and must sustain at least 0.95 slots per
cycle on a mixed workload. It is one flat block (``lahr_orb``) in ASAP7 with
20 two-port register-file macros, with memory BIST and full scan. Release
2.0, the 1.2 GHz grade that this page describes, is clocked at 833 ps;
releases 1.0 and 1.1 are clocked at 1.0625 GHz (941 ps) and otherwise the
same block (see The 1.2 GHz grade below). At 833 ps it measures about 40,400
standard cells after synthesis and about 52,700 once placed with its clock,
port and hold buffers (run r12), against the first estimate of 50,000 (see
Conflict table depth below).

What the neighbours see at the ports and registers is given in the Lahr-ORB
interface page. This page explains how the block produces it. Sizes and
timing figures here are estimates until the trial-synthesis and floorplan run
records give measured ones, and any figure that rests on the macros'
typical-only views is marked as an estimate.

Data flow
---------

Four mesh channels enter on the north edge. An io request (128-bit header,
optional 512-bit payload) is decoded into one of three classes, posted,
non-posted and completion. Each class is a FIFO of lines in the io store,
which is split into fixed rings: posted in lines 0 to 63, non-posted in 64 to
95 and completions in 96 to 127. Cache requests, responses and data each
have their own FIFO in their own store.

Posted writes and cache requests also enter the conflict table, which holds
the 64-byte line of every posted write and every cache request in the block.
A new request that matches an older one of the other kind is held until that
older one has left. Non-posted requests and completions wait for the youngest
posted write that arrived before them, and a cache request waits for the
youngest cache response that arrived before it or with it.

The arbiter picks one message per cycle, round robin over the six channels,
from those whose channel holds a link credit and whose head is not held. It
reads the message from its store and loads the 512-bit slot register, which
drives ``link_slot_data`` and ``link_slot_sideband`` on the south edge. Credits
come back from the link layer on ``link_credit_return``. Everything after the
arbiter is in order, so the order in which messages are chosen is the order
on the link.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - job
   * - ``lahr_orb``
     - top level, wiring only
   * - ``orb_io_ingress``
     - io port register, class decode, three class queues over the io
       stores, the io ordering waits
   * - ``orb_cache_ingress``
     - port registers and FIFOs for cache requests, responses and data
   * - ``orb_conflict_table``
     - the two-sided line table with its compare, hold and release, and the
       GO waits of the request side
   * - ``orb_arbiter``
     - eligibility, credit counters, slot choice, read addressing, slot
       assembly and the slot register
   * - ``orb_apb_regs``
     - APB registers and the handshake to the core
   * - ``orb_mbist``
     - March C- sequencer, memory test select, settle counter and one collar
       per macro
   * - ``orb_tdr``
     - the register segment on ``tdr_tck``
   * - ``orb_sram_2p``
     - wrapper of one two-port macro, with the memory test multiplexer and
       the two clock gates
   * - ``orb_clock_gate``, ``orb_sync``, ``orb_reset_sync``
     - wrappers of the ICG cell, a two-flop synchronizer and a reset
       synchronizer

The macros are all two-port, with separate read and write ports on one clock.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - contents
   * - io payload
     - ``fakeregfile_128x64``
     - 8
     - 128 lines of 512 bits, lane *k* in macro *k*
   * - io header
     - ``fakeregfile_128x64``
     - 2
     - 128 lines of 128 bits, same index as the payload line
   * - cache data
     - ``fakeregfile_64x64``
     - 8
     - 64 lines of 512 bits, lane *k* in macro *k*
   * - cache request
     - ``fakeregfile_64x64``
     - 1
     - a ring of ``CONFLICT_ENTRIES`` lines of 64 bits
   * - cache response
     - ``fakeregfile_32x46``
     - 1
     - 32 lines, the response and its 14-bit sideband prefix

A macro returns read data 218 ps after its read clock edge and needs 50 ps of
setup and hold. These are typical-corner figures, and we derate them by 10%
(240 ps and 55 ps) at every corner. The write mask is tied to all ones. No line
is ever read at the edge that writes it. The simulation models return X and
stop the test for such a read, which is how the bench catches any use of it.

Pipeline
--------

A message moves one stage per cycle. Cycle 0 is the cycle whose ending edge
captures the transfer into the port register.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - work
   * - 0
     - the port register captures the request
   * - 1
     - class decode, table compare and decision, waits recorded, table and
       store written, queue tail moves
   * - 2
     - request at its queue head, arbiter chooses, read address, read
       enable and lane select registered at the arbiter (west end of the
       south band)
   * - 3
     - the read address travels to the macros, which sample it at the end of
       the cycle
   * - 4
     - macro read data, lane multiplexer, the slot register loads
   * - 5
     - slot on ``link_slot_*``

A message that meets no contention and no hold is on the link five cycles
after its transfer, against the requirement of eight. An io request with data
takes its header slot in one cycle and its data slot in the next. The arbiter
issues the data slot in the cycle after it chose the header and chooses
nothing else in that cycle. The header slot reads the two header macros and
the data slot reads the eight payload macros.

The store write happens at the end of cycle 1 and the earliest read of that
line at the end of cycle 3, so a line is never read and written at one edge.

Ordering
--------

The rules themselves are in the Lahr-ORB interface, Order at the link. We
keep them with three kinds of wait, each of which names one older message and
is cleared by a pulse from that message. None of them ever compares counts
or polls a valid bit.

io ordering wait
~~~~~~~~~~~~~~~~

The io ingress remembers the write-side table index of the youngest posted
write it has accepted, and whether that write has been chosen yet. When it
accepts a non-posted request or a completion while that write is still
waiting to be chosen, the new request stores the index with a wait bit. A
choice pulse in that same cycle counts as already chosen, and no wait is
stored. The wait bit is cleared by the choice pulse of that posted write, and
the request cannot be chosen while it is set. Posted writes leave in order, so once the
youngest older one has been chosen all older ones have been too.

A count of posted writes would not work here, because posted writes may pass
a stalled request without limit and any counter would wrap. The bench's
ordering run passes 200 posted writes by a stalled non-posted request to
show this.

Conflict table
~~~~~~~~~~~~~~

The table has ``CONFLICT_ENTRIES`` entries on each side. The write side holds
the line (address bits 51:6) of every posted write in the block and the
request side the line of every cache request. Both sides are rings in arrival
order, because each side leaves in order. A posted write is accepted only
with a free write-side entry and a cache request only with a free
request-side entry, so the table also bounds the outstanding posted writes
and keeps the cache request ring (which has the same index as the table)
inside its 64-line macro.

In cycle 1 the new request is compared against every valid entry of the
other side and against the other side's port register. A match holds it
behind the youngest matching older entry, whose index it stores with a wait
bit. Holding it behind the youngest is enough, because the other side leaves
in order. The new entry is written at the end of cycle 1, so a conflicting
request compared in the next cycle sees it.

An entry is freed in the cycle in which its last slot is loaded into the
slot register (cycle 4 of a single-slot message, cycle 5 of an io request
with data). The free pulse clears every wait bit that names that index, at
the end of that cycle. Three details decide whether this is correct.

1. Freed-entry window. An entry whose free pulse fires in a compare cycle is
   left out of that compare. It has left by the time the new request is
   stored, and a wait stored on it would never be cleared by this pulse.
2. Same-cycle arrival. A posted write and a cache request transferred in the
   same cycle meet in each other's port register. The posted write is the
   older. The cache request waits on the index that the posted write takes,
   and the posted write ignores the cache request. A match against the other
   side's port register always counts.
3. Index reuse. A freed index is taken again by a later request of its side.
   A wait is cleared by the pulse of the index it names and never by reading
   the entry's valid bit. A valid bit read after the index has been taken
   again would make the request wait on the new owner. That is a false
   dependency, and a deadlock when the new owner waits on the held request.

A side's ready counts an entry as free only from its free pulse. A full
side's ready therefore rises in the cycle in which the last slot of its
oldest message is on the link, and an index is never taken again in the
cycle that frees it.

GO wait
~~~~~~~

CXL.cache lets the host assume that a snoop never passes an earlier GO
response for the same line, and responses carry no address. So every cache request records the
cache response ring index (5 bits) of the youngest response transferred
before it or in the same cycle, if that response has not been chosen yet. The
wait lives in the request's table entry and is cleared by the choice pulse of
that response, with the same pulse rules as the table. A cache request is
eligible only when both its conflict wait and its GO wait are clear.

Waits and pulses
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 36 26

   * - wait
     - kept by
     - names
     - cleared by
   * - io ordering
     - non-posted request or completion
     - posted ring line of the youngest earlier posted write not yet chosen
     - that write's choice pulse
   * - conflict, write side
     - posted write entry
     - request-side index of the youngest older matching cache request
     - that entry's free pulse
   * - conflict, request side
     - cache request entry
     - write-side index of the youngest older matching posted write
     - that entry's free pulse
   * - GO
     - cache request entry
     - response ring index of the youngest response transferred before it or
       with it, not yet chosen
     - that response's choice pulse

Every wait names a message that is older than its holder, and age is a total
order, so the waits never form a cycle. The freed-entry window and index
reuse are exactly the two places where a careless implementation would name
a younger message.

Worked example
~~~~~~~~~~~~~~

To keep indices small we take two entries a side, as the models do. Lines A
and B are 64-byte lines, all credits are available, and every cycle number
is a core cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - events
   * - 10
     - Cache request Q1 (line A) is transferred.
   * - 11
     - Q1 is compared, finds nothing and is stored in request entry 0. Cache
       request Q2 (line B) and posted write P1 (line A, with data) are
       transferred.
   * - 12
     - Q1 is chosen. P1 matches request entry 0, stores a wait on it and
       takes write entry 0. Q2 is stored in request entry 1. The request side
       is full, so the cache request ready is low in cycles 12 to 14.
   * - 13
     - Q2 is chosen, and posted write P2 (line A, with data) is transferred.
   * - 14
     - Q1's slot loads, so request entry 0 is freed in this cycle. P2 leaves
       entry 0 out of its compare and takes write entry 1 with no wait. At the
       end of the cycle the pulse clears P1's wait.
   * - 15
     - The cache request ready is high again, and cache request Q3 (line A)
       is transferred. P1 is chosen, and its data slot goes in 16.
   * - 16
     - Q3 matches P1 (write entry 0) and P2 (write entry 1), waits on the
       younger, write index 1, and takes request entry 0.
   * - 17 to 20
     - P2 is chosen in 17. Write entry 0 is freed in 18, and write entry 1 in
       20, which clears Q3's wait.
   * - 21
     - Q3 is chosen and reaches the link in cycle 24.

Q1, P1, P2 and Q3 leave in that order, as the conflict rule asks. Had P2
compared against entry 0 in cycle 14, it would have stored a wait on index 0
after that index's pulse, and the next pulse of index 0 is Q3's. Q3 waits on
P2, so the two would wait on each other.

The GO wait works the same way. Suppose response G (GO-E for line A) is
transferred in cycle 30 while the response channel has no credit, and
snoop S (a cache request to line A) follows in cycle 31. S stores a GO wait on
G's ring index. Whenever the response channel gets its credit and G is chosen,
S may be chosen in the next cycle at the earliest, so the device sees the GO
before the snoop.

Models
~~~~~~

The rules above are model-checked before the RTL, at two entries a side, two
lines and two responses. The message model (``models/orb_messages.m``) checks
order, the conflict rule, the GO rule and deadlock one message at a time. The
pipeline model (``models/orb_pipeline.m``) steps the table cycle by cycle,
with same-cycle arrivals, the freed-entry window and index reuse. What they
leave out is listed in the verification plan, their results go into the run
records, and every counterexample becomes a bench test. No model result is
recorded yet.

Credits and the arbiter
-----------------------

Each of the six channels has an 8-bit credit counter, which is 0 after a core
reset. A message uses one credit of its channel when it is chosen, whether
it takes one slot or two. A return in cycle *t* passes through the credit
port register and the counter and can be used by the arbiter in cycle *t* + 3
at the latest. The link layer's allowance is at most 255 per channel, so the
counter never overflows.

``link_credit_init`` covers the core reset. It is high from the cycle in which
the core logic enters reset until the first cycle after the credit port
register leaves reset. Returns in that time are not counted, and the link
layer drops its record of the block's credits and, once the signal falls,
returns its whole allowance. A core reset alone therefore never strands
credits.

The arbiter is round robin over the six channels. It skips a channel that is
empty, has no credit, or whose head is held by a wait. It takes a new choice
every cycle except the one after an io header, which belongs to that
request's data slot.

Link pause
~~~~~~~~~~

Release 2.2.1 adds ``pause``, bit 2 of ``CONTROL``, so that software can
hold the link output without a reset while the link retrains. In release
2.2 the bit reads 0 and a write to it is ignored. The change is made in
metal alone on release 2.2's database, so it is kept to two flops and a few
gates. The APB side captures ``apb_wdata[2]`` beside the two control bits of
a ``CONTROL`` write, the core side loads ``pause`` together with
``io_enable`` and ``cache_enable`` when it serves that write, read data bit 2
returns it, and one more term in the arbiter's choice enable blocks every
grant while it is 1.

While ``pause`` is 1 the arbiter grants nothing, and what it granted before
still leaves. The data slot of an io request is issued from the
data-pending state and not by a grant, so it still follows its header.
Returns on ``link_credit_return`` pass the credit port register and are
counted as usual. The ingress units keep taking messages until a queue or a table side
is full, and its ready then falls as for any full queue. Nothing else in the
block changes, so when ``pause`` returns to 0 the arbiter takes up its round
robin after the last channel that it granted, with the queues, waits and
credits that the pause left, and messages leave in the order they would
have taken without it.

The core acknowledges a ``CONTROL`` write at the ``clk`` edge at which it
loads ``pause``, and the grant is combinational from the registered bit.
Counting as cycle 0 the first cycle in which the acknowledge is high, which
begins at that edge, a write moves the grants and slots as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - write of ``pause`` = 1
     - write of ``pause`` = 0
   * - -1
     - the last cycle that may grant
     - the last cycle without a grant
   * - 0
     - the first cycle without a grant
     - the first cycle that may grant
   * - 2
     - the last first slot on the link, granted in cycle -1
     -
   * - 3
     - the data slot of an io request granted in cycle -1, after which the
       link stays idle
     - the first slot on the link, granted in cycle 0

Paused cycles do not count against the latency bound of 8 cycles. They run
from cycle 0 of the write of 1 to cycle -1 of the write of 0 that ends the
pause, and a message's bound is extended by the paused cycles since it
could first leave.

The acknowledge is not a port. When no synchronizer flop resolves late and
the core side is armed, as it is from a few cycles after its reset flag
falls, the core acknowledges at the third ``clk`` edge after the ``apb_clk``
edge that raises the request, and ``apb_ready`` rises at the third
``apb_clk`` edge after the acknowledge. Cycle 0 therefore follows from the
``apb_clk`` edge three periods before the one that raises ``apb_ready``. In
silicon either synchronizer may take one edge more.

A core reset clears ``pause`` with the other control bits, so ``CONTROL``
reads 3 after it and the block leaves the reset granting. A write made while
the core is in reset ends with ``apb_slverr`` and never lands. An APB reset
leaves ``pause`` as it leaves every core-side register.

``pause`` is clocked by an ungated leaf of ``clk``, as ``io_enable`` is. The
gates of the registers beside it would keep a stale value. The gate of
``core_read_data`` is shut through a core reset, so a reset would not clear
``pause``, and the gate of ``slot_count`` is shut while no slot moves, so a
write of 0 during a pause would be acknowledged and never land. The
APB-side bit joins the request fields behind their gate, which opens
whenever they load, and joins the qualified crossing of the control value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 833 ps (941 ps in releases 1.0 and 1.1)
     - core (queues, table, arbiter, memory test, core-side registers)
   * - ``apb_clk``
     - 10 ns
     - APB registers
   * - ``tdr_tck``
     - 20 ns
     - register segment

The three clocks are asynchronous to each other. There are no generated or
divided clocks. In scan shift every clock port is driven at 10 ns.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Most registers of the block keep their value in nearly every cycle. The
conflict table's 96 entry lines of 46 bits, for example, change in fewer than
0.3% of the workload's cycles. In release 2.0 every one of the 9,181 flops
still took every clock edge, and their clock pins drew about 11 mW at TT
(run r14). From release 2.1 on, the registers that load rarely, on an
enable that is known early in the cycle, sit behind clock gates of their
own. The Register clock gates page lists every gate with its registers,
flops and enable. ``make register-gates`` writes it from the RTL and the
synthesized netlist and stops on a gate that breaks the rules below.

Each gate is an ``orb_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``) written
in the RTL, one for each register or for each entry of a register array.
Synthesis infers none, so every gate has a name, runs in the testbench and
is reached by the mutants. A gate's enable is exactly the condition under
which its flops load. The gated ``always_ff`` has no enable of its own, so
the flops lose their hold multiplexers and the gate alone keeps their
value. A register that clears on the domain's synchronous ``reset`` opens
its gate on ``reset`` as well, and so takes its reset value in the reset
cycles like any other flop. Fields of one entry that are written together
share a gate, and no gate drives fewer than 4 flops.

Take request entry 7 of the table. Its 46-bit line and its 5-bit GO index
are written in the cycle in which ``request_valid`` and
``request_tail_select[7]`` are both high. One gate,
``u_conflict_table.g_request_entry[7].u_line_gate``, opens on exactly that
AND and drives all 51 flops, which see no clock edge in any other cycle.
The entry's wait index is written one cycle later, on the staged select,
and has a gate of its own.

Every enable on ``clk`` comes from registers, through no more than an AND, an
OR or the decode of a registered pointer: the valid bit of a port register with a
one-hot tail or a staged select, a registered free pulse, the reset, or a
counted event of the cycle before. We keep them that simple because a
gate's enable setup is about 40 ps longer than a flop's, and its clock pin
runs ahead of its flops by the delay of its own subtree, 30 to 100 ps. In
the synthesized netlist, timed with ideal clocks and no wires at SS, the
table's line enables settle about 240 ps into the cycle and the io wait line
enables about 310 ps. The two gates of the APB side take their enables from
the APB inputs, which leave half of the 10 ns period.

The registers below have an enable in the RTL and stay on the ungated
clock in this release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - why they stay ungated
   * - mesh port registers: ``port_header``, ``port_data`` and
       ``port_class`` of the io ingress, ``request_port``, ``response_port``
       and ``data_port`` of the cache ingress
     - their enables are the mesh valid inputs, whose budget leaves only
       +65.7 ps at SS (run r12), less than a gate's enable needs over a
       subtree of up to 512 flops
   * - heads and choice pointers (``posted_head``, ``nonposted_head``,
       ``completion_head``, ``nonposted_select``, ``completion_select``,
       ``posted_pulse_line``, ``response_head``, ``data_head``,
       ``response_chosen_index``, ``write_choice``, ``request_head``,
       ``request_choice``), the arbiter's ``after_last``,
       ``pending_address`` and ``address_channel``, and the credit counters
     - they load on the arbiter's grant, a combinational choice that
       reaches its registers only about 540 ps into the cycle in the same
       synthesized timing
   * - ``posted_has_data`` and one-bit control flops (``busy``, ``ready``,
       ``io_enable``, the pending and armed flags, and ``pause`` from
       release 2.2.1, see Link pause)
     - fewer than 4 flops load on one enable
   * - memory test sequencer, settle counter and fail bits
     - their loads are nested in the sequencer's states, and the unit is
       idle in functional use
   * - register segment
     - 22 flops on the 50 MHz ``tdr_tck``, for a gain of about a microwatt

The test enable of every register gate is ``scan_en``, which the top routes
down to the units. In shift every register gate is open and every gated
flop shifts. In capture (``scan_en`` at 0) each gate follows its functional
enable, so a capture pulse loads a gated register only where its enable is
high. The macro wrappers' gates are unchanged: their test enable is tied
low and ``test_mode`` holds their enables off (see Scan). The layout finds
those 40 gates by their instance names (``u_write_clock_gate`` and
``u_read_clock_gate`` of each wrapper) to give them the macro clock
advance, so every register gate is named ``u_<field>_gate``, for example
``u_conflict_table.g_write_entry[3].u_line_gate`` or
``u_apb_regs.u_rdata_gate``, and no register gate name ends in
``_clock_gate``.

Without the hold multiplexers of the 6,160 gated flops, synthesis of the
gated RTL gives 29,948 cells against 40,359 for release 2.0's RTL, with the
same 9,181 flops and 272 register gates beside the 40 macro gates.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

Every domain has one ``orb_reset_sync`` (``u_core_reset``, ``u_apb_reset``,
``u_tdr_reset``) on its active-low reset port. It has two synchronizer flops,
which the port clears asynchronously and which release the reset through
themselves, followed by two plain flops in the same domain. The output of the
last plain flop is the domain's active-high ``reset``. Every flop of the
domain uses it as a synchronous reset. The port registers that drive the
mesh ready bits, the slot and ``link_credit_init`` also clear on the first
plain flop (``reset_early``), one edge ahead, so they are already cleared in
the first cycle of the reset and no output is gated by a reset net. The
reset reach check (``make check-reset``) shows that a reset port reaches only
its own synchronizer stages.

Both the assertion and the release therefore happen at a clock edge of the
domain. The logic enters reset at the second or third edge after the port
falls, all at the same edge, and leaves it at the fourth or fifth edge after
the port rises. A reset pulse shorter than a clock period is still caught,
because the first two flops are cleared asynchronously. Note that the reset
needs its clock running. A domain whose clock is stopped does not enter
reset until the clock returns.

The extra stages were added because an asynchronously asserted reset reached
the ready outputs and thousands of synchronous reset inputs inside a setup
window. The mesh stop's flops could then disagree on whether a transfer took
place, and the slot register could be partly cleared while
``link_slot_valid`` stayed high. With the plain flops, ready falls just after
an edge, in the cycle whose ending edge clears the logic, so the neighbours
sample a clean level.

In scan test (``test_mode`` high) the two synchronizer flops are bypassed and
the port drives the plain flops directly. No ASAP7 scan flop has an
asynchronous reset, which is why everything behind the synchronizer uses a
synchronous one.

Each reset alone
~~~~~~~~~~~~~~~~

The outcomes at the ports are in the Lahr-ORB interface, Resets. Inside the
block each reset works as follows.

A core reset (``rst_n``) clears the queues, the table, every wait, the
arbiter, the slot register and the credit counters, and all messages in the
block are lost. ``CONTROL`` returns to 3, which in release 2.2.1 ends a
pause. The memory test select is cleared, the settle counter reloads
8, and a run in progress stops. The start detector is disarmed until it sees
the synchronized start bit low. The APB side sees the core-in-reset flag
through its own reset synchronizer and ends any pending or new core-side
access with ``apb_slverr``. After the reset, the core side serves nothing
until it sees the APB side's request low, so an access that was pending is
never served twice.

An APB reset (``apb_rst_n``) returns the APB side to idle and holds
``apb_ready`` low. The core side finishes the four-phase handshake in progress
when it sees the request fall, and the APB side issues nothing new until it
sees the acknowledge low. Traffic and the core-side registers are not
touched.

A segment reset (``tdr_rst_n``) clears the segment and its start bit. The core
sees start fall and clears done. A fall never starts a run, and a run in
progress finishes as usual. Traffic is not touched.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - from
     - to
     - signal
     - scheme
   * - ``rst_n``
     - ``clk``
     - core reset
     - ``orb_reset_sync``
   * - ``apb_rst_n``
     - ``apb_clk``
     - APB reset
     - ``orb_reset_sync``
   * - ``tdr_rst_n``
     - ``tdr_tck``
     - segment reset
     - ``orb_reset_sync``
   * - ``rst_n``
     - ``apb_clk``
     - core-in-reset flag
     - ``orb_reset_sync`` in ``apb_clk`` inside ``orb_apb_regs``
   * - ``apb_clk``
     - ``clk``
     - access request
     - ``orb_sync``, four-phase handshake
   * - ``apb_clk``
     - ``clk``
     - address, write data, strobes, write flag
     - held steady while the request is high, used only after the
       synchronized request
   * - ``clk``
     - ``apb_clk``
     - acknowledge
     - ``orb_sync``, four-phase handshake
   * - ``clk``
     - ``apb_clk``
     - read data and error
     - held steady while the acknowledge is high
   * - ``tdr_tck``
     - ``clk``
     - ``start`` (a level)
     - ``orb_sync`` inside ``orb_mbist``
   * - ``clk``
     - ``tdr_tck``
     - ``done``
     - ``orb_sync`` inside ``orb_tdr``
   * - ``clk``
     - ``tdr_tck``
     - fail bits (20)
     - changed only by a run, so steady whenever the synchronized done can
       read 1, also after a core reset; captured only with the synchronized
       done
   * - port
     - all
     - ``scan_en``, ``test_mode``
     - static in use, held by case analysis in the sign-off modes

Memory test
-----------

One run, started from the segment, tests all 20 macros at once with March
C- at the core clock. The sequence is w0, up (r0, w1), up (r1, w0), down (r0,
w1), down (r1, w0), r0. A sequencer at the west end sends one command stream,
which is registered again at each test pair, so no memory test net spans more
than one pair in a cycle. The pairs run from west to east, pair 0 being the
two header macros, pair 1 the cache request and response stores, and pair
2 + *k* the io payload and cache data macros of lane *k*. Each collar skips
addresses beyond its macro's depth, compares read data with the expected
March value one cycle later and keeps a sticky fail bit. Fail bits are
cleared when a run starts, and a core reset leaves them as they are (from
release 2.2.2).

Read and write without overlap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a read-then-write element, address *a* is read in one cycle and written in
the next, and *a* + 1 is read only after that. The write of every address
therefore completes before the next address is read, as March C- needs. An
overlapped stream, reading *a* + 1 at the edge that writes *a*, would hide a
coupling fault in which a 0-to-1 write of one line sets a bit of the next,
because the next line would be read before the disturbing write landed. The
bench plants exactly that fault.

One idle cycle follows each element, so no element boundary ever has a read
and a write of one line at the same edge, whichever way the address runs.

Cycle count
~~~~~~~~~~~

The sequencer steps through 128 addresses for every macro, since the deepest
macros have 128 lines.

.. list-table::
   :header-rows: 1

   * - part
     - core cycles
   * - start synchronization and edge detection
     - 3 to 4
   * - settle counter
     - 8
   * - w0 and the final r0, one cycle per address
     - 2 x 128 = 256
   * - four read-then-write elements, two cycles per address
     - 4 x 2 x 128 = 1,024
   * - one idle cycle after each of six elements
     - 6
   * - command stream through ten pairs, last read and compare
     - about 13
   * - total
     - about 1,310

That is under the 1,400 cycles given in the Lahr-ORB interface and far
under the requirement of 40,000. The measured figure is the ``bist_cycles``
line of the bench's memory test run.

Start and done
~~~~~~~~~~~~~~

The segment's ``start`` bit is a level. The core synchronizes it, and only a
rise seen by the core starts a run. After a core reset the start detector is
disarmed until it sees start low, so a reset never starts a run even with
start left at 1. A fall of start clears done, so a second run needs start
written to 0 and then to 1.

``done`` is a register that is high when the run started by the latest rise has
finished and start is still high. At a new rise it stays low until that run
has finished. The
segment shows done only through its own synchronizer and captures the fail
bits only while the synchronized done is high. The fail bits change only
while a run is in progress, and a run starts only after a fall and a rise of
start, long after the synchronized done has fallen. A core reset clears done
two ``tdr_tck`` edges before the synchronized done falls, so the fail bits
are left out of the core reset, and a capture that reads done as 1 always
shows that run's fail bits. A second run therefore never reads the first
run's done or fail bits either.

Memory test select and the settle counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One register in ``u_mbist``, ``mem_test_select``, drives the test multiplexer
of all 20 wrappers, well over 1,000 loads along about 250 um. It changes at a
run start (to 1) and at a core reset (to 0). Each change starts an 8-cycle
settle counter, which also reloads 8 at every core reset. While the counter
runs (``mem_settling`` high) no macro enable, test or functional, is asserted
at any wrapper. The sequencer waits for the counter before its first command,
and every mesh ready stays low.

At a run start the functional pipeline may still hold messages that were
chosen in the cycles before. ``bist_mode`` rises first. It stops the ingress
units writing the stores and the arbiter choosing, except for the data slot
of an io request whose header slot was already chosen. The select follows
four cycles later, when the last chosen read has been made, so slots already
chosen still leave through the functional side of the multiplexers and no
message is cut. An assertion in ``orb_mbist`` checks that no test enable, and
one in ``lahr_orb`` that no functional store enable, is high while the
counter runs. The flow's constraints time the paths from ``mem_test_select``
to the macros and the wrappers' clock gates as 8-cycle paths, so the net is
buffered to settle within the counter's time. The controller itself decides
from a copy of the select, timed in one cycle (run r03).

Traffic during a run
~~~~~~~~~~~~~~~~~~~~

``bist_mode`` is high from a run start until the next core reset. While it is
high every mesh ready is low and the arbiter makes no new choice. Slots
already chosen leave in the next few cycles, and ``link_slot_valid`` then
stays low. The run overwrites every store, so the queues are
lost and a core reset must follow before traffic. A run started while
traffic is in flight still runs, and the traffic in the block is lost with
it.

Scan
----

Scan is full, with clock gating. Every flop is a scan flop except the
synchronizers (the two flops of each ``orb_sync`` and the two synchronizer
flops of each ``orb_reset_sync``), which stay off the chains. Flops are
replaced by ``SDFH`` cells after the floorplan and stitched by location after
global placement. ``DFFHQx4`` has no scan twin and is not used.

There are 20 chains of at most 600 flops, and no chain mixes clock domains, so
no lockup latch is needed. The apb_clk and tdr_tck domains get one chain each
and the core domain the other 18 (see Flop and chain estimates).

The macros are held idle whenever ``test_mode`` is 1, in shift and in capture
alike. Each wrapper forces its write and read enables low, both into its two
clock gates and into the macro's ``wen_in`` and ``ren_in``, and these clock
gates' test enable is tied low, so no macro sees a clock edge. Otherwise the
enables, addresses and data would come from scan flops, all 20 macros would
be clocked in every shift cycle, and a capture pulse would write whatever was
shifted in to every macro whose enable happened to be 1. ``test_mode`` is
used rather than ``scan_en`` because it covers capture as well as shift and
is static, so every signed-off mode holds it by case analysis. The memory
test runs with ``test_mode`` at 0, as does functional use, and neither is
affected.

This is the change of release 1.1, made after the RTL freeze. In release 1.0
the clock gates took ``scan_en`` as their test enable, so every macro was
clocked throughout shift. The bench's scan test run raises ``test_mode`` in
mid-traffic, first for at-speed capture cycles alone and then for shift and
capture rounds, and fails if any slot shows that a store was written or read
while ``test_mode`` was high.

The register clock gates work the other way round. Their test enable is
``scan_en``, so every gated flop shifts, and in capture they follow their
functional enables (see Register clock gates).

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mem_test_select`` = 0
     - 833 ps, 10 ns, 20 ns
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mem_test_select`` = 1
     - 833 ps, 10 ns, 20 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - all three at 10 ns

The memory test select is held on the output pin of its register, so that
``func`` times only the functional paths into the macros and ``mbist`` only the
test paths. All three modes are signed off at SS (0.63 V, 100 C) and FF, with
5% OCV.

The flow's own constraints (synthesis, placement, clock tree and routing)
hold none of these. They leave ``scan_en`` and ``test_mode`` free, because with
``test_mode`` held at 1 the timer passes no edge through the clock gates and the
paths into the macros would go unrepaired. They also leave
``mem_test_select`` free and time its paths with the 8-cycle multicycle of
the settle counter, with that reason written beside the exception.

Floorplan
---------

Outline
~~~~~~~

The core is a 4:1 rectangle at 52% starting utilization, frozen at RTL
freeze. The macro area is

.. math::

   10 \times 8.36 \times 33.6 + 9 \times 8.36 \times 28.0 + 6.08 \times 16.8
   = 2{,}809 + 2{,}107 + 102 = 5{,}018\ \mu m^2

and with *C* the standard-cell area of the synthesized netlist that enters
floorplanning, the core area *A*, height *H* and width *W* are

.. math::

   A = \frac{C + 5{,}018}{0.52}, \qquad H = \frac{\sqrt{A}}{2}, \qquad W = 4H

.. list-table::
   :header-rows: 1

   * - cell area *C*
     - core area
     - core *W* x *H*
   * - 4,500 um2
     - 18,304 um2
     - 271 x 68 um
   * - 7,500 um2
     - 24,073 um2
     - 310 x 78 um

*C* is known only at trial synthesis, which gives the outline that is then
frozen.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The 20 macros form one row across the middle of the strip, in ten pairs that
each face a shared pin channel. For lane *k*, payload macro *k* is mirrored with
its pins east and cache data macro *k* has its pins west. The lane's write data
comes from the north band above the pair and its read data goes to the slot
register bits of that lane in the south band below it. From west to east the
row holds the header pair, the cache request and response pair, then lanes 0
to 7, so the header slots load lanes 0 and 1 close to their macros. Pair
backs stand within 0.1 um of each other: each macro moves into its channel by
less than one M5 pitch until its pin edge lies on an M5 track, because a via
dropped on a pin between tracks reaches the end of the macro's own M4 supply
rail (run r04).

The macros take 10 x 8.36 + 9 x 8.36 + 6.08 = 164.9 um of the row. With ten
channels of width *c* and about 10 um of edge margin the row needs

.. math::

   W \ge 164.9 + 10\,c + 10

A channel carries about 290 vertical wires, the 64-bit write and read data
of both macros and their addresses, enables and clocks. M3, M5 and M7 give
about 64 vertical tracks per micrometre (pitches of 36, 48 and 64 nm), so
6 um gives about 380 tracks, of which about three quarters are usable after
pin access and vias. That sets the floor of 6 um. The plan is 8 um (a 245 um
row), which needs *W* of at least 255 um, and so a cell area of at least
3,430 um2. At 6 um the row needs 235 um and a cell area of at least
2,150 um2. At the two example outlines the widest channel that fits is
9.6 um and 13.5 um. The fit is checked at trial synthesis, before the outline
is frozen. If it fails, the floorplan is redesigned, never the utilization.
Channel rows are too short for the stock tap placement and get their taps by
script.

Bands
~~~~~

The row is 33.6 um tall, which leaves bands of (*H* - 33.6) / 2 above and
below it before halos, about 17 um at the smaller outline and 22 um at the
larger. The north band holds the mesh port registers, each lane's above its
pair, and the table and io queue control over the header and cache pairs and
lanes 0 to 3, about 146 um of band. The south band holds the slot register,
each lane's below its pair, with the arbiter and credit counters at the west
under the sideband and credit pins. APB, segment, memory test sequencer and
synchronizers sit at the west end.

The table alone is about 2,100 um2 of cells. Over 146 um of band that is a
local density of about 85% at the 17 um band and 65% at the 22 um band. If the
frozen outline leaves the table's region above about 70%, the row is placed
south of the middle, since the south band holds far fewer cells. That is
decided in the floorplan run record with the measured areas.

Pins
~~~~

Mesh pins for lane *k* are on the north edge above pair *k* and slot pins for
lane *k* on the south edge below it, so no lane wire runs along the strip.
Sideband and credit pins are on the south edge at the west. APB, segment and
scan pins are on the west edge. ``clk`` and ``rst_n`` enter at the middle of the
north edge. The long nets are the read address, read enable and lane select
from the arbiter to all ten pairs, about 250 um, and they leave registers in
the cycle before the read.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The macro clock pins take a branch of their own, built to arrive ahead of the
registers that launch into and capture from each macro: about 30 ps at FF in
the 1.2 GHz grade, 60 ps in releases 1.0 and 1.1. Each macro needs 55 ps of
derated hold plus 8 ps of hold uncertainty, and with the launching register
clocked later by the advance, its own clock-to-output covers the rest. That saves a hold
buffer on each of about 1,600 timed macro inputs and gives the read path the
same margin.

The advance is a difference of insertion delays and scales with the corner.
Hold into the macros is judged at FF, so the advance is set there; at SS it
is about 1.7 times the FF figure, which the read path gains and two kinds of
path lose: the paths into the macros and the enable check of each macro's
two clock gates, whose clock is the macro's. At 833 ps the advance must
therefore lie between about 7 ps at FF (hold into the macros) and about
52 ps at FF (the gate enable check at SS, which release 1.1's 60 ps would
miss by about 12 ps). It is targeted at 30 ps at FF with a tolerance of
10 ps, and the clock-tree stage stops both when the advance at FF leaves that
band and when the gate enable check at SS keeps less than 20 ps (see The
1.2 GHz grade).

Each macro clock pin is measured against its own registers: for the write
clock those that launch into the write enable, address and data pins, for
the read clock those that launch into the read enable and address pins and
those that capture the read data. These are the paths whose hold and setup
the advance moves. Up to release 2.0.1 the reference was every register
within 10 um of the macro. On release 2.0.1's tree the two differ by -2.5 to
+2.6 ps a pin at FF, and the new reference reads 29.0 to 40.4 ps where the
old one read 30.3 to 38.0 ps. The tolerance therefore grew from 8 to 10 ps,
and the tree is asked for -60 ps at SS in place of -63 ps, which gave 30.6 to
37.1 ps on the same placement (the flow settings give the trials).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A register gate's enable is checked at the gate's clock pin, which the tree
reaches ahead of the gate's flops by the gate's own subtree. Clocks are ideal
at placement, so there the placement stage sets each gate's clock pin early
by an estimate of that subtree, from the gate's flop count and the spread of
its flops, and reads the enable slack with it by gate class (table, io
ingress, cache ingress, statistics, APB, other). The estimate rests on
release 2.0.1's routed tree, whose leaf buffers drive about 30 flops in
36 ps and whose whole tree reaches 9,098 flops in 240 ps at SS. A gate of
46 table flops a few microns apart is estimated at about 74 ps, and one of
512 port flops across the strip at about 165 ps. The placement stage also
moves each gate to the centre of its flops before legalization.

The clock-tree stage then times the built subtrees and stops when a register
gate's enable keeps less than 20 ps at SS, the macro gates' own least, or
when a gated table leaf lies more than 15 ps from the decision registers
(the eligibility, choice and select registers of the table) at SS, because
the table lines launch into the one-cycle compare. It reports the insertion
of gated and ungated leaves by unit at SS and FF and each gate's subtree
against its estimate. Hold at FF on the paths between gated and ungated
flops is reported in func, mbist and shift on the routed database. In shift
the report holds the scan flops' own scan enable pins at 1 and leaves the
gates' test enable free, because OpenSTA passes no rising edge through a
gate whose test enable is held at 1 and would leave its flops untimed.

Spare cells
~~~~~~~~~~~

From release 2.2 the base layers carry spare cells, so that a late change
of function can be made with new metal and via masks alone. They stand in
groups of one mix, all RVT and all of cells that the design already uses:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - for
   * - ``SDFHx1``
     - 2
     - a register, stitched into a chain of its clock when it is used
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - inversion, and repeaters or a port buffer on an ECO net
   * - ``AO21x1``, ``AOI22x1``, ``OAI21x1``
     - 1 each
     - read multiplexer terms and enables
   * - ``XOR2x1``
     - 1
     - compares and parity
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's input ties

A group is two abutting rows of 3.7 um, 1.92 um2 of cells. Every input, the
flops' clock, data and scan pins included, is tied through its own group's
tie cells, never to a rail, and every output is left open. Each tie drives
16 pins. Liberty and the SDC set no fanout limit on ASAP7, so one tie of
each kind is enough. The flops' clock pins are tied low, which keeps them
out of the clock tree and draws no clock power. The cells are named
``spare_GROUP_CELL_INDEX`` (``spare_16_BUFx2_1``), and their tie nets
``spare_GROUP_low`` and ``spare_GROUP_high``.

The groups stand on a grid over the standard-cell area, at about 18 um in
each direction. The area falls into fourteen regions: the south band
(286.2 x 17.9 um between the core edge and the macro halos), the north band
(286.2 x 18.0 um), the ten channels of the macro row (about 5.9 x 35.6 um
between halos) and its west and east ends (19.7 x 35.6 um). Each region is
divided into cells of about the pitch along each side, rounded and at least
one, with a group at the centre of each:

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - pitch
   * - south and north bands
     - 16 each
     - 17.9 um along the band
   * - 10 channels, west and east ends
     - 2 each
     - 17.8 um up the row
   * - all
     - 56
     - 

That gives 896 cells and 107.8 um2, about 2.1% of the placed cells, and
raises the starting utilization of the frozen outline by 0.005. The
farthest flop from the centre of its nearest group is 19.1 um (Manhattan)
at the spare stage and 18.6 um after detailed placement, against the plan's
25 um. The west end's groups lie within about 18 um of
the APB and segment pins, because an input that no logic reads, such as
``apb_wdata[2]``, has no port buffer, and an ECO that starts to read one
needs a spare buffer near its pin.

The spare stage runs after the chains are stitched, since the stitch stage
stops on a scan flop with no clock of a scan domain, and before detailed
placement. For each grid point it queries the rows within 2 um for a
two-row span that no fixed cell, tap or macro halo takes, and chooses the
one that overlaps the fewest globally placed cells, then the nearest. The
spares are fixed there, so legalization moves only the design's cells. The
spare gates, ties and tie nets are ``dont_touch``. The spare flops cannot
be, because the tree builder stops on a ``dont_touch`` flop, so every later
stage checks by name against the spare table that no spare moved, was
resized or was removed. The table (``releases/spares_2.2.csv``) gives each
spare's group, cell, place and tie nets for an ECO to read.

The spare flops are in no chain, and the chain lengths are release 2.1's.
The project's scan checks, which count every scan flop, exempt exactly the
spares in the table, and an unchained design flop or a spare missing from
the table still fails them.

An ECO that uses spares writes its own table, release 2.2's columns and a
last one, ``use``: empty for a spare that stays unused, ``eco`` for one
that the ECO connected. From then on a used spare is a design cell. A used
spare flop must be in a chain of its own clock like any other register,
and the scan checks exempt only the spares left. The chain stitching log
is release 2.2's, so a chain may be longer than the log by exactly the used
spare flops that it holds. Release 2.2.1 uses 14 spares, two of them flops:

.. list-table::
   :header-rows: 1

   * - spare flop
     - register
     - clock
     - chain
     - between
   * - ``spare_16_SDFHx1_0``
     - ``request_control_value[2]``
     - ``apb_clk``
     - 1, 49 flops
     - ``u_apb_regs.request_control_value[1]`` and ``[0]``
   * - ``spare_06_SDFHx1_1``
     - ``pause``
     - ``clk``
     - 10, 506 flops
     - ``u_conflict_table.write_staged_hits[38]`` and ``[17]``

The other 110 spare flops stay in no chain.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry only power, and the block's supply pins
are its M9 straps. The grid is M1 and M2 rails, M5 and M6 straps, with M5
straps over every macro at its M4 rail pitch, then M7 to M9.

The static drop is held to 3% per rail, VDD and VSS each. Sign-off counts each
macro's Liberty power on the workload plus the specification's 2.85 mW at
1.2 GHz (2.5 mW at 1.0625 GHz in releases 1.0 and 1.1), so the grid over the
row is sized for that sum. The Liberty charges 1.345 pJ on both edges of both
clock pins. An ungated macro at 1.2 GHz would take
4 x 1.345 pJ x 1.2 GHz = 6.5 mW of clock power alone, or 9.3 mW with the
2.85 mW, about three times what the row was planned for. Each wrapper therefore
gates ``wclk`` and ``rclk`` with its write and read enables, and a macro draws
clock power only in the cycles in which it is written or read. The flow's own
drop analysis checks the grid at the floorplan, and sign-off measures the
drop on the routed block. Both figures rest on the macros' typical-only
Liberty and are estimates.

Timing budgets
--------------

Every core path has 833 - 28 = 805 ps after the setup uncertainty (913 ps
at 941 ps in releases 1.0 and 1.1). Cell and
wire delays carry a 5% late derate and the macro figures 10%, since the
macros have typical views only. A register's clock-to-output is about 90 ps
at SS with a few fF of load, or 95 ps derated, and its setup is under 25 ps.
The figures below are estimates until the trial-synthesis and placement run
records give timed ones.

.. list-table::
   :header-rows: 1
   :widths: 30 48 11 11

   * - path
     - terms (ps)
     - total
     - slack
   * - macro read to slot register
     - access 218 x 1.10 = 240, lane multiplexer and wire 150, setup 25
     - 415
     - 390
   * - table compare to decision register
     - clock-to-output 95, compare 450 (46 bits fanned out to 64
       comparators, reduce, youngest-match select), wire over 150 um 100,
       setup 25
     - 670
     - 135
   * - arbiter to read address register
     - clock-to-output 95, choice and address 500, setup 25
     - 620
     - 185
   * - read address register to the far pair
     - clock-to-output 95, wire over 250 um 200, macro setup 50 x 1.10 = 55,
       macro clock advance at SS 52
     - 402
     - 403
   * - mesh port to port register
     - 833 - 333.2 budget - 28
     - 471.8 available
     -
   * - mesh ready and slot register to the port
     - 833 - 333.2 - 28 for ready, 833 - 374.85 - 28 for the slot
     - 471.8 and 430.2 available
     -

The read path does not count the macro clock advance, which adds about 52 ps
at SS. At depth 48 the compare fans out to 96 comparators and the reduce grows
by one level, so the compare slack at the chosen depth has to be read from
the trial-synthesis run. APB and segment paths have 10 ns - 5 ns and
20 ns - 10 ns against their port budgets and are not critical.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

Release 2.0 serves a chip whose mesh stop and link layer run at 1.2 GHz.
Its core period is 1 / 1.2 GHz = 833.3 ps, given to the picosecond as
833 ps; everything else in the requirements stands: the function and its
8-cycle latency, 0.95 slots per cycle, APB at 100 MHz, TCK at 50 MHz, shift
at 100 MHz, 28 ps and 8 ps of uncertainty, 5% OCV, SS for setup, SS and FF
for hold, and the Vt, IR, scan and memory-test limits. The block keeps
release 1.1's outline, ports, pins, pin order and M9 supply straps.

The neighbours' timing moves with their clock, so the port budgets are kept
as the released grade's shares of the period: 376 of 941 ps is 40% and
423 of 941 ps is 45%. At 833 ps the mesh channels get 0.40 x 833 =
333.2 ps and the link slot and credits 0.45 x 833 = 374.85 ps. The SDC
writes them as these products of the core period, never as rounded
figures: 333 ps would be 0.2 ps short of 40%. APB and the segment keep
5 ns and 10 ns, and the crossing and reset bounds are one core period,
833 ps.

The macros' power for the drop scales with the clock, from 2.5 mW at
1.0625 GHz to 2.85 mW at 1.2 GHz (2.5 x 1.2 / 1.0625 = 2.82, rounded up in
the limits).

The macro clock advance is re-derived between two bounds (see Macro clock
advance): at least about 7 ps at FF, so that the launching register's
clock-to-output at FF covers the macro's 63 ps of hold, and at most about
52 ps at FF, where the gate enable check at SS, which scales r09's +96.1 ps
at 941 ps with an SS advance of about 113 ps to about -12 ps at 833 ps,
comes back to zero. 30 ps at FF sits in the middle, with about 52 ps at
SS; the tolerance of 8 ps at FF keeps the SS figure within about 14 ps of
its target, and the stage's own check of the gate enable slack at SS
catches a tree that is later than that.

SLVT cells are allowed on up to 25% of the cells and the compare logic may
be placed next to the port registers, in that order, where a placed run at
833 ps shows a path that needs them; RTL changes come last and keep the
block cycle for cycle identical at its ports. The run records say which were
used: r10 (first placement) and r12 (the release run).

Flop and chain estimates
------------------------

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - group
     - depth 32
     - depth 48
   * - mesh port registers, ready and credit return registers
     - about 1,300
     - about 1,300
   * - table write side (46 line bits, valid, wait and index per entry)
     - 1,696
     - 2,592
   * - table request side (the same, plus a 6-bit GO wait)
     - 1,888
     - 2,880
   * - io ordering waits (64 entries of wait and index)
     - 384
     - 448
   * - slot register
     - 545
     - 545
   * - memory test and segment
     - about 600
     - about 600
   * - queues, arbiter, credit counters, registers
     - about 1,000
     - about 1,000
   * - total
     - about 7,400
     - about 9,400

About 120 of these flops are in the apb_clk and tdr_tck domains, each with a
chain of its own. The 18 core chains then hold about 405 flops each at depth
32 and about 515 at depth 48, inside the limit of 600 at either end of the
legal range. SLVT cells stay under 25% of all cells, and LVT is free.

Conflict table depth
--------------------

``CONFLICT_ENTRIES`` is a parameter of ``lahr_orb`` with a legal range of 16
to 48. Trial synthesis counts the cells at 32 and at one other legal depth,
which gives the cells per entry, and the depth is set to the legal value
whose count comes nearest the estimate of 50,000 cells. That depth stands
only if the workload run still reaches 0.95 slots per cycle with it, and
otherwise the nearest deeper value that does is taken. Every entry serves
the function, since the depth bounds the posted writes and cache requests in
flight before the mesh stop sees backpressure.

Trial synthesis gave 30,798 cells at 32 entries and 39,822 at 48, about 560
cells per entry pair, so even the deepest legal table leaves the block some
10,000 cells under the estimate. The depth is therefore set to 48, the legal
value nearest 50,000 cells, and the workload run still sends 1.000 slots per
cycle at that depth. The figures and the placed timing at both depths are in
the trial-synthesis run record (r01 and r02 in ``runs/``).

The frozen netlist therefore sits below the estimate. Synthesis gives about
39,900 cells with the table at 48 entries a side, the top of its range, and
the placed and routed block has about 50,200 with its clock tree, port
buffers and hold buffers. The estimate was made before the units were
written, and the table, the ingress queues and the memory test are what the
function asks for at the depths given here. No logic is added or removed to
reach a size.
