# Tool commands and rules

# Threads and limits
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600
SLVT_LIMIT ?= 28

# Commands for other makefiles
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck

# Outputs of the equivalence rule of a placed netlist, for other makefiles
EQUIV_PASS := .eqcheck.pass
EQUIV_FOLDER := .eqcheck

# Clocks of each level for the equivalence check
# With two clocks the pulse guard is off, so glitches and crossings are left to the crossing check.
EQUIV_CLOCKS = 'clk'
EQUIV_CLOCKS_bowfell_dsk = 'clk', 'mgmt_clk'
EQUIV_CONTROL_RULE = on
EQUIV_CONTROL_RULE_bowfell_dsk = off

# Versions, part of each stage's stamp
SYNTH_VERSION = $(shell gatesyn --version)
EQUIV_VERSION = $(shell eqcheck --version)

# Synthesis stamp
build/%/synth.hash: FORCE
	$(call stamp,$(SYNTH_VERSION) slvt=$(SLVT_LIMIT),tools/synth.tcl constraints/$*.func.sdc $(RTL))

# Synthesis of one level
# A netlist equal byte for byte to the one before keeps its date, and the stamp takes it too,
# so that the later stages redo only when the netlist's content changes.
build/%/synth.v: build/%/synth.hash
	@echo "synth: $* started on $(SYNTH_THREADS) threads, log in build/$*/synth.log"
	@rm -f build/$*/synth.v.prev; if [ -f build/$*/synth.v ]; then cp -p build/$*/synth.v build/$*/synth.v.prev; fi
	@$(SYNTH) tools/synth.tcl $* build/$* $(SYNTH_THREADS) constraints/$*.func.sdc $(SLVT_LIMIT) flat $(RTL) 2>&1 \
	  | tee build/$*/synth.log | grep --line-buffered -E '^synth:|ERROR|FLOW-04[012]'
	@if [ -f build/$*/synth.v.prev ] && cmp -s build/$*/synth.v build/$*/synth.v.prev; then \
	  touch -r build/$*/synth.v.prev build/$*/synth.v build/$*/synth.hash; \
	  echo "synth: $* netlist unchanged, later stages kept"; fi
	@rm -f build/$*/synth.v.prev
	@echo "synth: $* done"

# Count by module
# Keeping the modules apart changes the optimization a little, so these counts only guide sizing and the flat netlist stays the product.
build/%/synth_modules/synth.v: build/%/synth.hash
	@mkdir -p $(@D)
	@echo "synth: $* with its modules kept, log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) constraints/$*.func.sdc 100 modules $(RTL) 2>&1 \
	  | tee $(@D)/synth.log | grep --line-buffered -E '^synth:|ERROR'

# Equivalence stamp
build/%/synth_eqcheck.hash: build/%/synth.v FORCE
	$(call stamp,$(EQUIV_VERSION),tools/eqcheck.yaml.in build/$*/synth.v build/$*/synth_ref.v $(sort $(wildcard build/$*/synth_hints/*)))

# Equivalence of one level's netlist and RTL
# eqcheck refuses links in its path and inputs beside its job, so it runs in the real folder with the inputs below it.
build/%/synth_equiv.pass: build/%/synth_eqcheck.hash
	@rm -f $@
	@rm -rf build/$*/synth_eqcheck
	@mkdir -p build/$*/synth_eqcheck/in
	@cp build/$*/synth.v build/$*/synth_ref.v build/$*/synth_ref.v.boxes build/$*/synth_eqcheck/in/
	@cp -r build/$*/synth_hints build/$*/synth_eqcheck/in/hints
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' build/$*/synth_ref.found; then x=dont_care; else x=free; fi; \
	  echo "eqcheck: $* golden_x $$x"; \
	  sed -e 's|@TOP@|$*|g' -e "s|@GOLDEN_X@|$$x|" -e "s|@CLOCKS@|$(or $(EQUIV_CLOCKS_$*),$(EQUIV_CLOCKS))|" \
	    -e 's|@CONTROL_RULE@|$(or $(EQUIV_CONTROL_RULE_$*),$(EQUIV_CONTROL_RULE))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" build/$*/synth_liberty.txt | paste -sd, -)|" \
	    tools/eqcheck.yaml.in > build/$*/synth_eqcheck/job.yaml
	@echo "eqcheck: $* started on $(EQUIV_THREADS) threads, log in build/$*/synth_eqcheck/eqcheck.log"
	@cd "$$(realpath build/$*/synth_eqcheck)" && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	  grep -h 'Verdict' run.txt; echo "eqcheck: $* exit $$status"; test $$status -eq 0
	@grep -h 'Verdict' build/$*/synth_eqcheck/run.txt > $@

# Equivalence of a placed netlist and the RTL
# Hold the scan controls low and drop the scan outputs on both sides, because layout stitches the chains that the RTL ties low.
EQUIV_PLACED_CONSTANTS = {scan_en: 0, scan_mode: 0}

build/%.eqcheck.hash: build/%.v FORCE
	$(call stamp,$(EQUIV_VERSION) $(EQUIV_PLACED_CONSTANTS),tools/eqcheck.yaml.in build/$*.v build/$(firstword $(subst /, ,$*))/synth_ref.v \
	  $(sort $(wildcard build/$(firstword $(subst /, ,$*))/synth_hints/*)))

build/%.eqcheck.pass: build/%.eqcheck.hash
	@rm -f $@
	@level=$(firstword $(subst /, ,$*)); job=build/$*.eqcheck; \
	  rm -rf $$job; mkdir -p $$job/in; \
	  sed -E -e '/^module /s/, scan_out([,)])/\1/' -e '/^ *output (\[[0-9]+:0\] )?scan_out;$$/d' \
	    build/$$level/synth_ref.v > $$job/in/synth_ref.v; \
	  sed -z -E -e 's/,\n *scan_out\)/)/' -e 's/\n *scan_out,//' -e 's/\n( *)output (\[[0-9]+:0\] )?scan_out;/\n\1wire \2scan_out;/' \
	    build/$*.v > $$job/in/place.v; \
	  if grep -qE '^ *output .*scan_out' $$job/in/synth_ref.v $$job/in/place.v; then echo "eqcheck: scan_out still a port in $$job/in"; exit 1; fi; \
	  cp build/$$level/synth_ref.v.boxes $$job/in/; \
	  cp -r build/$$level/synth_hints $$job/in/hints; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' build/$$level/synth_ref.found; then x=dont_care; else x=free; fi; \
	  echo "eqcheck: $* against the RTL of $$level, golden_x $$x, scan outputs dropped, constants $(EQUIV_PLACED_CONSTANTS)"; \
	  sed -e "s|@TOP@|$$level|g" -e "s|@GOLDEN_X@|$$x|" -e "s|@CLOCKS@|$(or $(EQUIV_CLOCKS_$(firstword $(subst /, ,$*))),$(EQUIV_CLOCKS))|" \
	    -e 's|@CONTROL_RULE@|$(or $(EQUIV_CONTROL_RULE_$(firstword $(subst /, ,$*))),$(EQUIV_CONTROL_RULE))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|in/synth.v|in/place.v|' \
	    -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" build/$$level/synth_liberty.txt | paste -sd, -)|" \
	    tools/eqcheck.yaml.in > $$job/job.yaml; \
	  echo 'constants: $(EQUIV_PLACED_CONSTANTS)' >> $$job/job.yaml
	@echo "eqcheck: $* started on $(EQUIV_THREADS) threads, log in build/$*.eqcheck/eqcheck.log"
	@cd "$$(realpath build/$*.eqcheck)" && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; \
	  case $$status in 0) verdict=equivalent;; 1) verdict=different;; *) verdict=undecided;; esac; echo $$verdict > verdict.txt; \
	  grep -h 'Verdict' run.txt; echo "eqcheck: $* exit $$status, $$verdict"; test $$status -eq 0
	@grep -h 'Verdict' build/$*.eqcheck/run.txt > $@
