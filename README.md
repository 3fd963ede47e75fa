# Lahr-ORB

Lahr-ORB is the outbound ordering bridge of one x16 CXL port. It takes CXL.io
requests and CXL.cache requests, responses and data from the mesh stop, keeps
PCIe ordering, holds a cache-line request and an uncached write to the same
line in age order, and sends everything to the link layer as one 512-bit slot
per cycle with credits per channel. It is one flat ASAP7 block of about 29,900 standard
cells after synthesis (about 42,600 placed, with clock, port and hold
buffers and 896 spare cells) and 20 two-port register-file macros, with an APB register port, a
March C- memory test started through an IEEE 1149.1 test-data register
segment, and full scan in 20 chains. Release 2.2, which main's flow
builds, is the 1.2 GHz grade with clock gates on the registers that load
rarely and 56 groups of spare cells in its base layers for metal-only
changes, and runs its core clock at 833 ps. Release 2.2.1 adds a link
pause (`CONTROL` bit 2) to it as such a change, made by `make eco` on
release 2.2's routed database. Release 2.2.2, the newest, keeps the memory
test's fail bits through a core reset, as a second such change made by
`make eco2` on release 2.2.1's routed database. Releases 1.0 and 1.1 run
the core at 1.0625 GHz (941 ps) in the same outline and pins.

![Changed wiring of release 2.2.2, run r26](doc/images/lahr_orb_eco_2_2_2.png)

The first picture is release 2.2.2's change, drawn from its DEF comparison
in run r26: the macros in grey, the 9 spare tie cells that it connected in
black, the wires of the 11 nets routed again in red and the wires that the
17 changed nets lost in light blue, all on M2 to M5.

**Release 2.2.2 is commit 74f5b74, and it is signed off** (run r26,
`runs/r26_release_2_2_2.rst`). From a clean clone of that commit beside the
locked limits, an empty `build/` and an empty `HOME`, `make signoff RUN=r26
SIGNOFF_ARGS=--record` signed off releases 2.2 and 2.2.1 again (SIGNOFF
PASS, 29 passed each), made release 2.2.2's ECO on release 2.2.1's
rebuilt and checked routed database, and the sign-off of
`signoff/lahr_orb_1200_eco2.toml` ended **SIGNOFF PASS** with nothing
pending (30 passed, the planted fault among them). Its frozen check holds
every cell and fill, the ports, pins, pin order and outline, and every
shape of M6 to M9 and of the vias above M5 to release 2.2.1's rebuilt final
DEF. The memory test reset bench on both routed netlists, the project's
own checks, the hand-off views with their read-backs, the power split and
its idle check passed. The release run of release 2.2.2's configuration
on the same build ended **SIGNOFF PASS** (31 passed, record 18 of 18).

In releases 2.2 and 2.2.1 a core reset cleared `done` and every fail bit
at the same `clk` edge, while the register segment's synchronized `done`
still read 1 for two `tdr_tck` edges, so a capture in that window read
`done` as 1 with fail bits 0 and a failed macro passed (row F1 of the
design review). Release 2.2.2 leaves the fail flops out of the core reset,
and only a run start clears them (`eco/fail_hold.patch` on the patched copy
of release 2.2.1). Each fail flop's next state is an `AND3` of the core
reset's complement, the clear's complement and the hold term, so the
change ties the reset pin of those 20 gates high on the tie nets of the
nearest of 9 spare groups (`eco/fail_hold.tcl`). It adds, moves or resizes
no cell and keeps the fill. 17 nets change: 9 tie nets and 2 reset nets
are routed again on M2 to M5, and 6 reset nets that have wires above M5
are trimmed at the pins that they give up. The masks that change are, as
in release 2.2.1, M1 (via pads), V1 to V4 and M2 to M5. The routed netlist
is proved equal to the synthesized copy with both changes. The memory test
reset bench (`tests/bist_reset_tb.sv`) plants a stuck bit on macro 3 and
lets `rst_n` fall ahead of eight captures: release 2.2.1's RTL and routed
netlist fail it (`capture at 3193.700 ns, 2.5 ns after rst_n fell, read
done 1 with fail 00000, expected 00008`), and release 2.2.2's pass it in
both simulators.

![Changed wiring of release 2.2.1, run r23](doc/images/lahr_orb_eco_2_2_1.png)

The second picture is release 2.2.1's change, drawn from its DEF comparison
in run r23: the macros in grey, the 14 spares that it connected in black,
and the new wires of its 37 changed nets in red, all on M2 to M5.

**Release 2.2.1 is commit b4e06ef, and it is signed off** (run r24,
`runs/r24_release_2_2_1.rst`; the ECO in `runs/r23_eco_2_2_1.rst`). From
a clean clone of that commit, an empty `build/` and an empty `HOME`, `make
signoff RUN=r24 SIGNOFF_ARGS=--record` rebuilt release 1.1, signed off
release 2.2 as below, rebuilt release 2.2 from its own commit, made the ECO
on its checked routed database, and the sign-off of
`signoff/lahr_orb_1200_eco.toml` ended **SIGNOFF PASS** with nothing
pending. Its frozen check holds every cell and fill, the ports, pins, pin
order and outline, and every shape of M6 to M9 and of the vias above M5 to
release 2.2's rebuilt final DEF. The ECO's own checks, the hand-off views
with their read-backs, the power split and its idle check passed, and the
release run of the ECO's configuration ended **SIGNOFF PASS**.

`pause` (read-write, reset value 0, cleared by a core reset) stops the
arbiter's choice while it is 1: slots already chosen still leave, returned
credits are counted, and the mesh side backs up through the ready outputs
once the queues fill (Link pause in the interface; the cycles from the
core's acknowledge of the write are in the specification). With `pause`
at 0 the block is release 2.2 cycle for cycle. The change uses 14 of the
896 spares (two `SDFHx1`, now in chains 1 and 10, and twelve gates and
buffers), adds, moves or resizes no cell, keeps the fill, and routes 36
nets on M2 to M5 (614 um); one more net gives up two pins with its upper
wires kept. The masks that change are M1 (via pads), V1 to V4 and M2 to
M5. The routed netlist is proved equal to the synthesized patched copy.

![Final layout of release 2.2, run r22](doc/images/lahr_orb_1200.png)

The next picture is the final database of run r22, cells and macros only: the 20
macros stand in one row of facing pairs across the middle of the 4:1 strip,
with the mesh ports on the north edge and the link ports on the south edge.

![Spare groups of release 2.2, run r22](doc/images/spares_2_2.png)

The fourth picture marks the 56 spare groups in red over the macros (blue)
and the design's flops (grey) of r22's detailed placement.

**Release 2.2 is commit bfff4f1, and it is signed off** (run r22,
`runs/r22_release_2_2.rst`). From a clean clone of that commit, an empty
`build/` and an empty `HOME`, `make signoff RUN=r22 SIGNOFF_ARGS=--record`
rebuilt release 1.1 from its own commit, built the grade with its spare
cells, and the sign-off of `signoff/lahr_orb_1200.toml` ended **SIGNOFF
PASS** with nothing pending and the power goal of at most 95.0 mW met. The
project's own checks, the spare checks, the hand-off views with their
read-backs, the power split and its idle check all passed. The release run,
`signoff run signoff/lahr_orb_1200.toml --release`, on the same build ended
**SIGNOFF PASS** with the record compared. The figures below come from r22
at bfff4f1.

Release 2.2 is release 2.1 with spare cells in its base layers, so that a
late change of function can be made with new metal and via masks alone
(Spare cells in the specification). 56 groups of 16 RVT cells, two
`SDFHx1` and twelve gates with their own two tie cells, 896 cells and
107.8 um2 in all, stand on an 18 um grid over the bands and the macro
row's channels, with every design flop within 19 um of a group and groups
beside the west edge's APB and segment pins. Every spare input is tied
through its group's tie cells, outputs are open, and the flops' clocks are
tied low. The table of the spares, `releases/spares_2.2.csv`, is what an ECO
reads. The RTL, function, ports, pins, outline and scan chains are release
2.1's. The tree was built again on the new placement, and its larger
buffers draw 1.56 mW more, so the workload takes 93.27 mW (release 2.1:
91.61) and the block idles at 12.62 mW besides the macros' flat figure
(10.96).

**Release 2.1, commit 48f17fe, is signed off** (run r19,
`runs/r19_release_2_1.rst`). From a clean clone of that commit, an empty
`build/` and an empty `HOME`, `make signoff RUN=r19 SIGNOFF_ARGS=--record`
rebuilt release 1.1 from its own commit, built the grade at 833 ps in
release 1.1's outline and pins, and the sign-off of
`signoff/lahr_orb_1200.toml` ended **SIGNOFF PASS** with nothing pending,
the new power goal of at most 95.0 mW among its goals. The project's own
checks, the hand-off views with their read-backs, the power split and its
idle check that it runs all passed, and so did the release run on the same
build.

272 clock gates, written in the RTL through `orb_clock_gate`, one for each
register or entry of a register array that loads rarely on an early enable,
now stand in front of 6,160 of the 9,181 flops (Register clock gates,
`doc/register_gates.rst`). Their test enable is `scan_en`. The flops behind
them lost their hold multiplexers, which is why the block has 10,400 fewer
cells after synthesis and 10,350 fewer placed than release 2.0.1: the
gates took 11,550 multiplexers out and repair rebuilt less logic, while
hold repair added 1,837 buffers, nearly all on scan hops, and the gates'
subtrees 825 clock cells. The workload draws 91.6 mW at TT in func with the
specification's 57 mW for the macros (release 2.0.1: 101.9 mW), and the
block idles at 11.0 mW besides the macros' flat figure (20.4 mW). The
function, ports, pins, outline and scan chains are release 2.0.1's, cycle
for cycle at the ports. The mesh port registers stay ungated.

**Release 2.0.1, commit 78e18f0, is signed off** (run r15,
`runs/r15_release_2_0_1.rst`): release 2.0's layout under the corrected
bench, SIGNOFF PASS in `make signoff` and the release run. It stays the
grade for a chip that takes neither release 2.1's nor release 2.2's views. **Release 2.0,
commit bdc768d (run r12), is not signed off**, because its locked bench read
a core-side register a fixed 20 core cycles after reset, a race with the
asynchronous `apb_clk` that it loses at 833 ps; release 2.0.1 has its
layout.

**Release 1.1 is commit 60119c9** (run r09, `runs/r09_release_1_1.rst`): the
macros held idle in scan test, made as an ECO on release 1.0's routed
database; SIGNOFF PASS in `make signoff` and the release run. **Release 1.0
is commit 15af21a** (run r08, `runs/r08_release.rst`). `make release-1.0`,
`make release-1.1`, `make release-2.0.1`, `make release-2.1`, `make
release-2.2`, `make release-2.2.1` and `make release-2.2.2` export each
release's own commit into
`build/release-VERSION/src`, build it there with that commit's make
(8 threads), and check its final DEF against the SHA-256 recorded in
`releases/` (release 1.0 `493e04ba...`, release 1.1 `2fb93559...`, release
2.0.1 `bdcd4ef1...`, release 2.1 `da97c4b5...`, release 2.2
`6e89fb8e...`, release 2.2.1 `69658840...`, release 2.2.2
`9b73035c...`). Release 2.2.1's rebuild rebuilds release 2.2 first and
starts the ECO from it, and release 2.2.2's makes release 2.2.1's ECO on
that and its own after it. A clone without
those commits stops with a plain message.

## Targets of release 2.2.2

Measured on release 2.2.2's final routed database by the sign-off of
`signoff/lahr_orb_1200_eco2.toml` in run r26 unless the row says otherwise,
against release 2.2.1 (run r24).

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS of release 2.2.2's configuration in `make signoff` and in the release run, nothing pending | SIGNOFF PASS in both, nothing pending | r26 |
| memory test result through a core reset | a capture that reads `done` as 1 shows that run's fail bits, whenever the core reset comes | the memory test reset bench reads `done` 1 with exactly fail bit 3 in 8 of 8 captures just after a core reset, on release 2.2.2's RTL in both simulators and on its routed netlist; release 2.2.1's RTL and routed netlist read fail bits 0 in 8 of 8; the sign-off's planted fault (fail flops back in the reset) is caught | r26 |
| metal-only | base layers, ports, pins, pin order, outline, and M6 to M9 with the vias above M5 as release 2.2.1's | frozen check 13 of 13 against release 2.2.1's rebuilt final DEF; 0 cells added, removed, moved or resized; 43,592 upper shapes equal net by net; 17 nets changed, as the ECO's lists give them | r26 |
| function | the bench with the pause checks on the RTL copy and both netlists; mutants and coverage at the grade's bars; the routed netlist equal to the synthesized copy | 12 of 12 runs on the RTL and, from random starts and all ones, on both netlists; 100% of 737 lines and 293 branches; 29 of 30 mutants and 18 of 20 in the control draw (survivors 3, 96, 104); equivalence proved in `make eco2` and by the sign-off | r26 |
| timing | every mode and corner met at 833 ps, hold at FF included | setup +38.5 ps at SS, +186.0 at TT, +249.4 at FF (release 2.2.1: +38.3, +186.0, +248.9); hold +34.1 ps at SS and +9.2 at FF (the same) | r26 |
| power | at most 95.0 mW on the workload; idle at most 13.0 mW | 93.28 mW (release 2.2.1: 93.28); idle 12.62 mW (12.62) | r26 |
| scan | as release 2.2.1's | 20 chains, the longest 506, 9,165 flops listed, as in release 2.2.1; the shift of all 20 chains passes with the macros idle | r26 |
| DRC | every window the ECO's wiring touches drawn | 0 markers beyond stock rules in every draw; 17 draws of the sign-off's deck on release 2.2.2's GDS drew 177 of 232 windows and all 20 that its wiring touches; 5 windows that release 2.2.1's wiring touches (`c0r7`, `c1r4` to `c1r6`, `c2r2`) were drawn in none of these draws nor in r25's 30 on release 2.2.1's GDS | r26 |
| sign-off run table | the release run | SIGNOFF PASS lahr_orb_1200_eco2: 31 passed (antenna, rebuilt, levels not applicable), faults 1 of 1, record 18 of 18, 1,045 s | r26 |

Closed: release 2.2.2 is signed off in `make signoff` and in its release run, with the frozen check against release 2.2.1 and the power goal met, and the memory test reset bench shows the fault in release 2.2.1 and its absence in release 2.2.2 on the RTL and on both routed netlists. Open, or not checked: 5 windows that release 2.2.1's wiring touches (`c0r7`, `c1r4` to `c1r6`, `c2r2`) were drawn by the sign-off's DRC deck in none of 47 draws over the two releases' GDS; `net3616` keeps the branch of its old wiring that led to two fail gates, an M6 jog that is frozen with its M5 and M4 wires, which now ends at no pin (10 dead ends by the router's wiring check; the sign-off's routing check passes it); the sign-off runs the memory test reset bench only for coverage and mutants, not in its bench, gate-level or release checks, so that bench is the project's own run, on the RTL in both simulators and on the routed netlists in the four-state simulator from an unknown start, at one core period and with one planted fault; the equivalence checker did not decide within its budget that release 2.2.1's routed netlist differs from release 2.2.2's copy, so that difference rests on the bench; the configurations of releases 2.2 and 2.2.1, which sign off those layouts, name the fault in the fail bits' crossing reason. The open items of release 2.2.1 below stand for release 2.2.2 too: the worst setup path at SS runs through its grant gate (+38.5 ps), the pause checks rest on one seed a run, the chain check takes the spare table's use column as given, the floorplan check is not run on an ECO's routed DEF, and the power split names unused spares by their name pattern. Mutants 3, 96 and 104 survive, none in either ECO's logic.

## Targets of release 2.2.1

Measured on release 2.2.1's final routed database by the sign-off of
`signoff/lahr_orb_1200_eco.toml` in its release run (run r24, commit
b4e06ef) unless the row says otherwise, against release 2.2 (run r22).

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS of the ECO's configuration in `make signoff` and in the release run, nothing pending | SIGNOFF PASS in both, nothing pending | r24 |
| metal-only | base layers, ports, pins, pin order, outline, and M6 to M9 with the vias above M5 as release 2.2's | frozen check 13 of 13 against release 2.2's rebuilt final DEF; 0 cells added, removed, moved or resized; 43,592 upper shapes equal net by net (`eco/upper_layers.py`) | r24 |
| function | the pause tests pass on the RTL copy and both netlists; mutants and coverage at the grade's bars; the routed netlist equal to the synthesized copy | 12 of 12 runs with the pause checks on the RTL and, from random starts and all ones, on both netlists; 100% of lines and branches; 29 of 30 mutants and, in the control draw, 18 of 20 in `make signoff` (with the table walk bench) and 17 of 20 by the design's bench alone; equivalence proved in `make eco` (20 s) and by the sign-off | r24 |
| timing | every mode and corner met at 833 ps, hold at FF included | setup +38.3 ps at SS, +186.0 at TT, +248.9 at FF (release 2.2: +51.5, +185.8, +249.6); hold +34.1 ps at SS and +9.2 at FF (+34.8, +9.2); the worst path now runs from `bist_mode` through the ECO's grant gate | r24 |
| new paths | met at SS and FF | least setup +22.4 ps at SS (flow report), hold of `apb_wdata[2]` into its new flop +12.1 ps at FF on the extracted routes | r23 |
| power | at most 95.0 mW on the workload; idle at most 13.0 mW | 93.28 mW (release 2.2: 93.27); idle 12.62 mW | r24 |
| scan | 20 chains, none over 600, every design flop chained with the two new flops, scan shift passing | 20 chains (25, 49, 18 of clk at 505 and one at 506), 9,165 flops, both used spare flops chained, 110 spare flops in none; the shift of all 20 chains passes with the macros idle | r24 |
| DRC | every window the ECO's wiring touches drawn | 0 markers beyond stock rules in every draw; 18 draws of the sign-off's deck on the ECO's GDS drew 177 of the die's 232 windows and 38 of the 44 that the ECO's wiring touches, 6 unchecked; 30 further draws on the rebuilt GDS in r25 drew 191 of 232 and 39 of the 44, 5 unchecked (`c0r7`, `c1r4` to `c1r6`, `c2r2`) | r24, r25 |
| sign-off run table | the release run | SIGNOFF PASS lahr_orb_1200_eco: 30 passed (antenna, rebuilt, levels, faults not applicable), record 18 of 18, 2,484 s | r24 |

Closed: release 2.2.1 is signed off in `make signoff` and in its release run, with the frozen check against release 2.2 and the power goal met. Open, or not checked: 5 of the 44 windows that the ECO's wiring touches (`c0r7`, `c1r4` to `c1r6`, `c2r2`) were not drawn by the sign-off's DRC deck in 30 draws (run r25); the worst setup path at SS lost 13.2 ps to the ECO's grant gate and stands at +38.3 ps; the pause checks rest on one seed a run and on the model's placing of the core's acknowledge, and release 2.2's "bit 2 is ignored" is not tested; the project's chain check takes the spare table's use column as given and does not compare the new flops' place in their chains with a plan, the floorplan check is not run on the ECO's routed DEF, and the power split names unused spares by their name pattern; in the sign-off of release 2.2 inside r24's `make signoff` the lock was not applicable (no copy of the locked limits beside the clone when it started), while the ECO's sign-off and the release run compared it. Mutants 3, 96 and 104 survive, none in the ECO's logic.

## Targets of release 2.2

Measured by the sign-off on the final routed database of release 2.2 in
its release run (run r22, commit bfff4f1) unless the row says otherwise,
against release 2.1 (run r19). Paths into and out of the macros, their
power and the drop rest on the macros' typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS, 5% OCV, 28 ps setup uncertainty | setup slack +51.5 ps at SS, +185.8 ps at TT, +249.6 ps at FF (func, mbist); TNS 0; release 2.1: +53.2, +179.4, +242.3; path classes in [r21_paths](runs/r21_paths.rst), the same layout | r22 |
| hold | 8 ps uncertainty, SS and FF | +34.8 ps at SS, +9.2 ps at FF, every mode (release 2.1: +34.3, +7.4) | r22 |
| modes | func, mbist, shift | all three met at SS, TT and FF; shift setup +162.8 ps at SS | r22 |
| port budgets | mesh 40% and link 45% of the period; APB 5 ns, segment 10 ns | 333.2 and 374.85 ps, written as 0.40 and 0.45 of the core period | r22 |
| clocks | built trees; macro clocks about 30 ps early at FF; register gate enables at least 20 ps at SS; gated table leaves within 15 ps of the decision registers at SS | clk insertion 247.1 ps at SS, skew 24.4 ps, port skew 8.2 ps, slew 29.8 ps; at the clock-tree stage macro advance 25.5 to 35.9 ps at FF, macro gate enables +123.5 ps, register gate enables +154.5 ps, table leaves 13.2 ps from the decision registers | r22, r21 |
| power | at most 95.0 mW on the workload at TT in func, 2.85 mW a macro | 93.27 mW (release 2.1: 91.61), of it 6.03 mW in the clock network (4.47); 280.7 nJ | r22 |
| idle power | at most 13.0 mW by the power split, macro adder out | 12.62 mW (release 2.1: 10.96) | r22 |
| spare cells | about 60 groups of the plan's mix, about 2% of the cells, every flop within about 25 um of a group, none moved, resized or removed after placement | 56 groups of 16 cells (the specification's count for the bands and channels), 896 cells and 107.8 um2, 2.1% of the placed cells; farthest design flop 18.6 um from a group centre; all 896 as listed after every stage from detailed placement to fill | r22 |
| same place on the chip | release 1.1's outline, ports, pins, pin order and M9 straps | frozen check 4 of 4 against release 1.1's rebuilt final DEF; the abstract's pin shapes equal release 1.1's | r22 |
| outline | 4:1, die 21,254 to 21,256 um2, 52% starting utilization at RTL freeze | die 288.36 x 73.71 um (21,255.0 um2), core 286.20 x 71.55 um, frozen; 0.491 at the floorplan (0.496 with the spares), 0.590 routed | r22 |
| size | about 50,000 cells (ceiling 100,000) | 29,928 synthesized, 42,599 placed of which 896 spares (release 2.1: 29,928 and 42,353) | r22 |
| layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | r22 |
| static IR drop | 3% per rail | 0.74% (5.2 mV) at 93.3 mW (release 2.1: 0.74%) | r22 |
| SLVT share | at most 25% of cells | 0%; standard-cell leakage 19.4 uW at TT, 215.5 uW at SS (release 2.1: 18.5 and 206.5) | r22 |
| scan | 20 chains, at most 600 flops, one clock each, full scan with clock gating | 20 chains (tdr_tck 25, apb_clk 48, 18 of clk at 505), the 112 spare flops in none, a full load, one capture and the unload on the final netlist; every register gate opens on `scan_en` | r22 |
| macros in scan test | idle while `test_mode` is 1 | 0 clock edges and 0 enable cycles at the 40 clock and 40 enable pins during one pattern | r22 |
| throughput | at least 0.95 slots per cycle | 1.000 on the workload run at 833 ps | r22 |
| memory test | 20 macros, March C-, within 40,000 cycles | all 20 pass on the RTL and the final netlist, 1,633 cycles; planted faults fail exactly their macro; [results](doc/bist_results.rst) | r22 |
| per-macro slack | non-negative on read and write paths in func and mbist | all 120 figures met at SS, least +99.4 ps; [table](doc/macro_slack.rst) | r22 |
| bench | the locked bench passes | 12 of 12 runs on the RTL and on both netlists | r22 |
| bench quality | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of 732 lines and 290 branches; in the release run, by the locked bench alone, 29 of 30 and 17 of 20 mutants; in `make signoff`, with the table walk, 29 of 30 and 18 of 20 | r22 |
| DRC, LVS, routing | no violation beyond a stock block's | 0 router violations after the route mend; 0 DRC markers beyond stock rules in the 171 of the die's 232 windows drawn by 13 draws of the sign-off's deck (61 unchecked); LVS clean | r22 |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS: 29 passed, record written; release run SIGNOFF PASS, record compared | r22 |

Closed: release 2.2 is signed off with its power goal and idle check met,
and releases 2.1 and 2.0.1 before it. Open, or not checked: the sign-off's
DRC deck runs on a sample of the die's windows, and 13 of its draws cover
171 of release 2.2's 232 windows, the other 61 unchecked; release 2.2's tree took larger buffers than
release 2.1's, which cost 1.66 mW of clock power and leaves the idle figure
0.38 mW under its limit; the clock-tree stage's check of the gated table
leaves passed at one macro clock latency of the eight tried on the spare
placement, so a later change of placement may need that setting chosen
again; hold at FF (+9.2 ps) is still small; the spares are placed and
checked, and release 2.2.1 uses 14 of them; the mesh port
registers, the arbiter's grant registers and the memory test stay ungated,
and gating the core clock while the block is empty and holding the macros'
bus pins are left for a later release. The kit has no antenna rules, every
figure that involves the macros rests on their typical-only views, the scan
pattern is simulated without delays and its captured values are not
compared with a model, equivalence is proved with `scan_en` at 0, and three
mutants cannot be seen at the ports. A fourth survivor of release 2.1's
draw, a register gate's enable in a table entry, was a gap in the locked
bench's traffic, and from release 2.2 on the table walk bench
(`tests/table_line_tb.sv`) catches it, which makes 18 of 20 in the control
draw. The sign-off counts that bench for coverage and mutants but not in a
release run, so a release run still shows the locked bench's 17 of 20 with
that mutant among the survivors (Verification plan, Coverage and mutants).

## Building

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` installs the model checker (Debian package rumur)
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the function checks of `signoff/lahr_orb_1200.toml` (lock, design, bench with the table walk, mutants, coverage), the same of release 2.2.1's patched copy under `signoff/lahr_orb_1200_eco.toml` (design, bench with the pause checks, mutants, coverage), the same of release 2.2.2's patched copy under `signoff/lahr_orb_1200_eco2.toml` with its planted fault, the memory test reset bench on that copy in both simulators and on release 2.2.1's copy, where it must fail, the check that the power split's recipe hands the default run name `unrecorded run` to its script as one argument (with a copy of the recipe without quotes, which must fail), and the flow at 833 ps through global placement, the chain stitch and the spare stage with its checks (constraints, floorplan and scan targets with the spares, the spare table, reset reach, scan pattern with idle macros, four-state reset, equivalence, the early sign-off) |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make lock` | the sign-off's lock check alone |
| `make power` | the power split of the final database on release 2.0's workload and with the block idle, by unit, clock class and macro, with the reductions it points to (`runs/r14_power_tables.rst`, outside CI, about 8 minutes on 4 threads); `make signoff-power` runs the sign-off's power check alone |
| `make check-idle-power`, `make power-cases` | the idle figure of a release's power tables, macro adder out, against `POWER_IDLE_LIMIT` (release 2.1's 13.0 mW, which release 2.0.1 fails); the power split's bad cases on copies of release 2.0.1's final database, after `make power` on it |
| `make period-sweep RUN=...`, `make grade-runs RUN=...` | every bench run at core periods from 0.75 to 1.05 ns, or at 833 and 941 ps, on release 2.0's bench and on main's, in both simulators, with the tables `runs/period_sweep.rst` and `runs/grade_runs.rst` (outside CI, about 17 minutes with the two Verilator builds) |
| `make model` | the Murphi ordering models and their planted faults (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages at 833 ps, each redone when its inputs change |
| `make stage-paths TIMING_STAGE=... RUN=...` | worst paths and path classes of a layout stage in every mode and corner |
| `make route`, `make gds` | clock trees, repair, routing and fill, with timing reports of every mode at SS and FF; the final GDS |
| `make release-1.0`, `make release-1.1`, `make release-2.0.1`, `make release-2.1`, `make release-2.2`, `make release-2.2.1`, `make release-2.2.2` | a release rebuilt from its own commit in `build/release-VERSION/src`, its final DEF checked against `releases/` (outside CI); 2.2.1 and 2.2.2 rebuild release 2.2 first, and 2.2.2 makes release 2.2.1's ECO before its own |
| `make eco` | release 2.2.1's ECO in `build/eco`: `make release-2.2` for the start, the patched copy (`eco/change.patch`) and its synthesis, the connections on the spares, the trim, the scratch route on M2 to M5 and the splice, the GDS, the equivalence of the routed netlist with the synthesized copy, the change, spare table and frozen layer comparisons, each with a bad case, and the ECO's picture (about 2 minutes after release 2.2) |
| `make eco2` | release 2.2.2's ECO in `build/eco2`: `make eco` for the start, checked against release 2.2.1's final DEF checksum, the patched copy with `eco/change.patch` and `eco/fail_hold.patch` and its synthesis, the ties on the fail flops' gates, the trim, the scratch route on M2 to M5 and the splice, the GDS, the equivalence of the routed netlist with the synthesized copy, the change, spare table and frozen layer comparisons, each with a bad case, and the ECO's picture (about a minute after release 2.2.1) |
| `make bench-bist-reset`, `make bench-bist-reset-case`, `make bench-bist-reset-netlists` | the memory test reset bench (`tests/bist_reset_tb.sv`) on release 2.2.2's patched copy in both simulators; on release 2.2.1's copy, where it must fail; and on both routed netlists in the four-state simulator, where release 2.2.2's passes and release 2.2.1's must fail |
| `make check-spare-table`, `make spare-table`, `make spare-map` | the build's spare table against the committed `releases/spares_2.2.csv` (with a bad case), the table written anew, and the picture of the spare groups over a placed stage |
| `make signoff` | the grade: `make release-1.1` (the frozen start), the grade to GDS, the sign-off of `signoff/lahr_orb_1200.toml` (about an hour), then the project's own checks, the scan pattern of the final netlist, the per-macro slack table, `make views`, and the power split of the final database with its idle check (`POWER_IDLE_LIMIT`, 13.0 mW); then `make signoff-eco`, the same for release 2.2.1 on `make eco`'s build with `signoff/lahr_orb_1200_eco.toml`, and `make signoff-eco2`, the same for release 2.2.2 on `make eco2`'s build with `signoff/lahr_orb_1200_eco2.toml` and the memory test reset bench on both routed netlists |
| `make views` | the hand-off views (GDS, final netlist and its scan chain file, block abstract, Liberty of each mode at SS and FF, parasitics, standalone constraints of each mode, memory test results), each read back by a check of its own; see the [integration notes](doc/integration.rst) |
| `make check-clock-tree`, `make gated-hold`, `make register-gate-cases` | the clock-tree stage's four checks (macro advance, macro and register gate enables, gated table leaves) on its database with bad settings that must fail; hold at FF between gated and ungated flops in func, mbist and shift on the final database; placed copies with one register gate's enable early, late or held off, for the placement and tree checks to judge |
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
