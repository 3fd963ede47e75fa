RTL freeze
==========

The RTL is frozen at commit 7b7ad0e, the last commit that changed ``rtl/``.
The full pass of run r04 took that RTL to GDS and through the whole sign-off
without calling for another RTL change: its failures were all in the layout
scripts, the constraints' reading order and the sign-off configuration. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and coverage runs in CI with the other function checks.

Outline
-------

The outline is the one that 52% starting utilization gives on the frozen
netlist, at 4:1:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area of the synthesized netlist
     - 5,525 um2 (39,874 cells)
   * - macro area
     - 5,018 um2
   * - core
     - 286.20 x 71.55 um (20,477.6 um2), 4.00:1
   * - die (1.08 um margin each side)
     - 288.36 x 73.71 um (21,255.0 um2)
   * - utilization at the floorplan
     - 0.521

The core height is a whole number of 0.27 um rows and the width a whole
number of 0.054 um sites, so utilization lands at 0.521 rather than 0.520.
From freeze on the floorplan is held to this outline, and the die area is the
one to lock as a goal.
