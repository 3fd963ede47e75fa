r20: placement of release 2.2, the spare cells
==============================================

Release 2.2 is release 2.1's RTL, period, outline and pins with spare cells
in its base layers (see Spare cells in the specification). This run is the
flow of 8d39e9e on 8 threads through detailed placement. Synthesis, the
floorplan, global placement and the chain stitch are release 2.1's: their
databases are byte for byte those of r19, since nothing ahead of the spare
stage changed.

The spare stage placed 56 groups of 16 cells on the grid:

.. code-block:: text

   spare grid: 14 regions, 56 groups
   spare groups: 56, flop farthest from a group 19.1 um (u_arbiter.slot_data\[393\]$_SDFF_PP0_)
   spare check at 2_2_spares: 896 spares as listed, none moved, resized or removed

Repair at detailed placement left the 112 tie nets alone, as it should for
``dont_touch`` nets (its warning is in the layout tool's log excerpt under
``tools/logs``), and the check after the stage found every spare where the
table puts it.

Macro gate enables at placement
-------------------------------

The first placement with the spares, before the change below,
stopped at the clock tree on the enable check of the macro clock
gates: 12.6 ps at ``u_io_payload_7.u_write_clock_gate.u_icg`` against the
least of 20 ps, where r19 kept 60.5 ps. The path runs from
``u_mbist.settle_count[0]`` across the strip, and the tree had sized the
gate up to ``ICGx8DC`` with a setup time of 74 ps, against 47 ps for r19's
``ICGx1``. The gate's clock pin is reached about 124 ps ahead of the
registers at SS (the macro advance plus the gate and its branch), and
placement timed it with ideal clocks, so repair there saw the enable about
120 ps too kindly and left it.

The placement stage now gives the macro gates' clock pins that latency
(57 ps of advance, release 2.1's at SS, plus one cell and one stage), so
repair at placement works on the enables. The macro clock gating class rose
from +191.1 to +251.1 ps with ideal clocks, and the enable at the tree from
12.6 to 123.5 ps.

With that placement fixed, the tree was built at the macro clock latencies
of -54 to -61 ps. The gated table leaves lay 13.2 to 27.0 ps from the
decision registers with no trend, and only -55 ps passed all four checks of
the stage (the table leaves at 13.2 ps, the advance at FF 25.5 to 35.9 ps,
123.5 ps of gate enable slack), so the flow takes -55 ps. The pass rests on
one value of a setting to which the tree responds without any trend, and a
later change of placement may need the setting chosen again.

Placement against release 2.1
-----------------------------

Worst setup slack at SS in func by class, clocks ideal (ps). r19's figures
were read in this run from r19's saved placement, which is r16's, with the
same script. r20's tables are ``runs/r20_placement_paths.rst``, written by
``runs/path_classes.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - r19 (release 2.1)
     - r20 (spares)
   * - register to register
     - +82.2
     - +77.1
   * - into a macro
     - +205.4
     - +208.8
   * - out of a macro
     - +196.3
     - +193.4
   * - macro clock gating
     - +191.1
     - +251.1
   * - register clock gating
     - +130.8
     - +159.3
   * - input port to register
     - +93.8
     - +86.9
   * - register to output port
     - +93.5
     - +87.5
   * - clock-domain bound
     - +163.7
     - +196.4
   * - reset bound
     - +466.6
     - +467.4
   * - hold at FF, input port to register
     - +7.0
     - +6.9
   * - hold at FF, into a macro
     - +3.4
     - +3.2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r19
     - r20
   * - placed cells, utilization of the free rows (legalizer)
     - 56.0%
     - 56.4%
   * - legalization displacement, total / largest
     - 9,709.5 / 10.4 um
     - 9,857.9 / 10.5 um
   * - worst setup at SS, flow's own report
     - +82.2 ps
     - +77.1 ps

The worst register path is now the table's eligibility compare from
``u_io_ingress.port_header[35]`` (+77.1 ps), which was third in r19. Placed
hold has no meaning while the clocks are ideal. The placement was judged
good enough for the tree: every class keeps over 75 ps at SS.
