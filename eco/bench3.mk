# Bench of release 1.3

ECO3_BENCH_DIR := $(ECO3_DIR)/bench
ECO3_DESIGN := eco/design_eco3.json
ECO3_TB_PATCH := eco/tb3.patch
ECO3_BENCH_THREADS ?= 4
ECO3_BENCH_OPT ?= $(ECO_BASE_OPT)
ECO3_OLD_RULES := +rules=1v1
ECO3_MOST_RUNS := 12
ECO3_SLIPS_RUN := +test=slips +seed=16
ECO3_OFFSETS_LINE := localparam int SEARCH_OFFSETS = 25;

.PHONY: eco3-design eco3-design-check eco3-tb eco3-bench eco3-bench-1v1 eco3-slips

# Design description of release 1.3
# eco/design_eco3.json is generated: the description of release 1.1 with every path under build/eco2 moved under
# build/eco3 and the same twelve runs, which hold the new cases. eco3-design writes it, and eco3-design-check fails
# when the description of 1.1 has moved on without it.
ECO3_FROM_DESIGN ?= $(ECO2_DESIGN)
ECO3_NAMED_DIR := build/eco3
ECO3_JQ := walk(if type == "string" and startswith("$(ECO2_DIR)/") then "$(ECO3_NAMED_DIR)/" + ltrimstr("$(ECO2_DIR)/") else . end)
ECO3_JQ_ARGS = '$(ECO3_JQ)' $(ECO3_FROM_DESIGN)

eco3-design:
	@jq $(ECO3_JQ_ARGS) > $(ECO3_DESIGN)
	@runs=$$(jq '.bench.plusargs | length' $(ECO3_DESIGN)); \
	  if [ $$runs -gt $(ECO3_MOST_RUNS) ]; then echo "eco3-design: MISS $$runs runs, the bench may have $(ECO3_MOST_RUNS) at most"; exit 1; fi; \
	  echo "eco3-design: $(ECO3_DESIGN) written from $(ECO3_FROM_DESIGN), $$runs runs"

eco3-design-check:
	@jq $(ECO3_JQ_ARGS) | cmp -s - $(ECO3_DESIGN) \
	  || { echo "eco3-design-check: MISS $(ECO3_DESIGN) is not what $(ECO3_FROM_DESIGN) gives, run make eco3-design"; exit 1; }
	@if grep -q '"$(ECO2_DIR)/' $(ECO3_DESIGN); then echo "eco3-design-check: MISS $(ECO3_DESIGN) names a path under $(ECO2_DIR)"; exit 1; fi
	@runs=$$(jq '.bench.plusargs | length' $(ECO3_DESIGN)); \
	  if [ $$runs -gt $(ECO3_MOST_RUNS) ]; then echo "eco3-design-check: MISS $$runs runs, the bench may have $(ECO3_MOST_RUNS) at most"; exit 1; fi
	@echo "eco3-design-check: $(ECO3_DESIGN) follows $(ECO3_FROM_DESIGN)"

# Patched copy stamp
$(ECO3_DIR)/tb.hash: $(ECO2_DIR)/tb.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO3_TB_PATCH) $(ECO2_DIR)/tb.applied)

# Copy the bench of release 1.1 and apply the patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO3_DIR)/tb.applied: $(ECO3_DIR)/tb.hash
	@rm -f $@
	@rm -rf $(ECO3_DIR)/tb $(ECO3_DIR)/model $(ECO3_DIR)/tb_stage
	@mkdir -p $(ECO3_DIR)/tb_stage
	@cp -rp $(ECO2_DIR)/tb $(ECO2_DIR)/model $(ECO3_DIR)/tb_stage/
	@echo "eco3-tb: applying $(ECO3_TB_PATCH) to copies of $(ECO2_DIR)/tb and $(ECO2_DIR)/model"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO3_DIR)/tb_stage < $(ECO3_TB_PATCH) > $(ECO3_DIR)/tb_patch.log 2>&1; then \
	  cat $(ECO3_DIR)/tb_patch.log; echo "eco3-tb: MISS $(ECO3_TB_PATCH) does not apply cleanly to the bench of release 1.1"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|offset|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO3_DIR)/tb_patch.log; then \
	  cat $(ECO3_DIR)/tb_patch.log; echo "eco3-tb: MISS $(ECO3_TB_PATCH) does not apply cleanly to the bench of release 1.1"; exit 1; fi
	@sed 's/^/eco3-tb: /' $(ECO3_DIR)/tb_patch.log
	@mv $(ECO3_DIR)/tb_stage/tb $(ECO3_DIR)/tb_stage/model $(ECO3_DIR)/
	@rm -rf $(ECO3_DIR)/tb_stage
	@cd $(ECO3_DIR) && find tb model -type f | sort | xargs sha256sum > tb.applied

eco3-tb: $(ECO3_DIR)/tb.applied
	@echo "eco3-tb: patched bench in $(ECO3_DIR)/tb and $(ECO3_DIR)/model, the bench of release 1.1 left as it is"

# Copies of the RTL of releases 1.3 and 1.1 built at 5 search offsets
# The sizing parameter is one localparam line of the package. The copy fails unless that line is there exactly once.
$(ECO3_DIR)/rtl_offsets5.applied: $(ECO3_DIR)/rtl.applied
	$(call eco3_offsets_copy,$(ECO3_DIR)/rtl,$(ECO3_DIR)/rtl_offsets5)

$(ECO3_DIR)/rtl_offsets5_base.applied: $(ECO2_DIR)/rtl.applied
	$(call eco3_offsets_copy,$(ECO2_DIR)/rtl,$(ECO3_DIR)/rtl_offsets5_base)

define eco3_offsets_copy
@rm -f $@
@rm -rf $(2)
@mkdir -p $(2)
@cp -p $(1)/*.sv $(2)/
@count=$$(grep -cxF '  $(ECO3_OFFSETS_LINE)' $(2)/dsk_pkg.sv); \
  if [ "$$count" != 1 ]; then echo "eco3-slips: MISS $(2)/dsk_pkg.sv holds '$(ECO3_OFFSETS_LINE)' $$count times, not once"; exit 1; fi
@sed -i 's/^  localparam int SEARCH_OFFSETS = 25;$$/  localparam int SEARCH_OFFSETS = 5;/' $(2)/dsk_pkg.sv
@grep -qxF '  localparam int SEARCH_OFFSETS = 5;' $(2)/dsk_pkg.sv \
  || { echo "eco3-slips: MISS the copy in $(2) was not set to 5 search offsets"; exit 1; }
@cd $(2) && sha256sum *.sv > ../$(notdir $(2)).applied
@echo "eco3-slips: $(2), a copy of $(1) at 5 search offsets"
endef

# File list of one bench build: the clock gate model, the RTL of $(1), the SRAM models, then the bench
# The description names build/eco3, and a build in another ECO3_DIR takes the same files from there.
eco3_files = $(ECO3_DIR)/tb/clock_gate_model.sv \
  $(patsubst $(ECO3_NAMED_DIR)/rtl/%,$(1)/%,$(shell jq -r '.files[]' $(ECO3_DESIGN))) \
  $(patsubst $(ECO3_NAMED_DIR)/%,$(ECO3_DIR)/%,$(shell jq -r '.macros[].model // empty | .[]' $(ECO3_DESIGN)) \
  $(shell jq -r '.bench.files[]' $(ECO3_DESIGN)))

ECO3_VERILATOR_OPTIONS := $(filter-out -I$(ECO_DIR)/tb,$(ECO_VERILATOR_OPTIONS)) -I$(ECO3_DIR)/tb \
  --output-groups 4 --output-split-cfuncs 1000

# RTL folder and its stamp for each build: release 1.3, release 1.1, and both at 5 search offsets
ECO3_RTL_patched := $(ECO3_DIR)/rtl
ECO3_RTL_base := $(ECO2_DIR)/rtl
ECO3_RTL_offsets5 := $(ECO3_DIR)/rtl_offsets5
ECO3_RTL_offsets5_base := $(ECO3_DIR)/rtl_offsets5_base
ECO3_RTL_STAMP_patched := $(ECO3_DIR)/rtl.applied
ECO3_RTL_STAMP_base := $(ECO2_DIR)/rtl.applied
ECO3_RTL_STAMP_offsets5 := $(ECO3_DIR)/rtl_offsets5.applied
ECO3_RTL_STAMP_offsets5_base := $(ECO3_DIR)/rtl_offsets5_base.applied
ECO3_BUILDS := patched base offsets5 offsets5_base

# Build stamps
$(foreach build,$(ECO3_BUILDS),$(eval $(ECO3_BENCH_DIR)/$(build)/bench.hash: $(ECO3_DIR)/tb.applied $(ECO3_RTL_STAMP_$(build)) FORCE ; \
  $$(call stamp,$(ECO3_VERILATOR_OPTIONS) $(ECO3_BENCH_OPT),$(ECO3_DESIGN) $$(call eco3_files,$(ECO3_RTL_$(build))) $$(wildcard $(ECO3_DIR)/tb/*.svh))))

# Build the bench of one RTL folder
# Every build compiles without optimization, as the bench of release 1.1 does, since the shorter runs do not win back
# the compile time.
$(ECO3_BENCH_DIR)/%/obj/bench: $(ECO3_BENCH_DIR)/%/bench.hash
	@printf '%s\n' $(call eco3_files,$(ECO3_RTL_$*)) > $(ECO3_BENCH_DIR)/$*/files.f
	@echo "eco3-bench: building the bench on $(ECO3_RTL_$*) in $(ECO3_BENCH_DIR)/$*, $(ECO3_BENCH_THREADS) threads"
	@verilator $(ECO3_VERILATOR_OPTIONS) --top-module $$(jq -r '.bench.top' $(ECO3_DESIGN)) --Mdir $(@D) \
	  -f $(ECO3_BENCH_DIR)/$*/files.f > $(ECO3_BENCH_DIR)/$*/verilate.log 2>&1 \
	  || { tail -n 30 $(ECO3_BENCH_DIR)/$*/verilate.log; echo "eco3-bench: MISS the bench in $(ECO3_BENCH_DIR)/$* does not build"; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(@D) -f Vbench.mk -j $(ECO3_BENCH_THREADS) \
	  OPT_FAST=$(ECO3_BENCH_OPT) OPT_GLOBAL=$(ECO3_BENCH_OPT) > $(ECO3_BENCH_DIR)/$*/make.log 2>&1 \
	  || { tail -n 30 $(ECO3_BENCH_DIR)/$*/make.log; echo "eco3-bench: MISS the bench in $(ECO3_BENCH_DIR)/$* does not compile"; exit 1; }
	@echo "eco3-bench: built $@"

# Run one plusargs line: $(1) the build, $(2) the plusargs; the log goes to $$log
define eco3_run
log=$(ECO3_BENCH_DIR)/$(1)/$$(echo $(2) | tr -d '+' | tr ' ' ',').log; \
  $(ECO3_BENCH_DIR)/$(1)/obj/bench $(2) +period_ns=$$(jq -r '.clocks[0].period_ns' $(ECO3_DESIGN)) +verilator+quiet > $$log 2>&1 < /dev/null; \
  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1)
endef

# Every run of the description on the RTL of release 1.3, each judged as signoff judges it
eco3-bench: eco3-design-check $(ECO3_BENCH_DIR)/patched/obj/bench
	@failed=0; count=0; \
	  while read -r args; do \
	    start=$$(date +%s%N); count=$$((count + 1)); \
	    $(call eco3_run,patched,$$args); \
	    name=$$(basename $$log .log); \
	    grep -h '^FIGURE' $$log | sed "s|^|eco3-bench: $$name |"; \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "eco3-bench: $$name passed in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	    else \
	      grep -m 5 'BENCH FAIL' $$log; echo "eco3-bench: MISS $$name failed, log in $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done < <(jq -r '.bench.plusargs[]' $(ECO3_DESIGN)); \
	  echo "eco3-bench: $$count runs on $(ECO3_RTL_patched), $$failed failed"; \
	  test $$failed -eq 0

# The slip run at 5 search offsets on the RTL of release 1.3, outside the description, since sign-off's bench takes
# the design as it is built
eco3-slips: $(ECO3_BENCH_DIR)/offsets5/obj/bench
	@$(call eco3_run,offsets5,$(ECO3_SLIPS_RUN)); \
	  grep -h '^FIGURE slips' $$log | sed 's|^|eco3-slips: |'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "eco3-slips: passed on $(ECO3_RTL_offsets5)"; \
	  else \
	    grep -m 10 'BENCH FAIL' $$log; echo "eco3-slips: MISS the run failed, log in $$log"; exit 1; \
	  fi

# The runs that hold the new cases, on the RTL of release 1.1 with the model on its rules, and the slip run on that
# RTL at 5 search offsets. Each must fail, with every reason named for it, and without a difference between the
# design and the model in the runs that use the model.
ECO3_NEW_RUNS := resets regport step_sweep no_fit_place round_phase
ECO3_REASONS_resets := SKEW_WINDOW reads [0-9a-f]+ after a write of [0-9a-f]+ that ended with the error result
ECO3_REASONS_regport := after a TRIG_ARM write that armed the trigger again at its firing .*the history stopped| \
  read [-0-9.]+ ns before the firing.s edge shows fired, the firing named entry [0-9]+ with causes 100| \
  read [-0-9.]+ ns before the firing.s edge shows fired, the firing named entry [0-9]+ with causes 001| \
  after POST lowered to 1 [-0-9.]+ ns before the first counted close
ECO3_REASONS_step_sweep := after a lost-lock firing with POST 0, lane [0-9]+ [0-9]+ cycles after the step: 2 entries written
ECO3_REASONS_no_fit_place := phase [0-3], 120[0-2] words: lane [0-9]+ after the step lost lock
ECO3_REASONS_round_phase := in the snapshot of the round in which it lost lock
ECO3_REASONS_slips := is not locked at cycle [0-9]+, seven spacings after its first whole marker
ECO3_MODEL_DIFFERS := the model has|, expected |model does not have|did not fire|differs from the model|at no latency

eco3-bench-1v1: eco3-design-check $(ECO3_BENCH_DIR)/base/obj/bench $(ECO3_BENCH_DIR)/offsets5_base/obj/bench
	@missed=0; \
	  for run in $(ECO3_NEW_RUNS) slips; do \
	    args=$$(jq -r '.bench.plusargs[]' $(ECO3_DESIGN) | grep -E "^\+test=$$run( |$$)"); \
	    build=base; \
	    if [ $$run = slips ]; then args='$(ECO3_SLIPS_RUN)'; build=offsets5_base; fi; \
	    if [ -z "$$args" ]; then echo "eco3-bench-1v1: MISS no run $$run in $(ECO3_DESIGN)"; missed=$$((missed + 1)); continue; fi; \
	    $(call eco3_run,$$build,$$args $(ECO3_OLD_RULES)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      echo "eco3-bench-1v1: MISS $$run passed on the RTL of release 1.1"; missed=$$((missed + 1)); continue; fi; \
	    case $$run in \
	      resets) reasons='$(ECO3_REASONS_resets)';; regport) reasons='$(ECO3_REASONS_regport)';; \
	      step_sweep) reasons='$(ECO3_REASONS_step_sweep)';; no_fit_place) reasons='$(ECO3_REASONS_no_fit_place)';; \
	      round_phase) reasons='$(ECO3_REASONS_round_phase)';; slips) reasons='$(ECO3_REASONS_slips)';; \
	    esac; \
	    while read -r reason; do \
	      reason=$$(echo "$$reason" | sed 's/^ *//; s/ *$$//'); \
	      line=$$(grep -m 1 -E "^BENCH FAIL .*$$reason" $$log); \
	      if [ -z "$$line" ]; then echo "eco3-bench-1v1: MISS $$run did not fail with '$$reason', log in $$log"; missed=$$((missed + 1)); \
	      else echo "eco3-bench-1v1: $$run: $$line"; fi; \
	    done < <(echo "$$reasons" | tr '|' '\n'); \
	    if [ $$run != slips ] && grep -E '^BENCH FAIL' $$log | grep -qE '$(ECO3_MODEL_DIFFERS)'; then \
	      grep -E '^BENCH FAIL' $$log | grep -m 3 -E '$(ECO3_MODEL_DIFFERS)'; \
	      echo "eco3-bench-1v1: MISS the design and the model of release 1.1 disagree in $$run, log in $$log"; missed=$$((missed + 1)); fi; \
	  done; \
	  test $$missed -eq 0 && echo "eco3-bench-1v1: every new case fails on the RTL of release 1.1 for its named reason"
