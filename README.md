# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 40,000
standard cells and 20 two-port register-file macros at 1.0625 GHz, with an
APB register port, a March C- memory test started through an IEEE 1149.1
test-data register segment, and full scan in 20 chains.

![Placed layout, run r02](doc/images/lahr_orb_placed.png)

The picture is the placed database of run r02: the 20 macros stand in one row
of facing pairs across the middle of the 4:1 strip, with the mesh ports on the
north edge and the link ports on the south edge.

**The block is not signed off.** It has been taken to GDS and through the
whole sign-off once (run r04); what still fails is listed in
`signoff/pending`.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | routed setup slack +50.2 ps at SS (func, mbist), hold +10.4 ps at FF, by the sign-off | r04, this change |
| modes | func, mbist, shift | routed setup and hold met in all three at SS, TT and FF by the sign-off | r04, this change |
| outline | 4:1 at 52% starting utilization | core 286.20 x 71.55 um, 0.521 at the floorplan and 0.603 routed (not frozen yet) | r04, this change |
| size | about 50,000 cells (ceiling 100,000) | 39,854 cells synthesized, 50,204 routed with clock, port and hold buffers | r04, this change |
| static IR drop | 3% per rail | 0.86% at 90.2 mW by the sign-off on the routed database | r04, this change |
| SLVT share | at most 25% of cells | 0% of 50,204 cells on the final database (LVT and RVT only) | r04, this change |
| scan | 20 chains, at most 600 flops | 20 chains, longest 505; shift simulation not yet run | r02, a9be558 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run | bench, a9be558 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass, at most 1,445 cycles | bench, a9be558 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines, 99.7% of branches; 28 of 30 and 18 of 20 | bench, 4de8df3 |
| per-macro slack table | non-negative | all 20 macros met at SS, least +118.9 ps (func write of `u_io_header_0`); [table](doc/macro_slack.rst) | r04, this change |
| sign-off | SIGNOFF PASS in every mode | every check passes but `structure` (35 unread APB inputs) and `record`; see `signoff/pending` | r04, this change |

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` installs the model checker (Debian package rumur)
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks (lock, design, bench, mutants) and the flow through placement with its checks (constraints, floorplan and scan targets, reset reach, scan shift, four-state reset, equivalence, early sign-off) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages, each redone when its inputs change |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make views` | the hand-off views: GDS, block abstract, Liberty at SS and FF, parasitics, final netlist and constraints |
| `make signoff` | the whole sign-off of the final database (about 45 minutes) |
| `make check-macro-slack`, `make check-utilization` | the per-macro slack table and the utilization and SLVT share of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets of the placed database |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make picture` | the layout picture |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Ordering models](doc/ordering_models.rst)
- [Verification plan](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
