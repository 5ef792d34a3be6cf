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

.DELETE_ON_ERROR:
.PHONY: synth floorplan power_grid place ci ci-flow check-floorplan check-floorplan-bad eqcheck early FORCE

synth: $(BUILD)/$(LEVEL).v
floorplan: $(BUILD)/floorplan.odb
power_grid: $(BUILD)/power_grid.odb
place: $(BUILD)/place.odb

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
$(BUILD)/floorplan.stamp: $(BUILD)/$(LEVEL).v FORCE
	$(call stamp,$(BUILD)/$(LEVEL).v $(SDC) flow/floorplan.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/power_grid.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) flow/power_grid.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))
$(BUILD)/place.stamp: $(BUILD)/power_grid.odb FORCE
	$(call stamp,$(BUILD)/power_grid.odb $(SDC) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/checks.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl tools/tools.mk,$(LAYOUT))

# STAGES
LAYOUT_ENV = RESULTS=$(BUILD) TOP=$(LEVEL) SDC=$(SDC) EFA_MODE=flow

$(BUILD)/$(LEVEL).v: $(BUILD)/synth.stamp
	EFA_MODE=flow $(SYNTHESIZE) $(LEVEL) $(BUILD) $(SDC) "$(BLACKBOXES)" $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_vt.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT_ENV) NETLIST=$(BUILD)/$(LEVEL).v $(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -30 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/power_grid.odb: $(BUILD)/power_grid.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/power_grid.log flow/power_grid.tcl > /dev/null \
		|| { tail -30 $(BUILD)/power_grid.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null \
		|| { tail -30 $(BUILD)/place.log; exit 1; }

# EQUIVALENCE OF THE PLACED NETLIST
eqcheck: $(BUILD)/place.odb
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

# CONTINUOUS INTEGRATION
# CI
# The two levels' function checks run beside the partition's flow, each with its own share
# of the cores.
ci:
	$(MAKE) -j 3 ci-function-efa_part ci-function-efa_top ci-flow

ci-function-%:
	signoff run -j 4 signoff/$*.toml --only lock,design,bench,mutants

ci-flow:
	$(MAKE) LEVEL=efa_part place
	$(MAKE) LEVEL=efa_part eqcheck
	$(MAKE) early
	$(MAKE) LEVEL=efa_part check-floorplan
