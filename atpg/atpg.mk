# Stuck-at scan patterns of the final netlist, included from the root Makefile

ATPG := $(BUILD)/atpg
ATPG_ENGINE := $(ATPG)/libfsim.so
ATPG_SEED := 1
ATPG_TARGET := 95
ATPG_THREADS ?= $(THREADS)
ATPG_SETTINGS := --seed $(ATPG_SEED) --target $(ATPG_TARGET) --hold mii_tx_clk=0 --hold mii_rx_clk=0
ATPG_RUN = python3 atpg/atpg.py --engine $(ATPG_ENGINE) $(addprefix --lib ,$(SLOW_LIBS)) \
  --threads $(ATPG_THREADS) $(ATPG_SETTINGS)
ATPG_SOURCES := $(addprefix atpg/,atpg.py engine.py liberty.py model.py sat.py stil.py fsim.cpp)

.PHONY: atpg check-atpg atpg-selftest atpg-fails check-patterns check-patterns-fails

# Build the fault simulator without host-specific code generation.
$(ATPG_ENGINE): atpg/fsim.cpp
	@mkdir -p $(ATPG)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -o $@ $<

$(eval $(call stage_key,atpg,$(ATPG_SOURCES) $(FINAL_NETLIST),$(ATPG_SETTINGS)))

# A run that only misses the target coverage keeps its pattern file, so that
# the pattern checks still run; check-atpg then fails on the coverage.
atpg: $(ATPG)/pwe_chip.stil
$(ATPG)/pwe_chip.stil: $(KEYS)/atpg.key $(ATPG_ENGINE) $(FINAL_NETLIST)
	@mkdir -p $(ATPG)
	$(ATPG_RUN) --out $(ATPG) $(FINAL_NETLIST) 2>&1 | tee $(ATPG)/atpg.log; \
	  status=$${PIPESTATUS[0]}; test $$status -le 1 || { rm -f $@; exit 1; }

check-atpg: $(ATPG)/pwe_chip.stil
	@grep '^ATPG ' $(ATPG)/atpg.log
	@grep -q '^ATPG PASS' $(ATPG)/atpg.log

# A small netlist reaches full coverage, and the same netlist with a memory
# in front of its registers must miss the target.
ATPG_SMALL = python3 atpg/atpg.py --engine $(ATPG_ENGINE) $(addprefix --lib ,$(SLOW_LIBS)) --threads 2 \
  --seed 1 --random-blocks 0 --scan-in scan_in --scan-out scan_out --chains 1

atpg-selftest: $(ATPG_ENGINE)
	@mkdir -p $(ATPG)/small
	$(ATPG_SMALL) --target 100 --out $(ATPG)/small tests/cases/atpg_small.v > $(ATPG)/small/atpg.log 2>&1 \
	  || { cat $(ATPG)/small/atpg.log; exit 1; }
	@tail -1 $(ATPG)/small/atpg.log

atpg-fails: $(ATPG_ENGINE)
	@mkdir -p $(ATPG)/small_blocked
	@$(ATPG_SMALL) --target 95 --out $(ATPG)/small_blocked tests/cases/atpg_blocked.v \
	  > $(ATPG)/small_blocked/atpg.log 2>&1; status=$$?; tail -1 $(ATPG)/small_blocked/atpg.log; \
	  test $$status -eq 1 || { echo "pattern generator passed a netlist below its target"; exit 1; }
	@echo "pattern generator: the blocked netlist missed its target, as it must"

# Simulate every pattern of the file on the final netlist, with the sampled
# faults injected one at a time.
PATTERN_JOBS ?= 2
PATTERN_CHECK = python3 atpg/stil_sim.py check --netlist $(FINAL_NETLIST) --jobs $(PATTERN_JOBS)

check-patterns: $(ATPG)/pwe_chip.stil
	$(PATTERN_CHECK) --stil $< --out $(ATPG)/sim 2>&1 | tee $(ATPG)/check_patterns.log; \
	  test $${PIPESTATUS[0]} -eq 0

# A pattern file with one expected value planted wrong must fail, simulated
# up to the pattern that holds it. The sampled faults that hold scan enables
# at 1, run directly one after another on the pattern that holds most of
# them, must all be caught: with the scan muxes' inputs steady after a load,
# a direct run must still capture SCD where the scan enable stays at 1.
check-patterns-fails: $(ATPG)/pwe_chip.stil
	@mkdir -p $(ATPG)/sim_bad
	@python3 atpg/stil_sim.py plant $< $(ATPG)/sim_bad/planted.stil > $(ATPG)/sim_bad/plant.log 2>&1 \
	  || { cat $(ATPG)/sim_bad/plant.log; exit 1; }
	@cat $(ATPG)/sim_bad/plant.log
	@planted=$$(sed -n 's/^planted: pattern \([0-9]*\),.*/\1/p' $(ATPG)/sim_bad/plant.log); \
	  test -n "$$planted" || { echo "no planted pattern named"; exit 1; }; \
	  $(PATTERN_CHECK) --stil $(ATPG)/sim_bad/planted.stil --faults $(ATPG)/fault_sample.tsv --stop-after $$planted \
	  --out $(ATPG)/sim_bad > $(ATPG)/sim_bad/check.log 2>&1; status=$$?; tail -1 $(ATPG)/sim_bad/check.log; \
	  test $$status -eq 1 || { echo "pattern check passed a planted wrong expected value"; exit 1; }
	@echo "pattern check: the planted wrong value failed, as it must"
	@mkdir -p $(ATPG)/sim_scan_enable
	@python3 tests/cases/scan_enable_faults.py --netlist $(FINAL_NETLIST) --stil $< --faults $(ATPG)/fault_sample.tsv \
	  --out $(ATPG)/sim_scan_enable > $(ATPG)/sim_scan_enable/case.log 2>&1 || { cat $(ATPG)/sim_scan_enable/case.log; exit 1; }
	@cat $(ATPG)/sim_scan_enable/case.log
	@$(PATTERN_CHECK) --stil $(ATPG)/sim_scan_enable/scan_enable.stil --faults $(ATPG)/sim_scan_enable/scan_enable_faults.tsv \
	  --out $(ATPG)/sim_scan_enable > $(ATPG)/sim_scan_enable/check.log 2>&1; status=$$?; \
	  tail -1 $(ATPG)/sim_scan_enable/check.log; \
	  test $$status -eq 0 || { echo "pattern check missed a fault that holds scan enables at 1"; exit 1; }
	@echo "pattern check: every fault that holds scan enables at 1 was caught, as it must be"
