r22: release 2.2 signed off
===========================

Release 2.2 is commit bfff4f1: release 2.1's RTL, period, outline, pins
and function, with 56 groups of spare cells in its base layers (r20, r21).
This run is ``make signoff RUN=r22 SIGNOFF_ARGS=--record`` from a clean
clone of bfff4f1, with ``build/`` linked to a new, empty folder, an empty
``HOME`` and 8 threads, and then the release run on the same build.

make signoff
------------

``make signoff`` exited 0 in 3,080 s. It rebuilt release 1.1 from its own
commit for the frozen check (``release 1.1: final DEF matches its recorded
SHA-256 2fb93559...``), built release 2.2 to GDS with a final DEF of
``6e89fb8e...``, the same as r21's, and ran the sign-off:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 217 s
   PASS  slack        60 of 60 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lahr_orb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check of the project's own that it runs after the sign-off passed,
and every bad case was refused:

.. code-block:: text

   spares: 56 groups, 896 cells (2.4% of 37,465 placed standard cells), mix and ties checked; of 9,181 design flops the farthest lies 18.6 um from a group centre (u_cache_ingress.response_tail[0]$_SDFF_PP0_)
   FLOORPLAN AND SCAN PASS
   spare table: 896 spares, the build's equal to releases/spares_2.2.csv
   RESET REACH PASS
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/lahr_orb/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 4 s
   ABSTRACT PORTS PASS
   CHAIN FILE PASS
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   PASS release 2.2 idles at 12.621 mW without the macro adder (build/power/tables.rst), within the limit of 13 mW

The utilization check read 0.590 with SLVT 0%, and the per-macro slack table
(``doc/macro_slack.rst``) has 120 figures, the least +99.4 ps. The spare
check after each stage found all 896 spares as listed, from detailed
placement to fill, and the clock-tree stage passed its four checks.

Release run
-----------

``signoff run signoff/lahr_orb_1200.toml --release`` on the same build, with
its own ``--out`` and the same empty ``HOME``, exited 0 in 1,787 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 47 of the die's 232 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1214 s
           note: survivor 106 (control): rtl/orb_conflict_table.sv:259: u_io_ingress.u_last_posted_line_gate.enable inverted ...
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the release run equals that of ``make signoff`` on the same
database except the mutant count. A release run counts the locked bench
alone, so mutant 106, which the table walk bench catches in ``make
signoff`` (18 of 20 in the control draw), stands among its survivors (17 of
20, 85%, against the bar of 70%).

Before and after
----------------

Release 2.1's figures are r19's, and release 2.2's are this run's sign-off
(``runs/r22_signoff_figures.json``, written by ``runs/signoff_excerpt.py``),
its power split (``runs/r22_power_tables.rst``, written by
``runs/power_split.py``) and its utilization check. Powers are at TT in func
on the workload, with the macros' 2.85 mW each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (r19)
     - release 2.2 (r22)
   * - cells placed, design / spare
     - 42,353 / 0
     - 41,703 / 896
   * - cells after synthesis
     - 29,928
     - 29,928
   * - cell area, design / spare (um2)
     - 6,811.0 / 0
     - 6,830.2 / 107.8
   * - hold buffers
     - 4,851
     - 3,858
   * - utilization at the floorplan
     - 0.491
     - 0.491, and 0.496 with the spares
   * - utilization routed
     - 0.584
     - 0.590
   * - setup at SS / TT / FF
     - +53.2 / +179.4 / +242.3 ps
     - +51.5 / +185.8 / +249.6 ps
   * - setup in shift at SS
     - +140.0 ps
     - +162.8 ps
   * - hold at SS / FF
     - +34.3 / +7.4 ps
     - +34.8 / +9.2 ps
   * - clk insertion at SS, skew, port skew
     - 263.8, 22.0, 12.8 ps
     - 247.1, 24.4, 8.2 ps
   * - clock slew at TT
     - 25.0 ps
     - 29.8 ps
   * - power on the workload
     - 91.61 mW
     - 93.27 mW
   * - of it the clock network
     - 4.47 mW
     - 6.03 mW
   * - idle by the power split, macro adder out
     - 10.96 mW
     - 12.62 mW
   * - standard-cell leakage at TT / SS
     - 18.5 / 206.5 uW
     - 19.4 / 215.5 uW
   * - static drop
     - 0.74% (5.16 mV)
     - 0.74% (5.18 mV)
   * - per-macro setup slack, least
     - +118.5 ps
     - +99.4 ps
   * - mutants, all / control (make signoff)
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - DRC windows drawn
     - 47 of 232 (the sign-off's draw)
     - 171 of 232 over 13 draws

The spare cells draw no measurable power: their row of the power split
reads 0.000 mW, and they hold 107.8 um2. What release 2.2 costs beyond them
is its new clock tree, whose larger buffers (r21) take 1.56 mW more, and
which is the whole rise of the workload and idle figures.

Setup at SS and FF by class, from the flow's own timer on the final
database (it reads a few ps under the sign-off; ``runs/r17_paths.rst`` for
release 2.1's layout and ``runs/r21_paths.rst`` for release 2.2's, both
written by ``runs/path_classes.py``). The flow's reports have no TT corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 2.1, SS / FF
     - release 2.2, SS / FF
     - change at SS
   * - register to register
     - +46.1 / +401.7
     - +45.9 / +393.2
     - -0.2
   * - into a macro
     - +108.8 / +430.1
     - +99.3 / +402.3
     - -9.5
   * - out of a macro
     - +243.3 / +405.8
     - +229.3 / +400.8
     - -14.0
   * - macro clock gating
     - +84.0 / +434.4
     - +83.6 / +436.1
     - -0.4
   * - register clock gating
     - +131.7 / +450.9
     - +126.9 / +451.4
     - -4.8
   * - input port to register
     - +54.2 / +246.3
     - +49.4 / +251.2
     - -4.8
   * - register to output port
     - +81.9 / +284.3
     - +67.8 / +278.1
     - -14.1
   * - clock-domain bound
     - +127.2 / +495.5
     - +148.1 / +507.2
     - +20.9
   * - reset bound
     - +432.2 / +634.2
     - +377.6 / +612.9
     - -54.6

DRC windows
-----------

The sign-off's DRC deck draws 47 of the die's 232 windows of about 10 um
at random, and ``--seed`` draws others. ``make signoff``, the release run
and r21's sign-off drew the same 47. Twelve more runs of ``signoff run
signoff/lahr_orb_1200.toml --only drc --seed N`` (N from 2 to 13, each with
its own ``--out``) were made on r21's build, whose GDS is r22's
(``020f16d7...``), and every draw passed with no marker beyond the stock
rules. ``runs/drc_windows.py`` counts the windows over all 15 runs, bound to
that GDS by its checksum:

.. code-block:: text

   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 171 drawn over 15 runs of this GDS (74%)
   unchecked windows: 61
     row 0 (y 0.00 to 9.21 um): c0r0 c13r0 c28r0
     row 1 (y 9.21 to 18.43 um): c27r1 c28r1
     row 2 (y 18.43 to 27.64 um): c2r2 c12r2 c14r2 c16r2 c19r2 c27r2
     row 3 (y 27.64 to 36.85 um): c4r3 c9r3 c11r3 c14r3 c16r3 c19r3 c21r3 c24r3 c26r3 c27r3 c28r3
     row 4 (y 36.85 to 46.07 um): c1r4 c2r4 c4r4 c7r4 c9r4 c10r4 c11r4 c14r4 c16r4 c17r4 c19r4 c21r4 c24r4 c26r4 c27r4 c28r4
     row 5 (y 46.07 to 55.28 um): c0r5 c1r5 c2r5 c4r5 c7r5 c11r5 c16r5 c19r5 c24r5 c26r5 c27r5 c28r5
     row 6 (y 55.28 to 64.50 um): c1r6 c24r6 c26r6 c27r6 c28r6
     row 7 (y 64.50 to 73.71 um): c0r7 c1r7 c2r7 c24r7 c27r7 c28r7

Of the 61 windows left, 39 lie in rows 3 to 5, over the macro row, and 23
in the five east columns. They were not checked.

Releases
--------

``make release-2.2`` exported bfff4f1, rebuilt it on 8 threads and matched
its final DEF (``release 2.2: final DEF matches its recorded SHA-256
6e89fb8e39aeab1c...``, 282 s). In the same working checkout
``make release-2.1`` (343 s), ``make release-2.0.1`` (208 s) and ``make
release-1.0`` (198 s) matched too, and release 1.1 matched inside this run.
Those four rebuilds ran in a working checkout at 7c27608, not in a clean
clone.

CI
--

``.ci/run`` on a clean clone of 113922f, with ``env -i`` and an empty
``HOME``, ended ``ci: 2 passed, 0 failed`` in 633 s: the function step in
327 s (with the table walk bench in coverage and mutants) and the flow
through the spare stage with its checks and bad cases in 305 s. Four
sign-off DRC draws shared the machine at the time. A second try on a clean
clone of 1b5dac0, after the records and documents, ended the same in 547 s
(function 249 s, flow 297 s). The commits after 1b5dac0 change the gated
hold report's count of ungated flops, which CI does not run, and documents.

What is open
------------

* The sign-off's DRC deck draws windows at random, and only the draws in
  the table above were made on release 2.2's GDS.
* The table leaves' check at the clock tree passed at one of the eight
  macro clock latencies tried on the spare placement (r20), so it holds by
  a narrow margin of the tool's behaviour, and the tree that passed uses
  larger buffers. The idle figure keeps 0.38 mW against its limit of
  13.0 mW.
* The spares are placed, tied and checked, but no change uses them yet.
  Review findings K3 to K5 are covered by release 2.2.1.
