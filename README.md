# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 39,900 standard
cells after synthesis (about 50,200 placed, with clock, port and hold
buffers) and 20 two-port register-file macros at 1.0625 GHz, with an APB
register port, a March C- memory test started through an IEEE 1149.1
test-data register segment, and full scan in 20 chains.

![Routed layout, run r05](doc/images/lahr_orb_final.png)

The picture is the final database of run r05, cells and macros only, which
runs r06, r07 and r08 rebuilt byte for byte: the 20 macros stand in one row of
facing pairs across the middle of the 4:1 strip, with the mesh ports on the
north edge and the link ports on the south edge. The RTL is frozen at
7b7ad0e, and the outline with it (`runs/rtl_freeze.rst`).

**Release 1.1 is commit 60119c9.** It holds the macros idle in scan test:
while `test_mode` is 1 every macro write and read enable is held low and no
macro clock gate opens, where release 1.0 clocked all 20 macros in shift
with enables from scan flops. The change is an ECO on the routed database of
release 1.0: 60 cells added, one dead buffer removed, 116 nets routed with
every other wire held, and nothing else moved. From a clean checkout of it
and an empty `build/`, `make signoff` rebuilt release 1.0, checked it
against release 1.0's final DEF, applied the ECO and gave SIGNOFF PASS on the
ECO's configuration in every mode and corner, with the frozen check and the
ECO's targets passed and every own check and view read-back passing, and
`signoff run signoff/lahr_orb_eco.toml --release` gave SIGNOFF PASS (run
r09, `runs/r09_release_1_1.rst`). Nothing is open in the sign-off, so there
is no `signoff/pending`. Not all DRC windows that the ECO touched were
drawn by the sign-off's deck; they are listed below.

**Release 1.0 is commit 15af21a** (run r08, `runs/r08_release.rst`). Its
RTL, constraints and scripts are still the repository's own, and make
rebuilds its database byte for byte; release 1.1's RTL, bench,
specification and integration notes are those of release 1.0 with
`eco/change.patch` applied, which `make eco` writes to `build/eco/src`.
The commits after 60119c9 change documents, run records, the tables that r09
generated, the DRC window script and the commit label of generated tables.

## Targets

Measured by the sign-off on the final routed database of release 1.1 (run
r09, commit 60119c9) unless the row says otherwise. Paths into and out of the
macros, their power and the drop rest on the macros' typical-only views and
are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup slack +50.2 ps at SS, +217.8 ps at TT, +291.8 ps at FF (func, mbist); TNS 0; per mode and corner against release 1.0 in [r09_slack](runs/r09_slack.rst), path classes in [r09_paths](runs/r09_paths.rst) | r09, 60119c9 |
| hold | 8 ps uncertainty, SS and FF | +37.1 ps at SS, +10.4 ps at FF, every mode | r09, 60119c9 |
| modes | func, mbist, shift | all three met at SS, TT and FF; shift setup +373.4 ps at SS | r09, 60119c9 |
| clocks | built trees, macro clocks about 60 ps early at FF | clk insertion 278.5 ps at SS, skew 13.6 ps, port registers within 6.8 ps of the mean, slew 32.4 ps at TT | r09, 60119c9 |
| outline | 4:1 at 52% starting utilization, frozen at RTL freeze; die 21,254 to 21,256 um2, 288.35 to 288.37 x 73.70 to 73.72 um | die 288.36 x 73.71 um (21,255.0 um2), core 286.20 x 71.55 um; 0.521 at the floorplan, 0.604 routed | r09, 60119c9 |
| size | about 50,000 cells (ceiling 100,000) | 39,854 synthesized in release 1.0 (the patched copy synthesizes to 39,882), 50,263 placed with clock, port and hold buffers and the ECO's 60 cells | r09, 60119c9 |
| layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | r09, 60119c9 |
| static IR drop | 3% per rail, 2.5 mW per macro | 0.86% (6.0 mV) at 90.2 mW on the workload | r09, 60119c9 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | r09, 60119c9 |
| scan | 20 chains, at most 600 flops, one clock each | 20 chains (tdr_tck 25, apb_clk 48, 18 of clk at 505), a full load, one capture and the unload on the final netlist | r09, 60119c9 |
| macros in scan test | idle while `test_mode` is 1 (release 1.1) | 0 clock edges and 0 enable cycles at the 40 clock and 40 enable pins during one pattern, against 164,222 and 32,300 in release 1.0; shift power 6.46 mW against 17.30 mW (own estimate at TT) | r09, 60119c9 |
| ECO size | the ECO's own targets | 60 cells added, 1 removed, 0 moved or resized, 117 nets rerouted (116 changed and the removed buffer's), as the DEF comparison lists them | r09, 60119c9 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run | r09, 60119c9 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass on the RTL and the final netlist, at most 1,445 cycles from the segment's update to done; planted stuck and coupling faults fail exactly their macro; [results](doc/bist_results.rst) | r09, 60119c9 |
| per-macro slack | non-negative on read and write paths in func and mbist | all 20 met at SS, least +118.9 ps (func write of `u_io_header_0`); [table](doc/macro_slack.rst) | r09, 60119c9 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines and branches; 29 of 30 and 18 of 20 | r09, 60119c9 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 router violations; 0 DRC markers beyond stock rules in the 47 windows drawn, and in 188 of the 232 windows over 26 draws of the release 1.1 GDS; LVS clean | r09, 60119c9 |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS in `make signoff` (29 checks passed with frozen, goals 17 of 17 items, the record written) and in the release run (30 passed, the record compared); 4 not applicable: no antenna rules in the kit, no rebuilt view, no hardened block, no planted fault | r09, 60119c9 |

Not checked, or estimated: the sign-off's DRC deck runs on a sample of the
die's windows. Over 26 draws of the release 1.1 GDS it checked
188 of 232 windows, all clean, and 57 of the 70 windows
that the ECO touched; the rest, among them 13 touched ones
(c0r4 c0r5 c1r4 c1r5 c2r4 c2r5 c4r4 c19r5 c24r3 c24r4 c24r5 c26r5 c27r5), are unchecked (`runs/r09_release_1_1.rst`). Under the same rule release 1.0's own GDS has
47 checked windows, since the 181 of its record were drawn on r07's GDS file,
which differs from r08's only in its header time stamps. The kit has no
antenna rules, every figure that involves the macros rests on their
typical-only views, the scan pattern is simulated without delays and its
captured values are not compared with a model, equivalence is proved with
`scan_en` at 0, the bench sees a macro access in test mode only through the
data it carries, and three mutants cannot be seen at the ports.

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` installs the model checker (Debian package rumur)
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks (lock, design, bench, mutants, coverage), the bench of release 1.1's patched copy, and the flow through placement with its checks (constraints, floorplan and scan targets, reset reach, scan pattern with release 1.0's macro failure, four-state reset, equivalence, early sign-off) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages, each redone when its inputs change |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make views` | the hand-off views (GDS, final netlist and its scan chain file, block abstract, Liberty of each mode at SS and FF, parasitics, standalone constraints of each mode, memory test results), each read back by a check of its own; see the [integration notes](doc/integration.rst). Alone it builds release 1.0's in `build/lahr_orb/final`; `make signoff` builds release 1.1's in `build/eco/final` |
| `make eco` | release 1.1: release 1.0 rebuilt and checked against its recorded final DEF, the patched copy and its synthesis, the ECO on the routed database, its GDS, and the DEF comparison with the ECO script's lists |
| `make signoff` | release 1.1: `make eco`, the sign-off of `signoff/lahr_orb_eco.toml` (about 75 minutes in all), then the project's own checks, the scan pattern of the final netlist, the per-macro slack table and `make views` on the ECO's database |
| `make signoff-1.0` | the same for release 1.0 alone, with `signoff/lahr_orb.toml` |
| `make check-macro-slack`, `make check-utilization` | the per-macro slack table and the utilization and SLVT share of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets of the placed database |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make picture` | the layout picture |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst), as of release 1.0;
  release 1.1's changes to the specification and the integration notes are in
  [eco/change.patch](eco/change.patch)
- [Design review](doc/design_review.rst)
- [Ordering models](doc/ordering_models.rst)
- [Verification plan](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Memory test results](doc/bist_results.rst) and [macro setup slack](doc/macro_slack.rst)
- [Runs](runs/runs.rst)
