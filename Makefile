LEVEL ?= efa_part
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
SDC := constraints/$(LEVEL).sdc
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
BLACKBOXES_efa_top := efa_part
BLACKBOXES := $(BLACKBOXES_$(LEVEL))

include tools/tools.mk
include tools/sim.mk
SIGNOFF = signoff run -j $(THREADS)
MERGE_GDS = klayout -b -r flow/merge_gds.py

.DELETE_ON_ERROR:
.PHONY: synth floorplan power_grid place cts route eco finish abstracts ci ci-flow check-floorplan check-floorplan-bad equivalence early FORCE
.PHONY: check-top-floorplan check-top-floorplan-bad

synth: $(BUILD)/$(LEVEL).v
floorplan: $(BUILD)/floorplan.odb
power_grid: $(BUILD)/power_grid.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds
abstracts: $(BUILD)/abstract/$(LEVEL).lef

# CONTENT STAMPS
# A stage's stamp holds the hashes of its inputs and settings, and is rewritten only when they
# change, so a stage reruns on a change of content and not of time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl,$(SYNTHESIZE) $(LEVEL) $(BLACKBOXES))
# The top has stages of its own (TOP LEVEL).
ifneq ($(LEVEL),efa_top)
$(BUILD)/floorplan.stamp: $(BUILD)/$(LEVEL).v FORCE
	$(call stamp,$(BUILD)/$(LEVEL).v $(SDC) flow/floorplan.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/power_grid.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) flow/power_grid.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/place.stamp: $(BUILD)/power_grid.odb FORCE
	$(call stamp,$(BUILD)/power_grid.odb $(SDC) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC) flow/cts.tcl flow/clock_supply.tcl flow/settings.tcl flow/corners.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(SDC) flow/route.tcl flow/settings.tcl flow/corners.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/finish.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(SDC) flow/finish.tcl flow/merge_gds.py flow/settings.tcl flow/corners.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT) $(MERGE_GDS))
endif
$(BUILD)/abstracts.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(PARTITION_VIEWS_ALL) $(SDC) flow/abstracts.tcl flow/settings.tcl flow/corners.tcl tools/tools.mk,$(LAYOUT))

# STAGES
LAYOUT_ENV = RESULTS=$(BUILD) TOP=$(LEVEL) SDC=$(SDC) EFA_MODE=flow

$(BUILD)/$(LEVEL).v: $(BUILD)/synth.stamp
	EFA_MODE=flow $(SYNTHESIZE) $(LEVEL) $(BUILD) $(SDC) "$(BLACKBOXES)" $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_vt.txt

ifneq ($(LEVEL),efa_top)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT_ENV) NETLIST=$(BUILD)/$(LEVEL).v $(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -30 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/power_grid.odb: $(BUILD)/power_grid.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/power_grid.log flow/power_grid.tcl > /dev/null \
		|| { tail -30 $(BUILD)/power_grid.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null \
		|| { tail -30 $(BUILD)/place.log; exit 1; }
endif

ifneq ($(LEVEL),efa_top)
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null \
		|| { tail -30 $(BUILD)/cts.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null \
		|| { tail -30 $(BUILD)/route.log; exit 1; }

# The database, DEF and netlist come from the layout tool, the GDS from KLayout, which merges
# the cells' layouts into the routed DEF.
$(BUILD)/final.odb: $(BUILD)/finish.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/finish.log flow/finish.tcl > /dev/null \
		|| { tail -30 $(BUILD)/finish.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(MERGE_GDS) -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd top_name=$(LEVEL) > $(BUILD)/merge_gds.log 2>&1 \
		|| { tail -30 $(BUILD)/merge_gds.log; exit 1; }
endif

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of each corner go to build/LEVEL/abstract.
ABSTRACT_ENV = $(if $(filter efa_top,$(LEVEL)),$(TOP_LAYOUT_ENV),$(LAYOUT_ENV))
# The partition also gets a view for each mode whose case analysis differs (bist has the
# functional mode's), which the hand-off and the flat timing check read.
VIEW_MODES := $(if $(filter efa_part,$(LEVEL)),func shift)
# Each corner's Liberty view is written in a session of its own, from constraints without the
# port drivers: with several corners loaded every view would take the slow clock-to-output, and
# a driver on the clock port would be counted into every arc.
$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstracts.stamp
	@mkdir -p $(BUILD)/abstract
	grep -v set_driving_cell $(SDC) > $(BUILD)/abstract/$(LEVEL).sdc
	for corner in slow typical fast; do \
		$(ABSTRACT_ENV) SDC=$(BUILD)/abstract/$(LEVEL).sdc CORNER=$$corner $(LAYOUT) -log $(BUILD)/abstract_$$corner.log flow/abstracts.tcl > /dev/null \
			|| { tail -30 $(BUILD)/abstract_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do for corner in slow typical fast; do \
		$(ABSTRACT_ENV) EFA_MODE=$$mode SDC=$(BUILD)/abstract/$(LEVEL).sdc CORNER=$$corner $(LAYOUT) \
			-log $(BUILD)/abstract_$${mode}_$$corner.log flow/abstracts.tcl > /dev/null \
			|| { tail -30 $(BUILD)/abstract_$${mode}_$$corner.log; exit 1; }; \
	done; done

# TOP LEVEL
# The partitions are macros at the top, read from the routed partition's views, which the
# partition's flow brings up to date first. Placeholder views written from the placed partition
# (PARTITION_LEF=$(PLACEHOLDER)/efa_part.lef PARTITION_LIB=$(PLACEHOLDER)/efa_part_slow.lib) let
# the top be placed before the partition is routed. The power grid step also writes the bumps'
# feed points for sign-off.
PARTITION_DB ?= build/efa_part/place.odb
PLACEHOLDER := build/efa_top/placeholder
PARTITION_VIEWS := build/efa_part/abstract
PARTITION_LEF ?= $(PARTITION_VIEWS)/efa_part.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/efa_part_slow.lib
ifeq ($(LEVEL),efa_top)
$(PARTITION_VIEWS)/efa_part.lef $(PARTITION_VIEWS)/efa_part_slow.lib &: FORCE
	$(MAKE) LEVEL=efa_part abstracts

BUMPS := signoff/efa_top.power.toml
TOP_LAYOUT_ENV = $(LAYOUT_ENV) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) PARTITION_VIEWS=$(dir $(PARTITION_LIB))
PARTITION_VIEWS_ALL = $(foreach corner,slow typical fast,$(dir $(PARTITION_LIB))efa_part_$(corner).lib) $(dir $(PARTITION_LIB))efa_part_slow.clock
TOP_SCRIPTS := flow/top_settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk

$(PLACEHOLDER)/views.stamp: $(PARTITION_DB) FORCE
	$(call stamp,$(PARTITION_DB) constraints/efa_part.sdc flow/top_partition_views.tcl flow/corners.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/floorplan.stamp: $(BUILD)/$(LEVEL).v $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(call stamp,$(BUILD)/$(LEVEL).v $(PARTITION_LEF) $(PARTITION_LIB) $(SDC) flow/top_floorplan.tcl $(TOP_SCRIPTS),$(LAYOUT))
$(BUILD)/power_grid.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(PARTITION_LIB) $(SDC) flow/top_power_grid.tcl $(TOP_SCRIPTS),$(LAYOUT))
$(BUILD)/place.stamp: $(BUILD)/power_grid.odb FORCE
	$(call stamp,$(BUILD)/power_grid.odb $(PARTITION_LIB) $(SDC) flow/top_place.tcl flow/top_scan_swap.tcl flow/top_regions.tcl flow/top_scan_stitch.tcl flow/spares.tcl flow/top_checks.tcl $(TOP_SCRIPTS),$(LAYOUT))

# As for the partition's own views: one corner a session, from constraints without port drivers.
$(PLACEHOLDER)/efa_part.lef $(PLACEHOLDER)/efa_part_slow.lib &: $(PLACEHOLDER)/views.stamp
	grep -v set_driving_cell constraints/efa_part.sdc > $(PLACEHOLDER)/efa_part.sdc
	for corner in slow typical fast; do \
		RESULTS=$(BUILD) SDC=$(PLACEHOLDER)/efa_part.sdc EFA_MODE=flow PARTITION_DB=$(PARTITION_DB) CORNER=$$corner \
			$(LAYOUT) -log $(BUILD)/partition_views_$$corner.log flow/top_partition_views.tcl > /dev/null \
			|| { tail -30 $(BUILD)/partition_views_$$corner.log; exit 1; }; \
	done

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(TOP_LAYOUT_ENV) NETLIST=$(BUILD)/$(LEVEL).v $(LAYOUT) -log $(BUILD)/floorplan.log flow/top_floorplan.tcl > /dev/null \
		|| { tail -30 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/power_grid.odb: $(BUILD)/power_grid.stamp
	$(TOP_LAYOUT_ENV) BUMPS=$(BUMPS) $(LAYOUT) -log $(BUILD)/power_grid.log flow/top_power_grid.tcl > /dev/null \
		|| { tail -30 $(BUILD)/power_grid.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(TOP_LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/place.log flow/top_place.tcl > /dev/null \
		|| { tail -30 $(BUILD)/place.log; exit 1; }

# The clock trunk, the routing and the fill have the top's own scripts. Each partition's GDS is
# merged into the top's.
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(PARTITION_VIEWS_ALL) $(SDC) flow/top_cts.tcl flow/clock_supply.tcl flow/leaf_spreading.tcl flow/top_clock_procs.tcl flow/top_port_hold.tcl flow/top_join_regions.tcl flow/corners.tcl $(TOP_SCRIPTS),$(LAYOUT))
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(PARTITION_VIEWS_ALL) $(SDC) flow/top_route.tcl flow/top_port_hold.tcl flow/top_join_regions.tcl flow/corners.tcl $(TOP_SCRIPTS),$(LAYOUT))
$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(PARTITION_VIEWS_ALL) $(SDC) flow/top_eco.tcl flow/top_eco_ports.tcl flow/top_port_hold.tcl flow/top_clock_procs.tcl flow/top_join_regions.tcl flow/corners.tcl $(TOP_SCRIPTS),$(LAYOUT))
$(BUILD)/finish.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(PARTITION_VIEWS_ALL) $(SDC) flow/top_finish.tcl flow/top_checks.tcl flow/merge_gds.py flow/corners.tcl $(TOP_SCRIPTS),$(LAYOUT) $(MERGE_GDS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(TOP_LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/cts.log flow/top_cts.tcl > /dev/null \
		|| { tail -30 $(BUILD)/cts.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(TOP_LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/route.log flow/top_route.tcl > /dev/null \
		|| { tail -30 $(BUILD)/route.log; exit 1; }

# The ECO stage works on the routed database with extracted parasitics: clock pads that leave
# their registers late are taken out, timing is repaired, and the changed nets are routed again.
# The ports' hold is then repaired with one corner to a session, first FF and then SS.
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(TOP_LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/eco.log flow/top_eco.tcl > /dev/null \
		|| { tail -30 $(BUILD)/eco.log; exit 1; }
	$(TOP_LAYOUT_ENV) CORNER=fast ECO_INPUT=eco_repair ECO_OUTPUT=eco_ports_fast $(LAYOUT) -log $(BUILD)/eco_ports_fast.log \
		flow/top_eco_ports.tcl > /dev/null || { tail -30 $(BUILD)/eco_ports_fast.log; exit 1; }
	$(TOP_LAYOUT_ENV) CORNER=slow ECO_INPUT=eco_ports_fast ECO_OUTPUT=eco $(LAYOUT) -log $(BUILD)/eco_ports_slow.log \
		flow/top_eco_ports.tcl > /dev/null || { tail -30 $(BUILD)/eco_ports_slow.log; exit 1; }

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	$(TOP_LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/finish.log flow/top_finish.tcl > /dev/null \
		|| { tail -30 $(BUILD)/finish.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.odb build/efa_part/final.gds
	$(MERGE_GDS) -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd top_name=$(LEVEL) \
		-rd macro_lef=$(PARTITION_LEF) -rd macro_gds=build/efa_part/final.gds > $(BUILD)/merge_gds.log 2>&1 \
		|| { tail -30 $(BUILD)/merge_gds.log; exit 1; }

build/efa_part/final.gds: FORCE
	$(MAKE) LEVEL=efa_part finish
endif

# METAL-ONLY ECO
# A change list (lines of 'connect INSTANCE PIN NET') is applied to a level's routed database
# by metal alone, and the result goes to build/LEVEL_eco with the level's file names and views:
#   make metal-eco LEVEL=efa_top ECO_CHANGES=eco/NAME.changes
# The base is taken as it stands (make LEVEL=... finish brings it up to date). The top merges the
# partition's GDS named by ECO_PARTITION_GDS, which a partition ECO's folder can replace.
ECO_CHANGES ?=
ECO_BUILD := build/$(LEVEL)_eco
ECO_PARTITION_GDS ?= build/efa_part/final.gds
ECO_LEVEL_FILES = $(if $(filter efa_top,$(LEVEL)),flow/top_settings.tcl flow/top_checks.tcl $(PARTITION_VIEWS_ALL) \
	$(PARTITION_LEF) $(ECO_PARTITION_GDS),flow/settings.tcl flow/checks.tcl)
ECO_MERGE_ARGS = $(if $(filter efa_top,$(LEVEL)),-rd macro_lef=$(PARTITION_LEF) -rd macro_gds=$(ECO_PARTITION_GDS))

# The views are made by the abstracts rules with BUILD on the ECO's folder, where the ECO's
# database stands in for the finish stage's.
.PHONY: metal-eco
ifneq ($(BUILD),$(ECO_BUILD))
metal-eco: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb abstracts

$(ECO_BUILD)/metal_eco.stamp: FORCE
	@test -n "$(ECO_CHANGES)" || { echo "metal-eco: name the change list, ECO_CHANGES=FILE"; exit 1; }
	@test -s $(BUILD)/final.odb || { echo "metal-eco: no base database $(BUILD)/final.odb"; exit 1; }
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final_drc.rpt $(ECO_CHANGES) $(SDC) flow/metal_eco.tcl flow/merge_gds.py \
		flow/corners.tcl flow/constraints.tcl $(ECO_LEVEL_FILES) tools/tools.mk,$(LAYOUT) $(MERGE_GDS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/metal_eco.stamp
	RESULTS=$(ECO_BUILD) BASE=$(BUILD) TOP=$(LEVEL) SDC=$(SDC) EFA_MODE=flow ECO_CHANGES=$(ECO_CHANGES) \
		PARTITION_VIEWS=$(dir $(PARTITION_LIB)) $(LAYOUT) -log $(ECO_BUILD)/metal_eco.log flow/metal_eco.tcl > /dev/null \
		|| { tail -30 $(ECO_BUILD)/metal_eco.log; exit 1; }

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(MERGE_GDS) -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd top_name=$(LEVEL) $(ECO_MERGE_ARGS) \
		> $(ECO_BUILD)/merge_gds.log 2>&1 || { tail -30 $(ECO_BUILD)/merge_gds.log; exit 1; }
endif

# METAL-ONLY CHECK
# The ECO's GDS and DEF against the base's: the layers below M1, and every cell's master and
# placement, must be equal. The nets whose wires or pins changed are listed with their routed
# length before and after.
METAL_ONLY = $(PYTHON_EXE) scripts/check_metal_only.py --top $(LEVEL)
.PHONY: check-metal-only check-metal-only-bad
check-metal-only:
	@$(METAL_ONLY) --base-gds $(BUILD)/final.gds --base-def $(BUILD)/final.def --eco-gds $(ECO_BUILD)/final.gds \
		--eco-def $(ECO_BUILD)/final.def > $(ECO_BUILD)/metal_only.txt 2>&1; status=$$?; cat $(ECO_BUILD)/metal_only.txt; exit $$status

# The check must reject this copy of the ECO: its first logic cell moved by one site in the DEF
# and the GDS, and a LISD box added to the GDS.
check-metal-only-bad:
	@mkdir -p $(ECO_BUILD)/bad
	$(PYTHON_EXE) tests/cases/bad_metal_only.py --top $(LEVEL) --gds $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def \
		--out-gds $(ECO_BUILD)/bad/final.gds --out-def $(ECO_BUILD)/bad/final.def
	$(MAKE) --no-print-directory check-metal-only ECO_BUILD=$(ECO_BUILD)/bad

# LAYOUT PICTURES
# Drawn by KLayout from each level's merged GDS: partitions, SRAMs, logic, the spine, the pins
# and the spare groups. The SRAM is an empty cell in the GDS, so its outline comes from its LEF.
LAYOUT_VIEW = $(PYTHON_EXE) scripts/layout_view.py --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: pictures
pictures: doc/efa_top_layout.png doc/efa_part_layout.png

doc/efa_top_layout.png: build/efa_top/final.gds scripts/layout_view.py
	$(LAYOUT_VIEW) --gds build/efa_top/final.gds --def build/efa_top/final.def --top efa_top --out $@ \
		--spares build/efa_top/spares.tsv --partition-spares build/efa_part/spares.tsv

doc/efa_part_layout.png: build/efa_part/final.gds scripts/layout_view.py
	$(LAYOUT_VIEW) --gds build/efa_part/final.gds --def build/efa_part/final.def --top efa_part --out $@ \
		--spares build/efa_part/spares.tsv

# TOP FLOORPLAN AND SCAN RULES
check-top-floorplan:
	$(MAKE) LEVEL=efa_top place
	DATABASE=build/efa_top/place.odb $(LAYOUT) scripts/check_top_floorplan.tcl

# The rules must reject this database: a partition turned to R0 in the upper row, a channel
# widened past 12 um, a stream pin moved to the north edge, a signal pin on M8 and the first of
# the top's chains cut.
check-top-floorplan-bad:
	$(MAKE) LEVEL=efa_top place
	DATABASE=build/efa_top/place.odb BAD_DATABASE=build/efa_top/bad_place.odb $(LAYOUT) tests/cases/bad_top_floorplan.tcl
	DATABASE=build/efa_top/bad_place.odb $(LAYOUT) scripts/check_top_floorplan.tcl

# EQUIVALENCE OF THE PLACED NETLIST
equivalence: $(BUILD)/place.odb
	$(PROVE_EQUAL) $(LEVEL) $(BUILD)/place.v $(BUILD)/stages $(BUILD)/equivalence $(RTL_FILES)

# FLOORPLAN AND SCAN RULES
check-floorplan: $(BUILD)/place.odb
	DATABASE=$(BUILD)/place.odb SETTINGS=flow/settings.tcl $(LAYOUT) scripts/check_floorplan.tcl

# The rules must reject this database: an SRAM turned to R180, the clock pin on the south edge
# and a cut chain.
check-floorplan-bad: $(BUILD)/place.odb
	DATABASE=$(BUILD)/place.odb BAD_DATABASE=$(BUILD)/bad_place.odb $(LAYOUT) tests/cases/bad_floorplan.tcl
	DATABASE=$(BUILD)/bad_place.odb SETTINGS=flow/settings.tcl $(LAYOUT) scripts/check_floorplan.tcl

# SIGN-OFF BEFORE ROUTING
# The partition is judged on its placed design, the top on its synthesized netlist.
early:
	$(MAKE) LEVEL=efa_part place
	$(SIGNOFF) signoff/efa_part.toml --early build/efa_part/place.def
	$(MAKE) LEVEL=efa_top synth
	$(SIGNOFF) signoff/efa_top.toml --early build/efa_top/efa_top.v

# FULL SIGN-OFF
# Both levels from this checkout to GDS and their views, the sign-off command on each (the
# partition first, since the top's levels check reads the partition's run), then the project's
# own checks. Work that needs only the partition runs beside the top's flow, and the top's
# activity, checks and IR beside its sign-off run, in at most 15 threads. The top's activity
# run starts once the partition's checks have ended: beside their simulations, its build was
# killed out of memory at commit 2326bf0. Each side writes a log to build/signoff_logs, printed
# when it ends. Every step runs, and the target fails if any failed.
SIGNOFF_LOGS := build/signoff_logs
SIDE = { echo "start $$(date -u +%H:%M:%S)"; $(1); side=$$?; echo "end $$(date -u +%H:%M:%S) exit $$side"; exit $$side; } \
	> $(SIGNOFF_LOGS)/$(2).log 2>&1
SIDE_END = wait $$$(1) || status=1; echo "== $(1)"; cat $(SIGNOFF_LOGS)/$(1).log

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; date -u +"signoff start %F %T"; \
	$(MAKE) LEVEL=efa_part finish abstracts || status=1; \
	( $(call SIDE,signoff run -j 4 $(SIGNOFF_FLAGS) signoff/efa_part.toml --out build/signoff_part,signoff_part) ) & signoff_part=$$!; \
	( $(call SIDE,$(MAKE) -k --no-print-directory $(ACTIVITY_DIR)/efa_part.saif check-clock-arrival-part \
		check-flat-timing-part scan-shift-efa_part reset-x-efa_part,part_checks) ) & part_checks=$$!; \
	$(MAKE) LEVEL=efa_top finish abstracts || status=1; \
	$(call SIDE_END,part_checks); \
	( $(call SIDE,$(MAKE) --no-print-directory $(ACTIVITY_DIR)/efa_top.saif,top_activity) ) & top_activity=$$!; \
	$(call SIDE_END,signoff_part); \
	( $(call SIDE,signoff run -j 8 $(SIGNOFF_FLAGS) signoff/efa_top.toml --out build/signoff_top,signoff_top) ) & signoff_top=$$!; \
	( $(call SIDE,status=0; for check in check-flat-timing check-clock-arrival check-utilization check-spares \
		scan-shift-efa_top reset-x-efa_top bist-tap-netlist; do \
		$(MAKE) --no-print-directory $$check || status=1; done; test $$status = 0,top_checks) ) & top_checks=$$!; \
	$(call SIDE_END,top_activity); \
	( $(call SIDE,$(MAKE) --no-print-directory check-ir,ir) ) & ir=$$!; \
	$(call SIDE_END,top_checks); $(call SIDE_END,ir); $(call SIDE_END,signoff_top); \
	date -u +"signoff end %F %T"; exit $$status

# RELEASE
# The sign-off at the release bars (every check, nothing open, the top's bench alone), then the
# hand-off views and the layout pictures.
.PHONY: release
release:
	@status=0; $(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) pictures || status=1; exit $$status

# CONTINUOUS INTEGRATION
# CI
# The two levels' function checks run beside the partition's flow, each with its own share
# of the cores.
ci:
	$(MAKE) -j 3 ci-function-efa_part ci-function-efa_top ci-flow

ci-function-%:
	signoff run -j 4 signoff/$*.toml --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) LEVEL=efa_part place
	$(MAKE) LEVEL=efa_part equivalence
	$(MAKE) early
	$(MAKE) LEVEL=efa_part check-floorplan

# PROJECT CHECKS
# Flat timing, clock arrival, utilization and IR drop (scripts/checks.mk); scan shift, reset and
# BIST simulations of the final netlists (tools/netlist_sim.mk).
-include scripts/checks.mk
-include tools/netlist_sim.mk
-include flow/handoff.mk
