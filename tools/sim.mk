# Testbench runs, included from the root Makefile

SIM_BUILD ?= build/sim
SIM_TB_FILES := tb/pwe_tb_pkg.sv tb/pwe_ref_model.sv tb/spi_master.sv tb/line_driver.sv \
  tb/line_monitor.sv tb/mii_phy.sv tb/pwe_tb.sv
SIM_SELFTEST_FILES := tb/pwe_tb_pkg.sv tb/pwe_ref_model.sv tb/spi_master.sv tb/line_driver.sv \
  tb/line_monitor.sv tb/mii_phy.sv tb/selftest/spi_reg_model.sv tb/selftest/pwe_tb_selftest.sv

.PHONY: sim sim-run sim-selftest sim-xcheck sim-xcheck-fails

# every run of the bench section of design.json, then "N passed, N failed"
sim:
	SIM_BUILD=$(SIM_BUILD) tools/sim/run_bench.sh

# one run: make sim-run TEST=errors [ARGS="+seed=3 +verbose"]
sim-run:
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	SIM_BUILD=$(SIM_BUILD) SIM_RUNS="+test=$(TEST) $(ARGS)" tools/sim/run_bench.sh

# the bench's own parts against known answers
sim-selftest:
	@mkdir -p $(SIM_BUILD)/selftest
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pwe_tb_selftest \
	  -Itb --Mdir $(SIM_BUILD)/selftest $(SIM_SELFTEST_FILES) > $(SIM_BUILD)/selftest/build.log 2>&1
	$(SIM_BUILD)/selftest/Vpwe_tb_selftest | tee $(SIM_BUILD)/selftest/run.log | grep -v '^- '
	@grep -qx 'SELFTEST PASS' $(SIM_BUILD)/selftest/run.log

# four-state run: no control output unknown after reset
sim-xcheck:
	SIM_BUILD=$(SIM_BUILD) tools/sim/xcheck.sh

# the X-check must fail on a core with an unreset control output
sim-xcheck-fails:
	@if SIM_BUILD=$(SIM_BUILD)/bad tools/sim/xcheck.sh tests/cases/xcheck_bad_core.sv; then \
	  echo "X-check passed a core with an unknown output"; exit 1; \
	else \
	  echo "X-check failed on the bad core, as it must"; \
	fi
