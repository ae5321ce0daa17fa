# Bench of the FIFO parity change

ECO_DIR := build/eco
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_DESIGN := eco/design_eco.json
ECO_TB_PATCH := eco/tb.patch
ECO_TB_SOURCES = $(sort $(wildcard tb/*.sv tb/*.svh tb/*.rst model/*.sv))
ECO_BENCH_THREADS ?= 3
ECO_BENCH_OPT ?= -O1
ECO_BASE_OPT ?= -O0
ECO_PARITY_RUN := +test=rounds +seed=2 +parity_flips

.PHONY: eco-design eco-design-check eco-tb eco-bench eco-bench-base

# Design description of the ECO
# eco/design_eco.json is generated: design.json with every RTL, model and bench path moved under build/eco, and the parity
# check added to one run, since the bench may have twelve runs at most. eco-design writes it, and eco-design-check fails
# when design.json has moved on without it.
ECO_FROM_DESIGN ?= design.json
ECO_PARITY_HOST := +test=rounds +seed=2
ECO_JQ := .files |= map($$dir + .) | .bench.files |= map($$dir + .) | .bench.inc |= map($$dir + .) \
  | .bench.plusargs |= map(if . == $$host then . + " +parity_flips" else . end) | .model = $$dir + .model \
  | .macros |= map(if .model then .model |= map($$dir + .) else . end)
ECO_JQ_ARGS = --arg dir $(ECO_DIR)/ --arg host '$(ECO_PARITY_HOST)' '$(ECO_JQ)' $(ECO_FROM_DESIGN)

eco-design:
	@jq -e --arg host '$(ECO_PARITY_HOST)' '.bench.plusargs | index($$host)' $(ECO_FROM_DESIGN) > /dev/null \
	  || { echo "eco-design: MISS no run '$(ECO_PARITY_HOST)' in $(ECO_FROM_DESIGN) to take the parity check"; exit 1; }
	@jq $(ECO_JQ_ARGS) > $(ECO_DESIGN)
	@echo "eco-design: $(ECO_DESIGN) written from $(ECO_FROM_DESIGN), $$(jq '.bench.plusargs | length' $(ECO_DESIGN)) runs"

eco-design-check:
	@jq $(ECO_JQ_ARGS) | cmp -s - $(ECO_DESIGN) \
	  || { echo "eco-design-check: MISS $(ECO_DESIGN) is not what $(ECO_FROM_DESIGN) gives, run make eco-design"; exit 1; }
	@grep -q -- '$(ECO_PARITY_RUN)' $(ECO_DESIGN) \
	  || { echo "eco-design-check: MISS no run of $(ECO_DESIGN) has the parity check"; exit 1; }
	@echo "eco-design-check: $(ECO_DESIGN) follows $(ECO_FROM_DESIGN)"

# Patched copy stamp
$(ECO_DIR)/tb.hash: FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO_TB_PATCH) $(ECO_TB_SOURCES))

# Copy tb/ and model/ and apply the patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO_DIR)/tb.applied: $(ECO_DIR)/tb.hash
	@rm -f $@
	@rm -rf $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tb_stage
	@mkdir -p $(ECO_DIR)/tb_stage
	@cp -rp tb model $(ECO_DIR)/tb_stage/
	@echo "eco-tb: applying $(ECO_TB_PATCH) to copies of tb/ and model/"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_DIR)/tb_stage < $(ECO_TB_PATCH) > $(ECO_DIR)/tb_patch.log 2>&1; then \
	  cat $(ECO_DIR)/tb_patch.log; echo "eco-tb: MISS $(ECO_TB_PATCH) does not apply cleanly to tb/ and model/"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO_DIR)/tb_patch.log; then \
	  cat $(ECO_DIR)/tb_patch.log; echo "eco-tb: MISS $(ECO_TB_PATCH) does not apply cleanly to tb/ and model/"; exit 1; fi
	@sed 's/^/eco-tb: /' $(ECO_DIR)/tb_patch.log
	@mv $(ECO_DIR)/tb_stage/tb $(ECO_DIR)/tb_stage/model $(ECO_DIR)/
	@rm -rf $(ECO_DIR)/tb_stage
	@cd $(ECO_DIR) && find tb model -type f | sort | xargs sha256sum > tb.applied

eco-tb: $(ECO_DIR)/tb.applied
	@echo "eco-tb: patched bench in $(ECO_DIR)/tb and $(ECO_DIR)/model, tb/ and model/ left as they are"

# Stand-in for the kit's clock gate, which sign-off supplies itself
$(ECO_BENCH_DIR)/icg_model.v:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  '// Latch clock gate with the ports of ICGx1_ASAP7_75t_R, written by eco/bench.mk for local bench builds' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or ENA or SE)' \
	  '    if (!CLK)' \
	  '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# File list of one bench build: the RTL of $(2), the SRAM models, then the bench
# The stamps add the included files of the bench, which the list leaves out.
eco_files = $(ECO_BENCH_DIR)/icg_model.v \
  $(patsubst $(ECO_DIR)/rtl/%,$(2)/%,$(shell jq -r '.files[]' $(ECO_DESIGN))) \
  $(shell jq -r '.macros[].model // empty | .[]' $(ECO_DESIGN)) $(shell jq -r '.bench.files[]' $(ECO_DESIGN))

ECO_VERILATOR_OPTIONS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --prefix Vbench -o bench -I$(ECO_DIR)/tb

# Build stamps of the bench on the patched and on the frozen RTL
$(ECO_BENCH_DIR)/patched/bench.hash: $(ECO_DIR)/tb.applied $(ECO_DIR)/rtl.applied $(ECO_BENCH_DIR)/icg_model.v FORCE
	$(call stamp,$(ECO_VERILATOR_OPTIONS) $(ECO_BENCH_OPT),$(ECO_DESIGN) $(call eco_files,,$(ECO_DIR)/rtl) $(wildcard $(ECO_DIR)/tb/*.svh))

$(ECO_BENCH_DIR)/base/bench.hash: $(ECO_DIR)/tb.applied $(ECO_BENCH_DIR)/icg_model.v FORCE
	$(call stamp,$(ECO_VERILATOR_OPTIONS) $(ECO_BASE_OPT),$(ECO_DESIGN) $(call eco_files,,rtl) $(wildcard $(ECO_DIR)/tb/*.svh))

# Build the bench of one RTL folder
# The base build serves one run, so it compiles without optimization, which takes a quarter of the time.
$(ECO_BENCH_DIR)/%/obj/bench: $(ECO_BENCH_DIR)/%/bench.hash
	@rtl=$(if $(filter base,$*),rtl,$(ECO_DIR)/rtl); \
	  printf '%s\n' $(call eco_files,,$(if $(filter base,$*),rtl,$(ECO_DIR)/rtl)) > $(ECO_BENCH_DIR)/$*/files.f; \
	  echo "eco-bench: building the bench on $$rtl in $(ECO_BENCH_DIR)/$*, $(ECO_BENCH_THREADS) threads"
	@verilator $(ECO_VERILATOR_OPTIONS) --top-module $$(jq -r '.bench.top' $(ECO_DESIGN)) --Mdir $(@D) \
	  -f $(ECO_BENCH_DIR)/$*/files.f > $(ECO_BENCH_DIR)/$*/verilate.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_DIR)/$*/verilate.log; echo "eco-bench: MISS the bench in $(ECO_BENCH_DIR)/$* does not build"; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(@D) -f Vbench.mk -j $(ECO_BENCH_THREADS) \
	  OPT_FAST=$(if $(filter base,$*),$(ECO_BASE_OPT),$(ECO_BENCH_OPT)) OPT_GLOBAL=$(if $(filter base,$*),$(ECO_BASE_OPT),$(ECO_BENCH_OPT)) \
	  > $(ECO_BENCH_DIR)/$*/make.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_DIR)/$*/make.log; echo "eco-bench: MISS the bench in $(ECO_BENCH_DIR)/$* does not compile"; exit 1; }
	@echo "eco-bench: built $@"

# Run one plusargs line: $(1) the build, $(2) the plusargs; the log goes to $$log
define eco_run
log=$(ECO_BENCH_DIR)/$(1)/$$(echo "$(2)" | tr -d '+' | tr ' ' ',').log; \
  $(ECO_BENCH_DIR)/$(1)/obj/bench $(2) +period_ns=$$(jq -r '.clocks[0].period_ns' $(ECO_DESIGN)) +verilator+quiet > $$log 2>&1; \
  status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1)
endef

# Every run of the ECO's design description on the patched RTL
# A run passes when it exits 0, prints no BENCH FAIL and its last line of its own is BENCH PASS.
eco-bench: eco-design-check $(ECO_BENCH_DIR)/patched/obj/bench
	@failed=0; \
	  while read -r args; do \
	    start=$$(date +%s%N); \
	    $(call eco_run,patched,$$args); \
	    name=$$(basename $$log .log); \
	    grep -h '^FIGURE' $$log | sed "s|^|eco-bench: $$name |"; \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "eco-bench: $$name passed in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	    else \
	      grep -m 5 'BENCH FAIL' $$log; echo "eco-bench: MISS $$name failed, log in $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done < <(jq -r '.bench.plusargs[]' $(ECO_DESIGN)); \
	  echo "eco-bench: $$(jq '.bench.plusargs | length' $(ECO_DESIGN)) runs, $$failed failed"; \
	  test $$failed -eq 0

# The run with the parity check must fail on the frozen RTL, which counts no lane errors
eco-bench-base: $(ECO_BENCH_DIR)/base/obj/bench
	@$(call eco_run,base,$(ECO_PARITY_RUN)); \
	  grep -h '^FIGURE parity' $$log | sed 's|^|eco-bench-base: |'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "eco-bench-base: MISS the parity check passed on the frozen RTL"; exit 1; fi; \
	  grep -qE 'BENCH FAIL (counter 0150 lane [0-9]+|LANE_ERRORS\[[0-9]+\]) reads 0, the model has' $$log \
	    || { echo "eco-bench-base: MISS the run failed, but not on a LANE_ERRORS count, log in $$log"; exit 1; }; \
	  echo "eco-bench-base: the parity check fails on the frozen RTL as it must, since that RTL counts none of the flips"
