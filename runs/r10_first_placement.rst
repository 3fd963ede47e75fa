Run r10: first placement at 833 ps
===================================

What was run
------------

Release 1.1's source with its change folded into ``rtl/`` (commit 7ad3c46),
the constraints at the grade's core period of 833 ps with the mesh and link
budgets written as 0.40 and 0.45 of it (e463c8d), and release 1.1's flow
settings unchanged: the same floorplan, outline, macro row, pin plan and grid,
LVT and RVT only (no SLVT), scan flops swapped in before global placement and
the 20 chains stitched after it, the wrappers' clock gates, 5% OCV and 28 ps
of setup and 8 ps of hold uncertainty. ``make place`` ran synthesis and the
layout stages through detailed placement; ``make stage-paths
TIMING_STAGE=2_3_detail_place`` then wrote the per-endpoint timing facts of
the placed database in each mode and corner (``flow/facts.tcl``) and the
class table (``runs/path_classes.py``). Clocks are ideal at this stage, and
wires are estimated from placement.

The flow settings changed after this run (5db130f: the macro clock advance
and the clock-tree stage's stop) touch only the clock-tree stage and the drop
analysis; ``make stage-paths`` on the placed database built with them gave a
class table identical to this run's, byte for byte.

The pins of this run were not release 1.1's. The pins stage placed them by
the pin plan, on the planned edges and spans, but the pin placer chose other
places within them for the new netlist; the first clean run of r11 found
this in the sign-off's frozen check (1,814 pins moved, 1,675 changes of pin
order). Since f401134 the pins stage places every signal pin where release
1.1's final DEF has it. The placement with those pins is r11's, and its
class table is in `r11_placement_paths <r11_placement_paths.rst>`_; the
column r11 below gives its figures.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (941 ps, r09's synthesis)
     - r10 (833 ps)
   * - cells
     - 39,874
     - 40,359 (+1.2%)
   * - registers
     - 9,181
     - 9,181
   * - cell area
     - 10,543.3 um2
     - 10,589.5 um2
   * - synthesis's own estimate
     - 941 ps missed by 73 ps
     - 833 ps missed by 71 ps

Both estimates name the same path, the reset port into the APB side's
core-in-reset synchronizer, which the constraints bound by a ``set_max_delay``
of one core period without clock latency; it has +456.6 ps at SS after
placement (reset bound class below), so the estimate is not a path that
limits the grade.

Placement
---------

Utilization after detailed placement 59.7% (r09: 58.6%). The flow's own
reports of the placed database (``flow/report.tcl``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +60.1
     - +255.6
     - +35.1
     - +11.2
   * - mbist
     - +60.1
     - +255.6
     - +35.1
     - +12.9
   * - shift
     - +267.6
     - +562.3
     - +24.0
     - +4.5

Worst setup slack per class at SS (ps; the full tables, the five worst paths
of each mode and the hold classes are in `r10_placement_paths
<r10_placement_paths.rst>`_), against the plan's scaling of r09's sign-off
figures to 833 ps (the architecture, Release 2.0):

.. list-table::
   :header-rows: 1

   * - class
     - func SS
     - mbist SS
     - r11 func SS
     - plan's scaled r09
     - set by
   * - register to register
     - +60.1
     - +60.1
     - +35.5
     - -58 (statistics counters), -22 (compare)
     - conflict compare: ``u_io_ingress.port_header[19]`` to
       ``u_conflict_table.write_wait[42]``
   * - statistics counters (in register to register)
     - +170.7
     - +170.7
     - +114.8
     - -58
     - ``u_conflict_table.hold_count[31]``
   * - into a macro
     - +187.0
     - +179.8
     - +164.0
     - +26
     - macro write and read address
   * - out of a macro
     - +203.7
     - +203.7
     - +196.9
     - +280
     - macro read
   * - clock gating
     - +175.2
     - +418.6
     - +179.9
     - -12
     - macro write clock gate enable
   * - input port to register
     - +86.4
     - +86.4
     - +80.7
     - +9
     - mesh ports
   * - register to output port
     - +94.8
     - +94.8
     - +102.7
     - +41
     - mesh and link ports
   * - clock-domain bound
     - +267.6
     - +267.6
     - +276.7
     -
     - crossing bound
   * - reset bound
     - +456.6
     - +456.6
     - +503.6
     -
     - reset ports

The plan's figures were upper bounds on the difficulty; synthesis at 833 ps
built the 32-bit statistics counters with carry logic that leaves +170.7 ps
where release 1.1's ripple chains would have missed by 58 ps. With ideal
clocks the out-of-macro class reads lower than r09's sign-off figure, because
r09's figure includes the macro clock advance of about 110 ps at SS, which
this stage does not yet have.

Decisions that cite this run
----------------------------

- **Macro clock advance**: release 1.1's 60 ps at FF (about 110 ps at SS)
  lies outside the window at 833 ps (at least about 7 ps at FF for hold into
  the macros, at most about 52 ps for the clock-gate enable check at SS,
  whose +175.2 ps here has no advance yet). Re-derived: 30 ps at FF with a
  tolerance of 8 ps, and the clock-tree stage also stops when the gate
  enable check at SS keeps less than 20 ps (5db130f). Applied in r11.
- **SLVT**: not applied. No class is short at placement, and the worst class
  (the compare, +60.1 ps here and +35.5 ps with release 1.1's pins) has
  room for the clock tree's skew (bound at 30 ps) and the gating class
  (+175.2 and +179.9 ps) for an SS advance of about 52 ps. The routed run
  decides; SLVT is the first lever if it misses.
- **Placement of the compare logic and line-address fan-out**: not applied,
  for the same reason: the compare path is the worst class but meets.
- **RTL**: no change; no placed path at 833 ps needs one.
