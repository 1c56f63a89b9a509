# Tool commands of the build, included by the Makefile

THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
# The memories have no -40 C view; their fast corner is characterized at -55 C.
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
        $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# synthesis: pads, scan flops and hold cells are left to layout
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTHESIZE = TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(LEFS)" SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" NUM_CORES=$(THREADS) DESIGN_NAME=pwe_chip NUM_PW=$(NUM_PW) \
  SYNTH_FILES="$(RTL_FILES)" SDC_FILE=$(abspath $(FLOW_SDC)) \
  SYNTH_STAGES=$(abspath $(SYNTH_DIR)/stages) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) \
  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)

# what a change of synthesis depends on, beside its script and sources
SYNTH_SETTINGS = $(SLOW_LIBS) $(LEFS) $(SYNTH_DONT_USE)

# cells without buffers, and all cells, from the synthesis report
COUNT_CELLS = awk '$$3 ~ /^sg13g2_/ && $$3 !~ /IOPad/ { all += $$1; area += $$2; if ($$3 !~ /^sg13g2_buf_/) logic += $$1 } \
  END { printf "standard cells %d, without buffers %d, area %.0f um2\n", all, logic, area }' $(SYNTH_DIR)/synth_stat.txt

# layout: the flow's make, run on the router, one stage at a time
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS)
LAYOUT_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/pwe_chip/base
LAYOUT_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/pwe_chip/base

# own scripts on a saved layout
LAYOUT_SCRIPT = /usr/local/bin/laypnr -exit -threads $(THREADS)

# Equivalence of the placed netlist with the RTL. The pads are modeled as
# wires, and the supply pads, which hold no logic, are left out of the copy of
# the netlist; the stages of synthesis, which only guide the search, get the
# same treatment. Both test pins are held low: line_tx_data carries the scan
# outputs too, and taking it out of the comparison would leave the transmit
# path unproved. The checker refuses paths through links, so it runs in the
# build folder's real path.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/flow/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
define EQUIV
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn models --lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib -o $(EQUIV_DIR)/in/pads.v 2> $(EQUIV_DIR)/models.log
	gatesyn ref --top pwe_chip $(addprefix --lib ,$(EQUIV_LIBS)) -G NUM_PW=$(NUM_PW) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/ref.findings $(EQUIV_DIR)/in/pads.v $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log \
	  || (tail -20 $(EQUIV_DIR)/ref.log; false)
	sed -e '/^ *sg13g2_IOPad\(Vdd\|Vss\|IOVdd\|IOVss\) .*();$$/d' $(PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	for stage in $(EQUIV_DIR)/in/stages/*.v; do \
	  sed -i -e '/^ *sg13g2_IOPad\(Vdd\|Vss\|IOVdd\|IOVss\) .*();$$/d' $$stage && cat $(EQUIV_DIR)/in/pads.v >> $$stage; \
	done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pwe_chip'"; \
	  echo "verilog_design2_top: 'pwe_chip'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'mii_tx_clk', 'mii_rx_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1 \
	  || (tail -8 equiv.log | cut -c1-600; false)
	@tail -1 $(EQUIV_DIR)/equiv.log | cut -c1-400
endef
comma := ,
