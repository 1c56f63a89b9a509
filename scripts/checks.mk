# Own checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT := timeout 1800
CHECK_LIBS = $(SLOW_LIBS)
CHECK_SDC_func = $(MODE_SDC_func)

.PHONY: check-gating check-gating-fails check-insertion check-insertion-fails

# the newest database and its parasitics, once they exist
LAYOUT_STAGES := $(foreach s,3_place 4_cts 5_route 6_final,$(LAYOUT_RESULTS)/$(s).odb) $(ECO_RESULTS)/6_final.odb
CHECK_DATABASE ?= $(lastword $(wildcard $(LAYOUT_STAGES)))
CHECK_SPEF ?= $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(CHECK_DATABASE)))

# The simulations and the power figures take the final netlist with its own
# database, and the placed pair until the final one exists. The gating check
# reads the synthesized netlist until then.
ifneq ($(wildcard $(FINAL_NETLIST)),)
CHECK_NETLIST ?= $(FINAL_NETLIST)
POWER_DATABASE ?= $(FINAL_ODB)
POWER_SPEF ?= $(FINAL_SPEF)
GATING_NETLIST ?= $(CHECK_NETLIST)
else
CHECK_NETLIST ?= $(PLACED_NETLIST)
POWER_DATABASE ?= $(PLACED_ODB)
POWER_SPEF ?=
GATING_NETLIST ?= $(SYNTH_NETLIST)
endif
SIMULATE := tools/sim/run_netlist.sh

# The gate-level runs take the build's thread count, not the simulator
# script's default of four.
SIM_THREADS ?= $(THREADS)
export SIM_THREADS

# ---------------------------------------------------------------------------
# Gated-flop share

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
  $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/clock_insertion.tcl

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

# ---------------------------------------------------------------------------
# Signal routing on Metal1 to Metal5, with signal ports above it only on
# their bond pads

.PHONY: check-top-layer check-top-layer-fails

TOP_LAYER = $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/check_top_layer.tcl

check-top-layer:
	@mkdir -p $(CHECKS)
	@DATABASE=$(FINAL_ODB) $(TOP_LAYER) 2>&1 | grep -v '^read \|generated-by\|INFO' \
	  | tee $(CHECKS)/top_layer.log; test $${PIPESTATUS[0]} -eq 0

# A TopMetal2 wire on a signal net and a TopMetal2 port shape off the bond
# pads must each fail, and a missing database must stop the check.
check-top-layer-fails:
	@mkdir -p $(CHECKS)
	@for fault in signal_wire:'^  net .*: wire TopMetal2' port_shape:'^  port bist_done: TopMetal2 shape'; do \
	  case=$${fault%%:*}; pattern=$${fault#*:}; \
	  DATABASE=$(FINAL_ODB) DAMAGE=tests/cases/top_layer_$$case.tcl $(TOP_LAYER) > $(CHECKS)/top_layer_$$case.log 2>&1; \
	  status=$$?; grep "$$pattern\|FAIL" $(CHECKS)/top_layer_$$case.log; \
	  test $$status -ne 0 && grep -q "$$pattern" $(CHECKS)/top_layer_$$case.log \
	    && grep -q '^TOP LAYER FAIL: 1 signal' $(CHECKS)/top_layer_$$case.log \
	    || { echo "top-layer check did not fail on tests/cases/top_layer_$$case.tcl"; exit 1; }; \
	done
	@DATABASE=$(CHECKS)/no_such_database.odb $(TOP_LAYER) > $(CHECKS)/top_layer_missing.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS)/top_layer_missing.log; \
	  test $$status -ne 0 && grep -q 'FAIL: cannot run' $(CHECKS)/top_layer_missing.log \
	  || { echo "top-layer check ran without a database"; exit 1; }
	@echo "top-layer check: all three bad inputs failed"

# ---------------------------------------------------------------------------
# Wide TopMetal2 space on the final GDS: the kit's recommended rule TM2.bR,
# which the kit's deck reports only where the neighbour of a wide line is
# narrow. The rule's own deck is the sign-off configuration's, and runs here
# alone.

.PHONY: check-wide-space check-wide-space-fails

WIDE_SPACE = $(CHECK_TIMEOUT) klayout -b -r signoff/rules/tm2_wide_space.drc

# fails on a marker, and on a run that prints no count
define WIDE_SPACE_COUNT
awk '/^TM2\.bR: [0-9]+ markers$$/ { found = 1; n = $$2 } \
  END { if (!found) { print "WIDE SPACE FAIL: cannot run: no count in $(1)"; exit 2 } \
        if (n > 0) { print "WIDE SPACE FAIL: " n " TM2.bR markers in $(2)"; exit 1 } \
        print "wide TopMetal2 space: 0 TM2.bR markers" }' $(1)
endef

check-wide-space:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/wide_space.lyrdb
	@$(WIDE_SPACE) -rd input=$(abspath $(FINAL_GDS)) -rd top_cell=pwe_chip \
	  -rd report=$(abspath $(CHECKS)/wide_space.lyrdb) > $(CHECKS)/wide_space.log 2>&1; \
	  status=$$?; grep 'TM2\|ERROR' $(CHECKS)/wide_space.log | head -5; \
	  test $$status -eq 0 && ! grep -q ERROR $(CHECKS)/wide_space.log && test -s $(CHECKS)/wide_space.lyrdb \
	  || { echo "WIDE SPACE FAIL: cannot run (exit $$status, or an error, or no report)"; exit 1; }
	@$(call WIDE_SPACE_COUNT,$(CHECKS)/wide_space.log,$(CHECKS)/wide_space.lyrdb)

# The six planted gaps must each give a marker and the five legal pairs none,
# and a layout without TopMetal2 and a missing layout must stop the check.
BAD_SPACE = $(abspath $(CHECKS)/wide_space_bad)

check-wide-space-fails:
	@mkdir -p $(BAD_SPACE) && rm -f $(BAD_SPACE)/*.lyrdb
	@klayout -b -r tests/cases/tm2_wide_space_cases.py -rd output=$(BAD_SPACE)
	@$(WIDE_SPACE) -rd input=$(BAD_SPACE)/cases.gds -rd top_cell=cases \
	  -rd report=$(BAD_SPACE)/cases.lyrdb > $(BAD_SPACE)/cases.log 2>&1; \
	  $(call WIDE_SPACE_COUNT,$(BAD_SPACE)/cases.log,$(BAD_SPACE)/cases.lyrdb); \
	  test $$? -eq 1 && grep -q '^TM2\.bR: 6 markers$$' $(BAD_SPACE)/cases.log && test -s $(BAD_SPACE)/cases.lyrdb \
	  || { echo "wide-space check did not mark exactly the six planted gaps"; exit 1; }
	@for case in no_topmetal2:'no TopMetal2 shapes' no_such_layout:'no layout'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  $(WIDE_SPACE) -rd input=$(BAD_SPACE)/$$name.gds -rd top_cell=cases \
	    -rd report=$(BAD_SPACE)/$$name.lyrdb > $(BAD_SPACE)/$$name.log 2>&1; \
	  status=$$?; grep -m1 "$$pattern" $(BAD_SPACE)/$$name.log; \
	  test $$status -ne 0 && grep -q "$$pattern" $(BAD_SPACE)/$$name.log \
	    && ! grep -q '^TM2\.bR: ' $(BAD_SPACE)/$$name.log \
	    || { echo "wide-space check ran on $$name"; exit 1; }; \
	done
	@echo "wide-space check: all three bad inputs failed"

.PHONY: check-power check-power-fails check-ir check-ir-fails check-scan check-scan-fails check-bist check-bist-fails

# ---------------------------------------------------------------------------
# Standard-cell power at idle and partial load against full load

POWER_ENV = LIBS="$(CHECK_LIBS)" DATABASE=$(POWER_DATABASE) SPEF="$(POWER_SPEF)" \
  SDC_FILES="$(CHECK_SDC_func)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl

check-power:
	@mkdir -p $(CHECKS)/power
	$(POWER_ENV) python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --simulate $(SIMULATE) \
	  --layout "$(LAYOUT_SCRIPT)" --out $(CHECKS)/power

# A netlist whose port root gates are held open must miss the idle ratio.
check-power-fails:
	@mkdir -p $(CHECKS)/power_bad
	@sed -f tests/cases/power_gates_open.sed $(CHECK_NETLIST) > $(CHECKS)/power_bad/open.v
	@grep -q "GATE(1'b1)" $(CHECKS)/power_bad/open.v || { echo "the port root gates were not found in $(CHECK_NETLIST)"; exit 1; }
	@$(POWER_ENV) python3 scripts/check_power.py --netlist $(CHECKS)/power_bad/open.v --simulate $(SIMULATE) \
	  --layout "$(LAYOUT_SCRIPT)" --out $(CHECKS)/power_bad --runs "workload partial idle" \
	  > $(CHECKS)/power_bad/check.log 2>&1; \
	  status=$$?; grep '^idle \|^partial \|FAIL' $(CHECKS)/power_bad/check.log; \
	  test $$status -eq 1 && grep -q '^idle .*MISSED' $(CHECKS)/power_bad/check.log \
	  || { echo "power check did not miss the idle ratio with the port gates open"; exit 1; }
	@echo "power check: open port gates missed the idle ratio"

# ---------------------------------------------------------------------------
# Static IR drop at 1.25 times the power of full load and of parallel BIST,
# from the activity that check-power writes

IR_RUNS := workload bist
IR = $(POWER_ENV) SCOPE=pwe_tb/dut POWER_SCALE=1.25 LIMIT_PCT=2.0 SUPPLY_V=1.08 \
  $(CHECK_TIMEOUT) $(LAYOUT_SCRIPT) scripts/ir_drop.tcl

check-ir:
	@mkdir -p $(CHECKS)/ir
	@status=0; for run in $(IR_RUNS); do \
	  RUN=$$run SAIF=$(CHECKS)/power/$${run}_window.saif OUT_DIR=$(CHECKS)/ir $(IR) 2>&1 | grep -v '^read \|generated-by\|INFO\|STA-0310' \
	    | tee $(CHECKS)/ir/$$run.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# Twenty times the full-load power must break the limit on a rail that is
# solved, a supply pad whose strap is removed must be named, and a missing
# activity file must stop the check. The first two cases read the full-load
# activity of check-power.
check-ir-fails:
	@mkdir -p $(CHECKS)/ir_bad
	@RUN=workload SAIF=$(CHECKS)/power/workload_window.saif DAMAGE=tests/cases/ir_heavy_load.tcl \
	  OUT_DIR=$(CHECKS)/ir_bad $(IR) > $(CHECKS)/ir_bad/heavy.log 2>&1; \
	  status=$$?; grep 'worst drop\|FAIL' $(CHECKS)/ir_bad/heavy.log | cut -c1-200; \
	  test $$status -ne 0 && grep -q 'FAIL: .*\(VDD\|VSS\) [0-9.]*%' $(CHECKS)/ir_bad/heavy.log \
	  || { echo "IR check did not solve and fail the heavy load"; exit 1; }
	@RUN=workload SAIF=$(CHECKS)/power/workload_window.saif DAMAGE=tests/cases/ir_strap_removed.tcl \
	  OUT_DIR=$(CHECKS)/ir_bad $(IR) > $(CHECKS)/ir_bad/strap.log 2>&1; \
	  status=$$?; grep 'removed\|FAIL' $(CHECKS)/ir_bad/strap.log | cut -c1-200; \
	  test $$status -ne 0 && grep -q 'FAIL: .*VDD pad core_supply\\\[2\\\]\.u_vdd\.u_cell without a strap' $(CHECKS)/ir_bad/strap.log \
	  || { echo "IR check fed a pad whose strap was removed"; exit 1; }
	@RUN=workload SAIF=tests/cases/no_such_activity.saif \
	  OUT_DIR=$(CHECKS)/ir_bad $(IR) > $(CHECKS)/ir_bad/missing.log 2>&1; \
	  status=$$?; grep 'FAIL' $(CHECKS)/ir_bad/missing.log; \
	  test $$status -ne 0 && grep -q 'FAIL: cannot run' $(CHECKS)/ir_bad/missing.log \
	  || { echo "IR check ran without activity"; exit 1; }
	@echo "IR check: all three bad inputs failed"

# ---------------------------------------------------------------------------
# Scan shift through every chain

SCAN = python3 scripts/check_scan.py $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix --sdc ,$(MODE_SDC_shift)) --simulate $(SIMULATE)

check-scan:
	$(SCAN) --out $(CHECKS)/scan $(CHECK_NETLIST)

# a netlist whose first scan flop has its scan input tied low must fail
check-scan-fails:
	@mkdir -p $(CHECKS)/scan_bad
	@sed -f tests/cases/scan_broken_chain.sed $(CHECK_NETLIST) > $(CHECKS)/scan_bad/broken.v
	@$(SCAN) --out $(CHECKS)/scan_bad $(CHECKS)/scan_bad/broken.v > $(CHECKS)/scan_bad/check.log 2>&1; \
	  status=$$?; grep 'broken\|FAIL' $(CHECKS)/scan_bad/check.log | cut -c1-200; \
	  test $$status -eq 1 || { echo "scan check passed a broken chain"; exit 1; }
	@echo "scan check: the broken chain failed"

# ---------------------------------------------------------------------------
# BIST of every macro

check-bist:
	python3 scripts/check_bist.py --simulate $(SIMULATE) --out $(CHECKS)/bist $(CHECK_NETLIST)

# a netlist with one BIST data bit held low must fail
check-bist-fails:
	@mkdir -p $(CHECKS)/bist_bad
	@sed -f tests/cases/bist_stuck_din.sed $(CHECK_NETLIST) > $(CHECKS)/bist_bad/stuck.v
	@python3 scripts/check_bist.py --simulate $(SIMULATE) --out $(CHECKS)/bist_bad $(CHECKS)/bist_bad/stuck.v \
	  > $(CHECKS)/bist_bad/check.log 2>&1; \
	  status=$$?; grep 'ERROR\|FAIL' $(CHECKS)/bist_bad/check.log | head -4; \
	  test $$status -eq 1 || { echo "BIST check passed a stuck data bit"; exit 1; }
	@echo "BIST check: the stuck data bit failed"

# ---------------------------------------------------------------------------
# All own checks, and each one failing on its bad input. check-ir reads the
# activity that check-power writes, so it comes after it. The four-state
# check runs on the RTL of design.json, which is the RTL of the layout.

.PHONY: checks checks-fail
checks: check-gating check-insertion check-top-layer check-wide-space check-scan check-bist check-power check-ir check-atpg \
  check-patterns sim-xcheck
checks-fail: check-gating-fails check-insertion-fails check-top-layer-fails check-wide-space-fails check-scan-fails check-bist-fails \
  check-power-fails check-ir-fails atpg-fails check-patterns-fails sim-xcheck-fails

# ---------------------------------------------------------------------------
# Synthesized size by unit, written as a page of the documents. SIZE_RUN
# names the run whose synthesis results are read.

.PHONY: size-table
SIZE_RUN ?= r13

size-table:
	python3 scripts/size_by_unit.py --synth $(SYNTH_DIR) $(addprefix --lib ,$(SLOW_LIBS)) --rtl rtl \
	  --run $(SIZE_RUN) --out doc/size_by_unit.rst
