# Bench of release 1.4

ECO4_DIR ?= build/eco4
ECO4_RTL_DIR ?= $(ECO4_DIR)/rtl
ECO4_RTL_STAMP ?= $(ECO4_DIR)/rtl.applied
ECO4_BENCH_DIR := $(ECO4_DIR)/bench
ECO4_DESIGN := eco/design_eco4.json
ECO4_TB_PATCH := eco/tb4.patch
ECO4_BENCH_THREADS ?= 4
ECO4_BENCH_OPT ?= $(ECO_BASE_OPT)
ECO4_OLD_RULES := +rules=1v3
ECO4_MOST_RUNS := 12
ECO4_SLIPS_RUN := +test=slips +seed=16
ECO4_OFFSETS_LINE := localparam int SEARCH_OFFSETS = 25;

.PHONY: eco4-design eco4-design-check eco4-tb eco4-bench eco4-bench-1v3 eco4-slips

# Design description of release 1.4
# eco/design_eco4.json is generated: the description of release 1.3 with every path under build/eco3 moved under
# build/eco4 and the same twelve runs, which hold the new cases. eco4-design writes it, and eco4-design-check fails
# when the description of 1.3 has moved on without it.
ECO4_FROM_DESIGN ?= $(ECO3_DESIGN)
ECO4_NAMED_DIR := build/eco4
ECO4_JQ := walk(if type == "string" and startswith("$(ECO3_NAMED_DIR)/") then "$(ECO4_NAMED_DIR)/" + ltrimstr("$(ECO3_NAMED_DIR)/") else . end)
ECO4_JQ_ARGS = '$(ECO4_JQ)' $(ECO4_FROM_DESIGN)

eco4-design:
	@jq $(ECO4_JQ_ARGS) > $(ECO4_DESIGN)
	@runs=$$(jq '.bench.plusargs | length' $(ECO4_DESIGN)); \
	  if [ $$runs -gt $(ECO4_MOST_RUNS) ]; then echo "eco4-design: MISS $$runs runs, the bench may have $(ECO4_MOST_RUNS) at most"; exit 1; fi; \
	  echo "eco4-design: $(ECO4_DESIGN) written from $(ECO4_FROM_DESIGN), $$runs runs"

eco4-design-check:
	@jq $(ECO4_JQ_ARGS) | cmp -s - $(ECO4_DESIGN) \
	  || { echo "eco4-design-check: MISS $(ECO4_DESIGN) is not what $(ECO4_FROM_DESIGN) gives, run make eco4-design"; exit 1; }
	@if grep -q '"$(ECO3_NAMED_DIR)/' $(ECO4_DESIGN); then echo "eco4-design-check: MISS $(ECO4_DESIGN) names a path under $(ECO3_NAMED_DIR)"; exit 1; fi
	@runs=$$(jq '.bench.plusargs | length' $(ECO4_DESIGN)); \
	  if [ $$runs -gt $(ECO4_MOST_RUNS) ]; then echo "eco4-design-check: MISS $$runs runs, the bench may have $(ECO4_MOST_RUNS) at most"; exit 1; fi
	@echo "eco4-design-check: $(ECO4_DESIGN) follows $(ECO4_FROM_DESIGN)"

# Patched copy stamp
$(ECO4_DIR)/tb.hash: $(ECO3_DIR)/tb.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO4_TB_PATCH) $(ECO3_DIR)/tb.applied)

# Copy the bench of release 1.3 and apply the patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO4_DIR)/tb.applied: $(ECO4_DIR)/tb.hash
	@rm -f $@
	@rm -rf $(ECO4_DIR)/tb $(ECO4_DIR)/model $(ECO4_DIR)/tb_stage
	@mkdir -p $(ECO4_DIR)/tb_stage
	@cp -rp $(ECO3_DIR)/tb $(ECO3_DIR)/model $(ECO4_DIR)/tb_stage/
	@echo "eco4-tb: applying $(ECO4_TB_PATCH) to copies of $(ECO3_DIR)/tb and $(ECO3_DIR)/model"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO4_DIR)/tb_stage < $(ECO4_TB_PATCH) > $(ECO4_DIR)/tb_patch.log 2>&1; then \
	  cat $(ECO4_DIR)/tb_patch.log; echo "eco4-tb: MISS $(ECO4_TB_PATCH) does not apply cleanly to the bench of release 1.3"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|offset|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO4_DIR)/tb_patch.log; then \
	  cat $(ECO4_DIR)/tb_patch.log; echo "eco4-tb: MISS $(ECO4_TB_PATCH) does not apply cleanly to the bench of release 1.3"; exit 1; fi
	@sed 's/^/eco4-tb: /' $(ECO4_DIR)/tb_patch.log
	@mv $(ECO4_DIR)/tb_stage/tb $(ECO4_DIR)/tb_stage/model $(ECO4_DIR)/
	@rm -rf $(ECO4_DIR)/tb_stage
	@cd $(ECO4_DIR) && find tb model -type f | sort | xargs sha256sum > tb.applied

eco4-tb: $(ECO4_DIR)/tb.applied
	@echo "eco4-tb: patched bench in $(ECO4_DIR)/tb and $(ECO4_DIR)/model, the bench of release 1.3 left as it is"

# Copy of the RTL of release 1.4 built at 5 search offsets
# The sizing parameter is one localparam line of the package. The copy fails unless that line is there exactly once.
$(ECO4_DIR)/rtl_offsets5.applied: $(ECO4_RTL_STAMP) $(wildcard $(ECO4_RTL_DIR)/*.sv)
	@rm -f $@
	@rm -rf $(ECO4_DIR)/rtl_offsets5
	@mkdir -p $(ECO4_DIR)/rtl_offsets5
	@cp -p $(ECO4_RTL_DIR)/*.sv $(ECO4_DIR)/rtl_offsets5/
	@count=$$(grep -cxF '  $(ECO4_OFFSETS_LINE)' $(ECO4_DIR)/rtl_offsets5/dsk_pkg.sv); \
	  if [ "$$count" != 1 ]; then echo "eco4-slips: MISS $(ECO4_DIR)/rtl_offsets5/dsk_pkg.sv holds '$(ECO4_OFFSETS_LINE)' $$count times, not once"; exit 1; fi
	@sed -i 's/^  localparam int SEARCH_OFFSETS = 25;$$/  localparam int SEARCH_OFFSETS = 5;/' $(ECO4_DIR)/rtl_offsets5/dsk_pkg.sv
	@grep -qxF '  localparam int SEARCH_OFFSETS = 5;' $(ECO4_DIR)/rtl_offsets5/dsk_pkg.sv \
	  || { echo "eco4-slips: MISS the copy in $(ECO4_DIR)/rtl_offsets5 was not set to 5 search offsets"; exit 1; }
	@cd $(ECO4_DIR)/rtl_offsets5 && sha256sum *.sv > ../rtl_offsets5.applied
	@echo "eco4-slips: $(ECO4_DIR)/rtl_offsets5, a copy of $(ECO4_RTL_DIR) at 5 search offsets"

# File list of one bench build: the clock gate model, the RTL of $(1), the SRAM models, then the bench
# The description names build/eco4, and a build in another ECO4_DIR takes the same files from there.
eco4_files = $(ECO4_DIR)/tb/clock_gate_model.sv \
  $(patsubst $(ECO4_NAMED_DIR)/rtl/%,$(1)/%,$(shell jq -r '.files[]' $(ECO4_DESIGN))) \
  $(patsubst $(ECO4_NAMED_DIR)/%,$(ECO4_DIR)/%,$(shell jq -r '.macros[].model // empty | .[]' $(ECO4_DESIGN)) \
  $(shell jq -r '.bench.files[]' $(ECO4_DESIGN)))

ECO4_VERILATOR_OPTIONS := $(filter-out -I$(ECO_DIR)/tb,$(ECO_VERILATOR_OPTIONS)) -I$(ECO4_DIR)/tb \
  --output-groups 4 --output-split-cfuncs 1000

# RTL folder and its stamp for each build: release 1.4, release 1.3, and release 1.4 at 5 search offsets
ECO4_RTL_patched := $(ECO4_RTL_DIR)
ECO4_RTL_base := $(ECO3_DIR)/rtl
ECO4_RTL_offsets5 := $(ECO4_DIR)/rtl_offsets5
ECO4_RTL_STAMP_patched := $(ECO4_RTL_STAMP)
ECO4_RTL_STAMP_base := $(ECO3_DIR)/rtl.applied
ECO4_RTL_STAMP_offsets5 := $(ECO4_DIR)/rtl_offsets5.applied
ECO4_BUILDS := patched base offsets5

# Build stamps
$(foreach build,$(ECO4_BUILDS),$(eval $(ECO4_BENCH_DIR)/$(build)/bench.hash: $(ECO4_DIR)/tb.applied $(ECO4_RTL_STAMP_$(build)) FORCE ; \
  $$(call stamp,$(ECO4_VERILATOR_OPTIONS) $(ECO4_BENCH_OPT),$(ECO4_DESIGN) $$(call eco4_files,$(ECO4_RTL_$(build))) $$(wildcard $(ECO4_DIR)/tb/*.svh))))

# Build the bench of one RTL folder
# Every build compiles without optimization, as the bench of release 1.3 does.
$(ECO4_BENCH_DIR)/%/obj/bench: $(ECO4_BENCH_DIR)/%/bench.hash
	@printf '%s\n' $(call eco4_files,$(ECO4_RTL_$*)) > $(ECO4_BENCH_DIR)/$*/files.f
	@echo "eco4-bench: building the bench on $(ECO4_RTL_$*) in $(ECO4_BENCH_DIR)/$*, $(ECO4_BENCH_THREADS) threads"
	@verilator $(ECO4_VERILATOR_OPTIONS) --top-module $$(jq -r '.bench.top' $(ECO4_DESIGN)) --Mdir $(@D) \
	  -f $(ECO4_BENCH_DIR)/$*/files.f > $(ECO4_BENCH_DIR)/$*/verilate.log 2>&1 \
	  || { tail -n 30 $(ECO4_BENCH_DIR)/$*/verilate.log; echo "eco4-bench: MISS the bench in $(ECO4_BENCH_DIR)/$* does not build"; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(@D) -f Vbench.mk -j $(ECO4_BENCH_THREADS) \
	  OPT_FAST=$(ECO4_BENCH_OPT) OPT_GLOBAL=$(ECO4_BENCH_OPT) > $(ECO4_BENCH_DIR)/$*/make.log 2>&1 \
	  || { tail -n 30 $(ECO4_BENCH_DIR)/$*/make.log; echo "eco4-bench: MISS the bench in $(ECO4_BENCH_DIR)/$* does not compile"; exit 1; }
	@echo "eco4-bench: built $@"

# Run one plusargs line: $(1) the build, $(2) the plusargs; the log goes to $$log
define eco4_run
log=$(ECO4_BENCH_DIR)/$(1)/$$(echo $(2) | tr -d '+' | tr ' ' ',').log; \
  $(ECO4_BENCH_DIR)/$(1)/obj/bench $(2) +period_ns=$$(jq -r '.clocks[0].period_ns' $(ECO4_DESIGN)) +verilator+quiet > $$log 2>&1 < /dev/null; \
  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1)
endef

# Every run of the description on the RTL of release 1.4, each judged as signoff judges it
eco4-bench: eco4-design-check $(ECO4_BENCH_DIR)/patched/obj/bench
	@failed=0; count=0; \
	  while read -r args; do \
	    start=$$(date +%s%N); count=$$((count + 1)); \
	    $(call eco4_run,patched,$$args); \
	    name=$$(basename $$log .log); \
	    grep -h '^FIGURE' $$log | sed "s|^|eco4-bench: $$name |"; \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "eco4-bench: $$name passed in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	    else \
	      grep -m 5 'BENCH FAIL' $$log; echo "eco4-bench: MISS $$name failed, log in $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done < <(jq -r '.bench.plusargs[]' $(ECO4_DESIGN)); \
	  echo "eco4-bench: $$count runs on $(ECO4_RTL_patched), $$failed failed"; \
	  test $$failed -eq 0

# The slip run at 5 search offsets on the RTL of release 1.4, outside the description, since sign-off's bench takes
# the design as it is built
eco4-slips: $(ECO4_BENCH_DIR)/offsets5/obj/bench
	@$(call eco4_run,offsets5,$(ECO4_SLIPS_RUN)); \
	  grep -h '^FIGURE slips' $$log | sed 's|^|eco4-slips: |'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "eco4-slips: passed on $(ECO4_RTL_offsets5)"; \
	  else \
	    grep -m 10 'BENCH FAIL' $$log; echo "eco4-slips: MISS the run failed, log in $$log"; exit 1; \
	  fi

# The run that holds the new cases, on the RTL of release 1.3 with the model on its rules. Each case must fail with
# its named reason, every failed check must be one of the new cases' own, and the design and the model must agree.
ECO4_NEW_RUN := +test=no_fit_place +seed=15
ECO4_REASONS := form 1, phase 3, 1202 words: lane [0-9]+ confirming in the step cycle of phase 4 lost lock| \
  form 1, phase 1, 1200 words: lane [0-9]+ confirming in the step cycle of phase 4 lost lock| \
  form 2, phase 3, 1200 words: lane [0-9]+ before the step lost lock| \
  form 2, phase 4, 1202 words: lane [0-9]+ before the step lost lock| \
  form 3, phase 3, 1201 words: lane [0-9]+ before the step lost lock| \
  form 3, phase 2, 1200 words: lane [0-9]+ before the step lost lock
ECO4_OWN_FAILS := ^BENCH FAIL (form [1-3], phase [0-4], 120[0-2] words: |[0-9]+ checks failed in no_fit_place$$)
ECO4_MODEL_DIFFERS := the model has|, expected |model does not have|did not fire|differs from the model|at no latency

eco4-bench-1v3: eco4-design-check $(ECO4_BENCH_DIR)/base/obj/bench
	@missed=0; \
	  if ! jq -r '.bench.plusargs[]' $(ECO4_DESIGN) | grep -qxF -- '$(ECO4_NEW_RUN)'; then \
	    echo "eco4-bench-1v3: MISS no run '$(ECO4_NEW_RUN)' in $(ECO4_DESIGN)"; exit 1; fi; \
	  $(call eco4_run,base,$(ECO4_NEW_RUN) $(ECO4_OLD_RULES) +max_failures=1000); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "eco4-bench-1v3: MISS the run passed on the RTL of release 1.3, log in $$log"; exit 1; fi; \
	  while read -r reason; do \
	    reason=$$(echo "$$reason" | sed 's/^ *//; s/ *$$//'); \
	    line=$$(grep -m 1 -E "^BENCH FAIL $$reason" $$log); \
	    if [ -z "$$line" ]; then echo "eco4-bench-1v3: MISS no failure '$$reason', log in $$log"; missed=$$((missed + 1)); \
	    else echo "eco4-bench-1v3: $$line"; fi; \
	  done < <(echo "$(ECO4_REASONS)" | tr '|' '\n'); \
	  other=$$(grep -E '^BENCH FAIL' $$log | grep -cvE '$(ECO4_OWN_FAILS)'); \
	  if [ $$other -ne 0 ]; then \
	    grep -E '^BENCH FAIL' $$log | grep -vE '$(ECO4_OWN_FAILS)' | head -n 5; \
	    echo "eco4-bench-1v3: MISS $$other failed checks are not those of the new cases, log in $$log"; missed=$$((missed + 1)); fi; \
	  if grep -E '^BENCH FAIL' $$log | grep -qE '$(ECO4_MODEL_DIFFERS)'; then \
	    grep -E '^BENCH FAIL' $$log | grep -m 3 -E '$(ECO4_MODEL_DIFFERS)'; \
	    echo "eco4-bench-1v3: MISS the design and the model of release 1.3 disagree, log in $$log"; missed=$$((missed + 1)); fi; \
	  test $$missed -eq 0 && echo "eco4-bench-1v3: every new case fails on the RTL of release 1.3 for its named reason"
