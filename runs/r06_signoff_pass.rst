r06: sign-off pass
==================

``make signoff`` on the frozen outline, with the figures of r05 in
``runs/signoff.csv`` and no open item, from the tree of commit fd8fcc2. The
layout was rebuilt from synthesis after the outline was frozen and came out
byte for byte as in r05, so this run judges the same database with the
record compared.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3197 s
   PASS  clocks       33 of 33 items passed, 3200 s
   PASS  constrained  26 of 26 items passed, 3200 s
   PASS  sdc          31 of 31 items passed, 3204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lahr_orb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r05's (setup +50.2 ps at SS, hold +10.4 ps at FF, drop
0.86%, 90.2 mW, 0 router violations). After the sign-off, ``make signoff``
ran the project's own checks: the per-macro slack table, utilization and
SLVT share, the floorplan and scan targets, the reset reach, the scan shift
through every chain and the four-state reset check.

.. code-block:: text

   20 macros, 0 failures                       (per-macro slack table)
   final utilization 0.603: cells 7215.4, taps 121.7, macros 5017.8 um2
   cells 50204, SLVT 0 (0.0%)
   FLOORPLAN AND SCAN PASS
   RESET REACH PASS
   scan shift of 2_3_detail_place.v: pass, 20 of 20 chains
   reset X on the rtl: pass, 6939 checks, 0 failed
   reset X on the netlist: pass, 6939 checks, 0 failed

Each check also failed on its bad case in the same run. The scan check's bad
case first failed to build on the placed netlist, where ``scan_in[5]`` now
reaches its chain through a port buffer, so the edit that cuts the chain
found nothing; the edit now cuts the port's connection wherever it goes, and
the check fails on the cut chain as it should. The scan shift is simulated on
the placed, stitched netlist, not on the final one with its hold and port
buffers.

Not checked: as in r05, the KLayout deck ran on a sample of 47 of 232
windows, the kit has no antenna rules, and every figure that involves the
macros rests on typical-only views and is an estimate.
