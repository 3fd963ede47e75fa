# Lahr-ORB build. Each stage is redone only when the content of its inputs
# changes; the recipes of the synthesis, layout and equivalence steps are in
# tools/flow.mk.

include tools/flow.mk
-include models/models.mk
-include tools/sim.mk

PLACED ?= 2_3_detail_place
LEGAL = $(if $(filter 2_3_%,$(PLACED)),--legal)

-include tools/checks.mk

.PHONY: synth floorplan place early check-floorplan check-cases check-reset equivalence picture drop ci-flow

synth: stage-synth

floorplan: stage-1_6_scan_swap stage-drop

place: stage-2_3_detail_place timing-func timing-mbist

drop: stage-drop

# Constraints and taps of the placed database in every mode
early: stage-$(PLACED)
	signoff run signoff/lahr_orb.toml --early $(BUILD)/$(PLACED).def --out build/flow/early -j $(THREADS)

# Floorplan and scan targets of the placed database and the flow settings
check-floorplan: stage-$(PLACED)
	python3 signoff/checks/floorplan_scan.py --build $(BUILD) --placed $(PLACED) $(LEGAL)

# The checker must refuse settings that break the plan
check-cases: stage-$(PLACED)
	@if python3 signoff/checks/floorplan_scan.py --build $(BUILD) --placed $(PLACED) \
		--settings tests/cases/floorplan_bad_settings.tcl > $(LOGS)/check_cases.log 2>&1; then \
		echo "floorplan check passed settings that break the plan"; exit 1; \
	else \
		grep -c "^FAIL" $(LOGS)/check_cases.log | sed 's/$$/ faults found in the bad settings, as expected/'; \
	fi

equivalence: equivalence-run

# Reset ports act only on their synchronizers (review S5), on the
# placed netlist and, expected to fail, on a netlist that gates a ready output
# with a synchronizer stage
check-reset: stage-$(PLACED)
	RESET_NETLIST=$(BUILD)/$(PLACED).v sta -no_splash -exit signoff/checks/reset_reach.tcl > $(LOGS)/reset_reach.log 2>&1 \
		|| { grep FAIL $(LOGS)/reset_reach.log; exit 1; }
	@tail -2 $(LOGS)/reset_reach.log
	@if RESET_NETLIST=tests/cases/reset_reach_bad.v sta -no_splash -exit signoff/checks/reset_reach.tcl > $(LOGS)/reset_reach_case.log 2>&1; then \
		echo "reset reach check passed a netlist that gates ready with the reset"; exit 1; \
	else grep "^FAIL" $(LOGS)/reset_reach_case.log | sed 's/$$/ (bad case, as expected)/'; fi

# The viewer draws standard cells only at a fine scale, so the picture is
# drawn large and then reduced
picture: stage-$(PLACED)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PLACED) openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(BUILD)/lahr_orb_placed_full.png -resize 960x -colors 32 $(BUILD)/lahr_orb_placed.png
	@ls -l $(BUILD)/lahr_orb_placed.png

# What CI runs: the flow through global placement and chain stitching, then
# equivalence, the early sign-off and the floorplan check
ci-flow:
	$(MAKE) PLACED=2_2_scan_stitch EQ_STAGE=2_2_scan_stitch check-constraints check-floorplan check-cases check-reset check-scan check-reset-x equivalence early

# Function checks of every landing: the lock, design.json, every bench run on
# the RTL and the mutants
.PHONY: function
function:
	signoff run signoff/lahr_orb.toml --only lock,design,bench,mutants -j $(THREADS) --out build/ci/function

# The test command of CI. Every step runs; the last line counts them.
CI_STEPS = function ci-flow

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
