# Release 1.3 minimum budgets

# The arrivals are measured on the routed levels of 1.1 with the SRAM derates of the 1.3 constraints, and committed
# with the constraints, which the generator writes from them and from the templates in constraints/1v3/base.
V13_BUDGETS := build/1v3_budgets
V13_BUDGET_TEMPLATES := constraints/1v3/base
V13_BUDGET_ARRIVALS := $(foreach mode,func shift,constraints/1v3/arrivals_fast_$(mode).csv)
V13_BUDGET_PAIRS := rd_addr rd_en rd_data am_seen am_entry am_phase am_offset am_lock am_lane am_lane_valid am_round_phase
V13_BUDGET_COMMA := ,
V13_BUDGET_EMPTY :=
V13_BUDGET_SPACE := $(V13_BUDGET_EMPTY) $(V13_BUDGET_EMPTY)
V13_BUDGET_OUTPUTS := --out constraints/1v3 --configs dsk_lane=signoff/dsk_lane_1v3.toml,dsk_skew=signoff/dsk_skew_1v3.toml \
  --table doc/budgets_min_1v3.rst --previous 1.2=constraints/1v2
V13_BUDGET_RUN = $(PYTHON) scripts/min_budgets.py $(addprefix --arrivals ,$(1)) --templates $(V13_BUDGET_TEMPLATES) \
  --margin $(BUDGET_MARGIN) --split $(2) --pairs $(subst $(V13_BUDGET_SPACE),$(V13_BUDGET_COMMA),$(or $(3),$(V13_BUDGET_PAIRS)))

.PHONY: budget-arrivals-1v3 budgets-1v3 budgets-1v3-check budgets-1v3-bad

budget-arrivals-1v3: $(ECO2_LEVELS)/links.txt
	@mkdir -p $(V13_BUDGETS)
	@for mode in func shift; do \
	  echo "budget-arrivals-1v3: fast $$mode on $(ECO2_LEVELS)"; \
	  LEVEL=bowfell_dsk BUILD_DIR=$(ECO2_LEVELS) PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=4 FLAT_CORNER=fast FLAT_MODE=$$mode \
	    FLAT_REPORTS=$(V13_BUDGETS)/flat BUDGET_ARRIVALS=constraints/1v3/arrivals_fast_$$mode.csv \
	    BUDGET_MEMORY_SDC="$(V13_BUDGET_TEMPLATES)/dsk_lane.$$mode.sdc $(V13_BUDGET_TEMPLATES)/dsk_skew.$$mode.sdc" \
	    $(PNR) flow/budget_arrivals.tcl 2>&1 | tee $(V13_BUDGETS)/fast_$$mode.log | grep --line-buffered -E $(FLAT_PROGRESS); \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

budgets-1v3:
	@$(call V13_BUDGET_RUN,$(V13_BUDGET_ARRIVALS),shared) $(V13_BUDGET_OUTPUTS)

budgets-1v3-check:
	@$(call V13_BUDGET_RUN,$(V13_BUDGET_ARRIVALS),shared) $(V13_BUDGET_OUTPUTS) --check

# The generator must fail on pairs that do not compose, which the split of 1.2 gives, on a bus between the partitions
# that the list leaves out, and on a pair whose sender nothing measured
V13_BUDGET_BAD := $(V13_BUDGETS)/bad
budgets-1v3-bad:
	@rm -rf $(V13_BUDGET_BAD)
	@mkdir -p $(V13_BUDGET_BAD)
	@grep -v ',dsk_skew,rd_en\[[0-9]*\],output,' $(word 1,$(V13_BUDGET_ARRIVALS)) > $(V13_BUDGET_BAD)/no_sender.csv
	@cmp -s $(V13_BUDGET_BAD)/no_sender.csv $(word 1,$(V13_BUDGET_ARRIVALS)) \
	  && { echo "budgets-1v3-bad: the no sender case did not change the arrivals"; exit 1; }; true
	@{ $(call V13_BUDGET_RUN,$(V13_BUDGET_ARRIVALS),other) $(V13_BUDGET_OUTPUTS) --check; \
	  echo "budgets-1v3-bad: split of 1.2 exit $$?"; \
	  $(call V13_BUDGET_RUN,$(V13_BUDGET_ARRIVALS),shared,$(filter-out rd_data,$(V13_BUDGET_PAIRS))) $(V13_BUDGET_OUTPUTS) --check; \
	  echo "budgets-1v3-bad: unlisted pair exit $$?"; \
	  $(call V13_BUDGET_RUN,$(V13_BUDGET_BAD)/no_sender.csv $(word 2,$(V13_BUDGET_ARRIVALS)),shared) $(V13_BUDGET_OUTPUTS) --check; \
	  echo "budgets-1v3-bad: no sender exit $$?"; } > $(V13_BUDGET_BAD)/bad.log 2>&1; cat $(V13_BUDGET_BAD)/bad.log
	@for case in 'split of 1.2' 'unlisted pair' 'no sender'; do \
	  grep -q "^budgets-1v3-bad: $$case exit 1" $(V13_BUDGET_BAD)/bad.log || { echo "budgets-1v3-bad: the $$case case passed"; exit 1; }; \
	done
	@grep -q '^  rd_data in mode func: dsk_lane guarantees 40 ps (output minimum -40), dsk_skew assumes [0-9]* ps' $(V13_BUDGET_BAD)/bad.log
	@grep -q '^  am_round_phase in the sign-off tables: dsk_skew guarantees -22 ps, dsk_lane assumes 60 ps' $(V13_BUDGET_BAD)/bad.log
	@grep -q '^min_budgets: --pairs leaves out rd_data, which the arrivals show between the partitions' $(V13_BUDGET_BAD)/bad.log
	@grep -q '^min_budgets: rd_en: no measured output of dsk_skew in mode func' $(V13_BUDGET_BAD)/bad.log
	@echo "budgets-1v3-bad: the generator failed every bad input, for the reason it names"
