# HAND-OFF VIEWS
# Every view that integration takes, in one folder: the top's GDS with its partitions and fill,
# its LEF abstract, timing views, netlist, parasitics and constraints, and the partition's views
# that the top was signed off with. The checkout's own build folders are brought up to date by
# the flow first. Folders named on the command line (HANDOFF_TOP, HANDOFF_PART) are taken as they
# stand. The constraints and the slack comparison read the top's sign-off report, which make
# signoff writes, and the timing and parasitics folders beside it.
HANDOFF ?= build/handoff
HANDOFF_TOP ?= build/efa_top
HANDOFF_PART ?= build/efa_part
HANDOFF_SIGNOFF ?= build/signoff_top/report.json
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typical fast
HANDOFF_TAG_slow := SS
HANDOFF_TAG_typical := TT
HANDOFF_TAG_fast := FF

HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_top_$(corner).spef)
HANDOFF_PART_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_part_$(corner).lib)
# The partition's views by mode hold that mode's case analysis. bist has the functional mode's
# constraints and takes its views.
HANDOFF_VIEW_MODES := func shift
HANDOFF_PART_MODE_LIB := $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_part_$(mode)_$(corner).lib))
HANDOFF_PART_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_part_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_top_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF)/efa_top.gds $(HANDOFF)/efa_top.lef $(HANDOFF)/efa_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_top_$(corner).lib) $(HANDOFF_TOP_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF)/efa_part.lef $(HANDOFF)/efa_part.v $(HANDOFF_PART_LIB) $(HANDOFF_PART_MODE_LIB) $(HANDOFF_PART_SPEF)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CHECKS := $(HANDOFF_REPORTS)/views.txt $(HANDOFF_REPORTS)/netlist.txt $(HANDOFF_REPORTS)/gds.txt \
	$(HANDOFF_REPORTS)/timing.rst

.PHONY: handoff handoff-views handoff-bad

handoff:
	$(if $(filter build/efa_part,$(HANDOFF_PART)),$(MAKE) LEVEL=efa_part finish abstracts)
	$(if $(filter build/efa_top,$(HANDOFF_TOP)),$(MAKE) LEVEL=efa_top finish abstracts)
	$(MAKE) --no-print-directory handoff-views

# Every view must be there and hold something. Their sizes go beside them.
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@status=0; for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; status=1; }; \
	done; exit $$status
	@cd $(HANDOFF) && wc -c $(notdir $(HANDOFF_VIEWS)) > $(abspath $(HANDOFF_REPORTS))/sizes.txt
	@cat $(HANDOFF_REPORTS)/sizes.txt

$(HANDOFF) $(HANDOFF_REPORTS):
	mkdir -p $@

# VIEWS AS THE FLOW WROTE THEM
$(HANDOFF)/efa_top.gds: $(HANDOFF_TOP)/final.gds | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_top.v: $(HANDOFF_TOP)/abstract/efa_top.v | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_top_%.lib: $(HANDOFF_TOP)/abstract/efa_top_%.lib | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_part.lef: $(HANDOFF_PART)/abstract/efa_part.lef | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_part.v: $(HANDOFF_PART)/abstract/efa_part.v | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_part_%.lib: $(HANDOFF_PART)/abstract/efa_part_%.lib | $(HANDOFF)
	cp $< $@
$(HANDOFF)/efa_part_%.spef: $(HANDOFF_PART)/abstract/efa_part_%.spef | $(HANDOFF)
	cp $< $@

# The top's parasitics are those of sign-off's own extraction, which its timing judged. The
# flow's extraction of the same layout puts the core clock 14 ps earlier at SS.
HANDOFF_SIGNOFF_PARASITICS = $(dir $(HANDOFF_SIGNOFF))parasitics
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/efa_top_$(corner).spef: \
	$(HANDOFF_SIGNOFF_PARASITICS)/$(HANDOFF_TAG_$(corner)).spef | $(HANDOFF) ; cp $$< $$@))

# TOP ABSTRACT
# The flow's abstract closes every layer. The hand-off keeps M1 to M7 closed and gives the M8
# and M9 straps as supply pins.
$(HANDOFF)/efa_top.lef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/abstract/efa_top.lef flow/handoff_lef.tcl flow/top_settings.tcl | $(HANDOFF_REPORTS)
	TOP_DB=$(HANDOFF_TOP)/final.odb ABSTRACT_LEF=$(HANDOFF_TOP)/abstract/efa_top.lef HANDOFF_LEF=$@ \
		$(LAYOUT) -log $(HANDOFF_REPORTS)/lef.log flow/handoff_lef.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_REPORTS)/lef.log; exit 1; }

# CONSTRAINTS BY MODE AND CORNER
# One file for each mode and corner (efa_top_MODE_CORNER.sdc), written from the final database
# with that corner alone loaded. Port budgets count from virtual clocks, whose early and late
# latency is the arrival at the register that sign-off's constraints count from at that corner,
# the one nearest the mean arrival. The project's constraints are first written out with that
# register (reference_MODE_CORNER.sdc), which sign-off's timing folder gives for each mode and
# corner as it read them.
HANDOFF_SIGNOFF_TIMING = $(dir $(HANDOFF_SIGNOFF))timing
.SECONDARY: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_REPORTS)/reference_$(session).sdc)
HANDOFF_SESSION = MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) TOP_DB=$(HANDOFF_TOP)/final.odb \
	TOP_SPEF=$(HANDOFF)/efa_top_$(lastword $(subst _, ,$*)).spef PARTITION_LIB=$(HANDOFF)/efa_part_$(lastword $(subst _, ,$*)).lib

$(HANDOFF_REPORTS)/reference_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP_SPEF) $(HANDOFF_PART_LIB) constraints/efa_top.sdc \
		$(HANDOFF_SIGNOFF) flow/handoff_reference.tcl flow/constraints.tcl flow/corners.tcl | $(HANDOFF_REPORTS)
	$(HANDOFF_SESSION) SDC=constraints/efa_top.sdc RAW_SDC=$(HANDOFF_REPORTS)/written_$*.sdc REFERENCE_SDC=$@ \
		SIGNOFF_SDC=$(HANDOFF_SIGNOFF_TIMING)/$(firstword $(subst _, ,$*))/$(HANDOFF_TAG_$(lastword $(subst _, ,$*)))/effective.sdc \
		$(LAYOUT) -log $(HANDOFF_REPORTS)/reference_$*.log flow/handoff_reference.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_REPORTS)/reference_$*.log; exit 1; }

$(HANDOFF)/efa_top_%.sdc: $(HANDOFF_REPORTS)/reference_%.sdc $(HANDOFF_REPORTS)/project_%.txt $(HANDOFF_TOP)/final.odb \
		$(HANDOFF_TOP_SPEF) $(HANDOFF_PART_LIB) flow/handoff_sdc.tcl flow/corners.tcl | $(HANDOFF_REPORTS)
	$(HANDOFF_SESSION) REFERENCE_SDC=$< CREDITS=$(HANDOFF_REPORTS)/credits_$*.txt HANDOFF_SDC=$@ \
		$(LAYOUT) -log $(HANDOFF_REPORTS)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_REPORTS)/sdc_$*.log; exit 1; }

# READING THE VIEWS
# The LEFs and timing views are linked as one instance of each block, once with the layout
# mode's partition views and once with each mode's. The partition's netlist takes its
# parasitics at every corner. The GDS is opened in KLayout, which counts the top cells and the
# partitions placed in the top.
$(HANDOFF_REPORTS)/views.txt: $(HANDOFF)/efa_top.lef $(HANDOFF)/efa_part.lef $(HANDOFF_PART_LIB) $(HANDOFF_PART_MODE_LIB) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/efa_top_$(corner).lib) flow/handoff_read_views.tcl | $(HANDOFF_REPORTS)
	for mode in layout $(HANDOFF_VIEW_MODES); do \
		VIEW_MODE=$$mode HANDOFF=$(HANDOFF) REPORTS=$(HANDOFF_REPORTS) $(LAYOUT) -log $(HANDOFF_REPORTS)/views_$$mode.log \
			flow/handoff_read_views.tcl > /dev/null || { tail -20 $(HANDOFF_REPORTS)/views_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,layout $(HANDOFF_VIEW_MODES),$(HANDOFF_REPORTS)/views_$(mode).log) | grep -E '^(lef|lib|link|arcs) ' > $@

$(HANDOFF_REPORTS)/netlist.txt: $(HANDOFF)/efa_part.v $(HANDOFF_PART_SPEF) flow/handoff_read_netlist.tcl flow/corners.tcl | $(HANDOFF_REPORTS)
	HANDOFF=$(HANDOFF) $(LAYOUT) -log $(HANDOFF_REPORTS)/netlist.log flow/handoff_read_netlist.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_REPORTS)/netlist.log; exit 1; }
	grep -E '^(netlist|Found) ' $(HANDOFF_REPORTS)/netlist.log > $@

$(HANDOFF_REPORTS)/gds.txt: $(HANDOFF)/efa_top.gds flow/handoff_gds.py | $(HANDOFF_REPORTS)
	@test -n "$(PYTHON_EXE)" || { echo "handoff: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(PYTHON_EXE) flow/handoff_gds.py --gds $< --top efa_top --partition efa_part --partitions 8 > $@ \
		|| { cat $@; exit 1; }

# SLACK OF THE HAND-OFF CONSTRAINTS
# Each file is applied once, alone, to the final netlist and parasitics with the partition's
# timing view, as sign-off times the top, and gives the worst path of every endpoint. The table
# compares it with sign-off's report and with sign-off's own table of endpoints, by port group.
# The project's constraints, with sign-off's reference registers, are timed in the same way for
# the reconvergence credit of each port that the hand-off file needs.
# The sessions run in the open timer that sign-off runs. The router's own timer counts an
# output delay at a reference pin from the reference's opposite arrival with reconvergence
# credit, so it times the project's output ports 15 to 30 ps apart from sign-off.
HANDOFF_STA = openroad -threads $(THREADS) -no_splash -exit
HANDOFF_SIGNOFF_LIBERTY = $(dir $(HANDOFF_SIGNOFF))liberty
HANDOFF_TIMING = MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) NETLIST=$(HANDOFF)/efa_top.v \
	SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF_LIBERTY) \
	SPEF=$(HANDOFF)/efa_top_$(lastword $(subst _, ,$*)).spef PARTITION_LIB=$(HANDOFF)/efa_part_$(lastword $(subst _, ,$*)).lib \
	PARTITION_LEF=$(HANDOFF)/efa_part.lef REPORT=$@ $(HANDOFF_STA) -log $(basename $@).log flow/handoff_timing.tcl > /dev/null \
	|| { tail -20 $(basename $@).log; exit 1; }

$(HANDOFF_REPORTS)/handoff_%.txt: $(HANDOFF)/efa_top_%.sdc $(HANDOFF)/efa_top.v $(HANDOFF)/efa_part.lef $(HANDOFF_TOP_SPEF) $(HANDOFF_PART_LIB) \
		flow/handoff_timing.tcl flow/corners.tcl | $(HANDOFF_REPORTS)
	HANDOFF_SDC=$< $(HANDOFF_TIMING)

$(HANDOFF_REPORTS)/project_%.txt: $(HANDOFF_REPORTS)/reference_%.sdc $(HANDOFF)/efa_top.v $(HANDOFF)/efa_part.lef $(HANDOFF_TOP_SPEF) $(HANDOFF_PART_LIB) \
		flow/handoff_timing.tcl flow/corners.tcl | $(HANDOFF_REPORTS)
	PROJECT_SDC=$< CREDITS=$(HANDOFF_REPORTS)/credits_$*.txt $(HANDOFF_TIMING)

# The sign-off report must have judged these views: the top's layout and the partition's views
# are held to the hashes of its inputs. The report names each input as the sign-off
# configuration gives it, under build/, and nothing is read there: the file checked against each
# name is the one of this hand-off.
# A metal revision's configuration names its own folder's DEF (HANDOFF_TOP_DEF).
HANDOFF_TOP_DEF ?= build/efa_top/final.def
HANDOFF_JUDGED := $(HANDOFF_TOP_DEF)=$(HANDOFF_TOP)/final.def build/efa_part/abstract/efa_part.lef=$(HANDOFF)/efa_part.lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/efa_part/abstract/efa_part_$(corner).lib=$(HANDOFF)/efa_part_$(corner).lib)

HANDOFF_SIGNOFF_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_TIMING)/$(mode)/$(HANDOFF_TAG_$(corner))/sta.tsv))

$(HANDOFF_REPORTS)/timing.rst: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_REPORTS)/handoff_$(session).txt) \
		$(HANDOFF_SIGNOFF) $(HANDOFF_SIGNOFF_TABLES) $(HANDOFF_TOP)/final.def $(HANDOFF)/efa_part.lef $(HANDOFF_PART_LIB) flow/handoff_compare.py
	python3 flow/handoff_compare.py --reports $(HANDOFF_REPORTS) --signoff $(HANDOFF_SIGNOFF) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --input $(HANDOFF_JUDGED) > $@ || { cat $@; exit 1; }
	@cat $@

# A BAD HAND-OFF FILE
# The functional file at SS with its outside latency moved by 10 ps must fail the comparison.
HANDOFF_BAD = $(HANDOFF)/bad
handoff-bad: $(HANDOFF)/efa_top_func_slow.sdc $(HANDOFF)/efa_top.v $(HANDOFF_TOP_SPEF) $(HANDOFF_PART_LIB)
	mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/bad_handoff_latency.tcl $< $(HANDOFF_BAD)/efa_top_func_slow.sdc
	HANDOFF_SDC=$(HANDOFF_BAD)/efa_top_func_slow.sdc MODE=func CORNER=slow NETLIST=$(HANDOFF)/efa_top.v SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF_LIBERTY) \
		SPEF=$(HANDOFF)/efa_top_slow.spef PARTITION_LIB=$(HANDOFF)/efa_part_slow.lib PARTITION_LEF=$(HANDOFF)/efa_part.lef \
		REPORT=$(HANDOFF_BAD)/handoff_func_slow.txt $(HANDOFF_STA) -log $(HANDOFF_BAD)/handoff_func_slow.log flow/handoff_timing.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_BAD)/handoff_func_slow.log; exit 1; }
	python3 flow/handoff_compare.py --reports $(HANDOFF_BAD) --signoff $(HANDOFF_SIGNOFF) --modes func --corners slow
