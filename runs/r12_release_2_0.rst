r12: release 2.0, the 1.2 GHz grade
====================================

Release 2.0 is commit bdc768d. It is release 1.1's block at a core period
of 833 ps, laid out anew in release 1.1's outline, ports, pins, pin order and
M9 supply straps. A clean clone of that commit with an empty ``build/`` and
an empty HOME ran, on 8 threads, ``make release-1.1`` and ``make gds`` side
by side, then ``make signoff RUN=r12 SIGNOFF_ARGS=--record``, which found
both built (their inputs unchanged), ran the sign-off of
``signoff/lahr_orb_1200.toml``, the project's own checks, the scan pattern
of the final netlist and ``make views``. Then ``signoff run
signoff/lahr_orb_1200.toml --release`` ran in the same clone with its own
output folder. The first-placement record of the grade is `r10
<r10_first_placement.rst>`_; every decision below cites it or this run.

**The grade is not signed off.** The sign-off ends SIGNOFF OPEN: every
check of the layout passed in every mode and corner, the frozen check
against release 1.1 and the goals among them, and what stands open is one
run of the locked bench, ``+test=credits``, which is wrong for the grade
(see The bench below), with the three checks that need every run to pass.

Runs before this one
--------------------

Run r11 was the first clean run of the grade, in two tries on clean clones.

* On the tree before f401134 the sign-off's frozen check failed on 1,814 pins and 1,675
  places of the pin order against release 1.1's rebuilt final DEF. The pins
  stage placed the pins by the pin plan, on release 1.1's edges and spans,
  but the pin placer chose other places within them for the new netlist.
  Fix (f401134): ``flow/release_pins.py`` writes release 1.1's 1,949 signal
  pins from that DEF (``flow/pins_release_1_1.txt``, generated) and the pins
  stage places each one there. On that placement the tree's macro clock
  latency asked at SS was set again, from the clock-tree stage's own report:
  -55 ps gave an advance of 16.8 to 28.3 ps at FF, -68 ps 29.9 to 40.0 ps,
  and -63 ps 30.3 to 38.0 ps with 50.0 ps of gate enable slack at SS.
* At f401134 the sign-off ended SIGNOFF OPEN as below and the own checks
  passed, but ``make signoff`` stopped at the scan pattern check: chain 16
  was reported broken at ``_67900_``, a ``CKINVDCx20`` that repair had put on
  a data net feeding a scan input. The chain walker knew the kit's inverters
  by name and missed the clock inverter family. Fix (bdc768d): the walker and
  the chain file writer count ``CKINVDC`` cells as inverters; all 20 chains
  then loaded, captured and unloaded on that netlist, and the three bad cases
  still failed.

r12's final DEF and GDS are byte for byte r11's (DEF sha256
``bdcd4ef13662d088...``, GDS ``497fbbbdedfb14f8...``). The tables generated
from r11's reports (``r11_slack.rst``, ``r11_paths.rst``) are kept and named
as r11's; the 18 worst-slack figures of r12's report equal r11's column of
``r11_slack.rst`` to the tenth of a picosecond (compared one by one).

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - change
     - cause
     - gain
   * - constraints at 833 ps (e463c8d)
     - the grade; the review's G2: a mesh budget written as 333 ps is
       0.2 ps short of 40%
     - budgets written as 0.40 and 0.45 of the core period (333.2 and
       374.85 ps); the sign-off's sdc item passes on every port, and the
       Liberty and SDC read-backs use the same products
   * - macro clock advance re-derived (5db130f, f401134)
     - r10: release 1.1's 60 ps at FF (about 110 ps at SS) lies outside the
       window of about 7 to 52 ps at FF at 833 ps, since the SS advance
       takes from the macro clock gates' enable check; G3: the stage did not
       see that check
     - 30 ps at FF with 8 ps of tolerance, and the stage stops when the gate
       enable check at SS keeps less than 20 ps. Advance 30.3 to 38.0 ps at
       FF, 53.9 to 62.5 at SS; clock gating class +150.6 ps at SS (r09
       +96.1 at 941 ps), paths into the macros +138.7 (r09 +133.7)
   * - release 1.1's pins placed from its DEF (f401134)
     - r11's first try: frozen check failed on 1,814 pins
     - frozen check 4 of 4; the abstract's pins equal release 1.1's
       in every shape
   * - scan chain walker knows the clock inverters (bdc768d)
     - r11's second try: a false broken chain
     - the scan pattern check passes on the grade's final netlist, bad
       cases still refused
   * - SLVT
     - r10: every class met at placement, the compare at +60.1 ps
     - not applied: the routed grade meets by +65.2 ps with LVT and RVT
       only, and SLVT would add leakage for no needed path
   * - compare logic placed by the port registers, line-address fan-out
       duplicated
     - r10: the compare was the worst class but met
     - not applied, for the same reason; the compare (``write_wait``) is no
       longer among the five worst endpoints after routing
   * - RTL
     - no placed path at 833 ps needed one
     - none made; the block is release 1.1's cycle for cycle, and the
       configuration has no ``[[retimed]]`` entry (G4)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``make release-1.1`` and ``make gds`` side by side
     - release 1.1 rebuilt at 60119c9, final DEF as recorded
       (``2fb93559...``); the grade to GDS
     - about 7 and 5 min
   * - ``make signoff RUN=r12``: the sign-off of
       ``signoff/lahr_orb_1200.toml``
     - SIGNOFF OPEN: 25 passed; open bench, coverage, mutants and gatesim (the credits run); 5 not applicable; record written (16 figures)
     - about 48 min (2,842 s to its last timed check)
   * - its own checks, the scan pattern and the views
     - all pass, each bad case refused
     - about 18 min
   * - ``make signoff`` in all
     - exit 0 (SIGNOFF OPEN exits 0)
     - 3,970 s
   * - ``signoff run signoff/lahr_orb_1200.toml --release``
     - SIGNOFF FAIL (exit 1): 26 passed, record compared (18 of 18); failed bench, coverage, mutants and gatesim, the same credits run, since a release run allows nothing open; 4 not applicable
     - 4,216 s (on 6 threads, beside DRC draws)
   * - ``make release-1.0`` in the same clone, afterwards
     - release 1.0 rebuilt at 15af21a, final DEF as recorded
       (``493e04ba...``)
     - 312 s

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 361 s
   OPEN  bench        16 of 17 items passed, 941 s
   PASS  slack        60 of 60 items passed, 1091 s
   OPEN  coverage     1 of 2 items passed, 1165 s
   OPEN  gatesim      22 of 24 items passed, 1418 s
   OPEN  mutants      0 of 1 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lahr_orb_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The release run, in its own folder ``build/signoff/lahr_orb_1200_release``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 376 s
   PASS  slack        60 of 60 items passed, 884 s
   FAIL  bench        16 of 17 items passed, 1450 s
   ERROR coverage     1 of 2 items passed, 1445 s
   ERROR mutants      0 of 1 items passed, 1911 s
   FAIL  gatesim      22 of 24 items passed, 1914 s
   PASS  drc          3 of 3 items passed, 2011 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lahr_orb_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Every failure of both runs is the one run of the locked bench,
``+test=credits``: ``BENCH FAIL at 221.300 ns: credits: CREDITS0 after reset
read ends with apb_slverr``, on the RTL and on both netlists from every
start. The frozen check compares ports, pins, pin order and outline with release
1.1's rebuilt final DEF, with no exception. The goals are release 1.0's with
``bench_macro_test_mode_events`` at 0.

The bench
---------

Eleven of the twelve runs of the locked bench pass at ``+period_ns=0.833``
on the RTL, the synthesized netlist and the final netlist. ``+test=credits``
fails at 833 ps and passes at 941 ps on the same RTL. It reads ``CREDITS0``
over APB 20 core cycles after the mesh ready bits rise, but the APB side
leaves the core reset at the fourth or fifth ``apb_clk`` edge after
``rst_n`` rises (specification, Reset synchronizer), a time that does not
shrink with the core clock: at 941 ps the read's setup phase starts 5 ns
after the APB side's core-in-reset flag falls (206.3 ns), at 833 ps at
201.3 ns, and the access ends with ``apb_slverr``, as the interface states
for an access while the core reset lasts. The bench is locked; ``tb/pending``
lists the run, gatesim's credits runs, and coverage and mutants, which need
every run to pass. Neither the bench nor the RTL's APB timing was changed.
``make function-eleven`` runs the sign-off's coverage and mutation checks on
the other eleven runs, in CI: 100% of 711 lines and 307 branches, 29 of 30
and 18 of 20 mutants.

Slack against release 1.1
-------------------------

Worst slack per mode and corner, release 1.1 (r09, at 941 ps) against the
grade (r11, equal to r12, at 833 ps):

.. include:: r11_slack.rst

Worst setup and hold slack per path class at SS and FF in func (ps; the
full tables with mbist and shift and the five worst paths of each mode are in
`r11_paths <r11_paths.rst>`_ and `r09_paths <r09_paths.rst>`_):

.. list-table::
   :header-rows: 1

   * - class
     - setup SS r09 / r12
     - setup FF r09 / r12
     - hold SS r09 / r12
     - hold FF r09 / r12
   * - register to register
     - +50.2 / +65.2
     - +471.9 / +402.8
     - +37.4 / +37.9
     - +10.4 / +11.0
   * - into a macro
     - +133.7 / +138.7
     - +478.7 / +435.8
     - +189.5 / +132.9
     - +68.3 / +37.0
   * - out of a macro
     - +388.5 / +252.9
     - +544.2 / +412.5
     - +56.7 / +114.6
     - +107.3 / none
   * - clock gating
     - +96.1 / +150.6
     - +500.0 / +452.6
     - +366.2 / +290.1
     - +185.2 / +148.7
   * - input port to register
     - +74.0 / +65.7
     - +291.8 / +257.3
     - +37.1 / +38.3
     - +12.5 / +12.3
   * - register to output port
     - +101.2 / +143.1
     - +335.4 / +307.7
     - +130.6 / +127.5
     - +58.9 / +57.5
   * - clock-domain bound
     - +373.4 / +288.2
     - +666.1 / +571.1
     - none
     - none
   * - reset bound
     - +612.3 / +506.2
     - +773.3 / +671.9
     - none
     - none

A class reads "none" where no endpoint's worst path is of that class; at FF
the macro read paths' hold is never an endpoint's worst. The register class
gained at SS although the period lost 108 ps: r09's worst paths were the
statistics counters (``u_arbiter.slot_count`` at +50.2 ps), which synthesis
at 833 ps built with carry logic (+170.7 ps at placement, r10), and the
compare into ``write_wait`` that led r10 and r11's placement is off the five
worst after routing. Paths into the macros and out of them
moved with the smaller advance: the read path lost about 50 ps of advance at
SS, the write and address paths and the gates' enables gained it. Hold into
the macros at FF fell from +68.3 to +37.0 ps with the advance, still above
the registers' +11.0 ps.

What limits the grade now
-------------------------

Setup at SS: the table's eligibility registers and the mesh inputs, all
within 2 ps of each other (``r11_paths``): ``u_conflict_table.write_choice``
into ``posted_eligible`` +65.2 ps, ``mesh_io_valid`` into
``u_io_ingress.port_header`` +65.7 ps (the mesh stop's 333.2 ps budget
leaves the block 471.8 ps from the pin, of which this path uses all but
65.7), and the io ingress selects into ``completion_eligible`` and
``nonposted_eligible`` +66.0 and +67.0 ps. The next classes at SS are the
paths into the macros (+138.7 ps), the output ports (+143.1 ps) and the
macro clock gates' enables (+150.6 ps). Hold at FF: register to register,
scan hops among them, at +11.0 ps and input ports at +12.3 ps, with 8 ps of
uncertainty already counted; the macros' inputs keep +37.0 ps. A faster
grade would start at the eligibility logic of the table and the io ingress
and at the mesh input budget, the places that the plan names for SLVT and
for placement next to the port registers.

Cells against release 1.1
-------------------------

Counted from the two final DEFs by ``runs/cell_classes.py`` (release 1.1's
rebuilt by ``make release-1.1`` in this run):

.. code-block:: text

   origin | release 1.1 (r09) | release 2.0 (r12)
   synthesis | 40,769 | 39,350
   repair: logic rebuilt | 197 | 3,023
   repair: buffers | 3,481 | 4,994
   hold repair | 3,557 | 3,014
   port buffers | 1,909 | 1,910
   clock tree | 290 | 410
   ECO | 60 | 0
   macros | 20 | 20
   fill, decap and taps | 58,962 | 57,395
   standard cells without fill, decap and taps | 50,263 | 52,701

   hold buffers by path class | release 1.1 (r09) | release 2.0 (r12)
   input port to register | 198 | 75
   register to output port | 0 | 0
   into a macro | 0 | 36
   out of a macro | 0 | 0
   scan chain hop | 391 | 312
   register to register | 2,968 | 2,591
   all | 3,557 | 3,014

Repair rebuilt 3,023 cells of synthesis's logic (197 in release 1.1) and
added 1,513 more buffers, for the tighter period. Hold buffers fell by 543:
377 on register paths, 79 on scan hops and 123 at the input ports. The
tree's skew is 7.3 ps against release 1.1's 13.6 ps, a likely cause that
this run did not isolate. The 36 new ones into the macros follow the
advance's fall from about 60 to about 30 ps at FF, which leaves the
launching registers' clock-to-output less room over the macros' hold. The
sign-off's figures:
``synth_cells`` 39,882 to 40,339, ``cell_area_um2`` 7,219.8 to
7,461.4 um2 (+3.3%), utilization 60.4% to 61.5%, ``wire_length_um``
385,360 to 385,818, ``timed_endpoints`` 59,935 in both (release 1.1's
configuration against ``signoff/lahr_orb_1200.toml``, ``runs/signoff.csv``).

Threshold flavours, leakage, power and drop
-------------------------------------------

``signoff/checks/utilization_vt.py`` on the two final DEFs:

.. code-block:: text

   release 1.1 (rebuilt in r12):
   starting utilization 0.521 from the synthesized netlist (10667.8 um2)
   final utilization 0.604: cells 7219.8, taps 121.7, macros 5017.8 um2
   cells 50263, SLVT 0 (0.0%)
   leakage TT: 13.0 uW of standard cells (LVT 6.1 uW, RVT 6.9 uW, SLVT 0.0 uW; SLVT 0.0% of it)
   leakage SS: 152.7 uW of standard cells (LVT 58.5 uW, RVT 94.2 uW, SLVT 0.0 uW; SLVT 0.0% of it)
   0 failures

   release 2.0 (r12):
   starting utilization 0.523 from the synthesized netlist (10709.1 um2)
   final utilization 0.615: cells 7461.4, taps 121.7, macros 5017.8 um2
   cells 52701, SLVT 0 (0.0%)
   leakage TT: 24.5 uW of standard cells (LVT 18.4 uW, RVT 6.1 uW, SLVT 0.0 uW; SLVT 0.0% of it)
   leakage SS: 261.9 uW of standard cells (LVT 178.6 uW, RVT 83.3 uW, SLVT 0.0 uW; SLVT 0.0% of it)
   0 failures

The grade has no SLVT cell, as release 1.1 (at most 25% allowed). Its
standard-cell leakage is about 1.9 times release 1.1's at TT and 1.7 times
at SS: the LVT cells' share of it rose from 6.1 to 18.4 uW at TT, as repair
chose LVT for the tighter period and rebuilt 3,023 cells of synthesis's
logic. The macros' leakage, in the sign-off's power figure below, is most of
the block's (2.6 mW of it).

The sign-off's power on the workload run at TT in func, and its static
drop from the M9 straps with the macros' Liberty power plus 2.85 mW a macro
(2.5 mW at 941 ps). Release 1.1's column is the power and ir checks of its
own configuration, ``signoff run signoff/lahr_orb_eco.toml --only power,ir``,
run on its rebuild in r12's clone (``build/signoff/r12_power_1_1``): its
total, 90.192 mW, is r09's recorded figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r09, 941 ps)
     - release 2.0 (r12, 833 ps)
   * - power of the block
     - 90.19 mW
     - 102.11 mW
   * - of which the macros
     - 69.72 mW
     - 78.46 mW
   * - internal and switching power
     - 31.44 and 6.16 mW
     - 35.79 and 6.73 mW
   * - clock network
     - 5.00 mW
     - 6.42 mW
   * - leakage (macros included)
     - 2.589 mW
     - 2.598 mW
   * - workload energy
     - 295.8 nJ
     - 304.2 nJ
   * - static drop, VDD
     - 0.66% (4.63 mV), at a macro
     - 0.87% (6.1 mV), at ``clkbuf_2_2__f_clk``
   * - static drop, VSS
     - 0.86% (6.0 mV), at ``clkbuf_leaf_16_clk``
     - 0.71% (5.0 mV), at ``clkbuf_leaf_18_clk``

Power rises by 13%, as the clock's 1.13 times: the workload is the same
number of cycles, so its energy rises by 3% only, from the added repair and
tree cells. The drop stays far under the 3% per rail.

Memory test and views
---------------------

``make signoff`` ran the project's own checks and ``make views`` on the
final database after the sign-off, each with its bad case refused:

.. code-block:: text

   20 macros, 0 failures                     (per-macro slack, doc/macro_slack.rst: 120 figures, least +117.9 ps)
   cells 52701, SLVT 0 (0.0%)
   FLOORPLAN AND SCAN PASS
   RESET REACH PASS
   reset X on the rtl: pass, 7817 checks, 0 failed, exit 0, 0 s
   reset X on the netlist: pass, 7817 checks, 0 failed, exit 0, 1 s
   scan pattern of build/lahr_orb/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 4 s
   ABSTRACT PORTS PASS
   release pins: 1951 pins with 2002 shapes in build/release-1.1/src/build/eco/final/lahr_orb.def; 0 differ from the abstract, 0 in one only
   abstract bad cases: edge, layer, ports, buried and moved failed as expected, 37 s
   CHAIN FILE PASS
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   liberty bad model refused as expected, 11 s
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   sdc bad cases: port and helper refused as expected, 68 s

The scan pattern watched the 40 macro clock pins and 40 enable pins during
one pattern: 0 clock edges and 0 enable cycles. The memory test
(``doc/bist_results.rst``) passes on all 20 macros on the RTL and the final
netlist at 833 ps, 1,633 core cycles from the update to done (1,445 at
941 ps: the synchronizer of ``done`` and the wait for the next poll take the
same time in TCK cycles, so more core cycles), and each of the 40 planted
faults sets exactly its macro's fail bit on both. The page's note on the
poll's wait was written for 941 ps; its generator now gives both grades, and
the page was written again from r12's results with it. The abstract's 1,951
pins and 2,002 pin shapes, supply straps included, equal release 1.1's
rebuilt final DEF, and the new bad case, ``apb_enable`` moved one track
along its edge, is refused. The Liberty models are written one mode and
corner a session, with no driving cell on the inputs, and read back in a
top with a neighbour's register on each port. The picture of the final
database, ``doc/images/lahr_orb_1200.png``, was drawn by ``make picture
PLACED=5_1_fill`` in r12's clone:

.. image:: ../doc/images/lahr_orb_1200.png
   :alt: Final layout of release 2.0, run r12

DRC windows
-----------

The sign-off's deck checks 47 of the die's 232 windows a run, drawn with
weight on the wiring, and ``--seed N`` draws others.
``runs/drc_windows.py`` counts only draws bound to one GDS by its checksum.

**The grade's GDS** (sha256 ``497fbbbdedfb14f8...``): the sign-off's own
draw in ``make signoff`` and in the release run (the same windows) and seeds
1 to 20 and 25 to 31 (27 seeds), each ``signoff run
signoff/lahr_orb_1200.toml --only drc --seed N`` with its own ``--out``, on
4 threads, three or four at a time beside the other runs of the release, 13
to 20 minutes apiece:

.. code-block:: text

   GDS 497fbbbdedfb14f818c791de48970a7ade8c2e678c8a028a408716192a3f224c (--gds build/lahr_orb/final/lahr_orb.gds)
   build/signoff/lahr_orb_1200/drc: 47 windows, GDS build/lahr_orb/final/lahr_orb.gds at sha256 497fbbbdedfb14f8, DEF sha256 bdcd4ef13662d088, drc pass
   build/signoff/lahr_orb_1200_release/drc: 47 windows, GDS build/lahr_orb/final/lahr_orb.gds at sha256 497fbbbdedfb14f8, DEF sha256 bdcd4ef13662d088, drc pass
   build/signoff/grade_drc_seed1/drc: 47 windows, GDS build/lahr_orb/final/lahr_orb.gds at sha256 497fbbbdedfb14f8, DEF sha256 bdcd4ef13662d088, drc pass
   ... (the other draws alike, each 47 windows, the same GDS and DEF, drc pass)
   build/signoff/grade_drc_seed31/drc: 47 windows, GDS build/lahr_orb/final/lahr_orb.gds at sha256 497fbbbdedfb14f8, DEF sha256 bdcd4ef13662d088, drc pass
   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 203 drawn over 29 runs of this GDS (88%)
   unchecked windows: 29
     row 0 (y 0.00 to 9.21 um): c0r0 c14r0 c28r0
     row 2 (y 18.43 to 27.64 um): c14r2
     row 3 (y 27.64 to 36.85 um): c4r3 c9r3 c11r3 c14r3 c16r3 c18r3 c21r3 c24r3 c26r3
     row 4 (y 36.85 to 46.07 um): c0r4 c4r4 c9r4 c19r4 c21r4 c24r4
     row 5 (y 46.07 to 55.28 um): c0r5 c24r5 c26r5 c27r5 c28r5
     row 6 (y 55.28 to 64.50 um): c0r6 c27r6
     row 7 (y 64.50 to 73.71 um): c0r7 c27r7 c28r7

Every draw passed with no marker beyond the stock rules. 203 of the 232
windows are checked; the 29 above are not checked by the sign-off's deck on
this GDS. They are among the sparsest in wiring: the west edge, the die's
corners and the tops of macros along the row, which a draw weighted by
wiring reaches rarely.

**Release 1.1's GDS** (sha256 ``cb34f0fa7def835a...``, the GDS of r09,
rebuilt byte for byte by ``make release-1.1`` in this run): r09's record
counted 26 draws, 188 of 232 windows, and 13 of the 70 windows that its ECO
touched unchecked. Seeds 38 to 47 were drawn on it in this run
(``signoff run signoff/lahr_orb_eco.toml --only drc --seed N`` in its
export), counted on their own, since r09's draws were not kept with this
run:

.. code-block:: text

   GDS cb34f0fa7def835aaeff3029edd62a58fd75a8038b7cae8adc74957fe4a88ab9 (--gds build/eco/final/lahr_orb.gds)
   build/signoff/eco_drc_seed38/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   ... (the other draws alike, each 47 windows, the same GDS and DEF, drc pass)
   build/signoff/eco_drc_seed47/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 175 drawn over 10 runs of this GDS (75%)
   unchecked windows: 57
     row 0 (y 0.00 to 9.21 um): c0r0 c1r0 c28r0
     row 1 (y 9.21 to 18.43 um): c5r1
     row 2 (y 18.43 to 27.64 um): c2r2 c7r2 c13r2 c22r2 c24r2
     row 3 (y 27.64 to 36.85 um): c0r3 c1r3 c2r3 c4r3 c9r3 c11r3 c14r3 c16r3 c19r3 c20r3 c21r3 c22r3 c26r3
     row 4 (y 36.85 to 46.07 um): c0r4 c1r4 c3r4 c4r4 c9r4 c12r4 c14r4 c16r4 c17r4 c19r4 c21r4 c24r4 c26r4 c28r4
     row 5 (y 46.07 to 55.28 um): c0r5 c1r5 c2r5 c4r5 c9r5 c11r5 c17r5 c18r5 c24r5 c26r5 c27r5 c28r5
     row 6 (y 55.28 to 64.50 um): c0r6 c1r6 c24r6 c26r6 c27r6 c28r6
     row 7 (y 64.50 to 73.71 um): c1r7 c27r7 c28r7
   touched windows: 70, checked 50, unchecked 20
   FAIL 20 touched windows are unchecked: c0r3 c0r4 c0r5 c1r4 c1r5 c2r5 c3r4 c4r4 c4r5 c9r5 c11r5 c12r4 c17r4 c17r5 c18r5 c22r3 c24r4 c24r5 c26r5 c27r5

Of r09's 13 unchecked touched windows, these ten draws reached three,
``c2r4``, ``c19r5`` and ``c24r3``, all clean. Ten stay unchecked after 36
draws of that GDS (r09's 26 and these 10): ``c0r4 c0r5 c1r4 c1r5 c2r5 c4r4
c24r4 c24r5 c26r5 c27r5``, on the west edge where ``test_mode`` enters and
over the east macros. The script's exit code is 1 for release 1.1 because
touched windows are unchecked; the change asked for all of them, and this is
not met. The other touched windows in its list above were checked by r09's
draws. Draws of the odd seeds 25 to 37 on that GDS were run before this
run, but their results were not kept and are not counted.

Not checked
-----------

As in release 1.1: the kit has no antenna rules, the DRC windows above are a
sample, every figure that involves the macros rests on their typical-only
views, the scan pattern is simulated without delays and its captured values
are not compared with a model, equivalence is proved with ``scan_en`` at 0,
and the bench sees a macro access in test mode only through the data it
carries. New in this release: the sign-off's coverage and mutation checks
of the main configuration are not judged while the credits run fails, and
what that run alone covers is not measured by the eleven-run configuration;
29 windows of the grade's GDS and 10 windows that release 1.1's ECO touched
are not checked by the DRC deck (listed above); the grade's routing into the
block from a chip top was not tried.
