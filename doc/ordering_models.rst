Ordering models
===============

The ordering rules of the block (*Lahr-ORB interface*, section "Order at the
link") are model-checked with two Murphi models in ``models/``, checked by
Rumur. Both run at the smallest size at which requests collide: two conflict
table entries a side and two cache lines. ``make model`` runs them outside CI,
first clean and then with each planted fault, and fails unless every clean
model passes and every fault variant gives a counterexample. It builds in
``build/models/`` and writes ``build/models/summary.txt``.

Message model
-------------

``models/orb_messages.m`` moves one message per step. It holds the write side
and request side of the conflict table as two rings, one non-posted place, one
completion place, and a ring of two cache responses. Its steps are the
arrival of each message kind, the arbiter's choice of a queue head, the
departure of the last slot of a posted write or cache request (which frees its
table entry), and the mesh stop ceasing to send. The state of every free entry
is left undefined.

The waits are the planned ones. A non-posted request or completion stores the
write-side index of the youngest posted write that has not yet been chosen,
with a wait bit, and the choice pulse of that write clears it. A cache request
stores the youngest matching write-side entry with a hold bit, cleared by that
entry's free pulse, and the index of the youngest response still in the block
with a GO wait bit, cleared by that response's choice pulse. A posted write
holds behind the youngest matching request-side entry in the same way.

Each message also carries a record, kept apart from the design's waits, of the
older messages that the rules order it behind. Choosing a message with any of
them still unchosen is an error, so rules 1 to 3 are checked directly.
Invariants check that every entry is valid exactly inside its ring, that a
hold names a live entry of the other side, that no two entries hold each
other, that a GO wait names a response in the block, and that an io request
with no older posted write left is not held. The liveness property asks that
from every state, once the mesh stops sending, a state with the block empty
can be reached, so every message leaves once credits return. A cover asks for
five posted writes chosen past one stalled non-posted request, more than the
model's count range of four, and it is reached.

Pipeline model
--------------

``models/orb_pipeline.m`` has one rule, the clock. Each firing is one core
cycle of the whole block, with the io port (nothing, a posted write to either
line, or a non-posted request), the cache request port (nothing or either
line), the cache response port and the arbiter's choice all chosen freely.
The state is the three port registers, both table sides with their hold bits
and indices, the posted and request queues (the `queued` flag of each entry),
the non-posted place with its wait bit and index, the response ring, and the
slot pipeline: the pending data slot of a posted write, the select stage and
the read stage.

Within one cycle the model does, in this order:

* the free pulse of the slot in the read stage, whose slot register loads at
  the end of the cycle,
* the arbiter's choice from the registered wait bits, and its choice pulses,
* release of every hold that names the freed index,
* the compare of each port register against the other side, leaving out the
  entry freed in this cycle and counting the io port register for a cache
  request, then the table, queue and wait writes,
* the port registers capturing this cycle's transfers.

A posted write (always with data) is chosen in cycle 2, its data slot is
issued in cycle 3 and its entry is freed in cycle 5. A cache request is freed
in cycle 4. The ready of each port is a function of the registered state, so
it stands for the registered ready bit. The same checks as in the message
model apply, and an assertion checks that a table index is never written while
its last slot is still to be read. Covers confirm that the cases of the plan
are reached: an index freed and taken in one cycle on each side, a compare
that leaves out an entry freed in its cycle (both directions), a posted write
and a cache request to one line in one cycle, and a cache request that waits
on a posted write taking the freed index.

Results
-------

Figures are from ``make model`` with 4 threads. Each verifier is compiled with
``-O2 -mcx16``. The time of a passing run is mostly Rumur's liveness proof,
which runs after the search.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - result
     - states
     - seconds
   * - messages
     - clean
     - pass
     - 936,608
     - 22
   * - messages
     - fault 1
     - violation
     - 434
     - 0.0
   * - messages
     - fault 2
     - violation
     - 517
     - 0.0
   * - messages
     - fault 3
     - violation
     - 13,238
     - 0.0
   * - pipeline
     - clean
     - pass
     - 899,728
     - 228
   * - pipeline
     - fault 1
     - violation
     - 9,674
     - 0.1
   * - pipeline
     - fault 2
     - violation
     - 25,204
     - 0.2
   * - pipeline
     - fault 3
     - violation
     - 8,521
     - 0.1
   * - pipeline
     - fault 4
     - violation
     - 1,836
     - 0.0

The pipeline model is near the five-minute limit. If it grows, the response
ring is the first thing to cut to one place.

Counterexamples
---------------

The clean models found no violation. Each planted fault, set by the constant
``FAULT`` at the top of its model, gave the counterexample below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - counterexample
     - bench test
   * - messages 1: the io ordering wait compares a posted count (modulo 4,
       half-range compare) instead of an index and wait bit
     - A non-posted request arrives with no posted write pending and stalls.
       Two posted writes pass it, the chosen count moves two past its
       recorded count, and the compare reads "not yet" with no older write
       left. The invariant fails at 434 states. With that invariant removed,
       the liveness property fails after the full search (6.6 million states,
       202 s): once posted traffic stops the request never leaves.
     - ``+test=ordering``: 200 posted writes pass a read stalled by zero
       non-posted credits, then the read leaves.
   * - messages 2: no GO wait
     - A cache response arrives, then a cache request, and the request is
       chosen first.
     - ``+test=go_order`` with the response channel starved of credits.
   * - messages 3: a cache request holds behind the oldest matching posted
       write instead of the youngest
     - Two posted writes to one line are pending, and a cache request to that
       line holds on the first. The first leaves and frees its entry, and the
       request is chosen ahead of the second.
     - ``+test=conflict``: two posted writes to one line ahead of a cache
       request to it, the posted channel slowed by credits.
   * - pipeline 1: a hold is released by reading the named entry's valid bit
     - Request A (line 0) arrives in cycle 1, takes request entry 0 and is
       chosen in cycle 3, while posted write W and request B (both line 0)
       arrive. In cycle 4 W holds on entry 0 (chosen, not yet freed), B holds
       on W, and request C (line 0) arrives. In cycle 5 entry 0 is freed and
       given to C in the same cycle, and C holds on W. The valid bit of entry
       0 never falls, so W now waits on C and C on W.
     - ``+test=conflict``: a full write side with cache requests held on its
       first and last entries, whose indices are freed one at a time and
       taken again by new writes.
   * - pipeline 2: an entry freed in the compare cycle stays in the compare
     - Request A (line 0) is chosen in cycle 3 and freed in cycle 5. Posted
       write W to line 0 is compared in cycle 5, matches the entry being
       freed, and stores a hold after the pulse has passed.
     - ``+test=conflict``: a request compared in the cycle its match is
       freed, in both directions.
   * - pipeline 3: a cache request ignores a match on the io port register
     - A cache request to line 0 is pending when a posted write and a second
       cache request to line 0 arrive in the same cycle. The second request,
       held by nothing, is chosen right after the first, before the posted
       write.
     - ``+test=conflict``: same-cycle arrival on both sides, posted write
       first.
   * - pipeline 4: the GO wait ignores a response in its port register
     - A cache response and a cache request arrive in the same cycle. The
       request records no GO wait and is chosen first.
     - ``+test=go_order``: response and request in one cycle, response
       channel without credits.

Decisions
---------

The plan left these points open, and the models fix them as follows.

* A wait bit (io ordering or GO) is set only if the youngest older posted
  write or response has not yet been chosen. One chosen in the compare cycle
  is not waited on, by the same rule as a freed table entry. Otherwise a
  non-posted request could wait for the choice pulse of a later owner of the
  index and hang once posted traffic stops.
* A conflict hold lasts until the free pulse, so a cache request also holds
  behind a matching posted write that has been chosen but whose data slot has
  not been loaded yet.
* A posted write ignores a match on the cache request port register, since it
  is the older. A cache request that matches the io port register holds on
  the index that write takes, which counts as the youngest match.
* The model's ready for a table side counts the free pulses of slots already
  past the arbiter (read and select stages), because nothing after the
  arbiter stalls. This is the most permissive ready that is safe, and it is
  what makes an index freed and taken in one cycle reachable at two entries.
  An RTL ready that counts fewer frees is covered, because the mesh may
  always hold back.
* The non-posted place and a response line are freed when chosen. A response
  in the port register takes the ring tail left after this cycle's choice,
  and a GO wait on it names that index.
* The arbiter is a free choice among eligible heads, or none. That covers
  round robin and every pattern of credit starvation, so credits are not
  counted. The liveness property then reads "once credits return".

What the models leave out
-------------------------

Both models leave out the cache data channel, which no rule holds, the
credit counters and their three-cycle return path, slot contents, resets,
memory test and the registers. The message model has one non-posted place and
one completion place. The pipeline model leaves out completions, which use
the same wait as non-posted requests, posted writes without data and
non-posted requests with data, and it checks store data only through the rule
that an index is not written before its last slot is read. Neither model
checks the round robin order itself, only that the order rules hold under any
choice. The table depth is two, not 32.
