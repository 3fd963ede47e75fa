# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 40,300 standard
cells after synthesis (about 52,700 placed, with clock, port and hold
buffers) and 20 two-port register-file macros, with an APB register port, a
March C- memory test started through an IEEE 1149.1 test-data register
segment, and full scan in 20 chains. Release 2.0.1, the 1.2 GHz grade that
main now builds, runs its core clock at 833 ps; releases 1.0 and 1.1 run it
at 1.0625 GHz (941 ps) in the same outline and pins.

![Final layout of release 2.0.1, run r15](doc/images/lahr_orb_1200.png)

The picture is the final database of run r15, cells and macros only: the 20
macros stand in one row of facing pairs across the middle of the 4:1 strip,
with the mesh ports on the north edge and the link ports on the south edge.

**Release 2.0.1, the 1.2 GHz grade, is commit 78e18f0, and it is signed
off** (run r15, `runs/r15_release_2_0_1.rst`). From a clean clone of that
commit, an empty `build/` and an empty `HOME`, `make signoff` rebuilt
release 1.1 from its own commit and checked its final DEF, built the grade
at 833 ps in release 1.1's outline and pins, and the sign-off of
`signoff/lahr_orb_1200.toml` ended **SIGNOFF PASS** with nothing pending:
30 checks passed in every mode and corner, the frozen check against release
1.1, the goals and the record among them, and 4 do not apply. The
project's own checks and the hand-off views that it ran all passed. The
release run, `signoff run signoff/lahr_orb_1200.toml --release`, on the
same build also ended **SIGNOFF PASS**. The figures below come from r15 at
78e18f0.

Release 2.0.1 has release 2.0's layout: its final DEF and GDS, and every
hand-off view, are byte for byte those of r12. It differs from release 2.0
by the bench, which before its first core-side register access after a
core reset polls `STATUS` until bit 0 reads 0, as test software does (run
r13, `runs/r13_bench_correction.rst`), and by CI. **Release 2.0, commit
bdc768d (run r12), is not signed off**, because its locked bench read a
core-side register a fixed 20 core cycles after reset, a race with the
asynchronous `apb_clk` that it loses at 833 ps.

**Where the grade's power goes** (run r14, `runs/r14_power.rst`): of the
workload's 102.5 mW at TT in func, 57 mW is the specification's flat 2.85 mW
a macro, 21.6 mW the macros' Liberty power, 17.9 mW the core clock in the
tree and, by an estimate, in the flops' clock pins, and 6.0 mW the rest of the standard cells.
Idle with the clock running, the block draws 77.4 mW, 20.4 mW of it besides
the macros' flat figure. No flop is behind a clock gate, and clock gates on
the registers that already have an enable are the largest reduction found
(an estimated 8.4 mW on the workload and 8.9 mW idle). Every macro read is
used, and no macro clock moves without an access. The split ran on release
2.0's database and bench, which have release 2.0.1's layout.

**Release 1.1 is commit 60119c9** (run r09, `runs/r09_release_1_1.rst`): the
macros held idle in scan test, made as an ECO on release 1.0's routed
database; SIGNOFF PASS in `make signoff` and the release run. **Release 1.0
is commit 15af21a** (run r08, `runs/r08_release.rst`). `make release-1.0`,
`make release-1.1` and `make release-2.0.1` export each release's own
commit into `build/release-VERSION/src`, build it there with that commit's
make (8 threads), and check its final DEF against the SHA-256 recorded in
`releases/` (release 1.0 `493e04ba...`, release 1.1 `2fb93559...`, release
2.0.1 `bdcd4ef1...`; all three matched in r15). A clone without those
commits stops with a plain message. The sign-off configurations of 1.0 and
1.1 stand at their commits.

## Targets

Measured by the sign-off on the final routed database of release 2.0.1
(run r15, commit 78e18f0) unless the row says otherwise, against release
1.1 (run r09) where it helps. Paths into and out of the macros, their power
and the drop rest on the macros' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS, 5% OCV, 28 ps setup uncertainty | setup slack +65.2 ps at SS, +192.5 ps at TT, +257.3 ps at FF (func, mbist); TNS 0; r09 at 941 ps: +50.2, +217.8, +291.8; per mode and corner in [r11_slack](runs/r11_slack.rst), path classes in [r11_paths](runs/r11_paths.rst), both equal to r15's layout | r15 |
| hold | 8 ps uncertainty, SS and FF | +37.9 ps at SS, +11.0 ps at FF, every mode | r15 |
| modes | func, mbist, shift | all three met at SS, TT and FF; shift setup +288.2 ps at SS | r15 |
| port budgets | mesh 40% and link 45% of the period; APB 5 ns, segment 10 ns | 333.2 and 374.85 ps, written as 0.40 and 0.45 of the core period; input ports +65.7 ps, output ports +143.1 ps at SS (r12, the same layout) | r15, r12 |
| clocks | built trees; macro clocks about 30 ps early at FF, 5 to 10 ps of tolerance, the SS gate check held | clk insertion 238.7 ps at SS, skew 7.3 ps, port registers within 4.1 ps of the mean, slew 23.8 ps at TT; macro advance 30.3 to 38.0 ps at FF (53.9 to 62.5 at SS), clock gating class +150.6 ps at SS (r12, the same layout) | r15, r12 |
| same place on the chip | release 1.1's outline, ports, pins, pin order and M9 straps | frozen check 4 of 4 against release 1.1's rebuilt final DEF; the abstract's 1,951 pins and 2,002 pin shapes equal release 1.1's | r15 |
| outline | 4:1, die 21,254 to 21,256 um2, 288.35 to 288.37 x 73.70 to 73.72 um | die 288.36 x 73.71 um (21,255.0 um2), core 286.20 x 71.55 um; 0.523 at the floorplan, 0.615 routed | r15 |
| size | about 50,000 cells (ceiling 100,000) | 40,339 synthesized, 52,701 placed with clock, port and hold buffers (release 1.1: 50,263) | r15 |
| layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | r15 |
| static IR drop | 3% per rail, 2.85 mW per macro | 0.87% (6.1 mV) at 101.9 mW on the workload (release 1.1: 0.86%, 90.2 mW) | r15 |
| power | the record's 102.1 mW within 2% | 101.89 mW on the workload at TT in func, 306.6 nJ; r12's 102.11 mW on release 2.0's bench, whose workload ran 36 core cycles shorter | r15 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only); standard-cell leakage 24.5 uW at TT, 261.9 uW at SS (release 1.1: 13.0 and 152.7) | r15 |
| scan | 20 chains, at most 600 flops, one clock each | 20 chains (tdr_tck 25, apb_clk 48, 18 of clk at 505), a full load, one capture and the unload on the final netlist | r15 |
| macros in scan test | idle while `test_mode` is 1 | 0 clock edges and 0 enable cycles at the 40 clock and 40 enable pins during one pattern | r15 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run at 833 ps | r15 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass on the RTL and the final netlist, 1,633 cycles from the segment's update to done at 833 ps; planted stuck and coupling faults fail exactly their macro; [results](doc/bist_results.rst) | r15 |
| per-macro slack | non-negative on read and write paths in func and mbist | all 120 figures met at SS, least +117.9 ps; [table](doc/macro_slack.rst) | r15 |
| bench | the locked bench passes | 12 of 12 runs on the RTL and on both netlists; all 384 runs of the period sweep from 0.75 to 1.05 ns | r15, r13 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of 711 lines and 307 branches, 29 of 30 and 18 of 20 mutants | r15 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 router violations; 0 DRC markers beyond stock rules in the windows drawn (203 of 232 over 29 draws of the grade's GDS, r12); LVS clean | r15, r12 |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS: 30 passed, 4 not applicable (no antenna rules in the kit, no rebuilt view, no hardened block, no planted fault), record compared 18 of 18; release run SIGNOFF PASS | r15 |

Closed: release 2.0.1 is signed off in `make signoff` and the release run,
and CI runs the lock, the function checks on all twelve runs and the early
sign-off again. Open: release 2.1, the clock gating of the registers, is
being built on its own branch and is not on main. Not checked, or
estimated: the sign-off's DRC deck runs on a sample of the die's windows: on
the grade's GDS 29 of the 232 stay unchecked after 29 draws, and on release
1.1's GDS 10 of the windows that its ECO touched stay unchecked after 36
(listed in the r12 record). The kit has no antenna rules, every figure that involves the
macros rests on their typical-only views, the scan pattern is simulated
without delays and its captured values are not compared with a model,
equivalence is proved with `scan_en` at 0, the bench sees a macro access in
test mode only through the data it carries, and three mutants cannot be seen
at the ports.

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` installs the model checker (Debian package rumur)
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (about 8 minutes on 8 threads): the function checks of `signoff/lahr_orb_1200.toml` (lock, design, bench, mutants, coverage), and the flow at 833 ps through placement with its checks (constraints, floorplan and scan targets, reset reach, scan pattern with idle macros, four-state reset, equivalence, the early sign-off) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make lock` | the sign-off's lock check alone |
| `make power` | the power split of the final database on release 2.0's workload and with the block idle, by unit, clock class and macro, with the reductions it points to (`runs/r14_power_tables.rst`, outside CI, about 8 minutes on 4 threads); `make signoff-power` runs the sign-off's power check alone |
| `make check-idle-power`, `make power-cases` | the idle figure of a release's power tables, macro adder out, against `POWER_IDLE_LIMIT` (release 2.1's 13.0 mW, which release 2.0.1 fails); the power split's bad cases on copies of release 2.0.1's final database, after `make power` on it |
| `make period-sweep RUN=...`, `make grade-runs RUN=...` | every bench run at core periods from 0.75 to 1.05 ns, or at 833 and 941 ps, on release 2.0's bench and on main's, in both simulators, with the tables `runs/period_sweep.rst` and `runs/grade_runs.rst` (outside CI, about 17 minutes with the two Verilator builds) |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages at 833 ps, each redone when its inputs change |
| `make stage-paths TIMING_STAGE=... RUN=...` | worst paths and path classes of a layout stage in every mode and corner |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make release-1.0`, `make release-1.1`, `make release-2.0.1` | a release rebuilt from its own commit in `build/release-VERSION/src`, its final DEF checked against `releases/` (outside CI) |
| `make signoff` | the grade: `make release-1.1` (the frozen start), the grade to GDS, the sign-off of `signoff/lahr_orb_1200.toml` (about an hour), then the project's own checks, the scan pattern of the final netlist, the per-macro slack table and `make views` |
| `make views` | the hand-off views (GDS, final netlist and its scan chain file, block abstract, Liberty of each mode at SS and FF, parasitics, standalone constraints of each mode, memory test results), each read back by a check of its own; see the [integration notes](doc/integration.rst) |
| `make register-gates` | the register clock gates of the synthesized netlist checked against the RTL (every gate present, at least 4 flops each, only its own registers, exactly 40 macro gates) and written to `doc/register_gates.rst`, with a bad case that must fail |
| `make check-macro-slack`, `make check-utilization` | the per-macro slack table, and the utilization, SLVT share and leakage of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets of the placed database |
| `make equivalence` | equivalence of the last netlist of the flow with the RTL |
| `make picture` | the layout picture |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- [Specification](doc/specification.rst) and [interface](doc/interface.rst); the specification
  gives the 1.2 GHz grade's period, budgets and macro clock advance (The 1.2 GHz grade)
- [Design review](doc/design_review.rst)
- [Ordering models](doc/ordering_models.rst)
- [Verification plan](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Memory test results](doc/bist_results.rst) and [macro setup slack](doc/macro_slack.rst)
- [Register clock gates](doc/register_gates.rst), generated from the RTL and the synthesized netlist
- [Runs](runs/runs.rst)
