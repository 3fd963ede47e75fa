# Simulator line of the memory test results, included by views/bist.mk

BIST_TIME_LIMIT ?= 120
BIST_JOBS ?= 4

# bist_runs DIR, NETLIST: runs each input line "SIM NAME PLUSARGS" (SIM rtl or
# netlist) as one bench run on one thread, BIST_JOBS at a time, into
# DIR/SIM/NAME.log, and writes its exit code and milliseconds to
# DIR/SIM/NAME.status
define bist_runs
xargs -P $(BIST_JOBS) -L 1 sh -c 'simulation=$$1; name=$$2; shift 2; \
	if [ $$simulation = rtl ]; then design="$(BENCH_RTL)"; else design="$(2)"; fi; \
	start=$$(date +%s%N); \
	timeout $(BIST_TIME_LIMIT) $(POPPY) sim --timescale 1ns/1ps --threads 1 --seed 1 -nospecify --top $(BENCH_TOP) $(foreach dir,$(BENCH_INC),-I $(dir)) \
		-v $(CHECK_CELLS) $$design $(CHECK_MACROS) $(BENCH_FILES) "$$@" +period_ns=$(BENCH_PERIOD) \
		> $(1)/$$simulation/$$name.log 2>&1; \
	echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(1)/$$simulation/$$name.status' sh
endef
