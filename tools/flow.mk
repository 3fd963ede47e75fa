# Recipes of the synthesis, layout and equivalence steps, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
# The layout tool under a neutral name, for the fragments outside tools/
LAYOUT_TOOL = $(LAYPNR)
EQCHECK ?= eqcheck
THREADS ?= 8

BUILD := build/lahr_orb
LOGS := $(BUILD)/logs
DESIGN_JSON ?= design.json
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
# The layout scripts find the databases here
export FLOW_BUILD_DIR = $(BUILD)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(filter-out sdc/lahr_orb_func.sdc sdc/lahr_orb_mbist.sdc sdc/lahr_orb_shift.sdc,$(wildcard sdc/*.sdc))

# run_stage OUTPUT, INPUTS, COMMAND, LOG: runs COMMAND only when the content of
# INPUTS differs from the last good run, which leaves its sum in OUTPUT.inputs.
# The log ends with the wall time of the step.
define run_stage
	@mkdir -p $(dir $(1)) $(LOGS)
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$sum" ]; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1).inputs; start=$$(date +%s); \
		echo "$(notdir $(1)): running, log in $(4)"; \
		( $(3) ) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
		echo "wall $$(( $$(date +%s) - start )) s" >> $(4); \
		echo "$$sum" > $(1).inputs; tail -1 $(4); \
	fi
endef

# One layout stage: NAME of the script in flow/, database before, database
# after, and any further inputs
define layout_stage
.PHONY: stage-$(3)
stage-$(3): stage-$(2)
	$$(call run_stage,$(BUILD)/$(3).odb,$(BUILD)/$(2).odb flow/$(1).tcl $(FLOW_COMMON) $(4),$(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl,$(LOGS)/$(3).log)
endef

.PHONY: stage-synth
stage-synth:
	$(call run_stage,$(BUILD)/synth/lahr_orb.v,$(RTL) design.json tools/synth.tcl $(FLOW_COMMON),THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(BUILD)/synth $(RTL),$(LOGS)/synth.log)

.PHONY: stage-1_1_floorplan
stage-1_1_floorplan: stage-synth
	$(call run_stage,$(BUILD)/1_1_floorplan.odb,$(BUILD)/synth/lahr_orb.v flow/floorplan.tcl $(FLOORPLAN_HOOK) $(FLOW_COMMON),$(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl,$(LOGS)/1_1_floorplan.log)

$(eval $(call layout_stage,macros,1_1_floorplan,1_2_macros))
$(eval $(call layout_stage,pins,1_2_macros,1_3_pins,$(wildcard flow/pins_*.txt)))
$(eval $(call layout_stage,grid,1_3_pins,1_4_grid))
$(eval $(call layout_stage,taps,1_4_grid,1_5_taps))
$(eval $(call layout_stage,scan_swap,1_5_taps,1_6_scan_swap))
$(eval $(call layout_stage,global_place,1_6_scan_swap,2_1_global_place))
$(eval $(call layout_stage,scan_stitch,2_1_global_place,2_2_scan_stitch))
# Spare groups after the chains, checked by name after every later stage
$(eval $(call layout_stage,spares,2_2_scan_stitch,2_2_spares,flow/spare_check.tcl))
$(eval $(call layout_stage,detail_place,2_2_spares,2_3_detail_place,flow/register_gates.tcl flow/spare_check.tcl))
# The tree builder's own options come from a hook
export CTS_HOOK := tools/hooks/cts.tcl
export FLOORPLAN_HOOK := tools/hooks/floorplan.tcl
export REPORT_HOOK := tools/hooks/report.tcl
$(eval $(call layout_stage,cts,2_3_detail_place,3_1_cts,flow/clock_report.tcl flow/clock_check.tcl flow/register_gates.tcl $(CTS_HOOK) flow/spare_check.tcl))
$(eval $(call layout_stage,repair,3_1_cts,3_2_repair,flow/spare_check.tcl))
$(eval $(call layout_stage,global_route,3_2_repair,4_1_global_route,flow/spare_check.tcl))
$(eval $(call layout_stage,detail_route,4_1_global_route,4_2_detail_route,flow/spare_check.tcl))
$(eval $(call layout_stage,route_repair,4_2_detail_route,4_3_route_repair,flow/route_mend.tcl flow/spare_check.tcl))
$(eval $(call layout_stage,fill,4_3_route_repair,5_1_fill,flow/spare_check.tcl))

# Hand-off views of the final database: abstract, parasitics and one timing
# model a corner, each corner in a session of its own
FINAL_VIEWS = $(BUILD)/final
.PHONY: view-abstract
FINAL_STAGE ?= stage-5_1_fill
view-abstract: $(FINAL_STAGE)
	$(call run_stage,$(FINAL_VIEWS)/lahr_orb.spef,$(BUILD)/5_1_fill.odb flow/abstract.tcl $(FLOW_COMMON),$(LAYPNR) -threads $(THREADS) -exit flow/abstract.tcl,$(LOGS)/abstract.log)

define view_liberty
.PHONY: view-liberty-$(1)-$(2)
view-liberty-$(1)-$(2): view-abstract
	$$(call run_stage,$(FINAL_VIEWS)/lahr_orb_$(1)_$(2).lib,$(FINAL_VIEWS)/lahr_orb.spef flow/timing_model.tcl tools/hooks/timing_model.tcl $(FLOW_COMMON) sdc/lahr_orb_$(1).sdc,VIEW_MODE=$(1) VIEW_CORNER=$(2) TIMING_MODEL_HOOK=tools/hooks/timing_model.tcl $(LAYPNR) -threads 4 -exit flow/timing_model.tcl,$(LOGS)/timing_model_$(1)_$(2).log)
endef
$(foreach mode,func mbist shift,$(foreach corner,SS FF,$(eval $(call view_liberty,$(mode),$(corner)))))

# Static drop of the grid at the floorplan
.PHONY: stage-drop
stage-drop: stage-1_4_grid
	$(call run_stage,$(BUILD)/drop_1_4_grid.VDD.csv,$(BUILD)/1_4_grid.odb flow/drop.tcl $(FLOW_COMMON),DROP_STAGE=1_4_grid $(LAYPNR) -threads $(THREADS) -exit flow/drop.tcl,$(LOGS)/drop.log)
	@grep "Percentage drop" $(LOGS)/drop.log

# Timing of a stage in a sign-off mode: make timing-MODE [TIMING_STAGE=...]
TIMING_STAGE ?= 2_3_detail_place
timing-%: stage-$(TIMING_STAGE)
	@for corner in SS FF; do \
		REPORT_STAGE=$(TIMING_STAGE) REPORT_MODE=$* REPORT_CORNER=$$corner $(LAYPNR) -threads $(THREADS) -exit flow/report.tcl \
			> $(LOGS)/timing_$*_$$corner.log 2>&1 || { tail $(LOGS)/timing_$*_$$corner.log; exit 1; }; \
		grep "setup WNS" $(LOGS)/timing_$*_$$corner.log; \
	done

# The clock tree stage's figures and checks again on its saved database, and
# with settings that the checks must refuse
.PHONY: check-clock-tree
check-clock-tree: stage-3_1_cts
	@mkdir -p $(LOGS)
	$(LAYPNR) -threads $(THREADS) -exit flow/check_clock_tree.tcl > $(LOGS)/check_clock_tree.log 2>&1 \
		|| { grep "^FAIL" $(LOGS)/check_clock_tree.log; exit 1; }
	@grep "clock tree checks" $(LOGS)/check_clock_tree.log
	@if FLOW_SETTINGS_CASE=tests/cases/clock_tree_bad_settings.tcl $(LAYPNR) -threads $(THREADS) -exit flow/check_clock_tree.tcl \
		> $(LOGS)/check_clock_tree_case.log 2>&1; then \
		echo "clock tree checks passed settings that they must refuse"; exit 1; \
	else grep "^FAIL" $(LOGS)/check_clock_tree_case.log | sed 's/$$/ (bad settings, as expected)/'; fi

# One register gate before table line 5 in copies of the placed database
# (tests/cases/register_gate.tcl): the clock tree stage must pass with an
# early enable and stop with a late one, and the gated hold report must fail
# when the gate is held off
CASES = $(BUILD)/cases
.PHONY: register-gate-cases
register-gate-cases: stage-2_3_detail_place
	@mkdir -p $(LOGS)
	@for enable in early late off; do \
		CASE_STAGE=2_3_detail_place CASE_ENABLE=$$enable CASE_OUT=$(CASES)/$$enable \
			$(LAYPNR) -threads $(THREADS) -exit tests/cases/register_gate.tcl > $(LOGS)/case_$$enable.log 2>&1 \
			|| { tail -3 $(LOGS)/case_$$enable.log; exit 1; }; \
	done
	FLOW_BUILD_DIR=$(CASES)/early $(LAYPNR) -threads $(THREADS) -exit flow/cts.tcl > $(LOGS)/case_early_cts.log 2>&1 \
		|| { grep "^FAIL" $(LOGS)/case_early_cts.log; exit 1; }
	@grep "clock tree checks" $(LOGS)/case_early_cts.log
	@if FLOW_BUILD_DIR=$(CASES)/late $(LAYPNR) -threads $(THREADS) -exit flow/cts.tcl > $(LOGS)/case_late_cts.log 2>&1; then \
		echo "clock tree stage passed a late register gate enable"; exit 1; \
	else grep "^FAIL" $(LOGS)/case_late_cts.log | sed 's/$$/ (late enable, as expected)/'; fi
	@if REPORT_STAGE=2_3_detail_place REPORT_MODE=func REPORT_CORNER=FF REPORT_GATED=1 FLOW_BUILD_DIR=$(CASES)/off \
		$(LAYPNR) -threads $(THREADS) -exit flow/report.tcl > $(LOGS)/case_off_hold.log 2>&1; then \
		echo "gated hold report passed untimed gated flops"; exit 1; \
	else grep "gated hold" $(LOGS)/case_off_hold.log | tail -1 | sed 's/$$/ (held off, as expected)/'; fi

# Hold at FF between gated and ungated flops in every mode, on the final
# database unless told
GATED_STAGE ?= 5_1_fill
.PHONY: gated-hold
gated-hold: stage-$(GATED_STAGE)
	@mkdir -p $(LOGS)
	@for mode in func mbist shift; do \
		REPORT_STAGE=$(GATED_STAGE) REPORT_MODE=$$mode REPORT_CORNER=FF REPORT_GATED=1 \
			$(LAYPNR) -threads $(THREADS) -exit flow/report.tcl > $(LOGS)/gated_hold_$$mode.log 2>&1 \
			|| { tail -3 $(LOGS)/gated_hold_$$mode.log; exit 1; }; \
		grep "gated hold" $(LOGS)/gated_hold_$$mode.log; \
	done

# The flow stops at a constraint that names nothing, as the layout tool
# reports it when the stitched design reads the constraints. Unconstrained
# endpoints, supply pins and macros are checked inside the stitching stage.
.PHONY: check-constraints
check-constraints: stage-2_2_scan_stitch
	@if grep -E "STA-(0349|0350|0351|0352|0353|0354|0355|0356|0363|0366|0471|3294)" $(LOGS)/2_2_scan_stitch.log; then \
		echo "constraints that match nothing"; exit 1; else echo "constraints: every object found"; fi

# Equivalence of the last netlist of the flow with the RTL, scan held off.
# The checker refuses paths through links and inputs in its own folder.
EQ_STAGE ?= 2_3_detail_place
EQ_DIR = $(realpath build)/lahr_orb/eqcheck
EQ_LIBS = $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh)

.PHONY: equivalence-run
equivalence-run: stage-$(EQ_STAGE)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top lahr_orb \
		$(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL) > $(LOGS)/eqcheck_ref.log 2>&1
	python3 tools/eqcheck_netlist.py $(BUILD)/$(EQ_STAGE).v $(EQ_DIR)/in/lahr_orb.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/lahr_orb.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'lahr_orb'"; \
	   echo "verilog_design2_top: 'lahr_orb'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'apb_clk', 'tdr_tck']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0, apb_rst_n: 0, tdr_rst_n: 0}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "wall $$(( $$(date +%s) - start )) s" >> eqcheck.log; cp eqcheck.log $(CURDIR)/$(LOGS)/eqcheck.log; \
		grep -E "Verdict|wall" eqcheck.log; exit $$status

comma := ,
