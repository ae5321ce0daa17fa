# Step grace change

ECO2_PATCH := eco/rtl2.patch
ECO2_DIR := build/eco2
ECO2_RTL = $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(RTL))
ECO2_LANE := build/dsk_lane_eco2

.PHONY: eco2-rtl synth-dsk_lane_eco2

# Patched copy stamp
$(ECO2_DIR)/rtl.hash: $(ECO_DIR)/rtl.applied FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO2_PATCH) $(ECO_RTL))

# Copy the RTL with the parity change and apply the second patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO2_DIR)/rtl.applied: $(ECO2_DIR)/rtl.hash
	@rm -f $@
	@rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/stage
	@mkdir -p $(ECO2_DIR)/stage/rtl
	@cp -p $(ECO_RTL) $(ECO2_DIR)/stage/rtl/
	@echo "eco2-rtl: applying $(ECO2_PATCH) to a copy of $(ECO_DIR)/rtl"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_DIR)/stage < $(ECO2_PATCH) > $(ECO2_DIR)/patch.log 2>&1; then \
	  cat $(ECO2_DIR)/patch.log; rm -rf $(ECO2_DIR)/stage; echo "eco2-rtl: MISS $(ECO2_PATCH) does not apply cleanly to $(ECO_DIR)/rtl"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO2_DIR)/patch.log; then \
	  cat $(ECO2_DIR)/patch.log; rm -rf $(ECO2_DIR)/stage; echo "eco2-rtl: MISS $(ECO2_PATCH) does not apply cleanly to $(ECO_DIR)/rtl"; exit 1; fi
	@sed 's/^/eco2-rtl: /' $(ECO2_DIR)/patch.log
	@mv $(ECO2_DIR)/stage/rtl $(ECO2_DIR)/rtl
	@rm -rf $(ECO2_DIR)/stage
	@cd $(ECO2_DIR)/rtl && sha256sum $(notdir $(RTL)) > ../rtl.applied
	@echo "eco2-rtl: patched RTL in $(ECO2_DIR)/rtl, rtl/ and $(ECO_DIR)/rtl left as they are"

eco2-rtl: $(ECO2_DIR)/rtl.applied
	@echo "eco2-rtl: $$(wc -l < $<) RTL files in $(ECO2_DIR)/rtl with both patches applied"

# Synthesis stamp of the lane partition with step grace
$(ECO2_LANE)/synth.hash: $(ECO2_DIR)/rtl.applied FORCE
	$(call stamp,$(SYNTH_VERSION) slvt=$(SLVT_LIMIT),tools/synth.tcl constraints/dsk_lane.func.sdc $(ECO2_RTL))

# Synthesize the lane partition with step grace
# A netlist equal byte for byte to the one before keeps its date, as in the other levels.
$(ECO2_LANE)/synth.v: $(ECO2_LANE)/synth.hash
	@echo "synth: dsk_lane with step grace started on $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@rm -f $@.prev; if [ -f $@ ]; then cp -p $@ $@.prev; fi
	@$(SYNTH) tools/synth.tcl dsk_lane $(@D) $(SYNTH_THREADS) constraints/dsk_lane.func.sdc $(SLVT_LIMIT) flat $(ECO2_RTL) 2>&1 \
	  | tee $(@D)/synth.log | grep --line-buffered -E '^synth:|ERROR|FLOW-04[012]'
	@if [ -f $@.prev ] && cmp -s $@ $@.prev; then \
	  touch -r $@.prev $@ $(@D)/synth.hash; \
	  echo "synth: dsk_lane with step grace, netlist unchanged, later stages kept"; fi
	@rm -f $@.prev
	@echo "synth: dsk_lane with step grace done"

# Files that the synthesis run writes beside its netlist
$(ECO2_LANE)/synth_liberty.txt $(ECO2_LANE)/synth_vt.txt: $(ECO2_LANE)/synth.v
	@test -f $@ || { echo "synth: MISS $@ was not written beside $<"; exit 1; }

# Show the cell counts beside those of the frozen and the parity-changed lane partitions
synth-dsk_lane_eco2: $(ECO2_LANE)/synth.v
	@echo "synth: cells of the frozen lane partition, the one with the parity change and the one with step grace"
	@for level in dsk_lane dsk_lane_eco; do \
	  if [ -f build/$$level/synth_vt.txt ]; then sed -n 2p build/$$level/synth_vt.txt | sed "s/^dsk_lane/$$level/"; \
	  else echo "synth: no build/$$level/synth_vt.txt to compare with"; fi; done
	@sed -n 2p $(ECO2_LANE)/synth_vt.txt | sed 's/^dsk_lane/dsk_lane_eco2/'
