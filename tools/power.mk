# Simulator and layout tool recipes of the power split (runs/r14_power.rst),
# included by the Makefile. make power-workload and power-idle simulate the
# final netlist and report its power at TT in func; make power-tables writes
# the tables from both.

POPPY ?= poppy
# The simulations run inside POWER_OUT, so every folder is an absolute path
POWER_FINAL ?= $(CURDIR)/$(BUILD)/final
POWER_OUT ?= $(CURDIR)/build/power
# The bench that drives the workload, exported from git: release 2.0's, as in
# r12's sign-off
POWER_BENCH_COMMIT ?= bdc768d
POWER_BENCH ?= $(POWER_OUT)/bench
# The final database's own files, built by make gds and the abstract
POWER_DEPS ?= view-abstract
POWER_RUN ?= r14
POWER_SOURCE ?= r12
# The release whose final DEF checksum (runs/final_def_sha256.txt) the split
# requires; release 2.0.1 has release 2.0's layout
POWER_RELEASE ?= 2.0.1
POWER_THREADS ?= 4
POWER_SIM_LIMIT ?= 900
POWER_TABLES ?= runs/r14_power_tables.rst
POWER_REGISTERS ?= $(POWER_FINAL)/../synth/registers.txt
# The spare table of the same build, where its release has spare cells
POWER_SPARES ?= $(wildcard $(POWER_FINAL)/../spares.csv)
POWER_SPARE_OPTION = $(if $(POWER_SPARES),--spares $(POWER_SPARES))

$(POWER_BENCH)/.exported:
	@rm -rf $(POWER_BENCH) && mkdir -p $(POWER_BENCH)
	git archive $(POWER_BENCH_COMMIT) design.json tb sim | tar -x -C $(POWER_BENCH)
	@git rev-parse --short $(POWER_BENCH_COMMIT) > $@

power_bench_list = $(shell python3 -c "import json; d = json.load(open('$(POWER_BENCH)/design.json')); print(' '.join('$(POWER_BENCH)/' + f for f in $(1)))")
POWER_BENCH_FILES = $(call power_bench_list,d['bench']['files'])
POWER_MACROS = $(wildcard $(POWER_BENCH)/sim/fakeregfile_*.sv)
POWER_CELLS := $(POWER_OUT)/cells/asap7_cells.v
POWER_SIM = timeout $(POWER_SIM_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads $(POWER_THREADS) --seed 1 -nospecify \
	-v $(POWER_CELLS) $(POWER_FINAL)/lahr_orb.v $(POWER_MACROS)

# The same cell models as the gate-level checks, written to the power folder
$(POWER_CELLS): $(CHECK_CELL_FILES)
	@mkdir -p $(dir $@)
	@{ awk '/^primitive/ { skip = ($$2 in seen); seen[$$2] = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^; \
	   awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ | sed 's/_75t_R\b/_75t_L/g'; } > $@

# power_report DIR, SCOPE: the layout tool's power of DIR/activity.vcd
define power_report
start=$$(date +%s); \
POWER_FINAL=$(POWER_FINAL) POWER_VCD=$(1)/activity.vcd POWER_SCOPE=$(2) POWER_OUT=$(1) \
	$(LAYOUT_TOOL) -threads $(POWER_THREADS) -exit runs/power_split.tcl > $(1)/power.log 2>&1; code=$$?; \
if [ $$code != 0 ] || ! grep -q '^POWER SPLIT DONE' $(1)/power.log; then tail -5 $(1)/power.log; exit 1; fi; \
grep '^Annotated' $(1)/power.log; grep '^Total' $(1)/groups.txt; \
echo "power of $(1): $$(( $$(date +%s) - start )) s"
endef

# The macro models' real variables are dropped from the dump, because the
# timer's reader takes the word after a real value for a change of its own.
.PHONY: power-workload power-idle power-tables power
power-workload: $(POWER_DEPS) $(POWER_CELLS) $(POWER_BENCH)/.exported
	@rm -rf $(POWER_OUT)/workload && mkdir -p $(POWER_OUT)/workload
	@start=$$(date +%s); cd $(POWER_OUT)/workload && $(POWER_SIM) --top lahr_orb_tb -I $(POWER_BENCH)/tb \
		$(POWER_BENCH_FILES) $(CURDIR)/runs/power_dump.sv +test=workload +period_ns=0.833 +power_vcd=raw.vcd \
		> sim.log 2>&1; code=$$?; \
	if [ $$code != 0 ] || [ "$$(tail -1 sim.log)" != "BENCH PASS" ]; then tail -5 sim.log; exit 1; fi; \
	grep '^bench:' sim.log; echo "workload on the final netlist: $$(( $$(date +%s) - start )) s"
	@LC_ALL=C grep -v '^r' $(POWER_OUT)/workload/raw.vcd > $(POWER_OUT)/workload/activity.vcd && rm $(POWER_OUT)/workload/raw.vcd
	@$(call power_report,$(POWER_OUT)/workload,lahr_orb_tb/dut)

# The idle run takes as many core cycles as the workload's dump holds
power-idle: $(POWER_DEPS) $(POWER_CELLS) $(POWER_BENCH)/.exported
	@test -f $(POWER_OUT)/workload/activity.vcd || { echo "run make power-workload first"; exit 1; }
	@cycles=$$(python3 runs/macro_duty.py --vcd $(POWER_OUT)/workload/activity.vcd --scope lahr_orb_tb.dut --count-cycles) || exit 1; \
	rm -rf $(POWER_OUT)/idle && mkdir -p $(POWER_OUT)/idle; \
	start=$$(date +%s); cd $(POWER_OUT)/idle && $(POWER_SIM) --top power_idle_tb -I $(POWER_BENCH)/tb \
		$(POWER_BENCH)/tb/orb_bench_pkg.sv $(POWER_BENCH)/tb/orb_link_layer.sv $(POWER_BENCH)/tb/orb_tap_model.sv \
		$(CURDIR)/runs/power_idle_tb.sv +period_ns=0.833 +core_cycles=$$cycles +power_vcd=raw.vcd > sim.log 2>&1; code=$$?; \
	if [ $$code != 0 ] || [ "$$(tail -1 sim.log)" != "IDLE PASS" ]; then tail -5 sim.log; exit 1; fi; \
	grep '^idle:' sim.log; echo "idle on the final netlist: $$(( $$(date +%s) - start )) s"
	@LC_ALL=C grep -v '^r' $(POWER_OUT)/idle/raw.vcd > $(POWER_OUT)/idle/activity.vcd && rm $(POWER_OUT)/idle/raw.vcd
	@$(call power_report,$(POWER_OUT)/idle,power_idle_tb/dut)

# Tables, then the same on a copy whose instance report is cut short, which
# the parser must refuse
# The sign-off's power figures of the same database and bench: r12's, as
# runs/signoff_excerpt.py took them from its report
POWER_SIGNOFF ?= runs/r12_signoff_power.json
power-tables:
	python3 runs/liberty_energy.py --out $(POWER_OUT)/liberty_energy.json
	python3 runs/macro_duty.py --vcd $(POWER_OUT)/workload/activity.vcd --scope lahr_orb_tb.dut \
		--registers $(POWER_REGISTERS) --out $(POWER_OUT)/workload/duty.json & workload=$$!; \
	python3 runs/macro_duty.py --vcd $(POWER_OUT)/idle/activity.vcd --scope power_idle_tb.dut \
		--registers $(POWER_REGISTERS) --out $(POWER_OUT)/idle/duty.json & idle=$$!; \
	wait $$workload && wait $$idle
	python3 runs/power_split.py --final $(POWER_FINAL) --power $(POWER_OUT) --run "$(POWER_RUN)" \
		--release "$(POWER_RELEASE)" --source "$(POWER_SOURCE)" --bench $$(cat $(POWER_BENCH)/.exported) \
		--signoff $(POWER_SIGNOFF) $(POWER_SPARE_OPTION) --out $(POWER_TABLES)
	@rm -rf $(POWER_OUT)/case && mkdir -p $(POWER_OUT)/case/workload $(POWER_OUT)/case/idle; \
	ln -s $(POWER_OUT)/liberty_energy.json $(POWER_OUT)/case/; \
	for run in workload idle; do for file in groups.txt instances.json pins.tsv duty.json; do \
		ln -s $(POWER_OUT)/$$run/$$file $(POWER_OUT)/case/$$run/; done; done; \
	rm $(POWER_OUT)/case/workload/instances.json; \
	head -c 4000000 $(POWER_OUT)/workload/instances.json > $(POWER_OUT)/case/workload/instances.json; \
	if python3 runs/power_split.py --final $(POWER_FINAL) --power $(POWER_OUT)/case --run case --release $(POWER_RELEASE) \
		--source case --bench case $(POWER_SPARE_OPTION) \
		--out $(POWER_OUT)/case/tables.rst > $(POWER_OUT)/case/tables.log 2>&1; then \
		echo "power tables passed a truncated instance report"; exit 1; \
	else grep -m1 '^FAIL' $(POWER_OUT)/case/tables.log | sed 's/$$/ (truncated report, as expected)/'; fi

power: power-workload power-idle power-tables
