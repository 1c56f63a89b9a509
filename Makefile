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

# CI: sign-off's lock, design and bench checks of the frozen RTL and of the
# patched copy, then the flow through global placement and its checks, and
# the pattern generator on its small netlists.
ci: ci-signoff ci-flow atpg-selftest atpg-fails

# The two configurations run side by side, CI_JOBS jobs each, since their
# mutants are most of CI's time (about eleven minutes each at eight jobs);
# both run to the end, and either failing fails the target.
CI_JOBS ?= 7

ci-signoff: patched-sources
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; \
	signoff run signoff/pwe_chip.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/ci -j $(CI_JOBS) \
	  > $(SIGNOFF_BUILD)/ci.log 2>&1 & frozen=$$!; \
	signoff run signoff/pwe_chip_eco.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/ci_eco -j $(CI_JOBS) \
	  > $(SIGNOFF_BUILD)/ci_eco.log 2>&1 & eco=$$!; \
	wait $$frozen || status=1; wait $$eco || status=1; \
	echo "== signoff/pwe_chip.toml"; cat $(SIGNOFF_BUILD)/ci.log; \
	echo "== signoff/pwe_chip_eco.toml"; cat $(SIGNOFF_BUILD)/ci_eco.log; \
	exit $$status

# The flow that CI runs, through global placement, and its checks.
ci-flow: place check-placed-fails timing equiv early check-floorplan check-floorplan-fails

# ---------------------------------------------------------------------------
# Simulation

include tools/sim.mk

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

# The router writes the final DEF and netlist with the database; the frozen
# layout's sign-off reads these copies.
FROZEN_ODB := $(ECO_RESULTS)/6_final.odb
FROZEN_DEF := $(FLOW_BUILD)/pwe_chip_final.def
FROZEN_NETLIST := $(FLOW_BUILD)/pwe_chip_final.v
FROZEN_SPEF_CORNER = $(ECO_RESULTS)/6_final_$(1).spef
FROZEN_SPEF := $(call FROZEN_SPEF_CORNER,slow)

frozen: $(FROZEN_DEF) $(FROZEN_NETLIST) $(FROZEN_SPEF)

$(eval $(call stage_key,extract_final,$(KEYS)/eco.key flow/extract.tcl,))
$(FROZEN_SPEF): $(KEYS)/extract_final.key $(FROZEN_ODB)
	DEF=$(ECO_RESULTS)/6_final.def SPEF_PREFIX=$(ECO_RESULTS)/6_final $(EXTRACT) \
	  > $(ECO_LOGS)/6_extract.log 2>&1 || { tail -20 $(ECO_LOGS)/6_extract.log; exit 1; }

$(FROZEN_DEF): $(FROZEN_ODB)
	cp $(ECO_RESULTS)/6_final.def $@

$(FROZEN_NETLIST): $(FROZEN_ODB)
	cp $(ECO_RESULTS)/6_final.v $@

# ---------------------------------------------------------------------------
# Functional ECO after RTL freeze: the loop reference change. The RTL on main
# stays frozen; eco/rtl.patch and eco/tb.patch are applied to copies in the
# build folder, and the patched RTL is synthesized with the frozen synthesis
# settings. Its netlist is the reference for the change made on the routed
# layout.

PATCHED := $(BUILD)/patched
PATCHED_RTL_FILES = $(patsubst rtl/%,$(PATCHED)/rtl/%,$(RTL_FILES))
PATCHED_SYNTH_NETLIST := $(PATCHED)/flow/synth/pwe_chip.v

.PHONY: patched-sources patched-synth
patched-sources: $(PATCHED)/rtl.done $(PATCHED)/tb.done $(PATCHED)/design.json

# a copy of a source folder with its patch applied, redone when either changes
define patched_copy
$(eval $(call stage_key,patched_$(1),$(wildcard $(1)/*.sv $(1)/*.svh) eco/$(1).patch,))
$(PATCHED)/$(1).done: $(KEYS)/patched_$(1).key
	rm -rf $(PATCHED)/$(1) $$@ && mkdir -p $(PATCHED)
	cp -r $(1) $(PATCHED)/$(1)
	patch -d $(PATCHED) -p1 --no-backup-if-mismatch -s < eco/$(1).patch
	touch $$@
endef
$(eval $(call patched_copy,rtl))
$(eval $(call patched_copy,tb))

# the design description that the ECO's sign-off reads: the patched copies
$(PATCHED)/design.json: design.json
	@mkdir -p $(PATCHED)
	python3 -c 'import json,sys; d=json.load(open("design.json")); p=sys.argv[1]; \
	  d["files"]=[p+"/"+f for f in d["files"]]; b=d["bench"]; b["files"]=[p+"/"+f for f in b["files"]]; \
	  b["inc"]=[p+"/"+f for f in b["inc"]]; json.dump(d,open(sys.argv[2],"w"),indent=1)' $(PATCHED) $@

patched-synth: $(PATCHED_SYNTH_NETLIST)
$(PATCHED_SYNTH_NETLIST): $(PATCHED)/rtl.done FORCE
	$(MAKE) --no-print-directory synth BUILD=$(PATCHED) RTL_FILES="$(PATCHED_RTL_FILES)"

# ---------------------------------------------------------------------------
# GDS: cells and macros merged from the final database, then the seal ring
# and metal fill

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz
DIE_WIDTH = $(word 3,$(shell grep '^export DIE_AREA' flow/config.mk | cut -d= -f2))
DIE_HEIGHT = $(word 4,$(shell grep '^export DIE_AREA' flow/config.mk | cut -d= -f2))
CORE_AREA = $(strip $(shell grep '^export CORE_AREA' flow/config.mk | cut -d= -f2))
FROZEN_GDS := $(FLOW_BUILD)/pwe_chip.gds

$(ECO_RESULTS)/6_final.gds: $(FROZEN_ODB)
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
$(eval $(call chip_gds,$(ECO_RESULTS)/6_final.gds,$(FLOW_BUILD)/gds,$(FROZEN_GDS)))

.PHONY: frozen frozen-gds
frozen-gds: $(FROZEN_GDS) $(FROZEN_DEF) $(FROZEN_NETLIST)

# ---------------------------------------------------------------------------
# The functional ECO on the frozen routed layout (flow/patch_cones.py,
# flow/patch_layout.tcl). Its result is the fill stage of the flow variant
# patched, whose final report and GDS steps then run as in the base flow.
# Everything that is handed off comes from this layout.

PATCH_REGISTERS := u_core.u_pw_contexts.position_*
PATCH_SETUP_MARGIN := 1.4
PATCH_HOLD_MARGIN := 0.0
PATCHED_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/pwe_chip/patched
PATCHED_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/pwe_chip/patched
PATCHED_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/pwe_chip/patched
PATCH_EDIT := $(PATCHED)/patch_edit.tcl

$(PATCH_EDIT): $(PATCHED_SYNTH_NETLIST) $(FROZEN_NETLIST) $(FROZEN_DEF) flow/patch_cones.py scripts/netlist.py
	@mkdir -p $(PATCHED)
	python3 flow/patch_cones.py --reference $(PATCHED_SYNTH_NETLIST) --layout-netlist $(FROZEN_NETLIST) \
	  --def $(FROZEN_DEF) $(addprefix --lib ,$(SLOW_LIBS)) --registers '$(PATCH_REGISTERS)' --prefix patch \
	  --tcl $@.new --report $(PATCHED)/patch_cones.txt
	mv $@.new $@

$(eval $(call stage_key,patch_layout,$(KEYS)/extract_final.key $(PATCH_EDIT) flow/patch_layout.tcl $(MODE_SDC_func),PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN)))

$(PATCHED_RESULTS)/6_1_fill.odb: $(KEYS)/patch_layout.key $(FROZEN_ODB) $(FROZEN_SPEF)
	@mkdir -p $(PATCHED_RESULTS) $(PATCHED_REPORTS) $(PATCHED_LOGS)
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ROUTED_ODB=$(FROZEN_ODB) PATCH_SDC_FILES="$(MODE_SDC_func)" PATCH_EDIT=$(PATCH_EDIT) \
	  PATCH_REGISTERS='$(PATCH_REGISTERS)' PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) \
	  SLOW_SPEF=$(call FROZEN_SPEF_CORNER,slow) FAST_SPEF=$(call FROZEN_SPEF_CORNER,fast) \
	  FILL_CELLS="$(shell grep '^export FILL_CELLS' flow/config.mk | cut -d= -f2)" \
	  PATCH_REPORTS=$(PATCHED_REPORTS) PATCH_ODB=$@.new \
	  $(LAYOUT_SCRIPT) flow/patch_layout.tcl > $(PATCHED_LOGS)/6_0_patch.log 2>&1 || { tail -20 $(PATCHED_LOGS)/6_0_patch.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(PATCHED_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(PATCHED_RESULTS)/6_final.sdc
	mv $@.new $@

$(PATCHED_RESULTS)/6_final.odb: $(PATCHED_RESULTS)/6_1_fill.odb
	$(LAYOUT) FLOW_VARIANT=patched do-6_report

# The cells that the ECO removes must be the except list of the ECO's
# sign-off configuration; the check must fail on a list with one name
# dropped and one added.
PATCH_REMOVED := $(PATCHED_REPORTS)/removed_cells.txt
.PHONY: check-patch-removed check-patch-removed-fails
check-patch-removed: $(PATCHED_RESULTS)/6_1_fill.odb
	python3 scripts/check_removed.py signoff/pwe_chip_eco.toml $(PATCH_REMOVED)

check-patch-removed-fails: $(PATCHED_RESULTS)/6_1_fill.odb
	@{ tail -n +2 $(PATCH_REMOVED); echo not_removed_cell; } > $(PATCHED_REPORTS)/removed_cells_bad.txt
	@if python3 scripts/check_removed.py signoff/pwe_chip_eco.toml $(PATCHED_REPORTS)/removed_cells_bad.txt; then \
	  echo "removed-cells check passed a wrong list"; exit 1; else echo "removed-cells check failed on the wrong list, as it must"; fi

# the hand-off layout
FINAL_ODB := $(PATCHED_RESULTS)/6_final.odb
FINAL_DEF := $(PATCHED)/pwe_chip_final.def
FINAL_NETLIST := $(PATCHED)/pwe_chip_final.v
FINAL_SPEF_CORNER = $(PATCHED_RESULTS)/6_final_$(1).spef
FINAL_SPEF := $(call FINAL_SPEF_CORNER,slow)
FINAL_GDS := $(PATCHED)/pwe_chip.gds

final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)

$(eval $(call stage_key,extract_patched,$(KEYS)/patch_layout.key flow/extract.tcl,))
$(FINAL_SPEF): $(KEYS)/extract_patched.key $(FINAL_ODB)
	DEF=$(PATCHED_RESULTS)/6_final.def SPEF_PREFIX=$(PATCHED_RESULTS)/6_final $(EXTRACT) \
	  > $(PATCHED_LOGS)/6_extract.log 2>&1 || { tail -20 $(PATCHED_LOGS)/6_extract.log; exit 1; }

$(FINAL_DEF): $(FINAL_ODB)
	cp $(PATCHED_RESULTS)/6_final.def $@

$(FINAL_NETLIST): $(FINAL_ODB)
	cp $(PATCHED_RESULTS)/6_final.v $@

$(PATCHED_RESULTS)/6_final.gds: $(FINAL_ODB)
	$(LAYOUT) FLOW_VARIANT=patched do-gds

$(eval $(call chip_gds,$(PATCHED_RESULTS)/6_final.gds,$(PATCHED)/gds,$(FINAL_GDS)))

.PHONY: patched-layout patched-gds
patched-layout: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
patched-gds: $(FINAL_GDS)

gds: frozen-gds $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST)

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
TIMING_STAGES := placed cts grt routed frozen final
TIMING_DB_placed = $(PLACED_ODB)
TIMING_DB_cts = $(LAYOUT_RESULTS)/4_cts.odb
TIMING_DB_grt = $(LAYOUT_RESULTS)/5_1_grt.odb
TIMING_DB_routed = $(LAYOUT_RESULTS)/6_final.odb
TIMING_SPEF_routed = $(call ROUTED_SPEF,CORNER)
TIMING_DB_frozen = $(FROZEN_ODB)
TIMING_SPEF_frozen = $(call FROZEN_SPEF_CORNER,CORNER)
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
$(REPORTS)/timing_frozen.txt: $(FROZEN_ODB) $(FROZEN_SPEF)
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

# paths into the registers that the functional ECO changes, before (the
# frozen layout) and after (the patched layout), setup at slow in func
CHANGED_GROUPS := $(foreach g,taken play bit nco,u_core.u_pw_contexts.position_$(g))
.PHONY: changed-paths
changed-paths: $(REPORTS)/changed_paths_frozen.txt $(REPORTS)/changed_paths_final.txt
	@cat $^
$(REPORTS)/changed_paths_frozen.txt: $(FROZEN_ODB) $(FROZEN_SPEF)
$(REPORTS)/changed_paths_final.txt: $(FINAL_ODB) $(FINAL_SPEF)
$(REPORTS)/changed_paths_%.txt: scripts/changed_paths.tcl $(MODE_SDC_func)
	@mkdir -p $(REPORTS)
	LIBS="$(SLOW_LIBS)" SDC_FILES="$(MODE_SDC_func)" DATABASE=$(TIMING_DB_$*) SPEF=$(subst CORNER,slow,$(TIMING_SPEF_$*)) \
	  SIDE=max STAGE=$* CORNER=slow REGISTER_GROUPS="$(CHANGED_GROUPS)" REPORT=$@ \
	  $(LAYOUT_SCRIPT) scripts/changed_paths.tcl > $(REPORTS)/changed_paths_$*.log 2>&1 || { tail $(REPORTS)/changed_paths_$*.log; exit 1; }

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

# the hand-off views align to the sign-off run of the ECO's layout
VIEWS_REFERENCE := $(SIGNOFF_BUILD)/eco/timing/func
include scripts/views.mk

# ---------------------------------------------------------------------------
# Sign-off: the whole build from a clean checkout to GDS, then the frozen
# layout and the ECO's layout, each signed off with its own configuration,
# side by side with half the jobs each, and the own checks on the ECO's
# layout, which is the one handed off. Every part runs, and any one failing
# fails the target. Only the release's recording run takes
# SIGNOFF_FLAGS=--record; without it both runs compare their figures with
# runs/signoff.csv. The layout keeps THREADS, since its results repeat only
# at a fixed thread count; the sign-off command's jobs are set apart.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_HALF = $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))

signoff: frozen-gds $(FROZEN_SPEF) patched-sources $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; \
	signoff run signoff/pwe_chip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/full -j $(SIGNOFF_HALF) \
	  > $(SIGNOFF_BUILD)/full.log 2>&1 & frozen=$$!; \
	signoff run signoff/pwe_chip_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_BUILD)/eco -j $(SIGNOFF_HALF) \
	  > $(SIGNOFF_BUILD)/eco.log 2>&1 & eco=$$!; \
	wait $$frozen || status=1; wait $$eco || status=1; \
	echo "== frozen layout, signoff/pwe_chip.toml"; cat $(SIGNOFF_BUILD)/full.log; \
	echo "== ECO's layout, signoff/pwe_chip_eco.toml"; cat $(SIGNOFF_BUILD)/eco.log; \
	$(MAKE) --no-print-directory checks checks-fail timing-frozen timing-final worst-paths changed-paths \
	  check-patch-removed check-patch-removed-fails || status=1; \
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
