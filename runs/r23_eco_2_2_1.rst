r23: the link pause as a metal-only ECO on release 2.2
======================================================

Release 2.2.1 adds ``CONTROL`` bit 2, ``pause``, to release 2.2 by
connecting spare cells on release 2.2's routed database. This run is the
development of the ECO in a working checkout of the ``eco-221`` branch
(commits 7068785 to 688d221), with ``build/`` on a folder of its own and
release 2.2 rebuilt by ``make release-2.2`` (final DEF ``6e89fb8e...``, as
recorded). Its sign-off runs were partial runs on the working build; the
release itself is run r24 from a clean clone.

The change
----------

The RTL and bench change is ``eco/change.patch``, applied to a copy of
release 2.2's sources by ``eco/source.py`` (``make eco-source``). The RTL
part widens the held request field ``request_control_value`` to three bits,
adds the flop ``pause`` on the ungated ``clk`` (reset 0 by the core reset,
loaded with the field's bit 2 when ``serve`` meets a ``CONTROL`` write, as
``io_enable`` is), returns it as read data bit 2 of ``CONTROL``, and takes
it into the arbiter's choose enable. The copy synthesizes to 29,964 cells
(release 2.2: 29,928) and is the reference for equivalence.

Reading the netlist
-------------------

The ECO script ``eco/edit.tcl`` finds every net it needs from the netlist's
structure and stops if a piece is not where it expects it:

* ``io_enable``'s next state is ``INV(AO33(rn, load_n, io_n, rn, load,
  value0_n))``, which gives the load strobe of a ``CONTROL`` write
  (``_29549_``), its complement and the core reset's complement
  (``net3471``).
* Bit 1 of ``core_read_data`` ORs the ``CONTROL`` word's select terms
  (``_17398_``, ``_17404_``) with ``cache_enable``'s complement in an
  ``OA332``. Bit 2's next state is ``OAI21(A1, A2, B)``, so bit 2 becomes
  ``OAI21(A1, A2, B AND NOT (select AND pause))``.
* The arbiter's choose enable, ``!data_pending && !bist_mode``, is folded
  into three OR gates, ``_33774_``, ``remap11083`` and ``remap11084`` (with
  ``remap11085`` after it), each reading ``bist_mode``'s buffered true net
  ``_10739_``. Each becomes an OR with ``pause`` too.

The grant block took three tries, judged on the ECO's own layout:

#. ``bist_mode OR pause`` (one ``NAND2`` of the two complements) at all
   three gates. ``_10739_`` reaches them by a branch on M6 and M7, which
   the ECO may not change. Trimmed of its pins, the branch ended nowhere,
   and ``check_wiring`` reported 18 dead ends on it.
#. ``pause`` ORed in at each gate's output, with ``NAND2`` of the output's
   complement and ``NOT pause`` for the output's loads and ``NOR2`` for its
   complement's loads. ``_33774_`` lies on the critical ``data_pending``
   path, and the added inverter and ``NAND2`` left func setup at -22.2 ps
   at SS (``data_pending`` to ``credits[5][7]``).
#. ``bist_mode OR pause`` at ``_33774_`` and ``remap11084``, whose pins
   share one M2 run of the branch, and ``pause`` ANDed into the complement
   of ``remap11083``'s output by an ``AO21``. The branch keeps
   ``remap11083``'s pin, the trim (``eco/trim.py``) removes two pin
   accesses and five shapes on M2 to M4, and the worst path, now from
   ``bist_mode`` through the new ``NAND2``, has +22.4 ps at SS in the
   flow's report and +38.3 ps in the sign-off. This is the ECO.

Spares
------

The script takes, for each cell, the nearest free spare of its type to the
logic it serves (the pin, the request fields, the ``CONTROL`` flops, the
grant gates or the read data gate), from ``releases/spares_2.2.csv``:

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - spare
     - cell
     - place (um)
     - function
   * - ``spare_40_BUFx2_1``
     - ``BUFx2``
     - 10.26, 63.72
     - port buffer of ``apb_wdata[2]``, whose pin is at 0.04, 70.48
   * - ``spare_40_BUFx2_0``
     - ``BUFx2``
     - 10.37, 63.45
     - hold buffer after it
   * - ``spare_16_SDFHx1_0``
     - ``SDFHx1``
     - 9.56, 27.27
     - ``request_control_value[2]`` on the request fields' gate
       ``_10433_``, in chain 1 between bits 1 and 0
   * - ``spare_16_AOI22x1_0``
     - ``AOI22x1``
     - 12.31, 27.27
     - ``pause``'s next state, the load multiplexer of the two complements
   * - ``spare_16_AO21x1_0``
     - ``AO21x1``
     - 11.99, 27.27
     - the same, AND the core reset's complement (``B`` stays tied low)
   * - ``spare_16_BUFx2_0``
     - ``BUFx2``
     - 11.72, 27.27
     - repeater of the next state for the 105 um run east
   * - ``spare_06_SDFHx1_1``
     - ``SDFHx1``
     - 115.02, 8.37
     - ``pause`` on the ungated leaf ``clknet_leaf_255_clk``, in chain 10
       after ``write_staged_hits[38]``
   * - ``spare_06_NAND2x1_1``
     - ``NAND2x1``
     - 116.37, 8.37
     - ``bist_mode OR pause`` at ``_33774_/B`` and ``remap11084/A``
   * - ``spare_06_AO21x1_0``
     - ``AO21x1``
     - 117.56, 8.10
     - ``remap11083``'s output complement AND ``NOT pause``
   * - ``spare_06_BUFx2_1``
     - ``BUFx2``
     - 117.18, 8.37
     - repeater of ``pause``'s complement for the run west
   * - ``spare_17_NOR2x1_0``
     - ``NOR2x1``
     - 33.10, 27.27
     - ``CONTROL`` word select
   * - ``spare_17_INVx1_0``
     - ``INVx1``
     - 33.43, 27.27
     - ``pause``, true
   * - ``spare_17_NAND2x1_0``
     - ``NAND2x1``
     - 32.78, 27.27
     - ``NOT (select AND pause)``
   * - ``spare_17_AO21x1_0``
     - ``AO21x1``
     - 33.86, 27.27
     - read data bit 2's ``B`` term AND it (``B`` stays tied low)

``pause`` takes an ungated leaf of ``clk``, because the gate of
``core_read_data`` is shut in a core reset and the gate of ``slot_count``
while no slot moves, and either would keep a stale ``pause`` (review K3).
The leaf is that of the nearest ungated ``clk`` flop whose chain link,
clock and scan enable nets have no wire above M5, and the flop joins its
chain there. The APB-side bit takes the gate of the request fields that it
joins, and their chain. ``apb_wdata[2]``'s pin is at the north-west corner,
not beside the APB pins of the west edge, so the nearest group is 40; its
two ``BUFx2`` are the port buffer and the hold buffer in series (review K4).
The 882 spares left, 110 of them flops, are in ``releases/spares_2.2.1.csv``
with the 14 used ones marked ``eco``.

Route and masks
---------------

``eco/edit.tcl`` changed 37 nets: 14 new and 23 that gain or lose pins.
22 of those have no wire above M5 and lost their wires; ``_10739_`` keeps
its branch and is trimmed. ``eco/route.tcl`` read the trimmed DEF, made
the 44,425 other routed nets special, and routed the 36 nets on M2 to M5
alone: 614 um (M2 64, M3 165, M4 314, M5 69 um) with 203 ``V1``, 216
``V2``, 120 ``V3`` and 92 ``V4`` vias. Its three rounds ended at 0
violations; its final count of 1,468 is of the clock nets' spacing
blockages against other special wires and touches no changed net.
``eco/splice.py`` put the new wires into the trimmed DEF, and
``eco/finish.tcl`` found 0 violations with ``drt::check_drc`` on the whole
database and wrote its final DEF (``696588409f907fdb...``), the same at
every rebuild. ``check_wiring`` found 0 faults.

The masks that change are M1 (the pads of new ``V1`` cuts only), ``V1``,
M2, ``V2``, M3, ``V3``, M4, ``V4`` and M5. ``eco/def_diff.py`` and
``eco/check_changes.py`` (``make eco``) found 0 cells or fill added,
removed, moved, resized or changed, 0 pins changed, the 14 new nets and the
23 rewired ones, each as the ECO's lists give it, and refused a list with
one changed net left out. ``eco/upper_layers.py`` compared 43,592 shapes of
M6 to M9 and of the vias above M5, net by net and special nets included,
with release 2.2's final DEF and found them equal; it refused a DEF with
one M6 wire moved by one track. The sign-off's frozen check agreed (13 of
13 items).

.. image:: ../doc/images/lahr_orb_eco_2_2_1.png

The picture (``eco/picture.py``, from this run's DEF comparison) shows the
die, the macros in grey, the 14 spares in black and the changed nets' new
wires in red: the port buffer below the pin at the north-west corner, the
two long runs between groups 16 and 06 along the south band, and the run
from ``bist_mode``'s flop at 79 um down to the grant gates.

New paths
---------

``runs/eco_paths.tcl`` on the ECO's database with fresh extraction, func
mode, slack at each used spare's output and the new flops' data pins (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``spare_06_NAND2x1_1/Y`` (grant block)
     - +22.4
     - +237.1
     - +386.1
     - +108.1
   * - ``spare_06_AO21x1_0/Y`` (grant block)
     - +31.4
     - +215.3
     - +417.7
     - +101.5
   * - ``spare_06_SDFHx1_1/QN`` (``pause``)
     - +33.7
     - +78.8
     - +407.9
     - +29.5
   * - ``spare_06_SDFHx1_1/D``
     - +239.4
     - +266.7
     - +531.3
     - +129.3
   * - ``spare_16_SDFHx1_0/D`` (from ``apb_wdata[2]``)
     - +4841.2
     - +35.2
     - +4906.0
     - +12.1
   * - ``spare_16_SDFHx1_0/QN``
     - +472.9
     - +80.0
     - +661.3
     - +30.4
   * - ``spare_17_AO21x1_0/Y`` (read data bit 2)
     - +264.5
     - +185.0
     - +561.8
     - +82.9

The ``NOR2`` of the word select has no hold check, since its inputs come
from ``apb_clk`` flops into ``clk`` through the qualified crossing, as the
read multiplexer's other terms do. Hold at FF on the extracted routes of
``apb_wdata[2]``'s path is +12.1 ps with both buffers, above the block's
worst +9.2 ps (review K4).

Checks on the working build
---------------------------

``make eco`` ran in 2 min on 4 threads. The equivalence of the routed
netlist with the synthesized copy (``eqcheck``, scan held off, free
registers after reset) ended ``EQUIVALENT`` in 96 s, and the same netlist
with an inverter at ``link_credit_init`` ``NOT-EQUIVALENT`` in 15 s. A first
try against the RTL's own reference with release 2.2's synthesis hints gave
no answer in 23 minutes, since those hints do not name the ECO's flops.

Two partial sign-off runs of ``signoff/lahr_orb_1200_eco.toml`` on the
working build (``--only logic,timing,layout,decks,goals`` and ``--only
lock,design,bench,coverage,mutants,gatesim``) passed every check they ran:
frozen 13 of 13, equiv and rtl, crossings 14 of 14 with the new bit in the
qualified crossing, structure, routing, LVS, DRC on its 47 windows,
placement, macros, grid, IR drop 0.74%, parasitics, electrical, slack 60 of
60, corners, power 93.28 mW, bench 17 of 17 with the pause checks, coverage
100% of lines and branches, mutants 29 of 30 and 17 of 20 in control logic,
and the gate-level runs 24 of 24 from random starts and all ones. The goals
could not be judged in the first run, which has no bench figures. Survivors
3, 96 and 104 are those of release 2.2's release run, in logic the ECO did
not touch.

Not checked here
----------------

The sign-off's DRC deck draws 47 of the die's 232 windows at random, and
``eco/def_diff.py`` lists 44 that the ECO's wiring touches. r24 gives
which of them the draws of this GDS reached. The pause tests rest on one
seed a run; the bench's own weaknesses are listed in the verification plan.
