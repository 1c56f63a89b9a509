# Layout settings for pwe_chip

export DESIGN_NAME = pwe_chip
export DESIGN_NICKNAME = pwe_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# netlist and constraints, both made by the synthesis stage
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pwe_chip.v
export SDC_FILE = $(FLOW_BUILD)/synth/pwe_chip.sdc

# memories, with the pads' views that the platform adds for a pad ring
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
# The memories have no -40 C view; their fast corner is characterized at -55 C.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_VIEWS)/gds/$(m).gds)
export CORNERS = slow fast

# wire parasitics of the estimates, scaled per corner to the extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# floorplan: die, core and pad ring
# The first synthesis of the whole core gave 1.07 mm2 of cells, and the core
# was sized to hold them and the 1.40 mm2 of macros at 52%. Clock gating and
# NUM_PW 8 later brought the cells to 0.85 mm2, which with scan flops and
# repair fill the core to about 52% once placed.
export DIE_AREA = 0 0 3058 2790
export CORE_AREA = 370.08 370.44 2687.04 2419.20
export FOOTPRINT_TCL = $(FLOW_DIR)pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pad_straps.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl

# clock tree
# The root gates stand at the core centre before the tree is built. The
# kit's fanout limit of 8 binds clock nets too, so leaf clusters hold eight
# sinks at most. The tree builder takes CTS_ARGS in place of the single
# settings, so they are repeated there with the skew bound, without which it
# spends skew on data paths. Buffers 600 um apart on the trunk gave 2.86 ns
# of latest arrival at placement, where 100 um gave 4.50 ns and 300 um 3.20.
export PRE_CTS_TCL = $(FLOW_DIR)cts_roots.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export LAYOUT_SDC_FILES = $(foreach f,flow functional asynchronous,$(abspath $(FLOW_DIR)../constraints/$(f).sdc))

# timing repair, from the tree on
# The memories' inputs need 0.88 ns of hold at the slow corner, and a hold
# margin of 0.1 ns keeps them met once wires are extracted.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# global route, with its own layer adjustments, antennas repaired after the
# route, and a full route once more at its end
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_final.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route, with fill cells placed first; fill without decaps, which
# break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_fill.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final report: static IR drop is judged by sign-off from the pads, so the
# flow's own analysis, fed over the whole top grid, is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
