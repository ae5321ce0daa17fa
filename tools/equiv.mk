# Equivalence of routed netlists and their RTL

# Routed netlist against the reference and hints of a synthesis run
# $(1) job, $(2) routed netlist, $(3) folder of the synthesis run of the RTL, $(4) top module.
# Hold the scan controls low and drop the scan outputs on both sides, because layout stitches the chains that the RTL ties low.
# The run records the verdict, and only an equivalent one passes: a difference, no answer or a job that did not run fails.
define final_equiv
$(1).eqcheck.hash: $(2) $(3)/synth.v FORCE
	$$(call stamp,$$(EQUIV_VERSION) $$(EQUIV_PLACED_CONSTANTS),tools/eqcheck.yaml.in $(2) $(3)/synth_ref.v $$(sort $$(wildcard $(3)/synth_hints/*)))

$(1).eqcheck/verdict.txt: $(1).eqcheck.hash
	@job=$(1).eqcheck; rm -rf $$$$job; mkdir -p $$$$job/in; \
	  sed -E -e '/^module /s/, scan_out([,)])/\1/' -e '/^ *output (\[[0-9]+:0\] )?scan_out;$$$$/d' $(3)/synth_ref.v > $$$$job/in/synth_ref.v; \
	  sed -z -E -e 's/,\n *scan_out\)/)/' -e 's/\n *scan_out,//' -e 's/\n( *)output (\[[0-9]+:0\] )?scan_out;/\n\1wire \2scan_out;/' \
	    $(2) > $$$$job/in/place.v; \
	  if grep -qE '^ *output .*scan_out' $$$$job/in/synth_ref.v $$$$job/in/place.v; then echo "eqcheck: scan_out still a port in $$$$job/in"; exit 1; fi; \
	  cp $(3)/synth_ref.v.boxes $$$$job/in/; \
	  cp -r $(3)/synth_hints $$$$job/in/hints; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/synth_ref.found; then x=dont_care; else x=free; fi; \
	  echo "eqcheck: $(2) against the RTL of $(3), top $(4), golden_x $$$$x, scan outputs dropped, constants $$(EQUIV_PLACED_CONSTANTS)"; \
	  sed -e "s|@TOP@|$(4)|g" -e "s|@GOLDEN_X@|$$$$x|" -e "s|@CLOCKS@|$$(or $$(EQUIV_CLOCKS_$(4)),$$(EQUIV_CLOCKS))|" \
	    -e 's|@CONTROL_RULE@|$$(or $$(EQUIV_CONTROL_RULE_$(4)),$$(EQUIV_CONTROL_RULE))|' \
	    -e 's|@THREADS@|$$(EQUIV_THREADS)|' -e 's|@WALL@|$$(EQUIV_WALL_S)|' -e 's|in/synth.v|in/place.v|' \
	    -e "s|@LIBERTY@|$$$$(sed "s/.*/'&'/" $(3)/synth_liberty.txt | paste -sd, -)|" \
	    tools/eqcheck.yaml.in > $$$$job/job.yaml; \
	  echo 'constants: $$(EQUIV_PLACED_CONSTANTS)' >> $$$$job/job.yaml
	@echo "eqcheck: $(1) started on $$(EQUIV_THREADS) threads, log in $(1).eqcheck/eqcheck.log"
	@start=$$$$(date +%s); cd "$$$$(realpath $(1).eqcheck)" && $$(EQUIV) --config job.yaml > run.txt 2>&1; status=$$$$?; \
	  case $$$$status in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict=undecided;; *) verdict="not run, exit $$$$status";; esac; \
	  grep -h 'Verdict' run.txt | tail -1; echo "eqcheck: $(1) exit $$$$status, $$$$verdict in $$$$(($$$$(date +%s) - start)) s"; \
	  echo "$$$$verdict" > verdict.txt.new && mv verdict.txt.new verdict.txt

$(1).eqcheck.pass: $(1).eqcheck/verdict.txt
	@rm -f $$@
	@grep -qx equivalent $$< || { echo "eqcheck: $(1) is $$$$(cat $$<), not equivalent"; exit 1; }
	@grep -h 'Verdict' $(1).eqcheck/run.txt | tail -1 > $$@
endef

$(eval $(call final_equiv,build/dsk_lane/final,build/dsk_lane/6_final.v,build/dsk_lane,dsk_lane))
$(eval $(call final_equiv,build/dsk_lane_eco/final,build/dsk_lane_eco/6_final.v,build/dsk_lane_eco,dsk_lane))
$(eval $(call final_equiv,build/dsk_lane_eco/final_bad,build/dsk_lane/6_final.v,build/dsk_lane_eco,dsk_lane))

.PHONY: equiv-final-dsk_lane equiv-final-dsk_lane_eco equiv-final-bad

# The base's routed netlist against the frozen RTL
equiv-final-dsk_lane: build/dsk_lane/final.eqcheck.pass
	@echo "equiv-final: routed dsk_lane equivalent to the RTL of rtl/"

# The changed routed netlist against the patched RTL
equiv-final-dsk_lane_eco: build/dsk_lane_eco/final.eqcheck.pass
	@echo "equiv-final: routed dsk_lane with the parity change equivalent to the patched RTL"

# The check must fail the base's routed netlist against the patched RTL, with a difference found
equiv-final-bad: build/dsk_lane_eco/final_bad.eqcheck/verdict.txt
	@grep -qx different $< || { echo "equiv-final-bad: the check found no difference, its verdict is $$(cat $<)"; exit 1; }
	@echo "equiv-final-bad: the check found that the base lacks the parity change, as it must"

# Synthesized netlist against the reference and hints of a synthesis run
# $(1) job, $(2) synthesized netlist, $(3) folder of the synthesis run of the RTL, $(4) top module.
# The run records the verdict, and only an equivalent one passes: a difference, no answer or a job that did not run fails.
define synth_netlist_equiv
$(1).eqcheck.hash: $(2) $(3)/synth.v FORCE
	$$(call stamp,$$(EQUIV_VERSION),tools/eqcheck.yaml.in $(2) $(3)/synth_ref.v $$(sort $$(wildcard $(3)/synth_hints/*)))

$(1).eqcheck/verdict.txt: $(1).eqcheck.hash
	@job=$(1).eqcheck; rm -rf $$$$job; mkdir -p $$$$job/in; \
	  cp $(2) $$$$job/in/synth.v; \
	  cp $(3)/synth_ref.v $(3)/synth_ref.v.boxes $$$$job/in/; \
	  cp -r $(3)/synth_hints $$$$job/in/hints; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/synth_ref.found; then x=dont_care; else x=free; fi; \
	  echo "eqcheck: $(2) against the RTL of $(3), top $(4), golden_x $$$$x"; \
	  sed -e "s|@TOP@|$(4)|g" -e "s|@GOLDEN_X@|$$$$x|" -e "s|@CLOCKS@|$$(or $$(EQUIV_CLOCKS_$(4)),$$(EQUIV_CLOCKS))|" \
	    -e 's|@CONTROL_RULE@|$$(or $$(EQUIV_CONTROL_RULE_$(4)),$$(EQUIV_CONTROL_RULE))|' \
	    -e 's|@THREADS@|$$(EQUIV_THREADS)|' -e 's|@WALL@|$$(EQUIV_WALL_S)|' \
	    -e "s|@LIBERTY@|$$$$(sed "s/.*/'&'/" $(3)/synth_liberty.txt | paste -sd, -)|" \
	    tools/eqcheck.yaml.in > $$$$job/job.yaml
	@echo "eqcheck: $(1) started on $$(EQUIV_THREADS) threads, log in $(1).eqcheck/eqcheck.log"
	@start=$$$$(date +%s); cd "$$$$(realpath $(1).eqcheck)" && $$(EQUIV) --config job.yaml > run.txt 2>&1; status=$$$$?; \
	  case $$$$status in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict=undecided;; *) verdict="not run, exit $$$$status";; esac; \
	  grep -h 'Verdict' run.txt | tail -1; echo "eqcheck: $(1) exit $$$$status, $$$$verdict in $$$$(($$$$(date +%s) - start)) s"; \
	  echo "$$$$verdict" > verdict.txt.new && mv verdict.txt.new verdict.txt

$(1).eqcheck.pass: $(1).eqcheck/verdict.txt
	@rm -f $$@
	@grep -qx equivalent $$< || { echo "eqcheck: $(1) is $$$$(cat $$<), not equivalent"; exit 1; }
	@grep -h 'Verdict' $(1).eqcheck/run.txt | tail -1 > $$@
endef

# The routed lane partition with the step-grace change against the twice-patched RTL, and a bad input
$(eval $(call final_equiv,build/dsk_lane_eco2/final,build/dsk_lane_eco2/6_final.v,build/dsk_lane_eco2,dsk_lane))
$(eval $(call final_equiv,build/dsk_lane_eco2/final_bad,build/dsk_lane_eco2/6_final_bad.v,build/dsk_lane_eco2,dsk_lane))

.PHONY: equiv-final-dsk_lane_eco2 equiv-final-bad-eco2

# Bad input: a netlist of the lane partition with an inverter put in front of lane 0's am_seen register
# $(1) the netlist written, $(2) the netlist it copies, $(3) the target named in the messages.
define am_seen_inverted
$(1): $(2)
	@d=$$$$(sed -n '/g_lane\[0\]\.u_fifo_wr\.am_seen$$$$_DFF_P_/,/;/p' $$< | grep -m1 -o '\.D([^)]*)' | sed 's/^.D(//; s/)$$$$//'); \
	  test -n "$$$$d" || { echo "$(3): no D input found on lane 0's am_seen register"; exit 1; }; \
	  awk -v d="$$$$d" '/g_lane\[0\]\.u_fifo_wr\.am_seen\$$$$_DFF_P_/ { flop = 1 } \
	    flop && index($$$$0, ".D(" d ")") { sub("\\.D\\(" d "\\)", ".D(bad_am_seen_d)"); flop = 0 } \
	    /^ *wire / && !declared { print " wire bad_am_seen_d;"; declared = 1 } \
	    /^endmodule/ { print " INVx1_ASAP7_75t_R bad_am_seen_inv (.A(" d "), .Y(bad_am_seen_d));" } \
	    { print }' $$< > $$@.new; \
	  test "$$$$(grep -c 'bad_am_seen_d' $$@.new)" -eq 3 || { echo "$(3): the inverter was not put in"; rm -f $$@.new; exit 1; }; \
	  mv $$@.new $$@; echo "$(3): an inverter in front of lane 0's am_seen register, net $$$$d, in $$@"
endef

# The check of the 1.0 netlist against this RTL stays undecided, as the difference needs a lane locked at the place that fits no realign offset.
$(eval $(call am_seen_inverted,build/dsk_lane_eco2/6_final_bad.v,build/dsk_lane_eco2/6_final.v,equiv-final-bad-eco2))

equiv-final-dsk_lane_eco2: build/dsk_lane_eco2/final.eqcheck.pass
	@echo "equiv-final: routed dsk_lane with the step-grace change equivalent to the twice-patched RTL"

equiv-final-bad-eco2: build/dsk_lane_eco2/final_bad.eqcheck/verdict.txt
	@grep -qx different $< || { echo "equiv-final-bad-eco2: the check found no difference, its verdict is $$(cat $<)"; exit 1; }
	@echo "equiv-final-bad-eco2: the check found the inverter in front of am_seen, as it must"

# Synthesized lane partition with step grace against the twice-patched RTL, and two bad inputs
# The check of the 1.0 netlist against this RTL ends undecided: it finds no relation between the registers within its budget.
.PHONY: equiv-synth-dsk_lane_eco2 equiv-synth-dsk_lane_eco2-bad equiv-synth-dsk_lane_eco2-parity-only

$(eval $(call synth_netlist_equiv,build/dsk_lane_eco2/synth,build/dsk_lane_eco2/synth.v,build/dsk_lane_eco2,dsk_lane))

equiv-synth-dsk_lane_eco2: build/dsk_lane_eco2/synth.eqcheck.pass
	@echo "equiv-synth: dsk_lane with step grace equivalent to the patched RTL"

# Bad input with an inverter in front of lane 0's am_seen register
$(eval $(call am_seen_inverted,build/dsk_lane_eco2/synth_am_seen_inverted.v,build/dsk_lane_eco2/synth.v,equiv-synth-dsk_lane_eco2-bad))

$(eval $(call synth_netlist_equiv,build/dsk_lane_eco2/synth_am_seen_inverted,build/dsk_lane_eco2/synth_am_seen_inverted.v,build/dsk_lane_eco2,dsk_lane))
$(eval $(call synth_netlist_equiv,build/dsk_lane_eco2/synth_parity_only,build/dsk_lane_eco/synth.v,build/dsk_lane_eco2,dsk_lane))

# The check must fail the netlist with the inverted compare, with a difference found
equiv-synth-dsk_lane_eco2-bad: build/dsk_lane_eco2/synth_am_seen_inverted.eqcheck/verdict.txt
	@grep -qx different $< || { echo "equiv-synth-dsk_lane_eco2-bad: the check found no difference, its verdict is $$(cat $<)"; exit 1; }
	@echo "equiv-synth-dsk_lane_eco2-bad: the check found the inverter in front of am_seen, as it must"

# The check must fail the netlist of the parity change alone, with a difference found
equiv-synth-dsk_lane_eco2-parity-only: build/dsk_lane_eco2/synth_parity_only.eqcheck/verdict.txt
	@grep -qx different $< || { echo "equiv-synth-dsk_lane_eco2-parity-only: the check found no difference, its verdict is $$(cat $<)"; exit 1; }
	@echo "equiv-synth-dsk_lane_eco2-parity-only: the check found that the netlist of the parity change lacks step grace, as it must"

# Release 1.2: each level's synthesized and routed netlists against the RTL of 1.1, and a bad input of each
# The reference of each level is the synthesis run of its 1.1 RTL: the lane's with both patches, the others' unchanged.
V12_EQUIV_LEVELS := dsk_lane dsk_skew bowfell_dsk
V12_EQUIV_RTL_dsk_lane := build/dsk_lane_eco2
V12_EQUIV_RTL_dsk_skew := build/dsk_skew
V12_EQUIV_RTL_bowfell_dsk := build/bowfell_dsk

# Bad input: the routed netlist with its first AND2x2 made an OR2x2
# $(1) the netlist written, $(2) the netlist it copies.
define gate_changed
$(1): $(2)
	@gate=$$$$(grep -m1 -E '^ *AND2x2_ASAP7_75t_[RLS]+ ' $$< | awk '{print $$$$2}'); \
	  test -n "$$$$gate" || { echo "equiv-1v2-bad: no AND2x2 in $$<"; exit 1; }; \
	  sed -E '0,/^( *)AND2x2_ASAP7_75t_([RLS]+) /s//\1OR2x2_ASAP7_75t_\2 /' $$< > $$@.new; \
	  if cmp -s $$< $$@.new; then echo "equiv-1v2-bad: $$< did not change"; rm -f $$@.new; exit 1; fi; \
	  mv $$@.new $$@; echo "equiv-1v2-bad: $$$$gate made an OR2x2 in $$@"
endef

$(foreach level,$(V12_EQUIV_LEVELS),$(eval $(call synth_netlist_equiv,build/1v2/$(level)/synth,build/1v2/$(level)/synth.v,$(V12_EQUIV_RTL_$(level)),$(level))))
$(foreach level,$(V12_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v2/$(level)/final,build/1v2/$(level)/6_final.v,$(V12_EQUIV_RTL_$(level)),$(level))))
$(foreach level,$(V12_EQUIV_LEVELS),$(eval $(call gate_changed,build/1v2/$(level)/6_final_gate_changed.v,build/1v2/$(level)/6_final.v)))
$(foreach level,$(V12_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v2/$(level)/final_bad,build/1v2/$(level)/6_final_gate_changed.v,$(V12_EQUIV_RTL_$(level)),$(level))))

.PHONY: equiv-1v2 equiv-1v2-bad
equiv-1v2: $(foreach level,$(V12_EQUIV_LEVELS),build/1v2/$(level)/synth.eqcheck.pass build/1v2/$(level)/final.eqcheck.pass)
	@echo "equiv-1v2: the synthesized and routed netlists of every 1.2 level equivalent to the RTL of 1.1"

# The check must find each level's changed gate different
equiv-1v2-bad: $(foreach level,$(V12_EQUIV_LEVELS),build/1v2/$(level)/final_bad.eqcheck/verdict.txt)
	@for level in $(V12_EQUIV_LEVELS); do \
	  verdict=$$(cat build/1v2/$$level/final_bad.eqcheck/verdict.txt); echo "equiv-1v2-bad: $$level $$verdict"; \
	  test "$$verdict" = different || { echo "equiv-1v2-bad: the check found no difference in $$level"; exit 1; }; \
	done
	@echo "equiv-1v2-bad: the check found the changed gate of every level, as it must"

# Release 1.3: each level's synthesized and routed netlists against the repaired RTL, and a bad input of each
# The reference of each level is the synthesis run of the RTL with all three patches.
V13_EQUIV_LEVELS := dsk_lane dsk_skew bowfell_dsk

$(foreach level,$(V13_EQUIV_LEVELS),$(eval $(call synth_netlist_equiv,build/1v3/$(level)/synth,build/1v3/$(level)/synth.v,build/eco3_synth/$(level),$(level))))
$(foreach level,$(V13_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v3/$(level)/final,build/1v3/$(level)/6_final.v,build/eco3_synth/$(level),$(level))))
$(foreach level,$(V13_EQUIV_LEVELS),$(eval $(call gate_changed,build/1v3/$(level)/6_final_gate_changed.v,build/1v3/$(level)/6_final.v)))
$(foreach level,$(V13_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v3/$(level)/final_bad,build/1v3/$(level)/6_final_gate_changed.v,build/eco3_synth/$(level),$(level))))

.PHONY: equiv-1v3 equiv-1v3-bad
equiv-1v3: $(foreach level,$(V13_EQUIV_LEVELS),build/1v3/$(level)/synth.eqcheck.pass build/1v3/$(level)/final.eqcheck.pass)
	@echo "equiv-1v3: the synthesized and routed netlists of every 1.3 level equivalent to the RTL of 1.3"

# The check must find each level's changed gate different
equiv-1v3-bad: $(foreach level,$(V13_EQUIV_LEVELS),build/1v3/$(level)/final_bad.eqcheck/verdict.txt)
	@for level in $(V13_EQUIV_LEVELS); do \
	  verdict=$$(cat build/1v3/$$level/final_bad.eqcheck/verdict.txt); echo "equiv-1v3-bad: $$level $$verdict"; \
	  test "$$verdict" = different || { echo "equiv-1v3-bad: the check found no difference in $$level"; exit 1; }; \
	done
	@echo "equiv-1v3-bad: the check found the changed gate of every level, as it must"

# Release 1.4: each level's synthesized and routed netlists against the RTL with the lock change, and a bad input of each
# The reference of each level is the synthesis run of the RTL with all four patches.
V14_EQUIV_LEVELS := dsk_lane dsk_skew bowfell_dsk

$(foreach level,$(V14_EQUIV_LEVELS),$(eval $(call synth_netlist_equiv,build/1v4/$(level)/synth,build/1v4/$(level)/synth.v,build/eco4_synth/$(level),$(level))))
$(foreach level,$(V14_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v4/$(level)/final,build/1v4/$(level)/6_final.v,build/eco4_synth/$(level),$(level))))
$(foreach level,$(V14_EQUIV_LEVELS),$(eval $(call gate_changed,build/1v4/$(level)/6_final_gate_changed.v,build/1v4/$(level)/6_final.v)))
$(foreach level,$(V14_EQUIV_LEVELS),$(eval $(call final_equiv,build/1v4/$(level)/final_bad,build/1v4/$(level)/6_final_gate_changed.v,build/eco4_synth/$(level),$(level))))

.PHONY: equiv-1v4 equiv-1v4-bad
equiv-1v4: $(foreach level,$(V14_EQUIV_LEVELS),build/1v4/$(level)/synth.eqcheck.pass build/1v4/$(level)/final.eqcheck.pass)
	@echo "equiv-1v4: the synthesized and routed netlists of every 1.4 level equivalent to the RTL of 1.4"

# The check must find each level's changed gate different
equiv-1v4-bad: $(foreach level,$(V14_EQUIV_LEVELS),build/1v4/$(level)/final_bad.eqcheck/verdict.txt)
	@for level in $(V14_EQUIV_LEVELS); do \
	  verdict=$$(cat build/1v4/$$level/final_bad.eqcheck/verdict.txt); echo "equiv-1v4-bad: $$level $$verdict"; \
	  test "$$verdict" = different || { echo "equiv-1v4-bad: the check found no difference in $$level"; exit 1; }; \
	done
	@echo "equiv-1v4-bad: the check found the changed gate of every level, as it must"
