# Bowfell-DSK build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := help

LEVELS := dsk_lane dsk_skew bowfell_dsk
RTL = rtl/dsk_pkg.sv $(filter-out rtl/dsk_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Content stamp
# Rewrite $@ only when the words or the content of the files change, so that a stage reruns on a real change and never on a date.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of $@ changed"; fi
endef

include tools/tools.mk
include tools/sim.mk
-include tools/equiv.mk
-include tools/mutant.mk
-include tests/cases/mutant30_bmc.mk
-include flow/layout.mk
-include flow/route.mk
-include flow/flat.mk
-include flow/targets.mk
-include eco/eco.mk
-include tb/bench.mk
-include eco/bench.mk
-include flow/eco.mk
-include flow/eco_top.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include eco/eco4.mk
-include eco/bench2.mk
-include eco/bench3.mk
-include eco/bench4.mk
-include flow/eco2.mk
-include flow/eco2_top.mk
-include flow/signoff.mk
-include flow/1v2.mk
-include flow/1v3_budgets.mk
-include flow/1v3.mk
-include flow/1v4.mk
-include flow/classes.mk
-include model/murphi/model.mk

.PHONY: help synth synth-modules $(addprefix synth-,$(LEVELS)) $(addprefix synth-modules-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) early $(addprefix early-,$(LEVELS)) FORCE
FORCE:

help:
	@echo "make synth              synthesis of every level into build/LEVEL/synth.v"
	@echo "make synth-LEVEL        synthesis of one level: $(LEVELS)"
	@echo "make synth-modules      cell counts by module, from a run that keeps the modules apart"
	@echo "make equiv-LEVEL        equivalence of build/LEVEL/synth.v and the RTL"
	@echo "make early              early sign-off of each level's latest netlist or placed DEF"
	@echo "make ci                 the checks of continuous integration, with a pass or fail for each step"
	@echo "make ci-checks          timing setup, macros and supplies of the placed lane partition"
	@echo "make ci-equiv           equivalence of the placed lane partition and the RTL"
	@echo "make ci-checks-bad      the placed checks on a broken database, which must fail"
	@echo "make ci-equiv-bad       the equivalence check on a netlist with a changed gate, which must fail"
	@echo "make signoff            release 1.4: every level to GDS, its three sign-off runs, its own checks with the rebuild check of 1.0 and 1.1, and a summary"
	@echo "make signoff-1v3        the whole sign-off of release 1.3, logs in build/signoff_logs_1v3"
	@echo "make signoff-earlier    the seven sign-off runs of releases 1.0 and 1.1 and their own checks, logs in build/signoff_logs_earlier"
	@echo "make signoff-CONFIG     one whole sign-off run, on the other runs' reports as they stand: $(SIGNOFF_CONFIGS)"
	@echo "make eco-top            the top with the changed lane partitions, its GDS merged again"
	@echo "make handoff            the views of every level, the flat netlist and the flat timing reports"
	@echo "make handoff-eco        the same for the design with the parity change"

# Synthesis
# Run the levels one after another, because each takes all its threads.
.NOTPARALLEL: synth
synth: $(addprefix synth-,$(LEVELS))
	@echo "synth: all levels done"
	@cat $(foreach level,$(LEVELS),build/$(level)/synth_vt.txt) | awk 'NR == 1 || !/^level/'

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v
	@cat build/$*/synth_vt.txt

# Counts by module
.NOTPARALLEL: synth-modules
synth-modules: $(addprefix synth-modules-,$(LEVELS))

$(addprefix synth-modules-,$(LEVELS)): synth-modules-%: build/%/synth_modules/synth.v
	@echo "synth: cells by module of $* in build/$*/synth_modules/synth_cells.txt"

# Equivalence
$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/synth_equiv.pass
	@echo "equiv: $* equivalent"

# Early sign-off
# Take the placed DEF where it is newer than the netlist.
early: $(addprefix early-,$(LEVELS))
	@echo "early: all levels done"

$(addprefix early-,$(LEVELS)): early-%: build/%/synth.v
	@design=build/$*/synth.v; \
	  if [ -f build/$*/4_place.def ] && [ build/$*/4_place.def -nt $$design ]; then design=build/$*/4_place.def; fi; \
	  echo "early: $* on $$design"; \
	  signoff run signoff/$*.toml --early $$design

# Continuous integration
# Run every step even after a failure, so that the summary is complete, but skip a step whose input step failed.
CI_SIGNOFF_CHECKS ?= lock,design,bench
# The top's mutants are drawn over the modules of every level, and its bench reaches every module, so both run there.
CI_SIGNOFF_CHECKS_bowfell_dsk ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
CI_LOG := build/ci
CI_STEPS := synth place-dsk_lane ci-signoff-bowfell_dsk no-fit-place-1v0 no-fit-place $(addprefix ci-signoff-,dsk_lane dsk_skew) \
  reset-xsim reset-xsim-bad ci-checks ci-checks-bad ci-equiv ci-equiv-bad $(addprefix ci-early-,bowfell_dsk dsk_lane dsk_skew) ci-floorplan \
  budgets-check budgets-bad bench-section-check bench-section-check-bad budgets-1v3-check budgets-1v3-bad \
  bench-section-check-1v3 bench-section-check-1v3-bad bench-section-check-1v4 bench-section-check-1v4-bad

# Step that each step needs
CI_NEEDS_place-dsk_lane := synth
CI_NEEDS_ci-early-bowfell_dsk := synth
CI_NEEDS_ci-early-dsk_skew := synth
$(foreach step,ci-checks ci-checks-bad ci-equiv ci-equiv-bad ci-early-dsk_lane ci-floorplan,$(eval CI_NEEDS_$(step) := place-dsk_lane))

# Threads of each step
# Steps run side by side while their counts add up to CI_THREADS at most, and the earlier ones in CI_STEPS start first.
# A step's run gets its count in every thread setting below, so that none of its tools takes more.
CI_THREADS ?= 14
CI_THREAD_SETTINGS := CI_CORES SYNTH_THREADS LAYOUT_THREADS EQUIV_THREADS SIM_THREADS ECO2_BENCH_THREADS

# Keep the flow's eight threads for synthesis and placement, so that CI places with the settings of make place.
# They go first, and the top's sign-off, the longest step, starts on its eight when placement ends.
CI_THREADS_synth := 8
CI_THREADS_place-dsk_lane := 8
CI_THREADS_ci-signoff-bowfell_dsk := $(CI_CORES)

# Give the partitions' sign-off runs four threads, because a run compiles its bench on four whatever it is given.
$(foreach level,dsk_lane dsk_skew,$(eval CI_THREADS_ci-signoff-$(level) := 4))

# Checks beside the top's sign-off
$(foreach step,ci-checks ci-checks-bad ci-equiv ci-equiv-bad $(addprefix ci-early-,$(LEVELS)),$(eval CI_THREADS_$(step) := 6))
CI_THREADS_reset-xsim := 4
CI_THREADS_reset-xsim-bad := 4
CI_THREADS_ci-floorplan := 1

# Checks of release 1.2 that need no layout: the minimum budgets against their arrivals, and the bench section of its
# design descriptions, each with its bad input
$(foreach step,budgets-check budgets-bad bench-section-check bench-section-check-bad,$(eval CI_THREADS_$(step) := 1))
$(foreach step,bench-section-check bench-section-check-bad,$(eval CI_QUEUE_$(step) := designs))

# The same checks of release 1.3: its composed budgets and the bench section of its design descriptions
$(foreach step,budgets-1v3-check budgets-1v3-bad bench-section-check-1v3 bench-section-check-1v3-bad,$(eval CI_THREADS_$(step) := 1))
$(foreach step,bench-section-check-1v3 bench-section-check-1v3-bad,$(eval CI_QUEUE_$(step) := designs_1v3))

# The bench section of the 1.4 design descriptions
$(foreach step,bench-section-check-1v4 bench-section-check-1v4-bad,$(eval CI_THREADS_$(step) := 1))
$(foreach step,bench-section-check-1v4 bench-section-check-1v4-bad,$(eval CI_QUEUE_$(step) := designs_1v4))

# The run no_fit_place of the step-grace bench, on the RTL of 1.0 where it must fail and of 1.1 where it must pass
# Both builds write the patched copies in build/eco and build/eco2, so they follow one another. They start beside the
# top's sign-off, since together they take about as long.
$(foreach step,no-fit-place-1v0 no-fit-place,$(eval CI_THREADS_$(step) := 4))
$(foreach step,no-fit-place-1v0 no-fit-place,$(eval CI_QUEUE_$(step) := step_grace))

# Steps that share build files, one at a time in list order
# Every step from synthesis on remakes the netlist stamps among its prerequisites, each through one temporary file per level,
# and ci-equiv and ci-equiv-bad both write build/dsk_lane/ci_place.v, so these steps never overlap.
# The two reset runs take a second each and follow one another, so that two runs of the simulator never share its work.
$(foreach step,synth place-dsk_lane ci-checks ci-checks-bad ci-equiv ci-equiv-bad $(addprefix ci-early-,$(LEVELS)) ci-floorplan,$(eval CI_QUEUE_$(step) := flow))
$(foreach step,reset-xsim reset-xsim-bad,$(eval CI_QUEUE_$(step) := reset))

.PHONY: ci $(CI_STEPS) $(addprefix ci-signoff-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

# Run the steps from a table of step, threads, need and queue, with '-' for none
ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/steps.txt $(CI_LOG)/*.exit $(CI_LOG)/*.exit.new
	@echo "ci: $(words $(CI_STEPS)) steps on at most $(CI_THREADS) threads, sign-off checks $(CI_SIGNOFF_CHECKS), logs in $(CI_LOG)"
	@printf '%s\n' $(foreach step,$(CI_STEPS),"$(step) $(CI_THREADS_$(step)) $(or $(CI_NEEDS_$(step)),-) $(or $(CI_QUEUE_$(step)),-)") \
	  | bash scripts/ci_steps.sh $(CI_LOG) $(CI_THREADS) "$(MAKE)" "$(CI_THREAD_SETTINGS)"

# Sign-off checks of the RTL and the bench
$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	@echo "ci-signoff: $* on $(or $(CI_SIGNOFF_CHECKS_$*),$(CI_SIGNOFF_CHECKS))"
	@signoff run signoff/$*.toml --only $(or $(CI_SIGNOFF_CHECKS_$*),$(CI_SIGNOFF_CHECKS)) -j $(CI_CORES) --out build/signoff/ci_$*

# Checks of the placed lane partition
CI_CHECKS_RUN = LEVEL=dsk_lane BUILD_DIR=build PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS)
CI_CHECKS_MODES = func constraints/dsk_lane.func.sdc shift constraints/dsk_lane.shift.sdc
CI_CHECKS_PROGRESS = '^(CI checks|MISS|Bad case)|ERROR|^Error'

ci-checks: build/dsk_lane/4_place.odb
	@mkdir -p build/dsk_lane/ci_checks
	@echo "ci-checks: dsk_lane placed, log in build/dsk_lane/ci_checks/checks.log"
	@$(CI_CHECKS_RUN) CHECK_DB=$< CHECK_REPORTS=build/dsk_lane/ci_checks CHECK_MODES="$(CI_CHECKS_MODES)" \
	  $(PNR) flow/ci_checks.tcl 2>&1 | tee build/dsk_lane/ci_checks/checks.log | grep --line-buffered -E $(CI_CHECKS_PROGRESS)

# The checks must fail misspelled ports, misplaced memories, a coarse grid, cut pins and a loose strap, and name each
CI_CHECKS_BAD := build/dsk_lane/ci_checks_bad
CI_CHECKS_BAD_MODES = func tests/cases/ci_checks_misspelled.func.sdc shift constraints/dsk_lane.shift.sdc
CI_CHECKS_BAD_MISSES := "constraints: .* port 'rx_dta\*' not found" "constraints: .* port 'rd_dta\*' not found" \
  "timing: func: .* input ports missing" "timing: func: .* unconstrained endpoints" "timing: shift: register clock pins without a clock, 1:" \
  "macros: .* leaves the core" "macros: .* overlaps" "macros: .* is UNPLACED" "macros: .* off the manufacturing grid" \
  "supply: supply pins without a net, 1:" "supply: VDD is not one grid"

ci-checks-bad: build/dsk_lane/4_place.odb
	@rm -rf $(CI_CHECKS_BAD)
	@mkdir -p $(CI_CHECKS_BAD)
	@BAD_FROM=$< BAD_TO=$(CI_CHECKS_BAD)/bad.odb $(PNR) tests/cases/ci_checks_bad.tcl 2>&1 \
	  | tee $(CI_CHECKS_BAD)/bad.log | grep --line-buffered -E $(CI_CHECKS_PROGRESS)
	@$(CI_CHECKS_RUN) CHECK_DB=$(CI_CHECKS_BAD)/bad.odb CHECK_REPORTS=$(CI_CHECKS_BAD) CHECK_MODES="$(CI_CHECKS_BAD_MODES)" \
	  $(PNR) flow/ci_checks.tcl > $(CI_CHECKS_BAD)/checks.log 2>&1; echo "ci-checks-bad: check exit $$?" >> $(CI_CHECKS_BAD)/checks.log
	@grep -E $(CI_CHECKS_PROGRESS)'|exit' $(CI_CHECKS_BAD)/checks.log
	@grep -q 'check exit 1' $(CI_CHECKS_BAD)/checks.log
	@for miss in $(CI_CHECKS_BAD_MISSES); do \
	  grep -qE "^MISS dsk_lane $$miss" $(CI_CHECKS_BAD)/checks.log || { echo "ci-checks-bad: no miss on $$miss"; exit 1; }; \
	done
	@echo "ci-checks-bad: the checks failed the bad database and constraints on every rule they break"

# Placed netlist
build/%/ci_place.v: build/%/4_place.odb flow/placed_netlist.tcl
	@NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) flow/placed_netlist.tcl 2>&1 | tee build/$*/ci_place.log | grep -E '^Placed netlist|ERROR|^Error'

# Equivalence of the placed netlist and the RTL
ci-equiv: build/dsk_lane/ci_place$(EQUIV_PASS)
	@echo "ci-equiv: dsk_lane placed netlist equivalent to the RTL"

# The equivalence check must fail a placed netlist with one AND gate turned into an OR gate
CI_EQUIV_BAD := build/dsk_lane/ci_gate_changed

ci-equiv-bad: build/dsk_lane/ci_place.v
	@gate=$$(grep -m1 -E '^ AND2x2_ASAP7_75t_R ' $< | awk '{print $$2}'); \
	  test -n "$$gate" || { echo "ci-equiv-bad: no AND gate to change"; exit 1; }; \
	  echo "ci-equiv-bad: $$gate made an OR gate"
	@sed -E '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(CI_EQUIV_BAD).v
	@if cmp -s $< $(CI_EQUIV_BAD).v; then echo "ci-equiv-bad: the netlist did not change"; exit 1; fi
	@if $(MAKE) --no-print-directory $(CI_EQUIV_BAD)$(EQUIV_PASS); then \
	  echo "ci-equiv-bad: the check passed a changed gate"; exit 1; \
	fi
	@grep -qx different $(CI_EQUIV_BAD)$(EQUIV_FOLDER)/verdict.txt || { echo "ci-equiv-bad: the check stopped without finding a difference"; exit 1; }
	@echo "ci-equiv-bad: the check found the changed gate, as it must"

# Early sign-off, the placed lane partition and the netlists of the others
$(addprefix ci-early-,$(LEVELS)): ci-early-%: build/%/synth.v
	@design=$(if $(filter dsk_lane,$*),build/$*/4_place.def,build/$*/synth.v); \
	  echo "ci-early: $* on $$design"; \
	  test -f $$design || { echo "ci-early: there is no $$design"; exit 1; }; \
	  signoff run signoff/$*.toml --early $$design -j $(CI_CORES) --out build/signoff/early_$*

ci-early-dsk_lane: build/dsk_lane/4_place.odb

# Floorplan and scan of the placed lane partition
ci-floorplan: build/dsk_lane/4_place.odb
	@echo "ci-floorplan: dsk_lane from build/dsk_lane/4_place.def"
	@$(PYTHON) scripts/check_floorplan.py --build build --platform $(LAYOUT_PLATFORM) --level dsk_lane

# README picture
# Generated from the routed top by flow/gds_picture.py; committed with it.
# Read the GDS files as they stand, so that a picture never streams one again while a sign-off run reads it.
README_GDS := build/bowfell_dsk/6_final.gds build/dsk_lane/6_final.gds build/dsk_skew/6_final.gds
.PHONY: readme-picture
readme-picture:
	@for gds in $(README_GDS); do test -s $$gds || { echo "readme-picture: no $$gds, make final first"; exit 1; }; done
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py build/bowfell_dsk/6_final.gds doc/images/bowfell_dsk.png 420
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py build/dsk_lane/6_final.gds doc/images/dsk_lane.png 600
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/gds_picture.py build/dsk_skew/6_final.gds doc/images/dsk_skew.png 140

# Worst endpoints of the routed levels
# The script stops on a line it cannot place, which the bad input shows.
.PHONY: endpoints endpoints-bad
endpoints:
	@for level in $(LEVELS); do echo "endpoints: $$level"; $(PYTHON) scripts/endpoint_classes.py build/$$level/reports/6_endpoints.rpt || exit 1; done

endpoints-bad:
	@if $(PYTHON) scripts/endpoint_classes.py tests/cases/endpoints_no_corner.rpt; then \
	  echo "endpoints-bad: the report without corners passed"; exit 1; else echo "endpoints-bad: failed on the report without corners, as it must"; fi

# Distance between the unique-marker patterns
# Three wrong nibbles must still decode to one lane number and four must never decode to another, so any two patterns differ in 8 nibbles or more.
.PHONY: um-distance um-distance-bad
um-distance:
	@$(PYTHON) scripts/check_um_distance.py rtl/dsk_pkg.sv

um-distance-bad:
	@if $(PYTHON) scripts/check_um_distance.py tests/cases/um_distance_close.sv; then \
	  echo "um-distance-bad: two close patterns passed"; exit 1; else echo "um-distance-bad: failed on two close patterns, as it must"; fi
