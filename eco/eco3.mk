# Release 1.3 repair

ECO3_PATCH := eco/rtl3.patch
ECO3_DIR := build/eco3
ECO3_RTL = $(patsubst rtl/%,$(ECO3_DIR)/rtl/%,$(RTL))
ECO3_SYNTH := build/eco3_synth
ECO3_LEVELS := dsk_lane dsk_skew bowfell_dsk

.PHONY: eco3-rtl synth-eco3 $(addprefix synth-eco3-,$(ECO3_LEVELS))

# Patched copy stamp
$(ECO3_DIR)/rtl.hash: $(ECO2_DIR)/rtl.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO3_PATCH) $(ECO2_RTL))

# Copy the RTL of release 1.1 and apply the third patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO3_DIR)/rtl.applied: $(ECO3_DIR)/rtl.hash
	@rm -f $@
	@rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/stage
	@mkdir -p $(ECO3_DIR)/stage/rtl
	@cp -p $(ECO2_RTL) $(ECO3_DIR)/stage/rtl/
	@echo "eco3-rtl: applying $(ECO3_PATCH) to a copy of $(ECO2_DIR)/rtl"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO3_DIR)/stage < $(ECO3_PATCH) > $(ECO3_DIR)/patch.log 2>&1; then \
	  cat $(ECO3_DIR)/patch.log; rm -rf $(ECO3_DIR)/stage; echo "eco3-rtl: MISS $(ECO3_PATCH) does not apply cleanly to $(ECO2_DIR)/rtl"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO3_DIR)/patch.log; then \
	  cat $(ECO3_DIR)/patch.log; rm -rf $(ECO3_DIR)/stage; echo "eco3-rtl: MISS $(ECO3_PATCH) does not apply cleanly to $(ECO2_DIR)/rtl"; exit 1; fi
	@sed 's/^/eco3-rtl: /' $(ECO3_DIR)/patch.log
	@mv $(ECO3_DIR)/stage/rtl $(ECO3_DIR)/rtl
	@rm -rf $(ECO3_DIR)/stage
	@cd $(ECO3_DIR)/rtl && sha256sum $(notdir $(RTL)) > ../rtl.applied
	@echo "eco3-rtl: patched RTL in $(ECO3_DIR)/rtl, rtl/ and the earlier copies left as they are"

eco3-rtl: $(ECO3_DIR)/rtl.applied
	@echo "eco3-rtl: $$(wc -l < $<) RTL files in $(ECO3_DIR)/rtl with all three patches applied"

# Synthesis stamp of one level of release 1.3
$(ECO3_SYNTH)/%/synth.hash: $(ECO3_DIR)/rtl.applied FORCE
	$(call stamp,$(SYNTH_VERSION) slvt=$(SLVT_LIMIT),tools/synth.tcl constraints/$*.func.sdc $(ECO3_RTL))

# Synthesize one level of release 1.3 with the script and constraints of the base
# A netlist equal byte for byte to the one before keeps its date, as in the other levels.
$(ECO3_SYNTH)/%/synth.v: $(ECO3_SYNTH)/%/synth.hash
	@echo "synth: $* of release 1.3 started on $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@rm -f $@.prev; if [ -f $@ ]; then cp -p $@ $@.prev; fi
	@$(SYNTH) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) constraints/$*.func.sdc $(SLVT_LIMIT) flat $(ECO3_RTL) 2>&1 \
	  | tee $(@D)/synth.log | grep --line-buffered -E '^synth:|ERROR|FLOW-04[012]'
	@if [ -f $@.prev ] && cmp -s $@ $@.prev; then \
	  touch -r $@.prev $@ $(@D)/synth.hash; \
	  echo "synth: $* of release 1.3, netlist unchanged, later stages kept"; fi
	@rm -f $@.prev
	@echo "synth: $* of release 1.3 done"

# Files that the synthesis run writes beside its netlist
$(foreach level,$(ECO3_LEVELS),$(eval $(ECO3_SYNTH)/$(level)/synth_liberty.txt $(ECO3_SYNTH)/$(level)/synth_vt.txt: \
  $(ECO3_SYNTH)/$(level)/synth.v ; @test -f $$@ || { echo "synth: MISS $$@ was not written beside $$<"; exit 1; }))

# Synthesize every level one after another, because each takes all its threads
.NOTPARALLEL: synth-eco3
synth-eco3: $(addprefix synth-eco3-,$(ECO3_LEVELS))
	@cat $(foreach level,$(ECO3_LEVELS),$(ECO3_SYNTH)/$(level)/synth_vt.txt) | awk 'NR == 1 || !/^level/'

$(addprefix synth-eco3-,$(ECO3_LEVELS)): synth-eco3-%: $(ECO3_SYNTH)/%/synth.v
	@sed -n 2p $(ECO3_SYNTH)/$*/synth_vt.txt
