r27: make signoff with the default run name
============================================

``make signoff`` with no ``RUN``, no ``SIGNOFF_ARGS`` and the default of 8
threads, from a clean clone of be9fe92 with ``build/`` linked to a new,
empty folder, an empty ``HOME`` and the locked limits beside the clone. The
run name is then the Makefile's default, ``unrecorded run``, which every
step that names the run takes as one argument.

Result
------

The command exited 0 in 5,148 s. It built and signed off release 2.2, made
release 2.2.1's and release 2.2.2's ECOs and signed them off, each with its
project checks, views, power split and idle check:

.. code-block:: text

   SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   python3 runs/power_split.py --final /work/r27/build/lahr_orb/final --power /work/r27/build/power --run "unrecorded run" \
   	--release "2.2" --source "unrecorded run" --bench $(cat /work/r27/build/power/bench/.exported) \
   	--signoff build/signoff/lahr_orb_1200/report.json --spares /work/r27/build/lahr_orb/final/../spares.csv --out build/power/tables.rst
   build/power/tables.rst: 14 tables; workload 36.614 mW and idle 12.621 mW without the adder; 0 cells with no load found; 40 macro gates, 272 register gates, 6160 flops behind them
   FAIL /work/r27/build/power/case/workload/instances.json: not a whole JSON report (Expecting ',' delimiter: line 205183 column 25 (char 4000000)) (truncated report, as expected)
   PASS release 2.2 idles at 12.621 mW without the macro adder (build/power/tables.rst), within the limit of 13 mW
   SIGNOFF PASS lahr_orb_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/eco/power/tables.rst: 14 tables; workload 36.617 mW and idle 12.624 mW without the adder; 0 cells with no load found; 40 macro gates, 272 register gates, 6161 flops behind them
   PASS release 2.2.1 idles at 12.624 mW without the macro adder (build/eco/power/tables.rst), within the limit of 13 mW
   PASS  faults       1 of 1 items passed, 33 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lahr_orb_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS release 2.2.2 idles at 12.619 mW without the macro adder (build/eco2/power/tables.rst), within the limit of 13 mW

Without ``--record`` no row was written to ``runs/signoff.csv``; each
configuration's record check compared its figures with the rows there (18
of 18 passed). The log's FAIL lines are the project's checks refusing their bad inputs:
lines marked ``as expected``, and the summaries of the copies with a scan
input cut, a clock gate's enable or a macro's write enable changed, and the
segment reset left out. No check of a release failed.

Release 2.2.2's final DEF (``9b73035cd01d9a4b...``) and GDS
(``c9690d19f3b3dc39...``) are byte for byte r26's, and so are release
2.2's GDS (``020f16d7ba40dacb...``) and release 2.2.1's
(``86c4082c4d2c63b8...``). The run rewrote the titles of two generated
pages, ``doc/bist_results.rst`` and ``doc/macro_slack.rst``, with its own
run name and commit; their figures are r26's, so the committed pages, which
name r26, stand.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 2ec3dbe with an empty ``HOME``, beside the
locked limits, ended ``ci: 4 passed, 0 failed`` in 887 s. Its flow step
runs ``make check-run-name`` first: it takes the power split's command
line from the recipe under the default run name and checks that the script
gets ``--run`` and ``--source`` as ``unrecorded run`` and accepts every
argument, and that a copy of the recipe without the quotes is refused.
