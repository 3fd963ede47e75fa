# Block abstract read back against the plan, the GDS and the netlist, and the
# scan chain file of the final netlist

ABSTRACT_DIR = $(VIEWS_BUILD)/abstract
ABSTRACT_CHAINS = $(VIEWS_FINAL)/lahr_orb_scan_chains.txt
ABSTRACT_STITCH_LOG ?= $(LOGS)/2_2_scan_stitch.log
# The grade takes release 1.1's place on the chip, so every pin shape of its
# abstract, the M9 supply straps included, must be where release 1.1's final
# DEF (rebuilt from its own commit by make release-1.1) has it.
ABSTRACT_RELEASE_DEF ?= $(RELEASE_1.1_DEF)
ABSTRACT_CHECK = python3 signoff/checks/abstract_ports.py --def $(VIEWS_FINAL)/lahr_orb.def \
	--netlist $(VIEWS_FINAL)/lahr_orb.v --gds $(VIEWS_FINAL)/lahr_orb.gds --layer-map $(VIEWS_FINAL)/lahr_orb.lyt \
	$(if $(ABSTRACT_RELEASE_DEF),--release-def $(ABSTRACT_RELEASE_DEF))

# Bad abstracts: one pin moved to another edge, one moved to another layer,
# one pin left out, the M9 obstruction closed over the supply straps by a
# rectangle of the whole die, and one pin moved by a track along its own edge
# (in its plan, but not where release 1.1 has it)
ABSTRACT_EDIT_edge := /^  PIN test_mode$$/,/^  END test_mode$$/{s/LAYER M4/LAYER M5/;s/RECT .*/RECT  200.016 0 200.04 0.084 ;/}
ABSTRACT_EXPECT_edge := pin test_mode: on the south edge, planned west
ABSTRACT_EDIT_layer := /^  PIN tdr_tdo$$/,/^  END tdr_tdo$$/s/LAYER M4/LAYER M3/
ABSTRACT_EXPECT_layer := pin tdr_tdo: on M3, planned M4
ABSTRACT_EDIT_ports := /^  PIN scan_out\[19\]$$/,/^  END scan_out\[19\]$$/d
ABSTRACT_EXPECT_ports := in the netlist and not the abstract, such as scan_out[19]
ABSTRACT_EDIT_buried := /^    LAYER M9 ;$$/a\     RECT  0 0 288.36 73.71 ;
ABSTRACT_EXPECT_buried := 53 pin shapes of 2 pins inside an obstruction of their own layer (M9 53)
ABSTRACT_EDIT_moved := /^  PIN apb_enable$$/,/^  END apb_enable$$/s/RECT .*/RECT  0 19.152 0.084 19.176 ;/
ABSTRACT_EXPECT_moved := pin apb_enable: not where the release has it

# abstract_case NAME: the check must fail on the abstract edited by
# ABSTRACT_EDIT_NAME, and for the reason ABSTRACT_EXPECT_NAME gives
define abstract_case
sed '$(ABSTRACT_EDIT_$(1))' $(VIEWS_FINAL)/lahr_orb.lef > $(ABSTRACT_DIR)/cases/$(1).lef; \
if cmp -s $(VIEWS_FINAL)/lahr_orb.lef $(ABSTRACT_DIR)/cases/$(1).lef; then echo "abstract $(1) case: the edit changed nothing"; exit 1; fi; \
if $(ABSTRACT_CHECK) --lef $(ABSTRACT_DIR)/cases/$(1).lef --dump $(ABSTRACT_DIR)/cases/$(1)_readback.txt \
	> $(ABSTRACT_DIR)/cases/$(1).txt 2>&1; then echo "abstract check passed the $(1) case"; exit 1; fi; \
grep -qF '$(ABSTRACT_EXPECT_$(1))' $(ABSTRACT_DIR)/cases/$(1).txt || \
	{ cat $(ABSTRACT_DIR)/cases/$(1).txt; echo "abstract $(1) case failed for another reason"; exit 1; }; \
grep '^FAIL' $(ABSTRACT_DIR)/cases/$(1).txt | sed 's/$$/ ($(1) case, as expected)/'
endef

.PHONY: views-abstract views-abstract-check views-chains views-chains-cases
VIEWS_TARGETS += views-abstract
views-abstract: views-abstract-check views-chains views-chains-cases

views-abstract-check: $(VIEWS_DEPS)
	@mkdir -p $(ABSTRACT_DIR)/cases
	@start=$$(date +%s); \
	$(ABSTRACT_CHECK) --lef $(VIEWS_FINAL)/lahr_orb.lef --dump $(ABSTRACT_DIR)/readback.txt \
		> $(ABSTRACT_DIR)/abstract_ports.txt 2>&1; code=$$?; \
	cat $(ABSTRACT_DIR)/abstract_ports.txt; \
	echo "abstract read-back of $(VIEWS_FINAL)/lahr_orb.lef: exit $$code, $$(( $$(date +%s) - start )) s"; \
	[ $$code = 0 ]
	@start=$$(date +%s); \
	$(call abstract_case,edge); \
	$(call abstract_case,layer); \
	$(call abstract_case,ports); \
	$(call abstract_case,buried); \
	$(if $(ABSTRACT_RELEASE_DEF),$(call abstract_case,moved);) \
	echo "abstract bad cases: edge, layer, ports, buried$(if $(ABSTRACT_RELEASE_DEF), and moved) failed as expected, $$(( $$(date +%s) - start )) s"

# The chain file, its read-back, and the broken netlist of the scan check,
# on which both the writer and the read-back must fail. CHAIN_MACROS_IDLE
# states in the file that the macros are idle in test mode, which the scan
# check of the same netlist requires. The final netlist holds the spares of
# the build's spare table; CHAIN_SPARES= empties it for a final folder of a
# release without spares.
CHAIN_MACROS_IDLE ?= 1
CHAIN_SPARES ?= $(SPARES)
CHAIN_SPARE_OPTION = $(call spare_option,$(CHAIN_SPARES))
views-chains: $(VIEWS_DEPS)
	@mkdir -p $(ABSTRACT_DIR)/broken
	@rm -f $(ABSTRACT_CHAINS); start=$$(date +%s); \
	python3 views/write_chains.py --netlist $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_SPARE_OPTION) \
		$(if $(ABSTRACT_STITCH_LOG),--stitch-log $(ABSTRACT_STITCH_LOG)) $(if $(CHAIN_MACROS_IDLE),--macros-idle) --out $(ABSTRACT_CHAINS) \
		> $(ABSTRACT_DIR)/write_chains.txt 2>&1; code=$$?; \
	cat $(ABSTRACT_DIR)/write_chains.txt; \
	python3 signoff/checks/chain_file.py $(ABSTRACT_CHAINS) $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_SPARE_OPTION) \
		> $(ABSTRACT_DIR)/chain_file.txt 2>&1; check=$$?; \
	cat $(ABSTRACT_DIR)/chain_file.txt; \
	echo "chain file: writer exit $$code, read-back exit $$check, $$(( $$(date +%s) - start )) s"; \
	[ $$code = 0 ] && [ $$check = 0 ]
	@start=$$(date +%s); \
	sed "$(SCAN_BROKEN_EDIT)" $(VIEWS_FINAL)/lahr_orb.v > $(ABSTRACT_DIR)/broken/lahr_orb.v; \
	if cmp -s $(VIEWS_FINAL)/lahr_orb.v $(ABSTRACT_DIR)/broken/lahr_orb.v; then echo "broken chain case: the edit changed nothing"; exit 1; fi; \
	if python3 views/write_chains.py --netlist $(ABSTRACT_DIR)/broken/lahr_orb.v --out $(ABSTRACT_DIR)/broken/chains.txt \
		$(CHAIN_SPARE_OPTION) > $(ABSTRACT_DIR)/broken/write_chains.txt 2>&1; then \
		echo "chain writer passed a netlist with chain 5 cut"; exit 1; fi; \
	if python3 signoff/checks/chain_file.py $(ABSTRACT_CHAINS) $(ABSTRACT_DIR)/broken/lahr_orb.v $(CHAIN_SPARE_OPTION) \
		> $(ABSTRACT_DIR)/broken/chain_file.txt 2>&1; then echo "chain file check passed a netlist with chain 5 cut"; exit 1; fi; \
	for output in write_chains chain_file; do grep -q '^FAIL chain 5:' $(ABSTRACT_DIR)/broken/$$output.txt || \
		{ cat $(ABSTRACT_DIR)/broken/$$output.txt; echo "broken chain case: $$output failed for another reason"; exit 1; }; done; \
	grep -h '^FAIL' $(ABSTRACT_DIR)/broken/write_chains.txt $(ABSTRACT_DIR)/broken/chain_file.txt | sed 's/$$/ (broken case, as expected)/'; \
	echo "chain file on the broken netlist: writer and read-back failed as expected, $$(( $$(date +%s) - start )) s"

# The writer on a copy of the final netlist with a design flop cut out of
# chain 5, the read-back on a copy of the chain file without flop 3 of chain
# 5, and both on a spare table without one spare flop: each must fail, and
# for the reason that CHAIN_EXPECT_CASE gives. With an ECO's table, the writer
# on a copy with a used spare flop cut out of its chain, both on a table with
# another one marked unused, and the read-back on a chain file whose header
# does not name the used spare flops.
CHAIN_CASES = $(ABSTRACT_DIR)/cases/chains
CHAIN_WRITER = python3 views/write_chains.py
CHAIN_READER = python3 signoff/checks/chain_file.py
CHAIN_EXPECT_cut := scan flops in no chain, such as
CHAIN_EXPECT_unlisted := scan flops of the netlist in no chain, such as
CHAIN_EXPECT_left_out := $(SPARE_LEFT_OUT) is in the netlist but not in the spare table
CHAIN_USED = $(call used_spare_flops,$(CHAIN_SPARES))
CHAIN_USED_CUT ?= $(lastword $(CHAIN_USED))
CHAIN_USED_UNMARKED ?= $(firstword $(CHAIN_USED))
CHAIN_EXPECT_spare_cut = scan flops in no chain, such as $(CHAIN_USED_CUT)
CHAIN_EXPECT_spare_unused = spare $(CHAIN_USED_UNMARKED) is in chain
CHAIN_EXPECT_unnamed := the header does not name the used spare flop

# chain_case NAME, TOOL, COMMAND: TOOL (writer or read-back) must fail in COMMAND
define chain_case
if $(3) > $(CHAIN_CASES)/$(1)_$(2).txt 2>&1; then echo "chain $(2) passed the $(1) case"; exit 1; fi; \
grep -qF '$(CHAIN_EXPECT_$(1))' $(CHAIN_CASES)/$(1)_$(2).txt || \
	{ cat $(CHAIN_CASES)/$(1)_$(2).txt; echo "chain $(2) failed the $(1) case for another reason"; exit 1; }; \
grep '^FAIL' $(CHAIN_CASES)/$(1)_$(2).txt | sed 's/$$/ ($(1) case of the $(2), as expected)/'
endef

views-chains-cases: views-chains
	@rm -rf $(CHAIN_CASES) && mkdir -p $(CHAIN_CASES)
	@$(SPARE_CASE) cut-netlist $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_CASES)/cut.v
	@$(call chain_case,cut,writer,$(CHAIN_WRITER) --netlist $(CHAIN_CASES)/cut.v --out $(CHAIN_CASES)/cut.txt $(CHAIN_SPARE_OPTION))
	@sed '/^chain 5$$/,/^end chain 5$$/{/^flop 3 /d}' $(ABSTRACT_CHAINS) > $(CHAIN_CASES)/unlisted.txt; \
	if cmp -s $(ABSTRACT_CHAINS) $(CHAIN_CASES)/unlisted.txt; then echo "unlisted case: the edit changed nothing"; exit 1; fi
	@$(call chain_case,unlisted,read-back,$(CHAIN_READER) $(CHAIN_CASES)/unlisted.txt $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_SPARE_OPTION))
ifeq ($(CHAIN_SPARES),)
	@echo "spare table cases of the chain file skipped: no spare table given"
else
	@$(SPARE_CASE) drop-row $(CHAIN_SPARES) $(CHAIN_CASES)/left_out.csv --name $(SPARE_LEFT_OUT)
	@$(call chain_case,left_out,writer,$(CHAIN_WRITER) --netlist $(VIEWS_FINAL)/lahr_orb.v --out $(CHAIN_CASES)/left_out.txt \
		--spares $(CHAIN_CASES)/left_out.csv)
	@$(call chain_case,left_out,read-back,$(CHAIN_READER) $(ABSTRACT_CHAINS) $(VIEWS_FINAL)/lahr_orb.v \
		--spares $(CHAIN_CASES)/left_out.csv)
ifeq ($(CHAIN_USED),)
	@echo "used spare cases of the chain file skipped: no used spare flop in the spare table"
else
	@$(SPARE_CASE) cut-netlist $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_CASES)/spare_cut.v --flop $(CHAIN_USED_CUT)
	@$(call chain_case,spare_cut,writer,$(CHAIN_WRITER) --netlist $(CHAIN_CASES)/spare_cut.v --out $(CHAIN_CASES)/spare_cut.txt \
		$(CHAIN_SPARE_OPTION))
	@$(SPARE_CASE) mark-unused $(CHAIN_SPARES) $(CHAIN_CASES)/spare_unused.csv --name $(CHAIN_USED_UNMARKED)
	@$(call chain_case,spare_unused,writer,$(CHAIN_WRITER) --netlist $(VIEWS_FINAL)/lahr_orb.v --out $(CHAIN_CASES)/spare_unused.txt \
		--spares $(CHAIN_CASES)/spare_unused.csv)
	@$(call chain_case,spare_unused,read-back,$(CHAIN_READER) $(ABSTRACT_CHAINS) $(VIEWS_FINAL)/lahr_orb.v \
		--spares $(CHAIN_CASES)/spare_unused.csv)
	@sed '/^# The spare flops that the ECO used/d' $(ABSTRACT_CHAINS) > $(CHAIN_CASES)/unnamed.txt; \
	if cmp -s $(ABSTRACT_CHAINS) $(CHAIN_CASES)/unnamed.txt; then echo "unnamed case: the edit changed nothing"; exit 1; fi
	@$(call chain_case,unnamed,read-back,$(CHAIN_READER) $(CHAIN_CASES)/unnamed.txt $(VIEWS_FINAL)/lahr_orb.v $(CHAIN_SPARE_OPTION))
endif
endif
