r24: release 2.2.1 signed off
=============================

Release 2.2.1 is commit b4e06ef: release 2.2 with the link pause made as a
metal-only ECO on its routed database (r23). This run is ``make signoff
RUN=r24 SIGNOFF_ARGS=--record`` from a clean clone of b4e06ef, with
``build/`` linked to a new, empty folder, an empty ``HOME`` and 8 threads,
and then the release run of the ECO's configuration on the same build.

make signoff
------------

``make signoff`` exited 0 in 8,952 s. It rebuilt release 1.1 from its own
commit (``release 1.1: final DEF matches its recorded SHA-256
2fb93559...``), built release 2.2 from main's flow and signed it off as in
r22:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 321 s
   PASS  slack        60 of 60 items passed, 432 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in this part, because the clone's
folder held no copy of the locked files when it started; they were put
beside it before the ECO's sign-off, whose lock check passed, and r22
compared them for release 2.2. Release 2.2's own checks, views, power split
and idle check passed as in r22 (``PASS release 2.2 idles at 12.621 mW``).

``make signoff-eco`` then rebuilt release 2.2 from its own commit
(``release 2.2: final DEF matches its recorded SHA-256 6e89fb8e...``),
made the ECO on its routed database (``make eco``) and signed it off:

.. code-block:: text

   request field: spare_16_SDFHx1_0 on _10433_, chained after u_apb_regs.request_control_value\[1\]$_DFF_P_ and before u_apb_regs.request_control_value\[0\]$_DFF_P_
   pause: spare_06_SDFHx1_1 on clknet_leaf_255_clk, chained after u_conflict_table.write_staged_hits\[38\]$_DFF_P_ and before u_conflict_table.write_staged_hits\[17\]$_DFF_P_
   changed nets: 37, 36 routed again, 1 trimmed: _10739_
   _10739_: 2 lost pins, 2 pin accesses and 5 further shapes removed, 58 kept, in one piece
   [INFO DRT-9903] check_drc: 0 violations.
   Verdict: EQUIVALENT (exit 0) ... (20 s)
   Verdict: NOT-EQUIVALENT (exit 1) (inverter at link_credit_init, as expected)
   nets added: 14, as the ECO script lists them
   nets with other connections: 23, as the ECO script lists them
   PASS the frozen layers are unchanged, net by net
   spare table: 14 spares used, as releases/spares_2.2.1.csv lists them

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 323 s
   PASS  slack        60 of 60 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 1171 s
   PASS  bench        17 of 17 items passed, 1508 s
   PASS  gatesim      24 of 24 items passed, 1653 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1921 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's final DEF is ``696588409f907fdb...`` and its GDS
``86c4082c4d2c63b8...``, byte for byte r23's. Every project check of the
ECO's build passed, and every bad case was refused:

.. code-block:: text

   RESET REACH PASS
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/eco/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 15 s
   spares: 896 in the table, 14 of them used and held as design cells (2 scan flops: spare_06_SDFHx1_1, spare_16_SDFHx1_0), 110 scan flops in no chain and exempted from the chains
   chain file: 20 chains, lengths 25 49 505 505 505 505 505 505 505 505 506 505 505 505 505 505 505 505 505 505, longest 506, 9165 flops listed
   ABSTRACT PORTS PASS
   CHAIN FILE PASS
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   PASS release 2.2.1 idles at 12.624 mW without the macro adder (build/eco/power/tables.rst), within the limit of 13 mW

The utilization check read 0.590 with SLVT 0%, and the per-macro slack
table (``doc/macro_slack.rst``) has 120 figures, the least +99.4 ps. The
sign-off's figures are in ``runs/r24_signoff_figures.json`` (written by
``runs/signoff_excerpt.py``) and the ECO's power split in
``runs/r24_power_tables.rst`` (written by ``runs/power_split.py``).

Release run
-----------

In the same clean clone, after ``make signoff``, ``signoff run
signoff/lahr_orb_1200_eco.toml --release --out
build/signoff/lahr_orb_1200_eco_release -j 8`` exited 0 in 2,484 s:

.. code-block:: text

   SIGNOFF PASS lahr_orb_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of its items: the record compared 18 of 18, frozen 13 of 13 against
release 2.2's rebuilt final DEF, slack 60 of 60, bench 17 of 17, gate-level
simulation 24 of 24, DRC 3 of 3 (1,579 s), goals 16 of 16 and the lock
passed. Mutants passed with 29 of 30 and, by the design's bench alone, 17
of 20 in the control draw (survivors 3, 96 and 104). The release run
counts no own check of the project; those ran in ``make signoff`` above.

The sign-off of release 2.2 inside ``make signoff`` gave the lock as not
applicable, since the clone had no copy of the locked limits beside it
when the run started; the ECO's sign-off and the release run compared the
lock and passed.

Before and after
----------------

Release 2.2 from r22's release run, release 2.2.1 from this run's
``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.2.1
   * - setup at SS / TT / FF, func and mbist (ps)
     - +51.5 / +185.8 / +249.6
     - +38.3 / +186.0 / +248.9
   * - setup at SS in shift (ps)
     - +162.8
     - +162.1
   * - hold at SS / FF (ps)
     - +34.8 / +9.2
     - +34.1 / +9.2
   * - power on the workload (mW)
     - 93.27, clock 6.03
     - 93.28, clock 6.03
   * - idle, macro adder out (mW)
     - 12.62
     - 12.62
   * - placed cells, of them spares left
     - 42,599, 896
     - 42,599, 882
   * - registers
     - 9,181
     - 9,183
   * - scan flops in chains
     - 9,163
     - 9,165
   * - clk insertion and skew at SS (ps)
     - 247.1, 24.4
     - 247.1, 24.4
   * - static drop
     - 0.74%
     - 0.74%
   * - routed wire length
     - 328.5 mm
     - 329.0 mm

The worst setup path at SS now runs from ``bist_mode`` through the ECO's
grant gate ``spare_06_NAND2x1_1`` into the arbiter's credit counters; it
was ``data_pending``'s in release 2.2. Hold and power are release 2.2's to
the first decimal, since the ECO adds 14 small cells and 614 um of wire.

DRC windows
-----------

The ECO's GDS (SHA-256 ``86c4082c4d2c63b8...``) is the same in r23's
working build, in this run and in later rebuilds, so every draw of the
sign-off's DRC deck on it counts for it. The deck draws 47 of the die's 232
windows of 10 um a run. 18 draws were made in the session of this run:
r23's sign-off of the ECO, ``signoff run signoff/lahr_orb_1200_eco.toml
--only drc --seed N`` for N from 2 to 17 in r23's working build, and this
run's ``make signoff``. Every one passed with no marker beyond the stock
rules. ``runs/drc_windows.py`` over the 18 drc folders, with ``eco/def_diff.py``'s
list of the 44 windows that the ECO's wiring touches, counted 177 of the 232
windows drawn; 38 of the 44 touched windows drawn and 6 not: ``c0r7``,
``c1r4``, ``c1r5``, ``c1r6``, ``c1r7`` and ``c2r2``, at the west end of the
strip, where the grant block's wiring and the pause flop's lie.

Those drc folders were in working builds that were not committed, and the
machine that held them was replaced before the script's output was copied
into this record; the counts above are those it printed then. Further
draws on the rebuilt GDS are in ``runs/r25_eco_drc.rst``.

Open or unchecked
-----------------

* 6 of the 44 windows that the ECO's wiring touches were not drawn by
  the sign-off's deck in 18 draws (listed above) and are unchecked.
* The worst setup path at SS lost 13.2 ps to the ECO's grant gate and
  stands at +38.3 ps, the least of the grade's releases.
* Mutants 96 and 104 survive in control logic, as in release 2.2's release
  run, and mutant 3 in the memory test's element order; the ECO touched
  none of that logic.
* The pause checks rest on one seed a run and on the model's placing of
  the core's acknowledge, and release 2.2's "bit 2 is ignored" is not
  tested, since the locked bench never writes it (Verification plan,
  Release 2.2.1).
* As in every release, the kit has no antenna rules, the macros' views are
  typical only, and equivalence holds with ``scan_en`` at 0.
