# Murphi protocol models

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_RUN = MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_SUMMARY=$(MURPHI_BUILD)/$@.txt $(MURPHI_DIR)/run_model.sh
MESSAGES := $(MURPHI_DIR)/dsk_messages.m
READ_LOOP := $(MURPHI_DIR)/dsk_read_loop.m
MAP_RUN := DECODE_ERRORS=true SPREAD=0 MOVES=1
STEADY := CALM_LOSS_COUNTS=true
BIT_TIMER := PHASE_TIMER=false CALM_LOSS_COUNTS=true CALM_FALLS=1 NO_FIT_CHECK=false STEP_GRACE=false
OLD_PHASE := PHASE_TIMER=false MISPHASE_CHECK=false MOVING_TIMER=false CLOSING_ROUND=false SECOND_NOT_GOOD=true CALM_FALLS=1
HALF_SPREAD := "SPREAD=5 * HALF + 4"
WIDE_CALM := "CALM_SPREAD=5 * CAPACITY - 2"

# Count the verdicts of the given summaries
# Every run writes one line, so a summary that is missing counts as a failure.
define murphi_tally
@total=0; passed=0; \
for file in $(1); do \
  if [ ! -f $$file ]; then echo "model: no verdicts in $$file"; total=$$((total + 1)); continue; fi; \
  total=$$((total + $$(wc -l < $$file))); \
  passed=$$((passed + $$(grep -c ': ok$$' $$file || true))); \
done; \
grep -h -v ': ok$$' $(1) 2>/dev/null | sed 's/^/model: failed /' || true; \
echo "model: $$passed passed, $$((total - passed)) failed"; \
test $$passed -eq $$total
endef

.PHONY: model model-variants model-faults model-all

# Main runs, which must pass
# Every run goes ahead after a failure, and the count at the end decides.
model:
	@mkdir -p $(MURPHI_BUILD)
	@rm -f $(MURPHI_BUILD)/$@.txt
	-$(MURPHI_RUN) messages $(MESSAGES) pass
	-$(MURPHI_RUN) messages_map $(MESSAGES) pass $(MAP_RUN)
	-$(MURPHI_RUN) messages_steady $(MESSAGES) pass $(STEADY)
	-$(MURPHI_RUN) read_loop $(READ_LOOP) pass
	$(call murphi_tally,$(MURPHI_BUILD)/$@.txt)

# Other readings, the guard's edges, a candidate rule, the stated limits and the capacity edges
# A run whose expected result is a check's message passes only when that check finds a counterexample.
model-variants:
	@mkdir -p $(MURPHI_BUILD)
	@rm -f $(MURPHI_BUILD)/$@.txt
	-$(MURPHI_RUN) read_loop_capacity_1 $(READ_LOOP) pass "BOUND=CAPACITY + 1"
	-$(MURPHI_RUN) read_loop_capacity_2 $(READ_LOOP) "read within the margin" "BOUND=CAPACITY + 2"
	-$(MURPHI_RUN) read_loop_margin_1 $(READ_LOOP) pass "BOUND=2 * DEPTH - 1" MARGIN=1
	-$(MURPHI_RUN) read_loop_wrap $(READ_LOOP) "entry overwritten before it is read" "BOUND=2 * DEPTH" MARGIN=1
	-$(MURPHI_RUN) messages_half $(MESSAGES) pass $(HALF_SPREAD)
	-$(MURPHI_RUN) messages_new_round $(MESSAGES) pass CLOSING_ROUND=false NO_FIT_CHECK=false
	-$(MURPHI_RUN) messages_guard_capacity $(MESSAGES) pass GUARD=CAPACITY
	-$(MURPHI_RUN) messages_calm_wide $(MESSAGES) pass $(WIDE_CALM) $(STEADY)
	-$(MURPHI_RUN) messages_guard_short $(MESSAGES) "deskewed again once the line is calm" "GUARD=CAPACITY - 1" $(WIDE_CALM)
	-$(MURPHI_RUN) messages_guard_short_calm $(MESSAGES) pass "GUARD=CAPACITY - 1"
	-$(MURPHI_RUN) messages_guard_below_half $(MESSAGES) pass "GUARD=HALF - 1"
	-$(MURPHI_RUN) messages_guard_half_twice $(MESSAGES) "timer moves one group twice" GUARD=HALF
	-$(MURPHI_RUN) messages_guard_half $(MESSAGES) pass GUARD=HALF MOVE_ONCE=false
	-$(MURPHI_RUN) messages_guard_over $(MESSAGES) pass "GUARD=HALF + 1" MOVE_ONCE=false
	-$(MURPHI_RUN) messages_guard_past $(MESSAGES) "out-of-range value into step_in" "GUARD=HALF + 2" MOVE_ONCE=false
	-$(MURPHI_RUN) messages_step_miss $(MESSAGES) pass STEP_MISS_MOVES=true $(BIT_TIMER)
	-$(MURPHI_RUN) messages_slip $(MESSAGES) "deskewed reads take out the skew of the line" SLIP_LOCKED=true
	-$(MURPHI_RUN) messages_wide $(MESSAGES) "good round holds markers of different rounds" "SPREAD=5 * WORDS"
	$(call murphi_tally,$(MURPHI_BUILD)/$@.txt)

# Old rules and injected faults, each caught by its check
model-faults:
	@mkdir -p $(MURPHI_BUILD)
	@rm -f $(MURPHI_BUILD)/$@.txt
	-$(MURPHI_RUN) messages_guard_32 $(MESSAGES) "deskewed again once the line is calm" GUARD=1
	-$(MURPHI_RUN) messages_double_step $(MESSAGES) "timer move drops a lane that was in phase" MOVED_STEP_HOLDS_PHASE=false MOVED_STEP_JUDGES=true CALM_FALLS=1
	-$(MURPHI_RUN) messages_move_gap $(MESSAGES) "falls too often on a calm line, at a close" MOVED_STEP_JUDGES=true
	-$(MURPHI_RUN) messages_old_phase $(MESSAGES) "good round holds a marker that is not at bit 5p" $(OLD_PHASE)
	-$(MURPHI_RUN) messages_old_phase_half $(MESSAGES) "good round holds a marker that is not at bit 5p" $(OLD_PHASE) $(HALF_SPREAD)
	-$(MURPHI_RUN) messages_no_misphase_check $(MESSAGES) "good round holds a marker that is not at bit 5p" MISPHASE_CHECK=false SECOND_NOT_GOOD=true
	-$(MURPHI_RUN) messages_no_fit_1v0 $(MESSAGES) "lane fails the misphase check with no timer move since its lock" STEP_GRACE=false
	-$(MURPHI_RUN) messages_after_group_1v1 $(MESSAGES) "lane just after a step loses lock at a move by a lane at the place" NO_FIT_TURN=false REFIX=false
	-$(MURPHI_RUN) messages_no_refix $(MESSAGES) "lane just after a step loses lock at a move by a lane at the place" REFIX=false
	-$(MURPHI_RUN) messages_steady_bit_timer $(MESSAGES) "falls too often on a calm line, by a loss of lock" $(BIT_TIMER)
	-$(MURPHI_RUN) messages_fixed_timer $(MESSAGES) "falls too often on a calm line, at a close" MOVING_TIMER=false
	-$(MURPHI_RUN) messages_stale $(MESSAGES) "good round holds markers of different rounds" DROP_STAMPS=false
	-$(MURPHI_RUN) messages_map_kept $(MESSAGES) "deskewed map follows the reported numbers" $(MAP_RUN) MAP_DROP=false
	-$(MURPHI_RUN) messages_fault_1 $(MESSAGES) "good round holds a marker that is not at bit 5p" FAULT=1
	-$(MURPHI_RUN) messages_fault_2 $(MESSAGES) "skew in bits is negative" FAULT=2
	-$(MURPHI_RUN) messages_fault_3 $(MESSAGES) "deskewed lanes are locked" FAULT=3
	-$(MURPHI_RUN) messages_fault_4 $(MESSAGES) "second marker event of one lane in one round" FAULT=4
	-$(MURPHI_RUN) messages_fault_5 $(MESSAGES) "deskewed again once the line is calm" FAULT=5
	-$(MURPHI_RUN) messages_fault_6 $(MESSAGES) "deskewed map is a permutation" $(MAP_RUN) FAULT=6
	-$(MURPHI_RUN) messages_fault_7 $(MESSAGES) "deskewed reads take out the skew of the line" FAULT=7
	-$(MURPHI_RUN) messages_fault_8 $(MESSAGES) "marker event from a lane that is not locked" FAULT=8
	-$(MURPHI_RUN) messages_fault_9 $(MESSAGES) "lock from a lane that is already locked" FAULT=9
	-$(MURPHI_RUN) messages_fault_10 $(MESSAGES) "lock loss from a lane that is not locked" FAULT=10
	-$(MURPHI_RUN) read_loop_fault_1 $(READ_LOOP) "words of one cycle are not one word index minus the skew" FAULT=1
	-$(MURPHI_RUN) read_loop_fault_2 $(READ_LOOP) "deskewed cycle without a word" FAULT=2
	-$(MURPHI_RUN) read_loop_fault_3 $(READ_LOOP) "consecutive cycles skip or repeat a word" FAULT=3 FILL=7
	-$(MURPHI_RUN) read_loop_fault_4 $(READ_LOOP) "read address reaches the SRAM on a write slot" FAULT=4
	-$(MURPHI_RUN) read_loop_fault_5 $(READ_LOOP) "latest lane does not read the entry written just before" FAULT=5
	$(call murphi_tally,$(MURPHI_BUILD)/$@.txt)

# All runs, with one count at the end
model-all:
	-@$(MAKE) --no-print-directory model
	-@$(MAKE) --no-print-directory model-variants
	-@$(MAKE) --no-print-directory model-faults
	$(call murphi_tally,$(addprefix $(MURPHI_BUILD)/,model.txt model-variants.txt model-faults.txt))
