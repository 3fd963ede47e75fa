r21: clock tree, route and first sign-off of release 2.2
========================================================

This run took r20's placement through the clock tree, repair, routing and
fill, with the flow of 8d39e9e on 8 threads, and then ran the sign-off of
``signoff/lahr_orb_1200.toml`` and every step that ``make signoff`` runs
after it on that build. It was a working build, not a clean clone. Its
final DEF (``6e89fb8e...``) is the one that r22 rebuilt from a clean clone.

Clock tree
----------

The tree was built at a macro clock latency of -55 ps (see r20 for how the
value was chosen on this placement). The stage's checks, at SS unless
marked:

.. code-block:: text

   slow clk insertion mean 256.1 min 247.1 max 266.5 registers 9098
   slow table leaf skew 13.2: 5538 gated table leaves at 247.1 to 266.5, ...
   fast macro clock advance min 25.5 max 35.9 pins 40 of 40, registers 53 to 101 a pin
   slow register gate enable setup slack: 272 register gates, worst 154.5 ps at u_conflict_table.g_request_entry[8].u_line_gate.u_icg ...
   slow macro clock gate enable setup slack 123.5 ps at u_io_payload_7.u_write_clock_gate.u_icg/ENA
   clock tree checks: 4 of 4 pass
   spare check at 3_1_cts: 896 spares as listed, none moved, resized or removed

The tree builder did not stop on a spare flop, since their clock pins are
on tie nets and they are not ``dont_touch`` (review finding K2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at the clock-tree stage
     - r17/r19 (release 2.1)
     - r21
   * - clk insertion at SS, mean
     - 276.0 ps
     - 256.1 ps
   * - gated table leaves from the decision registers at SS
     - 13.2 ps
     - 13.2 ps
   * - macro clock advance at FF
     - 30.4 to 39.3 ps
     - 25.5 to 35.9 ps
   * - macro gate enable at SS, least
     - 60.5 ps
     - 123.5 ps
   * - register gate enable at SS, least
     - 97.1 ps
     - 154.5 ps
   * - leaf stage
     - 771 buffers, 10 flops over 13.1 um
     - 832 buffers, 9 flops over 12.2 um

The final tree holds 784 ``BUFx8`` and 182 ``BUFx12`` against r19's 387
and 123, and 190 ``BUFx4`` against 635, so its buffers are larger. Its
clock power at TT rose from 4.47 to 6.03 mW in the sign-off's report, which
is all of the 1.66 mW by which the workload's power rose. This run did not
find why the builder sized the tree up.

Repair and routing
------------------

Repair after the tree and at global route added 3,462 hold buffers against
r19's 4,555. Global routing left 4 gcell edges over the adjusted capacity,
all with free tracks (r19: 3), and detailed routing left three markers at
a macro's pins in M5 (``Lef58EolKeepOut`` and ``Lef58SpacingEndOfLine`` at
225.6, 27.7 um), which the route mend cleared in one round:

.. code-block:: text

   route mend round 0: 3 markers
   route mend round 1: 0 markers
   spare check at 5_1_fill: 896 spares as listed, none moved, resized or removed

The router's own check at fill found no violation (log excerpt under
``tools/logs``).

The flow's own timer read +26.7 ps of setup and +10.0 ps of hold on the
extracted routes.

Sign-off and the project's checks
---------------------------------

The sign-off of this build ended
``SIGNOFF PASS lahr_orb_1200: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with the record compared (18 of 18 within their bars).
Power was 93.27 mW, setup +51.5 ps at SS and hold +9.2 ps at FF. The checks
that ``make signoff`` runs after it then all passed on the same build: the
floorplan and scan check with the spares (``FLOORPLAN AND SCAN PASS``), the
spare table, utilization 0.590 with SLVT 0%, per-macro slack, reset reach,
the four-state reset check, the scan pattern through 20 of 20 chains with
the macros idle, every view and its read-back (Liberty and SDC with 0
faults), the memory test, and the power split with its idle check:

.. code-block:: text

   build/power/tables.rst: 14 tables; workload 36.614 mW and idle 12.621 mW without the adder; ...
   PASS release 2.2 idles at 12.621 mW without the macro adder (build/power/tables.rst), within the limit of 13 mW

The idle figure keeps 0.38 mW against its limit, where release 2.1 kept
2.04 mW, and the larger clock buffers are the whole difference.
