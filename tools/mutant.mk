# Top mutant 30 against the original RTL

# Mutant 30 sets bit 1 of the reset value of check_pending in dsk_am_lock, which lives in the lane
# partition, so the proof is on dsk_lane. The top places four copies of it and adds nothing between.
MUTANT30 := build/mutant30
MUTANT30_WALL ?= 600
MUTANT30_PATCH ?= tests/cases/mutant30.patch
MUTANT30_THREADS ?= 1
MUTANT30_RTL = rtl/dsk_pkg.sv $(filter-out rtl/dsk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MUTANT30_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: mutant30-equiv mutant30-equiv-bad

# Copy the RTL and apply one patch to dsk_am_lock
# $(1) names the copy, $(2) the patch
define mutant30_copy
	@rm -rf $(MUTANT30)/$(1)
	@mkdir -p $(MUTANT30)/$(1)/rtl
	@cp $(MUTANT30_RTL) $(MUTANT30)/$(1)/rtl/
	@patch --quiet -d $(MUTANT30)/$(1)/rtl -p0 < $(2)
	@echo "mutant30: $(1) made from $(2)"
endef

# Prove the mutated lane partition's netlist against the original RTL from reset
# The candidate has to be a netlist, so the mutated RTL is synthesized for area with every register kept.
# The reset is held for two cycles, the shortest that reaches every flop through the partition's two reset stages.
mutant30-equiv:
	$(call mutant30_copy,mutant,$(MUTANT30_PATCH))
	@mkdir -p $(MUTANT30)/equiv/in
	@echo "mutant30: reference of the original dsk_lane"
	@$(SYNTH) ref --top dsk_lane --lib $(lastword $(MUTANT30_LIBERTY)) -o $(MUTANT30)/equiv/in/ref.v \
	  --findings $(MUTANT30)/equiv/in/ref.found $(abspath $(MUTANT30_RTL)) > $(MUTANT30)/equiv/ref.log 2>&1
	@echo "mutant30: netlist of the mutated dsk_lane, log in $(MUTANT30)/equiv/net.log"
	@$(SYNTH) --top dsk_lane $(addprefix --lib ,$(MUTANT30_LIBERTY)) --threads $(MUTANT30_THREADS) --effort 1 \
	  --same-polarity --registers keep --hints $(MUTANT30)/equiv/in/hints -o $(MUTANT30)/equiv/in/net.v \
	  $(addprefix $(MUTANT30)/mutant/,$(MUTANT30_RTL)) \
	  > $(MUTANT30)/equiv/net.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dsk_lane'"; \
	  echo "verilog_design2_top: 'dsk_lane'"; \
	  echo "liberty_files: [$$(printf "'%s'\n" $(MUTANT30_LIBERTY) | paste -sd, -)]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(MUTANT30_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT30_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(MUTANT30)/equiv/job.yaml
	@echo "mutant30: proof from reset started, budget $(MUTANT30_WALL) s, log in $(MUTANT30)/equiv/eqcheck.log"
	@cd "$$(realpath $(MUTANT30)/equiv)" && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	  case $$status in 0) verdict=equivalent;; 1) verdict=different;; *) verdict=undecided;; esac; \
	  grep -h 'Verdict' run.txt; echo "mutant30: eqcheck exit $$status, $$verdict"; test $$status -eq 0

# The proof must find the difference of a mutant that changes a port, here ev_marker set at reset
mutant30-equiv-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/mutant.mk MUTANT30=$(MUTANT30)/bad \
	  MUTANT30_PATCH=tests/cases/mutant30_port_bad.patch mutant30-equiv; \
	  verdict=$$(cat $(MUTANT30)/bad/equiv/run.txt | grep -c 'Verdict: NOT-EQUIVALENT'); \
	  if [ "$$verdict" = 1 ]; then echo "mutant30: the proof finds the port mutant different, as it must"; \
	  else echo "mutant30: MISS the proof did not find the port mutant different"; exit 1; fi
