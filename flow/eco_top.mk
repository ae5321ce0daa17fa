# Top with the lane partitions after the FIFO parity change

ECO_LANE ?= build/dsk_lane_eco
ECO_TOP := build/bowfell_dsk_eco
ECO_LEVELS := build/eco_levels
ECO_HANDOFF := build/handoff_eco

# Files of the top's own layout, which the change leaves as they are
ECO_TOP_KEPT := synth.v 4_place.def 4_scan_chains.txt 6_final.odb 6_final.def 6_final.v \
  $(foreach corner,$(ROUTE_CORNERS),6_final_$(corner).spef) views/bowfell_dsk.lef
ECO_TOP_LIBS := $(foreach corner,$(ROUTE_CORNERS),$(ECO_TOP)/views/bowfell_dsk_$(corner).lib)

# Files the own checks and the hand-off read in each level's folder
LEVEL_FINAL = synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds $(foreach corner,$(ROUTE_CORNERS),6_final_$(corner).spef) \
  views/$(1).lef $(foreach corner,$(ROUTE_CORNERS),views/$(1)_$(corner).lib)
LEVEL_PLACED = 4_place.def 4_scan_chains.txt $(if $(filter $(1),$(LAYOUT_PARTITIONS)),$(1)_placed.lef $(1)_placed.lib)

.PHONY: eco-top handoff-eco

eco-top: $(ECO_TOP)/6_final.gds $(ECO_TOP_LIBS) $(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)) $(ECO_LEVELS)/links.txt
	@echo "eco-top: bowfell_dsk with the changed lane partitions in $(ECO_TOP), the levels together in $(ECO_LEVELS)"

# Copy the top's layout
# Keep the dates, so that each file stays as new as what it was made from.
$(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)): $(ECO_TOP)/%: build/bowfell_dsk/%
	@mkdir -p $(@D)
	@cp -p $< $@
	@echo "eco-top: $@ copied from $<"

# Link the three levels into one folder laid out as build/ is, so that the own checks and the hand-off read it unchanged
# The changed lane has no placement of its own, so its placed files are the signed-off lane's.
$(ECO_LEVELS)/links.txt: flow/eco_top.mk
	@rm -rf $(ECO_LEVELS)/dsk_lane $(ECO_LEVELS)/dsk_skew $(ECO_LEVELS)/bowfell_dsk
	@mkdir -p $(ECO_LEVELS)/dsk_lane/views $(ECO_LEVELS)/dsk_skew/views $(ECO_TOP)
	@for file in $(call LEVEL_FINAL,dsk_lane); do ln -sr $(ECO_LANE)/$$file $(ECO_LEVELS)/dsk_lane/$$file; done
	@for file in $(call LEVEL_PLACED,dsk_lane); do ln -sr build/dsk_lane/$$file $(ECO_LEVELS)/dsk_lane/$$file; done
	@for file in $(call LEVEL_FINAL,dsk_skew) $(call LEVEL_PLACED,dsk_skew); do \
	  ln -sr build/dsk_skew/$$file $(ECO_LEVELS)/dsk_skew/$$file; done
	@ln -sr $(ECO_TOP) $(ECO_LEVELS)/bowfell_dsk
	@find $(ECO_LEVELS)/dsk_lane $(ECO_LEVELS)/dsk_skew -type l -printf '%p -> %l\n' | sort > $@.new
	@echo "$(ECO_LEVELS)/bowfell_dsk -> $$(readlink $(ECO_LEVELS)/bowfell_dsk)" >> $@.new
	@mv -f $@.new $@
	@echo "eco-top: $$(wc -l < $@) links in $(ECO_LEVELS)"

# Merged GDS: the top's DEF with the changed lane partition's layout and abstract
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_LANE)/6_final.gds $(ECO_LANE)/views/dsk_lane.lef \
  build/dsk_skew/6_final.gds build/dsk_skew/views/dsk_skew.lef flow/gds.py
	@mkdir -p $(ECO_TOP)/logs
	@echo "gds: bowfell_dsk with the changed lane partition started, log in $(ECO_TOP)/logs/gds.log"
	@start=$$(date +%s); \
	  $(GDS_PYTHON) flow/gds.py --def $< $(subst $(LAYOUT_BUILD)/dsk_lane/,$(ECO_LANE)/,$(call GDS_ARGUMENTS,bowfell_dsk)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --out $@ 2>&1 \
	  | tee $(ECO_TOP)/logs/gds.log | grep -E '^GDS|Error' \
	  && echo "gds: bowfell_dsk with the changed lane partition done in $$(($$(date +%s) - start)) s"

# Timing views of the top, each corner in a session of its own, over the changed lane partition's views
$(ECO_TOP)/views/bowfell_dsk_%.lib: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final_%.spef $(ECO_TOP)/synth.v $(ECO_LANE)/views/dsk_lane_%.lib \
  build/dsk_skew/views/dsk_skew_%.lib flow/views.tcl $(subst %,bowfell_dsk,$(ROUTE_COMMON)) | $(ECO_LEVELS)/links.txt
	@mkdir -p $(ECO_TOP)/logs
	@echo "route: bowfell_dsk view $* over the changed lane partition started, log in $(ECO_TOP)/logs/views_$*.log"
	@start=$$(date +%s); \
	  VIEW=$* LEVEL=bowfell_dsk BUILD_DIR=$(ECO_LEVELS) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(ROUTE_THREADS) \
	  $(or $(PNR),$(error PNR names the place and route command)) flow/views.tcl 2>&1 \
	  | tee $(ECO_TOP)/logs/views_$*.log | grep --line-buffered -E $(ROUTE_PROGRESS) \
	  && echo "route: bowfell_dsk view $* done in $$(($$(date +%s) - start)) s"

# Variables that point the own checks and the hand-off at the linked levels
ECO_CHECK_VARIABLES = LAYOUT_BUILD=$(ECO_LEVELS) FLAT_REPORTS=$(ECO_LEVELS)/flat SIM_NETLIST_BUILD=$(ECO_LEVELS) \
  SCANSIM=$(ECO_LEVELS)/scansim XSIM=$(ECO_LEVELS)/xsim TARGETS_SIGNOFF=build/signoff/bowfell_dsk_eco

# Hand-off of the design with the changed lane partitions, read from the linked levels as they stand
handoff-eco: $(ECO_LEVELS)/links.txt
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) HANDOFF=$(ECO_HANDOFF) handoff
