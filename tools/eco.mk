# Recipes of the release 1.1 ECO on the routed database of release 1.0,
# included by the Makefile. The scripts are in eco/.

ECO_DIR := build/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_SRC := $(ECO_DIR)/src
ECO_START := build/lahr_orb
ECO_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
ECO_SCRIPTS := eco/edit.tcl eco/route.tcl eco/splice.py eco/finish.tcl flow/settings.tcl

# Release 1.0's final layout, rebuilt from the frozen files, must be the
# released one byte for byte
.PHONY: eco-start eco-source eco-synth eco-layout eco-gds eco eco-built
eco-start: gds
	@sha256sum -c eco/release_1.0_final_def.sha256 || { echo "the rebuilt start layout is not release 1.0's"; exit 1; }

eco-source:
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_SRC)/design.json,eco/change.patch eco/source.py design.json $(RTL) $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))") doc/specification.rst doc/integration.rst,\
		python3 eco/source.py --patch eco/change.patch --out $(ECO_SRC),$(ECO_LOGS)/source.log)

eco-synth: eco-source
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/synth/lahr_orb.v,$(ECO_RTL) tools/synth.tcl $(FLOW_COMMON),$(GATESYN) tools/synth.tcl $(ECO_DIR)/synth $(ECO_RTL),$(ECO_LOGS)/synth.log)

eco-layout: eco-start
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/final/lahr_orb.def,$(ECO_START)/final/lahr_orb.def $(ECO_SCRIPTS),\
		ECO_START_DB=$(ECO_START)/5_1_fill.odb ECO_DIR=$(ECO_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/edit.tcl && \
		ECO_DIR=$(ECO_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/route.tcl && \
		python3 eco/splice.py --placed $(ECO_DIR)/eco_1_placed.def --routed $(ECO_DIR)/eco_2_routed_scratch.def \
			--changed $(ECO_DIR)/changed_nets.txt --out $(ECO_DIR)/eco_3_spliced.def && \
		ECO_DIR=$(ECO_DIR) $(LAYPNR) -threads $(THREADS) -exit eco/finish.tcl,$(ECO_LOGS)/layout.log)
	@cp $(ECO_START)/logs/2_2_scan_stitch.log $(ECO_LOGS)/2_2_scan_stitch.log

eco-gds: eco-layout
	@mkdir -p $(ECO_LOGS)
	$(call run_stage,$(ECO_DIR)/final/lahr_orb.gds,$(ECO_DIR)/final/lahr_orb.def flow/settings.tcl flow/gds_fixed_stamps.py,$(call merge_gds,$(ECO_DIR)/final),$(ECO_LOGS)/gds.log)

# What changed, from the DEFs before and after, must be what the ECO script
# lists, and a list with one changed net left out must be refused
eco: eco-synth eco-gds
	python3 eco/def_diff.py $(ECO_START)/final/lahr_orb.def $(ECO_DIR)/final/lahr_orb.def \
		--json $(ECO_DIR)/def_diff.json --report $(ECO_DIR)/def_diff.txt > $(ECO_LOGS)/def_diff.log 2>&1 \
		|| { tail $(ECO_LOGS)/def_diff.log; exit 1; }
	python3 eco/check_changes.py --diff $(ECO_DIR)/def_diff.json --eco $(ECO_DIR)
	@rm -rf $(ECO_DIR)/bad_lists && mkdir -p $(ECO_DIR)/bad_lists && \
	cp $(ECO_DIR)/new_cells.txt $(ECO_DIR)/removed_cells.txt $(ECO_DIR)/removed_nets.txt $(ECO_DIR)/bad_lists/ && \
	sed 1d $(ECO_DIR)/changed_nets.txt > $(ECO_DIR)/bad_lists/changed_nets.txt; \
	if python3 eco/check_changes.py --diff $(ECO_DIR)/def_diff.json --eco $(ECO_DIR)/bad_lists > $(ECO_LOGS)/check_changes_case.log 2>&1; then \
		echo "the change check passed a list with one changed net left out"; exit 1; \
	else grep "^FAIL" $(ECO_LOGS)/check_changes_case.log | sed 's/$$/ (bad case, as expected)/'; fi
	python3 eco/picture.py --def $(ECO_DIR)/final/lahr_orb.def --diff $(ECO_DIR)/def_diff.json \
		--changed $(ECO_DIR)/changed_nets.txt --out $(ECO_DIR)/lahr_orb_eco.png

# The checks of the ECO run in a second make whose build folder is the ECO's,
# on what make eco has built
eco-built:
	@for file in $(ECO_DIR)/5_1_fill.odb $(ECO_DIR)/final/lahr_orb.def $(ECO_DIR)/final/lahr_orb.gds $(ECO_DIR)/synth/lahr_orb.v $(ECO_SRC)/design.json; do \
		test -f $$file || { echo "$$file is missing: make eco first"; exit 1; }; done
