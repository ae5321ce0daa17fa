# Layout: floorplan, power grid, scan and placement

LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 8
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PARTITIONS := dsk_lane dsk_skew
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) bowfell_dsk
PICTURE_TOOL ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

# Lines of a stage's log shown while it runs
LAYOUT_PROGRESS := '^(Layout|Outline|Floorplan|Power grid|Scan|Global placement|Repair|Legal placement|Route check|Picture|wns|tns|worst slack|Design area|Standard cells)|ERROR|^Error'

# Run one stage script of one level, with the full log in the level's logs folder
define layout_stage
@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
@echo "layout: $(1) $(2) started, log in $(LAYOUT_BUILD)/$(1)/logs/$(2).log"
@start=$$(date +%s); \
  LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
  $(or $(PNR),$(error PNR names the place and route command)) flow/$(2).tcl 2>&1 \
  | tee $(LAYOUT_BUILD)/$(1)/logs/$(2).log | grep --line-buffered -E $(LAYOUT_PROGRESS) \
  && echo "layout: $(1) $(2) done in $$(($$(date +%s) - start)) s"
endef

LAYOUT_COMMON := flow/setup.tcl flow/%.cfg.tcl
LAYOUT_OUTLINE := flow/outline.tcl flow/bowfell_dsk.cfg.tcl flow/dsk_lane.cfg.tcl flow/dsk_skew.cfg.tcl \
  $(LAYOUT_BUILD)/dsk_lane/1_area.tcl $(LAYOUT_BUILD)/dsk_skew/1_area.tcl

.PHONY: place $(addprefix place-,$(LAYOUT_LEVELS)) floorplan-check floorplan-check-bad chain-check-inverted route-check-bad \
  grid-check-bad

place: $(addprefix place-,$(LAYOUT_LEVELS)) floorplan-check
	@echo "place: all levels placed and checked"

$(addprefix place-,$(LAYOUT_LEVELS)): place-%: $(LAYOUT_BUILD)/%/place.png $(LAYOUT_BUILD)/%/reports/4_channels.rpt
	@cat $(LAYOUT_BUILD)/$*/reports/4_place_timing.rpt | grep -E '^(wns|tns|worst slack|Design area|Standard cells)'

# Netlist area for the outline
$(LAYOUT_BUILD)/%/1_area.tcl: $(LAYOUT_BUILD)/%/synth.v flow/area.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,area)

# Floorplan: the skew partition faces the lane partition's pins, and the top places both placed partitions
$(LAYOUT_BUILD)/%/2_floorplan.odb: $(LAYOUT_BUILD)/%/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	$(call layout_stage,$*,floorplan)

$(LAYOUT_BUILD)/dsk_skew/2_floorplan.odb: $(LAYOUT_BUILD)/dsk_lane/2_floorplan.odb
$(LAYOUT_BUILD)/bowfell_dsk/2_floorplan.odb: $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(part)/4_place.odb)

# Power grid
$(LAYOUT_BUILD)/%/3_pdn.odb: $(LAYOUT_BUILD)/%/2_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,pdn)

# Scan flops
$(LAYOUT_BUILD)/%/3_scan.odb: $(LAYOUT_BUILD)/%/3_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,scan_swap)

# Global placement with the functional constraints
$(LAYOUT_BUILD)/%/4_gpl.odb: $(LAYOUT_BUILD)/%/3_scan.odb constraints/%.func.sdc flow/place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,place)

# Scan chains by location
$(LAYOUT_BUILD)/%/4_stitched.odb: $(LAYOUT_BUILD)/%/4_gpl.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,scan_stitch)

# Timing repair on the placement
$(LAYOUT_BUILD)/%/4_repair.odb: $(LAYOUT_BUILD)/%/4_stitched.odb constraints/%.func.sdc flow/repair.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,repair)

# Legal placement, spares, placed timing and the partition views
$(LAYOUT_BUILD)/%/4_place.odb: $(LAYOUT_BUILD)/%/4_repair.odb flow/detail_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,detail_place)

# Files that a stage writes beside its database
# Make reads a folder once, so a file that no rule names is missing to it even after the stage has written it.
$(LAYOUT_BUILD)/%/4_place.def: $(LAYOUT_BUILD)/%/4_place.odb
	@test -f $@ || { echo "layout: no $@ beside $<"; exit 1; }

$(LAYOUT_BUILD)/%/4_scan_chains.txt: $(LAYOUT_BUILD)/%/4_stitched.odb
	@test -f $@ || { echo "layout: no $@ beside $<"; exit 1; }

# Global route of the channels
$(LAYOUT_BUILD)/%/reports/4_channels.rpt: $(LAYOUT_BUILD)/%/4_place.odb flow/route_check.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,route_check)

# Picture of the placed level
$(LAYOUT_BUILD)/%/place.png: $(LAYOUT_BUILD)/%/4_place.odb flow/picture.tcl
	@LEVEL=$* BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl 2>&1 | tee $(LAYOUT_BUILD)/$*/logs/picture.log | grep -E '^Picture|ERROR|^Error'

# Floorplan and scan targets of the placed levels
floorplan-check: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/4_place.odb)
	$(PYTHON) scripts/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM)

# The check must fail on small floorplans that break its rules, and name the broken rules
FLOORPLAN_BAD_MISSES := utilization keep-outs taps 'pin sides' 'memory orientation' 'scan chain 0' 'routing layers' 'outline aspect'

FLOORPLAN_BAD_LOG := $(LAYOUT_BUILD)/dsk_lane/logs/floorplan_check_bad.log

floorplan-check-bad:
	@mkdir -p $(dir $(FLOORPLAN_BAD_LOG))
	@for pair in dsk_lane:lane bowfell_dsk:top; do \
	  level=$${pair%:*}; case=tests/cases/floorplan_bad_$${pair#*:}; \
	  $(PYTHON) scripts/check_floorplan.py --platform $(LAYOUT_PLATFORM) --build tests/cases --level $$level \
	    --def $$case.def --settings $$case.cfg.tcl; \
	  echo "floorplan-check-bad: $$level exit $$?"; \
	done > $(FLOORPLAN_BAD_LOG); cat $(FLOORPLAN_BAD_LOG)
	@grep -q 'dsk_lane exit 1' $(FLOORPLAN_BAD_LOG)
	@grep -q 'bowfell_dsk exit 1' $(FLOORPLAN_BAD_LOG)
	@for miss in $(FLOORPLAN_BAD_MISSES); do \
	  grep -q "^MISS .* $$miss" $(FLOORPLAN_BAD_LOG) || { echo "floorplan-check-bad: no miss on $$miss"; exit 1; }; \
	done
	@echo "floorplan-check-bad: the check failed both bad floorplans on every rule they break"

# The chain check must fail where repair buffers on a chain turn into inverters, in a partition and between the top's ports and partitions
CHAIN_BAD_DEF := $(LAYOUT_BUILD)/dsk_skew/chain_check_inverted.def
CHAIN_BAD_LOG := $(LAYOUT_BUILD)/dsk_skew/logs/chain_check_inverted.log
CHAIN_BAD_TOP_DEF := $(LAYOUT_BUILD)/bowfell_dsk/chain_check_inverted.def
CHAIN_BAD_TOP_LOG := $(LAYOUT_BUILD)/bowfell_dsk/logs/chain_check_inverted.log

chain-check-inverted: $(LAYOUT_BUILD)/dsk_skew/4_place.odb $(LAYOUT_BUILD)/bowfell_dsk/4_place.odb
	@last=$$(grep -oE '^ *- scan_out\[0\] \( PIN scan_out\[0\] \) \( [^ ]+ Y \)' $(LAYOUT_BUILD)/dsk_skew/4_place.def | awk '{print $$8}'); \
	  inner=$$(awk 'FNR == NR { if ($$1 == "-" && $$3 ~ /^BUF/) buffer[$$2] = 1; next } \
	    / SI \)/ { for (i = 2; i <= NF; i++) if ($$i == "Y" && buffer[$$(i - 1)]) { print $$(i - 1); exit } }' \
	    $(LAYOUT_BUILD)/dsk_skew/4_place.def $(LAYOUT_BUILD)/dsk_skew/4_place.def); \
	  test -n "$$last" && test -n "$$inner" || { echo "chain-check-inverted: no buffers on the chains to change"; exit 1; }; \
	  echo "chain-check-inverted: $$last before scan_out[0] and $$inner inside a chain made inverters"; \
	  sed -E -e "s/^( *- $$last )BUF(x[0-9]+)/\1INV\2/" -e "s/^( *- $$inner )BUF(x[0-9]+)/\1INV\2/" \
	    $(LAYOUT_BUILD)/dsk_skew/4_place.def > $(CHAIN_BAD_DEF)
	@$(PYTHON) scripts/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM) --level dsk_skew \
	  --def $(CHAIN_BAD_DEF) > $(CHAIN_BAD_LOG); echo "chain-check-inverted: check exit $$?" >> $(CHAIN_BAD_LOG)
	@grep -E 'scan chain|exit' $(CHAIN_BAD_LOG)
	@grep -q 'check exit 1' $(CHAIN_BAD_LOG)
	@grep -q '^MISS dsk_skew scan chain 0: inverted on the way to scan_out\[0\]' $(CHAIN_BAD_LOG)
	@grep -q '^MISS dsk_skew scan chain [0-3]: inverted between flops' $(CHAIN_BAD_LOG)
	@top=$$(awk 'FNR == NR { if ($$1 == "-" && $$3 ~ /^BUF/) buffer[$$2] = 1; next } \
	    /^ *- scan_out\[1?[0-9]\] \( PIN / && $$9 == "Y" && buffer[$$8] { print $$8; exit }' \
	    $(LAYOUT_BUILD)/bowfell_dsk/4_place.def $(LAYOUT_BUILD)/bowfell_dsk/4_place.def); \
	  test -n "$$top" || { echo "chain-check-inverted: no buffer between a partition and a top scan port to change"; exit 1; }; \
	  echo "chain-check-inverted: $$top between a partition and a top scan port made an inverter"; \
	  sed -E "s/^( *- $$top )BUF(x[0-9]+)/\1INV\2/" $(LAYOUT_BUILD)/bowfell_dsk/4_place.def > $(CHAIN_BAD_TOP_DEF)
	@$(PYTHON) scripts/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM) --level bowfell_dsk \
	  --def $(CHAIN_BAD_TOP_DEF) > $(CHAIN_BAD_TOP_LOG); echo "chain-check-inverted: top check exit $$?" >> $(CHAIN_BAD_TOP_LOG)
	@grep -E 'partition chains|exit' $(CHAIN_BAD_TOP_LOG)
	@grep -q 'top check exit 1' $(CHAIN_BAD_TOP_LOG)
	@grep -q '^MISS bowfell_dsk partition chains: .* inverted between the port and its partition' $(CHAIN_BAD_TOP_LOG)
	@echo "chain-check-inverted: the check failed the three inverted chains"

# The strap check must fail the top's M8 and M9 pairs at the 0.4 um spacing that the technology forbids at their width
GRID_BAD := $(LAYOUT_BUILD)/grid_check_bad

grid-check-bad: $(LAYOUT_BUILD)/bowfell_dsk/2_floorplan.odb
	@rm -rf $(GRID_BAD)
	@mkdir -p $(GRID_BAD)/bowfell_dsk
	@cp $(LAYOUT_BUILD)/bowfell_dsk/synth.v $< $(GRID_BAD)/bowfell_dsk/
	@printf 'set strap_spacing(M8) 0.4\nset strap_spacing(M9) 0.4\n' > $(GRID_BAD)/close_straps.cfg.tcl
	@LEVEL=bowfell_dsk BUILD_DIR=$(GRID_BAD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) \
	  LAYOUT_SETTINGS=$(GRID_BAD)/close_straps.cfg.tcl $(PNR) flow/pdn.tcl > $(GRID_BAD)/pdn.log 2>&1; \
	  echo "grid-check-bad: power grid exit $$?" >> $(GRID_BAD)/pdn.log
	@grep -E '^Power grid|power grid: |exit' $(GRID_BAD)/pdn.log
	@grep -q 'power grid exit [1-9]' $(GRID_BAD)/pdn.log
	@grep -q 'power grid: M8 straps 1.600 um wide need 1.000 um of spacing' $(GRID_BAD)/pdn.log
	@test ! -e $(GRID_BAD)/bowfell_dsk/3_pdn.odb
	@echo "grid-check-bad: the check failed the close straps before building the grid"

# A build folder other than the main one takes its netlists as copied, not from synthesis
ifneq ($(LAYOUT_BUILD),build)
$(LAYOUT_BUILD)/%/synth.v: ;
endif

# The channel check must fail on lane memories whose pin channels are as narrow as the first plan's
ROUTE_BAD_BUILD := $(LAYOUT_BUILD)/dsk_lane/route_check_bad
ROUTE_BAD_SETTINGS := tests/cases/route_check_narrow_channels.cfg.tcl

route-check-bad: $(LAYOUT_BUILD)/dsk_lane/1_area.tcl $(LAYOUT_BUILD)/dsk_skew/1_area.tcl
	@rm -rf $(ROUTE_BAD_BUILD)
	@for part in $(LAYOUT_PARTITIONS); do \
	  mkdir -p $(ROUTE_BAD_BUILD)/$$part; cp $(LAYOUT_BUILD)/$$part/synth.v $(LAYOUT_BUILD)/$$part/1_area.tcl $(ROUTE_BAD_BUILD)/$$part/; \
	done
	@$(MAKE) --no-print-directory LAYOUT_BUILD=$(ROUTE_BAD_BUILD) LAYOUT_SETTINGS=$(ROUTE_BAD_SETTINGS) \
	  $(ROUTE_BAD_BUILD)/dsk_lane/4_place.odb
	@if $(MAKE) --no-print-directory LAYOUT_BUILD=$(ROUTE_BAD_BUILD) LAYOUT_SETTINGS=$(ROUTE_BAD_SETTINGS) \
	    $(ROUTE_BAD_BUILD)/dsk_lane/reports/4_channels.rpt; then \
	  echo "route-check-bad: the check passed channels that overflow"; exit 1; \
	else \
	  echo "route-check-bad: the check failed the narrow channels, as it must"; \
	fi
