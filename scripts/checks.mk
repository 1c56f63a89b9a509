# Own checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_LIBS = $(SLOW_LIBS)
CHECK_SDC_func = $(MODE_SDC_func)

.PHONY: check-gating check-gating-fails check-insertion check-insertion-fails

# the newest database and its parasitics, once they exist
LAYOUT_STAGES := 3_place 4_cts 5_route 6_final
CHECK_DATABASE ?= $(lastword $(wildcard $(foreach s,$(LAYOUT_STAGES),$(LAYOUT_RESULTS)/$(s).odb)))
CHECK_SPEF ?= $(wildcard $(LAYOUT_RESULTS)/6_final.spef)

# ---------------------------------------------------------------------------
# Gated-flop share, on the synthesized netlist until a final one exists

GATING_NETLIST ?= $(SYNTH_NETLIST)
GATING = python3 scripts/check_gating.py $(addprefix --lib ,$(CHECK_LIBS))

check-gating:
	@mkdir -p $(CHECKS)
	$(GATING) $(addprefix --sdc ,$(CHECK_SDC_func)) --report $(CHECKS)/gating.txt $(GATING_NETLIST)

# A netlist with one gated flop in three must miss the target, and one that
# holds behavioral code must stop the check.
check-gating-fails:
	@mkdir -p $(CHECKS)
	@$(GATING) --sdc tests/cases/gating_case.sdc tests/cases/gating_ungated.v > $(CHECKS)/gating_bad.log 2>&1; \
	  status=$$?; tail -2 $(CHECKS)/gating_bad.log; \
	  test $$status -eq 1 || { echo "gating check passed a netlist below target"; exit 1; }
	@$(GATING) --sdc tests/cases/gating_case.sdc tests/cases/gating_unreadable.v > $(CHECKS)/gating_unreadable.log 2>&1; \
	  status=$$?; tail -1 $(CHECKS)/gating_unreadable.log; \
	  test $$status -eq 2 || { echo "gating check ran on an unreadable netlist"; exit 1; }
	@echo "gating check: both bad inputs failed"

# ---------------------------------------------------------------------------
# CLK insertion delay at the slow corner, pad included

INSERTION_LIMIT_NS := 3.5
INSERTION = LIBS="$(CHECK_LIBS)" DATABASE=$(CHECK_DATABASE) SPEF="$(CHECK_SPEF)" \
  SDC_FILES="$(CHECK_SDC_func)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl LIMIT_NS=$(INSERTION_LIMIT_NS) \
  $(LAYOUT_SCRIPT) scripts/clock_insertion.tcl

check-insertion:
	@mkdir -p $(CHECKS)
	@test -n "$(CHECK_DATABASE)" || { echo "INSERTION FAIL: no database"; exit 1; }
	@REPORT=$(CHECKS)/insertion.txt $(INSERTION) 2>&1 | grep -v '^read \|generated-by\|INFO' \
	  | tee $(CHECKS)/insertion.log; test $${PIPESTATUS[0]} -eq 0

# A slow clock pad must break the limit, and a clock that the
# constraints do not create must stop the check.
check-insertion-fails:
	@mkdir -p $(CHECKS)
	@DAMAGE=tests/cases/insertion_slow_pad.tcl $(INSERTION) > $(CHECKS)/insertion_bad.log 2>&1; \
	  status=$$?; grep '^max\|FAIL' $(CHECKS)/insertion_bad.log; \
	  test $$status -ne 0 && grep -q '^INSERTION FAIL: max insertion' $(CHECKS)/insertion_bad.log \
	  || { echo "insertion check did not fail on the slow clock pad's delay"; exit 1; }
	@CLOCK=core_clk $(INSERTION) > $(CHECKS)/insertion_noclock.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS)/insertion_noclock.log; \
	  test $$status -ne 0 && grep -q 'FAIL: cannot run' $(CHECKS)/insertion_noclock.log \
	  || { echo "insertion check ran without its clock"; exit 1; }
	@echo "insertion check: both bad inputs failed"
