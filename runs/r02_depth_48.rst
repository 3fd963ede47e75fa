r02: table depth 48
===================

The table depth was set from the trial synthesis (review R10). At 32 entries
the block had 30,798 cells, about 19,000 under the estimate of 50,000, and the
deepest legal table is 48 entries a side. This run synthesizes and places the
block at 48 and checks that the workload still reaches 0.95 slots per cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - 32 entries (r01)
     - 48 entries
   * - cells
     - 30,798
     - 39,822
   * - registers
     - 7,094
     - 9,180
   * - standard-cell area (um2)
     - 4,221
     - 5,523
   * - core (um)
     - 268.92 x 67.23
     - 286.20 x 71.55
   * - utilization at the floorplan
     - 0.52
     - 0.521
   * - placed WNS func / mbist (ps)
     - +113 / +113
     - +99.3 / +99.3
   * - static drop VDD / VSS
     - 2.15% / 2.10%
     - 2.33% / 1.37%
   * - longest core chain
     - 390
     - 505
   * - workload slots per cycle
     - 1.000
     - 1.000

About 560 cells go with each entry pair, so 48 is the legal depth nearest the
estimate, and it is the one chosen. Every entry serves the function because
the depth bounds the posted writes and cache requests in flight.

From the placement log::

    [INFO GPL-1019] Final overflow: 0.0984
    [INFO RSZ-0040] Inserted 613 buffers.
    [INFO DPL-0009] Utilization: 58.1%
    worst slack max 99.27
    tns max 0.00

The worst core endpoints are the table's request-side waits and
``u_conflict_table.request_eligible``, as at 32 entries. The placed setup is
inside the bar of about -47 ps with a wide margin, so no RTL change was made
for timing.

Not checked
-----------

Clocks are ideal and hold is not repaired; no clock tree, routing or
extraction has run. The drop used default activity for the standard cells.
