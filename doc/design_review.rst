Lahr-ORB design review
======================

The plan was reviewed by working concrete cases through it and recomputing
its budgets, and each fault below was shown with its failing case. Rows R1 to
R14 come from the first review of the plan and S1 to S6 from the second.
The specification carries every fix. A row names the bench run (by its
plusargs), the model or the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A posted write is compared in the cycle in which the matching cache
       request's entry is freed. Its wait names an index whose pulse has just
       passed, so it waits for the next owner of that index and deadlocks if
       that owner wants the same line. The same holds the other way round.
     - serious
     - An entry freed in the compare cycle is left out of that compare. A
       match on the other side's port register still counts.
     - ``models/orb_pipeline.m``, ``+test=conflict``
   * - R2
     - After the core reset that follows a memory test, the credit counters
       are zero while the link layer still counts its credits as held by the
       block, so nothing is ever sent again.
     - serious
     - ``link_credit_init`` is high through the core reset. The link layer
       drops its record while it is high and returns its whole allowance
       after it falls.
     - ``+test=credits``, ``+test=reset_core``, ``+test=bist``
   * - R3
     - March elements run back to back, so the last write of one element and
       the first read of the next meet on one line at one edge, and good
       macros fail.
     - serious
     - One idle cycle after each element. The macro model stops the test on
       a read and write of one line at one edge.
     - ``+test=bist``, ``+test=bist_faults``
   * - R4
     - A second run reads the first run's done, still held in the
       synchronizer, together with cleared fail bits, and reports a false
       pass.
     - serious
     - Done belongs to the run started by the latest rise of start and falls
       with start. Fail bits are captured only with the synchronized done.
       This replaced the run toggle when S2 was fixed.
     - ``+test=bist``, ``+test=bist_faults``
   * - R5
     - A non-posted request that records a posted count stalls without credit
       while more posted writes pass it than the counter can hold, and then
       never leaves.
     - serious
     - The request stores the index of the youngest older posted write, and
       that write's choice pulse clears the wait.
     - ``models/orb_messages.m``, ``+test=ordering``
   * - R6
     - A reset falls between edges while valid and ready are high. The mesh
       stop counts a transfer that the block then drops. The same holds for
       ``apb_ready``.
     - serious
     - Every ready is gated by its domain's reset. After S5 the gate uses the
       synchronously asserted reset.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R7
     - A short core reset during an APB write clears the acknowledge while
       the APB side still holds the request, so the core serves the access
       twice.
     - serious
     - After its reset each side waits for the other side's signal low, and
       the core-in-reset flag ends the pending access with ``apb_slverr``.
     - ``+test=apb``
   * - R8
     - With the cell area still unknown, a 52% outline can be as narrow as
       270 um, and a row of 20 macros with 12 um channels (285 um) does not
       fit.
     - serious
     - Channels are sized from the outline, planned at 8 um and never under
       6 um. The fit is checked before the outline is frozen.
     - run r01 (244.9 um row in a 268.9 um core), run r02 (286.2 um core)
   * - R9
     - With 2.5 mW added to Liberty power that charges 1.345 pJ per clock
       edge, an ungated macro counts about 8 mW, and the row draws about
       three times the planned current.
     - serious
     - Each wrapper gates ``wclk`` and ``rclk`` with its enables, and the grid
       over the row is sized for Liberty power plus 2.5 mW.
     - run r01 (2.15% at the floorplan), sign-off ir in run r05 (0.86%)
   * - R10
     - Setting the table depth to come nearest 50,000 cells could pick a
       depth for its size alone.
     - not accepted as stated
     - The requirements make the depth the sizing choice, and every entry
       serves the function. The workload must still reach 0.95 slots per
       cycle at the chosen depth.
     - ``+test=workload`` (1.000 slots per cycle at 48 entries), run r02
   * - R11
     - The table's cells (about 2,100 um2) do not fit in the band over the
       header and cache pairs alone (about 1,225 um2).
     - minor
     - The table spreads over those pairs and lanes 0 to 3, and the compare
       budget includes 100 ps of wire.
     - run r01 (the table's flops spread north and south of the row and
       met timing without a region), run r05 (setup +50.2 ps routed)
   * - R12
     - Holding ``scan_en`` at 1 in the flow stops the timer at the clock gates,
       so shift paths behind them are left unrepaired.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only
       the sign-off modes hold them.
     - sign-off slack in ``shift`` mode in run r05 (hold +10.4 ps at FF)
   * - R13
     - A start detector that resets to 0 sees start still at 1 after the core
       reset that follows a run, and starts another run.
     - minor
     - After a core reset the core must see start low before it takes a
       rise.
     - ``+test=bist``
   * - R14
     - A macro clock advance of 60 ps set at SS shrinks to about 36 ps at FF,
       where hold into the macros is judged.
     - minor
     - The advance is set at FF.
     - sign-off slack at FF in run r05 (hold +10.4 ps), run r04 (macro
       clocks 62.7 to 68.0 ps early at FF), per-macro slack table
   * - S1
     - The device asks for line A. The mesh sends GO-E for A and then a snoop
       to A. The response channel has no credit, so the snoop leaves first,
       the device answers invalid and the host gives A to a second owner.
     - serious
     - Each cache request waits for the youngest response transferred before
       it or in the same cycle, cleared by that response's choice pulse.
     - ``models/orb_messages.m``, ``models/orb_pipeline.m``,
       ``+test=go_order``
   * - S2
     - With start left at 1 after a run and a core reset, a segment reset
       clears the start toggle, the core sees a change, and a run starts in
       live traffic.
     - serious
     - Start is a level. Only a rise seen by the core starts a run, and a
       fall only clears done.
     - ``+test=reset_tdr``
   * - S3
     - The mesh stop decides from last cycle's ready. A non-posted request
       loaded for the next cycle finds its ready low and, held on the port,
       blocks every posted write behind it.
     - serious
     - None in the block. The interface lets the mesh stop withdraw or change
       a request that was not taken, so it replaces the stalled request by a
       posted write.
     - ``+test=ordering``
   * - S4
     - The write of one address goes in at the edge that reads the next, so a
       coupling fault in which a rising write of one line sets a bit of the
       next line is never seen.
     - serious
     - Read-then-write elements take two cycles per address, and the next
       address is read only after the write. A run stays under 1,400
       cycles.
     - ``+test=bist_faults``
   * - S5
     - An asynchronously asserted reset changes ready inside the mesh stop's
       setup window and reaches synchronous reset inputs at different edges,
       so a partly cleared slot can leave with valid high.
     - serious
     - Each reset synchronizer is followed by two plain flops in its domain,
       whose output drives the synchronous resets. The ready, slot and
       credit-init registers clear on the first of the two, so no output is
       gated by a reset net.
     - reset reach check (``make check-reset``: a reset port reaches only its
       synchronizer stages, and the check fails on a netlist that gates ready
       with one), ``+test=reset_core``, ``+test=reset_apb``,
       ``+test=reset_tdr``
   * - S6
     - The memory test select is held constant in every mode, so its switch
       is never timed. At a run start the first write can reach a macro
       before the select has, and a good macro fails.
     - serious
     - The select rises 4 cycles after traffic stops, and an 8-cycle settle
       counter then keeps every macro enable low. The flow's constraints time
       the select path as an 8-cycle multicycle, and assertions check the
       test enables (``orb_mbist``) and the functional ones (``lahr_orb``).
     - both assertions in every bench run, the select paths in the flow's
       placed timing (run r03)

Changes after the RTL freeze
----------------------------

The RTL was frozen for release 1.0. A change after that is made as an ECO on
the routed database of the release, and its plan gets the same review. The
table below holds the change request C1 and the five cases, E1 to E5, that
the review of its plan found.

C1 came from the scan shift check of release 1.0's final netlist, which
reported 1,098 same-edge read and write collisions in the macro models and a
simulator exit code of 1. Each macro's write and read clock gate took
``scan_en`` as its test enable, so in shift all 20 macros were clocked every
cycle with enables, addresses and data that come from scan flops, and in
each capture pulse a macro whose loaded enable was 1 was written at a random
address. On a tester that writes random data into the arrays, adds the shift
power of 20 register files, and makes same-address read and write
collisions in a two-port register file.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - In scan shift every macro is clocked each cycle with enables from scan
       flops, so the arrays take random writes and two-port collisions, and
       the shift power includes all 20 register files.
     - serious
     - Release 1.1: while ``test_mode`` is 1 every macro enable is forced low
       before its clock gate and the macro, and the clock gates' test
       enable is tied low. ``test_mode`` alone is used, since it is 1 in
       both shift and capture and is static in every timed mode, while
       ``scan_en`` is 0 in capture.
     - ``+test=scan_idle``, the scan shift check of the final netlist
       (``make check-scan``), run r09
   * - E1
     - A capture pulse (``scan_en`` at 0, ``test_mode`` at 1) clocks a macro
       whose loaded enable is 1, so a fix that gates on ``scan_en`` alone
       still writes the macro once per pattern.
     - serious
     - The gating uses ``test_mode``. The bench run and the scan check both
       pulse capture clocks and watch every macro clock and enable pin.
     - ``+test=scan_idle``, ``make check-scan`` (capture pulse, 40 clock
       and 40 enable pins watched)
   * - E2
     - The ECO's start database is rebuilt by make. If any frozen input has
       changed, the rebuilt database is not release 1.0's and the ECO is
       made on another layout.
     - serious
     - ``make eco`` compares the rebuilt final DEF with the SHA-256 of
       release 1.0's, recorded in the repository, and stops on a
       difference. The RTL and test change is a patch applied to a copy.
     - ``make eco``, run r09
   * - E3
     - The router moves wires of untouched nets and the clock trunks during
       an ECO route, and the sign-off's frozen check of the clock tree
       compares its cells, places and sinks but not its wiring.
     - serious
     - The ECO routes in a scratch session where every other net is special
       and only an obstruction, and splices the new wires into the start
       DEF. A DEF comparison lists every net whose wiring changed and must
       equal the changed-net list.
     - ``eco/def_diff.py`` in ``make eco``, the frozen figures in the
       ECO's sign-off goals, run r09
   * - E4
     - A scan check whose pin names match nothing watches nothing and
       passes.
     - moderate
     - The watched pins are found in the netlist, counted and printed, and
       the check fails unless all 40 clock and 40 enable pins are found.
     - ``make check-scan``
   * - E5
     - DRC window coverage counted over draws of another GDS makes the
       changed windows look checked.
     - moderate
     - Each draw's folder is bound to the checksum of the GDS it ran on,
       and only draws of the same GDS count. Every window that the ECO
       touched must be among them.
     - ``runs/drc_windows.py`` with the ECO's touched windows, run r09

Release 1.1's ECO scripts (``eco/``) and ``make eco`` stand at its commit
60119c9; main rebuilds release 1.1 with ``make release-1.1``, which exports
that commit and runs its ``make eco`` there.

Release 2.0, the 1.2 GHz grade
------------------------------

The plan of the grade (the architecture, Release 2.0) was reviewed the same
way, and G1 to G4 are its cases. The runs named are r10 (first placement at
833 ps) and r12 (the release run of the grade, whose layout is byte for
byte that of its first clean run r11).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Folding release 1.1 into ``rtl/`` and ``tb/`` makes ``make eco``
       rebuild release 1.0 from RTL that already holds the test-mode gating,
       so its DEF checksum differs and the start stops; with release 1.1's
       bench at ``tb/``, ``eco/change.patch`` is refused as already applied.
       Release 1.1's final DEF is then never built, the grade's frozen start
       is missing, and only a prefix of its checksum is recorded. SDC and
       flow settings edited for 833 ps break release 1.0 the same way.
     - serious
     - Each release is rebuilt from its own commit, exported into
       ``build/release-VERSION/src`` with ``git archive`` and built there by
       that commit's make; its final DEF is checked against a SHA-256
       recorded on main in ``releases/``. Release 1.1's full checksum
       (``2fb93559...``) was taken from r09's clean rebuild and matched by
       the export. A clone without the commits stops with a plain message.
       ``design.json`` is folded too; the ECO scripts leave main.
     - ``make release-1.0`` and ``make release-1.1`` (both matched their
       checksums; release 1.1 again in r12's clean clone), the frozen check
       of r12 with release 1.1's rebuilt DEF as its start
   * - G2
     - A mesh budget written as 333 ps is 0.2 ps short of 40% of 833 ps, so
       the sign-off's budget item fails on every mesh port.
     - minor
     - The SDC writes the budgets as ``0.40 * $core_period`` and
       ``0.45 * $core_period`` (333.2 and 374.85 ps); the Liberty read-back
       uses the same products.
     - the sign-off's sdc item of r12, ``make views`` (Liberty and SDC
       read-backs) of r12
   * - G3
     - The clock-tree stage accepts an advance within 15 ps of its target at
       FF; the SS advance moves about 1.7 times as much, so a tree 10 ps late
       at FF moves the SS clock-gate check by about 17 ps, to about -29 ps,
       unseen by the stage.
     - minor
     - Target 30 ps at FF with a tolerance of 8 ps, and the stage also stops
       when the macro clock gates' enable check at SS keeps less than 20 ps
       (``flow/cts.tcl``).
     - the clock-tree stage log of r12 (advance 30.3 to 38.0 ps at FF, gate
       enable slack 50.0 ps at SS; ``tools/logs/cts.txt``), the clock
       gating class of the path classes (+150.6 ps at SS, ``runs/r11_paths.rst``)
   * - G4
     - Listing duplicated line-address registers under ``[[retimed]]`` leaves
       the compare they feed to random runs, which never make a 46-bit match,
       so a miswired copy passes.
     - minor
     - Duplicated registers get no exception, since the rtl check proves
       clones; only registers that synthesis itself moves are listed. The
       grade needed no duplication and synthesis moves no register, so the
       configuration has no ``[[retimed]]`` entry.
     - the sign-off's rtl and equiv items of r12

Found in the runs of the grade
------------------------------

One fault of the bench came out of the grade's runs rather than the review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - ``+test=credits`` reads ``CREDITS0`` 20 core cycles after the mesh
       ready bits rise, but the core side serves only from the fourth or
       fifth ``apb_clk`` edge after ``rst_n`` rises. At 833 ps the read's
       setup phase comes about 5 ns before that edge and ends with
       ``apb_slverr`` (r12: ``BENCH FAIL at 221.300 ns``). The block is right,
       and any wait counted in core cycles races the asynchronous
       ``apb_clk``.
     - serious
     - Before the first core-side access after a core reset, each run polls
       ``STATUS`` until bit 0 reads 0, after the third ``apb_clk`` edge since
       ``rst_n`` fell and for at most 8 reads. The wait stands at the seven
       places where such an access was timed in core cycles. The interface
       and the integration notes give the bound in ``apb_clk`` edges.
     - r15, the sign-off of release 2.0.1 under the corrected bench, now
       the locked one (SIGNOFF PASS in ``make signoff`` and the release run,
       bench 17 of 17, gatesim 24 of 24); before it, the period sweep of r13
       (release 2.0's bench fails the credits run at 0.75 to 0.83 ns, main's
       passes all 384 runs) and the twelve runs at 833 and 941 ps

Release 2.1: clock gating of the registers
------------------------------------------

The review of the plan for release 2.1 found four faults before the first
run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The first targets (96.0 mW on the workload, 13.5 mW idle) did not
       follow from the per-register gains: with the mesh port registers
       ungated and an 8-bit rule that left out the 5- and 6-bit wait and go
       indexes and wait lines, 5.92 mW was left against 5.89 mW needed, and
       idle would end near 14.4 mW.
     - serious
     - Fields of one entry on one enable share a gate (a request line and
       its go index take one gate of 51 flops), a gate serves at least 4
       flops, and the targets were derived again from the listed gates plus
       the leaf nets behind them: at most 95.0 mW on the workload and
       13.0 mW idle. The first is a goal of the sign-off, the second the
       idle check that ``make signoff`` runs.
     - r19, the release run: the sign-off's power and the power split of
       the release with its per-register tables
   * - P2
     - Gate enables read at placement with ideal clocks look better than
       they are after the tree, by the gate's subtree (about 100 ps for one
       gate of 512 flops), so a gate kept on the placed figure could fail
       after the tree, and taking it out is an RTL change and a new layout.
     - serious
     - At placement each register gate's clock pin gets a latency of minus
       its estimated subtree, the clock-tree stage stops on any register
       gate enable under 20 ps at SS, and the mesh port registers stay
       ungated.
     - r16 (placed enable slack +130.8 ps) and r17 (+97.1 ps at the tree),
       with ``make check-clock-tree`` and its bad settings
   * - P3
     - The macro clock advance was measured against every register within
       10 um of a macro, and gated table lines beside the macros would move
       that reference and stop the stage.
     - minor
     - The advance is measured against the registers that launch into and
       capture from each macro, and the macro clock latency was derived
       again on the gated tree: -57 ps at SS, for 30.4 to 39.3 ps at FF.
     - r17's clock-tree stage; the per-macro slack table and hold at FF of
       r19
   * - P4
     - The power split's scripts accepted only release 2.0's DEF checksum,
       filed every clock gate as a macro gate and found enabled flops by
       synthesis names, which gated flops lose.
     - minor
     - The DEF checksum is an input recorded per release, register gates
       and their buffers are classes of their own, gated flops are found by
       tracing the clock, and each change has a bad case (``make
       power-cases``). r14's tables come out byte for byte on release
       2.0.1's database.
     - the bad cases and r14's tables written again (r14's record, Scripts
       for later releases); the power split of r19

Releases 2.2 and 2.2.1: spare cells and a metal-only change
-----------------------------------------------------------

The review of the plan for the spare cells of release 2.2 and the link
pause of release 2.2.1 found five faults before the first run. K3 to K5
concern the metal-only change itself and are covered in release 2.2.1
(runs r23 and r24).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - 112 spare ``SDFHx1`` with tied clocks (120 in the plan's count):
       placed before the chain stitch, they stop it on a scan flop with no
       clock of a scan domain; placed after, the chain check, the floorplan
       and scan check, the chain file writer and its read-back count them as
       unchained scan flops and fail.
     - serious
     - The spares are placed after the stitch, and the four scan checks
       exempt exactly the spares of the generated spare table. An unchained
       design flop or a spare missing from the table still fails each of
       them.
     - the scan checks and their bad cases in ``make ci`` and ``make
       signoff`` of r22
   * - K2
     - ``dont_touch`` on every spare: the tree builder stops on a
       ``dont_touch`` flop, so the flow would end at the clock tree.
     - serious
     - ``dont_touch`` on the spare gates, ties and tie nets only. Every
       stage after the spare stage checks by name against the spare table
       that no spare moved, was resized or was removed.
     - the clock-tree stage log and the spare check after each stage of
       r21 and r22, fill included
   * - K3
     - A new flop clocked by the gate of the register beside it: beside
       ``core_read_data`` a core reset never clears ``pause``, and beside
       ``slot_count`` a write of ``pause`` = 0 while paused never lands.
     - serious
     - An ECO flop takes a leaf whose gate opens whenever it loads or
       resets: ``pause`` an ungated leaf of ``clk``, the APB-side bit the
       gate of the request fields.
     - release 2.2.1's bench: ``reset_core`` resets the core in a pause and
       reads ``CONTROL`` as 3, ``credits`` writes ``pause`` = 0 with no slot
       moving; copies with ``pause`` on either gate fail those runs (the
       verification plan's Release 2.2.1); the gate-level runs from random
       starts and all ones, and the equivalence of the routed netlist with
       the synthesized copy, in r23 and r24
   * - K4
     - ``apb_wdata[2]`` is unread in release 2.2 and has no port buffer, and
       the matching paths of bits 0 and 1 were the worst hold paths of
       release 2.1's placement; a bare wire to a spare flop fails the
       electrical check and misses hold.
     - serious
     - Spare groups within reach of the west edge's pins (about 18 um in
       release 2.2), one spare ``BUFx2`` as the port buffer and one kept for
       hold, and hold at FF read on the ECO's extracted routes before
       sign-off.
     - the spare grid of r20 for the groups; in r23 and r24 group 40's two
       ``BUFx2`` in series (the pin is at the north-west corner, 13 um from
       the group), the sign-off's electrical check, and hold at FF of +12.1
       ps on the ECO's extracted routes
   * - K5
     - An incremental route of the changed nets with M6 to M9 frozen moves
       neighbours and clock trunks, and lowering the top layer stops at old
       guides, so either the route stops or the frozen layers change.
     - serious
     - The changed nets are routed in a scratch session from release 2.2's
       DEF with every other net special, on M2 to M5, and spliced into the
       patched DEF; the M6 to M9 shapes are compared before sign-off.
     - r23's route record (36 nets on M2 to M5, 0 router violations,
       ``check_wiring`` 0, one net trimmed with its upper wires kept), the
       comparison of 43,592 upper shapes by ``eco/upper_layers.py``, and
       the ``[frozen]`` layers of release 2.2.1's sign-off in r23 and r24

Release 2.2.2: fail bits through a core reset
---------------------------------------------

F1 was found on release 2.2.1 and is covered in release 2.2.2 (run r26).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A core reset clears ``done`` and every fail bit at the same ``clk``
       edge, while the segment's synchronized ``done`` still reads 1 for two
       ``tdr_tck`` edges. A capture in that window reads ``done`` as 1 with
       fail bits 0, so a failed macro passes.
     - serious
     - The fail flops leave the core reset, and only a run start clears
       them. Release 2.2.2 makes this change on release 2.2.1's layout by
       tying the reset input of each fail flop's gate high on a spare tie
       cell.
     - the memory test reset bench, which release 2.2.1's RTL and routed
       netlist fail; the planted fault of release 2.2.2's sign-off
