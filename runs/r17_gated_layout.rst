r17: clock tree, route and first sign-off figures of release 2.1
=================================================================

This run takes r16's placement through the clock tree, repair, routing and
fill on 8 threads, in the worktree of the release's branch. Two stages
stopped on the first tries, and each fix went into the flow before the next
try. The last layout (de65a3c, rebuilt from an empty ``build/``) is the one
that the release run r18 rebuilds.

Clock tree
----------

The stage's checks (``flow/clock_check.tcl``) stop it when the macro clock
advance at FF leaves 30 +- 10 ps, a macro or register gate's enable keeps
less than 20 ps at SS, or a gated table leaf and a decision register of the
table stand more than 15 ps apart at SS. The decision registers are the
table's choice, eligibility and select registers (386 flops).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - try
     - clk insertion at SS (ps)
     - macro advance at FF (ps)
     - table leaves to decision registers at SS (ps)
     - register gate enable at SS (ps)
     - verdict
   * - macro clock latency -60 ps, tree skew bound 30 ps (99c109c)
     - 276.3
     - 29.7 to 41.8
     - 18.4
     - +80.9
     - stopped on the advance and the table leaves
   * - skew bound 12 ps
     - 315.6
     - 27.4 to 40.2
     - 14.7
     - -7.3
     - stopped on the advance and a gate enable
   * - latency -55 ps (scratch copy)
     - 279.3
     - 26.5 to 41.5
     - 21.5
     - +88.1
     - would stop
   * - latency -57 ps (f221a15)
     - 276.0
     - 30.4 to 39.3
     - 13.2
     - +97.1
     - 4 of 4 checks pass

The first try missed the table figure on one side only: a gated leaf at
262.9 ps against a decision register at 281.3 ps. A probe of every gate's
subtree showed a single early gate, ``g_request_entry[4].u_line_gate``,
whose 51 flops lie over 146.5 um (half perimeter) and arrived 266.7 ps on
the mean against 276.3 ps for the clock. A line's flops stand beside the
compare logic of their bits, so a line gate's flops spread over 50 to
170 um and its subtree is balanced against the tree as a whole, not flop by
flop. A tighter skew bound made the tree 40 ps later and took the gates'
clock pins further ahead of their flops, which cost the enables 88 ps. A
buffer ahead of each early gate's clock pin was tried in a scratch copy as
well, and overshot by about 24 ps on a 6-flop gate, so it was not kept. The
latency asked of the macro branch moves the whole tree, and at -57 ps every
figure came inside its bound.

The clock-tree stage of the kept layout, at SS and FF on the estimated
wires (``clock_3_1_cts.txt``):

.. code-block:: text

   slow clk insertion mean 276.0 min 266.8 max 281.2 registers 9098
   slow clk leaves u_conflict_table ungated 552 mean 276.6 min 274.6 max 278.3 gated 5570 mean 275.9 min 266.8 max 281.2
   slow clk leaves u_io_ingress ungated 899 mean 276.8 min 273.1 max 280.8 gated 470 mean 272.4 min 266.9 max 278.7
   slow clk leaves u_arbiter ungated 650 mean 276.8 min 274.3 max 279.0 gated 32 mean 274.5 min 272.9 max 275.2
   slow clk leaves u_cache_ingress ungated 666 mean 276.7 min 273.6 max 280.3 gated 16 mean 274.4 min 274.0 max 274.8
   slow clk leaves u_apb_regs ungated 9 mean 278.7 min 278.5 max 278.8 gated 32 mean 276.5 min 276.1 max 276.9
   slow table leaf skew 13.2: 5538 gated table leaves at 266.8 to 281.2, decision registers 386 at 273.3 to 280.0
   slow macro clock advance min 51.9 max 63.3 pins 40 of 40, registers 53 to 101 a pin
   fast clk insertion mean 160.9 min 150.5 max 167.1 registers 9098
   fast clk leaves u_conflict_table ungated 552 mean 161.7 min 158.3 max 165.5 gated 5570 mean 160.2 min 150.5 max 165.1
   fast clk leaves u_io_ingress ungated 899 mean 162.0 min 158.4 max 165.3 gated 470 mean 161.1 min 157.3 max 165.0
   fast table leaf skew 14.5: 5538 gated table leaves at 150.5 to 165.1, decision registers 386 at 156.3 to 165.0
   fast macro clock advance min 30.4 max 39.3 pins 40 of 40, registers 53 to 101 a pin
   slow register gate enable setup slack: 272 register gates, worst 97.1 ps at u_conflict_table.g_write_entry[42].u_line_gate.u_icg
   slow register gate subtrees 272 of 272, built less estimated mean -17.7 min -40.6 max 46.4
   slow macro clock gate enable setup slack 60.5 ps at u_io_payload_7.u_write_clock_gate.u_icg/ENA
   clock tree checks: 4 of 4 pass

The macro clock advance is now measured against the registers that launch
into and capture from each macro, 53 to 101 a pin (review finding P3). The
macro clock latency, derived again on the gated tree, is -57 ps at SS.
``make check-clock-tree`` repeats the four checks on the stage's database
and refuses its bad settings (an advance of 60 ps wanted, and least figures
and a skew limit that the tree cannot meet), 4 of 4.

The mesh port registers stay ungated: they have no gate in this release,
so no gate enable of theirs could be read at this stage.

Routing
-------

The route repair stage ended with 3 router markers, two end-of-line
keep-outs and one end-of-line spacing on M5 at (151.44, 27.73), between
``_09575_`` and ``_09576_``, the nets of ``u_io_payload_3``'s ``rdata_out[53]``
and ``[54]`` at the macro's pins. Another detailed route of the whole
database, and a rip-up and route of the two nets, gave the same three. With
a routing blockage of the marker's box grown by 0.2 um on M5 over the
rip-up, the two nets routed clean, and the router's check of the database
with the blockage taken out found 0 violations. The flow now does this for
any marker left after the last detailed route (``flow/route_mend.tcl``, at
most 2 rounds):

.. code-block:: text

   route mend round 0: 3 markers
   route mend round 0: Lef58EolKeepOut on M5 at 151.4400 27.7310 151.4400 27.7650, nets _09575_ _09576_
   route mend round 1: 0 markers
   [INFO DRT-9903] check_drc: 0 violations.

The route mend changes only those two nets, so the sign-off figures below,
read on the layout before it, stand for the kept one except those two
nets' own paths.

First sign-off figures
----------------------

``signoff run signoff/lahr_orb_1200.toml --only slack,electrical,power,clocks``
on the layout before the route mend: all four checks passed (slack 60 of
60, electrical 19 of 19, power 5 of 5, clocks 33 of 33; the clocks check
took 57 minutes, most of it in shift mode's audit on one thread).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0.1 (r15)
     - r17
   * - setup slack at SS / TT / FF, func and mbist (ps)
     - +65.2 / +192.5 / +257.3
     - +53.2 / +179.4 / +242.3
   * - setup slack at SS in shift (ps)
     - +288.2
     - +140.0
   * - hold slack at SS / TT / FF, every mode (ps)
     - +37.9 / +20.1 / +11.0
     - +34.3 / +20.3 / +7.4
   * - power on the workload at TT in func, adder in (mW)
     - 101.89
     - 91.61
   * - of it: clock, sequential, macros (mW)
     - 6.42, 13.39, 78.27
     - 4.47, 5.10, 78.27
   * - workload energy (nJ)
     - 306.6
     - 275.7
   * - clk insertion at SS, skew, port skew (ps)
     - 238.7, 7.3, 4.1
     - 263.8, 22.0, 12.8

Hold at FF between gated and ungated flops, by the flow's timer on the
final database with its extraction (``make gated-hold``): gated to ungated
+10.7 ps, ungated to gated +12.2 ps, gated to gated +8.7 ps, the same in
func, mbist and shift, where every one of the 6,160 gated flops has a clock
edge with ``scan_en`` held at 1.

The power split of the kept layout (the tables that ``make signoff`` writes
again in r18) reads 34.95 mW on the workload and 10.96 mW idle without the
57 mW macro adder, against 45.50 and 20.43 mW in r14.

Cells against release 2.0.1 (``runs/cell_classes.py`` on the two final
DEFs):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - origin
     - r15
     - r17
   * - synthesis
     - 39,350
     - 30,110
   * - repair: logic rebuilt / buffers
     - 3,023 / 4,994
     - 1,440 / 2,807
   * - hold repair
     - 3,014
     - 4,851
   * - of it: scan chain hops / register to register / input ports / into macros
     - 312 / 2,591 / 75 / 36
     - 2,351 / 2,298 / 198 / 4
   * - clock tree
     - 410
     - 1,235
   * - standard cells without fill, decap and taps
     - 52,701
     - 42,353

The gates took 11,550 hold multiplexers out, and repair rebuilt less logic
for the shorter paths. Hold buffers rose by 1,837, nearly all on scan hops:
at the clock-tree stage the clk leaves spread over 14.4 ps at SS (266.8 to
281.2 ps) against 5.8 ps in release 2.0.1 (243.5 to 249.3 ps), and a hop
from an early flop into a late one gets a buffer. The tree gained 825 cells for the 272 subtrees.
