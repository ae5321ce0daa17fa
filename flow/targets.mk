# Own checks of the targets on the final layouts

TARGETS_BUILD := $(LAYOUT_BUILD)/targets
TARGETS_BAD := $(LAYOUT_BUILD)/targets_bad
TARGETS_SIGNOFF ?= build/signoff/bowfell_dsk
TARGETS_THREADS ?= 4
IR_CORNERS := slow fast
TARGETS_MORE ?=
TARGETS_STEPS := targets-slvt ir-check targets-bench targets-floorplan $(TARGETS_MORE)
IR_RESULTS := $(foreach corner,$(IR_CORNERS),$(foreach level,$(LAYOUT_LEVELS),$(TARGETS_BUILD)/$(level)/ir_$(corner).txt))

.PHONY: targets-check targets-check-bad targets-recovery targets-recovery-bad $(TARGETS_STEPS)

# Run every step even after a failure, so that each target gets its verdict
# Name the first makefile again, because a run started with -f passes it to no sub-make.
targets-check:
	@failed=0; \
	for step in $(TARGETS_STEPS); do \
	  echo "targets-check: $$step started"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then echo "targets-check: $$step passed"; \
	  else echo "targets-check: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "targets-check: $$failed of $(words $(TARGETS_STEPS)) steps failed"; \
	test $$failed -eq 0

# SLVT share of each level's final cells
targets-slvt:
	@$(PYTHON) scripts/check_targets.py slvt --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM)

# Latency and throughput of the top's bench
targets-bench:
	@$(PYTHON) scripts/check_targets.py bench --signoff $(TARGETS_SIGNOFF)

# Floorplan targets of the final layouts
# The utilization is judged on the placed partitions, the rest on both. A later release on the outline of the freeze
# passes --after-freeze, since the utilization target holds at the RTL freeze.
TARGETS_FLOORPLAN_ARGS ?=
targets-floorplan:
	@$(PYTHON) scripts/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM) --stage 4_place $(TARGETS_FLOORPLAN_ARGS)
	@$(PYTHON) scripts/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(LAYOUT_PLATFORM) --stage 6_final $(TARGETS_FLOORPLAN_ARGS)

# Hold buffers of the placed design and spares of each level, the targets of release 1.2
targets-recovery:
	@$(PYTHON) scripts/check_targets.py recovery --build $(LAYOUT_BUILD)

# The recovery check must fail the layouts of release 1.1, which hold 10,956 hold buffers and no spares at the top
TARGETS_RECOVERY_BAD := build/targets_recovery_bad
targets-recovery-bad: build/eco2_levels/links.txt
	@mkdir -p $(TARGETS_RECOVERY_BAD)
	@$(PYTHON) scripts/check_targets.py recovery --build build/eco2_levels > $(TARGETS_RECOVERY_BAD)/check.log 2>&1; \
	  echo "targets-recovery-bad: check exit $$?" >> $(TARGETS_RECOVERY_BAD)/check.log
	@grep -E '^MISS|exit' $(TARGETS_RECOVERY_BAD)/check.log
	@grep -q 'check exit 1' $(TARGETS_RECOVERY_BAD)/check.log
	@grep -q '^MISS bowfell_dsk hold buffers of the placed design: 10956 ' $(TARGETS_RECOVERY_BAD)/check.log
	@grep -q '^MISS bowfell_dsk spares: 0 spare cells' $(TARGETS_RECOVERY_BAD)/check.log
	@echo "targets-recovery-bad: the check failed the layouts of 1.1, as it must"

# Static IR drop
ir-check: $(IR_RESULTS)
	@$(PYTHON) scripts/check_targets.py ir --results $(TARGETS_BUILD)

# Inputs of one level's analyses
# Hash the final files rather than depend on them, so that a check never starts a layout stage.
$(TARGETS_BUILD)/%/ir.hash: FORCE
	$(call stamp,$(PNR),flow/ir.tcl constraints/$*.func.sdc $(LAYOUT_BUILD)/$*/6_final.odb \
	  $(foreach corner,$(IR_CORNERS),$(LAYOUT_BUILD)/$*/6_final_$(corner).spef))

$(TARGETS_BUILD)/bowfell_dsk/ir.hash: FORCE
	$(call stamp,$(PNR),flow/ir.tcl constraints/bowfell_dsk.func.sdc $(LAYOUT_BUILD)/bowfell_dsk/6_final.odb \
	  $(foreach corner,$(IR_CORNERS),$(LAYOUT_BUILD)/bowfell_dsk/6_final_$(corner).spef \
	    $(foreach part,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(part)/views/$(part)_$(corner).lib)))

# Analyse one level at one corner, the top with its partitions' power at that corner
IR_RUN = LEVEL=$(1) IR_CORNER=$(2) BUILD_DIR=$(LAYOUT_BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(TARGETS_THREADS) \
  IR_OUT=$(3) IR_SETTINGS=$(4) $(PNR) flow/ir.tcl

define ir_corner
$(TARGETS_BUILD)/%/ir_$(1).txt: $(TARGETS_BUILD)/%/ir.hash
	@rm -f $$@
	@echo "ir: $$* at $(1) started, log in $$(@D)/ir_$(1).log"
	@$$(call IR_RUN,$$*,$(1),$(TARGETS_BUILD)) 2>&1 | tee $$(@D)/ir_$(1).log | grep --line-buffered -E '^IR|ERROR|^Error'

$(TARGETS_BUILD)/bowfell_dsk/ir_$(1).txt: $(foreach part,$(LAYOUT_PARTITIONS),$(TARGETS_BUILD)/$(part)/ir_$(1).txt)
endef
$(foreach corner,$(IR_CORNERS),$(eval $(call ir_corner,$(corner))))

# Bad inputs
# The SLVT count must fail a lane with three SLVT cells of five and a netlist that lost one of them,
# the IR check a lane with heavy SRAMs, an analysis without its ground rail and a top without its partitions' power,
# the bench check figures beyond their bounds, and the floorplan check a placed lane 0.76 points over its utilization.
TARGETS_BAD_LOG := $(TARGETS_BAD)/targets_check_bad.log
TARGETS_BAD_MISSES := "dsk_lane SLVT share: 3 of 5 standard cells" "dsk_lane SLVT netlist: " \
  "dsk_lane\+bowfell_dsk IR SS VDD: " "dsk_lane\+bowfell_dsk IR SS VSS: " "dsk_skew IR FF: .*no drop or source of VSS" \
  "bowfell_dsk bench runs: " "bowfell_dsk bench_latency_cycles: 14," "bowfell_dsk bench_output_gbps: 424.9," \
  "bowfell_dsk bench_output_gaps: 1," "dsk_lane utilization: 53.76%"

targets-check-bad: $(IR_RESULTS)
	@rm -rf $(TARGETS_BAD)
	@mkdir -p $(TARGETS_BAD)/ir $(TARGETS_BAD)/ir_without_partitions
	@for level in $(LAYOUT_LEVELS); do cp -r $(TARGETS_BUILD)/$$level $(TARGETS_BAD)/ir/; done
	@cp tests/cases/targets_ir_no_vss.txt $(TARGETS_BAD)/ir/dsk_skew/ir_fast.txt
	@echo "targets-check-bad: log in $(TARGETS_BAD_LOG)"
	@{ $(PYTHON) scripts/check_targets.py slvt --platform $(LAYOUT_PLATFORM) --level dsk_lane \
	    --def tests/cases/targets_slvt_lane.def --netlist tests/cases/targets_slvt_lane.v; \
	  echo "targets-check-bad: slvt exit $$?"; \
	  $(call IR_RUN,dsk_lane,slow,$(TARGETS_BAD)/ir,tests/cases/targets_ir_heavy.cfg.tcl) | grep -E '^IR|ERROR|^Error'; \
	  echo "targets-check-bad: heavy analysis exit $$?"; \
	  $(PYTHON) scripts/check_targets.py ir --results $(TARGETS_BAD)/ir; \
	  echo "targets-check-bad: ir exit $$?"; \
	  $(call IR_RUN,bowfell_dsk,slow,$(TARGETS_BAD)/ir_without_partitions) 2>&1 | grep -E '^IR|ERROR|^Error'; \
	  echo "targets-check-bad: top analysis exit $$?"; \
	  $(PYTHON) scripts/check_targets.py bench --signoff tests/cases/targets_bench_bad; \
	  echo "targets-check-bad: bench exit $$?"; \
	  $(PYTHON) scripts/check_floorplan.py --platform $(LAYOUT_PLATFORM) --build tests/cases --stage 4_place --level dsk_lane \
	    --def tests/cases/targets_floorplan_lane.def; \
	  echo "targets-check-bad: floorplan exit $$?"; \
	} > $(TARGETS_BAD_LOG) 2>&1
	@grep -E '^(MISS|targets-check-bad)|^IR .*worst|IR: no result' $(TARGETS_BAD_LOG)
	@grep -q 'targets-check-bad: heavy analysis exit 0' $(TARGETS_BAD_LOG) || { echo "targets-check-bad: the heavy analysis did not run"; exit 1; }
	@for check in slvt ir 'top analysis' bench floorplan; do \
	  grep -q "^targets-check-bad: $$check exit 1" $(TARGETS_BAD_LOG) || { echo "targets-check-bad: the $$check check passed its bad input"; exit 1; }; \
	done
	@grep -q 'IR: no result of dsk_lane at slow' $(TARGETS_BAD_LOG) || { echo "targets-check-bad: the top analysis stopped for another reason"; exit 1; }
	@for miss in $(TARGETS_BAD_MISSES); do \
	  grep -qE "^MISS $$miss" $(TARGETS_BAD_LOG) || { echo "targets-check-bad: no miss on $$miss"; exit 1; }; \
	done
	@echo "targets-check-bad: every check failed its bad input, and for the reason it names"
