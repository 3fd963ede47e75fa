Lahr-ORB integration notes
==========================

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
     - 1.0625 GHz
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
  them in any order.
* After a memory test run, apply a core reset before any traffic, because the
  run has overwritten every queue. Read the test results first, since the
  core reset clears done and the fail bits.
* A core reset, alone or in mid-traffic, loses every message in the block.
  The mesh ready bits stay low for 8 cycles after it ends.
* ``link_credit_init`` is high through every core reset. The link layer must
  drop its record of credits held by the block while it is high and return
  its whole allowance once it falls.
* An APB reset or a segment reset alone leaves traffic alone.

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
     - 376 ps
     - launch, wire and buffering to the block's pin within 376 ps of the edge
   * - mesh outputs (ready)
     - 376 ps
     - from the block's pin to its own register, setup included, within
       376 ps
   * - link slot and ``link_credit_init``
     - 423 ps
     - from the block's pin to its own register, setup included, within
       423 ps
   * - ``link_credit_return``
     - 423 ps
     - launch and wire to the block's pin within 423 ps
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

A message is chosen two cycles before its slot leaves, and a return is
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

A memory test run goes as follows.

1. Select the segment and scan in 22 bits with ``start`` at 1. The run
   starts when the core sees the rise.
2. Poll with scans that keep ``start`` at 1. A run takes under 1,400 core
   cycles (about 1.3 us, or 66 TCK cycles), so the first or second poll
   normally finds ``done`` at 1.
3. With ``done`` at 1, read the fail bits. Bit *i* + 2 of the scan is the fail
   bit of macro *i*, and a 1 marks a failed macro.
4. Apply a core reset before traffic.

A second run needs ``start`` to fall and rise again. Scan in ``start`` at 0, then
``start`` at 1, and poll as before. A core reset with ``start`` left at 1 starts
nothing, and neither does a segment reset.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - bypasses the reset synchronizer stages, so each reset port drives its
       domain's reset directly
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains of at most 600 flops

Both ``scan_en`` and ``test_mode`` must be 0 in functional use. Each chain holds
flops of one clock domain (18 for ``clk``, one each for ``apb_clk`` and
``tdr_tck``), and there are no lockup latches. Capture patterns should pulse
one domain's clock at a time, because the domains are timed as
asynchronous. The chain order and the domain of each chain come with the
scan-inserted netlist. The macros and the synchronizer flops are not on the
chains.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. M8 and M9 carry only
power over the block, and signals use M1 to M7, so the chip has no free
routing layer over the block. The chip's grid must connect to every M9
strap.

The block holds its own static drop to 3% per rail, measured from its M9
straps on the workload with each macro's Liberty power plus 2.5 mW. That 3%
is the block's share. The drop in the chip's grid down to the straps adds to
it, and the chip must budget its own share so that the sum stays within the
chip's limit.

Hand-off views
--------------

The views are built from a clean checkout by ``make`` into
``build/lahr_orb/final/``.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - view
     - path
     - target
   * - GDS
     - ``lahr_orb.gds``
     - ``make gds``
   * - block abstract (LEF)
     - ``lahr_orb.lef``
     - ``make views``
   * - Liberty, SS and FF
     - ``lahr_orb_SS.lib``, ``lahr_orb_FF.lib``
     - ``make views``
   * - scan-inserted netlist
     - ``lahr_orb.v``
     - ``make gds``
   * - parasitics (SPEF)
     - ``lahr_orb.spef``
     - ``make views``
   * - constraints for ``func``, ``mbist`` and ``shift``
     - ``lahr_orb_func.sdc``, ``lahr_orb_mbist.sdc``, ``lahr_orb_shift.sdc``
       with the files they source
     - ``make views``

The Liberty views are written one corner per session, from constraints
without the driving cell, so that a view's clock-to-output is its own
corner's. No other tool has read the views back yet.

The register segment bit map is the Register segment table of the
Lahr-ORB interface. The memory test results and the per-macro slack table
come with the sign-off run records in ``runs/``. The Liberty and SPEF figures
for paths into and out of the macros rest on their typical-only views and are
estimates.
