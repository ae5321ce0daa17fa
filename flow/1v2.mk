# Release 1.2: the three levels laid out again from the RTL of 1.1

V12 := build/1v2
V12_SETTINGS := flow/1v2.cfg.tcl
V12_LEVELS := dsk_lane dsk_skew bowfell_dsk
V12_PARTITIONS := dsk_lane dsk_skew
V12_MAKE = $(MAKE) --no-print-directory LAYOUT_BUILD=$(V12) LAYOUT_SETTINGS=$(V12_SETTINGS)

# Netlists of release 1.1
# The lane's is the synthesis of the RTL with both patches, the others' are those of 1.0, whose RTL neither patch touches.
V12_NETLIST_dsk_lane := $(ECO2_LANE)/synth.v
V12_NETLIST_dsk_skew := build/dsk_skew/synth.v
V12_NETLIST_bowfell_dsk := build/bowfell_dsk/synth.v

# Constraints of each level
V12_SDC_dsk_lane := constraints/1v2/dsk_lane.func.sdc
V12_SDC_dsk_skew := constraints/1v2/dsk_skew.func.sdc
V12_SDC_bowfell_dsk := constraints/bowfell_dsk.func.sdc

.PHONY: layout-1v2 place-1v2 cts-1v2 groute-1v2 budgets budgets-check budgets-bad budget-arrivals

# Copy each netlist, keeping the copy's date while its content stays the same
$(foreach level,$(V12_LEVELS),$(eval $(V12)/$(level)/synth.v: $(V12_NETLIST_$(level)) ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v2: $$@ copied from $$<"; }))

# Keep the outline of 1.0
# The outline follows the partitions' netlist area, so each partition takes the area figure of its 1.0 build.
$(foreach part,$(V12_PARTITIONS),$(eval $(V12)/$(part)/1_area.tcl: build/$(part)/1_area.tcl ; \
  @mkdir -p $$(@D); cmp -s $$< $$@ || { cp $$< $$@; echo "1v2: $$@ copied from $$<"; }))

# Redo every stage of a level when its settings or constraints change
V12_STAGES := 2_floorplan.odb 3_pdn.odb 3_scan.odb 4_gpl.odb 4_stitched.odb 4_repair.odb 4_place.odb 5_cts.odb 5_groute.odb \
  5_route.odb 6_final.odb
$(foreach level,$(V12_LEVELS),$(foreach stage,$(V12_STAGES),$(eval $(V12)/$(level)/$(stage): $(V12_SETTINGS) $(V12_SDC_$(level)))))

V12_INPUTS := $(foreach level,$(V12_LEVELS),$(V12)/$(level)/synth.v) $(foreach part,$(V12_PARTITIONS),$(V12)/$(part)/1_area.tcl)

# Layout to GDS, pictures and views of every level
layout-1v2: $(V12_INPUTS)
	@$(V12_MAKE) $(foreach level,$(V12_LEVELS),$(V12)/$(level)/6_final.gds $(V12)/$(level)/6_final.png) \
	  $(addprefix views-,$(V12_LEVELS))
	@echo "layout-1v2: GDS, pictures and views of every level in $(V12)"

# Layout pictures of 1.2
# Generated from each routed level's GDS by flow/gds_picture.py and committed with it, at the widths of the earlier pictures.
# The GDS files are read as they stand, so that a picture never streams one again while a sign-off run reads it.
V12_PICTURE_WIDTH_dsk_lane := 600
V12_PICTURE_WIDTH_dsk_skew := 140
V12_PICTURE_WIDTH_bowfell_dsk := 420
.PHONY: readme-picture-1v2
readme-picture-1v2:
	@for level in $(V12_LEVELS); do test -s $(V12)/$$level/6_final.gds || { echo "readme-picture-1v2: no $(V12)/$$level/6_final.gds, make layout-1v2 first"; exit 1; }; done
	@$(foreach level,$(V12_LEVELS),QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py $(V12)/$(level)/6_final.gds \
	  doc/images/$(level)_1v2.png $(V12_PICTURE_WIDTH_$(level)) && ) true
	@echo "readme-picture-1v2: $(foreach level,$(V12_LEVELS),doc/images/$(level)_1v2.png)"

# Stages to judge a change by
place-1v2: $(V12_INPUTS)
	@$(V12_MAKE) $(foreach level,$(V12_LEVELS),$(V12)/$(level)/4_place.odb)

cts-1v2: $(V12_INPUTS)
	@$(V12_MAKE) $(foreach level,$(V12_LEVELS),$(V12)/$(level)/5_cts.odb)

groute-1v2: $(V12_INPUTS)
	@$(V12_MAKE) $(foreach level,$(V12_LEVELS),$(V12)/$(level)/5_groute.odb)

# Minimum budgets
# The arrivals are measured on the routed levels of 1.1 and committed with the constraints, which the generator writes from them.
BUDGET_MARGIN := 15
BUDGET_ARRIVALS := $(foreach mode,func shift,constraints/1v2/arrivals_fast_$(mode).csv)
BUDGET_OUTPUTS := --out constraints/1v2 --configs dsk_lane=signoff/dsk_lane_1v2.toml,dsk_skew=signoff/dsk_skew_1v2.toml \
  --table doc/budgets_min.rst
BUDGET_RUN = $(PYTHON) scripts/min_budgets.py $(addprefix --arrivals ,$(1)) --templates constraints --margin $(2)

budget-arrivals: $(ECO2_LEVELS)/links.txt
	@for mode in func shift; do \
	  echo "budget-arrivals: fast $$mode on $(ECO2_LEVELS)"; \
	  LEVEL=bowfell_dsk BUILD_DIR=$(ECO2_LEVELS) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=4 FLAT_CORNER=fast FLAT_MODE=$$mode \
	    FLAT_REPORTS=$(V12)/budgets/flat BUDGET_ARRIVALS=constraints/1v2/arrivals_fast_$$mode.csv \
	    $(PNR) flow/budget_arrivals.tcl 2>&1 | tee $(V12)/budgets/fast_$$mode.log | grep --line-buffered -E $(FLAT_PROGRESS) \
	    || exit 1; \
	done

budgets:
	@$(call BUDGET_RUN,$(BUDGET_ARRIVALS),$(BUDGET_MARGIN)) $(BUDGET_OUTPUTS)

budgets-check:
	@$(call BUDGET_RUN,$(BUDGET_ARRIVALS),$(BUDGET_MARGIN)) $(BUDGET_OUTPUTS) --check

# The generator must fail on a margin under 10 ps, a pin without arrival, a bad number and a group that nothing measured
BUDGET_BAD := $(V12)/budgets_bad
budgets-bad:
	@rm -rf $(BUDGET_BAD)
	@mkdir -p $(BUDGET_BAD)
	@sed '0,/,rd_data\[5\],input,\([-0-9.]*\),[-0-9.]*,/s//,rd_data[5],input,\1,none,/' $(word 1,$(BUDGET_ARRIVALS)) > $(BUDGET_BAD)/no_arrival.csv
	@sed '0,/,rd_addr\[3\],input,\([-0-9.]*\),[-0-9.]*,/s//,rd_addr[3],input,\1,4x7,/' $(word 1,$(BUDGET_ARRIVALS)) > $(BUDGET_BAD)/bad_number.csv
	@grep -v ',scan_in\[' $(word 1,$(BUDGET_ARRIVALS)) > $(BUDGET_BAD)/no_scan_in.csv
	@for file in no_arrival bad_number no_scan_in; do cmp -s $(BUDGET_BAD)/$$file.csv $(word 1,$(BUDGET_ARRIVALS)) \
	  && { echo "budgets-bad: the $$file case did not change the arrivals"; exit 1; }; done; true
	@{ $(call BUDGET_RUN,$(BUDGET_ARRIVALS),9) $(BUDGET_OUTPUTS) --check; echo "budgets-bad: margin exit $$?"; \
	  $(call BUDGET_RUN,$(BUDGET_BAD)/no_arrival.csv $(word 2,$(BUDGET_ARRIVALS)),15) $(BUDGET_OUTPUTS) --check; \
	  echo "budgets-bad: no arrival exit $$?"; \
	  $(call BUDGET_RUN,$(BUDGET_BAD)/bad_number.csv $(word 2,$(BUDGET_ARRIVALS)),15) $(BUDGET_OUTPUTS) --check; \
	  echo "budgets-bad: bad number exit $$?"; \
	  $(call BUDGET_RUN,$(BUDGET_BAD)/no_scan_in.csv $(word 2,$(BUDGET_ARRIVALS)),15) $(BUDGET_OUTPUTS) --check; \
	  echo "budgets-bad: no scan_in exit $$?"; } > $(BUDGET_BAD)/bad.log 2>&1; cat $(BUDGET_BAD)/bad.log
	@for case in margin 'no arrival' 'bad number' 'no scan_in'; do \
	  grep -q "^budgets-bad: $$case exit 1" $(BUDGET_BAD)/bad.log || { echo "budgets-bad: the $$case case passed"; exit 1; }; \
	done
	@grep -q 'under the least of 10 ps' $(BUDGET_BAD)/bad.log
	@grep -q 'rd_data\[5\] has no arrival' $(BUDGET_BAD)/bad.log
	@grep -q "'4x7' is not a number" $(BUDGET_BAD)/bad.log
	@grep -q 'no measured input of dsk_lane in mode func matches scan_in' $(BUDGET_BAD)/bad.log
	@echo "budgets-bad: the generator failed every bad input, for the reason it names"

# Rebuild check of releases 1.0 and 1.1
# Their netlists and DEFs must equal, byte for byte, those that run r15 built from a clean clone; the hashes are recorded
# from that run's build folder by rebuild-hashes and committed.
REBUILD_HASHES := signoff/rebuild_r15.sha256
REBUILD_LEVELS := dsk_lane dsk_skew bowfell_dsk dsk_lane_eco bowfell_dsk_eco dsk_lane_eco2 bowfell_dsk_eco2
REBUILD_FILES := $(foreach level,$(REBUILD_LEVELS),$(addprefix $(level)/,synth.v 6_final.v 6_final.def))
REBUILD_FROM ?= build

.PHONY: rebuild-hashes rebuild-check rebuild-check-bad

rebuild-hashes:
	@cd $(REBUILD_FROM) && sha256sum $(REBUILD_FILES) > $(CURDIR)/$(REBUILD_HASHES).new
	@mv -f $(REBUILD_HASHES).new $(REBUILD_HASHES)
	@echo "rebuild-hashes: $(words $(REBUILD_FILES)) files of $(REBUILD_FROM) in $(REBUILD_HASHES)"

rebuild-check:
	@test $$(wc -l < $(REBUILD_HASHES)) -eq $(words $(REBUILD_FILES)) || { echo "rebuild-check: MISS $(REBUILD_HASHES) does not list $(words $(REBUILD_FILES)) files"; exit 1; }
	@cd $(REBUILD_FROM) && sha256sum --check --strict $(CURDIR)/$(REBUILD_HASHES) | sed 's/^/rebuild-check: /'; \
	  status=$${PIPESTATUS[0]}; test $$status -eq 0 || { echo "rebuild-check: MISS the builds of 1.0 and 1.1 differ from r15's"; exit 1; }
	@echo "rebuild-check: $(words $(REBUILD_FILES)) netlists and DEFs of 1.0 and 1.1 equal those of r15"

# The check must fail on a DEF with one coordinate moved by one unit
REBUILD_BAD := build/rebuild_bad
rebuild-check-bad:
	@rm -rf $(REBUILD_BAD)
	@for file in $(REBUILD_FILES); do mkdir -p $(REBUILD_BAD)/$$(dirname $$file); ln -s $(CURDIR)/$(REBUILD_FROM)/$$file $(REBUILD_BAD)/$$file; done
	@rm $(REBUILD_BAD)/dsk_skew/6_final.def
	@awk '!done && /^ *- .* \+ PLACED \( [0-9]+ / { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
	  $(REBUILD_FROM)/dsk_skew/6_final.def > $(REBUILD_BAD)/dsk_skew/6_final.def
	@if cmp -s $(REBUILD_FROM)/dsk_skew/6_final.def $(REBUILD_BAD)/dsk_skew/6_final.def; then echo "rebuild-check-bad: the DEF did not change"; exit 1; fi
	@if $(MAKE) --no-print-directory rebuild-check REBUILD_FROM=$(REBUILD_BAD) > $(REBUILD_BAD)/check.log 2>&1; then \
	  cat $(REBUILD_BAD)/check.log; echo "rebuild-check-bad: the check passed a moved cell"; exit 1; fi
	@grep -E 'FAILED|MISS' $(REBUILD_BAD)/check.log
	@grep -q 'dsk_skew/6_final.def: FAILED' $(REBUILD_BAD)/check.log
	@echo "rebuild-check-bad: the check failed the moved cell, as it must"

# Design descriptions of the 1.2 partitions
# Each takes the partition's own description with the files and bench of release 1.1, by the rule of the changed lane
# partition. The other partition's memory model joins the bench.
V12_DESIGN := eco/design_eco2.json
V12_PART_DESIGN := def name: split("/") | last; \
  $$changed[0] as $$top | ([.files[] | name] + ([$$top.files[] | name] - [$$base[0].files[] | name])) as $$names \
  | [$$top.files[] | select(name as $$file | any($$names[]; . == $$file))] as $$files \
  | [$$top.macros[] | select(.model)] as $$memories \
  | .files = $$files \
  | .bench = .bench + ($$top.bench | {top, inc, data, seconds, plusargs}) \
    + {files: ([$$top.files[] | select(. as $$file | any($$files[]; . == $$file) | not)] + $$top.bench.files \
      + [$$memories[] | select(.name == $$other) | .model[]])} \
  | .macros = $$memories \
  | .model = $$top.model
V12_OTHER_MEMORY_dsk_lane := fakeram_256x128
V12_OTHER_MEMORY_dsk_skew := fakeram_256x64

$(foreach part,$(V12_PARTITIONS),$(V12)/designs/$(part)_1v2.json): $(V12)/designs/%_1v2.json: designs/%.json design.json \
  $(V12_DESIGN) flow/1v2.mk
	@mkdir -p $(@D)
	@jq --slurpfile base design.json --slurpfile changed $(V12_DESIGN) --arg other $(V12_OTHER_MEMORY_$*) '$(V12_PART_DESIGN)' $< > $@.new
	@mv -f $@.new $@
	@echo "1v2: $@ written, $$(jq '.files | length' $@) design files and $$(jq '.bench.plusargs | length' $@) runs"

# Bench section check
# The 1.2 configurations run the locked bench of 1.1: each description's bench keeps the 1.1 bench's keys byte for byte,
# and its files end with the 1.1 bench's files in their order. The top takes the 1.1 description itself.
V12_BENCH_KEYS := top inc data seconds timescale plusargs
V12_BENCH_DESIGNS = $(foreach part,$(V12_PARTITIONS),$(V12)/designs/$(part)_1v2.json)

.PHONY: bench-section-check bench-section-check-bad
bench-section-check: $(V12_BENCH_DESIGNS)
	@$(call bench_section,$(V12_BENCH_DESIGNS))

define bench_section
failed=0; \
  grep -qx 'design = "$(V12_DESIGN)"' signoff/bowfell_dsk_1v2.toml || { echo "bench-section: MISS signoff/bowfell_dsk_1v2.toml does not take $(V12_DESIGN)"; failed=1; }; \
  for design in $(1); do \
    for key in $(V12_BENCH_KEYS); do \
      if [ "$$(jq -c ".bench.$$key" $$design)" != "$$(jq -c ".bench.$$key" $(V12_DESIGN))" ]; then \
        echo "bench-section: MISS $$design: bench.$$key differs from $(V12_DESIGN)"; failed=1; fi; \
    done; \
    count=$$(jq '.bench.files | length' $(V12_DESIGN)); \
    if [ "$$(jq -c ".bench.files | map(select(IN($$(jq -c '.bench.files[]' $(V12_DESIGN) | paste -sd,))))" $$design)" != "$$(jq -c .bench.files $(V12_DESIGN))" ]; then \
      echo "bench-section: MISS $$design: the bench files of $(V12_DESIGN) are not all there in their order"; failed=1; fi; \
    echo "bench-section: $$design checked"; \
  done; test $$failed -eq 0 && echo "bench-section: every 1.2 description keeps the bench of $(V12_DESIGN)"
endef

# The check must fail a description that drops a run
bench-section-check-bad: $(V12_BENCH_DESIGNS)
	@mkdir -p $(V12)/bench_section_bad
	@jq '.bench.plusargs |= .[:-1]' $(V12)/designs/dsk_skew_1v2.json > $(V12)/bench_section_bad/dsk_skew_1v2.json
	@if ( $(call bench_section,$(V12)/bench_section_bad/dsk_skew_1v2.json) ) > $(V12)/bench_section_bad/check.log 2>&1; then \
	  cat $(V12)/bench_section_bad/check.log; echo "bench-section-check-bad: the check passed a dropped run"; exit 1; fi
	@grep MISS $(V12)/bench_section_bad/check.log
	@grep -q 'bench.plusargs differs' $(V12)/bench_section_bad/check.log
	@echo "bench-section-check-bad: the check failed the dropped run, as it must"

# Variables that point the own checks at the 1.2 layouts
V12_CHECK_VARIABLES = LAYOUT_BUILD=$(V12) FLAT_REPORTS=$(V12)/flat SIM_NETLIST_BUILD=$(V12) SCANSIM=$(V12)/scansim XSIM=$(V12)/xsim \
  TARGETS_SIGNOFF=build/signoff/bowfell_dsk_1v2 TARGETS_MORE=targets-recovery TARGETS_FLOORPLAN_ARGS=--after-freeze

# Hand-off of release 1.2, read from its build folder as it stands, with the partitions' constraints of 1.2
.PHONY: handoff-1v2
handoff-1v2:
	@$(MAKE) --no-print-directory $(V12_CHECK_VARIABLES) HANDOFF=build/handoff_1v2 HANDOFF_SDC_DIR=constraints/1v2 handoff
