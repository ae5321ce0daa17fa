# Release 1.3: the three levels laid out again from the repaired RTL

V13 := build/1v3
V13_SETTINGS := flow/1v3.cfg.tcl
V13_LEVELS := dsk_lane dsk_skew bowfell_dsk
V13_PARTITIONS := dsk_lane dsk_skew
V13_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(V13) LAYOUT_SETTINGS=$(V13_SETTINGS)

# Constraints of each level
# The top takes those of 1.3 where they exist, else its own.
V13_SDC_dsk_lane := constraints/1v3/dsk_lane.func.sdc
V13_SDC_dsk_skew := constraints/1v3/dsk_skew.func.sdc
V13_SDC_bowfell_dsk := $(or $(wildcard constraints/1v3/bowfell_dsk.func.sdc),constraints/bowfell_dsk.func.sdc)

.PHONY: layout-1v3 place-1v3 cts-1v3 groute-1v3 readme-picture-1v3 handoff-1v3

# Copy each netlist of the repaired RTL, keeping the copy's date while its content stays the same
$(foreach level,$(V13_LEVELS),$(eval $(V13)/$(level)/synth.v: $(ECO3_SYNTH)/$(level)/synth.v ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v3: $$@ copied from $$<"; }))

# Keep the outline of 1.0
$(foreach part,$(V13_PARTITIONS),$(eval $(V13)/$(part)/1_area.tcl: build/$(part)/1_area.tcl ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v3: $$@ copied from $$<"; }))

# Redo every stage of a level when its settings or constraints change
V13_STAGES := 2_floorplan.odb 3_pdn.odb 3_scan.odb 4_gpl.odb 4_stitched.odb 4_repair.odb 4_place.odb 5_cts.odb 5_groute.odb \
  5_route.odb 6_final.odb
$(foreach level,$(V13_LEVELS),$(foreach stage,$(V13_STAGES),$(eval $(V13)/$(level)/$(stage): $(V13_SETTINGS) $(V12_SETTINGS) $(V13_SDC_$(level)))))

V13_INPUTS := $(foreach level,$(V13_LEVELS),$(V13)/$(level)/synth.v) $(foreach part,$(V13_PARTITIONS),$(V13)/$(part)/1_area.tcl)

# Layout to GDS, pictures and views of every level
layout-1v3: $(V13_INPUTS)
	@$(V13_MAKE) $(foreach level,$(V13_LEVELS),$(V13)/$(level)/6_final.gds $(V13)/$(level)/6_final.png) \
	  $(addprefix views-,$(V13_LEVELS))
	@echo "layout-1v3: GDS, pictures and views of every level in $(V13)"

# Stages to judge a change by
place-1v3: $(V13_INPUTS)
	@$(V13_MAKE) $(foreach level,$(V13_LEVELS),$(V13)/$(level)/4_place.odb)

cts-1v3: $(V13_INPUTS)
	@$(V13_MAKE) $(foreach level,$(V13_LEVELS),$(V13)/$(level)/5_cts.odb)

groute-1v3: $(V13_INPUTS)
	@$(V13_MAKE) $(foreach level,$(V13_LEVELS),$(V13)/$(level)/5_groute.odb)

# Layout pictures of 1.3
# Generated from each routed level's GDS by flow/gds_picture.py and committed with it, at the widths of the earlier pictures.
readme-picture-1v3:
	@for level in $(V13_LEVELS); do test -s $(V13)/$$level/6_final.gds || { echo "readme-picture-1v3: no $(V13)/$$level/6_final.gds, make layout-1v3 first"; exit 1; }; done
	@$(foreach level,$(V13_LEVELS),QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py $(V13)/$(level)/6_final.gds \
	  doc/images/$(level)_1v3.png $(V12_PICTURE_WIDTH_$(level)) && ) true
	@echo "readme-picture-1v3: $(foreach level,$(V13_LEVELS),doc/images/$(level)_1v3.png)"

# Design descriptions of the 1.3 partitions
# Each takes the partition's own description with the files and bench of release 1.3, by the rule of release 1.2.
V13_DESIGN := eco/design_eco3.json

$(foreach part,$(V13_PARTITIONS),$(V13)/designs/$(part)_1v3.json): $(V13)/designs/%_1v3.json: designs/%.json design.json \
  $(V13_DESIGN) flow/1v2.mk flow/1v3.mk
	@mkdir -p $(@D)
	@jq --slurpfile base design.json --slurpfile changed $(V13_DESIGN) --arg other $(V12_OTHER_MEMORY_$*) '$(V12_PART_DESIGN)' $< > $@.new
	@mv -f $@.new $@
	@echo "1v3: $@ written, $$(jq '.files | length' $@) design files and $$(jq '.bench.plusargs | length' $@) runs"

# Bench section check
# The 1.3 configurations run the bench of 1.3: each description's bench keeps its keys byte for byte, and its files end
# with its files in their order. The top takes the 1.3 description itself.
V13_BENCH_DESIGNS = $(foreach part,$(V13_PARTITIONS),$(V13)/designs/$(part)_1v3.json)

.PHONY: bench-section-check-1v3 bench-section-check-1v3-bad
bench-section-check-1v3: $(V13_BENCH_DESIGNS)
	@$(call bench_section_of,$(V13_BENCH_DESIGNS),$(V13_DESIGN),signoff/bowfell_dsk_1v3.toml,1.3)

define bench_section_of
failed=0; \
  grep -qx 'design = "$(2)"' $(3) || { echo "bench-section: MISS $(3) does not take $(2)"; failed=1; }; \
  for design in $(1); do \
    for key in $(V12_BENCH_KEYS); do \
      if [ "$$(jq -c ".bench.$$key" $$design)" != "$$(jq -c ".bench.$$key" $(2))" ]; then \
        echo "bench-section: MISS $$design: bench.$$key differs from $(2)"; failed=1; fi; \
    done; \
    if [ "$$(jq -c ".bench.files | map(select(IN($$(jq -c '.bench.files[]' $(2) | paste -sd,))))" $$design)" != "$$(jq -c .bench.files $(2))" ]; then \
      echo "bench-section: MISS $$design: the bench files of $(2) are not all there in their order"; failed=1; fi; \
    echo "bench-section: $$design checked"; \
  done; test $$failed -eq 0 && echo "bench-section: every $(4) description keeps the bench of $(2)"
endef

# The check must fail a description that drops a run
bench-section-check-1v3-bad: $(V13_BENCH_DESIGNS)
	@mkdir -p $(V13)/bench_section_bad
	@jq '.bench.plusargs |= .[:-1]' $(V13)/designs/dsk_skew_1v3.json > $(V13)/bench_section_bad/dsk_skew_1v3.json
	@if ( $(call bench_section_of,$(V13)/bench_section_bad/dsk_skew_1v3.json,$(V13_DESIGN),signoff/bowfell_dsk_1v3.toml,1.3) ) \
	  > $(V13)/bench_section_bad/check.log 2>&1; then \
	  cat $(V13)/bench_section_bad/check.log; echo "bench-section-check-1v3-bad: the check passed a dropped run"; exit 1; fi
	@grep MISS $(V13)/bench_section_bad/check.log
	@grep -q 'bench.plusargs differs' $(V13)/bench_section_bad/check.log
	@echo "bench-section-check-1v3-bad: the check failed the dropped run, as it must"

# Variables that point the own checks at the 1.3 layouts
V13_CHECK_VARIABLES = LAYOUT_BUILD=$(V13) FLAT_REPORTS=$(V13)/flat FLAT_SDC_DIR=constraints/1v3/flat SIM_NETLIST_BUILD=$(V13) SCANSIM=$(V13)/scansim XSIM=$(V13)/xsim \
  TARGETS_SIGNOFF=build/signoff/bowfell_dsk_1v3 TARGETS_MORE=targets-recovery TARGETS_FLOORPLAN_ARGS=--after-freeze

# Hand-off of release 1.3, read from its build folder as it stands, with the partitions' constraints of 1.3
handoff-1v3:
	@$(MAKE) --no-print-directory $(V13_CHECK_VARIABLES) HANDOFF=build/handoff_1v3 HANDOFF_SDC_DIR=constraints/1v3 handoff
