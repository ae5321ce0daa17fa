# Bounded check of top mutant 30 against the original lane partition

# The miter compares the ports and the SRAM pins from cycle 3, the first after the partition's own reset,
# and every flop once rst_n has been high for seven cycles. Ten cycles are enough. With rst_n low in cycle 0
# alone, cycle 3 holds the pair of reset states with every value of the reset stages, and the extra check
# leaves the delay line four edges after the last reset edge, so all flops must agree by cycle 9. Equal flops
# stay equal until the next reset, which brings back the pair of cycle 3, so a pass covers every run.
MUTANT30 ?= build/mutant30
MUTANT30_DEPTH ?= 10
MUTANT30_RTL_DIR ?= rtl
MUTANT30_SLANG ?=
MUTANT30_RTL = $(MUTANT30_RTL_DIR)/dsk_pkg.sv $(filter-out $(MUTANT30_RTL_DIR)/dsk_pkg.sv,$(sort $(wildcard $(MUTANT30_RTL_DIR)/*.sv)))

.PHONY: mutant30-bmc mutant30-bmc-bad mutant30-bmc-port-bad

# Copy the RTL, patch it, build the miter and check it
# $(1) names the copy, $(2) the patch
define mutant30_bmc
	@rm -rf $(MUTANT30)/$(1)
	@mkdir -p $(MUTANT30)/$(1)/rtl $(MUTANT30)/$(1)/bmc
	@cp $(MUTANT30_RTL) $(MUTANT30)/$(1)/rtl/
	@patch --quiet -d $(MUTANT30)/$(1)/rtl -p0 < $(2)
	@echo "mutant30: $(1) made from $(2)"
	@printf '%s\n' \
	  'read_verilog -lib $(abspath tests/cases/mutant30_fakeram.v)' \
	  'read_slang --top dsk_lane $(MUTANT30_SLANG) $(abspath $(MUTANT30_RTL))' \
	  'script $(abspath tests/cases/mutant30_miter_gold.ys)' \
	  'read_verilog -lib $(abspath tests/cases/mutant30_fakeram.v)' \
	  'read_slang --top dsk_lane $(MUTANT30_SLANG) $(abspath $(addprefix $(MUTANT30)/$(1)/rtl/,$(notdir $(MUTANT30_RTL))))' \
	  'script $(abspath tests/cases/mutant30_miter_gate.ys)' > $(MUTANT30)/$(1)/bmc/miter.ys
	@echo "mutant30: miter of the original and the $(1) lane partition"
	@cd $(MUTANT30)/$(1)/bmc && yosys -q miter.ys > miter.log 2>&1
	@python3 tests/cases/mutant30_check.py $(MUTANT30)/$(1)/bmc/miter_ports.v $(MUTANT30)/$(1)/bmc/check.v
	@sed 's/@DEPTH@/$(MUTANT30_DEPTH)/' tests/cases/mutant30.sby > $(MUTANT30)/$(1)/bmc/check.sby
	@echo "mutant30: bounded check of $(1) to depth $(MUTANT30_DEPTH), log in $(MUTANT30)/$(1)/bmc/sby.log"
	@cd $(MUTANT30)/$(1)/bmc && sby -f check.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'DONE|summary' sby.log | tail -n 3; echo "mutant30: $(1) bounded check exit $$status"; test $$status -eq 0
endef

mutant30-bmc:
	$(call mutant30_bmc,mutant,tests/cases/mutant30.patch)

# The check must fail on a mutant that changes a port, here ev_marker set at reset
mutant30-bmc-port-bad:
	$(call mutant30_bmc,port_bad,tests/cases/mutant30_port_bad.patch)

mutant30-bmc-bad:
	@if $(MAKE) --no-print-directory -f tests/cases/mutant30_bmc.mk mutant30-bmc-port-bad; then \
	  echo "mutant30: MISS the bounded check passed a mutant that changes ev_marker"; exit 1; \
	else echo "mutant30: the bounded check fails on the port mutant, as it must"; fi

# Unbounded sequential equivalence of the two lane partitions with ABC's dsec, from an all-zero start
# Both sides start in the same state, and every input, rst_n and the SRAM's read data included, is free in every
# cycle, so a proof covers every run that begins with a reset. The equivalence tool left this undecided; dsec
# stands in as a second attempt and passes only on "Networks are equivalent".
MUTANT30_DSEC_WALL ?= 1200
define mutant30_aiger
	@printf '%s\n' \
	  'read_verilog -lib $(abspath tests/cases/mutant30_fakeram.v)' \
	  'read_slang --top dsk_lane $(abspath $(addprefix $(2),$(MUTANT30_RTL)))' \
	  'hierarchy -top dsk_lane' 'proc' 'flatten' 'opt_clean' 'expose -evert t:fakeram_256x64' 'opt_clean' \
	  'async2sync' 'setundef -zero -undriven' 'opt -full' 'techmap' 'dffunmap' 'techmap' 'setundef -zero -init' \
	  'opt_clean' 'aigmap' 'opt_clean' 'write_aiger -zinit -map $(1).map $(1).aig' > $(MUTANT30)/$(3)/dsec/$(1).ys
	@cd $(MUTANT30)/$(3)/dsec && yosys -q -l $(1).log $(1).ys > /dev/null
endef

define mutant30_dsec
	@rm -rf $(MUTANT30)/$(1)
	@mkdir -p $(MUTANT30)/$(1)/rtl $(MUTANT30)/$(1)/dsec
	@cp $(MUTANT30_RTL) $(MUTANT30)/$(1)/rtl/
	@patch --quiet -d $(MUTANT30)/$(1)/rtl -p0 < $(2)
	@echo "mutant30: $(1) made from $(2), AIGER of both lane partitions"
	$(call mutant30_aiger,gold,,$(1))
	$(call mutant30_aiger,gate,$(MUTANT30)/$(1)/,$(1))
	@cd $(MUTANT30)/$(1)/dsec && grep -E '^(input|output)' gold.map > gold.ports && grep -E '^(input|output)' gate.map > gate.ports \
	  && cmp -s gold.ports gate.ports || { echo "mutant30: the two AIGER files differ in their ports"; exit 1; }
	@echo "mutant30: dsec of $(1), at most $(MUTANT30_DSEC_WALL) s, log in $(MUTANT30)/$(1)/dsec/dsec.log"
	@cd $(MUTANT30)/$(1)/dsec && timeout $(MUTANT30_DSEC_WALL) yosys-abc -c "dsec -v gold.aig gate.aig" > dsec.log 2>&1; \
	  echo "mutant30: dsec exit $$?"; grep -E '^Networks are' dsec.log || echo "mutant30: no verdict in dsec.log"
endef

.PHONY: mutant30-dsec mutant30-dsec-bad
mutant30-dsec:
	$(call mutant30_dsec,dsec_mutant,tests/cases/mutant30.patch)
	@grep -q '^Networks are equivalent' $(MUTANT30)/dsec_mutant/dsec/dsec.log

# The same check must find the port mutant different
mutant30-dsec-bad:
	$(call mutant30_dsec,dsec_port_bad,tests/cases/mutant30_port_bad.patch)
	@if grep -q '^Networks are NOT EQUIVALENT' $(MUTANT30)/dsec_port_bad/dsec/dsec.log; then \
	  echo "mutant30: dsec finds the port mutant different, as it must"; \
	else echo "mutant30: MISS dsec did not find the port mutant different"; exit 1; fi

# Top mutant 31 of release 1.1 makes the same change in the lane partition of 1.1, whose lock and search RTL neither
# patch touches, so the same bounded check runs on the twice-patched copy. The reader leaves out the step grace assertion
# of that copy, whose form it does not take.
.PHONY: mutant31-bmc
mutant31-bmc: eco2-rtl
	@$(MAKE) --no-print-directory mutant30-bmc MUTANT30_RTL_DIR=build/eco2/rtl MUTANT30=build/mutant31 MUTANT30_SLANG=--ignore-assertions
