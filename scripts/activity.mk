# Standard-cell power at the least and the most pin activity, on the final
# netlist and database, included from the root Makefile after checks.mk

ACTIVITY := $(BUILD)/activity
ACTIVITY_JOBS := 3
ACTIVITY_TIMEOUT := timeout 7200
ACTIVITY_RUN ?= p02
ACTIVITY_LAYOUT_RUN ?= r13
ACTIVITY_NETLIST ?= $(FINAL_NETLIST)
ACTIVITY_DATABASE ?= $(FINAL_ODB)
# the slow corner's extraction where it exists, else the router's own
ACTIVITY_SPEF ?= $(firstword $(wildcard $(FINAL_SPEF) $(ECO_RESULTS)/6_final.spef))
ACTIVITY_IDLE_CASES := idle_data_random idle_lines_stopped idle_mii_noise idle_top

POWER_RANGE = LIBS="$(CHECK_LIBS)" SDC_FILES="$(CHECK_SDC_func)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl SIM_THREADS=1 \
  $(ACTIVITY_TIMEOUT) python3 scripts/power_activity.py --simulate $(SIMULATE) --layout "$(LAYOUT_SCRIPT)" \
  --jobs $(ACTIVITY_JOBS)

.PHONY: power-activity power-activity-doc power-activity-fails

# Each job runs one single-threaded simulation or power step at a time, so
# the target takes ACTIVITY_JOBS threads whatever THREADS is given.
power-activity power-activity-fails: override THREADS = 1

# The inputs are copied into $(ACTIVITY)/inputs first. The target writes
# doc/power_activity.rst and fails where a budget is missed at the top of
# its range.
power-activity:
	@mkdir -p $(ACTIVITY)
	$(POWER_RANGE) --netlist $(ACTIVITY_NETLIST) --database $(ACTIVITY_DATABASE) --spef $(ACTIVITY_SPEF) \
	  --out $(ACTIVITY) --doc doc/power_activity.rst --run-name $(ACTIVITY_RUN) --layout-run $(ACTIVITY_LAYOUT_RUN) \
	  2>&1 | tee $(ACTIVITY)/power_activity.log; test $${PIPESTATUS[0]} -eq 0

# Rewrite the document from the last run's results, without running a case.
power-activity-doc:
	python3 scripts/power_activity.py --out $(ACTIVITY) --doc doc/power_activity.rst --doc-only

# The idle window must not pass for one with its line data held at 0, an
# activity file without mii_rx_dv must stop the check, and the idle range of
# a netlist whose port root gates are held open must miss its budget. All
# three read the activity and the copied layout of the last power-activity.
power-activity-fails:
	@mkdir -p $(ACTIVITY)/fails
	@$(POWER_RANGE) --out $(ACTIVITY) --check-pins idle_data_zero $(ACTIVITY)/runs/idle_window.saif \
	  > $(ACTIVITY)/fails/pins.log 2>&1; \
	  status=$$?; grep 'FAIL' $(ACTIVITY)/fails/pins.log | cut -c1-200; \
	  test $$status -eq 1 && grep -q 'idle_data_zero does not present its activity' $(ACTIVITY)/fails/pins.log \
	  || { echo "pin check passed the idle window as one with its data held at 0"; exit 1; }
	@sed '/^(mii_rx_dv /d' $(ACTIVITY)/runs/idle_mii_noise_window.saif > $(ACTIVITY)/fails/no_rx_dv.saif
	@$(POWER_RANGE) --out $(ACTIVITY) --check-pins idle_mii_noise $(ACTIVITY)/fails/no_rx_dv.saif \
	  > $(ACTIVITY)/fails/missing.log 2>&1; \
	  status=$$?; grep 'FAIL' $(ACTIVITY)/fails/missing.log; \
	  test $$status -eq 2 && grep -q 'cannot run: .*no pin mii_rx_dv' $(ACTIVITY)/fails/missing.log \
	  || { echo "pin check ran without mii_rx_dv"; exit 1; }
	@sed -f tests/cases/power_gates_open.sed $(wildcard $(ACTIVITY)/inputs/*.v) > $(ACTIVITY)/fails/open.v
	@grep -q "GATE(1'b1)" $(ACTIVITY)/fails/open.v || { echo "the port root gates were not found in the netlist"; exit 1; }
	@$(POWER_RANGE) --netlist $(ACTIVITY)/fails/open.v --database $(wildcard $(ACTIVITY)/inputs/*.odb) \
	  --spef $(wildcard $(ACTIVITY)/inputs/*.spef) --out $(ACTIVITY)/fails/open --cases "$(ACTIVITY_IDLE_CASES)" \
	  > $(ACTIVITY)/fails/open.log 2>&1; \
	  status=$$?; grep '^idle:\|FAIL' $(ACTIVITY)/fails/open.log | cut -c1-200; \
	  test $$status -eq 1 && grep -q 'POWER RANGE FAIL: idle reaches' $(ACTIVITY)/fails/open.log \
	  || { echo "power range did not miss the idle budget with the port gates open"; exit 1; }
	@echo "power range: the three bad inputs failed"
