# Petropolis-PWE build

SHELL := /bin/bash
NUM_PW ?= 8
BUILD := build
FLOW_BUILD := $(BUILD)/flow
SIGNOFF_BUILD := $(BUILD)/signoff
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pwe_chip.v
FLOW_SDC := $(SYNTH_DIR)/pwe_chip.sdc
KEYS := $(FLOW_BUILD)/keys
REPORTS := $(FLOW_BUILD)/reports

# RTL_EXTRA adds sources that are not part of the design, such as a stand-in
# for a unit that is not written yet.
RTL_FILES = $(sort $(wildcard rtl/*.sv)) $(RTL_EXTRA)

include tools/flow.mk

.PHONY: all ci ci-signoff ci-flow signoff views model synth floorplan place cts grt route eco final gds check-placed-fails timing equiv early check-floorplan check-floorplan-fails picture congestion clean-flow FORCE
all: ci-flow

# CI: sign-off's lock, design, bench, mutant and coverage checks of the RTL,
# the runs too long for the bench section, the flow through global placement
# and its checks, and the pattern generator on its small netlists. The long
# runs go side by side with the sign-off checks, on the cores those leave;
# each one's output is printed whole when it ends.
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-signoff sim-long
	$(MAKE) ci-flow atpg-selftest atpg-fails

# Mutants are most of CI's time, so the sign-off checks take most cores:
# twelve jobs, and the long runs' build and run use one to four more.
CI_JOBS ?= 12

ci-signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	signoff run signoff/pwe_chip.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/ci -j $(CI_JOBS)

# The flow that CI runs, through global placement, and its checks.
ci-flow: place check-placed-fails timing equiv early check-floorplan check-floorplan-fails

# ---------------------------------------------------------------------------
# Simulation

include tools/sim.mk

# Runs of the RTL alone, too long for the bench section of design.json,
# whose runs the gate-level check repeats: holdover simulates 37 ms.
.PHONY: sim-long
sim-long:
	$(MAKE) sim-run TEST=holdover SIM_BUILD=$(BUILD)/sim_long

# ---------------------------------------------------------------------------
# Modes and their constraints

MODES := func bist shift capture
MODE_SDC_func := constraints/func.sdc constraints/functional.sdc constraints/asynchronous.sdc
MODE_SDC_bist := constraints/bist.sdc constraints/functional.sdc constraints/asynchronous.sdc
MODE_SDC_shift := constraints/shift.sdc constraints/tester.sdc
MODE_SDC_capture := constraints/capture.sdc constraints/tester.sdc

# ---------------------------------------------------------------------------
# Stage keys

# A stage reruns when the contents of its inputs change, not their dates. Its
# key holds a hash of those inputs and of the key before it, and is rewritten
# only when the hash changes.
define stage_key
$(KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(KEYS)
	@{ sha256sum $(2) | cut -d' ' -f1; echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis

SYNTH_INPUTS = $(RTL_FILES) constraints/flow.sdc constraints/functional.sdc tools/synth.tcl
$(eval $(call stage_key,synth,$(SYNTH_INPUTS),NUM_PW=$(NUM_PW) $(SYNTH_SETTINGS)))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	cat constraints/flow.sdc constraints/functional.sdc > $(FLOW_SDC)
	$(SYNTHESIZE)
	@$(COUNT_CELLS) | tee $(SYNTH_DIR)/cell_count.txt

# ---------------------------------------------------------------------------
# Floorplan: pad ring, scan flops, macros, rows and power grid

# Run steps of the layout flow once the key of the first one changes.
define layout_step
$(eval $(call stage_key,$(1),$(KEYS)/$(2).key $(3),))
$(LAYOUT_RESULTS)/$(1).odb: $(KEYS)/$(1).key $(LAYOUT_RESULTS)/$(2).odb
	$$(LAYOUT) $(4)
endef

# The netlist enters the flow as its first database.
$(eval $(call stage_key,1_synth,$(KEYS)/synth.key constraints/asynchronous.sdc,))
$(LAYOUT_RESULTS)/1_synth.odb: $(KEYS)/1_synth.key $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cat $(FLOW_SDC) constraints/asynchronous.sdc > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth

$(eval $(call layout_step,2_1_floorplan,1_synth,flow/config.mk flow/layer_rc.tcl flow/pad_ring.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl,do-2_1_floorplan))
$(eval $(call layout_step,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl,do-2_2_floorplan_macro))
$(eval $(call layout_step,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/rows.tcl,do-2_3_floorplan_tapcell))
$(eval $(call layout_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/pad_straps.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))

floorplan: $(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb

# ---------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair and legalization

$(eval $(call layout_step,3_2_place_iop,2_4_floorplan_pdn,,do-3_1_place_gp_skip_io do-3_2_place_iop))
$(eval $(call layout_step,3_3_place_gp,3_2_place_iop,flow/scan_stitch.tcl,do-3_3_place_gp))
$(eval $(call layout_step,3_5_place_dp,3_3_place_gp,flow/place_repair.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# ---------------------------------------------------------------------------
# Clock tree: root gates at the core centre, tree, setup and hold repair

$(eval $(call layout_step,4_cts,3_5_place_dp,flow/cts_roots.tcl flow/cts_repair.tcl constraints/flow.sdc,do-4_1_cts do-4_cts))

cts: $(LAYOUT_RESULTS)/4_cts.odb

# ---------------------------------------------------------------------------
# Routing: global route with repair and antenna diodes, fill cells, detailed
# route, final database and parasitics

$(eval $(call layout_step,5_1_grt,4_cts,flow/grt_layers.tcl flow/grt_final.tcl,do-5_1_grt))
$(eval $(call layout_step,5_2_route,5_1_grt,flow/route_fill.tcl,do-5_2_route))
$(eval $(call layout_step,5_route,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call layout_step,6_final,5_route,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb

# Parasitics of a routed layout at each corner, extracted again from its DEF
# in a session of its own (see flow/extract.tcl). The router's own SPEF is
# not used.
EXTRACT = LEFS="$(PICTURE_LEFS)" TECH_LEF=$(TECH_LEF) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  openroad -no_splash -exit -threads $(THREADS) flow/extract.tcl
ROUTED_SPEF = $(LAYOUT_RESULTS)/6_final_$(1).spef

$(eval $(call stage_key,extract_routed,$(KEYS)/6_final.key flow/extract.tcl,))
$(call ROUTED_SPEF,slow): $(KEYS)/extract_routed.key $(LAYOUT_RESULTS)/6_final.odb
	DEF=$(LAYOUT_RESULTS)/6_final.def SPEF_PREFIX=$(LAYOUT_RESULTS)/6_final $(EXTRACT) \
	  > $(LAYOUT_LOGS)/6_extract.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/6_extract.log; exit 1; }

# ---------------------------------------------------------------------------
# ECO on the routed database: hold in scan capture, which the flow does not
# time. Capture times every path of shift as well as scan_en itself, so its
# constraints alone are read: shift's case analysis on scan_en would hide
# the paths that capture adds. The result is the fill stage of the flow variant eco, whose final
# report and GDS steps then run as in the base flow.

ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/pwe_chip/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/pwe_chip/eco
ECO_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/pwe_chip/eco
# With the routed parasitics the repair pads every shift path under its
# margin: 0.1 ns took 2,141 hold cells, 0.05 ns about 700.
ECO_HOLD_MARGIN := 0.05

$(eval $(call stage_key,eco,$(KEYS)/extract_routed.key flow/eco_test_hold.tcl $(MODE_SDC_capture),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)))

$(ECO_RESULTS)/6_1_fill.odb: $(KEYS)/eco.key $(LAYOUT_RESULTS)/6_final.odb $(call ROUTED_SPEF,slow)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ROUTED_ODB=$(LAYOUT_RESULTS)/6_final.odb ECO_SDC_FILES="$(MODE_SDC_capture)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SLOW_SPEF=$(call ROUTED_SPEF,slow) FAST_SPEF=$(call ROUTED_SPEF,fast) \
	  FILL_CELLS="$(shell grep '^export FILL_CELLS' flow/config.mk | cut -d= -f2)" \
	  ECO_REPORTS=$(ECO_REPORTS) ECO_ODB=$@.new \
	  $(LAYOUT_SCRIPT) flow/eco_test_hold.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.new $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(LAYOUT) FLOW_VARIANT=eco do-6_report

eco: $(ECO_RESULTS)/6_final.odb

# The router writes the final DEF and netlist with the database; sign-off
# and the hand-off views read these copies.
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_BUILD)/pwe_chip_final.def
FINAL_NETLIST := $(FLOW_BUILD)/pwe_chip_final.v
FINAL_SPEF_CORNER = $(ECO_RESULTS)/6_final_$(1).spef
FINAL_SPEF := $(call FINAL_SPEF_CORNER,slow)

final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)

$(eval $(call stage_key,extract_final,$(KEYS)/eco.key flow/extract.tcl,))
$(FINAL_SPEF): $(KEYS)/extract_final.key $(FINAL_ODB)
	DEF=$(ECO_RESULTS)/6_final.def SPEF_PREFIX=$(ECO_RESULTS)/6_final $(EXTRACT) \
	  > $(ECO_LOGS)/6_extract.log 2>&1 || { tail -20 $(ECO_LOGS)/6_extract.log; exit 1; }

$(FINAL_DEF): $(FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.def $@

$(FINAL_NETLIST): $(FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.v $@

# ---------------------------------------------------------------------------
# GDS: cells and macros merged from the final database, then the seal ring
# and metal fill

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz
DIE_WIDTH = $(word 3,$(shell grep '^export DIE_AREA' flow/config.mk | cut -d= -f2))
DIE_HEIGHT = $(word 4,$(shell grep '^export DIE_AREA' flow/config.mk | cut -d= -f2))
CORE_AREA = $(strip $(shell grep '^export CORE_AREA' flow/config.mk | cut -d= -f2))
FINAL_GDS := $(FLOW_BUILD)/pwe_chip.gds

$(ECO_RESULTS)/6_final.gds: $(FINAL_ODB)
	$(LAYOUT) FLOW_VARIANT=eco do-gds

# Metal fill comes from the kit's filler, without its Activ and poly step,
# which had not ended after half an hour on a die of this size. gds_fill.py
# then adds tiled Activ and poly fill, and metal fill in every 100 um tile of
# the core that stays under 30%. It fills only
# inside a seal ring, so the ring goes in first. The kit's seal ring script
# hands its width to the ring's vertical size, so the die's height goes in
# as the width; gds_seal.py checks the ring against the die.
# $(1): the router's GDS, $(2): work folder, $(3): the chip's GDS
define chip_gds
$(3): $(1) flow/gds_seal.py flow/gds_fill.py
	@mkdir -p $(2)
	@rm -f $(2)/*.gds
	$$(KIT_KLAYOUT_RUN) -r $$(KIT_SCRIPTS)/sealring.py -rd width=$$(DIE_HEIGHT) -rd height=$$(DIE_WIDTH) \
	  -rd output=$$(abspath $(2))/sealring.gds > $(2)/sealring.log 2>&1 || { tail $(2)/sealring.log; exit 1; }
	$$(KIT_KLAYOUT_RUN) -r flow/gds_seal.py -rd design=$(1) -rd seal=$(2)/sealring.gds \
	  -rd top_name=pwe_chip -rd die_width=$$(DIE_WIDTH) -rd die_height=$$(DIE_HEIGHT) -rd output=$(2)/sealed.gds \
	  2>&1 | tee $(2)/seal.log; test $$$${PIPESTATUS[0]} -eq 0
	$$(KIT_KLAYOUT_RUN) -r $$(KIT_SCRIPTS)/filler.py -rd output_file=$$(abspath $(2))/filled.gds -rd no_activ \
	  $$(abspath $(2))/sealed.gds > $(2)/filler.log 2>&1 || { tail $(2)/filler.log; exit 1; }
	$$(KIT_KLAYOUT_RUN) -r flow/gds_fill.py -rd design=$(2)/filled.gds -rd top_name=pwe_chip -rd core_area="$$(CORE_AREA)" \
	  -rd output=$(2)/chip.gds 2>&1 | tee $(2)/fill.log; test $$$${PIPESTATUS[0]} -eq 0
	mv $(2)/chip.gds $$@
endef
$(eval $(call chip_gds,$(ECO_RESULTS)/6_final.gds,$(FLOW_BUILD)/gds,$(FINAL_GDS)))

gds: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST)

# Supply feed points for the power section of the sign-off configuration,
# printed from the final database.
.PHONY: power-sources
power-sources: $(FINAL_ODB) flow/power_sources.tcl
	@mkdir -p $(REPORTS)
	DATABASE=$(FINAL_ODB) SOURCES=$(REPORTS)/power_sources.toml $(LAYOUT_SCRIPT) flow/power_sources.tcl \
	  2>&1 | grep '^power source\|^sources\|ERROR'; test $${PIPESTATUS[0]} -eq 0

PLACED_DEF := $(FLOW_BUILD)/pwe_chip_placed.def
PLACED_ODB := $(LAYOUT_RESULTS)/3_place.odb
PLACED_NETLIST := $(FLOW_BUILD)/pwe_chip_placed.v

place: $(PLACED_DEF)

# Check the placed design as CI requires, then write its DEF and netlist.
$(PLACED_DEF): $(LAYOUT_RESULTS)/3_5_place_dp.odb flow/check_placed.tcl
	@mkdir -p $(REPORTS)
	PLACED_ODB=$(LAYOUT_RESULTS)/3_place.odb SDC_FILES="constraints/flow.sdc constraints/functional.sdc constraints/asynchronous.sdc" \
	  LIBS="$(SLOW_LIBS)" PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_SCRIPT) flow/check_placed.tcl 2>&1 | tee $(REPORTS)/check_placed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The same check with a constraint that matches nothing, and with an output
# left unconstrained, must fail on each.
check-placed-fails: $(PLACED_DEF)
	@for fault in unmatched:constraints unconstrained:'timing setup'; do \
	  case=$${fault%%:*}; item=$${fault#*:}; \
	  PLACED_ODB=$(PLACED_ODB) LIBS="$(SLOW_LIBS)" PLACED_DEF=$(REPORTS)/bad.def PLACED_NETLIST=$(REPORTS)/bad.v \
	    SDC_FILES="constraints/flow.sdc constraints/functional.sdc constraints/asynchronous.sdc tests/cases/placed_$$case.sdc" \
	    $(LAYOUT_SCRIPT) flow/check_placed.tcl > $(REPORTS)/check_placed_$$case.log 2>&1 \
	    && { echo "placed-design check passed tests/cases/placed_$$case.sdc"; exit 1; }; \
	  grep -q "^FAIL: $$item" $(REPORTS)/check_placed_$$case.log || { echo "missed fault: $$case"; exit 1; }; \
	  grep -m1 "^FAIL" $(REPORTS)/check_placed_$$case.log; \
	done; echo "placed-design check: 2 planted faults caught"

# ---------------------------------------------------------------------------
# Timing in every mode, at the slow and fast corners, of a saved stage

CORNERS := slow fast
rparen := )
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_fast := fast_1p32V_m40C

# stage name, database and parasitics of each report
TIMING_STAGES := placed cts grt routed final
TIMING_DB_placed = $(PLACED_ODB)
TIMING_DB_cts = $(LAYOUT_RESULTS)/4_cts.odb
TIMING_DB_grt = $(LAYOUT_RESULTS)/5_1_grt.odb
TIMING_DB_routed = $(LAYOUT_RESULTS)/6_final.odb
TIMING_SPEF_routed = $(call ROUTED_SPEF,CORNER)
TIMING_DB_final = $(FINAL_ODB)
TIMING_SPEF_final = $(call FINAL_SPEF_CORNER,CORNER)

# The placed report is the one that CI runs; it keeps its old name.
timing: $(REPORTS)/timing_summary.txt
$(REPORTS)/timing_summary.txt: $(REPORTS)/timing_placed.txt
	cp $< $@

$(foreach stage,$(TIMING_STAGES),$(eval timing-$(stage): $(REPORTS)/timing_$(stage).txt))
.PHONY: $(addprefix timing-,$(TIMING_STAGES))

$(REPORTS)/timing_placed.txt: $(PLACED_DEF)
$(REPORTS)/timing_cts.txt: $(LAYOUT_RESULTS)/4_cts.odb
$(REPORTS)/timing_grt.txt: $(LAYOUT_RESULTS)/5_1_grt.odb
$(REPORTS)/timing_routed.txt: $(LAYOUT_RESULTS)/6_final.odb $(call ROUTED_SPEF,slow)
$(REPORTS)/timing_final.txt: $(FINAL_ODB) $(FINAL_SPEF)
$(REPORTS)/timing_%.txt: flow/report_timing.tcl $(foreach m,$(MODES),$(MODE_SDC_$(m)))
	@mkdir -p $(REPORTS)
	@rm -f $@
	@set -e; for mode in $(MODES); do for corner in $(CORNERS); do \
	  case $$mode in $(foreach m,$(MODES),$(m)$(rparen) sdc="$(MODE_SDC_$(m))";;) esac; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; name=$(CORNER_NAME_slow);; fast) libs="$(CORNER_LIBS_fast)"; name=$(CORNER_NAME_fast);; esac; \
	  echo "timing $* $$mode $$name"; \
	  DATABASE=$(TIMING_DB_$*) SPEF="$(subst CORNER,$$corner,$(TIMING_SPEF_$*))" STAGE=$* MODE=$$mode CORNER=$$name SDC_FILES="$$sdc" LIBS="$$libs" \
	    REPORT=$(REPORTS)/timing_$*_$${mode}_$$corner.txt SUMMARY=$@ \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(REPORTS)/timing_$*_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(REPORTS)/timing_$*_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $@

# the worst setup paths of func at slow and hold paths at fast on the final
# layout, each summed by kind of step
.PHONY: worst-paths
worst-paths: $(REPORTS)/worst_setup_func_slow.txt $(REPORTS)/worst_hold_func_fast.txt
$(REPORTS)/worst_setup_func_slow.txt $(REPORTS)/worst_hold_func_fast.txt: $(FINAL_ODB) $(FINAL_SPEF) scripts/worst_paths.tcl
	@mkdir -p $(REPORTS)
	LIBS="$(SLOW_LIBS)" SDC_FILES="$(MODE_SDC_func)" DATABASE=$(FINAL_ODB) SPEF=$(call FINAL_SPEF_CORNER,slow) \
	  SIDE=max COUNT=5 MODE=func CORNER=slow REPORT=$(REPORTS)/worst_setup_func_slow.txt \
	  $(LAYOUT_SCRIPT) scripts/worst_paths.tcl > $(REPORTS)/worst_setup.log 2>&1 || { tail $(REPORTS)/worst_setup.log; exit 1; }
	LIBS="$(FAST_LIBS)" SDC_FILES="$(MODE_SDC_func)" DATABASE=$(FINAL_ODB) SPEF=$(call FINAL_SPEF_CORNER,fast) \
	  SIDE=min COUNT=5 MODE=func CORNER=fast REPORT=$(REPORTS)/worst_hold_func_fast.txt \
	  $(LAYOUT_SCRIPT) scripts/worst_paths.tcl > $(REPORTS)/worst_hold.log 2>&1 || { tail $(REPORTS)/worst_hold.log; exit 1; }
	@cat $(REPORTS)/worst_setup_func_slow.txt $(REPORTS)/worst_hold_func_fast.txt

# delay cells, buffers and gates in the fan-in of each output pad on the
# final layout
.PHONY: output-cones
output-cones: $(FINAL_ODB) scripts/output_cones.tcl
	@mkdir -p $(REPORTS)
	DATABASE=$(FINAL_ODB) $(LAYOUT_SCRIPT) scripts/output_cones.tcl > $(REPORTS)/output_cones.log 2>&1 || { tail $(REPORTS)/output_cones.log; exit 1; }
	@grep -v '^read \|generated-by\|ORD-0030' $(REPORTS)/output_cones.log

# global route estimate of congestion on the placed design
congestion: $(REPORTS)/congestion.log
$(REPORTS)/congestion.log: $(PLACED_DEF) flow/route_estimate.tcl flow/fastroute.tcl
	PLACED_ODB=$(PLACED_ODB) FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  CONGESTION_REPORT=$(REPORTS)/congestion.rpt $(LAYOUT_SCRIPT) flow/route_estimate.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -A12 'Final congestion report' $@ | head -14

# ---------------------------------------------------------------------------
# Checks on the placed design

$(PLACED_NETLIST): $(PLACED_DEF)

# the placed netlist against the RTL, in functional mode
equiv: $(PLACED_NETLIST)
	$(EQUIV)

# sign-off's early checks: constraints in every mode and corner
early: $(PLACED_DEF)
	signoff run signoff/pwe_chip.toml --early $(PLACED_DEF) --out $(SIGNOFF_BUILD)/early -j $(THREADS)

# floorplan and scan targets, on the placed design and the layout settings
check-floorplan: $(PLACED_DEF)
	PLACED_ODB=$(PLACED_ODB) LAYOUT_CONFIG=flow/config.mk $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^read \|generated-by\|ORD-0030' | tee $(REPORTS)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# The same check on a damaged copy and bad settings must fail on each fault.
check-floorplan-fails: $(PLACED_DEF)
	@PLACED_ODB=$(PLACED_ODB) LAYOUT_CONFIG=tests/cases/floorplan_bad.mk DAMAGE=tests/cases/floorplan_bad.tcl \
	  $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep '^FAIL' $(REPORTS)/check_floorplan_bad.log; \
	  for item in 'macro orientation' 'keep-outs' 'scan chains' 'routing layers'; do \
	    grep -q "^FAIL $$item:" $(REPORTS)/check_floorplan_bad.log || { echo "missed fault: $$item"; exit 1; }; \
	  done; \
	  test $$status -eq 1 && echo "floorplan check: 4 planted faults caught"

# pictures of the placed and the final design. The final ones are committed:
# doc/images/pwe_chip.png shows the floorplan without the grid and the wires,
# drawn at 1.5 um a pixel, where the placed cells show, and scaled to 800
# pixels (ImageMagick); doc/images/pwe_chip_grid.png has everything at 4 um
# a pixel.
PICTURE_LEFS = $(TECH_LEF) $(LEFS) $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" openroad -exit flow/picture.tcl
picture: $(FLOW_BUILD)/pwe_chip_placed.png
$(FLOW_BUILD)/pwe_chip_placed.png: $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=2 $(PICTURE) > $(REPORTS)/picture.log 2>&1

picture-final: doc/images/pwe_chip.png doc/images/pwe_chip_grid.png
doc/images/pwe_chip.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(REPORTS)/pwe_chip_floorplan.png PICTURE_RESOLUTION=1.5 PICTURE_VIEW=floorplan \
	  $(PICTURE) > $(REPORTS)/picture_final.log 2>&1
	convert $(REPORTS)/pwe_chip_floorplan.png -resize 800x $@
	@ls -l $@

doc/images/pwe_chip_grid.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=4 $(PICTURE) > $(REPORTS)/picture_grid.log 2>&1
	@ls -l $@

# the hand-off views align to the sign-off run of the final layout
VIEWS_REFERENCE := $(SIGNOFF_BUILD)/full/timing/func
include scripts/views.mk

# ---------------------------------------------------------------------------
# Sign-off: the whole build from a clean checkout to GDS, the sign-off
# command on the final layout, then the own checks and their planted faults,
# the four-state check of the RTL among them, with the final timing and the
# worst paths. Every part runs, and any one failing fails the target. Only
# the release's recording run takes SIGNOFF_FLAGS=--record; without it the
# run compares its figures with runs/signoff.csv. The layout keeps THREADS,
# since its results repeat only at a fixed thread count; the sign-off
# command's jobs are set apart.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

signoff: gds $(FINAL_SPEF)
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; \
	signoff run signoff/pwe_chip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/full -j $(SIGNOFF_JOBS) \
	  > $(SIGNOFF_BUILD)/full.log 2>&1 || status=1; \
	cat $(SIGNOFF_BUILD)/full.log; \
	$(MAKE) --no-print-directory checks checks-fail timing-final worst-paths || status=1; \
	exit $$status

# the ordering models, outside CI
model:
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure, on the final
# layout and netlist

CHECK_DATABASE := $(FINAL_ODB)
CHECK_SPEF := $(FINAL_SPEF)
POWER_DATABASE := $(FINAL_ODB)
POWER_SPEF := $(FINAL_SPEF)
include scripts/checks.mk
include scripts/activity.mk
include atpg/atpg.mk

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(KEYS) $(SYNTH_DIR)
