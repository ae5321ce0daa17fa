# Scan shift and reset simulations in poppy

SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIM_NETLIST_BUILD ?= build
PYTHON ?= python3
SIM_COMMA := ,

SCANSIM := build/scansim
XSIM := build/xsim
SIM_LEVELS := dsk_lane dsk_skew bowfell_dsk
SIM_NETLISTS := $(foreach level,$(SIM_LEVELS),$(SIM_NETLIST_BUILD)/$(level)/6_final.v)
SIM_CHAIN_LISTS := $(foreach level,$(SIM_LEVELS),$(SIM_NETLIST_BUILD)/$(level)/4_scan_chains.txt)
SIM_MEMORIES := tb/dsk_tb_pkg.sv tb/fakeram_256x64.sv tb/fakeram_256x128.sv
SIM_UNKNOWN_MEMORIES := tb/xreset/unknown_ram_256x64.sv tb/xreset/unknown_ram_256x128.sv

# Cell models: the kit's files for the regular threshold, renamed copies for the low and super-low ones
SIM_CELL_DIR = $(SIM_PLATFORM)/verilog/stdcell
SIM_KIT_CELLS = $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_CELLS = $(SIM_KIT_CELLS) $(SIM_CELL_DIR)/empty.v $(SCANSIM)/cells/asap7_L.v $(SCANSIM)/cells/asap7_SL.v
SIM_CLOCK_GATE = $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Options of the four-state runs: cells without delays or timing checks
SIM_OPTIONS := --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_CELL_OPTIONS := $(SIM_OPTIONS) -nospecify +notimingchecks

# Lines of a bench's log shown while it runs
SIM_PROGRESS := '^(scan|xreset|MISS)|ERROR|[Ee]rror'

# Run one bench on a file list, with the log in $(2) and the exit code on its last line
define sim_bench
@echo "$(1): started on $(SIM_THREADS) threads, log in $(2)"
@start=$$(date +%s); \
  $(SIM) -f $(3) --top $(4) $(5) 2>&1 | tee $(2) | grep --line-buffered -E $(SIM_PROGRESS); \
  status=$${PIPESTATUS[0]}; echo "exit $$status" >> $(2); \
  echo "$(1): simulator exit $$status after $$(($$(date +%s) - start)) s"
endef

# Fail unless a log ends in exit 0 with the closing line given
define sim_pass
@grep -qx 'exit 0' $(2) || { echo "$(1): MISS the simulator exited with $$(tail -n 1 $(2))"; exit 1; }
@grep -qx '$(3)' $(2) || { echo "$(1): MISS no line '$(3)' in $(2)"; exit 1; }
endef

.PHONY: scan-shift-sim scan-shift-sim-bad reset-xsim reset-xsim-bad reset-xsim-netlist sim-netlists

# Routed netlists and chain lists, which these rules read and never rebuild
sim-netlists:
	@for file in $(SIM_NETLISTS) $(SIM_CHAIN_LISTS); do \
	  test -s $$file || { echo "sim: MISS no $$file, the routed layouts must be built first"; exit 1; }; \
	done
	@echo "sim: routed netlists and chain lists of $(SIM_LEVELS) found"

# Cell models of the other thresholds, renamed from the kit's regular ones
$(SCANSIM)/cells/asap7_%.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	@{ echo "// ASAP7 models of the $* threshold, renamed from the kit's regular ones by tools/sim.mk"; \
	  sed -e 's/_ASAP7_75t_R\([ (;]\)/_ASAP7_75t_$*\1/g' $(SIM_KIT_CELLS); } > $@
	@echo "sim: $$(grep -c '^module' $@) cell models written for the $* threshold"

# Scan shift through every chain of the routed top
scan-shift-sim: sim-netlists $(SCANSIM)/cells/asap7_L.v $(SCANSIM)/cells/asap7_SL.v
	@$(PYTHON) scripts/scan_chains.py --build $(SIM_NETLIST_BUILD) --out $(SCANSIM)/scan_chains.svh --table $(SCANSIM)/scan_chains.txt
	@printf '%s\n' -I$(SCANSIM) $(SIM_CELLS) $(SIM_MEMORIES) $(SIM_NETLISTS) tb/scan/scan_shift_tb.sv > $(SCANSIM)/files.f
	$(call sim_bench,scan-shift-sim,$(SCANSIM)/scan_shift.log,$(SCANSIM)/files.f,scan_shift_tb,$(SIM_CELL_OPTIONS))
	$(call sim_pass,scan-shift-sim,$(SCANSIM)/scan_shift.log,scan: 23 passed$(SIM_COMMA) 0 failed)
	@echo "scan-shift-sim: every chain shifts with its listed length and polarity"

# The shift check must fail on netlists with broken chains and name each broken chain
scan-shift-sim-bad: sim-netlists $(SCANSIM)/cells/asap7_L.v $(SCANSIM)/cells/asap7_SL.v
	@$(PYTHON) scripts/scan_chains.py --build $(SIM_NETLIST_BUILD) --out $(SCANSIM)/scan_chains.svh --table $(SCANSIM)/scan_chains.txt
	@$(PYTHON) tests/cases/scan_break.py --build $(SIM_NETLIST_BUILD) --out $(SCANSIM)/bad
	@printf '%s\n' -I$(SCANSIM) $(SIM_CELLS) $(SIM_MEMORIES) $(addprefix $(SCANSIM)/bad/,$(addsuffix .v,$(SIM_LEVELS))) \
	  tb/scan/scan_shift_tb.sv > $(SCANSIM)/bad/files.f
	$(call sim_bench,scan-shift-sim-bad,$(SCANSIM)/bad/scan_shift.log,$(SCANSIM)/bad/files.f,scan_shift_tb,$(SIM_CELL_OPTIONS))
	@! grep -qx 'exit 0' $(SCANSIM)/bad/scan_shift.log || { echo "scan-shift-sim-bad: MISS the check passed the broken netlists"; exit 1; }
	@while read -r chain reason; do \
	  grep -qE "^MISS scan chain $$chain \(.*\) (.* )?$$reason" $(SCANSIM)/bad/scan_shift.log \
	    || { echo "scan-shift-sim-bad: MISS chain $$chain not named with '$$reason'"; exit 1; }; \
	done < $(SCANSIM)/bad/expected_misses.txt
	@misses=$$(wc -l < $(SCANSIM)/bad/expected_misses.txt); \
	  grep -qx "scan: $$((23 - misses)) passed, $$misses failed" $(SCANSIM)/bad/scan_shift.log \
	    || { echo "scan-shift-sim-bad: MISS the other chains did not all pass"; exit 1; }
	@echo "scan-shift-sim-bad: the check failed the broken netlists on every broken chain and passed the rest"

# Both resets at their minimum lengths from unknown, on the RTL
reset-xsim:
	@mkdir -p $(XSIM)
	@printf '%s\n' $(RTL) $(SIM_CLOCK_GATE) $(SIM_UNKNOWN_MEMORIES) tb/xreset/reset_xsim_tb.sv > $(XSIM)/files.f
	$(call sim_bench,reset-xsim,$(XSIM)/reset_xsim.log,$(XSIM)/files.f,reset_xsim_tb,$(SIM_OPTIONS))
	$(call sim_pass,reset-xsim,$(XSIM)/reset_xsim.log,xreset: 10 passed$(SIM_COMMA) 0 failed)
	@echo "reset-xsim: no control output unknown after reset"

# The reset check must fail on an RTL copy whose trig_cause has no reset
reset-xsim-bad:
	@$(PYTHON) tests/cases/xreset_drop_reset.py --rtl rtl --out $(XSIM)/bad/rtl
	@printf '%s\n' $(patsubst rtl/%,$(XSIM)/bad/rtl/%,$(RTL)) $(SIM_CLOCK_GATE) $(SIM_UNKNOWN_MEMORIES) tb/xreset/reset_xsim_tb.sv \
	  > $(XSIM)/bad/files.f
	$(call sim_bench,reset-xsim-bad,$(XSIM)/bad/reset_xsim.log,$(XSIM)/bad/files.f,reset_xsim_tb,$(SIM_OPTIONS))
	@! grep -qx 'exit 0' $(XSIM)/bad/reset_xsim.log || { echo "reset-xsim-bad: MISS the check passed the broken RTL"; exit 1; }
	@grep -q '^MISS xreset: trig_cause unknown' $(XSIM)/bad/reset_xsim.log \
	  || { echo "reset-xsim-bad: MISS trig_cause not named"; exit 1; }
	@grep -qx 'xreset: 9 passed, 1 failed' $(XSIM)/bad/reset_xsim.log \
	  || { echo "reset-xsim-bad: MISS the other outputs did not all pass"; exit 1; }
	@echo "reset-xsim-bad: the check failed the RTL copy on trig_cause alone"

# The same reset run on the routed netlists
reset-xsim-netlist: sim-netlists $(SCANSIM)/cells/asap7_L.v $(SCANSIM)/cells/asap7_SL.v
	@mkdir -p $(XSIM)/netlist
	@printf '%s\n' $(SIM_CELLS) $(SIM_UNKNOWN_MEMORIES) $(SIM_NETLISTS) tb/xreset/reset_xsim_tb.sv > $(XSIM)/netlist/files.f
	$(call sim_bench,reset-xsim-netlist,$(XSIM)/netlist/reset_xsim.log,$(XSIM)/netlist/files.f,reset_xsim_tb,$(SIM_CELL_OPTIONS))
	$(call sim_pass,reset-xsim-netlist,$(XSIM)/netlist/reset_xsim.log,xreset: 10 passed$(SIM_COMMA) 0 failed)
	@echo "reset-xsim-netlist: no control output of the routed netlists unknown after reset"
