r01: trial synthesis at 32 entries
==================================

The first full-size synthesis, at the planned table depth of 32, taken through
the floorplan, grid and placement stages to count cells, size the outline,
check the macro row fit (review R8) and the grid's drop (review R9), and read
the first placed paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, registers
     - 31,377, 7,094 (40 clock gates, 20 macros)
   * - standard-cell area
     - 4,395 um2 (9,294 um2 with the macros)
   * - core, die at 52% and 4:1
     - 268.92 x 67.23 um, 271.08 x 69.39 um
   * - macro row
     - 164.92 um of macros and ten 8 um channels, 244.92 um, 12 um to spare
       at each end
   * - static drop at the floorplan
     - 2.15% VDD, 2.10% VSS at 167 mW (8.35 mW per macro)
   * - placed WNS, func and mbist
     - +113 ps, TNS 0 (ideal clocks)

The row fits the outline with room for 9.4 um channels, so R8 holds and the
floorplan stays as planned.

Grid
----

The first grid dropped 11.3% under the row. The worst point was the small
response store, which draws as much as a large macro on a third of the strap
length. Denser M6 and M7 straps and 0.216 um M5 straps over every macro at its
M4 rail pitch brought the drop to 2.15%. Each macro was charged with both
clocks running every cycle plus the specification's 2.5 mW, which is the
worst case the clock gates allow.

Paths
-----

Before setup repair with a 30 ps margin at placement, the same stage gave
+5.7 to +47 ps. The three paths worth a change were these:

* ``u_io_ingress.port_header[22]`` to ``u_conflict_table.write_wait[19]``,
  +113 ps. The line bit fans out 21 and then 15 ways into a 46-bit compare and
  an OR5 tree, then a youngest-match select with 23 loads. Eleven logic levels
  and six buffers. The table's flops sat 47% north and 53% south of the row,
  not in the north band alone (review R11), but met timing without a region.
* The arbiter gated every ``link_slot_*`` output with the core reset after the
  slot register, so ``u_core_reset.reset_out`` drove about 545 gates along
  245 um into a port budget (+122 ps placed, -65 ps by the synthesis
  estimate). Fixed in the RTL: the slot, ready and credit-init registers now
  clear on the reset synchronizer's last-but-one stage, so the outputs need
  no gate (r02).
* ``mesh_io_header`` through the class decode into ``u_io_ingress.port_class``,
  +143 ps. Left as it is.

Resynthesized at 32 entries after the reset change, the netlist had 30,798
cells and 4,221 um2.

Not checked
-----------

Clocks were ideal, hold was not repaired and the fast corner was not loaded.
The drop used default activity for the standard cells.
