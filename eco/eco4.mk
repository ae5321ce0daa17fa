# Release 1.4 lock change

ECO4_PATCH := eco/rtl4.patch
ECO4_DIR := build/eco4
ECO4_RTL = $(patsubst rtl/%,$(ECO4_DIR)/rtl/%,$(RTL))
ECO4_SYNTH := build/eco4_synth
ECO4_LEVELS := dsk_lane dsk_skew bowfell_dsk

.PHONY: eco4-rtl synth-eco4 $(addprefix synth-eco4-,$(ECO4_LEVELS))

# Patched copy stamp
$(ECO4_DIR)/rtl.hash: $(ECO3_DIR)/rtl.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO4_PATCH) $(ECO3_RTL))

# Copy the RTL of release 1.3 and apply the fourth patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO4_DIR)/rtl.applied: $(ECO4_DIR)/rtl.hash
	@rm -f $@
	@rm -rf $(ECO4_DIR)/rtl $(ECO4_DIR)/stage
	@mkdir -p $(ECO4_DIR)/stage/rtl
	@cp -p $(ECO3_RTL) $(ECO4_DIR)/stage/rtl/
	@echo "eco4-rtl: applying $(ECO4_PATCH) to a copy of $(ECO3_DIR)/rtl"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO4_DIR)/stage < $(ECO4_PATCH) > $(ECO4_DIR)/patch.log 2>&1; then \
	  cat $(ECO4_DIR)/patch.log; rm -rf $(ECO4_DIR)/stage; echo "eco4-rtl: MISS $(ECO4_PATCH) does not apply cleanly to $(ECO3_DIR)/rtl"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO4_DIR)/patch.log; then \
	  cat $(ECO4_DIR)/patch.log; rm -rf $(ECO4_DIR)/stage; echo "eco4-rtl: MISS $(ECO4_PATCH) does not apply cleanly to $(ECO3_DIR)/rtl"; exit 1; fi
	@sed 's/^/eco4-rtl: /' $(ECO4_DIR)/patch.log
	@mv $(ECO4_DIR)/stage/rtl $(ECO4_DIR)/rtl
	@rm -rf $(ECO4_DIR)/stage
	@cd $(ECO4_DIR)/rtl && sha256sum $(notdir $(RTL)) > ../rtl.applied
	@echo "eco4-rtl: patched RTL in $(ECO4_DIR)/rtl, rtl/ and the earlier copies left as they are"

eco4-rtl: $(ECO4_DIR)/rtl.applied
	@echo "eco4-rtl: $$(wc -l < $<) RTL files in $(ECO4_DIR)/rtl with all four patches applied"

# Synthesis stamp of one level of release 1.4
$(ECO4_SYNTH)/%/synth.hash: $(ECO4_DIR)/rtl.applied FORCE
	$(call stamp,$(SYNTH_VERSION) slvt=$(SLVT_LIMIT),tools/synth.tcl constraints/$*.func.sdc $(ECO4_RTL))

# Synthesize one level of release 1.4 with the script and constraints of the base
# A netlist equal byte for byte to the one before keeps its date, as in the other levels.
$(ECO4_SYNTH)/%/synth.v: $(ECO4_SYNTH)/%/synth.hash
	@echo "synth: $* of release 1.4 started on $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@rm -f $@.prev; if [ -f $@ ]; then cp -p $@ $@.prev; fi
	@$(SYNTH) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) constraints/$*.func.sdc $(SLVT_LIMIT) flat $(ECO4_RTL) 2>&1 \
	  | tee $(@D)/synth.log | grep --line-buffered -E '^synth:|ERROR|FLOW-04[012]'
	@if [ -f $@.prev ] && cmp -s $@ $@.prev; then \
	  touch -r $@.prev $@ $(@D)/synth.hash; \
	  echo "synth: $* of release 1.4, netlist unchanged, later stages kept"; fi
	@rm -f $@.prev
	@echo "synth: $* of release 1.4 done"

# Files that the synthesis run writes beside its netlist
$(foreach level,$(ECO4_LEVELS),$(eval $(ECO4_SYNTH)/$(level)/synth_liberty.txt $(ECO4_SYNTH)/$(level)/synth_vt.txt: \
  $(ECO4_SYNTH)/$(level)/synth.v ; @test -f $$@ || { echo "synth: MISS $$@ was not written beside $$<"; exit 1; }))

# Synthesize every level one after another, because each takes all its threads
.NOTPARALLEL: synth-eco4
synth-eco4: $(addprefix synth-eco4-,$(ECO4_LEVELS))
	@cat $(foreach level,$(ECO4_LEVELS),$(ECO4_SYNTH)/$(level)/synth_vt.txt) | awk 'NR == 1 || !/^level/'

$(addprefix synth-eco4-,$(ECO4_LEVELS)): synth-eco4-%: $(ECO4_SYNTH)/%/synth.v
	@sed -n 2p $(ECO4_SYNTH)/$*/synth_vt.txt
