# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 40,300 standard
cells after synthesis (about 52,700 placed, with clock, port and hold
buffers) and 20 two-port register-file macros, with an APB register port, a
March C- memory test started through an IEEE 1149.1 test-data register
segment, and full scan in 20 chains. Release 2.0, the 1.2 GHz grade that
main now builds, runs its core clock at 833 ps; releases 1.0 and 1.1 run it
at 1.0625 GHz (941 ps) in the same outline and pins.

![Final layout of release 2.0, run r12](doc/images/lahr_orb_1200.png)

The picture is the final database of run r12, cells and macros only: the 20
macros stand in one row of facing pairs across the middle of the 4:1 strip,
with the mesh ports on the north edge and the link ports on the south edge.

**Release 2.0, the 1.2 GHz grade, is commit bdc768d, and it is not signed
off.** From a clean clone of that commit and an empty `build/` (run r12,
`runs/r12_release_2_0.rst`), `make signoff` rebuilt release 1.1 from its own commit and checked its final DEF, built the
grade at 833 ps in release 1.1's outline and pins, and the sign-off of
`signoff/lahr_orb_1200.toml` ended **SIGNOFF OPEN**: 25 checks passed, in
every mode and corner (setup +65.2 ps at SS, hold +11.0 ps at FF), the
frozen check against release 1.1 (ports, pins, pin order, outline) and the
goals among them; open: bench, coverage, mutants and gatesim, all for one
run of the locked bench. That run,
`+test=credits`, fails at 833 ps and passes at 941 ps on the same RTL: it
reads a register over APB 20 core cycles after reset, and the APB side sees
the end of the core reset 4 to 5 `apb_clk` edges after `rst_n` rises, a time
that does not shrink with the core clock; the read then ends with
`apb_slverr`, as the interface states for an access during the core reset.
The bench was locked and wrong for the grade, so `tb/pending` listed the run
and the three checks that need every run to pass, and neither the bench nor
the RTL was changed in that release. The release run,
`signoff run signoff/lahr_orb_1200.toml --release`, ended **SIGNOFF FAIL**:
26 checks passed and the record compared (18 of 18 figures), and bench,
coverage, mutants and gatesim failed on the same credits run, since a
release run allows nothing open.

**Main's bench differs from the grade's locked bench by one correction**
(run r13, `runs/r13_bench_correction.rst`). Before the first core-side
register access after a core reset, each run polls `STATUS` until bit 0
reads 0, as test software does, in place of a wait counted in core cycles.
No RTL, constraint or layout file changed, and the grade's final DEF rebuilt
in r13 has r12's SHA-256. On main's bench all twelve runs pass at 833 and
941 ps and over a sweep of core periods from 0.75 to 1.05 ns, and the
sign-off's bench, gatesim, coverage and mutants checks pass. Between main
and SIGNOFF PASS stand the lock, since the sign-off's lock check fails on
`tb/orb_run_sequences.sv` until the locked copy is replaced by main's and
allows no pending row for it, and then a whole sign-off and a release run
of the grade under the corrected bench. Until then CI leaves out the lock
check and the early sign-off, which always includes it; `make lock` and
`make early` run them.

**Where the grade's power goes** (run r14, `runs/r14_power.rst`): of the
workload's 102.5 mW at TT in func, 57 mW is the specification's flat 2.85 mW
a macro, 21.6 mW the macros' Liberty power, 17.9 mW the core clock in the
tree and, by an estimate, in the flops' clock pins, and 6.0 mW the rest of the standard cells.
Idle with the clock running, the block draws 77.4 mW, 20.4 mW of it besides
the macros' flat figure. No flop is behind a clock gate, and clock gates on
the registers that already have an enable are the largest reduction found
(an estimated 8.4 mW on the workload and 8.9 mW idle). Every macro read is
used, and no macro clock moves without an access.

**Release 1.1 is commit 60119c9** (run r09, `runs/r09_release_1_1.rst`): the
macros held idle in scan test, made as an ECO on release 1.0's routed
database; SIGNOFF PASS in `make signoff` and the release run. **Release 1.0
is commit 15af21a** (run r08, `runs/r08_release.rst`). Main no longer holds
their sources, constraints or ECO scripts: `make release-1.0` and
`make release-1.1` export each release's own commit into
`build/release-VERSION/src`, build it there with that commit's make (8
threads), and check its final DEF against the SHA-256 recorded in
`releases/` (release 1.0 `493e04ba...`, release 1.1 `2fb93559...`; both
matched in r12's clone). A clone without those commits stops with a plain
message. Their sign-off configurations stand at their commits.

## Targets

Measured by the sign-off on the final routed database of release 2.0 (run
r12, whose layout is byte for byte that of the first clean run r11) unless
the row says otherwise, against release 1.1 (run r09) where it helps.
Paths into and out of the macros, their power and the drop rest on the
macros' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS, 5% OCV, 28 ps setup uncertainty | setup slack +65.2 ps at SS, +192.5 ps at TT, +257.3 ps at FF (func, mbist); TNS 0; r09 at 941 ps: +50.2, +217.8, +291.8; per mode and corner in [r11_slack](runs/r11_slack.rst), path classes in [r11_paths](runs/r11_paths.rst), both r12's too | r12 |
| hold | 8 ps uncertainty, SS and FF | +37.9 ps at SS, +11.0 ps at FF, every mode | r12 |
| modes | func, mbist, shift | all three met at SS, TT and FF; shift setup +288.2 ps at SS | r12 |
| port budgets | mesh 40% and link 45% of the period; APB 5 ns, segment 10 ns | 333.2 and 374.85 ps, written as 0.40 and 0.45 of the core period; input ports +65.7 ps, output ports +143.1 ps at SS | r12 |
| clocks | built trees; macro clocks about 30 ps early at FF, 5 to 10 ps of tolerance, the SS gate check held | clk insertion 238.7 ps at SS, skew 7.3 ps, port registers within 4.1 ps of the mean, slew 23.8 ps at TT; macro advance 30.3 to 38.0 ps at FF (53.9 to 62.5 at SS), clock gating class +150.6 ps at SS | r12 |
| same place on the chip | release 1.1's outline, ports, pins, pin order and M9 straps | frozen check 4 of 4 against release 1.1's rebuilt final DEF; the abstract's 1,951 pins and 2,002 pin shapes equal release 1.1's | r12 |
| outline | 4:1, die 21,254 to 21,256 um2, 288.35 to 288.37 x 73.70 to 73.72 um | die 288.36 x 73.71 um (21,255.0 um2), core 286.20 x 71.55 um; 0.523 at the floorplan, 0.615 routed | r12 |
| size | about 50,000 cells (ceiling 100,000) | 40,339 synthesized, 52,701 placed with clock, port and hold buffers (release 1.1: 50,263) | r12 |
| layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | r12 |
| static IR drop | 3% per rail, 2.85 mW per macro | 0.87% (6.1 mV) at 102.1 mW on the workload (release 1.1: 0.86%, 90.2 mW) | r12 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only); standard-cell leakage 24.5 uW at TT, 261.9 uW at SS (release 1.1: 13.0 and 152.7) | r12 |
| scan | 20 chains, at most 600 flops, one clock each | 20 chains (tdr_tck 25, apb_clk 48, 18 of clk at 505), a full load, one capture and the unload on the final netlist | r12 |
| macros in scan test | idle while `test_mode` is 1 | 0 clock edges and 0 enable cycles at the 40 clock and 40 enable pins during one pattern | r12 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run at 833 ps | r12 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass on the RTL and the final netlist, 1,633 cycles from the segment's update to done at 833 ps; planted stuck and coupling faults fail exactly their macro; [results](doc/bist_results.rst) | r12 |
| per-macro slack | non-negative on read and write paths in func and mbist | all 120 figures met at SS, least +117.9 ps; [table](doc/macro_slack.rst) | r12 |
| bench | the locked bench passes | locked bench: 11 of 12 runs pass, `+test=credits` fails at 833 ps (bench wrong for the grade); main's corrected bench: 12 of 12 on the RTL and on both netlists, and all 384 runs of the period sweep | r12, r13 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | main's bench: 100% of 711 lines and 307 branches, 29 of 30 and 18 of 20 mutants | r13 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 router violations; 0 DRC markers beyond stock rules in the windows drawn (203 of 232 over 29 draws of the grade's GDS); LVS clean | r12 |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF OPEN: 25 passed, open bench, coverage, mutants and gatesim (the credits run), 5 not applicable (no antenna rules in the kit, no rebuilt view, no hardened block, no planted fault, record written not compared); release run SIGNOFF FAIL on the same four checks, 26 passed, record compared | r12 |

Not checked, or estimated: the grade is not signed off while the locked
bench's credits run fails at 833 ps, and main's corrected bench fails the
sign-off's lock check, which CI leaves out, with the early sign-off, until
the locked copy is replaced. The sign-off's DRC deck runs on a sample of the die's windows: on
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
| `make ci` | the test command of CI (about 7 minutes on 8 threads): the function checks of `signoff/lahr_orb_1200.toml` (design, bench, mutants, coverage; the lock is left out while main's bench differs from the locked copy), and the flow at 833 ps through placement with its checks (constraints, floorplan and scan targets, reset reach, scan pattern with idle macros, four-state reset, equivalence; the early sign-off is left out with the lock) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make lock` | the sign-off's lock check alone; it fails while main's bench differs from the grade's locked copy |
| `make power` | the power split of the final database on release 2.0's workload and with the block idle, by unit, clock class and macro, with the reductions it points to (`runs/r14_power_tables.rst`, outside CI, about 8 minutes on 4 threads); `make signoff-power` runs the sign-off's power check alone |
| `make check-idle-power`, `make power-cases` | the idle figure of a release's power tables, macro adder out, against `POWER_IDLE_LIMIT` (release 2.1's 13.0 mW, which release 2.0.1 fails); the power split's bad cases on copies of release 2.0.1's final database, after `make power` on it |
| `make period-sweep RUN=...`, `make grade-runs RUN=...` | every bench run at core periods from 0.75 to 1.05 ns, or at 833 and 941 ps, on release 2.0's bench and on main's, in both simulators, with the tables `runs/period_sweep.rst` and `runs/grade_runs.rst` (outside CI, about 17 minutes with the two Verilator builds) |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages at 833 ps, each redone when its inputs change |
| `make stage-paths TIMING_STAGE=... RUN=...` | worst paths and path classes of a layout stage in every mode and corner |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make release-1.0`, `make release-1.1` | a release rebuilt from its own commit in `build/release-VERSION/src`, its final DEF checked against `releases/` (outside CI) |
| `make signoff` | release 2.0: `make release-1.1` (the frozen start), the grade to GDS, the sign-off of `signoff/lahr_orb_1200.toml` (about an hour), then the project's own checks, the scan pattern of the final netlist, the per-macro slack table and `make views` |
| `make views` | the hand-off views (GDS, final netlist and its scan chain file, block abstract, Liberty of each mode at SS and FF, parasitics, standalone constraints of each mode, memory test results), each read back by a check of its own; see the [integration notes](doc/integration.rst) |
| `make check-macro-slack`, `make check-utilization` | the per-macro slack table, and the utilization, SLVT share and leakage of the final database |
| `make early` | `signoff run --early` on the placed database; it fails on the lock while main's bench differs from the locked copy |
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
- [Runs](runs/runs.rst)
