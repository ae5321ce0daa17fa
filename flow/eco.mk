# ECO of the routed lane partition

ECO_THREADS ?= 4
ECO_BASE := $(LAYOUT_BUILD)/dsk_lane
ECO_OUT := $(LAYOUT_BUILD)/dsk_lane_eco
ECO_SETTINGS := flow/eco_settings.tcl
ECO_COMMON := flow/setup.tcl flow/route_setup.tcl flow/route.cfg.tcl flow/dsk_lane.cfg.tcl $(ECO_SETTINGS)
ECO_PROGRESS := '^(ECO|Finish|Views|GDS)|ERROR|^Error'

# Run one script on the ECO folder, with the base's level settings
define eco_stage
@mkdir -p $(ECO_OUT)/logs
@echo "eco: dsk_lane $(2) started, log in $(ECO_OUT)/logs/$(2).log"
@start=$$(date +%s); \
  $(3) LEVEL=dsk_lane BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(ECO_THREADS) LAYOUT_SETTINGS=$(ECO_SETTINGS) \
  $(or $(PNR),$(error PNR names the place and route command)) $(1) 2>&1 \
  | tee $(ECO_OUT)/logs/$(2).log | grep --line-buffered -E $(ECO_PROGRESS) \
  && echo "eco: dsk_lane $(2) done in $$(($$(date +%s) - start)) s"
endef

.PHONY: eco-dsk_lane eco-views-dsk_lane

# Changed cones
# Compare the base's routed netlist with the ECO netlist over random values, with scan held off, and list the cones to copy.
$(ECO_OUT)/eco_patch.tcl $(ECO_OUT)/reports/eco_cones.txt &: $(ECO_BASE)/6_final.v $(ECO_OUT)/synth.v scripts/eco_cones.py
	@mkdir -p $(ECO_OUT)/reports
	@$(PYTHON) scripts/eco_cones.py --base $(ECO_BASE)/6_final.v --eco $(ECO_OUT)/synth.v --liberty $(ECO_OUT)/synth_liberty.txt \
	  --hold scan_en=0 --hold scan_mode=0 --skip-port 'scan_out.*' --spares 'spare_.*' \
	  --out $(ECO_OUT)/eco_patch.tcl --report $(ECO_OUT)/reports/eco_cones.txt

# Cones into the routed base, placement of the new cells, and routing of the touched nets
$(ECO_OUT)/5_route.odb: $(ECO_BASE)/6_final.odb $(ECO_OUT)/eco_patch.tcl flow/eco.tcl $(ECO_COMMON)
	$(call eco_stage,flow/eco.tcl,eco)

# Fill, checks, database, DEF, netlist and parasitics, as for the base
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v $(foreach corner,$(ROUTE_CORNERS),$(ECO_OUT)/6_final_$(corner).spef) &: \
  $(ECO_OUT)/5_route.odb flow/finish.tcl $(ECO_COMMON)
	$(call eco_stage,flow/finish.tcl,finish)

# GDS
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def flow/gds.py
	@echo "gds: dsk_lane ECO started, log in $(ECO_OUT)/logs/gds.log"
	@$(GDS_PYTHON) flow/gds.py --def $< $(call GDS_ARGUMENTS,dsk_lane) $(addprefix --cells ,$(GDS_CELLS)) --out $@ 2>&1 \
	  | tee $(ECO_OUT)/logs/gds.log | grep -E '^GDS|Error'

# Views: the abstract, and a timing model for each corner in a session of its own
ECO_VIEWS := $(ECO_OUT)/views/dsk_lane.lef $(foreach corner,$(ROUTE_CORNERS),$(ECO_OUT)/views/dsk_lane_$(corner).lib)

$(ECO_OUT)/views/dsk_lane.lef: $(ECO_OUT)/6_final.odb flow/views.tcl
	$(call eco_stage,flow/views.tcl,views_lef,VIEW=lef)

$(ECO_OUT)/views/dsk_lane_%.lib: $(ECO_OUT)/6_final.odb flow/views.tcl
	$(call eco_stage,flow/views.tcl,views_$*,VIEW=$*)

eco-views-dsk_lane: $(ECO_VIEWS)
	@echo "eco: views of the changed lane partition in $(ECO_OUT)/views"

# Change report
# Fail where the final checks found router markers or wiring faults, as the base's route target does.
eco-dsk_lane: $(ECO_OUT)/6_final.gds $(ECO_VIEWS)
	@echo "eco: dsk_lane changed from $(ECO_BASE)/6_final.odb into $(ECO_OUT)"
	@grep -E '^changed endpoints|^new flops|^copied cells' $(ECO_OUT)/reports/eco_cones.txt | sed 's/^/eco: /'
	@grep -vE '^(spare|removed) ' $(ECO_OUT)/reports/eco_changes.txt | sed 's/^/eco: /'
	@grep -E '^Finish: .*standard cells' $(ECO_OUT)/logs/finish.log | sed 's/^Finish/eco: final/'
	@awk '/^Finish: slow setup/ {setup = $$4} /^Finish: fast setup/ {hold = $$9} \
	  END {if (setup == "" || hold == "") exit 1; print "eco: setup at SS " setup " ps, hold at FF " hold " ps"}' $(ECO_OUT)/logs/finish.log
	@grep -E 'no scan chain' $(ECO_OUT)/logs/eco.log | sed 's/^ECO/eco/'
	@$(call ROUTE_CHECKS,dsk_lane_eco,$(ECO_OUT)/reports/6_checks.txt)
