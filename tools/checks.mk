# Simulator recipes of the scan shift and reset X checks, included by the Makefile

POPPY ?= poppy
CHECK_OUT := build/verif3
CHECK_TIME_LIMIT ?= 170
CHECK_MACROS := $(wildcard sim/fakeregfile_*.sv)
CHECK_SIM = timeout $(CHECK_TIME_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads 4 --seed 1 -nospecify

# Cell models for gate-level runs. The kit has RVT models only, and the
# netlists also use LVT cells of the same function, so the LVT modules are
# copies under LVT names. The kit's files repeat their primitives, which are
# kept once.
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(ASAP7_VERILOG)/asap7sc7p5t_$(group).v)
CHECK_CELLS := $(CHECK_OUT)/cells/asap7_cells.v

$(CHECK_CELLS): $(CHECK_CELL_FILES)
	@mkdir -p $(dir $@)
	@{ awk '/^primitive/ { skip = ($$2 in seen); seen[$$2] = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^; \
	   awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ | sed 's/_75t_R\b/_75t_L/g'; } > $@

# Scan pattern
SCAN_STAGE ?= $(PLACED)
# The netlist whose chains are shifted, and the target that builds it: the
# placed one by default, the final one in make signoff
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_TARGET ?= stage-$(SCAN_STAGE)
SCAN_DIR ?= $(CHECK_OUT)/scan
SCAN_SPARES ?= $(call spares_at,$(SCAN_STAGE))
SCAN_BROKEN_EDIT := s/(scan_in\[5\])/(1'b0)/
SCAN_GATE := u_io_payload_3.u_write_clock_gate.u_icg
SCAN_GATE_EDIT := /\\$(subst .,\.,$(SCAN_GATE)) /,/;/ s/\.SE([^)]*)/.SE(scan_en)/
SCAN_GATE_PIN := $(firstword $(subst ., ,$(SCAN_GATE))).g_macro.u_macro wclk
# A macro whose write enable pin is tied high, which only the enable watch sees
SCAN_ENABLE_MACRO := u_cache_data_6.g_macro.u_macro
SCAN_ENABLE_EDIT := /\\\\$(subst .,\\.,$(SCAN_ENABLE_MACRO)) /,/;/ s/\\.wen_in([^)]*)/.wen_in(1'b1)/
# required: the macros must stay idle in test mode. release-1.0: netlists
# before the test mode gating of the macro enables, whose macros are known to
# be clocked while shifting, so the idle part must fail there.
SCAN_MACROS_IDLE ?= required
# A file name here dumps the pattern's activity in the DUT and at the ports
# of its cells, for power. The dump slows the run to about two minutes and
# takes 1.3 GB. OpenSTA's reader takes the word after a real value for a
# change of its own, so the real variables of the macro models are dropped.
SCAN_VCD ?=
ifneq ($(SCAN_VCD),)
check-scan: CHECK_TIME_LIMIT = 600
endif

# scan_shift DIR, PLUSARGS: walks the chains of DIR/netlist.v, lists its macro
# pins and runs the pattern. chains is pass when every chain passes with all
# 80 macro pins watched, idle when no macro pin moved and no macro collided.
# A release 1.0 run may exit 1, but only on macro collisions and events.
define scan_shift
python3 signoff/checks/scan_chains.py $(1)/netlist.v $(SCAN_DIR)/chains.log $(1)/scan_chains.svh $(call spare_option,$(SCAN_SPARES)) \
	> $(1)/chains.txt 2>&1; walk=$$?; \
python3 signoff/checks/macro_pins.py $(1)/netlist.v $(1)/macro_pins.svh > $(1)/pins.txt 2>&1; pins=$$?; \
$(CHECK_SIM) --top scan_shift_tb -I $(1) -v $(CHECK_CELLS) $(CHECK_MACROS) $(1)/netlist.v tests/scan_shift_tb.sv $(2) > $(1)/shift.log 2>&1; code=$$?; \
errors=$$(grep -c '^ERROR' $(1)/shift.log); \
other=$$(grep '^ERROR' $(1)/shift.log | grep -v 'read and written at the same edge\|with test_mode high$$\|macros not idle in test mode' | wc -l); \
collisions=$$(grep -c 'read and written at the same edge' $(1)/shift.log); \
passed=$$(grep -c '^chain [0-9]*: pass' $(1)/shift.log); \
watched=$$(grep -m1 '^watching' $(1)/shift.log); \
events=$$(grep -m1 '^macro clock edges' $(1)/shift.log); \
if [ $$walk = 0 ] && [ $$pins = 0 ] && [ $$passed = 20 ] && [ "$$watched" = "watching 40 macro clock pins and 40 enable pins" ] \
	&& [ "$$(tail -1 $(1)/shift.log)" = "SCAN SHIFT PASS" ]; then chains=pass; else chains=FAIL; fi; \
if grep -q '^MACROS IDLE PASS$$' $(1)/shift.log && [ $$collisions = 0 ]; then idle=pass; \
elif grep -q '^MACROS IDLE FAIL$$' $(1)/shift.log || [ $$collisions != 0 ]; then idle=FAIL; else idle=unknown; fi; \
case "$(SCAN_MACROS_IDLE)/$$chains/$$idle/$$code/$$errors/$$other" in \
	required/pass/pass/0/0/0 | release-1.0/pass/FAIL/1/*/0) verdict=pass ;; *) verdict=FAIL ;; esac
endef

# Used spare flops of an ECO's table: one cut out of its chain, one marked
# unused in a copy of the table, and the cut one clocked from another port
SCAN_USED = $(call used_spare_flops,$(SCAN_SPARES))
SCAN_USED_CUT ?= $(lastword $(SCAN_USED))
SCAN_USED_UNMARKED ?= $(firstword $(SCAN_USED))
SCAN_USED_CLOCK_EDIT = s/ $(SCAN_USED_CUT) (\.CLK([^)]*)/ $(SCAN_USED_CUT) (.CLK($(SPARE_OTHER_CLOCK))/

# scan_walk_case NAME, NETLIST, TABLE, EXPECTED: the chain walk must fail on
# NETLIST with TABLE, and with the fault EXPECTED
define scan_walk_case
if python3 signoff/checks/scan_chains.py $(2) $(SCAN_DIR)/chains.log $(SCAN_DIR)/$(1)/scan_chains.svh --spares $(3) \
	> $(SCAN_DIR)/$(1)/chains.txt 2>&1; then echo "chain walk passed the $(1) case"; exit 1; fi; \
grep -qF '$(4)' $(SCAN_DIR)/$(1)/chains.txt || \
	{ cat $(SCAN_DIR)/$(1)/chains.txt; echo "$(1) case: the chain walk failed for another reason"; exit 1; }; \
grep '^FAIL' $(SCAN_DIR)/$(1)/chains.txt | sed 's/$$/ ($(1) case, as expected)/'
endef

# The pattern and its bad cases, then the chain walk alone on a copy with a
# design flop cut out of chain 5, on a spare table without one spare flop and
# on the used spare cases
.PHONY: check-scan
check-scan: $(SCAN_TARGET) $(CHECK_CELLS)
	@case "$(SCAN_MACROS_IDLE)" in required | release-1.0) ;; \
		*) echo "SCAN_MACROS_IDLE is $(SCAN_MACROS_IDLE), not required or release-1.0"; exit 1 ;; esac
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/stitched $(SCAN_DIR)/broken $(SCAN_DIR)/gate $(SCAN_DIR)/enable
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/stitched/netlist.v
	@cp $(LOGS)/2_2_scan_stitch.log $(SCAN_DIR)/chains.log
	@sed "$(SCAN_BROKEN_EDIT)" $(SCAN_DIR)/stitched/netlist.v > $(SCAN_DIR)/broken/netlist.v
	@sed '$(SCAN_GATE_EDIT)' $(SCAN_DIR)/stitched/netlist.v > $(SCAN_DIR)/gate/netlist.v
	@sed "$(SCAN_ENABLE_EDIT)" $(SCAN_DIR)/stitched/netlist.v > $(SCAN_DIR)/enable/netlist.v

	@start=$$(date +%s); $(call scan_shift,$(SCAN_DIR)/stitched,$(if $(SCAN_VCD),+vcd=$(SCAN_VCD).raw)); \
	grep -h '^FAIL' $(SCAN_DIR)/stitched/chains.txt $(SCAN_DIR)/stitched/pins.txt; \
	grep -q '^SCAN SHIFT' $(SCAN_DIR)/stitched/shift.log || head -5 $(SCAN_DIR)/stitched/shift.log; \
	if [ $(SCAN_MACROS_IDLE) = release-1.0 ] && [ $$idle = FAIL ]; then expected=' (release 1.0, as expected)'; else expected=; fi; \
	grep -A1 '^ERROR' $(SCAN_DIR)/stitched/shift.log | grep -v 'read and written\|^ *Time:\|^--' | head -20 | sed "s/$$/$$expected/"; \
	echo "$$watched; $$events; $$(grep -m1 '^capture:' $(SCAN_DIR)/stitched/shift.log)"; \
	echo "scan pattern of $(SCAN_NETLIST): $$verdict, $$passed of 20 chains, macros idle $$idle$$expected, exit $$code, $$collisions macro collisions, $$(( $$(date +%s) - start )) s"; \
	if [ $(SCAN_MACROS_IDLE) = release-1.0 ] && [ $$idle = pass ]; then echo "the macros stay idle, so this netlist is past release 1.0: run with SCAN_MACROS_IDLE=required"; fi; \
	[ $$verdict = pass ] || exit 1
	$(if $(SCAN_VCD),@LC_ALL=C grep -v '^r' $(SCAN_VCD).raw > $(SCAN_VCD) && rm $(SCAN_VCD).raw && ls -l $(SCAN_VCD))

	@start=$$(date +%s); \
	if cmp -s $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/broken/netlist.v; then echo "broken case: the edit found no scan_in[5]"; exit 1; fi; \
	$(call scan_shift,$(SCAN_DIR)/broken); \
	grep '^FAIL' $(SCAN_DIR)/broken/chains.txt | sed 's/$$/ (broken case, as expected)/'; \
	grep '^ERROR.*chain [0-9]*: FAIL' $(SCAN_DIR)/broken/shift.log | sed 's/^ERROR: [^ ]* //; s/$$/ (broken case, as expected)/'; \
	echo "scan pattern of the copy with scan_in[5] cut: $$verdict, $$passed of 20 chains, $$(( $$(date +%s) - start )) s"; \
	[ $$chains = FAIL ] && grep -q '^ERROR.*chain 5: FAIL' $(SCAN_DIR)/broken/shift.log \
		|| { echo "scan check passed a netlist with chain 5 cut"; exit 1; }

	@mkdir -p $(SCAN_DIR)/cut && $(SPARE_CASE) cut-netlist $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/cut/netlist.v
	@if python3 signoff/checks/scan_chains.py $(SCAN_DIR)/cut/netlist.v $(SCAN_DIR)/chains.log $(SCAN_DIR)/cut/scan_chains.svh \
		$(call spare_option,$(SCAN_SPARES)) > $(SCAN_DIR)/cut/chains.txt 2>&1; then \
		echo "chain walk passed a netlist with a design flop cut out of chain 5"; exit 1; fi; \
	grep -q '^FAIL chains hold .* in no chain' $(SCAN_DIR)/cut/chains.txt || \
		{ cat $(SCAN_DIR)/cut/chains.txt; echo "cut flop case: the chain walk failed for another reason"; exit 1; }; \
	grep '^FAIL' $(SCAN_DIR)/cut/chains.txt | sed 's/$$/ (cut flop case, as expected)/'
ifeq ($(SCAN_SPARES),)
	@echo "spare table case of the chain walk skipped: no spare table given for $(SCAN_STAGE)"
else
	@mkdir -p $(SCAN_DIR)/left_out && $(SPARE_CASE) drop-row $(SCAN_SPARES) $(SCAN_DIR)/left_out/spares.csv --name $(SPARE_LEFT_OUT)
	@if python3 signoff/checks/scan_chains.py $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/chains.log \
		$(SCAN_DIR)/left_out/scan_chains.svh --spares $(SCAN_DIR)/left_out/spares.csv > $(SCAN_DIR)/left_out/chains.txt 2>&1; then \
		echo "chain walk passed a spare table without $(SPARE_LEFT_OUT)"; exit 1; fi; \
	grep -qF '$(SPARE_LEFT_OUT) is in the netlist but not in the spare table' $(SCAN_DIR)/left_out/chains.txt || \
		{ cat $(SCAN_DIR)/left_out/chains.txt; echo "spare table case: the chain walk failed for another reason"; exit 1; }; \
	grep '^FAIL' $(SCAN_DIR)/left_out/chains.txt | sed 's/$$/ (spare table case, as expected)/'
endif
ifeq ($(SCAN_USED),)
	@echo "used spare cases of the chain walk skipped: no used spare flop in the spare table"
else
	@mkdir -p $(SCAN_DIR)/spare_cut && $(SPARE_CASE) cut-netlist $(SCAN_DIR)/stitched/netlist.v \
		$(SCAN_DIR)/spare_cut/netlist.v --flop $(SCAN_USED_CUT)
	@$(call scan_walk_case,spare_cut,$(SCAN_DIR)/spare_cut/netlist.v,$(SCAN_SPARES),$(SCAN_USED_CUT) in no chain)
	@mkdir -p $(SCAN_DIR)/spare_unused && $(SPARE_CASE) mark-unused $(SCAN_SPARES) $(SCAN_DIR)/spare_unused/spares.csv \
		--name $(SCAN_USED_UNMARKED)
	@$(call scan_walk_case,spare_unused,$(SCAN_DIR)/stitched/netlist.v,$(SCAN_DIR)/spare_unused/spares.csv,spare $(SCAN_USED_UNMARKED) is in chain)
	@mkdir -p $(SCAN_DIR)/spare_clock && sed '$(SCAN_USED_CLOCK_EDIT)' $(SCAN_DIR)/stitched/netlist.v > $(SCAN_DIR)/spare_clock/netlist.v; \
	if cmp -s $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/spare_clock/netlist.v; then \
		echo "spare clock case: the edit changed no CLK pin of $(SCAN_USED_CUT)"; exit 1; fi
	@$(call scan_walk_case,spare_clock,$(SCAN_DIR)/spare_clock/netlist.v,$(SCAN_SPARES),the used spare $(SCAN_USED_CUT) is clocked from $(SPARE_OTHER_CLOCK))
endif

	@if [ $(SCAN_MACROS_IDLE) = release-1.0 ]; then \
		echo "clock gate case skipped: in release 1.0 every macro clock gate already takes scan_en"; exit 0; fi; \
	start=$$(date +%s); \
	if cmp -s $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/gate/netlist.v; then echo "clock gate case: the edit changed no SE pin of $(SCAN_GATE)"; exit 1; fi; \
	$(call scan_shift,$(SCAN_DIR)/gate); \
	grep -m3 '^ERROR.*with test_mode high$$' $(SCAN_DIR)/gate/shift.log | sed 's/^ERROR: [^ ]* //; s/$$/ (clock gate case, as expected)/'; \
	echo "$$events (clock gate case)"; \
	echo "scan pattern of the copy with the SE of $(SCAN_GATE) on scan_en: $$verdict, macros idle $$idle, $$(( $$(date +%s) - start )) s"; \
	[ $$idle = FAIL ] && grep -qF '$(SCAN_GATE_PIN): edge' $(SCAN_DIR)/gate/shift.log \
		|| { echo "scan check passed a netlist whose macro clock gate $(SCAN_GATE) opens on scan_en"; exit 1; }

	@if [ $(SCAN_MACROS_IDLE) = release-1.0 ]; then \
		echo "enable case skipped: in release 1.0 the macro enables already follow the scan flops"; exit 0; fi; \
	start=$$(date +%s); \
	if cmp -s $(SCAN_DIR)/stitched/netlist.v $(SCAN_DIR)/enable/netlist.v; then echo "enable case: the edit changed no wen_in pin of $(SCAN_ENABLE_MACRO)"; exit 1; fi; \
	$(call scan_shift,$(SCAN_DIR)/enable); \
	grep -m2 '^ERROR.*with test_mode high$$' $(SCAN_DIR)/enable/shift.log | sed 's/^ERROR: [^ ]* //; s/$$/ (enable case, as expected)/'; \
	echo "$$events (enable case)"; \
	echo "scan pattern of the copy with wen_in of $(SCAN_ENABLE_MACRO) tied high: $$verdict, macros idle $$idle, $$(( $$(date +%s) - start )) s"; \
	[ $$idle = FAIL ] && grep -qF '$(SCAN_ENABLE_MACRO) wen_in: 1 with test_mode high' $(SCAN_DIR)/enable/shift.log \
		|| { echo "scan check passed a netlist whose macro $(SCAN_ENABLE_MACRO) has its write enable high in test mode"; exit 1; }

# Reset X
RESET_X_DIR := $(CHECK_OUT)/reset_x
RESET_X_BROKEN := rtl/orb_tdr.sv
RESET_X_EDIT := /segment <= '0;/d

# reset_x NAME, FILES: runs the reset bench on FILES and sets verdict
define reset_x
$(CHECK_SIM) --top reset_x_tb -v $(CHECK_CELLS) $(CHECK_MACROS) $(2) tests/reset_x_tb.sv > $(RESET_X_DIR)/$(1).log 2>&1; code=$$?; \
if [ $$code = 0 ] && [ "$$(tail -1 $(RESET_X_DIR)/$(1).log)" = "RESET X PASS" ]; then verdict=pass; else verdict=FAIL; fi
endef

.PHONY: check-reset-x
SYNTH_STAGE ?= stage-synth
check-reset-x: $(SYNTH_STAGE) $(CHECK_CELLS)
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)/netlist $(RESET_X_DIR)/broken
	@cp $(BUILD)/synth/lahr_orb.v $(RESET_X_DIR)/netlist/lahr_orb.v
	@sed "$(RESET_X_EDIT)" $(RESET_X_BROKEN) > $(RESET_X_DIR)/broken/$(notdir $(RESET_X_BROKEN))
	@fail=0; for run in rtl netlist; do \
		start=$$(date +%s); \
		if [ $$run = rtl ]; then $(call reset_x,rtl,$(RTL)); \
		else $(call reset_x,netlist,$(RESET_X_DIR)/netlist/lahr_orb.v); fi; \
		grep -A1 '^ERROR' $(RESET_X_DIR)/$$run.log | grep -v '^ *Time:\|^--' | head -20; \
		grep '^note' $(RESET_X_DIR)/$$run.log; \
		echo "reset X on the $$run: $$verdict, $$(grep 'checks,' $(RESET_X_DIR)/$$run.log), exit $$code, $$(( $$(date +%s) - start )) s"; \
		[ $$verdict = pass ] || fail=1; \
	done; [ $$fail = 0 ] || exit 1
	@start=$$(date +%s); \
	if cmp -s $(RESET_X_BROKEN) $(RESET_X_DIR)/broken/$(notdir $(RESET_X_BROKEN)); then echo "broken case: the edit found no reset to remove"; exit 1; fi; \
	$(call reset_x,broken,$(filter-out $(RESET_X_BROKEN),$(RTL)) $(RESET_X_DIR)/broken/$(notdir $(RESET_X_BROKEN))); \
	grep '^ERROR' $(RESET_X_DIR)/broken.log | sed 's/^ERROR: [^ ]* //; s/$$/ (broken case, as expected)/'; \
	echo "reset X on the RTL without the segment reset: $$verdict, $$(( $$(date +%s) - start )) s"; \
	[ $$verdict = FAIL ] || { echo "reset X check passed RTL whose segment has no reset"; exit 1; }
