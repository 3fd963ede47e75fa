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

.PHONY: views-abstract views-abstract-check views-chains
VIEWS_TARGETS += views-abstract
views-abstract: views-abstract-check views-chains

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
# check of the same netlist requires.
CHAIN_MACROS_IDLE ?= 1
views-chains: $(VIEWS_DEPS)
	@mkdir -p $(ABSTRACT_DIR)/broken
	@rm -f $(ABSTRACT_CHAINS); start=$$(date +%s); \
	python3 views/write_chains.py --netlist $(VIEWS_FINAL)/lahr_orb.v \
		$(if $(ABSTRACT_STITCH_LOG),--stitch-log $(ABSTRACT_STITCH_LOG)) $(if $(CHAIN_MACROS_IDLE),--macros-idle) --out $(ABSTRACT_CHAINS) \
		> $(ABSTRACT_DIR)/write_chains.txt 2>&1; code=$$?; \
	cat $(ABSTRACT_DIR)/write_chains.txt; \
	python3 signoff/checks/chain_file.py $(ABSTRACT_CHAINS) $(VIEWS_FINAL)/lahr_orb.v \
		> $(ABSTRACT_DIR)/chain_file.txt 2>&1; check=$$?; \
	cat $(ABSTRACT_DIR)/chain_file.txt; \
	echo "chain file: writer exit $$code, read-back exit $$check, $$(( $$(date +%s) - start )) s"; \
	[ $$code = 0 ] && [ $$check = 0 ]
	@start=$$(date +%s); \
	sed "$(SCAN_BROKEN_EDIT)" $(VIEWS_FINAL)/lahr_orb.v > $(ABSTRACT_DIR)/broken/lahr_orb.v; \
	if cmp -s $(VIEWS_FINAL)/lahr_orb.v $(ABSTRACT_DIR)/broken/lahr_orb.v; then echo "broken chain case: the edit changed nothing"; exit 1; fi; \
	if python3 views/write_chains.py --netlist $(ABSTRACT_DIR)/broken/lahr_orb.v --out $(ABSTRACT_DIR)/broken/chains.txt \
		> $(ABSTRACT_DIR)/broken/write_chains.txt 2>&1; then echo "chain writer passed a netlist with chain 5 cut"; exit 1; fi; \
	if python3 signoff/checks/chain_file.py $(ABSTRACT_CHAINS) $(ABSTRACT_DIR)/broken/lahr_orb.v \
		> $(ABSTRACT_DIR)/broken/chain_file.txt 2>&1; then echo "chain file check passed a netlist with chain 5 cut"; exit 1; fi; \
	for output in write_chains chain_file; do grep -q '^FAIL chain 5:' $(ABSTRACT_DIR)/broken/$$output.txt || \
		{ cat $(ABSTRACT_DIR)/broken/$$output.txt; echo "broken chain case: $$output failed for another reason"; exit 1; }; done; \
	grep -h '^FAIL' $(ABSTRACT_DIR)/broken/write_chains.txt $(ABSTRACT_DIR)/broken/chain_file.txt | sed 's/$$/ (broken case, as expected)/'; \
	echo "chain file on the broken netlist: writer and read-back failed as expected, $$(( $$(date +%s) - start )) s"
