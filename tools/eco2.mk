# Recipes of the release 2.2.2 ECO on the routed database of release 2.2.1,
# included by the Makefile. The scripts are in eco/.

ECO2_DIR := build/eco2
ECO2_LOGS := $(ECO2_DIR)/logs
ECO2_SRC := $(ECO2_DIR)/src
ECO2_START := $(ECO_DIR)
ECO2_SPARES := releases/spares_2.2.1.csv
ECO2_PATCHES := eco/change.patch eco/fail_hold.patch
ECO2_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))")
ECO2_SCRIPTS := eco/fail_hold.tcl eco/trim.py eco/route.tcl eco/splice.py eco/finish.tcl flow/settings.tcl flow/spare_check.tcl $(ECO2_SPARES)

.PHONY: eco2-start eco2-source eco2-synth eco2-layout eco2-gds eco2-equivalence eco2 eco2-built

# Release 2.2.1's final layout, made by make eco and checked against its
# recorded checksum
eco2-start: eco
	@sha256sum --quiet -c releases/release_2.2.1.sha256 \
		|| { echo "the ECO's start $(ECO2_START) is not release 2.2.1's final layout"; exit 1; }
	@echo "the ECO's start is release 2.2.1's final layout"

eco2-source:
	@mkdir -p $(ECO2_LOGS)
	$(call run_stage,$(ECO2_SRC)/design.json,$(ECO2_PATCHES) eco/source.py design.json $(RTL) $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))") doc/specification.rst doc/interface.rst,\
		python3 eco/source.py $(foreach patch,$(ECO2_PATCHES),--patch $(patch)) --out $(ECO2_SRC),$(ECO2_LOGS)/source.log)

eco2-synth: eco2-source
	@mkdir -p $(ECO2_LOGS)
	$(call run_stage,$(ECO2_DIR)/synth/lahr_orb.v,$(ECO2_RTL) tools/synth.tcl $(FLOW_COMMON),THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(ECO2_DIR)/synth $(ECO2_RTL),$(ECO2_LOGS)/synth.log)

# Ties on the fail flops' gates, the trim of the reset nets that keep upper
# wires, the route of the changed nets in a scratch session, the splice and
# the final database
eco2-layout: eco2-start
	@mkdir -p $(ECO2_LOGS)
	$(call run_stage,$(ECO2_DIR)/final/lahr_orb.def,$(ECO2_START)/5_1_fill.odb $(ECO2_SCRIPTS),\
		ECO_START_DB=$(ECO2_START)/5_1_fill.odb ECO_DIR=$(ECO2_DIR) ECO_SPARES=$(ECO2_SPARES) $(LAYPNR) -threads $(THREADS) -exit eco/fail_hold.tcl && \
		python3 eco/trim.py --def $(ECO2_DIR)/eco_1_connected.def --trimmed $(ECO2_DIR)/trimmed_nets.txt --out $(ECO2_DIR)/eco_2_trimmed.def && \
		ECO_DIR=$(ECO2_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/route.tcl && \
		python3 eco/splice.py --placed $(ECO2_DIR)/eco_2_trimmed.def --routed $(ECO2_DIR)/eco_3_routed_scratch.def \
			--changed $(ECO2_DIR)/changed_nets.txt --out $(ECO2_DIR)/eco_4_spliced.def && \
		ECO_DIR=$(ECO2_DIR) ECO_RELEASE=2.2.2 ECO_SPARES_BEFORE=$(ECO2_SPARES) $(LAYPNR) -threads $(THREADS) -exit eco/finish.tcl,$(ECO2_LOGS)/layout.log)
	@grep -h "^fail \|changed nets:\|tie cells used:\|lost pins\|check_drc:\|spare table:" $(ECO2_LOGS)/layout.log
	@cp $(ECO_LOGS)/2_2_scan_stitch.log $(ECO2_LOGS)/2_2_scan_stitch.log

eco2-gds: eco2-layout
	@mkdir -p $(ECO2_LOGS)
	$(call run_stage,$(ECO2_DIR)/final/lahr_orb.gds,$(ECO2_DIR)/final/lahr_orb.def flow/settings.tcl flow/gds_fixed_stamps.py,$(call merge_gds,$(ECO2_DIR)/final),$(ECO2_LOGS)/gds.log)

# The routed netlist against the synthesized copy with both changes, scan
# held off; and a copy of it with an inverter at one output port, which must
# be found to differ. Release 2.2.1's routed netlist against the same copy
# ran out of the checker's budget undecided, so it is no bad case.
ECO2_EQ_DIR = $(realpath build)/eco2/eqcheck

# eco2_equivalence NAME, CANDIDATE: the check of CANDIDATE against the
# synthesized copy, in ECO2_EQ_DIR/NAME
define eco2_equivalence
rm -rf $(ECO2_EQ_DIR)/$(1) && mkdir -p $(ECO2_EQ_DIR)/$(1)/in
python3 tools/eqcheck_netlist.py $(ECO2_DIR)/synth/lahr_orb.v $(ECO2_EQ_DIR)/$(1)/in/golden.v scan_out
python3 tools/eqcheck_netlist.py $(2) $(ECO2_EQ_DIR)/$(1)/in/lahr_orb.v scan_out
{ echo "input_paths:"; \
  echo "  - ['in/golden.v']"; \
  echo "  - ['in/lahr_orb.v']"; \
  echo "verilog_design1_top: 'lahr_orb'"; \
  echo "verilog_design2_top: 'lahr_orb'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: false"; \
  echo "clock: ['clk', 'apb_clk', 'tdr_tck']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, apb_rst_n: 0, tdr_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(ECO2_EQ_DIR)/$(1)/job.yaml
endef

eco2-equivalence: eco2-synth eco2-layout
	@$(call eco2_equivalence,copy,$(ECO2_DIR)/final/lahr_orb.v)
	@cd $(ECO2_EQ_DIR)/copy && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "wall $$(( $$(date +%s) - start )) s" >> eqcheck.log; cp eqcheck.log $(CURDIR)/$(ECO2_LOGS)/eqcheck.log; \
		grep -E "Verdict|wall" eqcheck.log; exit $$status
	@python3 eco/port_inverter.py $(ECO2_DIR)/final/lahr_orb.v $(ECO2_DIR)/final_inverted.v --port $(ECO_EQ_PORT)
	@$(call eco2_equivalence,inverted,$(ECO2_DIR)/final_inverted.v)
	@cd $(ECO2_EQ_DIR)/inverted && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "wall $$(( $$(date +%s) - start )) s" >> eqcheck.log; cp eqcheck.log $(CURDIR)/$(ECO2_LOGS)/eqcheck_inverted.log; \
		if [ $$status = 1 ]; then grep -E "Verdict" eqcheck.log | sed 's/$$/ (inverter at $(ECO_EQ_PORT), as expected)/'; \
		else grep -E "Verdict|wall" eqcheck.log; echo "the netlist with an inverter at $(ECO_EQ_PORT) was not found to differ"; exit 1; fi

# What changed, from the DEFs before and after, must be what the ECO script
# lists, and M6 to M9 with the vias above M5 must be as they were, each with
# the bad case of release 2.2.1's ECO
ECO2_CASES = $(ECO2_DIR)/cases
eco2: eco2-synth eco2-gds eco2-equivalence
	python3 eco/def_diff.py $(ECO2_START)/final/lahr_orb.def $(ECO2_DIR)/final/lahr_orb.def \
		--json $(ECO2_DIR)/def_diff.json --report $(ECO2_DIR)/def_diff.txt > $(ECO2_LOGS)/def_diff.log 2>&1 \
		|| { tail $(ECO2_LOGS)/def_diff.log; exit 1; }
	python3 eco/check_changes.py --diff $(ECO2_DIR)/def_diff.json --eco $(ECO2_DIR)
	python3 eco/upper_layers.py $(ECO2_START)/final/lahr_orb.def $(ECO2_DIR)/final/lahr_orb.def
	@cmp -s $(ECO2_DIR)/spares.csv releases/spares_2.2.2.csv || { diff $(ECO2_DIR)/spares.csv releases/spares_2.2.2.csv | head -5; \
		echo "the ECO's spare table is not releases/spares_2.2.2.csv"; exit 1; }
	@echo "spare table: $$(grep -c ',eco$$' $(ECO2_DIR)/spares.csv) spares used, as releases/spares_2.2.2.csv lists them"
	@rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)/lists && \
	cp $(ECO2_DIR)/trimmed_nets.txt $(ECO2_CASES)/lists/ && \
	awk 'BEGIN { FS = "\t" } !dropped { dropped = 1; next } { print }' $(ECO2_DIR)/changed_nets.txt > $(ECO2_CASES)/lists/changed_nets.txt; \
	if python3 eco/check_changes.py --diff $(ECO2_DIR)/def_diff.json --eco $(ECO2_CASES)/lists > $(ECO2_LOGS)/check_changes_case.log 2>&1; then \
		echo "the change check passed a list with one changed net left out"; exit 1; \
	else grep "^FAIL" $(ECO2_LOGS)/check_changes_case.log | sed 's/$$/ (bad case, as expected)/'; fi
	@python3 eco/move_wire.py $(ECO2_DIR)/final/lahr_orb.def $(ECO2_CASES)/moved_m6.def --layer M6 --by 36; \
	if python3 eco/upper_layers.py $(ECO2_START)/final/lahr_orb.def $(ECO2_CASES)/moved_m6.def > $(ECO2_LOGS)/upper_layers_case.log 2>&1; then \
		echo "the frozen layer comparison passed a DEF with an M6 wire moved"; exit 1; \
	else grep "^FAIL" $(ECO2_LOGS)/upper_layers_case.log | sed 's/$$/ (bad case, as expected)/'; fi
	$(PYTHON_EXE) eco/picture.py --def $(ECO2_DIR)/final/lahr_orb.def --diff $(ECO2_DIR)/def_diff.json \
		--changed $(ECO2_DIR)/changed_nets.txt --spares $(ECO2_DIR)/spares_used.txt --out $(ECO2_DIR)/lahr_orb_eco.png

# The checks of the ECO run in a second make whose build folder is the ECO's,
# on what make eco2 has built
eco2-built:
	@for file in $(ECO2_DIR)/5_1_fill.odb $(ECO2_DIR)/final/lahr_orb.def $(ECO2_DIR)/final/lahr_orb.gds $(ECO2_DIR)/synth/lahr_orb.v $(ECO2_SRC)/design.json; do \
		test -f $$file || { echo "$$file is missing: make eco2 first"; exit 1; }; done
