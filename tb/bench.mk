# Bench builds and runs with Verilator, outside sign-off

BENCH_THREADS ?= 4
BENCH_RTL ?= rtl
BENCH_DESIGN ?= design.json
BENCH_OUT ?= build/bench
BENCH_PERIOD ?= 0.941
PYTHON ?= python3

# File lists and runs as design.json states them, with the RTL taken from BENCH_RTL
bench_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_RTL_FILES = $(patsubst rtl/%,$(BENCH_RTL)/%,$(call bench_json,d['files']))
BENCH_TB_FILES = $(call bench_json,d['bench']['files'])
BENCH_MODELS = tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/clock_gate_model.sv

# The options of the sign-off build, so that run times compare
BENCH_VERILATOR = verilator --cc --main --exe --timing --timescale 1ns/1ps --build -j $(BENCH_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
  --top-module bowfell_dsk_tb -Itb -Imodel \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Build one bench: $(1) folder, $(2) files
define bench_build
@mkdir -p $(1)
@echo "bench: building in $(1), log in $(1)/build.log"
@$(BENCH_VERILATOR) --Mdir $(1)/obj -o bench $(2) > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; echo "bench: MISS the build failed"; exit 1; }
@echo "bench: built $(1)/obj/bench"
endef

# Run the plusargs lines of file $(1) one by one, judged as sign-off judges a run:
# exit 0, a last line of BENCH PASS before the simulator's report, and no BENCH FAIL
define bench_runs
@mkdir -p $(BENCH_OUT)/logs
@passed=0; failed=0; \
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
  log=$(BENCH_OUT)/logs/$$name.log; \
  start=$$(date +%s%N); \
  $(BENCH_OUT)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
  status=$$?; \
  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); printf 'bench: %-30s PASS %6.1f s %9s cycles\n' "$$name" "$$seconds" "$$cycles"; \
  else \
    failed=$$((failed + 1)); printf 'bench: %-30s MISS %6.1f s, exit %s, log %s\n' "$$name" "$$seconds" "$$status" "$$log"; \
  fi; \
done < $(1); \
echo "bench: $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: bench bench-build bench-run bench-lock-losses bench-mutant-11 bench-table-bad

bench-build:
	$(call bench_build,$(BENCH_OUT),$(BENCH_RTL_FILES) $(BENCH_MODELS) $(BENCH_TB_FILES))

# Every run of design.json, on the bench built last
bench-run:
	@$(PYTHON) -c "import json; [print(p) for p in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]" > $(BENCH_OUT)/runs.txt
	$(call bench_runs,$(BENCH_OUT)/runs.txt)

bench: bench-build
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-run BENCH_OUT=$(BENCH_OUT) BENCH_DESIGN=$(BENCH_DESIGN)

# The 256 losses of lock on SerDes lane 9, too long for a sign-off run
bench-lock-losses: bench-build
	@echo "+test=lock_losses +seed=14" > $(BENCH_OUT)/lock_losses.txt
	$(call bench_runs,$(BENCH_OUT)/lock_losses.txt)

# The table check must stop the bench on a mistyped row and name it
BENCH_BAD_OUT = $(BENCH_OUT)/table_bad
BENCH_BAD_ROW := 7

bench-table-bad:
	@mkdir -p $(BENCH_BAD_OUT)
	@$(PYTHON) tests/cases/bench_table_mistype.py --row $(BENCH_BAD_ROW) --in tb/dsk_tb_pkg.sv --out $(BENCH_BAD_OUT)/dsk_tb_pkg.sv
	$(call bench_build,$(BENCH_BAD_OUT),$(BENCH_RTL_FILES) $(BENCH_MODELS) $(patsubst tb/dsk_tb_pkg.sv,$(BENCH_BAD_OUT)/dsk_tb_pkg.sv,$(BENCH_TB_FILES)))
	@$(BENCH_BAD_OUT)/obj/bench +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD_OUT)/run.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || grep -q 'BENCH PASS' $(BENCH_BAD_OUT)/run.log; then \
	    echo "bench-table-bad: MISS the bench passed with row $(BENCH_BAD_ROW) mistyped"; exit 1; fi; \
	  grep -q '^BENCH FAIL marker table row $(BENCH_BAD_ROW):' $(BENCH_BAD_OUT)/run.log \
	    || { echo "bench-table-bad: MISS the failure does not name row $(BENCH_BAD_ROW), log in $(BENCH_BAD_OUT)/run.log"; exit 1; }; \
	  grep -m 1 '^BENCH FAIL marker table' $(BENCH_BAD_OUT)/run.log
	@echo "bench-table-bad: the bench stopped on the mistyped row $(BENCH_BAD_ROW) and named it"

# The lock-loss run must catch the top's mutant 11, applied to a copy of the RTL, at LOCK_LOSSES[9]
BENCH_M11_OUT = $(BENCH_OUT)/mutant11

bench-mutant-11:
	@$(PYTHON) tests/cases/mutant11_lock_losses.py --rtl $(BENCH_RTL) --out $(BENCH_M11_OUT)/rtl
	$(call bench_build,$(BENCH_M11_OUT),$(patsubst $(BENCH_RTL)/%,$(BENCH_M11_OUT)/rtl/%,$(BENCH_RTL_FILES)) $(BENCH_MODELS) $(BENCH_TB_FILES))
	@echo "bench-mutant-11: lock_losses started on the mutant"
	@$(BENCH_M11_OUT)/obj/bench +test=lock_losses +seed=14 +period_ns=$(BENCH_PERIOD) > $(BENCH_M11_OUT)/run.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || grep -q 'BENCH PASS' $(BENCH_M11_OUT)/run.log; then \
	    echo "bench-mutant-11: MISS lock_losses passed on the mutant"; exit 1; fi; \
	  grep -q '^BENCH FAIL counter 0140 lane 9 reads' $(BENCH_M11_OUT)/run.log \
	    || { echo "bench-mutant-11: MISS the failure is not LOCK_LOSSES[9], log in $(BENCH_M11_OUT)/run.log"; exit 1; }; \
	  grep -m 1 '^BENCH FAIL counter 0140 lane 9' $(BENCH_M11_OUT)/run.log
	@echo "bench-mutant-11: lock_losses caught mutant 11 at LOCK_LOSSES[9]"
