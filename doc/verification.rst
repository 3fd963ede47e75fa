Lahr-ORB verification plan
==========================

We verify Lahr-ORB against the Lahr-ORB interface, which says what is seen at
the ports and registers, and the Lahr-ORB specification, which says how. The
ordering protocol is model-checked before the RTL is written. A
self-checking testbench is written from the specification by someone other
than the RTL's author, and it compares the block with a reference model.
Gate-level, scan and reset checks follow the layout, and coverage and
mutants measure the testbench itself.

No result is given on this page. Measured figures go into the run records
in ``runs/`` and into the sign-off report.

Reference model
---------------

The reference model (``tb/orb_reference_model.sv``) is written from the
interface page alone. It keeps the messages that the block has taken, per
channel and in arrival order, with the waits of the order rules. Since the
order between channels is free except where a rule holds, it does not
predict one slot sequence. Instead it checks every slot that leaves against
the set of messages that may leave next, and it reports a fault for

* a slot whose data, sideband or tag differs from the message it belongs to,
* a message that leaves before one that a rule puts ahead of it,
* a message sent without a credit, or a return counted while
  ``link_credit_init`` is high,
* a transfer accepted while a ready bit should be low,
* a message that never leaves once credits are available, or a latency
  above 8 cycles in an idle block.

The bench does not set ``CONFLICT_ENTRIES``. It finds the table depth by holding
the link's credits and counting accepted posted writes until the posted ready
falls, and checks that the count lies between 16 and 48.

Bench runs
----------

The bench has twelve runs, all under 40 seconds together. Each prints
``BENCH PASS`` or fails with an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``+test=workload``
     - sustained mixed traffic on all six channels with prompt credit
       returns, printing ``FIGURE slots_per_cycle`` over a steady window
       (goal 0.95 or more), and the activity for power
   * - ``+test=ordering``
     - non-posted requests and completions behind older posted writes, 200
       posted writes passing a non-posted request stalled by zero credits, a
       mesh stop that drives valid from last cycle's ready and replaces a
       stalled non-posted request by a posted write
   * - ``+test=conflict``
     - the conflict rule both ways, same-cycle arrival on both sides, a
       request compared in the cycle its match is freed in both directions,
       a full write side whose freed indices are taken again
   * - ``+test=go_order``
     - cache requests behind responses transferred before them or with them,
       with the response channel starved of credits
   * - ``+test=credits``
     - one channel starved while the others go on, ``link_credit_init``,
       re-initialization after a core reset with the whole allowance
       returned
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic with valid and ready high at its
       assertion, no transfer accepted in reset, an access in the first
       cycle after it ends, full-rate traffic afterwards
   * - ``+test=reset_apb``
     - ``apb_rst_n`` alone in mid-traffic and mid-access, an APB access in the
       first cycle after it ends, traffic untouched
   * - ``+test=reset_tdr``
     - ``tdr_rst_n`` alone in mid-traffic and after a run with start left at 1,
       no run started, a segment access in the first cycle after it ends
   * - ``+test=apb``
     - register map, strobes, unmapped addresses, a 4-cycle core reset during
       a core-side write and during a read (``apb_slverr``, never applied
       twice)
   * - ``+test=bist``
     - a run through the TAP-side model with all 20 macros passing, printing
       ``FIGURE bist_cycles`` (at most 40,000, expected under 1,400), a second
       run read through the segment, a core reset with start left at 1,
       full-rate traffic after the core reset
   * - ``+test=bist_faults``
     - a clean first run, then a stuck bit in one macro and a coupling fault
       between adjacent lines of another, with exactly those two fail bits
       set in the second run

Release 1.1 adds one run to the bench of its patched copy (the ECO's patch
in ``eco/``), which makes twelve.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``+test=scan_idle``
     - mixed traffic with every store busy, then 100 at-speed capture cycles
       (``test_mode`` at 1, ``scan_en`` at 0) and three rounds of shift with a
       capture pulse on each clock, all with the mesh still offering; the
       reference model counts every slot whose data shows that a store was
       written or read while ``test_mode`` was high and prints ``FIGURE
       macro_test_mode_events`` (must be 0); then a reset of every domain and
       checked traffic again

The sign-off refuses a bench that reaches inside the design, so this run sees
a store access only through the data at the link port. A clock edge or an
enable at a macro that changes no data is seen by the scan pattern check
below, on the netlist.

The macro models stop a run on a read and write of one line at one edge, and
the assertion in ``orb_mbist`` stops it if any macro enable is high while the
settle counter runs. The TAP-side model drives the segment through a TAP
state machine, as test software would.

From release 2.2 the sign-off also runs a second bench top, the table walk
(``table_line_tb`` in ``tests/table_line_tb.sv``), as an extra bench of the
grade's configuration. It reuses the locked bench's package, mesh stop, link
layer, APB master, TAP-side model and reference model unchanged, so every
check of the reference model above applies, and it has one run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``+seed=1``
     - posted writes and cache requests that get credits only by grant. In
       each of 48 rounds a lone posted write waits without a credit in the
       next write entry, and a cache request on its line, with its credit in
       hand, follows 2 to 5 cycles later and must stay until the write has
       left. Then 48 rounds the other way, a lone cache request in each
       request entry with a posted write behind it. The reference model
       times each of the 96 releases, and ``HOLDS`` must read 96 at the end

Every round takes a fresh line, and the io port register still holds the
previous round's header when the posted write arrives, so an entry that
keeps a stale line lets the younger request leave early. The run takes
about 2,900 core cycles, under a second in Verilator.

From release 2.2.2 a third bench top, the memory test reset bench
(``bist_reset_tb`` in ``tests/bist_reset_tb.sv``), is an extra bench of
release 2.2.2's configuration. It reuses the same components and has one run,
with a stuck bit planted on macro 3 by its plusargs. In each of eight tries
it runs the memory test, checks that the capture that first reads ``done``
as 1 shows exactly fail bit 3, and then lets ``rst_n`` fall 2.5, 9, 15, 19,
23, 29, 35 or 41 ns ahead of the next capture edge, which puts that capture
in the first or the second ``tdr_tck`` cycle after the core has entered
reset. A capture that reads ``done`` as 1 must show fail bit 3, and one
that reads ``done`` as 0 must show no fail bit. The bench also checks that
each capture lands on the edge it planned. It takes about 27 us of simulated
time, under a second in either simulator.

The sign-off counts an extra bench only for coverage and mutants, so the
project runs this one itself: ``make bench-bist-reset`` on release 2.2.2's
patched copy in both simulators, ``make bench-bist-reset-case`` on release
2.2.1's copy, which must fail, and ``make bench-bist-reset-netlists`` on both
routed netlists in the four-state simulator, where release 2.2.2's passes
and release 2.2.1's must fail. The first two run in CI and the third in
``make signoff``. The sign-off's planted fault
(``tests/faults/fail_flops_reset.patch``) puts the fail flops back into the
core reset in a copy of the project and must make ``make bench-bist-reset``
fail.

Models
------

Two Murphi models check the order rules at two entries a side, two lines and
two responses. ``make model`` runs them outside CI, and a model that runs
longer than five minutes is cut down.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - model
     - what it checks
   * - ``models/orb_messages.m``
     - the three io classes, cache requests and responses, the table, credits
       and leaving, one message at a time, for order, the conflict rule, the
       GO rule and deadlock, with any message that a state does not expect
       treated as an error
   * - ``models/orb_pipeline.m``
     - the table, queues and arbiter cycle by cycle, with same-cycle
       arrivals, the freed-entry window and index reuse, for order and
       deadlock

The message model can be built with one of the faulty rules put back (a
count for the io wait, no GO wait), and it must then fail. Every
counterexample becomes a directed sequence in the bench run that covers its
rule, with its inputs in ``tests/cases/``.

The models leave out data and the slot format, credit allowances beyond a
few, more than two entries a side, the memory test and the resets. The
message model does not step cycles, and the pipeline model does not model
the APB or the segment.

After the layout
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - what it does
   * - gate-level simulation
     - every bench run on the synthesized and the final netlist, from three
       random starts and from all ones (sign-off gatesim)
   * - equivalence
     - the final netlist against the synthesized one and against the RTL,
       with scan held off
   * - scan pattern simulation
     - with ``test_mode`` at 1 and all clocks at 10 ns, a full load of the 20
       chains, one capture pulse with ``scan_en`` at 0 and the unload; each
       chain must deliver its pattern after exactly its length (600 or
       below), the capture must change bits, and the 40 macro clock pins and
       40 macro enable pins, found in the netlist and counted, must show no
       edge and no high enable, with no macro collision and exit code 0. On
       the final netlist in ``make signoff``; on release 1.0's placed netlist
       in CI, where the macro part must fail (release 1.0 clocks the macros
       in shift). Bad cases: chain 5 cut, one macro clock gate's test enable
       wired back to ``scan_en``, and one macro write enable tied high. The
       chain walk before it must also refuse a design flop cut out of chain
       5 and, from the spare stage on, a spare table without one spare flop.
       With an ECO's table it must refuse a used spare flop cut out of its
       chain, a table with another used flop marked unused, and a used
       spare flop clocked from ``tdr_tck``
   * - four-state reset check
     - a short simulation in the simulator's four-state mode from an unknown
       start, in which no control output (mesh ready bits,
       ``link_slot_valid``, ``link_slot_sideband``, ``link_credit_init``,
       ``apb_ready``, ``apb_slverr``, ``tdr_tdo``) is unknown once each reset has
       acted, and none becomes unknown after release
   * - per-macro slack table
     - worst setup slack on each macro's read and write paths from the
       ``func`` and ``mbist`` timing reports, all non-negative
   * - memory test results
     - the bench's memory test run on the RTL and the final netlist, and one
       run for each macro with a stuck bit and one with a coupling fault
       planted in its model, each of which must set that macro's fail bit
       alone
   * - hand-off views
     - each view read back by a second tool: the standalone constraints
       against the sign-off's slack, the Liberty models on a top with a
       neighbour register at every port, the abstract against the pin plan,
       the GDS labels and the netlist, and the chain file against a walk of
       the netlist. The chain file's writer must refuse a netlist with a
       design flop cut out of chain 5, its read-back a file that leaves one
       flop out, and both a spare table without one spare flop. With an
       ECO's table the writer must refuse a used spare flop cut out of its
       chain, both a table with another used flop marked unused, and the
       read-back a header that does not name the used spare flops
   * - floorplan and scan targets
     - utilization, keep-outs, pin sides, macro orientation, chains, SLVT
       share and routing layers of the placed design against the
       specification, and from the spare stage on the spare groups against
       their plan: their count and mix, every input on its own group's tie
       nets with every other output open, and the reach from each design
       flop to the nearest group's centre.
       Bad cases: settings that break the plan, a design flop cut out of
       chain 5, a spare table without one spare flop, one group's ties on the
       rails with another group's XOR of another master, and three groups
       taken out
   * - power split and idle power
     - the workload and idle power of the final netlist by unit, clock class
       and macro. The split reads only the final DEF recorded for its
       release, traces every flop's and macro's clock pin back to its clock
       port, and classes each clock gate by what it drives. The idle check
       compares the idle figure, macro adder out, with the release's limit.
       Bad cases: a cut-short power report, a DEF with one cell moved, a
       release with no DEF recorded, a register gate named as a macro gate,
       a flop clocked through an AND gate and release 2.0.1 against
       13.0 mW idle, a spare table whose spares the netlist lacks and a
       spare flop that no table lists, each refused, and a register gate
       whose flops have lost the enable from their names, which must be found

Every scan check counts the scan flops of the netlist and requires each in
exactly one chain, except the spare flops of the spare table (``spares.csv``
of the build, written at the spare stage). A spare that the table does not
list, a row whose instance is missing and a listed spare found in a chain
all fail. The checks of a stage before the spare stage, and of a release
without spares, take no table and so exempt nothing.

An ECO's table has a last column ``use``, and a row whose use is not empty
is a design cell: the table still lists it, but its flop must be in a chain
and a used flop in no chain fails like any design flop. The chain walk and
the chain file compare the chains with release 2.2's stitching log, which
predates the ECO. We allow a chain the log's length plus the used spare
flops found in it, no more, and the walk traces each one's clock through
the tree to its port, which must be the chain's. The floorplan check holds
the pins of a used spare to nothing, since they are the ECO's, but still
counts it in its group's mix. On an ECO's build folder
the checks run with ``BUILD`` set to it and release 2.2's stitching log
copied into its ``logs``.

Coverage and mutants
--------------------

The bench runs must reach 90% of the RTL's lines and branches, and catch 26
of 30 mutants drawn over all modules and 14 of 20 drawn from the control
logic. Mutants count from the first landing whose bench passes, and coverage
from RTL freeze. A surviving mutant is answered with a better test.

The draw at 48 table entries first left 8 survivors over all modules, at
table entries that no run reached, in the ring walk of the freed-entry
window, in the same-cycle port match and in the table's reset. Longer ring
walks in ``+test=conflict``, ``+test=ordering`` and ``+test=go_order``, full
tables at a core reset in ``+test=reset_core`` and the release timing of the
interface page now catch 28 of 30 and 18 of 20. The four survivors cannot be
seen at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test can see it
   * - ``u_mbist.element`` bit 1 inverted while the sequencer waits
     - The bit only flips in cycles without a step, and every run starts at
       element 0 after exactly 8 settle cycles (or none), so it is back at 0
       when the sequence steps. Forcing an odd count would need two start
       updates within about 12 core cycles, and one segment update takes
       about 21.
   * - clock gate test enable stuck at 1
     - The macro writes and reads only with its enable high, so extra clock
       edges change nothing but power.
   * - cache request port register loading every cycle
     - The register is read only in the cycle after a load with valid high.
   * - io payload write during a memory test start
     - The write goes to a line of a message that the run discards. The
       select follows four cycles later, and no chosen slot reads that line.

The register clock gates of release 2.1 moved the draw and left one more
survivor, mutant 106 of the control draw: ``posted_valid`` inverted in the
enable of ``g_write_entry[26].u_line_gate``. Unlike the others, it can be
seen at the ports. Entry 26 then takes the line of whatever the io port
register held in the cycles before its posted write, and not the write's own
line. With that mutant put in by hand, 16 of the 19 posted writes that
``+test=conflict`` stores in entry 26 keep a wrong line, but every cache
request to their line also matches another posted write to the same line,
and the locked bench sees no slot change. The survivor was a gap in the
locked bench's traffic, not a limit of the ports.

From release 2.2 on the table walk catches it. In round 26 the cache request
leaves ahead of the lone posted write on its line, and the reference model
fails the run (``cycle 930: message 54 (channel 3, transferred in cycle
925) leaves before older message 53 (channel 0, transferred in cycle 921)
on the same line``). The round's own hold check, the count of timed
releases (95) and ``HOLDS`` (95) fail with it. With the table walk the function
checks give 100% of 732 lines and 290 branches, and 29 of 30 and 18 of 20
mutants (one more proved equivalent). The survivors are the element bit,
the cache request port register and the io payload write at a memory test
start of the table above.

Note that the sign-off counts an extra bench in the coverage and mutant
checks only, and not in a release run (``--release``), which judges the
locked bench alone, as its notes say. A release run therefore still shows
the locked bench's figures, the same coverage and 29 of 30 and 17 of 20
mutants, with mutant 106 among the survivors. The bench check, too, runs only the locked bench's
twelve runs.

The 1.2 GHz grade
-----------------

Release 2.0 ran the locked bench of release 1.1 unchanged, each of its
twelve runs at ``+period_ns=0.833`` (run r12). Eleven passed on the RTL, on
the synthesized netlist and on the final netlist. ``+test=credits`` failed
at 833 ps and passed at 941 ps, on the same RTL: 20 core cycles after the
mesh ready bits rise it read ``CREDITS0`` over APB, but the APB side leaves
the core reset at the fourth or fifth ``apb_clk`` edge after ``rst_n`` rises
(specification, Reset synchronizer), a time that does not shrink with the
core clock. At 941 ps the read's setup phase started 5 ns after the edge at
which the APB side's core-in-reset flag falls (206.3 ns in the run). At
833 ps it started at 201.3 ns, the RTL sampled the flag still high at
206.3 ns, and the access ended with ``apb_slverr`` (``BENCH FAIL at
221.300 ns: credits: CREDITS0 after reset read ends with apb_slverr``), as
the interface states for an access while the core reset lasts. The bench
was wrong for the grade, not the block, and r12's record keeps that failing
case.

Main's bench corrects it (run r13). Before its first access to a core-side
register after a core reset, a run polls ``STATUS`` until bit 0 reads 0, as
test software does. The poll starts after the third ``apb_clk`` edge since
``rst_n`` fell, when the flag is surely up, and the run fails after 8 reads
with the bit still 1. The wait stands at every place where such an access
followed a reset by core cycles alone: the credits run after power-on and
after its core reset, conflict, workload, reset_core, reset_apb and
scan_idle (the r13 record lists them with the accesses). Every check stays.
Accesses timed in ``apb_clk`` cycles, as in ``+test=apb``, need no wait.

``make period-sweep`` runs all twelve runs at core periods from 0.75 to
1.05 ns in steps of 0.02 ns, in the simulator and in Verilator, on release
2.0's bench and on main's (``runs/period_sweep.rst``). In r13 release 2.0's
bench failed only the credits run, at 0.75 to 0.83 ns, and main's passed
all 384 runs, so no fault of the RTL that depends on the clock ratio
showed. ``make grade-runs`` runs the twelve at 833 and 941 ps, where main's
bench passes all of them in both simulators (``runs/grade_runs.rst``).

On main's bench the sign-off's function checks pass at 833 ps (r13): every
run on the RTL, and on the synthesized and final netlists from three random
starts and from all ones, with coverage of 100% of 711 lines and 307
branches, and 29 of 30 mutants over all modules and 18 of 20 in the control
logic (one more proved equivalent). The three survivors are the element bit,
the cache request port register and the io payload write at a memory test
start of the table above. The grade's locked bench is now main's, so the
lock check passes, and CI's function step runs it with the others. Release
2.0.1 was signed off on this bench in run r15: bench 17 of 17, gatesim 24
of 24, coverage and mutants as above, in ``make signoff`` and in the release
run.

Spare cells
-----------

Release 2.2's spares change no function, so equivalence, the bench, the
reset checks and the scan pattern are release 2.1's and run on the netlists
with the spares in them. What is new is checked in the layout:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - what it does
   * - spare check after each stage
     - every stage from detailed placement to fill compares each spare by
       name with the spare table (master, place, orientation, fixed status
       and every pin's net) and stops on a spare that moved, was resized,
       was removed or is not in the table
   * - spare table
     - ``make check-spare-table`` compares the build's table with the
       committed ``releases/spares_2.2.csv``, and refuses a copy without
       one spare
   * - floorplan and scan check
     - the group count, the mix of each group, the ties and the farthest
       design flop from a group against the specification, with the bad
       cases listed above

Release 2.2.1
-------------

Release 2.2.1 adds ``pause`` (``CONTROL`` bit 2). Its RTL and bench change
is the patch in ``eco/``, applied to a copy of release 2.2's sources, so
main's RTL and the locked bench stay as they are. The bench keeps its twelve
runs, and the pause checks go into four of them.

The reference model learns ``pause`` from the APB port. It needs the cycle
of the core's acknowledge, which is no port, so it takes it from the
handshake timing that the specification gives and the ``apb_clk`` edge at
which the write is answered. From a ``CONTROL`` write's setup phase to its
answer the timing checks wait and the first slots are kept, to be checked
once the acknowledge is known. It then reports a fault for

* a first slot granted in a paused cycle, that is three cycles or more after
  the acknowledge of a write of 1 and less than three after that of the
  write of 0,
* a first slot after a pause on another channel than the one that round
  robin gives after the last channel granted, among those whose head was
  there, held by no rule and had its credit in the cycle that granting
  resumed,
* a wait on an idle link above 8 cycles, with the paused cycles left out.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - pause checks
   * - ``+test=credits``
     - a pause of a full link, whose last slot leaves two or three cycles
       after the acknowledge; returns while paused, read in ``CREDITS``;
       every queue and table side full and every ready bit low; ``pause``
       written to 0 with no slot moving for over a thousand cycles, the
       first slot three cycles after the acknowledge, every message out in
       the model's order
   * - ``+test=reset_core``
     - a core reset during a pause with the mesh still offering, an access
       to ``CONTROL`` in the first cycle after it ends (``apb_slverr`` or
       3), full-rate traffic afterwards and ``CONTROL`` reading 3
   * - ``+test=reset_apb``
     - an APB reset during a pause with a read of ``CONTROL`` pending, the
       first access after it reading 7, nothing sent until ``pause`` is
       written to 0, then a resume as in the credits run
   * - ``+test=apb``
     - ``CONTROL`` written and read back at 0 to 7 with messages offered at
       each value, which wait in the pause and leave after the resume; a
       write without byte 0 that leaves ``pause`` alone; a write of 4
       across a 4-cycle core reset and a write of 7 during a core reset,
       both ending with ``apb_slverr`` and never landing

The workload run is unchanged and measures the slot rate with ``pause`` at 0.

Each broken copy below was made from the patched copy outside the
repository and run through all twelve runs in the simulator and in
Verilator. The patched copy itself passes all twelve in both, and every
broken copy fails the same runs in both, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - broken copy
     - runs that failed
     - first fault
   * - the arbiter ignores ``pause``
     - credits, reset_core, reset_apb, apb
     - a first slot granted while ``pause`` is 1
   * - ``pause`` not cleared by a core reset
     - reset_core, apb, and in the simulator, where the flop starts unknown,
       every run but bist_faults
     - the link idle while messages wait after the reset, ``CONTROL``
       reading 7 (in the simulator mesh ready unknown)
   * - ``pause`` behind the gate of ``core_read_data`` (K3)
     - reset_core
     - the link idle after a core reset in a pause, ``CONTROL`` reading 7
   * - ``pause`` behind a gate on a moving slot, as that of ``slot_count``
       (K3)
     - credits, reset_apb, apb
     - a write of 0 in a pause that never lands, a write of 4 on an idle
       link that never lands
   * - read data bit 2 stuck at 0
     - apb, reset_apb
     - ``CONTROL`` reading 0 for 4, and 3 for 7
   * - the grant blocked one cycle late
     - credits, reset_core, reset_apb, apb
     - a first slot granted in the acknowledge's first cycle
   * - the grant blocked one cycle early
     - credits, reset_apb, apb
     - the first slot after a resume two cycles after the acknowledge, and
       in Verilator's credits run the last slot before a pause one cycle
       early

What is not covered
-------------------

* Metastability itself. The crossings are checked for their structure and
  scheme, not simulated with random resolution.
* ATPG patterns and fault coverage. The scan pattern simulation proves the
  chains and that a capture happens, not the captured values. In release
  1.0 the clock gates pass every clock in shift, so the macros are read and
  written with whatever the scan flops hold; release 1.1 holds them idle.
* Macro pins at the RTL. The bench judges store accesses in test mode by
  the data they carry, so an extra clock edge or a high enable that changes
  no data is seen only by the scan pattern check of the netlist.
* Memory faults other than stuck bits and the one adjacent-line coupling
  fault that the bench plants.
* Spare cells in use. Release 2.2 only places and ties them; the first
  change that uses them is release 2.2.1's.
* A pause write served late, right after a core reset. The reference model
  places the acknowledge by the handshake timing of an armed core side, so
  the runs write ``pause`` only once the core serves at once.
* The end of a pause when the cycle before the acknowledge's first is the
  data cycle of an io request. A grant blocked one cycle early then leaves
  the same slots, so only the resume shows it.
* Table depths other than the one in the RTL. The bench and the models run
  at one depth each.
* The neighbours' timing, the chip's clock balance and the chip's share of
  the IR drop.
* Every timing and power figure that rests on the macros' typical-only
  views. These are estimates.
