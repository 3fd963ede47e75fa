# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 50,000
standard cells and 20 two-port register-file macros at 1.0625 GHz, with an
APB register port, a March C- memory test started through an IEEE 1149.1
test-data register segment, and full scan in 20 chains.

![Routed layout, run r05](doc/images/lahr_orb_final.png)

The picture is the final database of run r05, cells and macros only: the 20
macros stand in one row of facing pairs across the middle of the 4:1 strip,
with the mesh ports on the north edge and the link ports on the south edge.
The RTL is frozen at 7b7ad0e, and the outline with it (`runs/rtl_freeze.rst`).

**The block is signed off.** `make signoff` gave SIGNOFF PASS in every mode
and corner on the final database (run r06), and the project's own checks
pass. Figures that rest on the macros' typical-only views are estimates.

## Targets

Measured on the final routed database by the sign-off unless the row says
otherwise. Paths into and out of the macros, their power and the drop rest on
the macros' typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup slack +50.2 ps at SS, +218.4 ps at TT, +291.3 ps at FF (func, mbist); TNS 0 | r05, 90417ec |
| hold | 8 ps uncertainty, SS and FF | +37.0 ps at SS, +10.4 ps at FF, every mode | r05, 90417ec |
| modes | func, mbist, shift | all three met at SS, TT and FF; shift setup +373.4 ps at SS | r05, 90417ec |
| clocks | built trees, macro clocks about 60 ps early at FF | clk insertion 278.4 ps at SS, skew 13.6 ps, port registers within 6.8 ps of the mean, slew 32.0 ps at TT; macro clocks 62.7 to 68.0 ps early at FF | r05, 90417ec |
| outline | 4:1 at 52% starting utilization, frozen at RTL freeze | core 286.20 x 71.55 um, die 288.36 x 73.71 um (21,255.0 um2); 0.521 at the floorplan, 0.603 routed | r05, bf8c733 |
| size | about 50,000 cells (ceiling 100,000) | 39,854 synthesized at 48 table entries a side, 50,204 placed with clock, port and hold buffers | r05, 90417ec |
| layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | r05, 90417ec |
| static IR drop | 3% per rail, 2.5 mW per macro | 0.86% (6.0 mV) at 90.2 mW on the workload | r05, 90417ec |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r05, 90417ec |
| scan | 20 chains, at most 600 flops, one clock each | 20 chains (tdr_tck 25, apb_clk 48, 18 of clk at 504 to 505), every chain shifts a pattern through | `make check-scan`, 90417ec |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run | bench, 4de8df3 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass, at most 1,445 cycles from the segment's update; stuck and coupling faults fail exactly their macro | bench, 4de8df3 |
| per-macro slack | non-negative on read and write paths in func and mbist | all 20 met at SS, least +118.9 ps (func write of `u_io_header_0`); [table](doc/macro_slack.rst) | r04, 8b385dc |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines, 99.7% of branches; 28 of 30 and 18 of 20 | r05, 90417ec |
| DRC, LVS, routing | no violation beyond a stock block's | 0 router violations, 0 DRC markers beyond stock rules, LVS clean | r05, 90417ec |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 29 checks passed, 5 not applicable (no antenna rules in the kit, nothing frozen, no rebuilt view, no hardened block, no planted fault) | r06, fd8fcc2 |

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` installs the model checker (Debian package rumur)
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks (lock, design, bench, mutants, coverage) and the flow through placement with its checks (constraints, floorplan and scan targets, reset reach, scan shift, four-state reset, equivalence, early sign-off) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages, each redone when its inputs change |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make views` | the hand-off views: GDS, block abstract, Liberty at SS and FF, parasitics, final netlist and constraints |
| `make signoff` | the whole sign-off of the final database (about 55 minutes), then the project's own checks |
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
