# PROJECT CHECKS
# Flat timing, clock arrival, utilization and SLVT share, static IR drop at 1.25 times the
# workload's power, and the spare cells' reach. Each check exits 1 on a miss or when it cannot
# run, and each has a -bad target that runs it on a faulty input from tests/cases, which it
# must reject.
CHECKS_DIR := build/checks
CHECK_THREADS := 3
CHECK_LAYOUT = $(subst -threads $(THREADS),-threads $(CHECK_THREADS),$(LAYOUT))
CHECK_MODES := func shift bist
CHECK_CORNERS := slow fast

# INPUTS
# The partition's and the top's final views. Until the top is routed, its placed or clock-tree
# database can stand in, with parasitics estimated from the placement (the -placed targets).
PART_DB ?= build/efa_part/final.odb
PART_NETLIST ?= build/efa_part/final.v
PART_SPEF ?= build/efa_part/final.spef
PART_LIB ?= build/efa_part/abstract/efa_part_typical.lib
TOP_DB ?= build/efa_top/final.odb
TOP_NETLIST ?= build/efa_top/final.v
TOP_SPEF ?= build/efa_top/final.spef
TOP_PLACED_DB ?= build/efa_top/cts.odb
TOP_BUMPS ?= signoff/efa_top.power.toml
PART_SDC ?= constraints/efa_part.sdc
ACTIVITY_DIR := build/checks/activity

.PHONY: checks check-flat-timing check-flat-timing-part check-flat-timing-placed check-flat-timing-bad
.PHONY: check-flat-timing-views-bad
.PHONY: check-clock-arrival check-clock-arrival-part check-clock-arrival-placed check-clock-arrival-bad
.PHONY: check-utilization check-utilization-part check-utilization-bad
.PHONY: check-ir check-ir-part check-ir-top check-ir-bad
.PHONY: check-spares check-spares-bad

# Every check runs, and the target fails if any failed.
checks:
	@status=0; for check in check-flat-timing check-clock-arrival check-utilization check-ir; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# FLAT TIMING
# One session for each mode and corner. At the top, a session of the top alone, with the
# partition's timing view of the session's mode, first counts its own unconstrained endpoints and
# times the partitions' boundary paths, which the flat session times again and compares. Every
# session runs, and the target fails if any failed. Bist has the functional constraints, so it
# takes the functional views.
PART_VIEWS ?= build/efa_part/abstract
VIEW_TOLERANCE_PS := 12

define flat_timing
	@mkdir -p $(CHECKS_DIR)/$(1)
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
		run=$(CHECKS_DIR)/$(1)/$$mode.$$corner; rm -f $$run.txt $$run.alone $$run.alone.sdc; \
		case $$mode in shift) view=shift;; *) view=func;; esac; \
		baseline=; if [ -n "$(5)" ]; then \
			baseline=$$run.alone; \
			TOP=$(2) MODE=$$mode CORNER=$$corner SDC=$(3) NETLISTS="$(4)" TOP_SPEF=$(6) REPORT=$$run.txt \
			PARTITION_LIB=$(PART_VIEWS)/efa_part_$${view}_$$corner.lib BASELINE_OUT=$$baseline \
			$(CHECK_LAYOUT) -log $$run.alone.log scripts/flat_timing.tcl > /dev/null \
			|| { failed=1; echo "$(2) $$mode $$corner: the top alone did not run"; tail -2 $$run.alone.log; continue; }; \
		fi; \
		TOP=$(2) MODE=$$mode CORNER=$$corner SDC=$(3) NETLISTS="$(4) $(5)" TOP_SPEF=$(6) PARTITION_SPEF=$(7) \
		BASELINE=$$baseline REPORT=$$run.txt VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
		$(CHECK_LAYOUT) -log $$run.log scripts/flat_timing.tcl > /dev/null || failed=1; \
		cat $$run.txt 2>/dev/null || { failed=1; echo "$(2) $$mode $$corner: did not run"; tail -2 $$run.log; }; \
	done; done; exit $$failed
endef

check-flat-timing:
	$(call flat_timing,flat_timing,efa_top,constraints/efa_top.sdc,$(TOP_NETLIST),$(PART_NETLIST),$(TOP_SPEF),$(PART_SPEF))

check-flat-timing-part:
	$(call flat_timing,flat_timing_part,efa_part,$(PART_SDC),$(PART_NETLIST),,$(PART_SPEF),)

# Parasitics of the placed top are estimated in a session of their own and written as SPEF,
# beside the netlist of the same database.
$(CHECKS_DIR)/top_placed.spef: $(TOP_PLACED_DB)
	@mkdir -p $(CHECKS_DIR)
	ESTIMATE_DB=$(TOP_PLACED_DB) ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(CHECKS_DIR)/top_placed.v CORNER=slow \
		$(CHECK_LAYOUT) -log $(CHECKS_DIR)/top_placed_spef.log scripts/flat_timing.tcl > /dev/null \
		|| { tail -20 $(CHECKS_DIR)/top_placed_spef.log; exit 1; }

check-flat-timing-placed: $(CHECKS_DIR)/top_placed.spef
	$(call flat_timing,flat_timing_placed,efa_top,constraints/efa_top.sdc,$(CHECKS_DIR)/top_placed.v,$(PART_NETLIST),$(CHECKS_DIR)/top_placed.spef,$(PART_SPEF))

# The bad constraints leave 400 ps of extra setup uncertainty and an unconstrained output.
check-flat-timing-bad:
	$(MAKE) --no-print-directory check-flat-timing-part CHECK_MODES=func CHECK_CORNERS=slow \
		CHECKS_DIR=$(CHECKS_DIR)/bad PART_SDC=tests/cases/bad_flat_timing.sdc

# The bad view of the functional mode at SS has the setup arcs of bc_data[35], the worst broadcast
# input of partition 6, 20 ps larger, beyond the tolerance.
check-flat-timing-views-bad:
	@mkdir -p $(CHECKS_DIR)/bad/views
	python3 tests/cases/bad_view_setup.py --pin 'bc_data[35]' --shift 20 \
		$(PART_VIEWS)/efa_part_func_slow.lib $(CHECKS_DIR)/bad/views/efa_part_func_slow.lib
	$(MAKE) --no-print-directory check-flat-timing CHECK_MODES=func CHECK_CORNERS=slow \
		CHECKS_DIR=$(CHECKS_DIR)/bad PART_VIEWS=$(CHECKS_DIR)/bad/views

# CLOCK ARRIVAL
# Insertion delay and skew at SS in the functional mode, from the flat session. The partition
# alone is held to its share of the insertion delay (260 ps, gate included).
define clock_arrival
	@mkdir -p $(CHECKS_DIR)/$(1)
	TOP=$(2) MODE=func CORNER=slow SDC=$(3) NETLISTS="$(4)" TOP_SPEF=$(5) PARTITION_SPEF=$(6) \
		REPORT=$(CHECKS_DIR)/$(1)/unused.txt ARRIVAL_TABLE=$(CHECKS_DIR)/$(1)/arrivals.tsv \
		CORE_LIMIT_PS=$(7) AXI_LIMIT_PS=715 ARRAY_SKEW_PS=100 PARTITION_SKEW_PS=80 \
		$(CHECK_LAYOUT) -log $(CHECKS_DIR)/$(1)/run.log scripts/clock_arrival.tcl > /dev/null \
		|| { sed -n '/^group /,$$p' $(CHECKS_DIR)/$(1)/run.log; grep -h '^Error' $(CHECKS_DIR)/$(1)/run.log; exit 1; }
	@sed -n '/^group /,$$p' $(CHECKS_DIR)/$(1)/run.log
endef

check-clock-arrival:
	$(call clock_arrival,clock_arrival,efa_top,constraints/efa_top.sdc,$(TOP_NETLIST) $(PART_NETLIST),$(TOP_SPEF),$(PART_SPEF),600)

check-clock-arrival-part:
	$(call clock_arrival,clock_arrival_part,efa_part,$(PART_SDC),$(PART_NETLIST),$(PART_SPEF),,260)

check-clock-arrival-placed: $(CHECKS_DIR)/top_placed.spef
	$(call clock_arrival,clock_arrival_placed,efa_top,constraints/efa_top.sdc,$(CHECKS_DIR)/top_placed.v $(PART_NETLIST),$(CHECKS_DIR)/top_placed.spef,$(PART_SPEF),600)

# The bad constraints put 150 ps of wire on one register's clock pin.
check-clock-arrival-bad:
	$(MAKE) --no-print-directory check-clock-arrival-part CHECKS_DIR=$(CHECKS_DIR)/bad PART_SDC=tests/cases/bad_clock_arrival.sdc

# UTILIZATION AND SLVT SHARE
# The partition is held to its planned 53% within one point, and every level to 28% SLVT cells.
# The top counts each placed partition with the partition's own cells.
UTILIZATION = SLVT_LIMIT_PCT=28 $(CHECK_LAYOUT)

check-utilization-part:
	@mkdir -p $(CHECKS_DIR)
	LEVEL=efa_part DATABASE=$(PART_DB) RESULTS=$(CHECKS_DIR)/utilization_efa_part.txt \
		UTILIZATION_PCT=53 UTILIZATION_BAND_PCT=1 $(UTILIZATION) scripts/utilization.tcl

# The top runs even when the partition misses, so that every figure is seen.
check-utilization:
	@status=0; $(MAKE) --no-print-directory check-utilization-part || status=1; \
	LEVEL=efa_top DATABASE=$(TOP_DB) RESULTS=$(CHECKS_DIR)/utilization_efa_top.txt \
		PARTITION_RESULTS=$(CHECKS_DIR)/utilization_efa_part.txt $(UTILIZATION) scripts/utilization.tcl || status=1; \
	exit $$status

# The bad database has its RVT inverters and buffers turned SLVT and a core a quarter wider.
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	DATABASE=$(PART_DB) BAD_DATABASE=$(CHECKS_DIR)/bad/utilization.odb $(CHECK_LAYOUT) tests/cases/bad_utilization.tcl
	$(MAKE) --no-print-directory check-utilization-part CHECKS_DIR=$(CHECKS_DIR)/bad PART_DB=$(CHECKS_DIR)/bad/utilization.odb

# STATIC IR DROP
# The activity is the power-virus window of the bench's workload run, on the partition's final
# netlist in every copy, dumped for gen_part[0].u_part. The drop is solved at the workload's
# power, with each SRAM at 3 mW, and scaled by 1.25, which is exact for a static drop. Each level
# is held to 1.25 times its share in its limits file, and both levels together to 3% a rail.
# The maps go to doc/ir.
# Power is taken at TT (0.7 V), the corner of the sign-off power check.
IR_SUPPLY := 0.7
IR_MAPS ?= doc/ir
# The maps carry the commit, marked + if the tree has other changes than the maps themselves.
IR_SOURCE = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- . ':!$(IR_MAPS)'),+,)

$(ACTIVITY_DIR)/efa_part.saif: $(PART_NETLIST) scripts/ir_drop_activity.py
	python3 scripts/ir_drop_activity.py --netlist $(PART_NETLIST) --build $(ACTIVITY_DIR)/efa_part \
		--threads $(CHECK_THREADS) --saif $@

# The top's own cells take their activity from a run with the top's final netlist as well.
$(ACTIVITY_DIR)/efa_top.saif: $(PART_NETLIST) $(TOP_NETLIST) scripts/ir_drop_activity.py
	python3 scripts/ir_drop_activity.py --netlist $(PART_NETLIST) --top-netlist $(TOP_NETLIST) --instance "" \
		--build $(ACTIVITY_DIR)/efa_top --threads $(CHECK_THREADS) --saif $@

define ir_drop
	@mkdir -p $(CHECKS_DIR)/$(1)
	LEVEL=$(2) DATABASE=$(3) SPEF=$(4) SDC=constraints/$(2).sdc OUT=$(CHECKS_DIR)/$(1) SUPPLY=$(IR_SUPPLY) \
		SAIF=$(5) SAIF_SCOPE=$(6) $(7) \
		$(CHECK_LAYOUT) -log $(CHECKS_DIR)/$(1)/run.log scripts/ir_drop.tcl > /dev/null \
		|| { tail -5 $(CHECKS_DIR)/$(1)/run.log; exit 1; }
	@grep "^activity:\|^power at" $(CHECKS_DIR)/$(1)/run.log
	python3 scripts/ir_drop_report.py --level $(2) --folder $(CHECKS_DIR)/$(1) --limits signoff/$(2).limits.toml \
		--supply $(IR_SUPPLY) --maps $(IR_MAPS) --source "from $(3) at commit $(IR_SOURCE)" $(8)
endef

check-ir-part: $(ACTIVITY_DIR)/efa_part.saif
	$(call ir_drop,ir_efa_part,efa_part,$(PART_DB),$(PART_SPEF),$(ACTIVITY_DIR)/efa_part.saif,efa_power_window/bench/dut/gen_part[0]/u_part,,)

check-ir: $(ACTIVITY_DIR)/efa_top.saif
	@status=0; $(MAKE) --no-print-directory check-ir-part || status=1; \
	$(MAKE) --no-print-directory check-ir-top || status=1; exit $$status

check-ir-top: $(ACTIVITY_DIR)/efa_top.saif
	$(call ir_drop,ir_efa_top,efa_top,$(TOP_DB),$(TOP_SPEF),$(ACTIVITY_DIR)/efa_top.saif,efa_power_window/bench/dut,PARTITION_LIB=$(PART_LIB) PARTITION_POWER=$(CHECKS_DIR)/ir_efa_part/power.txt BUMPS=$(TOP_BUMPS),--other $(CHECKS_DIR)/ir_efa_part/results.txt)

# The bad database has M5 and M6 forty times as resistive. Its maps stay in the build folder.
check-ir-bad: $(ACTIVITY_DIR)/efa_part.saif
	@mkdir -p $(CHECKS_DIR)/bad
	DATABASE=$(PART_DB) BAD_DATABASE=$(CHECKS_DIR)/bad/ir.odb $(CHECK_LAYOUT) tests/cases/bad_ir_drop.tcl
	$(MAKE) --no-print-directory check-ir-part CHECKS_DIR=$(CHECKS_DIR)/bad PART_DB=$(CHECKS_DIR)/bad/ir.odb \
		IR_MAPS=$(CHECKS_DIR)/bad/maps

# SPARE CELLS
# Every register within 40 um of a spare flop and of a group of spare gates, every group complete,
# its inputs tied and its outputs open, and every spare where the placement stage left it.
SPARE_CHECK = MAX_DISTANCE_UM=40 $(CHECK_LAYOUT) scripts/check_spares.tcl

check-spares:
	@status=0; for level in efa_part efa_top; do \
		LEVEL=$$level DATABASE=build/$$level/final.odb PLACED=build/$$level/spares.tsv $(SPARE_CHECK) || status=1; \
	done; exit $$status

# The bad database has every spare group within 45 um of the register nearest the partition's
# centre deleted.
check-spares-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	DATABASE=$(PART_DB) BAD_DATABASE=$(CHECKS_DIR)/bad/spares.odb $(CHECK_LAYOUT) tests/cases/bad_spares.tcl
	LEVEL=efa_part DATABASE=$(CHECKS_DIR)/bad/spares.odb PLACED=build/efa_part/spares.tsv $(SPARE_CHECK)
