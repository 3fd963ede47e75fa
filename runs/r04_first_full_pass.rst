r04: first full pass to GDS
===========================

This run takes the placed and stitched database of r03 through the clock
trees, timing repair at SS and FF, global and detailed routing, fill and the
GDS merge, and runs the whole sign-off on the result. The first sign-off
(r04a) ran on the layout as it first came out, so that every class of fault
was seen once. Three faults of the layout were then mended in the flow
scripts, and the sign-off ran again on the new layout (r04b).

Clock trees
-----------

The three clocks are built with LVT buffers and a 30 ps bound on skew. The
macro clock pins are given a latency of -120 ps, which the tree builder
builds as an early branch at SS. The advance is measured at FF against the
mean clock arrival of the registers within 10 um of each macro, and the stage
stops if it is more than 15 ps off the 60 ps of review R14. After the tree the
constraints are read again, so that the port budgets count from the register
nearest the mean arrival.

.. list-table::
   :header-rows: 1

   * - figure (flow estimate after the tree)
     - SS
     - FF
   * - clk insertion, mean (min to max)
     - 287.0 ps (285.2 to 289.3)
     - 167.4 ps (164.3 to 170.7)
   * - apb_clk, tdr_tck insertion
     - 59.4 ps, 169.8 ps
     - 34.8 ps, 101.3 ps
   * - 1,819 port registers, furthest from the mean
     - 2.2 ps
     - 3.4 ps
   * - macro clock advance, 40 pins
     - 109.7 to 116.7 ps
     - 62.7 to 68.0 ps
   * - largest clock slew at a register
     - 44.7 ps
     -

Sign-off on the routed database gives 278.5 ps of clk insertion at SS and
162.7 ps at FF, 19.3 ps of skew, 10.5 ps at the port registers and 32.2 ps
of clock slew at TT, all inside the limits.

First sign-off (r04a)
---------------------

Timing, the grid, drop, power, the KLayout deck and the equivalence check
passed on the first layout. The faults were these:

.. code-block:: text

   OPEN  routing      4 of 18 items passed
         fail rules/Short/M4: 88 in routing/violations.txt: VDD and _09159_ at 38.127 20.496 um, ...
         fail rules/Metal_Spacing/M4: 510 in routing/violations.txt: VDD and _09158_ at 38.127 20.388 um, ...
   OPEN  lvs          6 of 7 items passed
         fail shorts: 5 shorts: VDD to VSS to _09156_ to _09159_, _09676_ to _09677_, ...
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 1117 ports meet logic with no buffer or pad between: apb_addr[10], ...
   OPEN  structure    5 of 6 items passed
         fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], ...
   FAIL  bench        13 of 16 items passed
   OPEN  gatesim      0 of 22 items passed

The router left 1,066 markers, 1,103 by the sign-off count, and all but two
lay at the pin edges of the header pair (939) and of payload macros 2 and 5
(125). The fakeregfile's M4 supply rails run to 48 nm from its pin edge, and
its pins are 24 nm deep. Where an M5 track crosses the strip of pins, the
router drops a via on the pin, and the via's M4 enclosure reaches the end of
the rail: a short or an end-of-line fault at every such pin. The 6.08 um
response macro moves every pair east of it by half an M5 pitch against the
pairs west of it, so the header pair had a track over its pins and the lane
pairs mostly did not.

Every port met logic directly, because the flow had no port buffers. The
unread inputs are not a fault of the layout (see below). The three bench runs
and the gate-level runs failed on the testbench and macro models of the
working tree at that time, and both checks passed in r04b after those had
changed.

Fixes
-----

- Macro placement: each macro moves into its channel, by less than one M5
  pitch, until its pin edge lies on an M5 track. A via on the nearest track
  inside the edge then no longer touches the pin. Where two backs would stand
  apart by less than one pitch, the east macro moves one more pitch, to avoid
  a sliver between their obstructions. The backs now stand 56 to 80 nm apart
  and the channels are 7.87 to 7.97 um wide, and the floorplan check allows a
  gap between backs of up to two pitches.
- Port buffers: ``buffer_ports`` at detailed placement puts 1,302 input and
  607 output buffers on the ports.
- Hold at the input ports: the sign-off passed hold on the first layout
  (+5.7 ps in shift at FF), but the flow's own reports on the extracted
  routes showed register pins behind input ports up to 28 ps short at SS
  (shift, ``scan_in``) and 12 ps at FF (func, ``mesh_io_header``), while the
  estimate on the global routes showed them met. Two changes followed. The
  flow read its constraints before any wire was estimated, so the reference
  register of the port budgets was picked on bare clock nets; the wires are
  now estimated, or extracted, first. And a new stage repairs hold on the
  extracted routes: each register pin that an input port reaches inside the
  10 ps margin gets a buffer in front (144 pins in two rounds), the timing
  repair runs after it, and the change is routed.

Second sign-off (r04b)
----------------------

On the second layout every check of the layout, the timing and the decks
passed. The router left no marker, LVS found no short, and every port has a
buffer. What still fails is not a fault of the layout:

.. code-block:: text

   OPEN  structure    5 of 6 items passed
         fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input":
         apb_addr[0], apb_addr[1], apb_strb[1], apb_strb[2], apb_strb[3] and 30 more
   OPEN  record       0 of 1 items passed
         error run: runs/signoff.csv has no row for lahr_orb: run once with --record, and commit it

The unread inputs are ``apb_addr[1:0]``, ``apb_strb[3:1]`` and
``apb_wdata[31:2]``. ``rtl/orb_apb_regs.sv`` decodes word addresses
(``word = apb_addr[11:2]``) and its control register takes only
``apb_wdata[1:0]`` under ``apb_strb[0]``. Either the configuration lists them
under ``[[allow]]`` with that reason, or the RTL reads them. The rest of the
verdict's failures were pending rows with nothing left under them, which are
now removed.

The per-macro table (``make check-macro-slack``, generated into the document
of macro setup slack) gives every macro a positive slack at SS in both
modes: at least +384.9 ps on the read paths, +118.9 ps into the write ports
(func, ``u_io_header_0``) and +202.6 ps into the read addresses. The final
database is 60.3% used, with no SLVT cell (``make check-utilization``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r04a
     - r04b
   * - setup slack at SS, func and mbist / shift
     - +55.6 / +372.8 ps
     - +50.2 / +373.4 ps
   * - setup slack at FF, func
     - +280.7 ps
     - +291.3 ps
   * - hold slack at FF, func and mbist / shift
     - +9.5 / +5.7 ps
     - +10.4 / +10.4 ps
   * - hold slack at SS, func / shift
     - +29.7 / +26.3 ps
     - +37.0 / +37.0 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clk insertion SS / FF, skew, port skew
     - 278.5 / 162.7, 19.3, 10.5 ps
     - 278.4 / 163.4, 13.6, 6.8 ps
   * - clock slew at TT
     - 32.2 ps
     - 32.0 ps
   * - global route overflow
     - none (22 gcell edges over the adjusted capacity)
     - none (10 gcell edges over the adjusted capacity)
   * - router markers (sign-off count)
     - 1,103
     - 0
   * - KLayout deck, beyond stock rules
     - 0
     - 0
   * - LVS shorts
     - 5
     - 0
   * - ports without a buffer
     - 1,117
     - 0
   * - placed cells, cell area
     - 49,979, 7,230 um2
     - 50,204, 7,215 um2
   * - utilization
     - 60.4%
     - 60.3%
   * - power, static drop
     - 89.5 mW, 0.81%
     - 90.2 mW, 0.86%

Open and unchecked
------------------

The sign-off's KLayout deck ran on 47 of the 232 windows of 10 um, and its
49,352 markers in rules that stock blocks also break were not judged. The
kit has no antenna rules, so the antenna check and repair find nothing. The
macros have a typical view only, so every figure on a macro path is an
estimate. The flow's timing reports, one corner a session, put setup at SS
some 25 ps above the sign-off's (+75.9 against +50.2 ps). The hand-off views
were written (``make views``) but not read back by another tool, and the
scan shift simulation was not run on the final netlist.
