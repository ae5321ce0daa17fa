# Second ECO of the routed lane partition

LANE_ECO2_THREADS ?= 4
LANE_ECO2_BASE := $(LAYOUT_BUILD)/dsk_lane_eco
LANE_ECO2_OUT ?= $(LAYOUT_BUILD)/dsk_lane_eco2
LANE_ECO2_NETLIST ?= $(LANE_ECO2_OUT)/synth.v
LANE_ECO2_LIBERTY ?= $(LANE_ECO2_OUT)/synth_liberty.txt
LANE_ECO2_SETTINGS := flow/eco2_settings.tcl
LANE_ECO2_COMMON := flow/setup.tcl flow/route_setup.tcl flow/route.cfg.tcl flow/dsk_lane.cfg.tcl $(LANE_ECO2_SETTINGS)
LANE_ECO2_PROGRESS := '^(ECO|Finish|Views|Scan check|MISS)|ERROR|^Error'

# Run one script on the second ECO's folder, with the base's level settings
define lane_eco2_stage
@mkdir -p $(LANE_ECO2_OUT)/logs
@echo "eco2: dsk_lane $(2) started, log in $(LANE_ECO2_OUT)/logs/$(2).log"
@start=$$(date +%s); \
  $(3) LEVEL=dsk_lane BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LANE_ECO2_THREADS) \
  LAYOUT_SETTINGS=$(LANE_ECO2_SETTINGS) LANE_ECO2_DIR=$(LANE_ECO2_OUT) LANE_ECO2_NETLIST=$(LANE_ECO2_NETLIST) \
  $(or $(PNR),$(error PNR names the place and route command)) $(1) 2>&1 \
  | tee $(LANE_ECO2_OUT)/logs/$(2).log | grep --line-buffered -E $(LANE_ECO2_PROGRESS) \
  && echo "eco2: dsk_lane $(2) done in $$(($$(date +%s) - start)) s"
endef

.PHONY: eco2-dsk_lane eco2-views-dsk_lane eco2-scan-check-bad eco2-cones-bad

# Changed cones
# Compare the first ECO's routed netlist with the second ECO's netlist as the first ECO compared the base with its own,
# but over more random patterns, because the step grace term changes some endpoints only at rare states, which 256
# patterns missed in some lanes. Every endpoint that changes in one lane must change in all four.
LANE_ECO2_CONES := --patterns 16384 --copies "g_lane\[(\d+)\]" --hold scan_en=0 --hold scan_mode=0 \
  --skip-port "scan_out.*" --spares "spare_.*"

$(LANE_ECO2_OUT)/cones.hash: $(LANE_ECO2_BASE)/6_final.v $(LANE_ECO2_NETLIST) $(LANE_ECO2_LIBERTY) scripts/eco_cones.py \
  scripts/eco2_cones.py FORCE
	$(call stamp,$(LANE_ECO2_CONES),$(LANE_ECO2_BASE)/6_final.v $(LANE_ECO2_NETLIST) $(LANE_ECO2_LIBERTY) scripts/eco_cones.py \
	  scripts/eco2_cones.py)

$(LANE_ECO2_OUT)/eco_patch.tcl $(LANE_ECO2_OUT)/reports/eco_cones.txt &: $(LANE_ECO2_OUT)/cones.hash
	@mkdir -p $(LANE_ECO2_OUT)/reports
	@$(PYTHON) scripts/eco2_cones.py --base $(LANE_ECO2_BASE)/6_final.v --eco $(LANE_ECO2_NETLIST) --liberty $(LANE_ECO2_LIBERTY) \
	  $(LANE_ECO2_CONES) --out $(LANE_ECO2_OUT)/eco_patch.tcl --report $(LANE_ECO2_OUT)/reports/eco_cones.txt

# The lane check must fail the cone copy at the first ECO's 256 patterns, which leave changed endpoints unseen
LANE_ECO2_CONES_BAD := $(LANE_ECO2_OUT)/cones_bad

eco2-cones-bad: $(LANE_ECO2_BASE)/6_final.v $(LANE_ECO2_NETLIST) $(LANE_ECO2_LIBERTY)
	@mkdir -p $(LANE_ECO2_CONES_BAD)
	@$(PYTHON) scripts/eco2_cones.py $(subst 16384,256,$(LANE_ECO2_CONES)) --base $(LANE_ECO2_BASE)/6_final.v --eco $(LANE_ECO2_NETLIST) \
	  --liberty $(LANE_ECO2_LIBERTY) --out $(LANE_ECO2_CONES_BAD)/eco_patch.tcl --report $(LANE_ECO2_CONES_BAD)/eco_cones.txt \
	  > $(LANE_ECO2_CONES_BAD)/cones.log 2>&1; echo "eco2-cones-bad: cone copy exit $$?" >> $(LANE_ECO2_CONES_BAD)/cones.log
	@grep -E 'MISS|exit' $(LANE_ECO2_CONES_BAD)/cones.log
	@grep -q 'cone copy exit [1-9]' $(LANE_ECO2_CONES_BAD)/cones.log
	@grep -q 'MISS g_lane\[\*\]' $(LANE_ECO2_CONES_BAD)/cones.log
	@test ! -e $(LANE_ECO2_CONES_BAD)/eco_patch.tcl
	@echo "eco2-cones-bad: the lane check failed the cone copy over 256 patterns, as it must"

# Cones, scan twins, placement, restitch and global route
LANE_ECO2_PLACE_INPUTS = $(LANE_ECO2_BASE)/6_final.odb $(LANE_ECO2_OUT)/eco_patch.tcl $(LANE_ECO2_NETLIST) \
  flow/eco2.tcl flow/eco2_procs.tcl $(LANE_ECO2_COMMON)

$(LANE_ECO2_OUT)/place.hash: $(LANE_ECO2_PLACE_INPUTS) FORCE
	$(call stamp,place,$(LANE_ECO2_PLACE_INPUTS))

$(LANE_ECO2_OUT)/5_1_eco_place.odb $(LANE_ECO2_OUT)/4_scan_chains.txt $(LANE_ECO2_OUT)/reports/scan_chains.txt &: \
  $(LANE_ECO2_OUT)/place.hash
	$(call lane_eco2_stage,flow/eco2.tcl,eco_place)

# Detailed route, slew swaps and timing repair
LANE_ECO2_ROUTE_INPUTS = $(LANE_ECO2_OUT)/5_1_eco_place.odb flow/eco2_route.tcl flow/eco2_procs.tcl \
  constraints/dsk_lane.func.sdc $(LANE_ECO2_COMMON)

$(LANE_ECO2_OUT)/route.hash: $(LANE_ECO2_ROUTE_INPUTS) FORCE
	$(call stamp,route,$(LANE_ECO2_ROUTE_INPUTS))

$(LANE_ECO2_OUT)/5_route.odb $(LANE_ECO2_OUT)/reports/eco_changes.txt &: $(LANE_ECO2_OUT)/route.hash
	$(call lane_eco2_stage,flow/eco2_route.tcl,eco_route)

# Fill, checks, database, DEF, netlist and parasitics, as for the base
LANE_ECO2_FINISH_INPUTS = $(LANE_ECO2_OUT)/5_route.odb flow/finish.tcl constraints/dsk_lane.func.sdc $(LANE_ECO2_COMMON)

$(LANE_ECO2_OUT)/finish.hash: $(LANE_ECO2_FINISH_INPUTS) FORCE
	$(call stamp,finish,$(LANE_ECO2_FINISH_INPUTS))

$(LANE_ECO2_OUT)/6_final.odb $(LANE_ECO2_OUT)/6_final.def $(LANE_ECO2_OUT)/6_final.v \
  $(foreach corner,$(ROUTE_CORNERS),$(LANE_ECO2_OUT)/6_final_$(corner).spef) &: $(LANE_ECO2_OUT)/finish.hash
	$(call lane_eco2_stage,flow/finish.tcl,finish)

# Chains and coverage of the final database
$(LANE_ECO2_OUT)/scan_check.hash: $(LANE_ECO2_OUT)/6_final.odb flow/eco2_scan_check.tcl flow/eco2_procs.tcl FORCE
	$(call stamp,scan check,$(LANE_ECO2_OUT)/6_final.odb flow/eco2_scan_check.tcl flow/eco2_procs.tcl)

$(LANE_ECO2_OUT)/reports/scan_check.txt: $(LANE_ECO2_OUT)/scan_check.hash
	$(call lane_eco2_stage,flow/eco2_scan_check.tcl,scan_check,CHECK_DB=$(LANE_ECO2_OUT)/6_final.odb CHECK_REPORT=$@)

# The scan check must fail the first ECO's layout, whose new flops are in no chain
LANE_ECO2_SCAN_BAD := $(LANE_ECO2_OUT)/scan_check_bad

eco2-scan-check-bad: $(LANE_ECO2_BASE)/6_final.odb
	@mkdir -p $(LANE_ECO2_SCAN_BAD)
	@LEVEL=dsk_lane BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LANE_ECO2_THREADS) \
	  LAYOUT_SETTINGS=$(LANE_ECO2_SETTINGS) LANE_ECO2_DIR=$(LANE_ECO2_SCAN_BAD) LANE_ECO2_NETLIST=$(LANE_ECO2_BASE)/synth.v \
	  CHECK_DB=$< CHECK_REPORT=$(LANE_ECO2_SCAN_BAD)/scan_check.txt $(PNR) flow/eco2_scan_check.tcl \
	  > $(LANE_ECO2_SCAN_BAD)/scan_check.log 2>&1; echo "eco2-scan-check-bad: check exit $$?" >> $(LANE_ECO2_SCAN_BAD)/scan_check.log
	@grep -E '^MISS|exit' $(LANE_ECO2_SCAN_BAD)/scan_check.log
	@grep -q 'check exit [1-9]' $(LANE_ECO2_SCAN_BAD)/scan_check.log
	@grep -q '^MISS dsk_lane scan: 9 flops without scan, in no scan chain' $(LANE_ECO2_SCAN_BAD)/scan_check.log
	@echo "eco2-scan-check-bad: the check failed the first ECO's nine flops outside the chains, as it must"

# GDS
$(LANE_ECO2_OUT)/gds.hash: $(LANE_ECO2_OUT)/6_final.def flow/gds.py FORCE
	$(call stamp,$(call GDS_ARGUMENTS,dsk_lane),$(LANE_ECO2_OUT)/6_final.def flow/gds.py)

$(LANE_ECO2_OUT)/6_final.gds: $(LANE_ECO2_OUT)/gds.hash
	@echo "gds: dsk_lane second ECO started, log in $(LANE_ECO2_OUT)/logs/gds.log"
	@$(GDS_PYTHON) flow/gds.py --def $(LANE_ECO2_OUT)/6_final.def $(call GDS_ARGUMENTS,dsk_lane) $(addprefix --cells ,$(GDS_CELLS)) \
	  --out $@ 2>&1 | tee $(LANE_ECO2_OUT)/logs/gds.log | grep -E '^GDS|Error'

# Views: the abstract, and a timing model for each corner in a session of its own
LANE_ECO2_VIEW_INPUTS = $(LANE_ECO2_OUT)/6_final.odb $(foreach corner,$(ROUTE_CORNERS),$(LANE_ECO2_OUT)/6_final_$(corner).spef) \
  flow/views.tcl constraints/dsk_lane.func.sdc $(LANE_ECO2_COMMON)
LANE_ECO2_VIEWS := $(LANE_ECO2_OUT)/views/dsk_lane.lef $(foreach corner,$(ROUTE_CORNERS),$(LANE_ECO2_OUT)/views/dsk_lane_$(corner).lib)

$(LANE_ECO2_OUT)/views.hash: $(LANE_ECO2_VIEW_INPUTS) FORCE
	$(call stamp,views,$(LANE_ECO2_VIEW_INPUTS))

$(LANE_ECO2_OUT)/views/dsk_lane.lef: $(LANE_ECO2_OUT)/views.hash
	$(call lane_eco2_stage,flow/views.tcl,views_lef,VIEW=lef)

$(LANE_ECO2_OUT)/views/dsk_lane_%.lib: $(LANE_ECO2_OUT)/views.hash
	$(call lane_eco2_stage,flow/views.tcl,views_$*,VIEW=$*)

eco2-views-dsk_lane: $(LANE_ECO2_VIEWS)
	@echo "eco2: views of the lane partition after the second ECO in $(LANE_ECO2_OUT)/views"

# Change report
# Fail where the final checks found router markers or wiring faults, or the scan check a miss.
eco2-dsk_lane: $(LANE_ECO2_OUT)/6_final.gds $(LANE_ECO2_VIEWS) $(LANE_ECO2_OUT)/reports/scan_check.txt
	@echo "eco2: dsk_lane changed from $(LANE_ECO2_BASE)/6_final.odb into $(LANE_ECO2_OUT)"
	@grep -E '^changed endpoints|^new flops|^copied cells' $(LANE_ECO2_OUT)/reports/eco_cones.txt | sed 's/^/eco2: /'
	@grep -vE '^(spare|removed|changed|repaired) ' $(LANE_ECO2_OUT)/reports/eco_changes.txt | sed 's/^/eco2: /'
	@grep -vE '^#' $(LANE_ECO2_OUT)/reports/scan_chains.txt | sed 's/^/eco2: scan /'
	@grep -E '^Finish: .*standard cells' $(LANE_ECO2_OUT)/logs/finish.log | sed 's/^Finish/eco2: final/'
	@awk '/^Finish: slow setup/ {setup = $$4} /^Finish: fast setup/ {hold = $$9} \
	  END {if (setup == "" || hold == "") exit 1; print "eco2: setup at SS " setup " ps, hold at FF " hold " ps"}' $(LANE_ECO2_OUT)/logs/finish.log
	@grep -E '^misses' $(LANE_ECO2_OUT)/reports/scan_check.txt | sed 's/^/eco2: scan check /'
	@$(call ROUTE_CHECKS,dsk_lane_eco2,$(LANE_ECO2_OUT)/reports/6_checks.txt)
