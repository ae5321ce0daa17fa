# Layout after placement: clock trees, routing, final files, views and GDS

ROUTE_THREADS ?= 6
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_COMMON := flow/setup.tcl flow/route_setup.tcl flow/route.cfg.tcl flow/%.cfg.tcl
ROUTE_CORNERS := slow typical fast

# Lines of a stage's log shown while it runs
ROUTE_PROGRESS := '^(Layout|Clock tree|Global route|Detailed route|Finish|Views|GDS|Picture)|ERROR|^Error'

# Run one stage script of one level with the given environment, the full log in the level's logs folder
define route_stage
@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
@echo "route: $(1) $(3) started, log in $(LAYOUT_BUILD)/$(1)/logs/$(3).log"
@start=$$(date +%s); \
  $(4) LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(ROUTE_THREADS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
  $(or $(PNR),$(error PNR names the place and route command)) flow/$(2).tcl 2>&1 \
  | tee $(LAYOUT_BUILD)/$(1)/logs/$(3).log | grep --line-buffered -E $(ROUTE_PROGRESS) \
  && echo "route: $(1) $(3) done in $$(($$(date +%s) - start)) s"
endef

# Fail where the final checks found router markers or wiring faults
ROUTE_CHECKS = awk '{print "route: $(1) " $$1 " " $$2} $$2 != 0 {bad = 1} END {exit bad}' $(2)

.PHONY: route final route-checks-bad $(addprefix route-,$(LAYOUT_LEVELS)) $(addprefix views-,$(LAYOUT_PARTITIONS)) \
  $(addprefix gds-,$(LAYOUT_LEVELS))

# The levels one after another, the partitions first, because the top is built on their views
.NOTPARALLEL: route final
route: $(addprefix route-,$(LAYOUT_LEVELS))
	@echo "route: all levels routed and checked"

$(addprefix route-,$(LAYOUT_LEVELS)): route-%: $(LAYOUT_BUILD)/%/6_final.odb
	@grep -E '^Finish: (slow|fast) ' $(LAYOUT_BUILD)/$*/logs/finish.log
	@$(call ROUTE_CHECKS,$*,$(LAYOUT_BUILD)/$*/reports/6_checks.txt)

final: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/6_final.gds $(LAYOUT_BUILD)/$(level)/6_final.png) \
  $(addprefix views-,$(LAYOUT_LEVELS))
	@echo "final: GDS, pictures and views of all levels"

# Clock tree, with the partitions' final views at the top
$(LAYOUT_BUILD)/%/5_cts.odb: $(LAYOUT_BUILD)/%/4_place.odb constraints/%.func.sdc flow/cts.tcl $(ROUTE_COMMON)
	$(call route_stage,$*,cts,cts)

PARTITION_VIEWS := $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(part)/views/$(part).lef \
  $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_BUILD)/$(part)/views/$(part)_$(corner).lib))
$(LAYOUT_BUILD)/bowfell_dsk/5_cts.odb: $(PARTITION_VIEWS)

# Global route and repair, judged before detailed routing starts
$(LAYOUT_BUILD)/%/5_groute.odb: $(LAYOUT_BUILD)/%/5_cts.odb flow/route.tcl $(ROUTE_COMMON)
	$(call route_stage,$*,route,groute,ROUTE_STEP=global)

# Detailed route and repair on extracted wires
$(LAYOUT_BUILD)/%/5_route.odb: $(LAYOUT_BUILD)/%/5_groute.odb flow/route.tcl $(ROUTE_COMMON)
	$(call route_stage,$*,route,droute,ROUTE_STEP=detailed)

# Fill, checks, database, DEF, netlist and parasitics
$(LAYOUT_BUILD)/%/6_final.odb $(LAYOUT_BUILD)/%/6_final.def $(LAYOUT_BUILD)/%/6_final.v \
  $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_BUILD)/%/6_final_$(corner).spef): \
  $(LAYOUT_BUILD)/%/5_route.odb flow/finish.tcl $(ROUTE_COMMON)
	$(call route_stage,$*,finish,finish)

# Partition views: the abstract, and a timing model for each corner in a session of its own
define partition_views
views-$(1): $(LAYOUT_BUILD)/$(1)/views/$(1).lef $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_BUILD)/$(1)/views/$(1)_$(corner).lib)
	@echo "views: $(1) done"

$(LAYOUT_BUILD)/$(1)/views/$(1).lef: $(LAYOUT_BUILD)/$(1)/6_final.odb flow/views.tcl
	$$(call route_stage,$(1),views,views_lef,VIEW=lef)

$(LAYOUT_BUILD)/$(1)/views/$(1)_%.lib: $(LAYOUT_BUILD)/$(1)/6_final.odb flow/views.tcl
	$$(call route_stage,$(1),views,views_$$*,VIEW=$$*)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call partition_views,$(level))))

# GDS: the final DEF with the cells' layouts, and at the top the partitions' own GDS
GDS_FLAVOURS := R L SL
GDS_MEMORIES_dsk_lane := fakeram_256x64
GDS_MEMORIES_dsk_skew := fakeram_256x128
GDS_MEMORIES_bowfell_dsk := $(GDS_MEMORIES_dsk_lane) $(GDS_MEMORIES_dsk_skew)
GDS_BLOCKS_bowfell_dsk := $(LAYOUT_PARTITIONS)
GDS_CELLS := $(foreach flavour,$(GDS_FLAVOURS),$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(GDS_FLAVOURS),$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,$(GDS_MEMORIES_$(1)),$(LAYOUT_PLATFORM)/lef/$(memory).lef) \
  $(foreach part,$(GDS_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(part)/views/$(part).lef)
GDS_ARGUMENTS = --top $(1) --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(call GDS_LEFS,$(1))) \
  $(addprefix --empty ,$(GDS_MEMORIES_$(1))) $(foreach part,$(GDS_BLOCKS_$(1)),--block $(part)=$(LAYOUT_BUILD)/$(part)/6_final.gds)

$(addprefix gds-,$(LAYOUT_LEVELS)): gds-%: $(LAYOUT_BUILD)/%/6_final.gds

$(LAYOUT_BUILD)/%/6_final.gds: $(LAYOUT_BUILD)/%/6_final.def flow/gds.py
	@echo "gds: $* started, log in $(LAYOUT_BUILD)/$*/logs/gds.log"
	@start=$$(date +%s); \
	  $(GDS_PYTHON) flow/gds.py --def $< $(call GDS_ARGUMENTS,$*) $(addprefix --cells ,$(GDS_CELLS)) --out $@ 2>&1 \
	  | tee $(LAYOUT_BUILD)/$*/logs/gds.log | grep -E '^GDS|Error' \
	  && echo "gds: $* done in $$(($$(date +%s) - start)) s"

$(LAYOUT_BUILD)/bowfell_dsk/6_final.gds: $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(part)/6_final.gds \
  $(LAYOUT_BUILD)/$(part)/views/$(part).lef)

# Hand-off views of every level: GDS, abstract, timing views, netlist, parasitics and constraints,
# the flat netlist of the top with one copy of each partition's module, and the flat timing reports of these layouts.
# Every file is read as it stands, and the flat timing must be newer than each netlist and parasitics file it timed.
HANDOFF := $(LAYOUT_BUILD)/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_SDC = $(firstword $(wildcard $(HANDOFF_SDC_DIR)/$(1).$(2).sdc) constraints/$(1).$(2).sdc)
HANDOFF_FILES = $(LAYOUT_BUILD)/$(1)/6_final.gds $(LAYOUT_BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(ROUTE_CORNERS),$(LAYOUT_BUILD)/$(1)/views/$(1)_$(corner).lib $(LAYOUT_BUILD)/$(1)/6_final_$(corner).spef) \
  $(LAYOUT_BUILD)/$(1)/6_final.v $(call HANDOFF_SDC,$(1),func) $(call HANDOFF_SDC,$(1),shift)
HANDOFF_TIMED = $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/6_final.v \
  $(foreach corner,$(FLAT_CORNERS),$(LAYOUT_BUILD)/$(level)/6_final_$(corner).spef))
HANDOFF_TIMING = $(FLAT_REPORTS)/summary.txt $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_REPORTS)/$(corner)_$(mode).rpt))
.PHONY: handoff
handoff:
	@for file in $(foreach level,$(LAYOUT_LEVELS),$(call HANDOFF_FILES,$(level))); do \
	  test -s $$file || { echo "handoff: MISS no $$file, the final layouts must be built first"; exit 1; }; \
	done
	@for file in $(HANDOFF_TIMING); do \
	  test -s $$file || { echo "handoff: MISS no $$file, make flat-timing first"; exit 1; }; \
	done
	@for file in $(HANDOFF_TIMED); do \
	  test $(FLAT_REPORTS)/summary.txt -nt $$file || { echo "handoff: MISS the flat timing in $(FLAT_REPORTS) is older than $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF)
	@for level in $(LAYOUT_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(LAYOUT_BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(LAYOUT_BUILD)/$$level/views/$$level.lef $(LAYOUT_BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp $(LAYOUT_BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(ROUTE_CORNERS); do cp $(LAYOUT_BUILD)/$$level/6_final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; done; \
	done
	@$(foreach level,$(LAYOUT_LEVELS),cp $(call HANDOFF_SDC,$(level),func) $(call HANDOFF_SDC,$(level),shift) $(HANDOFF)/$(level)/;)
	@cat $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/6_final.v) > $(HANDOFF)/bowfell_dsk_flat.v
	@mkdir -p $(HANDOFF)/flat_timing
	@cp $(HANDOFF_TIMING) $(HANDOFF)/flat_timing/
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), flat timing from $(FLAT_REPORTS)"

# Picture of the final layout
$(LAYOUT_BUILD)/%/6_final.png: $(LAYOUT_BUILD)/%/6_final.def flow/picture.tcl
	@LEVEL=$* BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(ROUTE_THREADS) PICTURE_STAGE=6_final \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(LAYOUT_BUILD)/$*/logs/picture_final.log \
	  | grep -E '^Picture|ERROR|^Error'

# The stage checks must fail on bad inputs: a clock tree over its target, an overflow summary without free tracks,
# a changed partition abstract, a GDS without the layout of some cells, and final checks with a marker.
# No layout here overflowed its tracks, so the overflow check reads a summary written for the test.
ROUTE_BAD := $(LAYOUT_BUILD)/route_checks_bad
ROUTE_BAD_LOG := $(ROUTE_BAD)/route_checks_bad.log
ROUTE_BAD_RUN = LEVEL=$(1) BUILD_DIR=$(ROUTE_BAD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(ROUTE_THREADS) \
  LAYOUT_SETTINGS=$(ROUTE_BAD)/bad.cfg.tcl $(PNR) $(2)
ROUTE_BAD_OVERFLOW := [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 5 tracks; 2 have no free track.

route-checks-bad: $(LAYOUT_BUILD)/dsk_lane/6_final.def $(PARTITION_VIEWS)
	@rm -rf $(ROUTE_BAD)
	@for level in $(LAYOUT_LEVELS); do mkdir -p $(ROUTE_BAD)/$$level/views $(ROUTE_BAD)/$$level/reports; \
	  cp $(LAYOUT_BUILD)/$$level/synth.v $(ROUTE_BAD)/$$level/; done
	@cp $(LAYOUT_BUILD)/dsk_lane/4_place.odb $(ROUTE_BAD)/dsk_lane/
	@for part in $(LAYOUT_PARTITIONS); do cp $(LAYOUT_BUILD)/$$part/views/$$part.lef $(ROUTE_BAD)/$$part/views/; \
	  cp $(LAYOUT_BUILD)/$$part/views/$$part.lef $(ROUTE_BAD)/$$part/$${part}_placed.lef; done
	@sed -i '0,/^ *RECT/s/RECT  *[0-9.]* /RECT 0.5 /' $(ROUTE_BAD)/dsk_lane/views/dsk_lane.lef
	@echo 'set clock_insertion_target 100' > $(ROUTE_BAD)/bad.cfg.tcl
	@printf 'set stage_name Check\nsource flow/route_setup.tcl\ncheck_partition_abstracts\n' > $(ROUTE_BAD)/abstracts.tcl
	@printf 'set stage_name Check\nsource flow/route_setup.tcl\nlassign [route_overflow {$(ROUTE_BAD_OVERFLOW)}] reserve overflow\nif {$$overflow > 0} {error "$$overflow gcell edges over their tracks"}\n' \
	  > $(ROUTE_BAD)/overflow.tcl
	@echo 'router_markers 1' > $(ROUTE_BAD)/dsk_lane/reports/6_checks.txt
	@echo "route-checks-bad: log in $(ROUTE_BAD_LOG)"
	@{ $(call ROUTE_BAD_RUN,dsk_lane,flow/cts.tcl); echo "route-checks-bad: clock tree exit $$?"; \
	  $(call ROUTE_BAD_RUN,dsk_lane,$(ROUTE_BAD)/overflow.tcl); echo "route-checks-bad: global route exit $$?"; \
	  $(call ROUTE_BAD_RUN,bowfell_dsk,$(ROUTE_BAD)/abstracts.tcl); echo "route-checks-bad: abstracts exit $$?"; \
	  $(GDS_PYTHON) flow/gds.py --def $(LAYOUT_BUILD)/dsk_lane/6_final.def $(call GDS_ARGUMENTS,dsk_lane) \
	    --cells $(firstword $(GDS_CELLS)) --out $(ROUTE_BAD)/dsk_lane/6_final.gds; echo "route-checks-bad: gds exit $$?"; \
	  $(call ROUTE_CHECKS,dsk_lane,$(ROUTE_BAD)/dsk_lane/reports/6_checks.txt); echo "route-checks-bad: final checks exit $$?"; \
	} > $(ROUTE_BAD_LOG) 2>&1
	@grep -E '^route-checks-bad|over the common target|over their tracks|differs from the placed one|GDS: no layout' $(ROUTE_BAD_LOG)
	@for check in 'clock tree' 'global route' abstracts gds 'final checks'; do \
	  grep -q "^route-checks-bad: $$check exit [1-9]" $(ROUTE_BAD_LOG) || { echo "route-checks-bad: the $$check check passed its bad input"; exit 1; }; \
	done
	@grep -q 'over the common target' $(ROUTE_BAD_LOG)
	@grep -q '3 gcell edges over their tracks' $(ROUTE_BAD_LOG)
	@grep -q 'dsk_lane: its final abstract differs' $(ROUTE_BAD_LOG)
	@grep -q 'GDS: no layout for' $(ROUTE_BAD_LOG)
	@echo "route-checks-bad: every check failed its bad input, and for the reason it names"
