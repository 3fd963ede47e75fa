r15: release 2.0.1, the 1.2 GHz grade signed off
================================================

Release 2.0.1 is commit 78e18f0. It is release 2.0's layout, signed off
under the corrected bench of r13, which is now the grade's locked bench. No
design, constraint or flow file changed since release 2.0 (bdc768d). The
bench gained the wait on ``STATUS`` after a core reset (f02f690), and CI
runs the lock check and the early sign-off again (78e18f0). From a clean
clone of 78e18f0, with ``build/`` a link to a new, empty folder and an empty
``HOME``, ``make signoff RUN=r15`` rebuilt release 1.1 from its own commit,
built the grade to GDS, ran the sign-off of ``signoff/lahr_orb_1200.toml``,
the project's own checks and ``make views``. Then ``signoff run
signoff/lahr_orb_1200.toml --release`` ran on the same build with its own
output folder.

**Both runs end SIGNOFF PASS with nothing pending** (``tb/pending`` is
empty). The final DEF and GDS are byte for byte r12's, and so is every
hand-off view.

Commands and wall times
-----------------------

Each command ran as ``env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=...
PYTHON_EXE=... HOME= ...``, the environment that CI gives.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - step
     - verdict
     - wall time
   * - ``make signoff RUN=r15`` in the clean clone of 78e18f0, in all
     - exit 0
     - 4,435 s
   * - of it: ``make release-1.1`` and ``make gds``
     - release 1.1 rebuilt at 60119c9, final DEF as recorded
       (``2fb93559...``); the grade to GDS
     - about 12 min
   * - of it: the sign-off of ``signoff/lahr_orb_1200.toml``
     - SIGNOFF PASS: 30 passed; 4 not applicable; record compared, 18 of 18
     - 2,688 s to its last timed check
   * - of it: the project's checks, the scan pattern and ``make views``
     - all pass, each bad case refused
     - about 17 min
   * - ``signoff run signoff/lahr_orb_1200.toml --release --out
       build/signoff/lahr_orb_1200_release -j 8``
     - SIGNOFF PASS: 30 passed; 4 not applicable; record compared, 18 of 18
     - 2,528 s, beside the first layouts of release 2.1
   * - ``make release-2.0.1``, then ``make release-1.0``, in a second clean
       clone (of dca0607, which adds the release 2.0.1 rule)
     - release 2.0.1 rebuilt at 78e18f0, final DEF ``bdcd4ef1...`` as
       recorded; release 1.0 rebuilt at 15af21a, final DEF ``493e04ba...``
       as recorded
     - 367 s and 340 s
   * - ``.ci/run`` in a third clean clone of 78e18f0
     - ``ci: 2 passed, 0 failed`` (function 348 s, ci-flow 435 s)
     - 785 s, beside the sign-off run and the rebuilds

The sign-off
------------

The sign-off's report in ``make signoff`` (``build/signoff/lahr_orb_1200``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  frozen       4 of 4 items passed, 334 s
   PASS  crossings    14 of 14 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  parasitics   3 of 3 items passed, 678 s
   PASS  electrical   19 of 19 items passed, 678 s
   PASS  corners      14 of 14 items passed, 683 s
   PASS  slack        60 of 60 items passed, 683 s
   PASS  macros       15 of 15 items passed, 891 s
   PASS  power        5 of 5 items passed, 1096 s
   PASS  routing      6 of 6 items passed, 1205 s
   PASS  bench        17 of 17 items passed, 1206 s
   PASS  coverage     3 of 3 items passed, 1334 s
   PASS  rtl          6 of 6 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  exceptions   3 of 3 items passed, 2683 s
   PASS  clocks       33 of 33 items passed, 2683 s
   PASS  constrained  26 of 26 items passed, 2684 s
   PASS  sdc          31 of 31 items passed, 2688 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run, in ``build/signoff/lahr_orb_1200_release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       4 of 4 items passed, 265 s
   PASS  crossings    14 of 14 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 475 s
   PASS  corners      14 of 14 items passed, 480 s
   PASS  slack        60 of 60 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 856 s
   PASS  bench        17 of 17 items passed, 985 s
   PASS  coverage     3 of 3 items passed, 1040 s
   PASS  power        5 of 5 items passed, 1316 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1349 s
   PASS  macros       15 of 15 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  ir           2 of 2 items passed, 1489 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  exceptions   3 of 3 items passed, 2501 s
   PASS  clocks       33 of 33 items passed, 2502 s
   PASS  constrained  26 of 26 items passed, 2502 s
   PASS  sdc          31 of 31 items passed, 2507 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four checks that do not apply are those of r12: the kit has no antenna
rules, no view is listed as rebuilt, no macro is a hardened block, and no
fault is planted for this run.

Figures
-------

Timing, power and drop, from the sign-off's report in ``make signoff``
(``runs/r15_signoff_figures.json``, written by ``runs/signoff_excerpt.py``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - r12 (locked bench of release 2.0)
     - r15
     - change
   * - setup slack at SS / TT / FF, func and mbist (ps)
     - +65.2 / +192.5 / +257.3
     - +65.2 / +192.5 / +257.3
     - none
   * - setup slack at SS in shift (ps)
     - +288.2
     - +288.2
     - none
   * - hold slack at SS / TT / FF, every mode (ps)
     - +37.9 / +20.1 / +11.0
     - +37.9 / +20.1 / +11.0
     - none
   * - clock insertion at SS, skew, port skew (ps)
     - 238.7, 7.3, 4.1
     - 238.7, 7.3, 4.1
     - none
   * - power on the workload at TT in func (mW)
     - 102.11
     - 101.89
     - -0.22%
   * - of it: macros, clock, internal, switching, leakage (mW)
     - 78.46, 6.42, -, -, 2.598
     - 78.27, 6.42, 35.59, 6.70, 2.598
     - macros -0.24%
   * - workload energy (nJ)
     - 304.2
     - 306.6
     - +0.8%
   * - static drop, worst rail
     - 0.87% (6.1 mV)
     - 0.87% (6.1 mV)
     - none
   * - cells placed / synthesized, cell area, utilization
     - 52,701 / 40,339, 7,461.4 um2, 61.5%
     - the same
     - none
   * - coverage, mutants (all / control logic)
     - 100% lines and branches, 29 of 30 / 18 of 20 (r13)
     - 100% lines and branches, 96.7% / 90.0%
     - none

Only the power figures moved. The corrected bench polls ``STATUS`` before
its final register reads, so the workload run lasts about 36 core cycles
longer (3,009 ns) with the same traffic: its energy rises by 0.8% and its
mean power falls by 0.22%. The record check compares the figures of
``runs/signoff.csv`` and passed 18 of 18 with ``power_mw`` at 101.89 against
the recorded 102.112, inside 2%, so the record was not written again and
``runs/signoff.csv`` is unchanged.

Checksums
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - SHA-256, r15 (the same in r12)
   * - final DEF
     - ``bdcd4ef13662d088adbef86939c2c643f4dedb2918d7069d566c7595a23821bd``
   * - final GDS
     - ``497fbbbdedfb14f818c791de48970a7ade8c2e678c8a028a408716192a3f224c``

``make release-2.0.1`` exports 78e18f0, builds it with that commit's
``make gds`` on 8 threads and checks the final DEF against
``releases/release_2.0.1.sha256``. It matched, and so did ``make
release-1.1`` (inside ``make signoff``) and ``make release-1.0``.

Project checks and views
------------------------

``make signoff`` ran the project's checks on the final database after the
sign-off, each with its bad case refused:

.. code-block:: text

   20 macros, 0 failures
   final utilization 0.615: cells 7461.4, taps 121.7, macros 5017.8 um2
   cells 52701, SLVT 0 (0.0%)
   FLOORPLAN AND SCAN PASS
   20 reset endpoints, 0 outside the synchronizers
   reset X on the rtl: pass, 7817 checks, 0 failed, exit 0, 0 s
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/lahr_orb/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 5 s
   scan pattern of the copy with scan_in[5] cut: FAIL, 19 of 20 chains, 4 s

The per-macro slack table (``doc/macro_slack.rst``) and the memory test
results (``doc/bist_results.rst``) were written again by the run and differ
from r12's only in their title line, which names the run and commit. Every
view that ``make views`` wrote into ``build/lahr_orb/final`` is byte for
byte r12's: the DEF, GDS, abstract (LEF) and its layer map, the SPEF, the
final netlist, the chain file, the three modes' constraints and the six
Liberty models. Each was read back as in r12:

.. code-block:: text

   ABSTRACT PORTS PASS
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both

The picture ``doc/images/lahr_orb_1200.png`` was drawn again by ``make
picture PLACED=5_1_fill`` in this clone. It shows the same layout as r12's.

CI
--

``.ci/run`` on a clean clone of 78e18f0 with an empty ``HOME`` passed in
785 s, while the sign-off run and the release rebuilds shared the machine.
The function step now runs ``signoff run signoff/lahr_orb_1200.toml --only
lock,design,bench,mutants,coverage``, and ci-flow includes the early
sign-off again:

.. code-block:: text

   == function
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 344 s
   == function passed in 348 s
   == ci-flow
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  constrained  26 of 26 items passed, 305 s
   PASS  sdc          31 of 31 items passed, 310 s
   == ci-flow passed in 435 s
   ci: 2 passed, 0 failed

Not checked
-----------

The weaknesses of r12's record stand: the kit has no antenna rules, the DRC
deck checks a sample of the die's windows (both sign-off runs drew the same
windows as r12's, so 29 of the 232 stay unchecked on this GDS), every figure
that involves the macros rests on their typical-only views, the scan
pattern is simulated without delays, equivalence is proved with ``scan_en``
at 0, three mutants cannot be seen at the ports, and the grade's routing
into the block from a chip top was not tried.
