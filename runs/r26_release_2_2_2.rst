r26: release 2.2.2, the fail bits kept through a core reset
===========================================================

Release 2.2.2 is commit 74f5b74: release 2.2.1 with the memory test's fail
flops taken out of the core reset, made as a metal-only ECO on release
2.2.1's routed database. This record has the fault and its test, the ECO in
a working build on main, and ``make signoff RUN=r26 SIGNOFF_ARGS=--record``
from a clean clone of 74f5b74 with ``build/`` linked to a new, empty
folder, an empty ``HOME``, the locked limits beside the clone and 8
threads, followed by the release run of release 2.2.2's configuration on
the same build.

The fault
---------

``orb_mbist`` cleared ``bist_done`` and the 20 collars' ``fail`` flops at
the same ``clk`` edge of a core reset. ``orb_tdr`` takes ``done`` through a
two-flop synchronizer on ``tdr_tck`` and captures the fail bits ANDed with
the synchronized ``done``, so for two ``tdr_tck`` edges after the core
entered reset a capture read ``done`` as 1 with fail bits that had already
cleared. A fall of ``start`` is safe, because it clears ``done`` alone, and
the fail bits clear only at the next rise, at least one full scan later.

The fix leaves the fail flops out of the core reset (``eco/fail_hold.patch``
on the patched copy of release 2.2.1, applied by ``eco/source.py`` after
``eco/change.patch``). A run start clears them through the command stream,
as before. The APB side's two qualified crossings already hold their data
this way (the request fields and ``core_read_data`` are in no reset), so the
fail bits were the only such case.

The test
--------

``tests/bist_reset_tb.sv`` is a bench top of its own, built from the locked
bench's components. With a stuck bit planted on macro 3 by its plusargs, it
runs the memory test eight times, checks that the first capture with
``done`` 1 shows exactly fail bit 3, and then lets ``rst_n`` fall 2.5, 9,
15, 19, 23, 29, 35 or 41 ns ahead of the next capture edge (9 and 29 ns are
1 ns after a falling ``tdr_tck`` edge), which puts that capture in the
first or second ``tdr_tck`` cycle after the core has entered reset.

On release 2.2.1's patched copy (``make bench-bist-reset-case``), in the
four-state simulator and in Verilator alike, every one of the eight
captures failed:

.. code-block:: text

   BENCH FAIL at 3673.700 ns: capture at 3193.700 ns, 2.5 ns after rst_n fell, read done 1 with fail 00000, expected 00008
   BENCH FAIL at 6973.700 ns: capture at 6493.700 ns, 9.0 ns after rst_n fell, read done 1 with fail 00000, expected 00008
   ...
   bist_reset: 8 of 8 captures after a core reset read done 1

On release 2.2.2's copy (``make bench-bist-reset``) each of those captures
read ``done 1 fail 00008`` and the run ended ``BENCH PASS`` in both
simulators, in under a second each. Without the planted fault the bench
stops at its first run (``done 1 captured with fail 00000, expected
00008``), so it notices a missing fault too. No lead read ``done`` as 0 in
either copy, so the window is reached at every lead.

The ECO in a working build
--------------------------

On main, ``make eco2 THREADS=8`` started from release 2.2.1's final
database, which ``make eco`` had rebuilt and checked against its recorded
checksum (``696588409f907fdb...``). Each fail flop's next state in the
routed netlist is ``AND3`` of the core reset's complement (a buffered copy
from ``u_core_reset.reset_out``'s ``QN``), the clear's complement and the
hold or set term. ``eco/fail_hold.tcl`` finds the input that reaches the
reset flop through buffers and an even number of inverters (pin ``A`` on 19
gates, ``B`` on one) and moves it to the tie-high net of the nearest spare
group, 1.1 to 6.5 um away. 20 pins went to 9 tie nets, and no cell was
added, moved or resized.

The first tries routed badly in two places, and each was mended in the
scripts before the run below:

* With every reset net trimmed, the scratch route kept two M2 spacing
  violations for 34 rounds, at two gates whose tied pin sits 54 nm from a
  neighbour's access. The trim had left a stub of the reset net over the
  tied pin, held by its via patch, so the tie had to reach the pin on the
  neighbour's track. ``eco/trim.py`` now lets a patch go with the stub that
  it lies on, and the ECO routes again whole every changed net without
  wires above M5, as release 2.2.1's did. Both violations went.
* ``net3616`` runs to its two fail gates by an M6 jog, which is frozen.
  Trimmed back to the jog, its M5 landing alone broke M5's minimum area.
  ``eco/trim.py`` now keeps a wire that lands on a frozen via. Release
  2.2.1's trimmed DEF is byte for byte the same with both changes.

``net3616``'s branch to those two gates now serves no pin: the M6 jog, the
M5 and M4 wires to it and the kept M5 wire end nowhere, 10 dead ends by
the router's wiring check. The sign-off's routing check passes it (no open,
short or rule violation), and the branch adds a few femtofarads to a reset
net. No other net has a dead end.

The final counts of the working build:

.. code-block:: text

   changed nets: 17, 11 routed again, 6 trimmed: net2490 net2527 net2758 net2802 net3560 net3616
   tie cells used: 9
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   Verdict: EQUIVALENT (exit 0) ... (6 s)
   Verdict: NOT-EQUIVALENT (exit 1) (inverter at link_credit_init, as expected)
   nets with other connections: 17, as the ECO script lists them
   nets rerouted: 17, as the ECO script lists them
   PASS the frozen layers are unchanged, net by net
   spare table: 23 spares used, as releases/spares_2.2.2.csv lists them

The masks that change are M1 (via pads), V1 to V4 and M2 to M5, as in
release 2.2.1: 131 um of new wire on M2 to M5. The final DEF is
``9b73035cd01d9a4b...`` and the GDS ``c9690d19f3b3dc39...``.

As a bad case for the equivalence check, release 2.2.1's routed netlist was
first compared with the synthesized copy of release 2.2.2. The checker ran
out of its budget after 491 s with no verdict (``INCONCLUSIVE``), so the
recipes use release 2.2.1's inverted-port case instead, and the difference
between the two releases is shown by the bench alone.

The full sign-off of ``signoff/lahr_orb_1200_eco2.toml`` on that working
build passed every check but the record, which had no row for the new
configuration yet, in 1,073 s. The sign-off's bench check does not run an
extra bench, so the planted fault ``tests/faults/fail_flops_reset.patch``
names the project's own ``make bench-bist-reset`` as its test; with
``fails = "bench"`` it was not caught.

make signoff
------------

From a clean clone of 74f5b74 in a folder beside the locked limits,
``make signoff RUN=r26 SIGNOFF_ARGS=--record THREADS=8`` exited 0 in 5,409
s. It rebuilt release 1.1 from its own commit, built release 2.2 from
main's flow and signed it off (``SIGNOFF PASS lahr_orb_1200: 29 passed``,
the lock compared), rebuilt release 2.2 from its own commit, made release
2.2.1's ECO and signed it off (``SIGNOFF PASS lahr_orb_1200_eco: 29
passed``), each with its project checks, views, power split and idle check
(12.621 and 12.624 mW). ``make signoff-eco2`` then made release 2.2.2's ECO
on release 2.2.1's checked database and signed it off:

.. code-block:: text

   the ECO's start is release 2.2.1's final layout
   changed nets: 17, 11 routed again, 6 trimmed: net2490 net2527 net2758 net2802 net3560 net3616
   tie cells used: 9
   [INFO DRT-9903] check_drc: 0 violations.
   spare table: 23 spares used, 14 of them by earlier ECOs
   Verdict: EQUIVALENT (exit 0) ...
   Verdict: NOT-EQUIVALENT (exit 1) (inverter at link_credit_init, as expected)
   nets with other connections: 17, as the ECO script lists them
   nets rerouted: 17, as the ECO script lists them
   PASS the frozen layers are unchanged, net by net
   spare table: 23 spares used, as releases/spares_2.2.2.csv lists them

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 127 s
   PASS  slack        60 of 60 items passed, 192 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  bench        17 of 17 items passed, 568 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  faults       1 of 1 items passed, 36 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lahr_orb_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The final DEF is ``9b73035cd01d9a4b...`` and the GDS ``c9690d19f3b3dc39...``,
byte for byte the working build's. The memory test reset bench and every
project check of release 2.2.2's build passed, and every bad case was
refused:

.. code-block:: text

   poppy bist_reset 2.2.2: pass
   verilator bist_reset 2.2.2: pass
   BENCH FAIL at 3673.700 ns: capture at 3193.700 ns, 2.5 ns after rst_n fell, read done 1 with fail 00000, expected 00008 (release 2.2.1, as expected)
   poppy bist_reset on release 2.2.2's routed netlist: pass
   BENCH FAIL at 3673.700 ns: capture at 3193.700 ns, 2.5 ns after rst_n fell, read done 1 with fail 00000, expected 00008 (release 2.2.1's routed netlist, as expected)
   final utilization 0.590: cells 6938.0, taps 121.7, macros 5017.8 um2
   RESET REACH PASS
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/eco2/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 2 s
   spares: 896 in the table, 23 of them used and held as design cells (2 scan flops: spare_06_SDFHx1_1, spare_16_SDFHx1_0), 110 scan flops in no chain and exempted from the chains
   chain file: 20 chains, lengths 25 49 505 505 505 505 505 505 505 505 506 505 505 505 505 505 505 505 505 505, longest 506, 9165 flops listed
   ABSTRACT PORTS PASS
   CHAIN FILE PASS
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   PASS release 2.2.2 idles at 12.619 mW without the macro adder (build/eco2/power/tables.rst), within the limit of 13 mW

The four-state reset check passes with the fail flops out of the reset,
because it watches the control outputs, and the segment ANDs the unknown
fail bits with the synchronized ``done``, which is 0 after reset. The
per-macro slack table (``doc/macro_slack.rst``) has 120 figures, the least
+99.4 ps, and the memory test results page is r26's. The sign-off's
figures are in ``runs/r26_signoff_figures.json`` (written by
``runs/signoff_excerpt.py``) and the power split in
``runs/r26_power_tables.rst`` (written by ``runs/power_split.py``).

Before and after
----------------

Release 2.2.1 from r24's ``make signoff``, release 2.2.2 from this run's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2.1
     - release 2.2.2
   * - setup at SS / TT / FF, func and mbist (ps)
     - +38.3 / +186.0 / +248.9
     - +38.5 / +186.0 / +249.4
   * - setup at SS in shift (ps)
     - +162.1
     - +162.1
   * - hold at SS / FF (ps)
     - +34.1 / +9.2
     - +34.1 / +9.2
   * - power on the workload (mW)
     - 93.28, clock 6.03
     - 93.28, clock 6.03
   * - idle, macro adder out (mW)
     - 12.62
     - 12.62
   * - placed cells, spare cells used
     - 42,599, 14
     - 42,599, 23 (9 of them tie cells)
   * - cells of the synthesized copy
     - 29,964
     - 29,886
   * - scan flops in chains, longest chain
     - 9,165, 506
     - 9,165, 506
   * - clk insertion and skew at SS (ps)
     - 247.1, 24.4
     - 247.1, 24.4
   * - static drop
     - 0.74%
     - 0.74%
   * - routed wire length
     - 329.0 mm
     - 329.0 mm

The worst setup path at SS is still ``bist_mode`` through release 2.2.1's
grant gate. The ties take the core reset off 20 gates, which gains 0.1 ps
there and 0.5 ps at FF, and the synthesized copy is 78 cells smaller
because its fail flops have no reset term. Nothing else moves.

DRC windows
-----------

The deck draws 47 of the die's 232 windows of 10 um a run. 17 draws were
made on release 2.2.2's GDS (``c9690d19f3b3dc39...``, the working build's,
byte for byte this run's): the working build's full sign-off and
``signoff run signoff/lahr_orb_1200_eco2.toml --only drc [--seed N]`` for
N from 1 (no seed) to 16. Every one passed with no marker beyond the stock
rules. ``runs/drc_windows.py`` over those 17 drc folders, with this ECO's
list of touched windows, exited 0:

.. code-block:: text

   GDS c9690d19f3b3dc398dd2f03fb7285c723e604343bec4d51c53bc6c592653c348 (--gds build/eco2/final/lahr_orb.gds)
   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 177 drawn over 17 runs of this GDS (76%)
   unchecked windows: 55
   touched windows: 20, checked 20, unchecked 0

All 20 windows that release 2.2.2's wiring touches were drawn. Release
2.2.1's change lies in release 2.2.2's layout too, and the windows
``c0r7``, ``c1r4``, ``c1r5``, ``c1r6``, ``c1r7`` and ``c2r2``, which it
touches, were drawn in none of these 17 draws. Five of them were drawn in
none of r25's 30 draws on release 2.2.1's GDS either (``c1r7`` was, and
release 2.2.2 leaves that window as release 2.2.1 has it), so those five
stay unchecked by the sign-off's deck. The router's ``check_drc`` on the
whole spliced database found 0 violations.

Release run
-----------

In the same clean clone, after ``make signoff``, ``signoff run
signoff/lahr_orb_1200_eco2.toml --release --out
build/signoff/lahr_orb_1200_eco2_release -j 8`` exited 0 in 1,045 s:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Of its items: the lock passed, frozen 13 of 13 against release 2.2.1's
rebuilt final DEF, slack 60 of 60, bench 17 of 17, gate-level simulation
24 of 24, DRC 3 of 3 and goals 16 of 16. Mutants passed with 29 of 30 and,
by the design's bench alone, 17 of 20 in the control draw (survivors 3, 96
and 104, and one proved equivalent). The planted fault was caught by
``make bench-bist-reset`` in the sign-off's copy of the project. The
release run counts no other own check of the project; those ran in ``make
signoff`` above.

Open or unchecked
-----------------

* Five windows that release 2.2.1's wiring touches (``c0r7``, ``c1r4``,
  ``c1r5``, ``c1r6``, ``c2r2``) were drawn by the sign-off's deck in none of
  47 draws over the two releases' GDS, and stay unchecked by it.
* ``net3616`` keeps a branch of its old wiring that ends at no pin (the
  frozen M6 jog with its M5 and M4 wires), 10 dead ends by the router's
  wiring check. The sign-off's routing check passes it.
* The sign-off counts the memory test reset bench only for coverage and
  mutants. Its runs are the project's own: the RTL in both simulators and
  the routed netlists in the four-state simulator from an unknown start,
  at 833 ps, with one planted fault and eight reset leads. The tries at a
  slower core period were not run, and at one the 2.5 ns lead may come
  before the core clears, which would only leave that try short of the
  window.
* The equivalence checker did not decide within its budget that release
  2.2.1's routed netlist differs from release 2.2.2's copy, so that
  difference rests on the bench.
* The configurations of releases 2.2 and 2.2.1 sign off their own layouts
  and so name the fault in the fail bits' crossing reason.
* Release 2.2.1's open items stand: the worst setup path at SS through its
  grant gate (+38.5 ps), the pause checks' one seed a run, the chain
  check's trust in the spare table's use column, the floorplan check not
  run on an ECO's routed DEF, and the power split's name pattern for
  unused spares. Mutants 3, 96 and 104 survive, in neither ECO's logic.
* As in every release, the kit has no antenna rules, the macros' views are
  typical only, and equivalence holds with ``scan_en`` at 0.
