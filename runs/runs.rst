Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV,
10% on the macros and 28 ps of setup uncertainty, from the flow's own
timer on the run's database; placed figures use ideal clocks. From r04 on,
the routed figures are the sign-off's own, on extracted parasitics.
Area is the standard-cell area in um2, without the 5,018 um2 of macros.
Stages that a run did not reach are marked n/r.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func / mbist (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `r01 <r01_trial_synthesis.rst>`_
     - before a135c0d, 32 entries
     - detailed placement
     - +113 / +113
     - 0
     - n/r
     - n/r
     - n/r
     - 31,377
     - 4,395
   * - `r02 <r02_depth_48.rst>`_
     - a9be558
     - detailed placement
     - +99.3 / +99.3
     - 0
     - n/r
     - n/r
     - n/r
     - 39,822
     - 5,523
   * - `r03 <r03_select_path.rst>`_
     - 7b7ad0e
     - detailed placement
     - +95.7 / +95.7
     - 0
     - n/r
     - n/r
     - n/r
     - 39,874
     - 5,525
   * - `r04 <r04_first_full_pass.rst>`_
     - 8b385dc
     - GDS and whole sign-off
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0 (1,103 in r04a)
     - 50,204
     - 7,215
   * - `r05 <r05_recorded_signoff.rst>`_
     - 90417ec
     - GDS and whole sign-off, recorded
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0
     - 50,204
     - 7,215
   * - `r06 <r06_signoff_pass.rst>`_
     - fd8fcc2
     - whole sign-off: SIGNOFF PASS
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0
     - 50,204
     - 7,215
   * - `r07 <r07_closure.rst>`_
     - 1ea3ab4
     - whole sign-off with the outline goals: SIGNOFF PASS
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0
     - 50,204
     - 7,215
   * - `r08 <r08_release.rst>`_
     - 15af21a
     - release 1.0: make signoff and the release run, SIGNOFF PASS
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0
     - 50,204
     - 7,215
   * - `r09 <r09_release_1_1.rst>`_
     - 60119c9
     - release 1.1, ECO on r08's database: make signoff and the release run, SIGNOFF PASS
     - +50.2 / +50.2 (sign-off, extracted)
     - 0
     - +10.4 at FF
     - none
     - 0
     - 50,263
     - 7,220
   * - `r10 <r10_first_placement.rst>`_
     - e463c8d
     - the 1.2 GHz grade's first placement at 833 ps on release 1.1's floorplan, path classes
     - +60.1 / +60.1 (placement, ideal clocks)
     - 0
     - +11.2 at FF (placement)
     - n/r
     - n/r
     - 40,359 (synthesis)
     - 10,590 (synthesis)
   * - r11 (in `r12 <r12_release_2_0.rst>`_)
     - before f401134, and f401134
     - the grade's first clean runs: frozen check failed on the pins; then SIGNOFF OPEN and a false scan chain break (f401134)
     - +65.2 / +65.2 (sign-off, extracted)
     - 0
     - +11.0 at FF
     - none
     - 0
     - 52,701
     - 7,461
   * - `r12 <r12_release_2_0.rst>`_
     - bdc768d
     - release 2.0, the 1.2 GHz grade: make signoff SIGNOFF OPEN (the locked bench's credits run), release run SIGNOFF FAIL on the same run
     - +65.2 / +65.2 (sign-off, extracted)
     - 0
     - +11.0 at FF
     - none
     - 0
     - 52,701
     - 7,461
   * - `r13 <r13_bench_correction.rst>`_
     - f02f690 (bench), 542a2c3 (function checks)
     - bench correction: main's bench waits on ``STATUS`` after a core reset; period sweep 384 of 384 runs pass (release 2.0's bench 374); function checks of the grade pass on all twelve runs; final DEF rebuilt equal to r12's; lock check fails on the corrected file
     - r12's layout
     - r12's
     - r12's
     - r12's
     - r12's
     - 52,701
     - 7,461
   * - `r14 <r14_power.rst>`_
     - bdc768d's database and bench (tables rebuilt at a1d1133)
     - power split of release 2.0 on the workload and idle, no layout or timing change: 102.50 mW with the macro adder (sign-off 102.11), 45.50 mW without it; idle 20.43 mW without it; no flop behind a clock gate
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 52,701 (r12's)
     - 7,461 (r12's)
   * - `r15 <r15_release_2_0_1.rst>`_
     - 78e18f0
     - release 2.0.1, the grade under the corrected bench: make signoff SIGNOFF PASS, release run SIGNOFF PASS; final DEF, GDS and views equal to r12's
     - +65.2 / +65.2 (sign-off, extracted)
     - 0
     - +11.0 at FF
     - none
     - 0
     - 52,701
     - 7,461
   * - `r16 <r16_first_placement.rst>`_
     - 99c109c, de65a3c
     - release 2.1's first placement: 272 register gates on 6,160 flops; placed register gate enables +130.8 ps at SS
     - +82.2 / +82.2 (placed, ideal clocks)
     - 0
     - n/r
     - n/r
     - n/r
     - 36,690
     - n/r
   * - `r17 <r17_gated_layout.rst>`_
     - f221a15 to de65a3c
     - release 2.1 to GDS: the tree stopped at -60 ps and with a 12 ps skew bound, passed at -57 ps; 3 router markers mended; first sign-off figures, 91.61 mW
     - +53.2 / +53.2 (sign-off, extracted)
     - 0
     - +7.4 at FF
     - none
     - 0 (3 before the route mend)
     - 42,353
     - 6,811
   * - `r18 <r18_first_clean_run.rst>`_
     - f2cd380
     - first clean make signoff of release 2.1: SIGNOFF PASS, then the Liberty read-back failed 240 ports in shift (OpenSTA and a held test enable)
     - +53.2 / +53.2 (sign-off, extracted)
     - 0
     - +7.4 at FF
     - none
     - 0
     - 42,353
     - 6,811
   * - `r19 <r19_release_2_1.rst>`_
     - 48f17fe
     - release 2.1: make signoff SIGNOFF PASS with the power goal (91.61 mW) and the idle check (10.96 mW) met, release run SIGNOFF PASS
     - +53.2 / +53.2 (sign-off, extracted)
     - 0
     - +7.4 at FF
     - none
     - 0
     - 42,353
     - 6,811
   * - `r20 <r20_spare_placement.rst>`_
     - 75543fe to bfff4f1
     - release 2.2's placement: 56 spare groups, 896 cells, farthest flop 19.1 um; macro gates timed with the tree's advance at placement
     - +77.1 / +77.1 (placed, ideal clocks)
     - 0
     - n/r
     - n/r
     - n/r
     - 37,465 (896 spares)
     - n/r
   * - `r21 <r21_spare_layout.rst>`_
     - 8d39e9e to bfff4f1
     - release 2.2 to GDS on a working build: the tree at -55 ps passed its four checks; 3 router markers mended; sign-off SIGNOFF PASS and every check of make signoff, 93.27 mW, idle 12.62 mW
     - +51.5 / +51.5 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0 (3 before the route mend)
     - 42,599 (896 spares)
     - 6,938
   * - `r22 <r22_release_2_2.rst>`_
     - bfff4f1
     - release 2.2: make signoff from a clean clone SIGNOFF PASS with the power goal (93.27 mW) and the idle check (12.62 mW) met and every spare check passing, release run SIGNOFF PASS
     - +51.5 / +51.5 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0
     - 42,599 (896 spares)
     - 6,938
   * - `r23 <r23_eco_2_2_1.rst>`_
     - 7068785 to b4e06ef
     - release 2.2.1's ECO on release 2.2's routed database in a working build: 14 spares connected, 36 nets routed on M2 to M5 and one trimmed, frozen layers equal; partial sign-offs passing every check run, 93.28 mW, idle 12.62 mW
     - +38.3 / +38.3 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0 (router and check_drc)
     - 42,599 (882 spares left)
     - 6,938
   * - `r24 <r24_release_2_2_1.rst>`_
     - b4e06ef
     - release 2.2.1: make signoff from a clean clone SIGNOFF PASS for release 2.2 and for the ECO, release run of the ECO's configuration SIGNOFF PASS
     - +38.3 / +38.3 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0
     - 42,599 (882 spares left)
     - 6,938
   * - `r25 <r25_eco_drc.rst>`_
     - 0fcfce6
     - release 2.2.1 rebuilt by make eco (same DEF and GDS SHA-256); 30 draws of the sign-off's DRC deck on its GDS, all passing: 191 of 232 windows, 39 of the 44 that the ECO touches, 5 unchecked
     - not timed
     - not timed
     - not timed
     - none
     - 0 (DRC draws)
     - 42,599 (882 spares left)
     - 6,938
   * - `r26 <r26_release_2_2_2.rst>`_
     - 74f5b74
     - release 2.2.2, the fail flops out of the core reset as an ECO on release 2.2.1's routed database: make signoff from a clean clone SIGNOFF PASS for releases 2.2, 2.2.1 and 2.2.2, release run of release 2.2.2's configuration SIGNOFF PASS (31 passed, record 18 of 18); 17 DRC draws reach all 20 windows that the ECO touches
     - +38.5 / +38.5 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0
     - 42,599 (873 spares left)
     - 6,938
   * - `r27 <r27_default_run_name.rst>`_
     - be9fe92
     - make signoff from a clean clone with the default run name (no RUN, no --record): SIGNOFF PASS for releases 2.2, 2.2.1 and 2.2.2, power split and idle check of each; release 2.2.2's DEF and GDS byte for byte r26's
     - +38.5 / +38.5 (sign-off, extracted)
     - 0
     - +9.2 at FF
     - none
     - 0
     - 42,599 (873 spares left)
     - 6,938
