# Whole sign-off of release 1.4, and of the earlier releases as targets of their own

SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CONFIGS_EARLIER := dsk_lane dsk_skew bowfell_dsk dsk_lane_eco bowfell_dsk_eco dsk_lane_eco2 bowfell_dsk_eco2
SIGNOFF_CONFIGS_1V2 := dsk_lane_1v2 dsk_skew_1v2 bowfell_dsk_1v2
SIGNOFF_CONFIGS_1V3 := dsk_lane_1v3 dsk_skew_1v3 bowfell_dsk_1v3
SIGNOFF_CONFIGS_1V4 := dsk_lane_1v4 dsk_skew_1v4 bowfell_dsk_1v4
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIGS_EARLIER) $(SIGNOFF_CONFIGS_1V2) $(SIGNOFF_CONFIGS_1V3) $(SIGNOFF_CONFIGS_1V4)

# What make signoff runs: the configurations, the groups of own checks and the folder of logs
# The products of 1.0 and 1.1 are built too, for the rebuild check among the own checks of 1.4.
SIGNOFF_RUN ?= $(SIGNOFF_CONFIGS_1V4)
SIGNOFF_OWN_GROUPS ?= own-1v4 own-1v4-more
SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_PRODUCTS_MORE ?= $(foreach config,$(SIGNOFF_CONFIGS_EARLIER),$(SIGNOFF_READS_$(config)))
SIGNOFF_PROGRESS := '^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF) '

# Layout products that each configuration reads
# Every one is a prerequisite of the run, so that it is built before the run starts and never while the run reads it.
LEVEL_PRODUCTS = $(addprefix $(1)/,$(call LEVEL_FINAL,$(2)))
SIGNOFF_READS_dsk_lane = $(call LEVEL_PRODUCTS,build/dsk_lane,dsk_lane)
SIGNOFF_READS_dsk_skew = $(call LEVEL_PRODUCTS,build/dsk_skew,dsk_skew)
SIGNOFF_READS_bowfell_dsk = $(foreach level,$(LAYOUT_LEVELS),$(call LEVEL_PRODUCTS,build/$(level),$(level)))
SIGNOFF_READS_dsk_lane_eco = $(call LEVEL_PRODUCTS,$(ECO_LANE),dsk_lane) build/dsk_lane/6_final.odb \
  build/eco/designs/dsk_lane_eco.json eco-rtl eco-tb
SIGNOFF_READS_bowfell_dsk_eco = $(SIGNOFF_READS_dsk_lane_eco) $(SIGNOFF_READS_dsk_skew) build/bowfell_dsk/6_final.odb \
  $(ECO_TOP)/6_final.gds $(ECO_TOP_LIBS) $(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT))
SIGNOFF_READS_dsk_lane_eco2 = $(call LEVEL_PRODUCTS,$(ECO2_LANE),dsk_lane) $(ECO_LANE)/6_final.def \
  build/eco2/designs/dsk_lane_eco2.json eco2-rtl eco2-tb
SIGNOFF_READS_bowfell_dsk_eco2 = $(SIGNOFF_READS_dsk_lane_eco2) $(SIGNOFF_READS_dsk_skew) $(ECO_TOP)/6_final.v \
  $(ECO2_TOP)/6_final.gds $(ECO2_TOP_LIBS) $(addprefix $(ECO2_TOP)/,$(ECO2_TOP_KEPT))

# Release 1.2 is laid out in a build folder of its own by a make of its own, so its runs read the whole layout
SIGNOFF_READS_dsk_lane_1v2 = layout-1v2 build/1v2/designs/dsk_lane_1v2.json eco2-rtl eco2-tb
SIGNOFF_READS_dsk_skew_1v2 = layout-1v2 build/1v2/designs/dsk_skew_1v2.json eco2-rtl eco2-tb
SIGNOFF_READS_bowfell_dsk_1v2 = layout-1v2 eco2-rtl eco2-tb

# Release 1.3 likewise, with the repaired RTL and its bench
SIGNOFF_READS_dsk_lane_1v3 = layout-1v3 build/1v3/designs/dsk_lane_1v3.json eco3-rtl eco3-tb
SIGNOFF_READS_dsk_skew_1v3 = layout-1v3 build/1v3/designs/dsk_skew_1v3.json eco3-rtl eco3-tb
SIGNOFF_READS_bowfell_dsk_1v3 = layout-1v3 eco3-rtl eco3-tb

# Release 1.4 likewise, with the RTL of the lock change and its bench
SIGNOFF_READS_dsk_lane_1v4 = layout-1v4 build/1v4/designs/dsk_lane_1v4.json eco4-rtl eco4-tb
SIGNOFF_READS_dsk_skew_1v4 = layout-1v4 build/1v4/designs/dsk_skew_1v4.json eco4-rtl eco4-tb
SIGNOFF_READS_bowfell_dsk_1v4 = layout-1v4 eco4-rtl eco4-tb

# Runs whose reports a run reads, or which it must follow
# The top's level check reads its partitions' reports, which a partition's run empties when it starts.
SIGNOFF_AFTER_bowfell_dsk := dsk_lane dsk_skew
SIGNOFF_AFTER_dsk_lane_eco := dsk_lane
SIGNOFF_AFTER_bowfell_dsk_eco := dsk_lane_eco dsk_skew bowfell_dsk
SIGNOFF_AFTER_dsk_lane_eco2 := dsk_lane_eco
SIGNOFF_AFTER_bowfell_dsk_eco2 := dsk_lane_eco2 dsk_skew
SIGNOFF_AFTER_bowfell_dsk_1v2 := dsk_lane_1v2 dsk_skew_1v2
SIGNOFF_AFTER_bowfell_dsk_1v3 := dsk_lane_1v3 dsk_skew_1v3
SIGNOFF_AFTER_bowfell_dsk_1v4 := dsk_lane_1v4 dsk_skew_1v4

# Own checks, each with its bad input, and those repeated on the layouts with the change
# The targets' bench step reads the top's sign-off report, so they follow the runs.
SIGNOFF_OWN := flat-timing flat-timing-bad targets-check targets-check-bad scan-shift-sim scan-shift-sim-bad \
  reset-xsim reset-xsim-bad reset-xsim-netlist
SIGNOFF_OWN_ECO := flat-timing targets-check scan-shift-sim reset-xsim-netlist
SIGNOFF_OWN_ECO2 := $(SIGNOFF_OWN_ECO)

# Own checks of release 1.2: those of the layouts on its folder, then its equivalence, budgets, bench section, targets
# and cell classes, and the rebuild of 1.0 and 1.1
SIGNOFF_OWN_1V2 := flat-timing targets-check scan-shift-sim reset-xsim-netlist
SIGNOFF_OWN_1V2_MORE := equiv-1v2 equiv-1v2-bad budgets-check budgets-bad bench-section-check bench-section-check-bad \
  targets-recovery-bad cell-classes-1v2 rebuild-check rebuild-check-bad

# Own checks of release 1.3: those of the layouts on its folder, then its equivalence, the repairs' tests on the RTL of
# 1.1, where they must fail, the slip run at 5 search offsets, the composed budgets, the bench section, the targets of 1.2, the
# cell classes and the rebuild of 1.0 and 1.1
SIGNOFF_OWN_1V3 := flat-timing targets-check scan-shift-sim reset-xsim-netlist
SIGNOFF_OWN_1V3_MORE := equiv-1v3 equiv-1v3-bad eco3-bench-1v1 eco3-slips budgets-1v3-check budgets-1v3-bad \
  bench-section-check-1v3 bench-section-check-1v3-bad targets-recovery-bad cell-classes-1v3 rebuild-check rebuild-check-bad

# Own checks of release 1.4: those of the layouts on its folder, then its equivalence, the lock change's tests on the
# RTL of 1.3, the slip run, the budgets of 1.3 that it keeps, the bench section, the targets of 1.2, the cell classes
# and the rebuild of 1.0 and 1.1
SIGNOFF_OWN_1V4 := flat-timing targets-check scan-shift-sim reset-xsim-netlist
SIGNOFF_OWN_1V4_MORE := equiv-1v4 equiv-1v4-bad eco4-bench-1v3 eco4-slips budgets-1v3-check budgets-1v3-bad \
  bench-section-check-1v4 bench-section-check-1v4-bad targets-recovery-bad cell-classes-1v4 rebuild-check rebuild-check-bad

.PHONY: signoff signoff-earlier signoff-products signoff-runs signoff-own signoff-own-eco signoff-own-eco2 signoff-own-1v2 \
  signoff-own-1v2-more signoff-own-1v3 signoff-own-1v3-more signoff-own-1v4 signoff-own-1v4-more signoff-1v2 signoff-1v3 \
  signoff-summary signoff-release signoff-release-eco2 \
  $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# Build every product, then run the configurations in the order of their reads, then the own checks, and judge them all
# Build the layouts one stage at a time, because two sessions of one level's views write the same constraint copy.
# Once they are built, up to SIGNOFF_PARALLEL runs go side by side; after a failed build the runs go one at a time.
# A failed run or check does not stop the others, so that the summary is complete.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.txt
	@echo "signoff: $(words $(SIGNOFF_RUN)) configurations on $(SIGNOFF_JOBS) cores each, logs in $(SIGNOFF_LOGS)"
	-@if $(MAKE) --no-print-directory -j1 -k signoff-products; then jobs=$(SIGNOFF_PARALLEL); else jobs=1; fi; \
	  echo "signoff: layout products built, up to $$jobs runs side by side"; \
	  $(MAKE) --no-print-directory -j$$jobs -k signoff-runs
	-@for group in $(SIGNOFF_OWN_GROUPS); do $(MAKE) --no-print-directory signoff-$$group; done
	@$(MAKE) --no-print-directory signoff-summary

# The earlier releases' seven configurations and their own checks, with logs of their own
signoff-earlier:
	@$(MAKE) --no-print-directory SIGNOFF_RUN="$(SIGNOFF_CONFIGS_EARLIER)" SIGNOFF_OWN_GROUPS="own own-eco own-eco2" \
	  SIGNOFF_LOGS=build/signoff_logs_earlier SIGNOFF_PRODUCTS_MORE= signoff

# The whole sign-off of release 1.2 as it was signed off
signoff-1v2:
	@$(MAKE) --no-print-directory SIGNOFF_RUN="$(SIGNOFF_CONFIGS_1V2)" SIGNOFF_OWN_GROUPS="own-1v2 own-1v2-more" \
	  SIGNOFF_LOGS=build/signoff_logs_1v2 signoff

# The whole sign-off of release 1.3 as it was signed off
signoff-1v3:
	@$(MAKE) --no-print-directory SIGNOFF_RUN="$(SIGNOFF_CONFIGS_1V3)" SIGNOFF_OWN_GROUPS="own-1v3 own-1v3-more" \
	  SIGNOFF_LOGS=build/signoff_logs_1v3 signoff

signoff-products: $(sort $(foreach config,$(SIGNOFF_RUN),$(SIGNOFF_READS_$(config))) $(SIGNOFF_PRODUCTS_MORE))

signoff-runs: $(foreach config,$(SIGNOFF_RUN),$(SIGNOFF_LOGS)/$(config).log)

# One whole run, with its figures recorded and its output and verdict in the log
define signoff_run
$(SIGNOFF_LOGS)/$(1).log: signoff/$(1).toml $(SIGNOFF_READS_$(1)) $(foreach run,$(SIGNOFF_AFTER_$(1)),$(SIGNOFF_LOGS)/$(run).log) FORCE
	@mkdir -p $$(@D)
	@echo "signoff: $(1) started on $(SIGNOFF_JOBS) cores, log in $$@"
	@start=$$$$(date +%s); \
	  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $$@.new | grep --line-buffered -E $(SIGNOFF_PROGRESS); \
	  status=$$$${PIPESTATUS[0]}; \
	  echo "signoff: $(1) exit $$$$status after $$$$(($$$$(date +%s) - start)) s" | tee -a $$@.new
	@mv -f $$@.new $$@
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run,$(config))))

# The release bars: every configuration again with --release, in the same order, after a whole sign-off
# It records nothing, so that its record check compares the figures that the whole sign-off recorded.
SIGNOFF_RELEASE_LOGS ?= build/signoff_release_logs
define signoff_release_run
$(SIGNOFF_RELEASE_LOGS)/$(1).log: signoff/$(1).toml $(foreach run,$(SIGNOFF_AFTER_$(1)),$(SIGNOFF_RELEASE_LOGS)/$(run).log) FORCE
	@mkdir -p $$(@D)
	@echo "signoff-release: $(1) started on $(SIGNOFF_JOBS) cores, log in $$@"
	@start=$$$$(date +%s); \
	  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release 2>&1 | tee $$@.new | grep --line-buffered -E $(SIGNOFF_PROGRESS); \
	  status=$$$${PIPESTATUS[0]}; \
	  echo "signoff-release: $(1) exit $$$$status after $$$$(($$$$(date +%s) - start)) s" | tee -a $$@.new
	@mv -f $$@.new $$@
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_release_run,$(config))))

# Configurations of the release pass
# A narrowed pass leaves the other configurations' release logs as they are, and runs none of them first.
SIGNOFF_RELEASE_CONFIGS ?= $(SIGNOFF_RUN)
SIGNOFF_RELEASE_SKIPPED = $(foreach config,$(filter-out $(SIGNOFF_RELEASE_CONFIGS),$(SIGNOFF_CONFIGS)),-o $(SIGNOFF_RELEASE_LOGS)/$(config).log)
SIGNOFF_RELEASE_CLEAN = $(if $(SIGNOFF_RELEASE_SKIPPED),$(foreach config,$(SIGNOFF_RELEASE_CONFIGS),$(SIGNOFF_RELEASE_LOGS)/$(config).log) \
  $(SIGNOFF_RELEASE_LOGS)/summary.txt,$(SIGNOFF_RELEASE_LOGS)/*.log $(SIGNOFF_RELEASE_LOGS)/*.txt)

# A verdict for each configuration; one with no verdict line counts as failed
signoff-release:
	@test -s $(SIGNOFF_LOGS)/summary.txt || { echo "signoff-release: no whole sign-off in $(SIGNOFF_LOGS) to follow"; exit 1; }
	@test -n "$(strip $(SIGNOFF_RELEASE_CONFIGS))" || { echo "signoff-release: SIGNOFF_RELEASE_CONFIGS names no configuration"; exit 1; }
	@for config in $(SIGNOFF_RELEASE_CONFIGS); do \
	  case " $(SIGNOFF_CONFIGS) " in *" $$config "*) ;; *) echo "signoff-release: $$config is not a configuration"; exit 1;; esac; \
	done
	@rm -f $(SIGNOFF_RELEASE_CLEAN)
	-@$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) -k $(SIGNOFF_RELEASE_SKIPPED) \
	  $(foreach config,$(SIGNOFF_RELEASE_CONFIGS),$(SIGNOFF_RELEASE_LOGS)/$(config).log)
	@{ echo "Release bars"; \
	  for config in $(SIGNOFF_RELEASE_CONFIGS); do \
	    verdict=$$(grep -hs '^SIGNOFF ' $(SIGNOFF_RELEASE_LOGS)/$$config.log | tail -n 1); \
	    printf '  %-22s %s\n' $$config "$${verdict:-no verdict in $(SIGNOFF_RELEASE_LOGS)/$$config.log}"; \
	  done; } | tee $(SIGNOFF_RELEASE_LOGS)/summary.txt
	@passed=$$(grep -cE '^  \S+ +SIGNOFF PASS' $(SIGNOFF_RELEASE_LOGS)/summary.txt); \
	  echo "signoff-release: $$passed of $(words $(SIGNOFF_RELEASE_CONFIGS)) configurations passed the release bars" | tee -a $(SIGNOFF_RELEASE_LOGS)/summary.txt; \
	  test $$passed -eq $(words $(SIGNOFF_RELEASE_CONFIGS))

# The release bars on the configurations of the step grace change alone, after a sign-off of the earlier releases
signoff-release-eco2:
	@$(MAKE) --no-print-directory signoff-release SIGNOFF_RELEASE_CONFIGS="dsk_lane_eco2 bowfell_dsk_eco2" \
	  SIGNOFF_LOGS=build/signoff_logs_earlier SIGNOFF_RELEASE_LOGS=build/signoff_release_logs_earlier

# One configuration alone, on the other runs' reports as they stand
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	@$(MAKE) --no-print-directory $(foreach config,$(filter-out $*,$(SIGNOFF_CONFIGS)),-o $(SIGNOFF_LOGS)/$(config).log) $(SIGNOFF_LOGS)/$*.log
	@grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$*.log | tail -n 1 | grep -q '^SIGNOFF PASS'

# Run each own check even after a failure, with its log and result kept for the summary
# Give the name of the own checks' list, the file of results and the variables of the checks' runs of make.
define own_checks
@mkdir -p $(SIGNOFF_LOGS)
@rm -f $(SIGNOFF_LOGS)/$(2)
@failed=0; for step in $($(1)); do \
  echo "$@: $$step started, log in $(SIGNOFF_LOGS)/$(basename $(2))_$$step.log"; \
  if $(MAKE) --no-print-directory $(3) $$step 2>&1 | tee $(SIGNOFF_LOGS)/$(basename $(2))_$$step.log; then result=passed; \
  else result=failed; failed=$$((failed + 1)); fi; \
  echo "$@: $$step $$result"; echo "$$step $$result" >> $(SIGNOFF_LOGS)/$(2); \
done; echo "$@: $$failed of $(words $($(1))) own checks failed"; test $$failed -eq 0
endef

signoff-own:
	$(call own_checks,SIGNOFF_OWN,own.txt,)

signoff-own-eco: $(ECO_LEVELS)/links.txt
	$(call own_checks,SIGNOFF_OWN_ECO,own_eco.txt,$(ECO_CHECK_VARIABLES))

signoff-own-eco2: $(ECO2_LEVELS)/links.txt
	$(call own_checks,SIGNOFF_OWN_ECO2,own_eco2.txt,$(ECO2_CHECK_VARIABLES))

signoff-own-1v2:
	$(call own_checks,SIGNOFF_OWN_1V2,own_1v2.txt,$(V12_CHECK_VARIABLES))

signoff-own-1v2-more:
	$(call own_checks,SIGNOFF_OWN_1V2_MORE,own_1v2_more.txt,)

signoff-own-1v3:
	$(call own_checks,SIGNOFF_OWN_1V3,own_1v3.txt,$(V13_CHECK_VARIABLES))

signoff-own-1v3-more:
	$(call own_checks,SIGNOFF_OWN_1V3_MORE,own_1v3_more.txt,)

signoff-own-1v4:
	$(call own_checks,SIGNOFF_OWN_1V4,own_1v4.txt,$(V14_CHECK_VARIABLES))

signoff-own-1v4-more:
	$(call own_checks,SIGNOFF_OWN_1V4_MORE,own_1v4_more.txt,)

# Verdict of every configuration and result of every own check
# A configuration with no verdict line, or a check with no result, counts as failed.
SIGNOFF_LIST_own := SIGNOFF_OWN
SIGNOFF_LIST_own-eco := SIGNOFF_OWN_ECO
SIGNOFF_LIST_own-eco2 := SIGNOFF_OWN_ECO2
SIGNOFF_LIST_own-1v2 := SIGNOFF_OWN_1V2
SIGNOFF_LIST_own-1v2-more := SIGNOFF_OWN_1V2_MORE
SIGNOFF_LIST_own-1v3 := SIGNOFF_OWN_1V3
SIGNOFF_LIST_own-1v3-more := SIGNOFF_OWN_1V3_MORE
SIGNOFF_LIST_own-1v4 := SIGNOFF_OWN_1V4
SIGNOFF_LIST_own-1v4-more := SIGNOFF_OWN_1V4_MORE
SIGNOFF_FILE_own := own.txt
SIGNOFF_FILE_own-eco := own_eco.txt
SIGNOFF_FILE_own-eco2 := own_eco2.txt
SIGNOFF_FILE_own-1v2 := own_1v2.txt
SIGNOFF_FILE_own-1v2-more := own_1v2_more.txt
SIGNOFF_FILE_own-1v3 := own_1v3.txt
SIGNOFF_FILE_own-1v3-more := own_1v3_more.txt
SIGNOFF_FILE_own-1v4 := own_1v4.txt
SIGNOFF_FILE_own-1v4-more := own_1v4_more.txt
SIGNOFF_LABEL_own := base
SIGNOFF_LABEL_own-eco := with the change
SIGNOFF_LABEL_own-eco2 := with step grace
SIGNOFF_LABEL_own-1v2 := release 1.2 layouts
SIGNOFF_LABEL_own-1v2-more := release 1.2
SIGNOFF_LABEL_own-1v3 := release 1.3 layouts
SIGNOFF_LABEL_own-1v3-more := release 1.3
SIGNOFF_LABEL_own-1v4 := release 1.4 layouts
SIGNOFF_LABEL_own-1v4-more := release 1.4
SIGNOFF_OWN_TOTAL = $(words $(foreach group,$(SIGNOFF_OWN_GROUPS),$($(SIGNOFF_LIST_$(group)))))

signoff-summary:
	@{ echo "Sign-off summary"; \
	  for config in $(SIGNOFF_RUN); do \
	    verdict=$$(grep -hs '^SIGNOFF ' $(SIGNOFF_LOGS)/$$config.log | tail -n 1); \
	    printf '  %-24s %s\n' $$config "$${verdict:-not run, no verdict in $(SIGNOFF_LOGS)/$$config.log}"; \
	  done; \
	  $(foreach group,$(SIGNOFF_OWN_GROUPS),for step in $($(SIGNOFF_LIST_$(group))); do \
	    result=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(SIGNOFF_LOGS)/$(SIGNOFF_FILE_$(group)) 2>/dev/null | tail -n 1); \
	    printf '  %-24s %s\n' $$step "$${result:-not run} ($(SIGNOFF_LABEL_$(group)))"; \
	  done;) \
	} | tee $(SIGNOFF_LOGS)/summary.txt
	@passed=$$(grep -cE '^  \S+ +(SIGNOFF PASS |passed )' $(SIGNOFF_LOGS)/summary.txt); \
	  total=$$(($(words $(SIGNOFF_RUN)) + $(SIGNOFF_OWN_TOTAL))); \
	  echo "signoff: $$passed of $$total configurations and own checks passed" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	  test $$passed -eq $$total

# Bench description of the changed lane partition
# Take the lane's own description, with the changed design's files and runs. A file that the base design lacks belongs to the lane.
ECO_DESIGN ?= eco/design_eco.json
ECO_LANE_DESIGN := def name: split("/") | last; \
  $$changed[0] as $$top | ([.files[] | name] + ([$$top.files[] | name] - [$$base[0].files[] | name])) as $$names \
  | [$$top.files[] | select(name as $$file | any($$names[]; . == $$file))] as $$files \
  | [$$top.macros[] | select(.model)] as $$memories \
  | .files = $$files \
  | .bench = .bench + ($$top.bench | {top, inc, data, seconds, plusargs}) \
    + {files: ([$$top.files[] | select(. as $$file | any($$files[]; . == $$file) | not)] + $$top.bench.files \
      + [$$memories[] | select(.name == "fakeram_256x128") | .model[]])} \
  | .macros = $$memories \
  | .model = $$top.model

build/eco/designs/dsk_lane_eco.json: designs/dsk_lane.json design.json $(ECO_DESIGN) flow/signoff.mk
	@mkdir -p $(@D)
	@jq --slurpfile base design.json --slurpfile changed $(ECO_DESIGN) '$(ECO_LANE_DESIGN)' $< > $@.new
	@mv -f $@.new $@
	@echo "signoff: $@ written, $$(jq '.files | length' $@) design files and $$(jq '.bench.plusargs | length' $@) runs"

# Bench description of the lane partition with step grace, by the same rule
build/eco2/designs/dsk_lane_eco2.json: designs/dsk_lane.json design.json eco/design_eco2.json flow/signoff.mk
	@mkdir -p $(@D)
	@jq --slurpfile base design.json --slurpfile changed eco/design_eco2.json '$(ECO_LANE_DESIGN)' $< > $@.new
	@mv -f $@.new $@
	@echo "signoff: $@ written, $$(jq '.files | length' $@) design files and $$(jq '.bench.plusargs | length' $@) runs"
