r16: first placement of release 2.1, the register clock gates
=============================================================

Release 2.1 puts 272 clock gates on the registers that load rarely, written
in the RTL through ``orb_clock_gate`` (81c17ac), one a register or an entry
of a register array, with ``scan_en`` as the test enable. They gate 6,160 of
the 9,181 flops. The hold multiplexers of those flops go, and synthesis
infers no gate. The gates and their enables are listed in Register clock
gates (``doc/register_gates.rst``). This run is the synthesis and the first
placement at 833 ps with the flow of 99c109c, on 4 threads, and again at
de65a3c on 8 threads, which gave the same placement (``make gds``, stages
through ``2_3_detail_place``).

Each register gate is moved to the centre of its flops before detailed
placement, and its clock pin gets a latency of minus its estimated subtree
(58.8 to 107.5 ps at SS), so that the placed enable slack is read against
the early clock that the tree will build (review finding P2).

Synthesis and cells
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.1 (r15)
     - r16
   * - synthesized cells (sign-off's count)
     - 40,339
     - 29,948
   * - of them flops / clock gates
     - 9,181 / 40
     - 9,181 / 312
   * - hold multiplexers (AO32)
     - 11,550
     - 2,298
   * - synthesized area (um2, macros in)
     - 10,589
     - 9,932
   * - utilization after detailed placement
     - 59.8% (r13)
     - 56.0%

Synthesis' own estimate misses the period by 70 ps on the ``rst_n`` path, as
in r10, which the layout closes.

Placed register gate enable slack
---------------------------------

At SS, clocks ideal, each gate's clock pin early by its estimated subtree:

.. code-block:: text

   placed register gate enable setup slack: 272 register gates, worst 130.8 ps at u_conflict_table.g_write_entry[42].u_line_gate.u_icg from u_io_ingress.port_valid[0]$_SDFF_PP0_/QN, untimed 0
   placed register gate enable setup slack statistics: 2 gates, worst 247.3 ps at u_arbiter.u_slot_count_gate.u_icg
   placed register gate enable setup slack table: 196 gates, worst 130.8 ps at u_conflict_table.g_write_entry[42].u_line_gate.u_icg
   placed register gate enable setup slack io ingress: 68 gates, worst 233.4 ps at u_io_ingress.u_completion_tail_gate.u_icg
   placed register gate enable setup slack cache ingress: 3 gates, worst 294.4 ps at u_cache_ingress.u_data_tail_gate.u_icg
   placed register gate enable setup slack APB: 3 gates, worst 478.7 ps at u_apb_regs.u_core_read_data_gate.u_icg

The gates' placement moved one gate 122.9 um, the farthest, and after
legalization none stands more than 17.6 um from its flops' centre.

Path classes against r10 and r11
--------------------------------

Worst setup slack at SS in func by class, ideal clocks (ps; r16's tables are
``runs/r16_placement_paths.rst``, written by ``runs/path_classes.py``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - r10 (833 ps, release 1.0's pins)
     - r11 (release 1.1's pins)
     - r16 (register gates)
   * - register to register
     - +60.1
     - +35.5
     - +82.2
   * - into a macro
     - +187.0
     - +164.0
     - +205.4
   * - out of a macro
     - +203.7
     - +196.9
     - +196.3
   * - macro clock gating
     - +175.2
     - +179.9
     - +191.1
   * - register clock gating
     - none
     - none
     - +130.8
   * - input port to register
     - +86.4
     - +80.7
     - +93.8
   * - register to output port
     - +94.8
     - +102.7
     - +93.5
   * - clock-domain bound
     - +267.6
     - +276.7
     - +163.7
   * - reset bound
     - +456.6
     - +503.6
     - +466.6

The compare into ``write_wait`` that led r11's placement (+35.5 ps) is off
the worst list, and the worst register path is now the statistics counter
``u_arbiter.slot_count`` (+82.2 ps), which has a gate of its own. The
clock-domain bound class lost 113 ps against r11 and keeps +163.7 ps. Its
bound paths cross between ``apb_clk`` and ``clk``, where three APB-side
registers are now gated, and this run did not read which path moved. Placed hold at FF
(+3.4 ps into the macros) has no meaning while the clocks are ideal.

The placement was judged good enough for the clock tree: every class keeps
over 80 ps at SS, and the register gate enables keep 130.8 ps against a
least of 20 ps at the tree.
