# NETLIST SIMULATION
# Four-state simulations of the final netlists in poppy, with the kit's cell models: scan shift
# through every chain, control outputs through each reset, and BIST and the TAP on the top with
# the partitions' netlists. A run that can't start, exits non-zero, times out or leaves no verdict
# in its log fails.
NETSIM := build/netsim
PART_NETLIST ?= build/efa_part/final.v
TOP_NETLIST ?= build/efa_top/final.v
NETSIM_TIMEOUT ?= 900
# A metal revision's netlist runs its own copy of the benches (BENCH_ROOT=build/eco_src/).
BENCH_ROOT ?=
SCAN_MAX_LENGTH := 500
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

NETSIM_RUN = timeout $(NETSIM_TIMEOUT) poppy sim --timescale 1ns/1ps --build-threads 2 --threads 1 -nospecify

# CELL MODELS
# The kit ships RVT models only, so the SLVT ones are copies renamed to the _SL suffix. Flops and
# latches get 10 ps from clock to output in their copies: with the clock tree at zero delay, a
# flop's new value would otherwise race the next flop's clock through the tree's buffers.
NETSIM_CELLS := $(NETSIM)/cells
KIT_COMBINATIONAL := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
CELL_MODELS := $(foreach file,$(KIT_COMBINATIONAL),$(KIT_CELLS)/asap7sc7p5t_$(file).v) $(KIT_CELLS)/empty.v \
	$(NETSIM_CELLS)/SEQ_R.v $(foreach file,AO INVBUF OA SIMPLE SEQ,$(NETSIM_CELLS)/$(file)_SL.v)

$(NETSIM_CELLS)/SEQ_R.v: $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((QN?),/\1buf #(0.01) (\2,/' $< > $@
	@test $$(grep -c 'buf #(0.01)' $@) -gt 0

$(NETSIM_CELLS)/SEQ_SL.v: $(NETSIM_CELLS)/SEQ_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(NETSIM_CELLS)/%_SL.v: $(KIT_CELLS)/asap7sc7p5t_%_RVT_TT_201020.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

NETSIM_MODELS = $(CELL_MODELS) sim/fakeram_256x64.sv

.PHONY: netlist-sim scan-shift-efa_part scan-shift-efa_top scan-shift-bad reset-x-efa_part reset-x-efa_top reset-x-bad
.PHONY: bist-tap-netlist bist-tap-netlist-bad

netlist-sim: scan-shift-efa_part reset-x-efa_part scan-shift-efa_top reset-x-efa_top bist-tap-netlist

# SCAN SHIFT
# $(1) netlist, $(2) folder, $(3) bench, $(4) further netlists, $(5) arguments of the chain check
define scan_shift
	@test -f $(1) || { echo "scan shift: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	$(NETSIM_RUN) --top $(3) $(BENCH_ROOT)rtl/efa_pkg.sv $(BENCH_ROOT)tb/netlist/scan_shift_check.sv $(BENCH_ROOT)tb/netlist/$(3).sv $(1) $(4) \
		$(NETSIM_MODELS) > $(2)/sim.log 2>&1 || { tail -20 $(2)/sim.log; echo "scan shift: the simulation failed"; exit 1; }
	python3 scripts/scan_chains.py --netlist $(1) --max-length $(SCAN_MAX_LENGTH) --log $(2)/sim.log $(5) \
		> $(2)/report.txt; status=$$?; cat $(2)/report.txt; exit $$status
endef

scan-shift-efa_part: $(CELL_MODELS)
	$(call scan_shift,$(PART_NETLIST),$(NETSIM)/scan_efa_part,scan_part_tb,,--top efa_part --chains 15)

scan-shift-efa_top: $(CELL_MODELS)
	@test -f $(PART_NETLIST) || { echo "scan shift: no netlist $(PART_NETLIST)"; exit 1; }
	$(call scan_shift,$(TOP_NETLIST),$(NETSIM)/scan_efa_top,scan_top_tb,$(PART_NETLIST),\
		--top efa_top --chains 136 --block $(PART_NETLIST) --block-chains 15)

# Must fail: chain 3 cut at its 101st flop, and the scan enable of the 51st flop of chain 7
# tied low, which only the simulation can see.
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(NETSIM)/bad
	python3 tests/cases/bad_scan_netlist.py --netlist $(PART_NETLIST) --top efa_part --chains 15 \
		--output $(NETSIM)/bad/scan_efa_part.v
	$(call scan_shift,$(NETSIM)/bad/scan_efa_part.v,$(NETSIM)/scan_bad,scan_part_tb,,--top efa_part --chains 15)

# RESETS IN FOUR STATES
# $(1) netlist, $(2) folder, $(3) bench, $(4) further files
define reset_x
	@test -f $(1) || { echo "reset check: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@echo "reset check: $(3) on $(1)"
	@$(NETSIM_RUN) --top $(3) $(BENCH_ROOT)rtl/efa_pkg.sv $(4) $(BENCH_ROOT)tb/netlist/$(3).sv $(1) $(NETSIM_MODELS) > $(2)/sim.log 2>&1; \
		status=$$?; grep -E '^(PHASE|UNKNOWN|RESET X|ERROR|[0-9]+ control)' $(2)/sim.log; \
		if [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(2)/sim.log && ! grep -q 'RESET X FAIL' $(2)/sim.log; then \
			echo "reset check passed: $(1)"; \
		else \
			echo "reset check FAILED (exit $$status): $(1)"; exit 1; \
		fi
endef

reset-x-efa_part: $(CELL_MODELS)
	$(call reset_x,$(PART_NETLIST),$(NETSIM)/reset_efa_part,reset_part_tb,)

reset-x-efa_top: $(CELL_MODELS)
	@test -f $(PART_NETLIST) || { echo "reset check: no netlist $(PART_NETLIST)"; exit 1; }
	$(call reset_x,$(TOP_NETLIST),$(NETSIM)/reset_efa_top,reset_top_tb,\
		$(BENCH_ROOT)tb/efa_tb_pkg.sv $(BENCH_ROOT)tb/efa_tb_axi.sv $(BENCH_ROOT)tb/efa_tb_jtag.sv $(PART_NETLIST))

# Must fail: the register behind the partition's busy output has its D input open.
reset-x-bad: $(CELL_MODELS)
	@mkdir -p $(NETSIM)/bad
	python3 tests/cases/bad_reset_netlist.py --netlist $(PART_NETLIST) --top efa_part --port busy \
		--output $(NETSIM)/bad/reset_efa_part.v
	$(call reset_x,$(NETSIM)/bad/reset_efa_part.v,$(NETSIM)/reset_bad,reset_part_tb,)

# BIST AND TAP
# The bench's BIST and TAP runs on the top's netlist with every partition as its netlist. Sign-off
# simulates each level's netlist with the other level as RTL, never the two netlists together.
define BIST_TAP_RUNS
bist +test=bist +sram_fault=gen_part[5].u_part.gen_bank[2].u_bank.u_ram
bist_all +test=bist +sram_fault=u_ram
smoke +test=smoke
conflicts +test=conflicts
reset_axi +test=reset_axi
tap_bist_vs_batch +test=tap_bist_vs_batch
tap_reset_after_start +test=tap_reset_after_start
endef
export BIST_TAP_RUNS

BENCH_NETLIST_SOURCES := $(addprefix $(BENCH_ROOT),rtl/efa_pkg.sv tb/efa_tb_pkg.sv tb/efa_tb_stream.sv tb/efa_tb_axi.sv \
	tb/efa_tb_jtag.sv tb/efa_tb.sv)

# $(1) top netlist, $(2) partition netlist, $(3) folder
define bist_tap
	@test -f $(1) || { echo "BIST and TAP: no netlist $(1)"; exit 1; }
	@test -f $(2) || { echo "BIST and TAP: no netlist $(2)"; exit 1; }
	@mkdir -p $(3)
	@echo "$$BIST_TAP_RUNS" > $(3)/runs.txt
	@failed=0; \
	while read -r name plusargs; do \
	  [ -n "$$name" ] || continue; \
	  start=$$(date +%s); \
	  $(NETSIM_RUN) --top efa_tb $(BENCH_NETLIST_SOURCES) $(1) $(2) $(NETSIM_MODELS) $$plusargs +period_ns=0.941 \
	    > $(3)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(3)/$$name.log && ! grep -q 'BENCH FAIL' $(3)/$$name.log; then \
	    printf 'PASS %-22s %4d s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL %-22s %4d s  exit %d  %s\n' $$name $$seconds $$code $(3)/$$name.log; \
	    grep -m 5 -i 'error\|fail' $(3)/$$name.log; failed=1; \
	  fi; \
	done < $(3)/runs.txt; \
	exit $$failed
endef

bist-tap-netlist: $(CELL_MODELS)
	$(call bist_tap,$(TOP_NETLIST),$(PART_NETLIST),$(NETSIM)/bist_tap)

# Must fail: bit 63 of bank 3's read data is left open in every partition.
bist-tap-netlist-bad: $(CELL_MODELS)
	@mkdir -p $(NETSIM)/bad
	sed -f tests/cases/bad_bist_sram_bit.sed $(PART_NETLIST) > $(NETSIM)/bad/bist_efa_part.v
	@! cmp -s $(PART_NETLIST) $(NETSIM)/bad/bist_efa_part.v || { echo "the SRAM bit was not cut"; exit 1; }
	$(call bist_tap,$(TOP_NETLIST),$(NETSIM)/bad/bist_efa_part.v,$(NETSIM)/bist_tap_bad)
