# Release 1.4: the three levels laid out again from the RTL with the lock change

V14 := build/1v4
V14_LEVELS := dsk_lane dsk_skew bowfell_dsk
V14_PARTITIONS := dsk_lane dsk_skew
V14_SETTINGS := flow/1v4.cfg.tcl
V14_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(V14) LAYOUT_SETTINGS=$(V14_SETTINGS)

.PHONY: layout-1v4 place-1v4 cts-1v4 groute-1v4 readme-picture-1v4 handoff-1v4

# Copy each netlist of the 1.4 RTL, keeping the copy's date while its content stays the same
$(foreach level,$(V14_LEVELS),$(eval $(V14)/$(level)/synth.v: $(ECO4_SYNTH)/$(level)/synth.v ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v4: $$@ copied from $$<"; }))

# Keep the outline of 1.0
$(foreach part,$(V14_PARTITIONS),$(eval $(V14)/$(part)/1_area.tcl: build/$(part)/1_area.tcl ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v4: $$@ copied from $$<"; }))

# Redo every stage of a level when the settings of 1.4, or the settings or constraints of 1.3, change
$(foreach level,$(V14_LEVELS),$(foreach stage,$(V13_STAGES),$(eval $(V14)/$(level)/$(stage): $(V14_SETTINGS) $(V13_SETTINGS) $(V12_SETTINGS) $(V13_SDC_$(level)))))

# The chain ends that the scan stitch writes beside its database
$(V14)/%/4_chain_ends.txt: $(V14)/%/4_stitched.odb
	@test -f $@ || { echo "1v4: no $@ beside $<"; exit 1; }

V14_INPUTS := $(foreach level,$(V14_LEVELS),$(V14)/$(level)/synth.v) $(foreach part,$(V14_PARTITIONS),$(V14)/$(part)/1_area.tcl)

# Layout to GDS, pictures and views of every level
layout-1v4: $(V14_INPUTS)
	@$(V14_MAKE) $(foreach level,$(V14_LEVELS),$(V14)/$(level)/6_final.gds $(V14)/$(level)/6_final.png) \
	  $(addprefix views-,$(V14_LEVELS))
	@echo "layout-1v4: GDS, pictures and views of every level in $(V14)"

# Stages to judge a change by
place-1v4: $(V14_INPUTS)
	@$(V14_MAKE) $(foreach level,$(V14_LEVELS),$(V14)/$(level)/4_place.odb)

cts-1v4: $(V14_INPUTS)
	@$(V14_MAKE) $(foreach level,$(V14_LEVELS),$(V14)/$(level)/5_cts.odb)

groute-1v4: $(V14_INPUTS)
	@$(V14_MAKE) $(foreach level,$(V14_LEVELS),$(V14)/$(level)/5_groute.odb)

# Layout pictures of 1.4
# Generated from each routed level's GDS by flow/gds_picture.py and committed with it, at the widths of the earlier pictures.
readme-picture-1v4:
	@for level in $(V14_LEVELS); do test -s $(V14)/$$level/6_final.gds || { echo "readme-picture-1v4: no $(V14)/$$level/6_final.gds, make layout-1v4 first"; exit 1; }; done
	@$(foreach level,$(V14_LEVELS),QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py $(V14)/$(level)/6_final.gds \
	  doc/images/$(level)_1v4.png $(V12_PICTURE_WIDTH_$(level)) && ) true
	@echo "readme-picture-1v4: $(foreach level,$(V14_LEVELS),doc/images/$(level)_1v4.png)"

# Design descriptions of the 1.4 partitions
# Each takes the partition's own description with the files and bench of release 1.4, by the rule of release 1.2.
V14_DESIGN := eco/design_eco4.json

$(foreach part,$(V14_PARTITIONS),$(V14)/designs/$(part)_1v4.json): $(V14)/designs/%_1v4.json: designs/%.json design.json \
  $(V14_DESIGN) flow/1v2.mk flow/1v4.mk
	@mkdir -p $(@D)
	@jq --slurpfile base design.json --slurpfile changed $(V14_DESIGN) --arg other $(V12_OTHER_MEMORY_$*) '$(V12_PART_DESIGN)' $< > $@.new
	@mv -f $@.new $@
	@echo "1v4: $@ written, $$(jq '.files | length' $@) design files and $$(jq '.bench.plusargs | length' $@) runs"

# Bench section check
# The 1.4 configurations run the bench of 1.4, checked as those of 1.3 are. The top takes the 1.4 description itself.
V14_BENCH_DESIGNS = $(foreach part,$(V14_PARTITIONS),$(V14)/designs/$(part)_1v4.json)

.PHONY: bench-section-check-1v4 bench-section-check-1v4-bad
bench-section-check-1v4: $(V14_BENCH_DESIGNS)
	@$(call bench_section_of,$(V14_BENCH_DESIGNS),$(V14_DESIGN),signoff/bowfell_dsk_1v4.toml,1.4)

# The check must fail a description that drops a run
bench-section-check-1v4-bad: $(V14_BENCH_DESIGNS)
	@mkdir -p $(V14)/bench_section_bad
	@jq '.bench.plusargs |= .[:-1]' $(V14)/designs/dsk_skew_1v4.json > $(V14)/bench_section_bad/dsk_skew_1v4.json
	@if ( $(call bench_section_of,$(V14)/bench_section_bad/dsk_skew_1v4.json,$(V14_DESIGN),signoff/bowfell_dsk_1v4.toml,1.4) ) \
	  > $(V14)/bench_section_bad/check.log 2>&1; then \
	  cat $(V14)/bench_section_bad/check.log; echo "bench-section-check-1v4-bad: the check passed a dropped run"; exit 1; fi
	@grep MISS $(V14)/bench_section_bad/check.log
	@grep -q 'bench.plusargs differs' $(V14)/bench_section_bad/check.log
	@echo "bench-section-check-1v4-bad: the check failed the dropped run, as it must"

# Variables that point the own checks at the 1.4 layouts
# The flat timing takes the flat constraints of 1.3, because 1.4 keeps its constraints.
V14_CHECK_VARIABLES = LAYOUT_BUILD=$(V14) FLAT_REPORTS=$(V14)/flat FLAT_SDC_DIR=constraints/1v3/flat SIM_NETLIST_BUILD=$(V14) SCANSIM=$(V14)/scansim XSIM=$(V14)/xsim \
  TARGETS_SIGNOFF=build/signoff/bowfell_dsk_1v4 TARGETS_MORE=targets-recovery TARGETS_FLOORPLAN_ARGS=--after-freeze

# Hand-off of release 1.4, read from its build folder as it stands, with the partitions' constraints of 1.3
handoff-1v4:
	@$(MAKE) --no-print-directory $(V14_CHECK_VARIABLES) HANDOFF=build/handoff_1v4 HANDOFF_SDC_DIR=constraints/1v3 handoff
