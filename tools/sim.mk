# Simulator recipes of the testbench, included by the Makefile. make bench runs
# every entry of design.json's bench in Poppy (four states) and in Verilator as
# the sign-off does.

POPPY ?= poppy
VERILATOR ?= verilator
BENCH_THREADS ?= 4

# The ECO's runs name the patched copy's design file. They build and log in a
# folder of their own, because the Verilator build of one bench is newer than
# the other's sources and would otherwise be run for both.
DESIGN_JSON ?= design.json
BENCH_OUT := build/bench$(if $(filter-out design.json,$(DESIGN_JSON)),/$(subst /,-,$(patsubst %/,%,$(dir $(DESIGN_JSON)))))
design_list = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join($(1)))")
BENCH_RTL := $(call design_list,d['files'])
BENCH_FILES := $(call design_list,d['bench']['files'])
BENCH_INC := $(call design_list,d['bench']['inc'])
BENCH_TOP := $(call design_list,[d['bench']['top']])
BENCH_PERIOD := $(call design_list,[str(d['clocks'][0]['period_ns'])])
BENCH_MACROS := $(wildcard sim/fakeregfile_*.sv)
BENCH_RUNS = python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"

# The clock gate wrapper instantiates a kit cell, whose model comes from the
# flow's copy of the ASAP7 cell views (the buffer file holds its latch primitive).
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := $(ASAP7_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# bench_verdict NAME, LOG: a run passes on exit 0 with BENCH PASS as its last
# line and no BENCH FAIL
define bench_verdict
last=$$(grep -v '^- ' $(2) | grep -v '^FIGURE ' | tail -1); \
if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2); then \
	echo "$(1): pass $$(grep '^FIGURE' $(2) | tr '\n' ' ')"; \
else \
	echo "$(1): FAIL, $$(grep -m1 'BENCH FAIL\|%Error\|rror' $(2) || echo "$$last")"; fail=1; \
fi
endef

.PHONY: bench bench-poppy bench-verilator

bench: bench-poppy bench-verilator

bench-poppy:
	@mkdir -p $(BENCH_OUT)/poppy
	@$(BENCH_RUNS) | { fail=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
		log=$(BENCH_OUT)/poppy/$$name.log; \
		$(POPPY) sim --timescale 1ns/1ps --threads 1 --seed 1 --top $(BENCH_TOP) $(foreach dir,$(BENCH_INC),-I $(dir)) \
			$(foreach cell,$(BENCH_CELLS),-v $(cell)) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) \
			$$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
		$(call bench_verdict,poppy $$name,$$log); \
	done; exit $$fail; }

VERILATOR_BENCH = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -j $(BENCH_THREADS) --output-groups $(BENCH_THREADS) \
	--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP) -o bench

$(BENCH_OUT)/verilator/obj/bench: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(BENCH_OUT)/verilator
	$(VERILATOR_BENCH) $(foreach dir,$(BENCH_INC),-I$(dir)) -Mdir $(BENCH_OUT)/verilator/obj \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_OUT)/verilator/build.log 2>&1 \
		|| { grep -m5 '%Error' $(BENCH_OUT)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_OUT)/verilator/obj/bench
	@$(BENCH_RUNS) | { fail=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
		log=$(BENCH_OUT)/verilator/$$name.log; \
		$(BENCH_OUT)/verilator/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
		$(call bench_verdict,verilator $$name,$$log); \
	done; exit $$fail; }

# Period sweep, outside CI: every bench run at each core period of
# SWEEP_PERIODS, on release 2.0's bench (SWEEP_BEFORE, taken from git) and on
# the working tree's, each in Poppy and in Verilator, SWEEP_JOBS runs side by
# side on one thread each. runs/period_sweep.py writes the table.
SWEEP_BEFORE ?= bdc768d
SWEEP_FIRST ?= 0.75
SWEEP_LAST ?= 1.05
SWEEP_STEP ?= 0.02
SWEEP_JOBS ?= 8
SWEEP_TIME_LIMIT ?= 300
SWEEP_OUT ?= build/sweep
SWEEP_TABLE ?= runs/period_sweep.rst
SWEEP_TITLE ?= Bench period sweep
SWEEP_BENCHES = before after
SWEEP_BENCH_FILES = $(notdir $(BENCH_FILES))

.PHONY: period-sweep period-sweep-runs

$(SWEEP_OUT)/before/tb/.copied: $(DESIGN_JSON)
	@mkdir -p $(dir $@)
	@for file in $(SWEEP_BENCH_FILES); do git show $(SWEEP_BEFORE):tb/$$file > $(dir $@)$$file || exit 1; done
	@git rev-parse $(SWEEP_BEFORE) > $@

$(SWEEP_OUT)/after/tb/.copied: $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(dir $@)
	@cp $(BENCH_FILES) $(dir $@)
	@{ git rev-parse HEAD; git diff --quiet HEAD -- tb || echo "with uncommitted changes"; } > $@

$(SWEEP_OUT)/%/verilator/obj/bench: $(SWEEP_OUT)/%/tb/.copied $(BENCH_RTL) $(BENCH_MACROS)
	@mkdir -p $(SWEEP_OUT)/$*/verilator
	$(VERILATOR_BENCH) -I$(SWEEP_OUT)/$*/tb -Mdir $(SWEEP_OUT)/$*/verilator/obj \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS) $(addprefix $(SWEEP_OUT)/$*/tb/,$(SWEEP_BENCH_FILES)) \
		> $(SWEEP_OUT)/$*/verilator/build.log 2>&1 || { grep -m5 '%Error' $(SWEEP_OUT)/$*/verilator/build.log; exit 1; }

# One line a run: bench, simulator, period, name and plusargs. Each run leaves
# its log and a status file with its exit code and seconds.
period-sweep-runs: $(foreach bench,$(SWEEP_BENCHES),$(SWEEP_OUT)/$(bench)/verilator/obj/bench)
	@python3 runs/period_sweep.py lanes --design $(DESIGN_JSON) --first $(SWEEP_FIRST) --last $(SWEEP_LAST) \
		--step $(SWEEP_STEP) --benches $(SWEEP_BENCHES) --simulators simulator verilator > $(SWEEP_OUT)/lanes.txt
	@echo "$$(wc -l < $(SWEEP_OUT)/lanes.txt) runs, $(SWEEP_JOBS) at a time"
	@xargs -P $(SWEEP_JOBS) -L 1 sh -c 'bench=$$1; simulator=$$2; period=$$3; name=$$4; shift 4; \
		folder=$(SWEEP_OUT)/$$bench/$$simulator; mkdir -p $$folder; log=$$folder/$$name@$$period.log; \
		start=$$(date +%s); \
		if [ $$simulator = simulator ]; then \
			timeout $(SWEEP_TIME_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads 1 --seed 1 --top $(BENCH_TOP) \
				-I $(SWEEP_OUT)/$$bench/tb $(foreach cell,$(BENCH_CELLS),-v $(cell)) $(BENCH_RTL) $(BENCH_MACROS) \
				$(addprefix $(SWEEP_OUT)/$$bench/tb/,$(SWEEP_BENCH_FILES)) "$$@" > $$log 2>&1; \
		else \
			timeout $(SWEEP_TIME_LIMIT) $(SWEEP_OUT)/$$bench/verilator/obj/bench +verilator+seed+1 "$$@" > $$log 2>&1; \
		fi; \
		echo $$? $$(( $$(date +%s) - start )) > $$folder/$$name@$$period.status' sh < $(SWEEP_OUT)/lanes.txt

period-sweep: period-sweep-runs
	python3 runs/period_sweep.py table --out $(SWEEP_OUT) --design $(DESIGN_JSON) --first $(SWEEP_FIRST) \
		--last $(SWEEP_LAST) --step $(SWEEP_STEP) --benches $(SWEEP_BENCHES) --simulators simulator verilator \
		--run "$(RUN)" --title "$(SWEEP_TITLE)" --table $(SWEEP_TABLE)

# Every bench run at the grade's period and at release 1.1's, in both
# simulators, from the same builds
.PHONY: grade-runs
grade-runs:
	$(MAKE) period-sweep SWEEP_FIRST=0.833 SWEEP_LAST=0.941 SWEEP_STEP=0.108 SWEEP_TABLE=runs/grade_runs.rst \
		SWEEP_TITLE="Bench runs at the periods of releases 2.0 and 1.1"

# Memory test reset bench (tests/bist_reset_tb.sv) on release 2.2.2's patched
# copy, in Poppy and in Verilator; on release 2.2.1's copy, whose fail flops a
# core reset clears, it must fail. The macro 3 fault comes from the plusargs.
BIST_RESET_ARGS := +seed=1 +stuck_macro=3 +stuck_line=17 +stuck_bit=3 +stuck_value=0 +period_ns=0.833
BIST_RESET_OUT := build/bench/bist_reset
bist_reset_list = $(shell python3 -c "import json; d = json.load(open('$(1)/design.json')); print(' '.join($(2)))")
bist_reset_rtl = $(call bist_reset_list,$(1),d['files'])
bist_reset_bench = $(call bist_reset_list,$(1),[f for f in d['bench']['files'] if f.rsplit('/', 1)[-1] not in ('lahr_orb_tb.sv', 'orb_run_sequences.sv')]) tests/bist_reset_tb.sv
bist_reset_inc = $(call bist_reset_list,$(1),d['bench']['inc'])

# bist_reset_poppy NAME, COPY, DESIGN: a run on DESIGN's files (the copy's
# RTL, or a netlist with the cell models) and the copy's bench files
define bist_reset_poppy
mkdir -p $(BIST_RESET_OUT); log=$(BIST_RESET_OUT)/$(1).log; \
$(POPPY) sim --timescale 1ns/1ps --threads 1 --seed 1 --top bist_reset_tb $(foreach dir,$(call bist_reset_inc,$(2)),-I $(dir)) \
	$(3) $(BENCH_MACROS) $(call bist_reset_bench,$(2)) $(BIST_RESET_ARGS) > $$log 2>&1; code=$$?
endef

.PHONY: bench-bist-reset bench-bist-reset-case bench-bist-reset-netlists

bench-bist-reset: eco2-source
	@fail=0; $(call bist_reset_poppy,poppy_2_2_2,$(ECO2_SRC),$(foreach cell,$(BENCH_CELLS),-v $(cell)) $(call bist_reset_rtl,$(ECO2_SRC))); \
	$(call bench_verdict,poppy bist_reset 2.2.2,$(BIST_RESET_OUT)/poppy_2_2_2.log); \
	mkdir -p $(BIST_RESET_OUT)/verilator; \
	$(subst --top-module $(BENCH_TOP),--top-module bist_reset_tb,$(VERILATOR_BENCH)) $(foreach dir,$(call bist_reset_inc,$(ECO2_SRC)),-I$(dir)) -Mdir $(BIST_RESET_OUT)/verilator/obj \
		$(BENCH_CELLS) $(call bist_reset_rtl,$(ECO2_SRC)) $(BENCH_MACROS) $(call bist_reset_bench,$(ECO2_SRC)) > $(BIST_RESET_OUT)/verilator/build.log 2>&1 \
		|| { grep -m5 '%Error' $(BIST_RESET_OUT)/verilator/build.log; exit 1; }; \
	$(BIST_RESET_OUT)/verilator/obj/bench +verilator+seed+1 $(BIST_RESET_ARGS) > $(BIST_RESET_OUT)/verilator_2_2_2.log 2>&1; code=$$?; \
	$(call bench_verdict,verilator bist_reset 2.2.2,$(BIST_RESET_OUT)/verilator_2_2_2.log); \
	exit $$fail

bench-bist-reset-case: eco-source
	@$(call bist_reset_poppy,poppy_2_2_1,$(ECO_SRC),$(foreach cell,$(BENCH_CELLS),-v $(cell)) $(call bist_reset_rtl,$(ECO_SRC))); \
	if [ $$code = 0 ] && ! grep -q "BENCH FAIL" $(BIST_RESET_OUT)/poppy_2_2_1.log; then \
		echo "the memory test reset bench passed release 2.2.1's copy"; exit 1; \
	else grep -m1 "BENCH FAIL" $(BIST_RESET_OUT)/poppy_2_2_1.log | sed 's/$$/ (release 2.2.1, as expected)/'; fi

# The same on the routed netlists, outside CI: release 2.2.2's passes, and
# release 2.2.1's fails
bench-bist-reset-netlists:
	@$(MAKE) --no-print-directory $(CHECK_CELLS) eco2-built
	@fail=0; $(call bist_reset_poppy,netlist_2_2_2,$(ECO2_SRC),-v $(CHECK_CELLS) $(ECO2_DIR)/final/lahr_orb.v); \
	$(call bench_verdict,poppy bist_reset on release 2.2.2's routed netlist,$(BIST_RESET_OUT)/netlist_2_2_2.log); \
	$(call bist_reset_poppy,netlist_2_2_1,$(ECO_SRC),-v $(CHECK_CELLS) $(ECO_DIR)/final/lahr_orb.v); \
	if [ $$code = 0 ] && ! grep -q "BENCH FAIL" $(BIST_RESET_OUT)/netlist_2_2_1.log; then \
		echo "the memory test reset bench passed release 2.2.1's routed netlist"; fail=1; \
	else grep -m1 "BENCH FAIL" $(BIST_RESET_OUT)/netlist_2_2_1.log | sed 's/$$/ (release 2.2.1'"'"'s routed netlist, as expected)/'; fi; \
	exit $$fail
