# Standalone constraints of the three modes, written by the router from the
# final database and read back by OpenSTA at SS and FF against the sign-off

SDC_DIR = $(VIEWS_BUILD)/sdc
SDC_MODES = func mbist shift
SDC_JOBS ?= 4
SDC_CHECK = python3 signoff/checks/sdc_readback.py --netlist $(VIEWS_FINAL)/lahr_orb.v \
	--signoff $(VIEWS_SIGNOFF) --jobs $(SDC_JOBS)

# The written files join the hand-off set in the project's own final folder.
# A run on another folder, such as a signed copy, leaves that folder alone.
SDC_HANDOFF ?= $(if $(filter $(FINAL),$(VIEWS_FINAL)),$(FINAL))

# Bad copies of the written func constraints: one without the max delay of
# apb_wdata[31], an input that nothing reads, so that no slack moves and only
# the port comparison can refuse it, and one that sources the helper again
SDC_EDIT_port := /^set_input_delay .* -max .*\[get_ports {apb_wdata\[31\]}\]$$/d
SDC_EXPECT_port := input apb_wdata[31] has a max delay of 5000 on apb_clk
SDC_EDIT_helper := 5a source /opt/signoff/sdc.tcl
SDC_EXPECT_helper := runs source, which is no SDC command

# sdc_case NAME: the check must refuse the copy edited by SDC_EDIT_NAME, for
# the reason SDC_EXPECT_NAME gives
define sdc_case
mkdir -p $(SDC_DIR)/cases/$(1); \
sed '$(SDC_EDIT_$(1))' $(SDC_DIR)/lahr_orb_func.sdc > $(SDC_DIR)/cases/$(1)/lahr_orb_func.sdc; \
if [ $$(diff $(SDC_DIR)/lahr_orb_func.sdc $(SDC_DIR)/cases/$(1)/lahr_orb_func.sdc | grep -c '^[<>]') != 1 ]; then \
	echo "sdc $(1) case: the edit did not change exactly one line"; exit 1; fi; \
if $(SDC_CHECK) --views $(SDC_DIR)/cases/$(1) --modes func --corners SS --work $(SDC_DIR)/cases/$(1)/check \
	> $(SDC_DIR)/cases/$(1)/check.txt 2>&1; then echo "sdc read-back passed the $(1) case"; exit 1; fi; \
grep -qF '$(SDC_EXPECT_$(1))' $(SDC_DIR)/cases/$(1)/check.txt || \
	{ cat $(SDC_DIR)/cases/$(1)/check.txt; echo "sdc $(1) case failed for another reason"; exit 1; }; \
grep '^FAIL' $(SDC_DIR)/cases/$(1)/check.txt | sed 's/$$/ ($(1) case, as expected)/'
endef

.PHONY: views-sdc
VIEWS_TARGETS += views-sdc

# One session a mode, on one thread each
views-sdc: $(VIEWS_DEPS)
	@rm -rf $(SDC_DIR) && mkdir -p $(SDC_DIR)/logs
	@start=$$(date +%s); pids=; \
	for mode in $(SDC_MODES); do \
		SDC_MODE=$$mode SDC_FINAL=$(VIEWS_FINAL) SDC_OUT=$(SDC_DIR)/lahr_orb_$$mode.sdc \
			timeout 900 $(LAYOUT_TOOL) -threads 1 -exit views/sdc.tcl > $(SDC_DIR)/logs/write_$$mode.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(SDC_MODES); do [ -s $(SDC_DIR)/lahr_orb_$$mode.sdc ] || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(SDC_DIR)/logs/write_*.log; echo "sdc writer failed"; exit 1; fi; \
	echo "constraints of $(SDC_MODES) written to $(SDC_DIR) in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(SDC_CHECK) --views $(SDC_DIR) --work $(SDC_DIR)/check > $(SDC_DIR)/readback.txt 2>&1; code=$$?; \
	cat $(SDC_DIR)/readback.txt; \
	echo "sdc read-back: exit $$code, $$(( $$(date +%s) - start )) s"; \
	[ $$code = 0 ]
	@start=$$(date +%s); \
	$(call sdc_case,port); \
	$(call sdc_case,helper); \
	echo "sdc bad cases: port and helper refused as expected, $$(( $$(date +%s) - start )) s"
	$(if $(SDC_HANDOFF),cp $(foreach mode,$(SDC_MODES),$(SDC_DIR)/lahr_orb_$(mode).sdc) $(SDC_HANDOFF)/)
