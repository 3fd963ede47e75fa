r05: first recorded sign-off
============================

This run rebuilt the layout of r04b from a clean ``build/`` with the unread
APB inputs listed under ``[[allow]]`` (the register map has no writable bit
there) and ran the whole sign-off with ``--record``. Every check passed except
``record`` itself, which had no earlier figures to compare with and wrote its
15 figures to ``runs/signoff.csv``. The run took 54 minutes on 8 threads,
most of it in the timing audit of each mode and corner.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
         note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lahr_orb (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Gate-level simulation now passes from every start, on the synthesized and
the final netlist. In r04a it stopped at time zero in all runs, because the
macro models armed their same-edge check when both enables happened to be
low at a random start; they now arm only after both enables have stayed low
for 5 ns, as they do in the settle cycles after every reset.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack SS / TT / FF, func and mbist
     - +50.2 / +218.4 / +291.3 ps
   * - setup slack SS, shift
     - +373.4 ps
   * - hold slack SS / TT / FF, every mode
     - +37.0 / +19.3 / +10.4 ps
   * - clk insertion SS / FF, skew, port skew, clock slew at TT
     - 278.4 / 163.4 ps, 13.6 ps, 6.8 ps, 32.0 ps
   * - cells placed (synthesized), utilization
     - 50,204 (39,854), 60.3%
   * - power on the workload, of it macros
     - 90.2 mW, 69.7 mW
   * - static drop
     - 0.86% (6.0 mV)
   * - router violations, DRC markers beyond stock rules
     - 0, 0
   * - coverage, mutants
     - 100% lines, 99.7% branches; 28 of 30, 18 of 20

The floorplan was then given the frozen outline of 265 rows of 5,300 sites;
the rebuilt final DEF is byte for byte the one signed here.

Not checked: the KLayout deck ran on 47 of the die's 232 windows, as the
sign-off draws them; antenna rules do not exist in the kit; the macros have
typical views only, so every figure on a path into or out of a macro, their
power and the drop are estimates.
