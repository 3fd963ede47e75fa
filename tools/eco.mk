# Recipes of the release 2.2.1 ECO on the routed database of release 2.2,
# included by the Makefile. The scripts are in eco/.

ECO_DIR := build/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_SRC := $(ECO_DIR)/src
ECO_START := build/release-2.2/src/build/lahr_orb
ECO_SPARES := releases/spares_2.2.csv
ECO_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
ECO_SCRIPTS := eco/edit.tcl eco/trim.py eco/route.tcl eco/splice.py eco/finish.tcl flow/settings.tcl flow/spare_check.tcl $(ECO_SPARES)

.PHONY: eco-start eco-source eco-synth eco-layout eco-gds eco-equivalence eco eco-built

# Release 2.2's final layout, rebuilt from its own commit and checked against
# its recorded checksum. A release rebuild of 2.2.1 hands in the start that
# its outer make has rebuilt and checks it again here.
ifeq ($(origin ECO_START),command line)
eco-start:
	@cd $(ECO_START)/../.. && sha256sum --quiet -c $(CURDIR)/releases/release_2.2.sha256 \
		|| { echo "the ECO's start $(ECO_START) is not release 2.2's final layout"; exit 1; }
	@echo "the ECO's start is release 2.2's final layout"
else
eco-start: release-2.2
endif

eco-source:
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_SRC)/design.json,eco/change.patch eco/source.py design.json $(RTL) $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))") doc/specification.rst doc/interface.rst,\
		python3 eco/source.py --patch eco/change.patch --out $(ECO_SRC),$(ECO_LOGS)/source.log)

eco-synth: eco-source
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/synth/lahr_orb.v,$(ECO_RTL) tools/synth.tcl $(FLOW_COMMON),THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(ECO_DIR)/synth $(ECO_RTL),$(ECO_LOGS)/synth.log)

# Connections on the spares, the trim of a net that keeps its upper wires,
# the route of the changed nets in a scratch session, the splice and the
# final database
eco-layout: eco-start
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/final/lahr_orb.def,$(ECO_START)/5_1_fill.odb $(ECO_SCRIPTS),\
		ECO_START_DB=$(ECO_START)/5_1_fill.odb ECO_DIR=$(ECO_DIR) ECO_SPARES=$(ECO_SPARES) $(LAYPNR) -threads $(THREADS) -exit eco/edit.tcl && \
		python3 eco/trim.py --def $(ECO_DIR)/eco_1_connected.def --trimmed $(ECO_DIR)/trimmed_nets.txt --out $(ECO_DIR)/eco_2_trimmed.def && \
		ECO_DIR=$(ECO_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/route.tcl && \
		python3 eco/splice.py --placed $(ECO_DIR)/eco_2_trimmed.def --routed $(ECO_DIR)/eco_3_routed_scratch.def \
			--changed $(ECO_DIR)/changed_nets.txt --out $(ECO_DIR)/eco_4_spliced.def && \
		ECO_DIR=$(ECO_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/finish.tcl,$(ECO_LOGS)/layout.log)
	@grep -h "request field:\|pause:\|changed nets:\|spares used:\|lost pins\|check_drc:" $(ECO_LOGS)/layout.log
	@cp $(ECO_START)/logs/2_2_scan_stitch.log $(ECO_LOGS)/2_2_scan_stitch.log

eco-gds: eco-layout
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/final/lahr_orb.gds,$(ECO_DIR)/final/lahr_orb.def flow/settings.tcl flow/gds_fixed_stamps.py,$(call merge_gds,$(ECO_DIR)/final),$(ECO_LOGS)/gds.log)

# The routed netlist of the ECO against the synthesized patched copy, scan
# held off; and a copy of it with an inverter at one output port, which must
# be found to differ
ECO_EQ_DIR = $(realpath build)/eco/eqcheck

ECO_EQ_PORT := link_credit_init

# eco_equivalence NAME, CANDIDATE: the check of CANDIDATE against the
# synthesized copy, in ECO_EQ_DIR/NAME
define eco_equivalence
rm -rf $(ECO_EQ_DIR)/$(1) && mkdir -p $(ECO_EQ_DIR)/$(1)/in
python3 tools/eqcheck_netlist.py $(ECO_DIR)/synth/lahr_orb.v $(ECO_EQ_DIR)/$(1)/in/golden.v scan_out
python3 tools/eqcheck_netlist.py $(2) $(ECO_EQ_DIR)/$(1)/in/lahr_orb.v scan_out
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
  echo "report_json: 'report.json'"; } > $(ECO_EQ_DIR)/$(1)/job.yaml
endef

eco-equivalence: eco-synth eco-layout
	@$(call eco_equivalence,copy,$(ECO_DIR)/final/lahr_orb.v)
	@cd $(ECO_EQ_DIR)/copy && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "wall $$(( $$(date +%s) - start )) s" >> eqcheck.log; cp eqcheck.log $(CURDIR)/$(ECO_LOGS)/eqcheck.log; \
		grep -E "Verdict|wall" eqcheck.log; exit $$status
	@python3 eco/port_inverter.py $(ECO_DIR)/final/lahr_orb.v $(ECO_DIR)/final_inverted.v --port $(ECO_EQ_PORT)
	@$(call eco_equivalence,inverted,$(ECO_DIR)/final_inverted.v)
	@cd $(ECO_EQ_DIR)/inverted && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "wall $$(( $$(date +%s) - start )) s" >> eqcheck.log; cp eqcheck.log $(CURDIR)/$(ECO_LOGS)/eqcheck_inverted.log; \
		if [ $$status = 1 ]; then grep -E "Verdict" eqcheck.log | sed 's/$$/ (inverter at $(ECO_EQ_PORT), as expected)/'; \
		else grep -E "Verdict|wall" eqcheck.log; echo "the netlist with an inverter at $(ECO_EQ_PORT) was not found to differ"; exit 1; fi

# What changed, from the DEFs before and after, must be what the ECO script
# lists, and M6 to M9 with the vias above M5 must be as they were. A change
# list with one changed net left out, and a DEF with one M6 wire moved by a
# track, must be refused.
ECO_CASES = $(ECO_DIR)/cases
eco: eco-synth eco-gds eco-equivalence
	python3 eco/def_diff.py $(ECO_START)/final/lahr_orb.def $(ECO_DIR)/final/lahr_orb.def \
		--json $(ECO_DIR)/def_diff.json --report $(ECO_DIR)/def_diff.txt > $(ECO_LOGS)/def_diff.log 2>&1 \
		|| { tail $(ECO_LOGS)/def_diff.log; exit 1; }
	python3 eco/check_changes.py --diff $(ECO_DIR)/def_diff.json --eco $(ECO_DIR)
	python3 eco/upper_layers.py $(ECO_START)/final/lahr_orb.def $(ECO_DIR)/final/lahr_orb.def
	@cmp -s $(ECO_DIR)/spares.csv releases/spares_2.2.1.csv || { diff $(ECO_DIR)/spares.csv releases/spares_2.2.1.csv | head -5; \
		echo "the ECO's spare table is not releases/spares_2.2.1.csv"; exit 1; }
	@echo "spare table: $$(grep -c ',eco$$' $(ECO_DIR)/spares.csv) spares used, as releases/spares_2.2.1.csv lists them"
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/lists && \
	cp $(ECO_DIR)/trimmed_nets.txt $(ECO_CASES)/lists/ && \
	awk 'BEGIN { FS = "\t" } $$2 != "new" && !dropped { dropped = 1; next } { print }' $(ECO_DIR)/changed_nets.txt > $(ECO_CASES)/lists/changed_nets.txt; \
	if python3 eco/check_changes.py --diff $(ECO_DIR)/def_diff.json --eco $(ECO_CASES)/lists > $(ECO_LOGS)/check_changes_case.log 2>&1; then \
		echo "the change check passed a list with one changed net left out"; exit 1; \
	else grep "^FAIL" $(ECO_LOGS)/check_changes_case.log | sed 's/$$/ (bad case, as expected)/'; fi
	@python3 eco/move_wire.py $(ECO_DIR)/final/lahr_orb.def $(ECO_CASES)/moved_m6.def --layer M6 --by 36; \
	if python3 eco/upper_layers.py $(ECO_START)/final/lahr_orb.def $(ECO_CASES)/moved_m6.def > $(ECO_LOGS)/upper_layers_case.log 2>&1; then \
		echo "the frozen layer comparison passed a DEF with an M6 wire moved"; exit 1; \
	else grep "^FAIL" $(ECO_LOGS)/upper_layers_case.log | sed 's/$$/ (bad case, as expected)/'; fi
	$(PYTHON_EXE) eco/picture.py --def $(ECO_DIR)/final/lahr_orb.def --diff $(ECO_DIR)/def_diff.json \
		--changed $(ECO_DIR)/changed_nets.txt --spares $(ECO_DIR)/spares_used.txt --out $(ECO_DIR)/lahr_orb_eco.png

# The checks of the ECO run in a second make whose build folder is the ECO's,
# on what make eco has built
eco-built:
	@for file in $(ECO_DIR)/5_1_fill.odb $(ECO_DIR)/final/lahr_orb.def $(ECO_DIR)/final/lahr_orb.gds $(ECO_DIR)/synth/lahr_orb.v $(ECO_SRC)/design.json; do \
		test -f $$file || { echo "$$file is missing: make eco first"; exit 1; }; done
