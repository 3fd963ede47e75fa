r09: release 1.1, the macros held idle in scan test
===================================================

Release 1.1 is commit 60119c9. It is the first change to the released
block, made as an ECO on the routed database of release 1.0. A clean clone of
that commit with an empty ``build/`` ran ``make signoff RUN=r09
SIGNOFF_ARGS=--record`` on 8 threads: it rebuilt release 1.0 from the frozen
files, checked that database against release 1.0's, applied the ECO, signed
off the ECO's configuration ``signoff/lahr_orb_eco.toml``, and ran the
project's own checks and ``make views`` on the ECO's database. Then
``signoff run signoff/lahr_orb_eco.toml --release`` ran in the same clone.

Cause
-----

The scan shift check of release 1.0's final netlist, in r07 and r08,
reported 1,098 same-edge read and write collisions in the macro models and a
simulator exit code of 1, which the check counted and accepted. Each macro's
write and read clock gate took ``scan_en`` as its test enable, so in shift
all 20 macros were clocked every cycle with enables, addresses and data from
scan flops, and in each capture pulse a macro whose loaded enable was 1 was
written at a random address. The design review keeps this as change request
C1, with the five cases of its review, E1 to E5.

Fix
---

In ``orb_sram_2p`` both enables are ANDed with the inverted ``test_mode``
after the memory test multiplexer, so the clock gates and the macro's own
enable pins see them low whenever ``test_mode`` is 1, and the clock gates'
test enable is tied low. ``test_mode`` is used rather than ``scan_en``
because it is 1 in capture too, where ``scan_en`` is 0 (E1), and it is held
by case analysis in every timed mode, so the gating adds no timed transition.
With ``test_mode`` at 0 nothing changes. The RTL, bench, specification and
integration notes change as one patch, ``eco/change.patch``, which
``make eco`` applies to a copy in ``build/eco/src``; the frozen files stay as
they are.

The ECO
-------

``make eco`` rebuilds release 1.0 and compares its final DEF with the
SHA-256 recorded in ``eco/release_1.0_final_def.sha256`` (E2):

.. code-block:: text

   build/lahr_orb/final/lahr_orb.def: OK

It then synthesizes the patched copy for the equivalence check and the
sign-off, and changes the routed database in three layout steps:

* ``eco/edit.tcl`` takes out the fill and makes the change by hand at the
  macros' pins, in each of the ten macro channels: an inverter of
  ``test_mode`` (fed along the row through two buffers, since one net from
  the west edge gave 0.38 ns of slew at SS against the 0.32 ns limit), an AND
  gate on each distinct enable net (38, as the two header macros share theirs),
  and one tie cell for the test enables of the channel's four clock gates.
  The scan enable inverter ``rebuffer2897`` fed only the two clock gates of
  ``u_cache_data_7`` and drives nothing afterwards, so it is removed. The new
  cells are placed with every start cell locked, and no start cell moves.
* ``eco/route.tcl`` reads the placed DEF in a scratch session and makes every
  net but the 116 changed ones special, its routed shapes turned into
  special wires, so that the router sees them as obstructions only and can
  neither move them nor the clock trunks (E3). The clock nets' double
  spacing is kept as a blockage around their wires from M3 up. Only the
  changed nets are routed.
* ``eco/splice.py`` puts the changed nets' new wires into the placed DEF, and
  ``eco/finish.tcl`` refills and writes the final database.

The whole ECO takes under a minute. ``eco/def_diff.py`` then compares the
final DEFs of the two releases and ``eco/check_changes.py`` requires that
what changed is exactly what the ECO script lists:

.. code-block:: text

   cells added: 60, as the ECO script lists them
   cells removed: 1, as the ECO script lists them
   cells moved: 0, as the ECO script lists them
   cells resized: 0, as the ECO script lists them
   nets added: 60, as the ECO script lists them
   nets rerouted: 56, as the ECO script lists them
   nets removed: 1, as the ECO script lists them
   nets with other connections: 56, as the ECO script lists them
   nets whose wiring changed: 117 (116 changed nets and 1 removed)

The 60 cells are 38 ``AND2x2`` (LVT), 10 ``INVx1``, 10 ``TIELOx1`` and 2
``BUFx4`` (RVT). The 56 rerouted nets are the 38 enable nets, ``test_mode``
after its input buffer, the 16 scan enable nets that lost a clock gate and
the input of the removed inverter. The router's own check of the final
database finds no violation. It reports one place where metal lies inside
the double spacing rule of ``clknet_leaf_9_clk``, which is still clear of
the kit's own spacing; without the blockages the ECO route left 26 such
places. The router's last count in the scratch session, 1,333, is of held
wires against those blockages, which exist only there.

.. image:: ../doc/images/lahr_orb_eco.png
   :alt: The ECO on the die, run r09

The picture is drawn by ``eco/picture.py`` in run r09: the macros in grey,
the new cells as black squares, the new wires of the changed nets in red and
the wires they replace in blue.

The clock nets' double spacing is kept only from M3 up because, below M3,
the blockages would cover the pins of the clock gates beside their clock
pins.

Tests on both releases
----------------------

Both tests fail on release 1.0 and pass on 1.1.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0
     - release 1.1
   * - bench ``+test=scan_idle``, simulator
     - FAIL, 1,231 events (174 in the at-speed capture cycles, 1,057 in shift
       and capture)
     - pass, 0 events
   * - the same in Verilator
     - FAIL, 1,204 events
     - pass, 0 events
   * - scan pattern check of the final netlist: macro clock edges, enable
       cycles, collisions, exit code
     - 164,222 edges, 32,300 enable cycles (10,154 of them unknown), 2,599
       collisions, exit 1
     - 0, 0, 0, exit 0

The bench counts what a store took or gave while ``test_mode`` was high, as
the data of the slots shows it, since the sign-off refuses a bench that
reaches inside the design. The scan pattern check watches the 40 clock and
40 enable pins of the macros in the netlist. On release 1.0 the pattern
still passes through every chain, so CI keeps running it on release 1.0's
placed netlist, where the macro part must fail. Its bad cases on the 1.1
netlist:

.. code-block:: text

   chain 5: FAIL, first known bit after 504 cycles, 505 listed, 268 of 522 bits wrong in the load, 255 in the unload (broken case, as expected)
   macro clock edges 4105, enable cycles 0 (0 of them unknown) during one pattern (clock gate case)
   scan pattern of the copy with the SE of u_io_payload_3.u_write_clock_gate.u_icg on scan_en: FAIL, macros idle FAIL, 3 s

After r09 the check gained a third bad case, which only its enable watch
sees: a copy of the netlist with the write enable pin of
``u_cache_data_6`` tied high. Run on r09's final netlist, outside the
release run, it gave 0 clock edges and 2,054 enable cycles and was refused.

Equivalence holds ``scan_en`` at 0, so it cannot tell a clock gate whose
test enable is ``scan_en`` from one whose test enable is tied low: release
1.0 passed it with the fault in place. It does compare the gating of the
enables, since ``test_mode`` is free, and the ECO's netlist passed against
the patched copy's synthesis and against the patched RTL.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - ``make signoff RUN=r09``: release 1.0 rebuilt to GDS, start check,
       ECO and its GDS
     - every stage built, start DEF as recorded
     - 8 min
   * - its sign-off of ``signoff/lahr_orb_eco.toml``
     - SIGNOFF PASS, 29 passed, 4 not applicable, record written
     - 2,976 s
   * - its own checks and the views of the ECO's database
     - all pass, each bad case refused
     - about 17 min
   * - ``make signoff`` in all
     - exit 0
     - 4,342 s
   * - ``signoff run signoff/lahr_orb_eco.toml --release``
     - SIGNOFF PASS, 30 passed, 4 not applicable, record compared (18 of 18), ``release: true``
     - 3,124 s

The ECO's configuration includes the same locked limits, takes the patched
copy as its design and its synthesis as ``files.synth``, and freezes ports,
pins, pin order, outline, placement and clock tree against release 1.0's
final DEF, with the removed inverter as its only exception. Its goals add
the ECO's size and the bench figure of the new run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 395 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lahr_orb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells_added 60, cells_removed 1, cells_moved 0, cells_resized 0, nets_rerouted 117
   bench_macro_test_mode_events 0

The sign-off counts the removed inverter's net among the rerouted ones, so
``nets_rerouted`` is the 116 changed nets and that one, as the DEF
comparison gives it. ``runs/signoff.csv`` gains the 16 figures of
``lahr_orb_eco``; against release 1.0 they move in ``cell_area_um2`` (7,215.4
to 7,219.8 um2, the new cells), ``synth_cells`` (39,854 to 39,882, the patched
copy's synthesis), ``timed_endpoints`` (61,535 to 59,935, since the macros and
their clock gates are no longer clocked in shift), ``wire_length_um``
(384,850 to 385,360) and ``hold_slack_ns`` (0.010377 to 0.01036). The
release-1.0 configuration and its rows stay as they were.

Worst slack per mode and corner, release 1.0 (r08) against release 1.1
(r09):

.. include:: r09_slack.rst

No figure moves by as much as a picosecond. The changes come from the
rerouted scan enable and ``test_mode`` nets and the enable nets' new loads. The enable
checks of the 40 macro clock gates, now a class of their own in
``runs/path_classes.py``, lose 8 to 13 ps of setup slack to the AND gate and
keep far more than the register paths:

.. list-table::
   :header-rows: 1

   * - clock gating, worst (ps)
     - func SS
     - func FF
     - mbist SS
     - mbist FF
   * - setup, r08
     - +106.0
     - +507.8
     - +356.6
     - +643.4
   * - setup, r09
     - +96.1
     - +500.0
     - +343.8
     - +635.2
   * - hold, r08
     - +367.0
     - +186.2
     - +307.3
     - +154.7
   * - hold, r09
     - +366.2
     - +185.2
     - +321.6
     - +163.1

In ``shift`` the clock gates pass no clock any more, so they have no check
there. The per-macro slack table of the ECO's database
(``doc/macro_slack.rst``) has all 120 figures non-negative, least +118.9 ps
(func write of ``u_io_header_0``), as in release 1.0. The generated tables of
this run name the commit as "60119c9 with uncommitted changes": the change is
``runs/signoff.csv``, which the run itself had just recorded. The Makefile
now leaves that file out of the label, as it does the two tables.

Own checks of the ECO's database in ``make signoff``, each with its bad case
refused:

.. code-block:: text

   FLOORPLAN AND SCAN PASS
   20 macros, 0 failures                     (per-macro slack)
   final utilization 0.604: cells 7219.8, taps 121.7, macros 5017.8 um2
   cells 50263, SLVT 0 (0.0%)
   RESET REACH PASS
   reset X on the netlist: pass, 6939 checks, 0 failed, exit 0, 0 s
   scan pattern of build/eco/final/lahr_orb.v: pass, 20 of 20 chains, macros idle pass, exit 0, 0 macro collisions, 4 s

CI (``.ci/run`` on a clean clone with an empty HOME) passed its three steps
in 1,289 s at 98be408, while the release run and DRC draws shared the
machine (the patched copy's bench took 152 s of it), and in 867 s at
4487bd4, with the scan pattern check's enable bad case.

Gain
----

One pattern of the scan pattern check (a full load of the 20 chains, a
capture pulse and the unload), with its activity dumped and read by OpenSTA
(``runs/shift_power.tcl``) on the final netlist and the parasitics of each
release at TT in ``shift``. The power is an own estimate: the macro views are
typical only and give power on their clock pins only.

.. list-table::
   :header-rows: 1

   * - during one pattern
     - release 1.0
     - release 1.1
   * - macro clock edges (40 pins)
     - 164,222
     - 0
   * - macro enable cycles (40 pins)
     - 32,300 (10,154 unknown)
     - 0
   * - macro collisions in the models
     - 2,599
     - 0
   * - shift power of the block
     - 17.30 mW
     - 6.46 mW
   * - of which the macros
     - 13.35 mW (10.77 internal, 2.58 leakage)
     - 2.58 mW (leakage)
   * - clock network
     - 0.557 mW
     - 0.493 mW

Memory test and views
---------------------

The memory test results (``doc/bist_results.rst``) were made again on the
ECO's netlist and the patched RTL: all 20 macros pass March C- on both, 1,445
cycles from the update to done, and the 40 planted faults each set exactly
their macro's fail bit on both. The memory test runs with ``test_mode`` at
0, as the patched specification states. Every hand-off view was written
again from the ECO's database and read back:

.. code-block:: text

   ABSTRACT PORTS PASS
   pins under obstructions: none of 2002 pin shapes overlaps an obstruction of its own layer
   abstract bad cases: edge, layer, ports and buried failed as expected, 28 s
   CHAIN FILE PASS
   liberty read-back: 6 models, tolerance 2.0 ps, 0 faults
   SDC read-back: pass, 6 of 6 modes and corners compared, 0 faults
   memory test results: 20 macros pass clean on both, 40 planted faults each flagged at its macro alone on both

The chain file now states that the macros are idle in shift and capture.

Abstract
--------

The review of release 1.0 found that its abstract obstructed M8 and M9 over
the whole block, so the M9 supply pins lay inside an M9 obstruction. The
abstract now cuts each layer's pin shapes out of that layer's obstruction:
M9 keeps 56 rectangles between and beside the straps, M4 and M5 are cut
around the signal pins, and M1 to M3, M6, M7 and M8 stay whole. The LEF
read-back fails on a pin inside an obstruction of its own layer; on release
1.0's abstract it gave:

.. code-block:: text

   FAIL pin VDD: 26 of 26 shapes inside an obstruction of their own layer, such as M9 (281.080 1.071) (282.680 72.639)
   FAIL pin VSS: 27 of 27 shapes inside an obstruction of their own layer, such as M9 (286.480 1.071) (288.080 72.639)
   FAIL pins under obstructions: 2002 pin shapes of 1951 pins inside an obstruction of their own layer (M4 137, M5 1812, M9 53)

A standing bad case closes M9 over the straps again and must fail. The holes
are exactly the size of the pins; OpenROAD's pin access on a scratch top
found all access points with either abstract, and routing into the block
from a top was not tried.

DRC windows
-----------

``runs/drc_windows.py`` now binds each draw to the checksum of the GDS that
its report read and counts only draws of one GDS. The GDS is written again
without time stamps, so a rebuild gives the same file: the GDS of this run
(sha256 cb34f0fa7def835a) is byte for byte the one that the extra draws,
``signoff run signoff/lahr_orb_eco.toml --only drc --seed N``, ran on. With
``def_diff.py``'s list of the 70 windows that the ECO touched:

.. code-block:: text

   r09 build/signoff/lahr_orb_eco/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   r09 build/signoff/release/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   build/signoff/eco_drc_seed1/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   ... (seeds 2 to 23 alike, each 47 windows, the same GDS and DEF, drc pass)
   build/signoff/eco_drc_seed24/drc: 47 windows, GDS build/eco/final/lahr_orb.gds at sha256 cb34f0fa7def835a, DEF sha256 2fb93559675f30b0, drc pass
   die 288.36 x 73.71 um in 29 x 8 = 232 windows; 188 drawn over 26 runs of this GDS (81%)
   unchecked windows: 44
     row 0 (y 0.00 to 9.21 um): c0r0 c28r0
     row 2 (y 18.43 to 27.64 um): c2r2 c14r2 c19r2
     row 3 (y 27.64 to 36.85 um): c2r3 c9r3 c11r3 c14r3 c16r3 c19r3 c21r3 c24r3 c26r3
     row 4 (y 36.85 to 46.07 um): c0r4 c1r4 c2r4 c4r4 c9r4 c11r4 c14r4 c16r4 c19r4 c21r4 c24r4 c26r4 c28r4
     row 5 (y 46.07 to 55.28 um): c0r5 c1r5 c2r5 c19r5 c24r5 c26r5 c27r5 c28r5
     row 6 (y 55.28 to 64.50 um): c0r6 c1r6 c24r6 c27r6 c28r6
     row 7 (y 64.50 to 73.71 um): c0r7 c24r7 c27r7 c28r7
   touched windows: 70, checked 57, unchecked 13
   FAIL 13 touched windows are unchecked: c0r4 c0r5 c1r4 c1r5 c2r4 c2r5 c4r4 c19r5 c24r3 c24r4 c24r5 c26r5 c27r5

The draws are the sign-off's own in ``make signoff`` and in the release run
(the same windows) and seeds 1 to 24, each on 3 or 4 threads, 15 to 25 minutes
apiece, run beside the other work of the release. The script's exit code is
1 because 13 touched windows are unchecked: the change asked for all of
them, and this is not met.

Every draw passed with no marker beyond the stock rules. The draw weighs
windows by their wiring, and the touched windows left are among the
sparsest: the west edge where ``test_mode`` enters, and the tops of the
macros in the row, which a draw reaches rarely. They are not checked by the
sign-off's deck. The record of release 1.0 gave 181 of 232 windows; those
draws ran on r07's GDS file, which equals r08's in every record but the
header time stamps, so under the rule above release 1.0's own GDS has 47.

Not checked
-----------

As in release 1.0: the kit has no antenna rules, the DRC windows above are a
sample, every figure that involves the macros rests on their typical-only
views, the scan pattern is simulated without delays, and equivalence is
proved with ``scan_en`` at 0. New in this release: the scan pattern check
requires only that the capture changes some bits, not that it gives a
model's values; the bench sees a macro access in test mode only through the
data it carries, so a clock edge or a high enable that changes no data is
seen by the scan pattern check of the netlist alone; and the ECO's routing keeps the clock nets' double
spacing from M3 up only, which leaves the one place reported above.
