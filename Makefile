# Lahr-ORB build. Each stage is redone only when the content of its inputs
# changes; the recipes of the synthesis, layout and equivalence steps are in
# tools/flow.mk.

include tools/flow.mk
include releases/releases.mk
-include models/models.mk
-include tools/sim.mk

PLACED ?= 2_3_detail_place
LEGAL = $(if $(filter 2_3_%,$(PLACED)),--legal)

# The spare table of the spare stage holds for that stage's database and every
# later one. spares_at STAGE gives it for the checks of a stage, and nothing
# for an earlier one (CI's scan stitch), which has no spares.
SPARES = $(BUILD)/spares.csv
spares_at = $(if $(filter 1_% 2_1_% 2_2_scan_stitch,$(1)),,$(SPARES))
spare_option = $(if $(1),--spares $(1))
# Bad cases of the scan checks are edited copies of a netlist, a DEF or the
# table. The spare table's bad case leaves out this spare flop.
SPARE_CASE = python3 tests/cases/spare_cases.py
SPARE_LEFT_OUT := spare_07_SDFHx1_1
# used_spare_flops TABLE: the spare flops that an ECO used, by the table's
# use column (none in a table without it). Their bad cases move one of them
# to this clock, which no used spare flop of release 2.2.1 is on.
used_spare_flops = $(if $(1),$(shell awk -F, '$$1 ~ /^spare_/ && $$3 ~ /^SDFH/ && $$11 != "" { print $$1 }' $(1) 2>/dev/null))
SPARE_OTHER_CLOCK := tdr_tck

-include tools/checks.mk
-include tools/power.mk
-include tools/eco.mk
-include tools/eco2.mk

.PHONY: synth floorplan place route gds signoff signoff-timing signoff-power views check-macro-slack check-utilization early check-floorplan check-cases check-reset equivalence picture drop ci-flow

synth: stage-synth

floorplan: stage-1_6_scan_swap stage-drop

place: stage-2_3_detail_place timing-func timing-mbist

drop: stage-drop

route: stage-5_1_fill
	$(MAKE) TIMING_STAGE=5_1_fill timing-func timing-mbist timing-shift

# Final GDS, merged from the final DEF and the cell layouts by KLayout with
# the platform's layer map. The layout technology file lists the LEFs relative
# to the DEF's folder, or the merge loses its vias. The register files have no
# layout and stay empty cells. The GDS is then written again without time
# stamps, so that a rebuild gives the same file and the DRC draws bound to its
# checksum still count.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL = $(BUILD)/final
FINAL_LEFS = $(shell echo 'source flow/settings.tcl; puts [join [concat $$tech_lef $$cell_lefs $$macro_lefs]]' | tclsh)
CELL_GDS = $(shell echo 'source flow/settings.tcl; puts [join [lmap flavor $$vt_flavors { string cat $$platform_dir/gds/asap7sc7p5t_28_$${flavor}_220121a.gds }]]' | tclsh)

# merge_gds FOLDER: FOLDER/lahr_orb.gds from FOLDER/lahr_orb.def
define merge_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(1)/lahr_orb.lyt --lef-files $(FINAL_LEFS) --reference-dir $(1) && \
GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=lahr_orb -rd in_def=$(1)/lahr_orb.def \
	-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(1)/lahr_orb.gds \
	-rd tech_file=$(1)/lahr_orb.lyt -r $(FLOW_HOME)/util/def2stream.py && \
python3 flow/gds_fixed_stamps.py $(1)/lahr_orb.gds
endef

gds: stage-5_1_fill
	$(call run_stage,$(FINAL)/lahr_orb.gds,$(FINAL)/lahr_orb.def flow/settings.tcl flow/gds_fixed_stamps.py,$(call merge_gds,$(FINAL)),$(LOGS)/gds.log)

# Hand-off views: GDS, abstract, Liberty of each mode at SS and FF,
# parasitics, the final netlist with its chain file, the standalone
# constraints of the three modes and the memory test results, each read back.
# The constraints are read back against the sign-off's report, so a views run
# needs the sign-off of the same database first.
# Each view's writer and read-back check stands in a fragment in views/.
VIEWS_FINAL ?= $(FINAL)
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_BUILD ?= $(BUILD)/views
VIEWS_DEPS ?= release-1.1 gds view-abstract
-include $(sort $(wildcard views/*.mk))
views: $(VIEWS_DEPS) $(VIEWS_TARGETS)
	@ls $(FINAL)

# Per-macro setup slack of the final database at SS, written to the table in
# doc/. The check must also refuse constraints that leave no slack.
RUN ?= unrecorded run
# The tables and figures that the run itself writes do not count as changes
# of the tree
GENERATED_DOCS = doc/macro_slack.rst doc/bist_results.rst doc/register_gates.rst runs/signoff.csv
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- . $(foreach doc,$(GENERATED_DOCS),':!$(doc)') 2>/dev/null || echo ' with uncommitted changes')
check-macro-slack: view-abstract
	python3 signoff/checks/macro_slack.py --netlist $(FINAL)/lahr_orb.v --spef $(FINAL)/lahr_orb.spef \
		--run "$(RUN)" --commit "$(COMMIT)" --table doc/macro_slack.rst --log $(LOGS)/macro_slack.log
	@if python3 signoff/checks/macro_slack.py --netlist $(FINAL)/lahr_orb.v --spef $(FINAL)/lahr_orb.spef \
		--sdc func=tests/cases/macro_slack_bad.sdc --log $(LOGS)/macro_slack_case.log > $(LOGS)/macro_slack_case.txt 2>&1; then \
		echo "macro slack check passed constraints that leave no slack"; exit 1; \
	else grep -c "^FAIL" $(LOGS)/macro_slack_case.txt | sed 's/$$/ faults found with the bad constraints, as expected/'; fi

# Worst paths and path classes of a layout stage in every mode and corner,
# from the stage's own per-endpoint timing facts (flow/facts.tcl)
PATHS_OUT ?= $(BUILD)/paths_$(TIMING_STAGE).rst
.PHONY: stage-paths
stage-paths: stage-$(TIMING_STAGE)
	REPORT_FACTS=1 $(MAKE) timing-func timing-mbist timing-shift TIMING_STAGE=$(TIMING_STAGE)
	python3 runs/path_classes.py $(BUILD) --stage $(TIMING_STAGE) --run "$(RUN)" --out $(PATHS_OUT)

# Utilization of the outline and SLVT share of the final database, and of a
# bad one that must fail
check-utilization: $(FINAL_STAGE)
	python3 signoff/checks/utilization_vt.py --def $(FINAL)/lahr_orb.def --synth $(BUILD)/synth/lahr_orb.v
	@if python3 signoff/checks/utilization_vt.py --def tests/cases/utilization_vt_bad.def \
		--synth $(BUILD)/synth/lahr_orb.v > $(LOGS)/utilization_case.txt 2>&1; then \
		echo "utilization check passed a database over its limits"; exit 1; \
	else grep -c "^FAIL" $(LOGS)/utilization_case.txt | sed 's/$$/ faults found in the bad database, as expected/'; fi
	@if python3 signoff/checks/utilization_vt.py --def tests/cases/utilization_vt_bad.def \
		--synth tests/cases/utilization_small.v > $(LOGS)/utilization_small_case.txt 2>&1 \
		|| ! grep -q "not the frozen outline" $(LOGS)/utilization_small_case.txt; then \
		echo "utilization check passed an outline under its plan that is not the frozen one"; exit 1; \
	else grep "not the frozen outline" $(LOGS)/utilization_small_case.txt | sed 's/$$/ (bad case, as expected)/'; fi

# Register clock gates of the synthesized netlist against the RTL, written to
# their table page. The check must also refuse a netlist in which one register
# gate carries a macro gate's name, which the layout would take for a 41st macro
# gate.
REGISTER_GATES_EDIT := s/u_conflict_table\.g_write_entry\[0\]\.u_line_gate\.u_icg/u_conflict_table.g_write_entry[0].u_line_clock_gate.u_icg/
.PHONY: register-gates
register-gates: stage-synth
	python3 signoff/checks/register_gates.py --netlist $(BUILD)/synth/lahr_orb.v --commit "$(COMMIT)" --table doc/register_gates.rst
	@sed '$(REGISTER_GATES_EDIT)' $(BUILD)/synth/lahr_orb.v > $(LOGS)/register_gates_bad.v
	@if cmp -s $(BUILD)/synth/lahr_orb.v $(LOGS)/register_gates_bad.v; then echo "bad case: the edit renamed no gate"; exit 1; fi
	@if python3 signoff/checks/register_gates.py --netlist $(LOGS)/register_gates_bad.v > $(LOGS)/register_gates_case.txt 2>&1; then \
		echo "register gate check passed a netlist with a register gate named like a macro gate"; exit 1; \
	else grep "^FAIL" $(LOGS)/register_gates_case.txt | sed 's/$$/ (bad case, as expected)/'; fi

# Whole sign-off of the 1.2 GHz grade: release 1.1 rebuilt from its own
# commit (the start of the frozen check), the grade's layout to GDS, and the
# sign-off of the grade's configuration, about an hour and 10 GB, so only one
# runs at a time. Then the project's own checks of what the sign-off does not
# judge, the scan pattern of the final netlist with its capture and macro
# watch (the macros must stay idle), the hand-off views with their read-back
# checks, and the power split of the final database on the bench's workload
# and idle, whose idle figure without the macro adder must stay within
# POWER_IDLE_LIMIT. SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv, and RUN names the run in the generated tables.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/lahr_orb_1200.toml
SIGNOFF_OUT := build/signoff/lahr_orb_1200
SIGNOFF_RELEASE ?= 2.2
SIGNOFF_POWER_TABLES ?= build/power/tables.rst
signoff: release-1.1 gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) check-macro-slack check-utilization check-floorplan check-spare-table check-reset check-reset-x RUN="$(RUN)" \
		RESET_NETLIST=$(FINAL)/lahr_orb.v RESET_TARGET=$(FINAL_STAGE)
	$(MAKE) check-scan SCAN_NETLIST=$(FINAL)/lahr_orb.v SCAN_TARGET=view-abstract
	$(MAKE) views RUN="$(RUN)"
	$(MAKE) power POWER_RELEASE=$(SIGNOFF_RELEASE) POWER_RUN="$(RUN)" POWER_SOURCE="$(RUN)" POWER_BENCH_COMMIT=HEAD \
		POWER_SIGNOFF=$(SIGNOFF_OUT)/report.json POWER_TABLES=$(SIGNOFF_POWER_TABLES)
	$(MAKE) check-idle-power POWER_RELEASE=$(SIGNOFF_RELEASE) POWER_TABLES=$(SIGNOFF_POWER_TABLES)
	$(MAKE) signoff-eco RUN="$(RUN)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)"
	$(MAKE) signoff-eco2 RUN="$(RUN)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# Sign-off of release 2.2.1, the ECO on release 2.2's routed database: the
# ECO's configuration, then the same project checks, views and power split in
# a second make whose build folder is the ECO's
ECO_CONFIG := signoff/lahr_orb_1200_eco.toml
ECO_SIGNOFF_OUT := build/signoff/lahr_orb_1200_eco
ECO_POWER_TABLES ?= build/eco/power/tables.rst
ECO_MAKE = $(MAKE) BUILD=build/eco DESIGN_JSON=build/eco/src/design.json FINAL_STAGE=eco-built \
	VIEWS_DEPS="eco-built view-abstract" VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT) VIEWS_BUILD=build/eco/views \
	BENCH_OUT=build/eco/bench CHECK_OUT=build/eco/verif3 SPARES=build/eco/spares.csv \
	POWER_OUT=$(CURDIR)/build/eco/power
.PHONY: signoff-eco
signoff-eco: eco
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)
	$(ECO_MAKE) check-macro-slack check-utilization check-reset check-reset-x RUN="$(RUN)" \
		RESET_NETLIST=build/eco/final/lahr_orb.v RESET_TARGET=eco-built
	$(ECO_MAKE) check-scan SCAN_NETLIST=build/eco/final/lahr_orb.v SCAN_TARGET=view-abstract SCAN_SPARES=build/eco/spares.csv
	$(ECO_MAKE) views RUN="$(RUN)"
	$(ECO_MAKE) power POWER_RELEASE=2.2.1 POWER_RUN="$(RUN)" POWER_SOURCE="$(RUN)" POWER_BENCH_COMMIT=HEAD \
		POWER_SIGNOFF=$(ECO_SIGNOFF_OUT)/report.json POWER_TABLES=$(ECO_POWER_TABLES)
	$(ECO_MAKE) check-idle-power POWER_RELEASE=2.2.1 POWER_TABLES=$(ECO_POWER_TABLES)

# Sign-off of release 2.2.2, the ECO on release 2.2.1's routed database, in
# the same way, with the memory test reset bench on both routed netlists
ECO2_CONFIG := signoff/lahr_orb_1200_eco2.toml
ECO2_SIGNOFF_OUT := build/signoff/lahr_orb_1200_eco2
ECO2_POWER_TABLES ?= build/eco2/power/tables.rst
ECO2_MAKE = $(MAKE) BUILD=build/eco2 DESIGN_JSON=build/eco2/src/design.json FINAL_STAGE=eco2-built \
	VIEWS_DEPS="eco2-built view-abstract" VIEWS_SIGNOFF=$(ECO2_SIGNOFF_OUT) VIEWS_BUILD=build/eco2/views \
	BENCH_OUT=build/eco2/bench CHECK_OUT=build/eco2/verif3 SPARES=build/eco2/spares.csv \
	POWER_OUT=$(CURDIR)/build/eco2/power
.PHONY: signoff-eco2
signoff-eco2: eco2
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) bench-bist-reset bench-bist-reset-case bench-bist-reset-netlists
	$(ECO2_MAKE) check-macro-slack check-utilization check-reset check-reset-x RUN="$(RUN)" \
		RESET_NETLIST=build/eco2/final/lahr_orb.v RESET_TARGET=eco2-built
	$(ECO2_MAKE) check-scan SCAN_NETLIST=build/eco2/final/lahr_orb.v SCAN_TARGET=view-abstract SCAN_SPARES=build/eco2/spares.csv
	$(ECO2_MAKE) views RUN="$(RUN)"
	$(ECO2_MAKE) power POWER_RELEASE=2.2.2 POWER_RUN="$(RUN)" POWER_SOURCE="$(RUN)" POWER_BENCH_COMMIT=HEAD \
		POWER_SIGNOFF=$(ECO2_SIGNOFF_OUT)/report.json POWER_TABLES=$(ECO2_POWER_TABLES)
	$(ECO2_MAKE) check-idle-power POWER_RELEASE=2.2.2 POWER_TABLES=$(ECO2_POWER_TABLES)

# Setup, hold and the electrical limits alone, between layouts
signoff-timing: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/lahr_orb_1200_timing -j $(THREADS)

# The sign-off's power check alone, which the power split compares with
signoff-power: gds
	signoff run $(SIGNOFF_CONFIG) --only power --out build/signoff/lahr_orb_1200_power -j $(THREADS)

# Idle power of the release's power split, macro adder out, against release
# 2.1's target. It reads the committed tables, so it fails on release 2.0.1.
.PHONY: check-idle-power power-cases
POWER_IDLE_LIMIT ?= 13.0
check-idle-power:
	python3 runs/idle_power.py --tables $(POWER_TABLES) --release $(POWER_RELEASE) --limit $(POWER_IDLE_LIMIT)

# Bad cases of the power split and the idle check, built from release 2.0.1's
# final database and power reports (make power on it first), whatever
# release the split now serves
POWER_CASE_FINAL ?= $(POWER_FINAL)
POWER_CASE_REPORTS ?= $(POWER_OUT)
power-cases:
	python3 tests/cases/power_split_cases.py --final $(POWER_CASE_FINAL) --power $(POWER_CASE_REPORTS) \
		--tables runs/r14_power_tables.rst --idle-limit $(POWER_IDLE_LIMIT) --out $(POWER_OUT)/cases

# Constraints and taps of the placed database in every mode
early: stage-$(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(PLACED).def --out build/flow/early -j $(THREADS)

# Floorplan and scan targets of the placed database and the flow settings
PLACED_SPARES = $(call spares_at,$(PLACED))
check-floorplan: stage-$(PLACED)
	python3 signoff/checks/floorplan_scan.py --build $(BUILD) --placed $(PLACED) $(LEGAL) $(call spare_option,$(PLACED_SPARES))

# The checker must refuse settings that break the plan, and placed copies
# (tests/cases/spare_cases.py): one design flop cut out of chain 5, and from
# the spare stage on a spare table without one spare flop, one group's ties on
# the rails with another group's XOR of another master, and three groups
# taken out, which leaves flops too far from the others
FLOORPLAN_CASES = $(LOGS)/floorplan_cases
FLOORPLAN_STAGE = 1_1_floorplan
SPARE_RAIL_GROUP := 07
SPARE_OTHER_MASTER := spare_12_XOR2x1_0=XNOR2x1_ASAP7_75t_R
SPARE_REMOVED_GROUPS := 00,01,02
FLOORPLAN_EXPECT_cut := scan flops in no chain
FLOORPLAN_EXPECT_left_out := $(SPARE_LEFT_OUT) is in the netlist but not in the spare table
FLOORPLAN_EXPECT_rails := group $(SPARE_RAIL_GROUP): 16 inputs on the rail VSS|not the planned mix
FLOORPLAN_EXPECT_removed := groups, planned|from the nearest group centre, planned at most

# floorplan_case NAME, DEF, TABLE: the check must fail on DEF as the placed
# stage with TABLE, and for every reason FLOORPLAN_EXPECT_NAME gives (| apart)
define floorplan_case
mkdir -p $(FLOORPLAN_CASES)/$(1); \
ln -sfn $(CURDIR)/$(BUILD)/$(FLOORPLAN_STAGE).def $(FLOORPLAN_CASES)/$(1)/$(FLOORPLAN_STAGE).def; \
ln -sfn $(CURDIR)/$(BUILD)/synth $(FLOORPLAN_CASES)/$(1)/synth; \
ln -sfn $(abspath $(2)) $(FLOORPLAN_CASES)/$(1)/$(PLACED).def; \
if python3 signoff/checks/floorplan_scan.py --build $(FLOORPLAN_CASES)/$(1) --placed $(PLACED) $(LEGAL) \
	$(call spare_option,$(3)) > $(FLOORPLAN_CASES)/$(1).txt 2>&1; then echo "floorplan check passed the $(1) case"; exit 1; fi; \
echo '$(FLOORPLAN_EXPECT_$(1))' | tr '|' '\n' | while read -r expected; do \
	grep -qF "$$expected" $(FLOORPLAN_CASES)/$(1).txt || { echo "floorplan check: no fault '$$expected' in the $(1) case"; exit 1; }; \
done || { grep '^FAIL' $(FLOORPLAN_CASES)/$(1).txt; exit 1; }; \
grep '^FAIL' $(FLOORPLAN_CASES)/$(1).txt | sed 's/$$/ ($(1) case, as expected)/'
endef

check-cases: stage-$(PLACED)
	@if python3 signoff/checks/floorplan_scan.py --build $(BUILD) --placed $(PLACED) $(call spare_option,$(PLACED_SPARES)) \
		--settings tests/cases/floorplan_bad_settings.tcl > $(LOGS)/check_cases.log 2>&1; then \
		echo "floorplan check passed settings that break the plan"; exit 1; \
	else \
		grep -c "^FAIL" $(LOGS)/check_cases.log | sed 's/$$/ faults found in the bad settings, as expected/'; \
	fi
	@rm -rf $(FLOORPLAN_CASES) && mkdir -p $(FLOORPLAN_CASES)
	@$(SPARE_CASE) cut-def $(BUILD)/$(PLACED).def $(FLOORPLAN_CASES)/cut.def
	@$(call floorplan_case,cut,$(FLOORPLAN_CASES)/cut.def,$(PLACED_SPARES))
ifeq ($(PLACED_SPARES),)
	@echo "spare cases of the floorplan check skipped: no spare table given for $(PLACED)"
else
	@$(SPARE_CASE) drop-row $(PLACED_SPARES) $(FLOORPLAN_CASES)/left_out.csv --name $(SPARE_LEFT_OUT)
	@$(call floorplan_case,left_out,$(BUILD)/$(PLACED).def,$(FLOORPLAN_CASES)/left_out.csv)
	@$(SPARE_CASE) rail-ties $(BUILD)/$(PLACED).def $(FLOORPLAN_CASES)/rails.def --group $(SPARE_RAIL_GROUP) \
		--master $(SPARE_OTHER_MASTER)
	@$(call floorplan_case,rails,$(FLOORPLAN_CASES)/rails.def,$(PLACED_SPARES))
	@$(SPARE_CASE) remove-groups $(BUILD)/$(PLACED).def $(FLOORPLAN_CASES)/removed.def --groups $(SPARE_REMOVED_GROUPS)
	@$(call floorplan_case,removed,$(FLOORPLAN_CASES)/removed.def,$(PLACED_SPARES))
endif

equivalence: equivalence-run

# Reset ports act only on their synchronizers (review S5), on the
# placed netlist and, expected to fail, on a netlist that gates a ready output
# with a synchronizer stage
RESET_NETLIST ?= $(BUILD)/$(PLACED).v
RESET_TARGET ?= stage-$(PLACED)
check-reset: $(RESET_TARGET)
	RESET_NETLIST=$(RESET_NETLIST) sta -no_splash -exit signoff/checks/reset_reach.tcl > $(LOGS)/reset_reach.log 2>&1 \
		|| { grep FAIL $(LOGS)/reset_reach.log; exit 1; }
	@tail -2 $(LOGS)/reset_reach.log
	@if RESET_NETLIST=tests/cases/reset_reach_bad.v sta -no_splash -exit signoff/checks/reset_reach.tcl > $(LOGS)/reset_reach_case.log 2>&1; then \
		echo "reset reach check passed a netlist that gates ready with the reset"; exit 1; \
	else grep "^FAIL" $(LOGS)/reset_reach_case.log | sed 's/$$/ (bad case, as expected)/'; fi

# The spare table of the build against the committed one, which an ECO on
# release 2.2 reads; make spare-table writes it anew. A copy that lacks one
# spare must fail.
SPARE_TABLE := releases/spares_2.2.csv
.PHONY: check-spare-table spare-table
check-spare-table: stage-2_2_spares
	@cmp -s $(BUILD)/spares.csv $(SPARE_TABLE) || { diff $(BUILD)/spares.csv $(SPARE_TABLE) | head -5; \
		echo "FAIL the spare table of the build differs from $(SPARE_TABLE)"; exit 1; }
	@echo "spare table: $$(grep -c '^spare_' $(SPARE_TABLE)) spares, the build's equal to $(SPARE_TABLE)"
	@grep -v '^spare_07_XOR2x1_0,' $(SPARE_TABLE) > $(LOGS)/spares_case.csv
	@if cmp -s $(BUILD)/spares.csv $(LOGS)/spares_case.csv; then \
		echo "spare table check passed a table without spare_07_XOR2x1_0"; exit 1; \
	else echo "FAIL the spare table differs without spare_07_XOR2x1_0 (bad case, as expected)"; fi

spare-table: stage-2_2_spares
	cp $(BUILD)/spares.csv $(SPARE_TABLE)

# Map of the spare groups (red) over the macros and the design's flops of a
# placed stage
SPARE_MAP_LEFS = $(shell echo 'source flow/settings.tcl; puts [join [concat $$cell_lefs $$macro_lefs]]' | tclsh)
.PHONY: spare-map
spare-map: stage-$(PLACED)
	$(PYTHON_EXE) runs/spare_map.py --def $(BUILD)/$(PLACED).def --spares $(BUILD)/spares.csv \
		--lef $(SPARE_MAP_LEFS) --out $(BUILD)/spare_map.png --width 1200

# The viewer draws standard cells only at a fine scale, so the picture is
# drawn large and then reduced
picture: stage-$(PLACED)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PLACED) openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(BUILD)/lahr_orb_placed_full.png -resize 960x -colors 32 $(BUILD)/lahr_orb_placed.png
	@ls -l $(BUILD)/lahr_orb_placed.png

# The power split's recipe hands RUN's default, "unrecorded run", to its
# script as one argument; a copy of the recipe without the quotes must fail
.PHONY: check-run-name
check-run-name:
	python3 tests/cases/run_name_args.py

# What CI runs: the run name check, the flow at 833 ps through global
# placement, chain stitching and the spare groups, then equivalence, the early
# sign-off, the floorplan check with the spare table and the scan pattern with
# the macros required idle
ci-flow:
	$(MAKE) PLACED=2_2_spares EQ_STAGE=2_2_spares check-run-name check-constraints check-floorplan check-cases check-spare-table check-reset check-scan check-reset-x equivalence early

# Function checks of every landing: the lock, design.json, every bench run on
# the RTL, the mutants and coverage; make lock runs the lock check alone
.PHONY: function lock
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/function

lock:
	signoff lock

# The same on release 2.2.1's patched copy, with the pause checks
.PHONY: function-eco
function-eco: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,mutants,coverage -j $(THREADS) --out build/ci/function_eco

# The same on release 2.2.2's patched copy, with the memory test reset
# bench, its bad case on release 2.2.1's copy and the planted fault that it
# must catch
.PHONY: function-eco2
function-eco2: eco2-source
	signoff run $(ECO2_CONFIG) --only design,bench,mutants,coverage,faults -j $(THREADS) --out build/ci/function_eco2
	$(MAKE) --no-print-directory bench-bist-reset bench-bist-reset-case

# The test command of CI. Every step runs; the last line counts them. The
# release rebuilds, and with them the ECOs' layouts, run outside it.
CI_STEPS = function function-eco function-eco2 ci-flow

.PHONY: ci
ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); result=FAILED; fi; \
		echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
