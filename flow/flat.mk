# Flat timing of the top over its routed partitions

FLAT_FROM = $(or $(LAYOUT_BUILD),build)
FLAT_PLATFORM = $(or $(LAYOUT_PLATFORM),$(FLOW_HOME)/platforms/asap7)
FLAT_THREADS ?= 4
FLAT_LEVEL := bowfell_dsk
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_REPORTS := build/flat
FLAT_SDC_DIR ?= constraints
FLAT_PROGRESS := '^(Flat timing|MISS)|ERROR|^Error'
FLAT_INPUTS = flow/flat_timing.tcl $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(FLAT_LEVEL).$(mode).sdc) \
  $(foreach level,dsk_lane dsk_skew $(FLAT_LEVEL),$(FLAT_FROM)/$(level)/6_final.v \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_FROM)/$(level)/6_final_$(corner).spef))

# Run one corner and mode in a session of its own, given the corner, mode, report folder and settings
FLAT_SESSION = LEVEL=$(FLAT_LEVEL) BUILD_DIR=$(FLAT_FROM) PLATFORM_DIR=$(FLAT_PLATFORM) THREADS=$(FLAT_THREADS) \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(3) FLAT_SETTINGS=$(4) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  $(or $(PNR),$(error PNR names the place and route command)) flow/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad flat-inputs

# Routed netlists and parasitics, which these rules read and never rebuild
flat-inputs:
	@for file in $(FLAT_INPUTS); do \
	  test -s $$file || { echo "flat-timing: MISS no $$file, the routed layouts must be built first"; exit 1; }; \
	done

# Time every corner and mode, even after a miss, so that the summary is complete
flat-timing: flat-inputs
	@rm -rf $(FLAT_REPORTS)
	@mkdir -p $(FLAT_REPORTS)
	@start=$$(date +%s); failed=0; \
	  { echo "Flat timing of $(FLAT_LEVEL) over its routed partitions, worst slack (wns) and total negative slack (tns) in ps"; \
	    printf '%-6s %-6s %9s %9s %9s %9s %5s %s\n' corner mode setup_wns setup_tns hold_wns hold_tns s result; } > $(FLAT_REPORTS)/summary.txt; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    session=$${corner}_$$mode; \
	    echo "flat-timing: $$corner $$mode started, log in $(FLAT_REPORTS)/$$session.log"; \
	    $(call FLAT_SESSION,$$corner,$$mode,$(FLAT_REPORTS),) 2>&1 | tee $(FLAT_REPORTS)/$$session.log \
	      | grep --line-buffered -E $(FLAT_PROGRESS); status=$${PIPESTATUS[0]}; \
	    echo "flat-timing: $$corner $$mode exit $$status"; \
	    if [ -f $(FLAT_REPORTS)/$$session.txt ]; then cat $(FLAT_REPORTS)/$$session.txt >> $(FLAT_REPORTS)/summary.txt; \
	    else printf '%-6s %-6s not timed, exit %s, log in %s\n' $$corner $$mode $$status $(FLAT_REPORTS)/$$session.log >> $(FLAT_REPORTS)/summary.txt; fi; \
	    if [ $$status -ne 0 ] || [ ! -f $(FLAT_REPORTS)/$$session.txt ]; then failed=$$((failed + 1)); fi; \
	  done; done; \
	  echo "$$failed of $(words $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES))) sessions failed, $$(($$(date +%s) - start)) s in all" \
	    >> $(FLAT_REPORTS)/summary.txt; \
	  cat $(FLAT_REPORTS)/summary.txt; \
	  test $$failed -eq 0

# The check must fail three bad sessions and name every miss. The first has a tight clock, a misspelled port and a lane
# copy without parasitics, the second wrong, stale, misnamed and missing inputs, the third constraints without a clock.
FLAT_BAD := build/flat_bad
FLAT_BAD_CASES := timing files clockless
FLAT_BAD_MISSES_timing := 'setup: worst slack -' 'hold: worst slack -' 'constraints: .*dsk_dta' \
  'parasitics: [0-9]+ drivers with loads have no parasitics, by level u_lane2 [0-9]+:' 'parasitics: [0-9]+ drivers have parasitics in part only'
FLAT_BAD_MISSES_files := 'files: .*dsk_skew/6_final_SS.spef is missing' 'link: [0-9]+ cell types without a Liberty cell: .*_SL' \
  'link: there is no partition instance u_lane_3' 'parasitics: .*dsk_skew/6_final_slow.spef describes dsk_skew, not dsk_lane' \
  'parasitics: .*dsk_lane/6_final_slow.spef does not read onto u_lane_3' 'parasitics: .*bowfell_dsk/6_final_slow.spef is older than' \
  'parasitics: [0-9]+ drivers with loads have no parasitics, by level .*u_lane1 [0-9]+, .*u_lane3 [0-9]+, .*u_skew [0-9]+'
FLAT_BAD_MISSES_clockless := 'clocks: [0-9]+ register clock pins without a clock' 'paths: no max path was timed' 'paths: no min path was timed'

flat-timing-bad: flat-inputs
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(addprefix $(FLAT_BAD)/,$(FLAT_BAD_CASES))
	@cp $(FLAT_FROM)/$(FLAT_LEVEL)/6_final.v $(FLAT_BAD)/files/$(FLAT_LEVEL).v
	@for case in $(FLAT_BAD_CASES); do \
	  echo "flat-timing-bad: $$case with tests/cases/flat_bad_$$case.cfg.tcl, log in $(FLAT_BAD)/$$case.log"; \
	  $(call FLAT_SESSION,slow,func,$(FLAT_BAD)/$$case,tests/cases/flat_bad_$$case.cfg.tcl) 2>&1 | tee $(FLAT_BAD)/$$case.log \
	    | grep --line-buffered -E $(FLAT_PROGRESS); \
	  echo "flat-timing-bad: $$case check exit $${PIPESTATUS[0]}" | tee -a $(FLAT_BAD)/$$case.log; \
	done
	@for case in $(FLAT_BAD_CASES); do \
	  grep -q 'check exit 1$$' $(FLAT_BAD)/$$case.log || { echo "flat-timing-bad: the check passed the $$case case"; exit 1; }; \
	done
	@$(foreach case,$(FLAT_BAD_CASES),for miss in $(FLAT_BAD_MISSES_$(case)); do \
	  grep -qE "^MISS slow_func $$miss" $(FLAT_BAD)/$(case).log || { echo "flat-timing-bad: no miss on $$miss in the $(case) case"; exit 1; }; \
	done;)
	@echo "flat-timing-bad: the check failed every bad session on every rule it breaks"
