# Bench of the step grace change

ECO2_DIR := build/eco2
ECO2_BENCH_DIR := $(ECO2_DIR)/bench
ECO2_DESIGN := eco/design_eco2.json
ECO2_TB_PATCH := eco/tb2.patch
ECO2_BENCH_THREADS ?= 4
ECO2_BENCH_OPT ?= $(ECO_BASE_OPT)
ECO2_NO_FIT_RUN := +test=no_fit_place +seed=15
ECO2_OLD_RULES := +rules=1v0
ECO2_MOST_RUNS := 12

.PHONY: eco2-design eco2-design-check eco2-tb eco2-bench eco2-bench-1v0 no-fit-place no-fit-place-1v0

# Design description of the step grace change
# eco/design_eco2.json is generated: the parity change's description with every path under build/eco moved under
# build/eco2, and the run no_fit_place added. eco2-design writes it, and eco2-design-check fails when the parity
# change's description has moved on without it.
ECO2_FROM_DESIGN ?= $(ECO_DESIGN)
ECO2_JQ := walk(if type == "string" and startswith("$(ECO_DIR)/") then "$(ECO2_DIR)/" + ltrimstr("$(ECO_DIR)/") else . end) \
  | .bench.plusargs += [$$run]
ECO2_JQ_ARGS = --arg run '$(ECO2_NO_FIT_RUN)' '$(ECO2_JQ)' $(ECO2_FROM_DESIGN)

eco2-design:
	@jq -e --arg run '$(ECO2_NO_FIT_RUN)' '.bench.plusargs | index($$run) | not' $(ECO2_FROM_DESIGN) > /dev/null \
	  || { echo "eco2-design: MISS $(ECO2_FROM_DESIGN) has the run '$(ECO2_NO_FIT_RUN)' already"; exit 1; }
	@jq $(ECO2_JQ_ARGS) > $(ECO2_DESIGN)
	@runs=$$(jq '.bench.plusargs | length' $(ECO2_DESIGN)); \
	  if [ $$runs -gt $(ECO2_MOST_RUNS) ]; then echo "eco2-design: MISS $$runs runs, the bench may have $(ECO2_MOST_RUNS) at most"; exit 1; fi; \
	  echo "eco2-design: $(ECO2_DESIGN) written from $(ECO2_FROM_DESIGN), $$runs runs"

eco2-design-check:
	@jq $(ECO2_JQ_ARGS) | cmp -s - $(ECO2_DESIGN) \
	  || { echo "eco2-design-check: MISS $(ECO2_DESIGN) is not what $(ECO2_FROM_DESIGN) gives, run make eco2-design"; exit 1; }
	@if grep -q '"$(ECO_DIR)/' $(ECO2_DESIGN); then echo "eco2-design-check: MISS $(ECO2_DESIGN) names a path under $(ECO_DIR)"; exit 1; fi
	@runs=$$(jq '.bench.plusargs | length' $(ECO2_DESIGN)); \
	  if [ $$runs -gt $(ECO2_MOST_RUNS) ]; then echo "eco2-design-check: MISS $$runs runs, the bench may have $(ECO2_MOST_RUNS) at most"; exit 1; fi
	@echo "eco2-design-check: $(ECO2_DESIGN) follows $(ECO2_FROM_DESIGN)"

# Patched copy stamp
$(ECO2_DIR)/tb.hash: $(ECO_DIR)/tb.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO2_TB_PATCH) $(ECO_DIR)/tb.applied)

# Copy the parity change's bench and apply the patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO2_DIR)/tb.applied: $(ECO2_DIR)/tb.hash
	@rm -f $@
	@rm -rf $(ECO2_DIR)/tb $(ECO2_DIR)/model $(ECO2_DIR)/tb_stage
	@mkdir -p $(ECO2_DIR)/tb_stage
	@cp -rp $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO2_DIR)/tb_stage/
	@echo "eco2-tb: applying $(ECO2_TB_PATCH) to copies of $(ECO_DIR)/tb and $(ECO_DIR)/model"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_DIR)/tb_stage < $(ECO2_TB_PATCH) > $(ECO2_DIR)/tb_patch.log 2>&1; then \
	  cat $(ECO2_DIR)/tb_patch.log; echo "eco2-tb: MISS $(ECO2_TB_PATCH) does not apply cleanly to the parity change's bench"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|offset|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO2_DIR)/tb_patch.log; then \
	  cat $(ECO2_DIR)/tb_patch.log; echo "eco2-tb: MISS $(ECO2_TB_PATCH) does not apply cleanly to the parity change's bench"; exit 1; fi
	@sed 's/^/eco2-tb: /' $(ECO2_DIR)/tb_patch.log
	@mv $(ECO2_DIR)/tb_stage/tb $(ECO2_DIR)/tb_stage/model $(ECO2_DIR)/
	@rm -rf $(ECO2_DIR)/tb_stage
	@cd $(ECO2_DIR) && find tb model -type f | sort | xargs sha256sum > tb.applied

eco2-tb: $(ECO2_DIR)/tb.applied
	@echo "eco2-tb: patched bench in $(ECO2_DIR)/tb and $(ECO2_DIR)/model, the parity change's bench left as it is"

# File list of one bench build: the clock gate model, the RTL of $(1), the SRAM models, then the bench
eco2_files = $(ECO2_DIR)/tb/clock_gate_model.sv \
  $(patsubst $(ECO2_DIR)/rtl/%,$(1)/%,$(shell jq -r '.files[]' $(ECO2_DESIGN))) \
  $(shell jq -r '.macros[].model // empty | .[]' $(ECO2_DESIGN)) $(shell jq -r '.bench.files[]' $(ECO2_DESIGN))

# The parity change's options, with the included files taken from the patched bench
# Split the generated code as tb/bench.mk does, so that the build uses its threads instead of compiling one large file.
ECO2_VERILATOR_OPTIONS := $(filter-out -I$(ECO_DIR)/tb,$(ECO_VERILATOR_OPTIONS)) -I$(ECO2_DIR)/tb \
  --output-groups 4 --output-split-cfuncs 1000

# RTL folder of each build: release 1.1 in patched, release 1.0 in base
ECO2_RTL_patched := $(ECO2_DIR)/rtl
ECO2_RTL_base := $(ECO_DIR)/rtl

# Build stamps
# The patched build takes the step grace RTL, the base build release 1.0's.
$(ECO2_BENCH_DIR)/patched/bench.hash: $(ECO2_DIR)/tb.applied $(ECO2_DIR)/rtl.applied FORCE
	$(call stamp,$(ECO2_VERILATOR_OPTIONS) $(ECO2_BENCH_OPT),$(ECO2_DESIGN) $(call eco2_files,$(ECO2_RTL_patched)) $(wildcard $(ECO2_DIR)/tb/*.svh))

$(ECO2_BENCH_DIR)/base/bench.hash: $(ECO2_DIR)/tb.applied $(ECO_DIR)/rtl.applied FORCE
	$(call stamp,$(ECO2_VERILATOR_OPTIONS) $(ECO2_BENCH_OPT),$(ECO2_DESIGN) $(call eco2_files,$(ECO2_RTL_base)) $(wildcard $(ECO2_DIR)/tb/*.svh))

# Build the bench of one RTL folder
# Both builds compile without optimization. The bench's root file is about 24 MB, and one compiler run takes it for
# half an hour with optimization, which the shorter runs do not win back.
$(ECO2_BENCH_DIR)/%/obj/bench: $(ECO2_BENCH_DIR)/%/bench.hash
	@printf '%s\n' $(call eco2_files,$(ECO2_RTL_$*)) > $(ECO2_BENCH_DIR)/$*/files.f
	@echo "eco2-bench: building the bench on $(ECO2_RTL_$*) in $(ECO2_BENCH_DIR)/$*, $(ECO2_BENCH_THREADS) threads"
	@verilator $(ECO2_VERILATOR_OPTIONS) --top-module $$(jq -r '.bench.top' $(ECO2_DESIGN)) --Mdir $(@D) \
	  -f $(ECO2_BENCH_DIR)/$*/files.f > $(ECO2_BENCH_DIR)/$*/verilate.log 2>&1 \
	  || { tail -n 30 $(ECO2_BENCH_DIR)/$*/verilate.log; echo "eco2-bench: MISS the bench in $(ECO2_BENCH_DIR)/$* does not build"; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(@D) -f Vbench.mk -j $(ECO2_BENCH_THREADS) \
	  OPT_FAST=$(ECO2_BENCH_OPT) OPT_GLOBAL=$(ECO2_BENCH_OPT) > $(ECO2_BENCH_DIR)/$*/make.log 2>&1 \
	  || { tail -n 30 $(ECO2_BENCH_DIR)/$*/make.log; echo "eco2-bench: MISS the bench in $(ECO2_BENCH_DIR)/$* does not compile"; exit 1; }
	@echo "eco2-bench: built $@"

# Run one plusargs line: $(1) the build, $(2) the plusargs; the log goes to $$log
define eco2_run
log=$(ECO2_BENCH_DIR)/$(1)/$$(echo $(2) | tr -d '+' | tr ' ' ',').log; \
  $(ECO2_BENCH_DIR)/$(1)/obj/bench $(2) +period_ns=$$(jq -r '.clocks[0].period_ns' $(ECO2_DESIGN)) +verilator+quiet > $$log 2>&1 < /dev/null; \
  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1)
endef

# Every run of a list on one build, each judged as signoff judges it: exit 0, no BENCH FAIL and a last line of BENCH PASS
# $(1) the build, $(2) the words added to every run, $(3) the runs left out
define eco2_runs
@failed=0; count=0; \
  while read -r args; do \
    case " $(3) " in *" $$args "*) echo "eco2-bench: $$args left out"; continue;; esac; \
    start=$$(date +%s%N); count=$$((count + 1)); \
    $(call eco2_run,$(1),$$args $(2)); \
    name=$$(basename $$log .log); \
    grep -h '^FIGURE' $$log | sed "s|^|eco2-bench: $$name |"; \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
      echo "eco2-bench: $$name passed in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
    else \
      grep -m 5 'BENCH FAIL' $$log; echo "eco2-bench: MISS $$name failed, log in $$log"; failed=$$((failed + 1)); \
    fi; \
  done < <(jq -r '.bench.plusargs[]' $(ECO2_DESIGN)); \
  echo "eco2-bench: $$count runs on $(ECO2_RTL_$(1)), $$failed failed"; \
  test $$failed -eq 0
endef

# Every run of the description on the step grace RTL
eco2-bench: eco2-design-check $(ECO2_BENCH_DIR)/patched/obj/bench
	$(call eco2_runs,patched,,)

# Every other run on release 1.0's RTL, with the reference model on the rules of that release
eco2-bench-1v0: eco2-design-check $(ECO2_BENCH_DIR)/base/obj/bench
	$(call eco2_runs,base,$(ECO2_OLD_RULES),$(ECO2_NO_FIT_RUN))

# The run at the place that fits no realign offset on the step grace RTL
no-fit-place: eco2-design-check $(ECO2_BENCH_DIR)/patched/obj/bench
	@$(call eco2_run,patched,$(ECO2_NO_FIT_RUN)); \
	  grep -h '^FIGURE no_fit' $$log | sed 's|^|no-fit-place: |'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "no-fit-place: passed on $(ECO2_RTL_patched)"; \
	  else \
	    grep -m 10 'BENCH FAIL' $$log; echo "no-fit-place: MISS the run failed, log in $$log"; exit 1; \
	  fi

# The same run on release 1.0's RTL must fail, and on the lanes' lost locks, since that RTL has no step grace
no-fit-place-1v0: eco2-design-check $(ECO2_BENCH_DIR)/base/obj/bench
	@$(call eco2_run,base,$(ECO2_NO_FIT_RUN) $(ECO2_OLD_RULES)); \
	  grep -h '^FIGURE no_fit' $$log | sed 's|^|no-fit-place-1v0: |'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "no-fit-place-1v0: MISS the run passed on release 1.0's RTL"; exit 1; fi; \
	  grep -m 10 'BENCH FAIL' $$log | sed 's|^|no-fit-place-1v0: |'; \
	  grep -qE '^BENCH FAIL [0-9]+ losses of lock on lanes [0-9 ]+ from the first lock at the place' $$log \
	    || { echo "no-fit-place-1v0: MISS the run failed, but not on a lost lock, log in $$log"; exit 1; }; \
	  losses=$$(sed -n 's/^FIGURE no_fit_losses //p' $$log); \
	  if [ -z "$$losses" ] || [ "$$losses" -eq 0 ]; then echo "no-fit-place-1v0: MISS no losses of lock in FIGURE no_fit_losses"; exit 1; fi; \
	  if grep -E '^BENCH FAIL' $$log | grep -qE 'the model has|, expected |model does not have|did not fire|differs from the model|at no latency'; then \
	    echo "no-fit-place-1v0: MISS the design and the reference model disagree, log in $$log"; exit 1; fi; \
	  echo "no-fit-place-1v0: the run fails on release 1.0's RTL as it must, with $$losses losses of lock read from LOCK_LOSSES"
