Run r14: where release 2.0's power goes
=======================================

Release 2.0 draws 102.11 mW on the workload at TT in func by the sign-off
(r12), and 78.46 mW of it is in the macros. Of that, 57 mW is the
specification's 2.85 mW a macro, which the sign-off adds to each macro's
Liberty power (specification, Power grid and The 1.2 GHz grade). This run
splits the rest by unit, clock network and macro, on the workload and with
the block idle, and weighs what a later release could take off. It changes
no design, constraint or layout file. The sign-off's figure on record stays
102.11 mW.

What was run
------------

The input is r12's final database. The tables were first written from
r12's own database folder, then again by ``make power`` in r13's clean
clone (at a1d1133), whose ``make gds`` rebuilt the grade with the same DEF,
and the second set equals the first byte for byte. The DEF was checked first
and has the recorded sha256
``bdcd4ef13662d088adbef86939c2c643f4dedb2918d7069d566c7595a23821bd``.
``runs/power_split.py`` refuses any other. Power is at TT (the kit's
typical NLDM Liberty of the LVT and RVT cells and the macros' typical-only
views) in func, with the project's func constraints (``sdc/``, as the
sign-off's func mode reads them), propagated clocks and the final SPEF.
``make power`` runs three targets. The database, bench and output folders
are make variables (``POWER_FINAL``, ``POWER_BENCH``, ``POWER_OUT``), by
default ``build/lahr_orb/final``, release 2.0's bench exported from git,
and ``build/power``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - wall time
   * - ``power-workload``
     - runs the bench of bdc768d (exported from git) with ``+test=workload
       +period_ns=0.833`` on the final netlist in the simulator, without
       delays, with a dump of the block (``runs/power_dump.sv``). The layout
       tool then reads the DEF with the LEFs, the Liberty, the SPEF, the SDC
       and the dump, and reports power by group and by instance and the
       activity of every pin (``runs/power_split.tcl``).
     - 2.7 min
   * - ``power-idle``
     - runs ``runs/power_idle_tb.sv`` on the same netlist for as many core
       cycles as the workload's dump holds, with the same report. The harness
       uses the bench's link layer and TAP models, releases the resets as the
       bench's power-on does, drives no mesh traffic and leaves APB and the
       TAP idle.
     - 1.5 min
   * - ``power-tables``
     - writes ``r14_power_tables.rst`` with ``runs/liberty_energy.py``
       (energies from each macro type's Liberty), ``runs/macro_duty.py``
       (macro, clock gate and register duty from each dump) and
       ``runs/power_split.py`` (units, clock classes and reductions), then
       runs the last again on a copy whose instance report is cut short
     - 3.4 min

The whole of ``make power`` took 7 min 47 s on 4 threads in r13's clone,
in at most 1.1 GB. The layout tool did every power step,
so no step fell back to another timer. Both runs are 3,584 core cycles, from
time 0 to 2,989.056 ns:

.. code-block:: text

   bench: workload, 2068 messages, 2608 slots, 3584 core cycles, 123 release checks (0 conflict)
   BENCH PASS
   idle: 3584 core cycles, mesh ready 111 1 1 1, credit init 0
   IDLE PASS

Of the 215,089 pins on nets, 205,128 took their activity from the dump and
9,961 clock network pins took it from the clock definitions. The tables
refuse a pin of any other origin, and they refused the cut-short report:

.. code-block:: text

   FAIL /var/cache/lahr-orb/runs/r13/main/build/power/case/workload/instances.json: not a whole JSON report (Expecting ':' delimiter: line 198966 column 12 (char 4000000)) (truncated report, as expected)

Against the sign-off's figure
-----------------------------

With the 57 mW adder in, the workload draws 102.50 mW here against the
sign-off's 102.11 mW (r12's figures, committed as ``r12_signoff_power.json``), 0.4% more (last table of `r14_power_tables
<r14_power_tables.rst>`_). Leakage agrees to the microwatt. Three small
things differ:

* The sign-off takes its activity from its own Verilator run of the same
  bench, which ran 3,572 core cycles with 2,065 messages and 2,595 slots.
  The simulator's run here has 3,584, 2,068 and 2,608, so the traffic is
  not the same cycle for cycle, and the macros draw 0.11 mW more here.
* The sign-off extracts its own parasitics, and this run reads the final
  database's SPEF. Switching power is 0.31 mW (4.6%) higher here, 0.19 mW
  of it in the clock network.
* The bench's core clock runs at 0.834 ns, because half of 0.833 ns is
  rounded to the picosecond. Pins in the dump switch at that rate, and the
  clock network's pins at the constraints' 833 ps.

The split runs release 2.0's bench, as r12's sign-off did. Main's bench
since r13 ends the workload run with a ``STATUS`` poll, about 36 core cycles
with the block idle, and the sign-off's power check on it gives 101.89 mW
(``r13_signoff_power.json``). The split's figures would move by about as
much on that bench.

Both figures leave out the same thing. The macros' Liberty charges
0.013 pJ for each toggle of an address or data pin, but states it on the bus
groups, and the timer charges only the clock and enable pins. Rebuilt from
the toggles in the dump, the macros' Liberty power on the workload is
23.75 mW against the timer's 21.57 mW. The address and data pins add
2.36 mW (raddr 0.40, waddr 0.16, wdata 1.80) that no power figure of the
project has counted so far, about 2.3% of the signed-off figure. These
2.36 mW are an estimate from the pin counts, not a figure of the timer.

Where it goes
-------------

Without the adder the block draws 45.50 mW on the workload and 20.43 mW
idle:

.. list-table::
   :header-rows: 1

   * - part (mW)
     - workload
     - idle
   * - macros, Liberty (adder out)
     - 21.57
     - 2.63
   * - clock network cells: root, branches, leaves, gates
     - 6.61
     - 6.45
   * - flops' clock pins (estimate, part of the standard cells)
     - 11.32
     - 11.32
   * - other standard cell power
     - 5.99
     - 0.02
   * - all, adder out
     - 45.50
     - 20.43
   * - all, with the adder of 20 x 2.85 mW
     - 102.50
     - 77.43

The adder is 56% of the signed-off figure on the workload and 74% at idle.
It is a flat figure of the specification, and none of the reductions below
moves it. Only a characterized macro power would.

Of the 17.31 mW of standard cells outside the clock network, the conflict
table takes 8.97 mW, the io ingress 2.25, the credits and arbiter 1.68, the
port buffers 1.24, the cache ingress 1.13 and the repair buffers 0.92 mW.
Most of it is in the flops' clock pins. The 9,181 flops draw 11.32 mW at
idle, where their data holds, and that figure is taken as their clock pins'
share on both runs. The conflict table's 6,122 flops take 7.48 mW of it.
The 28,780 cells that synthesis named only by a number and the 3,023 that
repair rebuilt are given to units by their loads, so the unit boundaries
are estimates. Every such cell found a load.

In the clock network the 288 leaf buffers draw 5.51 mW, most of it in
switching the flops' clock pins and the leaf wires. The 66 root and branch
buffers draw 0.91 mW, the 40 macro clock gates 0.05 mW and the 40 buffers
behind them 0.14 mW. **No flop is behind a clock gate.** The design's 40
gates are the macro wrappers' own and drive only the 40 macro clock pins.
Of the flops, 7,657 have an enable in the RTL, which synthesis built as a
hold multiplexer. The tables list the ungated flops by unit and the
registers whose gates would gain most.

Macros
------

.. list-table::
   :header-rows: 1

   * - macros
     - cycles with a read
     - cycles with a write
     - reads used
     - clock without access
     - read and write gate enable
   * - ``io_header_0`` and ``_1``
     - 20.2%
     - 20.2%
     - 725 of 725
     - 0.0%
     - 20.2%
   * - ``io_payload_0`` to ``_7``
     - 15.1%
     - 15.1%
     - 540 of 540
     - 0.0%
     - 15.1%
   * - ``cache_data_0`` to ``_7``
     - 12.9%
     - 12.9%
     - 464 of 464
     - 0.0%
     - 12.9%
   * - ``cache_req_store``
     - 12.5%
     - 12.5%
     - 447 of 447
     - 0.0%
     - 12.5%
   * - ``cache_rsp_store``
     - 12.1%
     - 12.1%
     - 432 of 432
     - 0.0%
     - 12.1%

Every read of the workload reaches the slot register in the next cycle: its
macro's lane select is set and the early reset stage is low. The workload
runs no memory test, so no read goes to BIST's compare. No macro clock pin
moves in a cycle without its enable, and no enable is high without its edge,
because each wrapper gates its clocks with the same enables. The tables
give each macro's own line with its power.

All three macro types have the same Liberty energies. Each edge of either
clock pin costs 1.345 pJ, so a read and a write cost 2.690 pJ each, and an
edge with no access would cost the same 1.345 pJ. A toggle of any input pin
costs 0.013 pJ, and leakage is 128.9 uW a macro. The clock pins take
18.65 mW of the macros' 21.57 mW, all of it on accesses that the traffic
needs.

Idle
----

With the core clock running and no traffic, the block draws 20.43 mW
without the adder, 45% of the workload's figure. The clock keeps 17.8 mW of
it running, 11.32 mW in the flops' clock pins and 6.45 mW in the clock
network. The wrappers' gates keep every macro clock still, so the macros
draw their leakage and 0.05 mW that the timer charges for the pins' first
moves from X. All other standard cells draw 0.02 mW.

What it points to
-----------------

The reductions below are ranked by their estimated gain, with the 57 mW
adder out of every figure. The first two overlap and must not be added.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 16 30

   * - reduction
     - workload (mW)
     - idle (mW)
     - touches
     - risks
   * - clock gates for the registers that already have an RTL enable, one
       gate for each register or for each entry of an array of registers
     - 8.37
     - 8.94
     - synthesis settings and layout, no RTL
     - The gates' enables must meet the gates at 833 ps. The table's lines
       launch into the one-cycle compare (+65.2 ps at SS), so their gated
       clocks must keep the skew. The gates' test enable must take
       ``scan_en`` so that the chains still shift.
   * - core clock gated while the block is empty, with the port and credit
       registers (1,319 flops) left on it
     - 0
     - 14.44
     - RTL, constraints and layout
     - Cycle identity at the ports: the first message after idle must find
       the clock open, so the gate's enable comes from the mesh inputs,
       whose budget leaves +65.7 ps at SS.
   * - macro address and data pins moved only at an access, by loading the
       payload port register only for messages with data and holding the
       read and write addresses between accesses
     - 0.99
     - 0
     - RTL
     - Of the gain, 0.78 mW is in the macros' bus pins, which the sign-off's
       figure does not count. Header bit 126 joins the enable of 512 flops
       on the mesh input path.
   * - hold buffers, all 3,014 (an upper bound)
     - 0.32
     - 0.00
     - layout
     - hold at FF, +11.0 ps with the 8 ps of uncertainty counted
   * - repair buffers, internal and leakage power of all 4,994 (an upper
       bound, since their wires stay)
     - 0.17
     - 0.01
     - layout
     - setup at SS, +65.2 ps
   * - LVT cells to RVT, all their leakage (an upper bound)
     - 0.015
     - 0.013
     - layout
     - setup at SS on the paths that repair sped up
   * - reads whose data is not used
     - 0
     - 0
     - RTL
     - none found on the workload
   * - macro clock edges without an access
     - 0
     - 0
     - RTL
     - none found on the workload

The figures support the first three. Clock gating is the largest by far. Of
its 8.37 mW on the workload, the 48 entries of ``write_line`` and of
``request_entry_line`` in the conflict table take 5.12 mW, since no line
changes in more than 0.3% of cycles. The port registers of the two ingress
units (``data_port``, ``port_data``, ``port_header``, ``request_port``) add
1.16 mW, but their enables are the mesh valid inputs on the tightest input
paths, so a first try should leave them ungated. For each register the
estimate counts its flops' clock pin power in the cycles in which none of
its bits changes, less the power of one gate. It leaves out the leaf wires
that a gate would also keep still and the hold multiplexers that it would
remove, and it counts no timing repair that the gates might need. Gating the
whole core while it is empty helps only at idle, where nearly all of the
standard cells' power is clock.

The figures do not support the others. No read is wasted and no macro clock
moves without an access, so the macros' 18.65 mW of clock power belongs to
the traffic, and only fewer accesses would lower it. Removing every hold and
repair buffer would save less than 0.5 mW, and the grade's margins do not
allow it. All the LVT cells together leak 15 uW at TT.

Not measured
------------

These figures are estimates, not measurements: the flops' clock pin share
(taken from their idle internal power), every gain above, the unit of each
cell that synthesis named only by a number, and the macros' address and
data pin power rebuilt from their Liberty. The dumps come from simulations
without delays, so glitch power is left out, as in the sign-off. The 2.85 mW
adder is the specification's figure and is not measured. Only TT in func
was run. The idle harness covers one idle state (TAP in Run-Test/Idle, no
APB access, full credits), and the first cycles of both runs, with the
resets held, are counted in both. No gate, buffer or threshold change was
tried in a layout, and no timing was run.

Scripts for later releases
--------------------------

Release 2.1 puts clock gates on registers (the architecture, Release 2.1:
clock gating of the registers), so the split's scripts were made to serve
any release before its first run. The final DEF's SHA-256 is now recorded
per release in ``runs/final_def_sha256.txt``, and ``make power`` names the
release in ``POWER_RELEASE`` (by default 2.0.1, which is release 2.0's
layout with the DEF above). Every flop's and macro's clock pin is traced
back through buffers, inverters and clock gates to its clock port, so a
gated flop is found by its clock and not by its synthesis name, which loses
the enable when the hold multiplexer goes. A gate is classed by what it
drives. A macro gate drives macro clock pins alone and carries the wrappers'
gate name, two a macro, and a register gate drives flops alone and must not
carry that name, because the layout flow finds the macro gates by it.
Register gates and the buffers behind them get rows of their own in the
clock network table and two tables of their own, by unit and by register,
and one gate's cost in the gain estimate becomes the mean of the register
gates. The gated flops leave the table of ungated flops and its gains. A
release without register gates shows none of these rows and tables.

``make power`` was run again at ce9bc20 on r13's final database
(``POWER_FINAL`` pointed at it, 4 threads). It took 11 min 17 s on the
shared machine under a load of 11 to 14 (workload run 85 s and its report
95 s, idle run 67 s and its report 66 s). The tables it wrote equal the
committed ``r14_power_tables.rst`` byte for byte (sha256
``24394686b4ba86c5...``), because release 2.0.1 has no register gate and
shows none of the new rows. The cut-short report was refused as before.

``make check-idle-power`` reads the idle figure, macro adder out, from a
release's tables and fails above ``POWER_IDLE_LIMIT``, release 2.1's
13.0 mW. It refuses tables written from another DEF than the release's. It
is not yet part of ``make signoff``. Release 2.0.1 fails it.

``make power-cases`` builds each bad case from copies of release 2.0.1's
final database and reports (about 20 s) and fails unless every case ends as
the table gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - printed
   * - the final DEF with one cell moved by a site
     - ``FAIL final DEF sha256 cef4e42f8f075734cee8ca66d15091c01d3df546112edd8867cd9da27f3be70f,
       not release 2.0.1's recorded bdcd4ef13662d088adbef86939c2c643f4dedb2918d7069d566c7595a23821bd``
   * - release 2.1, which has no DEF recorded yet
     - ``FAIL no final DEF checksum recorded for release 2.1 in runs/final_def_sha256.txt``
   * - an ICG named ``u_conflict_table.u_line_clock_gate.u_icg`` in front
       of the 46 flops of ``write_line[5]``
     - ``FAIL clock gate u_conflict_table.u_line_clock_gate.u_icg drives 46 flops but carries a
       macro gate's name (*.u_*_clock_gate.u_icg), so the layout flow would take it for a macro
       gate``
   * - the flop ``write_line[5][0]`` clocked through an AND gate
     - ``FAIL u_conflict_table.write_line[5][0]$_DFFE_PP_: the clock passes
       u_conflict_table.case_clock_and (AND2x2_ASAP7_75t_R), which is neither a buffer, an
       inverter nor a clock gate``
   * - release 2.0.1's tables against the idle limit
     - ``FAIL release 2.0.1 idles at 20.426 mW without the macro adder
       (runs/r14_power_tables.rst), above the limit of 13 mW``
   * - the same ICG named ``g_write_entry[5].u_line_gate.u_icg``, its 46
       flops renamed from ``$_DFFE_PP_`` to ``$_DFF_P_``
     - no refusal: 40 macro gates and 1 register gate of the conflict
       table, the 46 flops found behind it by their clock pins, and
       7,611 hold multiplexers + 46 gated = 7,657 flops with an RTL enable.
       The tables list ``u_conflict_table.write_line[*]`` behind 1 gate.

The cases check the classes and the trace on one edited netlist only. No
release with register gates has been run yet, so the new tables have not
been read on a real gated tree. Note that at idle a gated flop's internal
power shows its gate closed, so for gated flops it is no estimate of the
clock pin on the workload, and their tables give both runs instead.
