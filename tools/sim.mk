# Simulator recipes of the testbench, included by the Makefile. make bench runs
# every entry of design.json's bench in Poppy (four states) and in Verilator as
# the sign-off does.

POPPY ?= poppy
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_OUT := build/bench

# The ECO's runs name the patched copy's design file
DESIGN_JSON ?= design.json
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

$(BENCH_OUT)/verilator/obj/bench: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(BENCH_OUT)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique -j $(BENCH_THREADS) --output-groups $(BENCH_THREADS) \
		--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module $(BENCH_TOP) $(foreach dir,$(BENCH_INC),-I$(dir)) -Mdir $(BENCH_OUT)/verilator/obj -o bench \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_OUT)/verilator/build.log 2>&1 \
		|| { grep -m5 '%Error' $(BENCH_OUT)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_OUT)/verilator/obj/bench
	@$(BENCH_RUNS) | { fail=0; while read -r args; do \
		name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
		log=$(BENCH_OUT)/verilator/$$name.log; \
		$(BENCH_OUT)/verilator/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
		$(call bench_verdict,verilator $$name,$$log); \
	done; exit $$fail; }
