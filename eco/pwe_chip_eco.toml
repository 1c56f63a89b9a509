# Petropolis-PWE chip after the functional ECO of the loop reference
#
# Releases 1.2 and 1.3 only: the build of commit b9498ce makes this layout
# and runs this configuration from signoff/ (make signoff). The current
# Makefile lays out the RTL on main and no longer builds it.
#
# The layout is the frozen flow's routed layout with the change of
# eco/rtl.patch made on it (make patched-layout). The reference netlist is
# the patched RTL's synthesis with the frozen settings, and the design
# description lists the patched copies of the RTL and the bench.
include = "signoff/pwe_chip.limits.toml"
design = "build/patched/design.json"

[vars]
kit_io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"
kit_sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/patched/flow/synth/pwe_chip.v"
def = "build/patched/pwe_chip_final.def"
gds = "build/patched/pwe_chip.gds"

# The kit's own views, with the pad cells and bond pads that the pad ring
# places. Sign-off adds these two only to an early run, and the routed DEF
# does not load without them.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# The kit's whole deck, extra rules included: this is the layout that is
# handed off.
[decks]
extra_rules = true

# The ECO starts from the frozen flow's final routed layout and may only add
# cells in free sites and rewire the changed cones.
[frozen]
start = "build/flow/pwe_chip_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "A functional ECO after RTL freeze: ports, pin shapes and order, outline, clock tree and every placed cell stay as the frozen layout has them, but for the cells that fed only the old cones."
# The cells that fed only the changed registers' old D cones: the multiplexer
# of the last taken frame by port and its buffers, which the new cones
# replace. They drove nothing after the change and loaded the nets that the
# new cones share, so the ECO removes them; make patched-layout writes their
# names to removed_cells.txt in its reports, and make check-patch-removed
# compares that list with this one.
except = [
  "_52812_", "_52813_", "_52814_", "_52815_", "_52816_", "_52817_", "_52818_", "_52819_",
  "_52820_", "_52821_", "_52822_", "_52823_", "_52824_", "_52825_", "_52826_", "_52827_",
  "_52828_", "_52829_", "_52830_", "_52831_", "_52832_", "_52833_", "_52834_", "_52835_",
  "_52836_", "_52837_", "_52838_", "_52839_", "_52840_", "_52841_", "_52842_", "_52843_",
  "_52844_", "_52845_", "_52846_", "_52847_", "_52848_", "_52849_", "_52850_", "_52851_",
  "_52852_", "_52853_", "_52854_", "_52855_", "_52856_", "_52857_", "_52858_", "_52859_",
  "_52860_", "_52861_", "_52862_", "_52863_", "_52864_", "_52865_", "_52866_", "_52867_",
  "_52868_", "_52869_", "_52870_", "_52871_", "_52872_", "_52873_", "_52874_", "_52875_",
  "_52876_", "_52877_", "_52878_", "_52879_", "_52880_", "_52881_", "_52882_", "_52883_",
  "_52884_", "_52885_", "_52886_", "_52887_", "_52888_", "_52889_", "_52890_", "_52891_",
  "fanout22598", "hold24797", "hold24798", "hold24799", "hold25169", "hold25172", "hold25174", "hold25175",
  "hold25177", "hold25179", "hold25180", "hold25182", "load_slew18201", "rebuffer16793", "rebuffer16979", "rebuffer21400",
  "rebuffer21401", "rebuffer21402", "rebuffer21403", "rebuffer21404", "rebuffer7891", "rebuffer7892", "rebuffer7893", "rebuffer7894",
]

# the ECO's own figures (make patched-layout): 493 cells added (353 in the
# new cones, 140 by its repair) and 929 nets routed; the bounds are twice
# those
[[goal]]
figure = "cells_added"
max = 986

[[goal]]
figure = "nets_rerouted"
max = 1858

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/functional.sdc", "constraints/asynchronous.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/functional.sdc", "constraints/asynchronous.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tester.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/tester.sdc"]

# Pads at every corner; the memories have no -40 C view, so the fast corner
# takes their -55 C one.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$kit_io/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$kit_io/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = [
  "$kit_io/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
  "$kit_sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib",
  "$kit_sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib",
]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board drivers, clocks included. The limits give none, so the SDC's own
# driver is named here.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# output pads into the board
[[timing.macro_pin]]
name = [
  "line_pad*.u_tx_clk.u_cell/pad",
  "line_pad*.u_tx_sync.u_cell/pad",
  "line_pad*.u_tx_data.u_cell/pad",
  "mii_pad*.u_txd.u_cell/pad",
  "u_pad_mii_tx_en.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
  "u_pad_bist_done.u_cell/pad",
  "u_pad_bist_fail.u_cell/pad",
]
reason = "The 16 mA output pad's Liberty limit of 2.1 pF lies below the board's 10 pF, which the specification's output budget is timed into; the pin is held to the range of its delay tables (15 pF) instead."

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after placement; in functional mode scan_en and test_mode are low."

# Power at parallel BIST, which draws more than full load (82.6 mW against
# 34.2 mW at the slow corner on the placed netlist), over the window that
# the run prints. The supplies enter at the five VDD and five VSS pads; each
# point lies on the pad's own strap, nearest the pad's centre, as make
# power-sources (flow/power_sources.tcl) prints them from the final database.
[power]
workload = "test=bist"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 281.50, 966.00], ["TopMetal2", 2776.50, 966.00], ["TopMetal2", 413.00, 2501.00], ["TopMetal2", 1653.00, 2501.00], ["TopMetal2", 953.00, 289.00]]
sources.VSS = [["TopMetal2", 300.00, 1827.00], ["TopMetal2", 2758.00, 1827.00], ["TopMetal1", 1281.00, 2490.00], ["TopMetal1", 2645.00, 2490.00], ["TopMetal1", 2105.00, 300.00]]

# crossings: pins without a clock
[[crossing]]
scheme = "synchroniser"
from = ["line_rx_clk", "line_rx_sync", "line_rx_data"]
to = ["u_core.port[*].u_line_sync.stage"]
reason = "Line clock, frame sync and data come from the line interface with no relation to clk; each bit enters its own two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "bist_start"]
to = ["u_core.u_spi_sync.stage"]
reason = "The SPI pins (mode 0, from the host's own clock) and the BIST start pin are asynchronous to clk and enter one two-flop synchronizer per bit."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "The chip reset is asserted asynchronously and released through one reset synchronizer in each clock domain."

# crossings between clk and the two PHY clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_tx_fifo.wr_gray",
  "u_core.u_tx_fifo.rd_gray",
  "u_core.u_rx_fifo.wr_gray",
  "u_core.u_rx_fifo.rd_gray",
]
reason = "Gray-coded FIFO pointers: one bit changes per step, and each side takes the other's pointer through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_tx_fifo.request_write.u_handshake.far_request",
  "u_core.u_tx_fifo.request_write.u_handshake.far_reset",
  "u_core.u_rx_fifo.request_read.u_handshake.far_request",
  "u_core.u_rx_fifo.request_read.u_handshake.far_reset",
]
reason = "Request and acknowledge of the engine soft-reset handshake, each held until the other side answers through its own synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_control.mii_tx_request", "u_core.u_clock_control.mii_rx_request"]
reason = "Enables of the MII clock gates, asked for in clk and synchronized into each PHY clock ahead of the gate's enable flop."

[[crossing]]
scheme = "reset"
from = ["u_core.u_tx_fifo.reader_alive", "u_core.u_rx_fifo.reader_alive"]
reason = "The read side's alive flag is a level held through its reset; the write side takes it through a two-flop synchronizer with its own reset."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx_fifo.storage", "u_core.u_rx_fifo.storage"]
reason = "FIFO words, written one pointer step before the synchronized Gray pointer shows them to the reader, and stable while read."
