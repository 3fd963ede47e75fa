r18: first clean make signoff of release 2.1, stopped at the view read-backs
============================================================================

From a clean clone of f2cd380 with an empty ``build/`` and ``HOME``,
``make signoff RUN=r18 SIGNOFF_ARGS=--record`` rebuilt release 1.1 and
built release 2.1 to GDS. The final DEF was r17's, byte for byte
(``da97c4b5...``), and the sign-off of ``signoff/lahr_orb_1200.toml``
ended **SIGNOFF PASS** (29 passed, the power goal among the 10 goals; the
record was written, not compared). The project's checks that follow it
passed: per-macro slack, utilization and Vt, floorplan and scan targets,
reset reach, the four-state reset check and the scan pattern with idle
macros. ``make views`` then stopped at the Liberty read-back, so the SDC
read-back, the power split and the idle check did not run, and ``make
signoff`` ended with exit 2. An earlier clean clone of 10801c0 was stopped
during its sign-off, because the floorplan and utilization checks of that
commit would have failed after it (below).

.. code-block:: text

   liberty read-back: 6 models, tolerance 2.0 ps, 240 faults
   FAIL shift FF scan_out[13]: setup the model times what the block does not (block - ps, top 4799.1 ps)
   FAIL shift FF scan_out[13]: hold the model times what the block does not (block - ps, top 143.6 ps)
   liberty read-back of build/lahr_orb/final: exit 1, 156 s

Every fault was in shift, at SS and FF: 64 on ``apb_rdata``, 18 on
``scan_out``, 20 on ``scan_in`` and 18 on the APB inputs at each corner.
Those ports reach flops behind register gates (the APB side's
``u_rdata_gate`` and ``u_request_fields_gate``, and gated flops at the ends
of chains). The read-back times the block itself in OpenSTA with the shift
constraints, which hold ``scan_en`` at 1 on the port, and OpenSTA passes no
clock edge through an integrated clock gate whose test enable is held at 1,
so those flops were untimed on the block's side, while the models, written
by the layout tool, time them. The sign-off times them too: shift passed
at SS and FF. Run on the same database, the SDC read-back had the same
cause (shift SS read back at +440.6 ps against the sign-off's +140.0).

Both read-backs now hold ``scan_en`` at the scan flops' own SE pins in
shift, which leaves the register gates open as they are on the tester and
times the same paths as the sign-off (48f17fe). On this run's database the
Liberty read-back then found 0 faults in shift, and the SDC read-back read
+140.0 ps at SS and +501.0 ps at FF as the sign-off, with both bad cases
still refused. The release run r19 reruns all of it from a clean clone of
48f17fe.

Two checks of the project also had to follow the release before this run
(f2cd380). The floorplan check and the utilization check held the starting
utilization to the plan's 0.52 +- 0.01, and release 2.1's netlist fills
the outline frozen at RTL freeze to 0.491, since the gates took 11,550 hold
multiplexers out. A CI try of 6d55fab failed on it. Both checks now pass a
starting utilization under the plan only in exactly the frozen outline (265
rows of 5,300 sites) and still fail a fuller one. Each has a new bad case:
the bad settings name another frozen outline, and a one-inverter netlist in
the bad DEF's outline, and both are refused. The CI try of f2cd380 passed
in 615 s.

``signoff run signoff/lahr_orb_1200.toml --release`` in this clone, with
r18's record in its ``runs/signoff.csv``, ended SIGNOFF PASS in 2,091 s:
30 passed, the goals 10 of 10 and the record 18 of 18. The sign-off's
figures of this run are in ``runs/r18_signoff_figures.json`` (written by
``runs/signoff_excerpt.py``).
