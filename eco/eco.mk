# FIFO parity change

ECO_PATCH := eco/rtl.patch
ECO_DIR := build/eco
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_LANE := build/dsk_lane_eco

.PHONY: eco-rtl synth-dsk_lane_eco

# Patched copy stamp
$(ECO_DIR)/rtl.hash: FORCE
	$(call stamp,patch -p1 --fuzz=0,$(ECO_PATCH) $(RTL))

# Copy the frozen RTL and apply the patch
# Allow no fuzz, so that a hunk whose context has changed fails instead of landing in the wrong place.
$(ECO_DIR)/rtl.applied: $(ECO_DIR)/rtl.hash
	@rm -f $@
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/stage
	@mkdir -p $(ECO_DIR)/stage/rtl
	@cp -p $(RTL) $(ECO_DIR)/stage/rtl/
	@echo "eco-rtl: applying $(ECO_PATCH) to a copy of rtl/"
	@if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_DIR)/stage < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1; then \
	  cat $(ECO_DIR)/patch.log; rm -rf $(ECO_DIR)/stage; echo "eco-rtl: MISS $(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; fi
	@if grep -qE 'FAILED|fuzz|[Rr]eversed|malformed|[Oo]nly garbage' $(ECO_DIR)/patch.log; then \
	  cat $(ECO_DIR)/patch.log; rm -rf $(ECO_DIR)/stage; echo "eco-rtl: MISS $(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; fi
	@sed 's/^/eco-rtl: /' $(ECO_DIR)/patch.log
	@mv $(ECO_DIR)/stage/rtl $(ECO_DIR)/rtl
	@rm -rf $(ECO_DIR)/stage
	@cd $(ECO_DIR)/rtl && sha256sum $(notdir $(RTL)) > ../rtl.applied
	@echo "eco-rtl: patched RTL in $(ECO_DIR)/rtl, rtl/ left as it is"

eco-rtl: $(ECO_DIR)/rtl.applied
	@echo "eco-rtl: $$(wc -l < $<) RTL files in $(ECO_DIR)/rtl with the patch applied"

# Synthesis stamp of the patched lane partition
$(ECO_LANE)/synth.hash: $(ECO_DIR)/rtl.applied FORCE
	$(call stamp,$(SYNTH_VERSION) slvt=$(SLVT_LIMIT),tools/synth.tcl constraints/dsk_lane.func.sdc $(ECO_RTL))

# Synthesize the patched lane partition
# A netlist equal byte for byte to the one before keeps its date, as in the other levels.
$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.hash
	@echo "synth: dsk_lane with the parity change started on $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@rm -f $@.prev; if [ -f $@ ]; then cp -p $@ $@.prev; fi
	@$(SYNTH) tools/synth.tcl dsk_lane $(@D) $(SYNTH_THREADS) constraints/dsk_lane.func.sdc $(SLVT_LIMIT) flat $(ECO_RTL) 2>&1 \
	  | tee $(@D)/synth.log | grep --line-buffered -E '^synth:|ERROR|FLOW-04[012]'
	@if [ -f $@.prev ] && cmp -s $@ $@.prev; then \
	  touch -r $@.prev $@ $(@D)/synth.hash; \
	  echo "synth: dsk_lane with the parity change, netlist unchanged, later stages kept"; fi
	@rm -f $@.prev
	@echo "synth: dsk_lane with the parity change done"

# Show the cell counts beside those of the frozen lane partition
synth-dsk_lane_eco: $(ECO_LANE)/synth.v
	@echo "synth: cells of the frozen lane partition and of the patched one"
	@if [ -f build/dsk_lane/synth_vt.txt ]; then sed -n 2p build/dsk_lane/synth_vt.txt; \
	  else echo "synth: no build/dsk_lane/synth_vt.txt to compare with"; fi
	@sed -n 2p $(ECO_LANE)/synth_vt.txt | sed 's/^dsk_lane/dsk_lane_eco/'
