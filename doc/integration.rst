Lahr-ORB integration notes
==========================

These notes are those of release 2.2.2, which is the release to
integrate. It is release 2.2 with the link pause (``CONTROL`` bit 2) added
as a change of the metal and via masks up to M5 (release 2.2.1, run r24),
and with the memory test's fail bits kept through a core reset by a second
such change (run r26). Its ports, pins, budgets and base layers are release
2.2's, and its function is release 2.2's with ``pause`` at 0 (Releases
2.2.1 and 2.2.2 below). Release 2.2.1 stays signed off with its own views. Release 2.2, the 1.2 GHz grade with
clock gates on the registers that load rarely and spare cells in its base
layers (run r22), stays signed off with its own views. Its interface is
release 2.1's and release 2.0.1's: the same ports, pins, registers, budgets
and function, cycle for cycle at the ports. Release 2.1 (run r19) stays
signed off with its own views. Release 2.0.1 is release 2.0's layout signed
off under the corrected bench (run r15), with views byte for byte release
2.0's. Where releases 1.0 and 1.1 (1.0625 GHz) differ, the section Grades
below says how.

Lahr-ORB sits in a 4:1 strip between the mesh stop on its north edge and the
link layer on its south edge, one instance per x16 CXL port. It is a flat
hard block with 20 register-file macros inside. Its ports, registers and
order rules are in the Lahr-ORB interface, and the way it works is in the
Lahr-ORB specification. These notes give what the chip must provide and what
the neighbours must meet.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - port
     - frequency
     - source
     - notes
   * - ``clk``
     - 1.2 GHz (833 ps)
     - the chip's core clock, shared with the mesh stop and link layer
       registers
     - enters at the middle of the north edge
   * - ``apb_clk``
     - 100 MHz
     - the host bridge's APB clock
     - asynchronous to the others
   * - ``tdr_tck``
     - 50 MHz
     - TCK of the chip's TAP
     - asynchronous to the others

There are no generated or divided clocks in the block, and every port is
timed against the clock of its own interface at the block's boundary. The
mesh and link budgets are measured from the mean clock arrival at the block's
port registers, so the chip must balance the neighbours' registers to that
arrival, which the block's Liberty view gives as the ``clk`` insertion delay.
In scan shift the tester drives all three clock ports at 100 MHz.

Resets
------

``rst_n``, ``apb_rst_n`` and ``tdr_rst_n`` are active low and may be asserted
and released at any time, in any order. Each is synchronized in its own
domain, and both its assertion and its release take effect at clock edges of
that domain (the second or third edge after the fall, the fourth or fifth
after the rise). A clock must therefore run while its reset is low. A segment
reset from TRST with TCK stopped takes effect only once TCK runs again.

The sequences that matter to the chip are these.

* At power-up, hold all three resets low for at least four edges of each
  clock with the clocks running, because the logic enters reset at the third
  edge at the latest and takes its reset values at the next. Then release
  them in any order. The APB master must not start a transfer before the
  fifth ``apb_clk`` edge after ``apb_rst_n`` rises, because a transfer
  started earlier may never be answered.
* After a memory test run, apply a core reset before any traffic, because the
  run has overwritten every queue. Read the test results first, since the
  core reset clears done, and the fail bits read as 0 without it.
* A core reset, alone or in mid-traffic, loses every message in the block.
  The mesh ready bits stay low for 8 cycles after it ends.
* ``link_credit_init`` is high through every core reset. The link layer must
  drop its record of credits held by the block while it is high and return
  its whole allowance once it falls.
* An APB reset or a segment reset alone leaves traffic alone.
* After a core reset, an access to the core-side registers (``CONTROL``,
  ``CREDITS``, ``SLOTS``, ``HOLDS``) that starts before ``STATUS`` bit 0 falls
  ends with ``apb_slverr``, and one that starts after it is served, as the
  Lahr-ORB interface gives under APB. Software polls ``STATUS`` until bit 0
  reads 0, starting no earlier than the third ``apb_clk`` edge after ``rst_n``
  falls, or repeats an access that ended with ``apb_slverr``. Never time this
  in core cycles, because the bound is set by ``apb_clk`` and stays the same
  when ``clk`` is faster. At 833 ps the testbench's wait of 20 core cycles
  (16.7 ns) fell about 5 ns short.

Port budgets
------------

Budgets are maximum delays outside the block, against the clock edge at the
block's boundary, with a minimum of 0 ps. Inputs are timed as driven by
``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF, which is a receiving
flop and about 40 um of wire in the neighbour.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - interface
     - budget
     - the neighbour must meet
   * - mesh inputs
     - 333.2 ps
     - launch, wire and buffering to the block's pin within 333.2 ps of the
       edge (40% of the core period)
   * - mesh outputs (ready)
     - 333.2 ps
     - from the block's pin to its own register, setup included, within
       333.2 ps
   * - link slot and ``link_credit_init``
     - 374.85 ps
     - from the block's pin to its own register, setup included, within
       374.85 ps (45% of the core period)
   * - ``link_credit_return``
     - 374.85 ps
     - launch and wire to the block's pin within 374.85 ps
   * - APB
     - 5 ns
     - against ``apb_clk`` at the block's boundary
   * - register segment
     - 10 ns
     - against ``tdr_tck`` at the block's boundary
   * - scan
     - 5 ns
     - in shift mode only, against the 10 ns shift clock

Hold is met inside the block for a minimum external delay of 0 ps, so the
neighbours must not launch earlier than their clock edge. ``rst_n``,
``apb_rst_n`` and ``tdr_rst_n`` have no budget in functional use.

Mesh stop
---------

Every ready output is a register, and every mesh input is captured by a
register at the boundary. The mesh stop must

* decide what to present in a cycle from the ready it saw in the previous
  cycle, because ready arrives too late to steer valid in the same cycle,
* count a transfer only in a cycle in which valid and the matching ready are
  both high at the edge, for the io port the ready bit of the header's
  class,
* expect ready to be low for whole stretches (a core reset and the 8 cycles
  after it, a memory test run until the next core reset, an ingress disabled
  in ``CONTROL``, a full queue or table side).

It may withdraw or change a request that was not taken. In particular, a
non-posted request or completion whose ready was low should be replaced by a
posted write when one is waiting. PCIe requires posted writes to pass, and
the device may free non-posted credits only after it receives a posted
write.

Link layer
----------

The block has no backpressure from the link other than credits. The link
layer must

* take a slot in every cycle in which ``link_slot_valid`` is high,
* return credits on ``link_credit_return``, one bit per channel and at most
  one credit per channel per cycle,
* keep its allowance per channel at 255 or below,
* drop its record of the block's credits while ``link_credit_init`` is high,
  since returns in that time are not counted, and return its whole allowance
  as ordinary returns once ``link_credit_init`` falls.

A message is chosen three cycles before its slot leaves, and a return is
usable three cycles after it arrives. For one channel to send every cycle,
its allowance must cover about 6 + *L* messages, where *L* is the link
layer's own cycles from taking a slot to returning its credit.

A core reset can cut an io request with data after its header slot. The
link layer then sees a header slot with ``last`` at 0 and no data slot after
it, and must drop that message once ``link_credit_init`` rises. A memory test
start never cuts a message, because slots already chosen still leave.

Test access
-----------

The register segment is one 22-bit test-data register behind the chip's
TAP, with the recommended test data register interface of IEEE Std
1149.1-2013 (Standard for Test Access Port and Boundary-Scan Architecture).
Bit 0 is ``start``, bit 1 is ``done`` and bits 21:2 are the fail bits of the 20
macros, as the Lahr-ORB interface gives under Register segment. The chip's
TAP provides the instruction that drives ``tdr_select``, drives capture, shift
and update from its controller, and holds ``tdr_rst_n`` low in
Test-Logic-Reset.

Every data-register scan passes Update-DR, and update loads bit 0 into
``start``. Software must therefore shift the value it wants in ``start`` as the
first bit of every scan, because that bit ends in position 0 after 22
shifts. A poll with a 0 there would drop ``start`` and clear ``done``.

A memory test run is driven by test software through the chip's TAP as
below, with ``test_mode`` and ``scan_en`` at 0 throughout. Each
data-register scan is the usual Capture-DR, 22 shifts of Shift-DR
and Update-DR with the segment's instruction in the instruction register, so
that ``tdr_select`` is high. A scan takes about 27 TCK cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - step
     - TAP operation
     - effect in the block
   * - 1
     - load the segment's instruction (Shift-IR, Update-IR)
     - ``tdr_select`` high, the segment sits between TDI and TDO
   * - 2
     - scan in 22 bits with ``start`` at 0
     - ``start`` low, so ``done`` is cleared and the start detector is armed
       even after a core reset
   * - 3
     - scan in 22 bits with ``start`` at 1
     - the core sees the rise 3 to 4 core cycles after Update-DR and starts
       March C- on all 20 macros at once
   * - 4
     - wait, then poll with scans that keep ``start`` at 1
     - the captured bit 1 is ``done``
   * - 5
     - when a poll captures ``done`` at 1, take bits 21:2 of that same scan
     - bit *i* + 2 is the fail bit of macro *i* (1 marks a failed macro)
   * - 6
     - scan in ``start`` at 0, then apply a core reset before any traffic
     - ``done`` clears, the fail bits read as 0 from then on, and the queues
       start empty

The run itself takes about 1,310 core cycles (1.09 us at 833 ps, 1.23 us at
941 ps). The bench measures at most 1,633 core cycles at 833 ps (1,445 at
941 ps) from the Update-DR of step 3 to the first poll that captures
``done`` at 1, which includes the synchronizers and the wait for the next
poll, both of which take the same time at either grade and so more core
cycles at 833 ps (see the memory test results page). Software should
therefore first poll after 1.5 us (75 TCK cycles at 50 MHz) and treat a run
as failed if ``done`` is still 0 after 40,000 core cycles (33.3 us at
833 ps, about 1,670 TCK cycles; 37.6 us and about 1,900 TCK at 941 ps), the
specification's limit for a run.

A reset during a run has these effects.

* A segment reset (``tdr_rst_n`` low, as in Test-Logic-Reset) clears the
  segment and ``start``. The core sees ``start`` fall and clears ``done``, and
  the run in progress finishes, but its result can no longer be read, since
  the fail bits read as 0 unless ``done`` is 1. Software restarts from step
  2.
* A core reset (``rst_n`` low) stops the run and clears ``done``. The fail
  bits keep their values, and a capture reads them as 0 once it reads
  ``done`` as 0. With ``start`` still at 1 the core starts nothing, because
  the start detector waits to see ``start`` low after a core reset. Software
  restarts from step 2.
* Releases 2.2 and 2.2.1 clear the fail bits at a core reset together with
  ``done``, two ``tdr_tck`` edges before the segment's synchronized ``done``
  falls. A capture in that window reads ``done`` as 1 with every fail bit 0,
  a pass. With those releases the chip must hold ``rst_n`` high from step 4
  until the result has been captured, or software must take the result only
  from two scans in a row that both capture ``done`` as 1 with the same fail
  bits. Release 2.2.2 keeps the fail bits through the reset.
* An APB reset does not touch a run.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - shift enable of the scan flops, and from release 2.1 on the test
       enable of the register clock gates
   * - ``test_mode``
     - bypasses the reset synchronizer stages, so each reset port drives its
       domain's reset directly, and holds the 20 macros idle
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains of at most 600 flops

Both ``scan_en`` and ``test_mode`` must be 0 in functional use. Each chain holds
flops of one clock domain (18 for ``clk``, one each for ``apb_clk`` and
``tdr_tck``), and there are no lockup latches. Capture patterns should pulse
one domain's clock at a time, because the domains are timed as
asynchronous. The macros and the synchronizer flops are not on the chains.

While ``test_mode`` is 1 no macro sees a clock edge and no macro enable is
high, in shift and in capture alike, so the macros keep their contents and
draw no clock power. Patterns should treat the macro outputs as unknown.
The tester must keep ``test_mode`` at 0 for the memory test, which would
otherwise find every macro idle. Release 1.0 clocked all 20 macros in every
shift cycle and let a capture pulse write any macro whose enable was 1, and
release 1.1 changed this after the RTL freeze. After scan test, apply all
three resets as at power-up before any traffic or memory test run.

From release 2.1 on, 6,160 of the 9,181 flops sit behind 272 register clock
gates (cell ``ICGx1_ASAP7_75t_R``), whose test enable is ``scan_en``. In
shift every such gate is open, so the chains shift as before. In capture a
gated register takes the capture pulse only where its functional enable is
high, so pattern generation must model the gates, which the scan-inserted
netlist holds as cells. The gates change no port, pin, chain or clock
domain, and the block is the same cycle for cycle at its ports.

The chain file beside the scan-inserted netlist gives, for each chain, its
``scan_in`` and ``scan_out`` ports, its clock, its length and its flops in order
from ``scan_in``, with the polarity of each flop at load and unload (the scan
flops have an inverting output, so most chains invert end to end), and the
settings of ``scan_en`` and ``test_mode`` for shift and capture. Chain 0 holds the
25 flops of ``tdr_tck``, chain 1 the 48 of ``apb_clk``, and chains 2 to 19 hold
505 flops of ``clk`` each.

Pins and keep-outs
------------------

The block is 288.36 x 73.71 um. Its 1,949 signal pins stand on three edges,
one pin a port, as the Lahr-ORB interface gives them by group. The counts
are those that the abstract's read-back found in run r07 and again in run
r12, whose every pin shape equals release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 1,260
     - the mesh channels and their ready outputs, above the macro pairs that
       hold each lane, and ``clk`` and ``rst_n`` at the middle
   * - south
     - M5
     - 552
     - the link slot, its sideband and valid, ``link_credit_return`` and
       ``link_credit_init``
   * - west
     - M4
     - 137
     - APB, the register segment, ``apb_clk``, ``tdr_tck``, their resets,
       the 20 scan chains, ``scan_en`` and ``test_mode``
   * - east
     - none
     - 0
     -

The abstract obstructs each layer from M1 to M9 over the whole block except
that layer's own pin shapes, the M4 and M5 signal pins and the M9 supply
straps. The chip routes nothing over the block, reaches the signal pins from
outside the edge and the straps from above. M8 has no pins and is obstructed
whole. Inside, the macros keep a halo of 1 um, and the macro row stays
5 um from the west and east edges of the core.

Spare cells
-----------

From release 2.2 the block carries 56 groups of spare cells in its base
layers, 896 cells in all, on a grid of about 18 um over the bands and the
macro row's channels and ends (see Spare cells in the specification). Each
group holds two ``SDFHx1``, two each of ``NAND2x1``, ``NOR2x1``, ``INVx1``
and ``BUFx2``, one each of ``AO21x1``, ``AOI22x1``, ``OAI21x1`` and
``XOR2x1``, and its own ``TIEHIx1`` and ``TIELOx1``, to which every input of
the group is tied. Outputs are open, and the spare flops' clocks are tied
low, so the spares draw leakage alone. They change no function, timing view
or pin, and the chip needs to do nothing for them.

A metal-only change uses them as follows:

#. The change is made in the RTL, and a copy with it is synthesized as the
   reference for equivalence.
#. The changed logic is mapped onto the nearest free spares of each type in
   the spare table (``releases/spares_2.2.csv``), which gives each spare's
   group, cell, place and tie nets.
#. Each used input is cut from its tie net and joined to its new net, and
   each used output drives its loads. The base layers stay as they are: no
   cell is added, removed, moved or resized, and fill stays.
#. A spare flop takes a leaf of its own clock whose gate opens whenever the
   flop loads or resets, and is stitched into a chain of that clock next to
   it, so scan stays full.
#. Only the changed nets are routed, on the lower metals, and the masks that
   change are listed with the change. An input that no logic read before,
   such as ``apb_wdata[2]``, has no port buffer, and a spare ``BUFx2`` of the
   west end becomes one.

Release 2.2.1 is such a change (``eco/``, run r23). It used 14 spares of
groups 06, 16, 17 and 40 and left 882, of which 110 are flops, for a later
one. Release 2.2.2 is another (run r26). It ties one input of 20 gates high
on the tie nets of groups 18 to 26, which marks those 9 tie cells used and
leaves every spare gate and flop that release 2.2.1 left.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS: 26 and 27 straps of
1.6 um, running north to south at a pitch of 10.8 um for each net. The
straps underneath are M8 across them at the same pitch, M7 and M6 at 5.4 um, M5 over
the rows and over every macro, and the M1 and M2 rails. M8 and M9 carry only
power over the block, and signals use M1 to M7, so the chip has no free
routing layer over the block. The chip's grid must connect to every M9
strap, from above or by abutment at the edges.

The block holds its own static drop to 3% per rail, measured from its M9
straps on the workload with each macro's Liberty power plus 2.85 mW. The
sign-off of release 2.2 (run r22) reads 0.74% (5.2 mV) at 93.3 mW at
833 ps (release 2.1, run r19: 0.74%, 5.2 mV at 91.6 mW; release 2.0.1, run
r15: 0.87%, 6.1 mV at 101.9 mW; run r07, at 941 ps: 0.86%, 6.0 mV at
90.2 mW), with the supplies ideal at the straps. Idle with the clock
running, release 2.2 draws 12.6 mW besides the macros' flat 57 mW by the
power split of r22 (release 2.1: 11.0 mW, release 2.0.1: 20.4 mW), since
the flops behind register gates see no clock edge while their registers
hold. The spares draw leakage alone. That 3% is the block's share of the
chip's limit. The drop in the
chip's grid down to the straps adds to it, and the chip must budget its own
share so that the sum stays within the chip's limit.

Grades
------

Release 2.0.1 takes release 1.1's place on the chip: the same outline
(288.36 x 73.71 um), the same 1,951 pins with the same shapes, layers and
order, and the same M9 supply straps. The sign-off's frozen check compares
ports, pins, pin order and outline with release 1.1's rebuilt final DEF, and
the abstract's read-back compares every pin shape with it. A chip that used
release 1.1 swaps the abstract and the timing views and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - releases 1.0 and 1.1
     - releases 2.0 and 2.0.1
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 1.2 GHz (833 ps)
   * - mesh budgets
     - 376 ps
     - 333.2 ps (40% of the period)
   * - link budgets
     - 423 ps
     - 374.85 ps (45% of the period)
   * - APB, segment, scan shift
     - 5 ns, 10 ns, 5 ns at 100 MHz
     - the same
   * - macro power counted for the drop
     - 2.5 mW a macro
     - 2.85 mW a macro
   * - macro clock advance at FF
     - about 60 ps
     - about 30 ps
   * - timing views
     - Liberty of each mode at SS and FF at 941 ps
     - Liberty of each mode at SS and FF at 833 ps, with the new insertion
       delay (Hand-off views)
   * - function, ports, registers, scan chains, memory test
     - release 1.1's (release 1.0 clocks the macros in scan test)
     - release 1.1's, cycle for cycle at the ports
   * - outline, pins, straps, abstract
     - the same
     - the same

Release 2.1 takes release 2.0.1's place in the same way: the frozen check
and the abstract's read-back compare it with release 1.1's rebuilt final
DEF, and its ports, pins and function are unchanged. Its timing views differ
from release 2.0.1's because the clock tree does: the insertion delay of
``clk`` is 263.8 ps at SS in the sign-off (release 2.0.1: 238.7 ps), the
skew 22.0 ps and the port registers' spread 12.8 ps, and the macro clock
latency asked of the tree is -57 ps at SS. The port budgets still count
from the mean arrival at the port registers. Hold at FF inside the block
keeps +7.4 ps, the least of any release, so a top whose flat timing of the
block reads hold a few ps worse than the block alone should check release
2.1's hold flat.

Release 2.2 takes release 2.1's place in the same way, with its frozen
check and abstract read-back against release 1.1's rebuilt final DEF. It
adds the spare cells (Spare cells below) and changes nothing at the ports.
Its timing views are new, since the spares moved the placement a little
and the tree was built again: the insertion delay of ``clk`` is 247.1 ps at
SS in the sign-off, the skew 24.4 ps and the port registers' spread 8.2 ps,
and the macro clock latency asked of the tree is -55 ps at SS. Hold at FF
inside the block keeps +9.2 ps. The workload draws 93.27 mW and the block
idles at 12.62 mW besides the macros' flat figure, both up on release 2.1
by the larger buffers of the new tree.

Releases 2.2.1 and 2.2.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2.1 takes release 2.2's place with new masks for M1 to M5 and
the vias V1 to V4 alone. Every cell, the fill, the ports, pins, pin order,
outline, and every shape of M6 to M9 and of the vias above M5 are release
2.2's, as the sign-off's frozen check and ``eco/upper_layers.py`` compare
with release 2.2's rebuilt final DEF. The change connects 14 of the spare
cells (the ECO record of run r23 lists them): two spare flops become the
APB side's copy of ``pause`` and ``pause`` itself, and the gates around
them load it, return it in ``CONTROL`` bit 2 and block the arbiter's choice
while it is 1. ``apb_wdata[2]``, which release 2.2 did not read, now has a
spare ``BUFx2`` as its port buffer.

Software sees a new read-write bit, ``CONTROL`` bit 2, with reset value 0
(Link pause in the Lahr-ORB interface). With ``pause`` at 0 the block
behaves cycle for cycle as release 2.2 at every port. A chip whose software
never writes the bit needs nothing more. Where it pauses the link, the mesh
side backs up through the ready outputs, and the link sees no slot until
``pause`` is written to 0.

The scan chains keep their count of 20. Chain 1 (``apb_clk``) grows from 48
to 49 flops and chain 10 (``clk``) from 505 to 506, and the chain file of
release 2.2.1 lists both new flops under their spare names. The timing views
are new, because the changed nets moved the worst paths: the ECO's new paths
and figures are in its record and in the README's targets table.

Release 2.2.2 takes release 2.2.1's place with new masks for M1 to M5 and
the vias V1 to V4 alone, frozen against release 2.2.1's rebuilt final DEF
in the same way. Its only change of function is in the memory test: a core
reset clears ``done`` and leaves the fail bits as they are, so a capture
that reads ``done`` as 1 always shows that run's fail bits (Resets in the
Lahr-ORB interface, and the reset effects above). Test software written for
release 2.2.1 runs unchanged. The scan chains are release 2.2.1's, and
the views are built again from release 2.2.2's database.

Release 2.0 (commit bdc768d) is not signed off, because its locked bench
raced the asynchronous ``apb_clk`` after a core reset; release 2.0.1 has the
same layout and views and is signed off. Releases 1.0, 1.1, 2.0.1, 2.1,
2.2, 2.2.1 and 2.2.2 are rebuilt from their own commits (``make
release-1.0``, ``make release-1.1``, ``make release-2.0.1``, ``make
release-2.1``, ``make release-2.2``, ``make release-2.2.1``, ``make
release-2.2.2``), each checked against the SHA-256 of its final DEF
recorded in ``releases/``. ``make release-2.2.1`` rebuilds release 2.2 first
and starts the ECO from its checked final database, and ``make
release-2.2.2`` makes release 2.2.1's ECO on it and then its own.

Hand-off views
--------------

Every view is built from a clean checkout by ``make views`` (which
``make signoff`` runs after the sign-off) into ``build/lahr_orb/final/``, and
is read back there by a check of its own. Release 2.2.1's views are built by
the same recipes in a second make whose build folder is the ECO's
(``make signoff-eco``), into ``build/eco/final/``, and release 2.2.2's
likewise (``make signoff-eco2``) into ``build/eco2/final/``.

.. list-table::
   :header-rows: 1
   :widths: 26 36 16 22

   * - view
     - path
     - target
     - read back by
   * - GDS
     - ``lahr_orb.gds``
     - ``make gds``
     - the sign-off's DRC and LVS; its pin labels against the abstract
       and the netlist
   * - scan-inserted netlist
     - ``lahr_orb.v``
     - ``make gds``
     - the sign-off (equivalence, gate-level bench); the scan shift of all
       20 chains in ``make signoff``
   * - scan chain file
     - ``lahr_orb_scan_chains.txt``
     - ``make views``
     - a walk of the netlist from each ``scan_in``
   * - spare table (release 2.2 on)
     - ``releases/spares_2.2.csv``, committed; release 2.2.1's
       ``build/eco/spares.csv`` marks the 14 spares that it uses, and
       release 2.2.2's ``build/eco2/spares.csv`` those and its 9 tie cells
       (committed as ``releases/spares_2.2.1.csv`` and
       ``releases/spares_2.2.2.csv``)
     - the spare stage; the ECO's last step
     - ``make check-spare-table`` against the build's table; the check
       after every later stage against the database; the scan checks of
       release 2.2.1, which hold the used spares as design cells
   * - block abstract (LEF)
     - ``lahr_orb.lef``
     - ``make views``
     - OpenROAD: size, pin edges and layers, supply pins, obstructions,
       and every pin shape, supply straps included, against release 1.1's
       rebuilt final DEF
   * - Liberty
     - ``lahr_orb_MODE_CORNER.lib`` for ``func``, ``mbist`` and ``shift``
       at SS and FF
     - ``make views``
     - OpenSTA, on a top with a neighbour register at every port
   * - parasitics (SPEF)
     - ``lahr_orb.spef``
     - ``make views``
     - the Liberty writer and the per-macro slack table
   * - constraints
     - ``lahr_orb_func.sdc``, ``lahr_orb_mbist.sdc``, ``lahr_orb_shift.sdc``
     - ``make views``
     - OpenSTA, against the sign-off's slack at SS and FF
   * - register segment bit map
     - Register segment in the Lahr-ORB interface
     - none
     - the bench's segment runs
   * - memory test results
     - Memory test results (``doc/bist_results.rst``)
     - ``make views``
     - generated from the bench runs on the RTL and the final netlist
   * - per-macro slack table
     - Macro setup slack (``doc/macro_slack.rst``)
     - ``make signoff``
     - generated from the final netlist and its parasitics

The constraints are standalone. They are written from the final database
after each mode's source in ``sdc/`` is read with the clocks propagated, so
they name no file or helper outside the block, and each port delay is a
number against the register nearest the mean clock arrival of its domain
(``-reference_pin``), which makes the budget hold from the clock edge at the
boundary. The Liberty views are written one corner and one mode per
session, from constraints without the driving cell, so that a view's
clock-to-output is its own corner's.

A chip top that times the block from its Liberty must do the following,
or its figures differ from the block's.

* Propagate its clocks. With ideal clocks the timer takes the model's
  clock-tree delay off every arc, which moved port figures by 45 to 300 ps
  when the read-back was tried so on the database of r06.
* Apply the 5% cell derate of the specification to the block instance. The
  models' delay arcs (clock to output and the clock tree) are written
  without derates, while their setup and hold arcs hold them.
* Add each output pin's capacitance (up to 2.3 fF, the block's own wire to
  the pin) to the load it gives, since the model counts it in its tables.
  Left out, outputs read up to 4.8 ps optimistic on the database of r06.
* In ``func`` and ``mbist``, make the ``scan_out`` ports false paths. The model
  writer drops exceptions given with ``-to``, so those models keep arcs on
  them.
* Read the reset ports' arcs as presence only. Their one-period bound
  without clock latency becomes a setup arc against ``clk`` in the model.

In run r12, and byte for byte in run r15 (release 2.0.1), the models' clock tree paths of ``clk`` (``min_clock_tree_path``
and ``max_clock_tree_path``, rising edge at the smallest input slew of
their tables) run from 161.2 to 237.8 ps at SS and from 95.9 to 143.2 ps at
FF. The port budgets count from the mean arrival at the port registers,
238.7 ps at SS and 141.9 ps at FF in the sign-off, and the read-back clocks
each neighbour at that reference register's edge, 245.6 ps late and
210.6 ps early at SS, 146.8 and 126.9 ps at FF. The ``mbist`` models equal the ``func`` ones,
because the two modes differ only in the case analysis on the memory test
select, which steers paths between registers and the macros, and none from
or to a port.

The macros have typical views only. Every figure of a path into or out of a
macro, the macros' power, the drop and the Liberty arcs that pass a macro
rest on them and are estimates.
