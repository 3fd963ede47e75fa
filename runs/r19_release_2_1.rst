r19: release 2.1, clock gates on the registers, signed off
=========================================================

Release 2.1 is commit 48f17fe. It is release 2.0.1's block with 272 clock
gates in the RTL in front of 6,160 of the 9,181 flops (r16), built with the
flow of r17 (the macro clock latency of -57 ps and the route mend) and with
the view read-backs of r18's fix. From a clean clone of 48f17fe, with
``build/`` a link to a new, empty folder and an empty ``HOME``, ``make
signoff RUN=r19 SIGNOFF_ARGS=--record`` rebuilt release 1.1, built release
2.1 to GDS, ran the sign-off of ``signoff/lahr_orb_1200.toml``, the
project's checks, ``make views``, the power split and its idle check. Then
``signoff run signoff/lahr_orb_1200.toml --release`` ran on the same build
with its own output folder and compared the record that the first run
wrote.

**Both runs end SIGNOFF PASS with nothing pending** (``tb/pending`` is
empty), the power goal of at most 95.0 mW met at 91.61 mW, and every
project check of ``make signoff`` passes, the idle check at 10.96 mW
against 13.0 mW among them. The final DEF and GDS are r17's and r18's byte
for byte.

Commands and wall times
-----------------------

Each command ran as ``env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=...
PYTHON_EXE=... HOME= ...``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - step
     - verdict
     - wall time
   * - ``make signoff RUN=r19 SIGNOFF_ARGS=--record`` in the clean clone of
       48f17fe, in all
     - exit 0
     - 3,567 s
   * - of it: ``make release-1.1``, then ``make gds``
     - release 1.1 rebuilt at 60119c9, final DEF as recorded; release 2.1
       to GDS
     - 4.6 and 6.7 min
   * - of it: the sign-off of ``signoff/lahr_orb_1200.toml``
     - SIGNOFF PASS: 29 passed, record written; 5 not applicable
     - 33 min (1,982 s to its last timed check)
   * - of it: the project's checks, ``make views``, the power split and the
       idle check
     - all pass, each bad case refused
     - about 15 min
   * - ``signoff run signoff/lahr_orb_1200.toml --release --out
       build/signoff/lahr_orb_1200_release -j 8``, started once the
       sign-off had written the record
     - SIGNOFF PASS: 30 passed, record compared, 18 of 18
     - 1,887 s, beside the views and the power split
   * - ``make release-2.1`` in a clean clone of 2b83d82
     - release 2.1 rebuilt at 48f17fe, final DEF ``da97c4b5...`` as recorded
     - 388 s

The sign-off
------------

The sign-off's report in ``make signoff`` (``build/signoff/lahr_orb_1200``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  frozen       4 of 4 items passed, 170 s
   PASS  crossings    14 of 14 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  bench        17 of 17 items passed, 649 s
   PASS  power        5 of 5 items passed, 652 s
   PASS  macros       15 of 15 items passed, 658 s
   PASS  parasitics   3 of 3 items passed, 664 s
   PASS  electrical   19 of 19 items passed, 665 s
   PASS  corners      14 of 14 items passed, 666 s
   PASS  slack        60 of 60 items passed, 666 s
   PASS  coverage     3 of 3 items passed, 697 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  gatesim      24 of 24 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  clocks       33 of 33 items passed, 1980 s
   PASS  constrained  26 of 26 items passed, 1980 s
   PASS  exceptions   3 of 3 items passed, 1980 s
   PASS  sdc          31 of 31 items passed, 1982 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lahr_orb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run, in ``build/signoff/lahr_orb_1200_release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  frozen       4 of 4 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  crossings    14 of 14 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  parasitics   3 of 3 items passed, 345 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  corners      14 of 14 items passed, 348 s
   PASS  slack        60 of 60 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  bench        17 of 17 items passed, 693 s
   PASS  power        5 of 5 items passed, 811 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  macros       15 of 15 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  constrained  26 of 26 items passed, 1876 s
   PASS  clocks       33 of 33 items passed, 1876 s
   PASS  exceptions   3 of 3 items passed, 1876 s
   PASS  sdc          31 of 31 items passed, 1879 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against release 2.0.1
---------------------

Release 2.0.1's figures are r15's (its sign-off and ``make views``), r14's
power split of the same layout, and r15's clock-tree stage. Release 2.1's
are this run's sign-off (``runs/r19_signoff_figures.json``, written by
``runs/signoff_excerpt.py``), this run's power split
(``runs/r19_power_tables.rst``, written by ``runs/power_split.py``), the
path classes of the same database (``runs/r17_paths.rst``, against r11's,
whose layout release 2.0.1 keeps) and r17's clock-tree stage, which this
run rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0.1
     - release 2.1
   * - sign-off power on the workload, TT, func, adder in (mW)
     - 101.89
     - 91.61 (goal: at most 95.0)
   * - power split, workload, adder out (mW)
     - 45.50
     - 34.95
   * - power split, idle, adder out (mW)
     - 20.43
     - 10.96 (check: at most 13.0)
   * - workload by clock class: flops' clock pins (estimate), clock leaf buffers, root and branch buffers, register gates and their buffers (mW)
     - 11.32, 5.51, 0.91, none
     - 4.01, 3.23, 0.86, 0.28
   * - workload by unit: conflict table, io ingress, cache ingress, credits and arbiter (mW)
     - 8.97, 2.25, 1.13, 1.68
     - 1.39, 1.60, 1.10, 1.66
   * - idle: conflict table, io ingress, clock network (mW)
     - 7.49, 1.68, 6.45
     - 0.84, 1.12, 4.30
   * - macros, Liberty only (workload / idle, mW)
     - 21.57 / 2.63
     - 21.38 / 2.63
   * - cells synthesized / placed
     - 40,339 / 52,701
     - 29,928 / 42,353
   * - flops behind a clock gate
     - 0 of 9,181
     - 6,160 of 9,181 (272 register gates)
   * - clock tree cells (clock network cells)
     - 410 (450)
     - 1,235 (1,547)
   * - hold buffers (of them on scan hops)
     - 3,014 (312)
     - 4,851 (2,351)
   * - setup slack at SS / TT / FF, func (ps)
     - +65.2 / +192.5 / +257.3
     - +53.2 / +179.4 / +242.3
   * - hold slack at SS / FF (ps)
     - +37.9 / +11.0
     - +34.3 / +7.4
   * - setup at SS by class: register to register (the compare path among them), into / out of a macro, macro gates, register gates, input, output (ps)
     - +65.2, +138.7 / +252.9, +150.6, none, +65.7, +143.1
     - +46.1 (``port_header`` into ``posted_eligible``, the compare's decision), +108.8 / +243.3, +84.0, +131.7, +54.2, +81.9, by the flow's timer, which reads the worst path 7.1 ps under the sign-off's +53.2
   * - clk insertion at SS, skew, port skew (ps, sign-off)
     - 238.7, 7.3, 4.1
     - 263.8, 22.0, 12.8
   * - clk leaves at SS at the clock-tree stage, ungated / gated mean (ps)
     - 245.4, all ungated
     - 276.8 / 275.6 (table 276.6 / 275.9, io ingress 276.8 / 272.4)
   * - macro clock advance at FF (SS) at the clock-tree stage (ps)
     - 30.3 to 38.0 (53.9 to 62.5)
     - 30.4 to 39.3 (51.9 to 63.3), latency -57 ps at SS
   * - utilization at the floorplan / routed
     - 0.523 / 0.615
     - 0.491 / 0.584
   * - static drop, worst rail
     - 0.87% (6.1 mV)
     - 0.74% (5.2 mV)
   * - standard-cell leakage at TT / SS (uW)
     - 24.5 / 261.9
     - 18.5 / 206.5

The gates take most of the flops' clock pin power off the table: the
conflict table's standard cells fell from 8.97 to 1.39 mW on the workload
and from 7.49 to 0.84 mW idle, and the leaf buffers that drive the clock
pins lost 2.3 mW with their load. The 272 register gates and the 800
buffers behind them draw 0.28 mW. The io ingress gained less (2.25 to
1.60 mW), since its port registers stay ungated. The sign-off's figure fell
by 10.3 mW against the plan's estimate of about 9.1 mW, and the split's idle
figure by 9.5 mW against about 9.4 mW.

The tree is later and wider than release 2.0.1's: 272 subtrees behind gates
whose flops lie up to 170 um apart, balanced against the tree as a whole.
Setup at SS fell by 12 ps and hold at FF by 3.6 ps, and 1,837 more hold
buffers went in, nearly all on scan hops between early and late leaves.
The worst setup path is still the table's eligibility, now from the mesh
port register ``port_header`` into ``posted_eligible``, and this run did not
separate how much of the 12 ps the wider tree takes. Every mode and corner
still meets its limits.

Checksums
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - SHA-256, r19 (the same in r17 and r18)
   * - final DEF
     - ``da97c4b5faa55426915a7dae8fc1c02947f5d6e2f39ba5b741f312eda0bf7ea6``
   * - final GDS
     - ``5c33f757a11db00745dd155b69a9fab242c0e1b9e853e2db5103c217a2f959ae``

``make release-2.1`` exports 48f17fe, builds it with that commit's ``make
gds`` on 8 threads and checks the final DEF against
``releases/release_2.1.sha256``. It matched in a clean clone of 2b83d82
(388 s). ``make release-1.1`` matched inside ``make signoff``, and in a
clean clone of a059477 ``make release-2.0.1`` (256 s), ``make release-1.0``
(233 s) and ``make release-2.1`` at f2cd380, the same layout (458 s),
matched too.

Project checks and views
------------------------

``make signoff`` ran the project's checks, the views with their read-backs,
and the power split with its idle check on the final database after the
sign-off, each with its bad case refused:

.. code-block:: text

   20 macros, 0 failures
   starting utilization 0.491 from the synthesized netlist (10051.9 um2)
   final utilization 0.584: cells 6811.0, taps 121.7, macros 5017.8 um2
   cells 42353, SLVT 0 (0.0%)
   starting utilization under the planned 0.52, in the outline frozen at RTL freeze (265 rows of 5300 sites)
   FAIL outline: starting utilization 0.022, planned 0.52, in 1 rows of 180 sites, not the frozen outline (bad case, as expected)
   FLOORPLAN AND SCAN PASS
   RESET REACH PASS
   reset X on the rtl: pass, 7817 checks, 0 failed, exit 0, 0 s
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/lahr_orb/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 3 s
   ABSTRACT PORTS PASS
   chain file: 20 chains, lengths 25 48 505 505 505 505 505 505 505 505 505 505 505 505 505 505 505 505 505 505, longest 505, 9163 flops listed
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   build/power/tables.rst: 14 tables; workload 34.946 mW and idle 10.956 mW without the adder; 0 cells with no load found; 40 macro gates, 272 register gates, 6160 flops behind them
   PASS release 2.1 idles at 10.956 mW without the macro adder (build/power/tables.rst), within the limit of 13 mW

The per-macro slack table (``doc/macro_slack.rst``, least +118.5 ps of 120
figures), the memory test results (``doc/bist_results.rst``) and the record
(``runs/signoff.csv``) were written by this run, and the power tables
(``runs/r19_power_tables.rst``) are its ``build/power/tables.rst``. The
picture ``doc/images/lahr_orb_1200.png`` was drawn by ``make picture
PLACED=5_1_fill`` in this clone. The hand-off views are new: the GDS, the
abstract, the SPEF, the netlist and its chain file, the six Liberty models
and the three modes' constraints, each read back as above.

CI
--

``.ci/run`` on a clean clone of 7a7f533 (this record's commit before this
section) with an empty ``HOME`` passed in 452 s on an otherwise idle
machine: the lock, the function checks on all twelve runs, the flow through
global placement with the floorplan, reset, scan and four-state checks,
equivalence and the early sign-off.

.. code-block:: text

   == function passed in 259 s
   == ci-flow passed in 192 s
   ci: 2 passed, 0 failed

A try of 6d55fab had failed on the floorplan check's starting utilization
(r18's record), and one of f2cd380 passed in 615 s.

Not checked
-----------

The sign-off's DRC deck checks a sample of the die's windows, and release
2.1's GDS has had only the sign-off's own draws (in r18 and r19), so most
of its windows are unchecked. The mesh port registers stay ungated, since
they have no gate whose enable the tree stage could read. The macro
figures rest on typical-only views, the kit has no antenna rules, the scan
pattern is simulated without delays, and equivalence is proved with
``scan_en`` at 0, so it cannot tell a register gate's test enable from a
tied one. One new mutant survives (a register gate's enable inverted in
table entry 26), because in the locked bench every request that meets the
stale line in that entry also meets another posted write to the same line;
a run with one lone conflicting write in each entry would see it.
