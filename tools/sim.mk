# SIMULATION OF THE TOP-LEVEL TESTBENCH
# bench runs every entry of BENCH_RUNS in Verilator from one build; bench-four-state runs
# BENCH_POPPY_RUNS in Poppy, in four states. A run passes when its log holds BENCH PASS
# and no BENCH FAIL or simulator error.
BENCH_FILELIST := tb/efa_tb.f
BENCH_TOP := efa_tb
BENCH_DIR := build/bench
BENCH_PERIOD_NS ?= 0.941
BENCH_SEED ?= 1
BENCH_THREADS := 4
BENCH_SOURCES = $(shell grep -v '^\s*$$' $(BENCH_FILELIST))

# One run a line: name, then its plusargs.
define BENCH_RUNS
smoke +test=smoke
random +test=random +seed=2
short +test=short +seed=3
overflow_one_j +test=overflow_one_j +seed=4
directed +test=directed
table +test=table
reset_core +test=reset_core
reset_axi +test=reset_axi
bist_all +test=bist +sram_fault=u_ram
conflicts +test=conflicts
bist +test=bist +sram_fault=gen_part[5].u_part.gen_bank[2].u_bank.u_ram
workload +test=workload
endef
export BENCH_RUNS

BENCH_POPPY_RUNS ?= smoke random short overflow_one_j directed table reset_core reset_axi bist_all conflicts bist workload

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
	--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -f $(BENCH_FILELIST)
POPPY_BENCH = poppy sim --timescale 1ns/1ps --build-threads $(BENCH_THREADS) --threads 1 \
	-f $(BENCH_FILELIST) --top $(BENCH_TOP) --seed $(BENCH_SEED)

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILELIST) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) > $(BENCH_DIR)/verilator.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@echo "$$BENCH_RUNS" > $(BENCH_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r name plusargs; do \
	  [ -n "$$name" ] || continue; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/$$name.log && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$name.log; then \
	    printf 'PASS %-16s %6d ms\n' $$name $$ms; \
	  else \
	    printf 'FAIL %-16s %6d ms  %s\n' $$name $$ms $(BENCH_DIR)/$$name.log; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "all runs $$total ms"; \
	exit $$failed

bench-four-state:
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "$$BENCH_RUNS" > $(BENCH_DIR)/runs.txt
	@failed=0; \
	for name in $(BENCH_POPPY_RUNS); do \
	  plusargs=$$(awk -v run=$$name '$$1 == run { $$1 = ""; print }' $(BENCH_DIR)/runs.txt); \
	  $(POPPY_BENCH) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/poppy/$$name.log && \
	     ! grep -q 'BENCH FAIL' $(BENCH_DIR)/poppy/$$name.log; then \
	    echo "PASS $$name (four-state)"; \
	  else \
	    echo "FAIL $$name (four-state): $(BENCH_DIR)/poppy/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
