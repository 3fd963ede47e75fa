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

**The block is not signed off.** It has been taken to a placed database; clock
trees, routing, extraction and the full sign-off run are the next milestone.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | placed WNS +99.3 ps in func and mbist, ideal clocks | r02, a9be558 |
| modes | func, mbist, shift | constraints for all three; early sign-off passes in every mode and corner | r02, a9be558 |
| outline | 4:1 at 52% starting utilization | core 286.20 x 71.55 um, 0.521 (not frozen yet) | r02, a9be558 |
| size | about 50,000 cells (ceiling 100,000) | 39,822 cells at 48 table entries a side | r02, a9be558 |
| static IR drop | 3% per rail | 2.33% VDD, 1.37% VSS by the flow's analysis at the floorplan | r02, a9be558 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r02, a9be558 |
| scan | 20 chains, at most 600 flops | 20 chains, longest 505; shift simulation not yet run | r02, a9be558 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run | bench, a9be558 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass, at most 1,445 cycles | bench, a9be558 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines, 99.7% of branches; 28 of 30 and 18 of 20 | bench, 4de8df3 |
| per-macro slack table | non-negative | not yet produced (needs the clock tree) | |
| sign-off | SIGNOFF PASS in every mode | not run; open items in `signoff/pending` | |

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
