# Cell classes and power by class of the routed levels

CLASSES_BUILD ?= build
CLASSES_OUT ?= $(CLASSES_BUILD)/classes
CLASSES_RELEASES ?= 1v1 1v2 1v3 1v4
CLASSES_PLATFORM = $(or $(LAYOUT_PLATFORM),$(FLOW_HOME)/platforms/asap7)
CLASSES_HOLD_TARGET := 3650
PYTHON ?= python3

# Layout folder and sign-off folder of each level, by release
CLASSES_NAME_1v1 := 1.1
CLASSES_1v1_dsk_lane := dsk_lane_eco2 dsk_lane_eco2
CLASSES_1v1_dsk_skew := dsk_skew dsk_skew
CLASSES_1v1_bowfell_dsk := bowfell_dsk_eco2 bowfell_dsk_eco2
CLASSES_NAME_1v2 := 1.2
CLASSES_1v2_dsk_lane := 1v2/dsk_lane dsk_lane_1v2
CLASSES_1v2_dsk_skew := 1v2/dsk_skew dsk_skew_1v2
CLASSES_1v2_bowfell_dsk := 1v2/bowfell_dsk bowfell_dsk_1v2
CLASSES_NAME_1v3 := 1.3
CLASSES_1v3_dsk_lane := 1v3/dsk_lane dsk_lane_1v3
CLASSES_1v3_dsk_skew := 1v3/dsk_skew dsk_skew_1v3
CLASSES_1v3_bowfell_dsk := 1v3/bowfell_dsk bowfell_dsk_1v3
CLASSES_NAME_1v4 := 1.4
CLASSES_1v4_dsk_lane := 1v4/dsk_lane dsk_lane_1v4
CLASSES_1v4_dsk_skew := 1v4/dsk_skew dsk_skew_1v4
CLASSES_1v4_bowfell_dsk := 1v4/bowfell_dsk bowfell_dsk_1v4

CLASSES_LEVELS := dsk_lane dsk_skew bowfell_dsk
CLASSES_PARTS := dsk_lane dsk_skew
classes_def = $(CLASSES_BUILD)/$(word 1,$(CLASSES_$(1)_$(2)))/6_final.def
classes_signoff = $(CLASSES_BUILD)/signoff/$(word 2,$(CLASSES_$(1)_$(2)))
classes_inputs = $(foreach level,$(CLASSES_LEVELS),$(call classes_def,$(1),$(level)) \
  $(call classes_signoff,$(1),$(level))/power/instances.tsv $(call classes_signoff,$(1),$(level))/report.json \
  signoff/$(level).limits.toml)

# Arguments of one level's report
# The top adds each partition's power from its own sign-off run, as sign-off does, and takes the partitions' pin
# directions from their DEFs.
classes_arguments = $(call classes_def,$(1),$(2)) --heading "Release $(CLASSES_NAME_$(1)), $(2)" \
  --platform $(CLASSES_PLATFORM) --power $(call classes_signoff,$(1),$(2))/power/instances.tsv \
  --figures $(call classes_signoff,$(1),$(2))/report.json --limits signoff/$(2).limits.toml \
  $(if $(filter bowfell_dsk,$(2)),$(foreach part,$(CLASSES_PARTS),--part-def $(part)=$(call classes_def,$(1),$(part)) \
  --part-power $(part)=$(call classes_signoff,$(1),$(part))/report.json))

.PHONY: cell-classes cell-classes-bad $(addprefix cell-classes-,$(CLASSES_RELEASES))
cell-classes: $(addprefix cell-classes-,$(CLASSES_RELEASES))

# Report of one level, printed as it is written
define classes_level
	@$(PYTHON) scripts/cell_classes.py $(call classes_arguments,$(1),$(2)) > $(CLASSES_OUT)/$(1)_$(2).txt.new
	@mv -f $(CLASSES_OUT)/$(1)_$(2).txt.new $(CLASSES_OUT)/$(1)_$(2).txt
	@cat $(CLASSES_OUT)/$(1)_$(2).txt
	@echo "cell-classes: wrote $(CLASSES_OUT)/$(1)_$(2).txt"
endef

# Reports of one release
# A missing file fails the release, so that no level is left out unseen. The last line counts the hold buffers of the
# placed design, with the four lane copies.
$(addprefix cell-classes-,$(CLASSES_RELEASES)): cell-classes-%:
	@missing=0; \
	  for file in $(call classes_inputs,$*); do \
	    if [ ! -f $$file ]; then echo "cell-classes: MISS $$file"; missing=1; fi; \
	  done; \
	  if [ $$missing = 1 ]; then echo "cell-classes: release $(CLASSES_NAME_$*) is not built in $(CLASSES_BUILD)"; exit 1; fi
	@mkdir -p $(CLASSES_OUT)
	$(call classes_level,$*,dsk_lane)
	$(call classes_level,$*,dsk_skew)
	$(call classes_level,$*,bowfell_dsk)
	@awk -v release=$(CLASSES_NAME_$*) -v target=$(CLASSES_HOLD_TARGET) \
	  '$$1 == "summary" { for (i = 3; i < NF; i += 2) if ($$i == "hold") hold[$$2] = $$(i + 1) } \
	  END { total = 4 * hold["dsk_lane"] + hold["dsk_skew"] + hold["bowfell_dsk"]; \
	    printf "cell-classes: release %s places %d hold buffers (lane 4 x %d, skew %d, top %d), %s the 1.2 target of %d\n", \
	      release, total, hold["dsk_lane"], hold["dsk_skew"], hold["bowfell_dsk"], \
	      total <= target ? "within" : "over", target }' \
	  $(foreach level,$(CLASSES_LEVELS),$(CLASSES_OUT)/$*_$(level).txt)

# Bad inputs, each of which must stop the script with its own message
# The small good case must pass first, so that the failures come from the bad parts alone.
CLASSES_CASE := tests/cases/cell_classes
CLASSES_TRACE = --platform $(CLASSES_PLATFORM)
CLASSES_BAD_OUT := $(CLASSES_OUT)/bad

define classes_bad
	@if $(PYTHON) scripts/cell_classes.py $(2) > $(CLASSES_BAD_OUT)/$(1).txt 2> $(CLASSES_BAD_OUT)/$(1).log; then \
	  echo "cell-classes-bad: $(1) passed, but it must fail"; exit 1; \
	elif grep -q '$(3)' $(CLASSES_BAD_OUT)/$(1).log; then \
	  echo "cell-classes-bad: $(1) failed, as it must: $$(tail -n 1 $(CLASSES_BAD_OUT)/$(1).log)"; \
	else \
	  echo "cell-classes-bad: $(1) failed for another reason: $$(tail -n 1 $(CLASSES_BAD_OUT)/$(1).log)"; exit 1; \
	fi
endef

cell-classes-bad:
	@mkdir -p $(CLASSES_BAD_OUT)
	@$(PYTHON) scripts/cell_classes.py $(CLASSES_CASE)_small.def $(CLASSES_TRACE) --power $(CLASSES_CASE)_small.tsv \
	  --figures $(CLASSES_CASE)_small.json > $(CLASSES_BAD_OUT)/small.txt
	@echo "cell-classes-bad: the small good case passed"
	$(call classes_bad,unknown,$(CLASSES_CASE)_unknown.def,fit no class)
	$(call classes_bad,hold_open,$(CLASSES_CASE)_hold_open.def $(CLASSES_TRACE),has no driver)
	$(call classes_bad,hold_loop,$(CLASSES_CASE)_hold_loop.def $(CLASSES_TRACE),runs round a loop)
	$(call classes_bad,hold_ring,$(CLASSES_CASE)_hold_ring.def $(CLASSES_TRACE),lie on no chain)
	$(call classes_bad,hold_dangling,$(CLASSES_CASE)_hold_dangling.def $(CLASSES_TRACE),reaches no endpoint)
	$(call classes_bad,hold_sourceless,$(CLASSES_CASE)_hold_sourceless.def $(CLASSES_TRACE),reaches no start)
	$(call classes_bad,two_drivers,$(CLASSES_CASE)_two_drivers.def $(CLASSES_TRACE),has two drivers)
	$(call classes_bad,power_stranger,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_stranger.tsv,are not in the DEF)
	$(call classes_bad,power_number,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_number.tsv,is not a number)
	$(call classes_bad,power_column,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_column.tsv,lacks the column)
	$(call classes_bad,power_short,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_short.tsv,of the DEF are not in)
	$(call classes_bad,power_master,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_master.tsv,gives hold1 the cell)
	$(call classes_bad,power_twice,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_power_twice.tsv,is listed twice)
	$(call classes_bad,power_total,$(CLASSES_CASE)_small.def --power $(CLASSES_CASE)_small.tsv \
	  --figures $(CLASSES_CASE)_power_total.json,adds up to)
	@echo "cell-classes-bad: all 14 bad inputs failed, as they must"
