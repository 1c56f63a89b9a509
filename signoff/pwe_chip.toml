# Petropolis-PWE chip, as laid out
include = "signoff/pwe_chip.limits.toml"
design = "design.json"

# The final netlist simulates at about 6.4 us of chip time a second, and
# slower beside the other checks, so a bench run of 11 ms took 32 minutes
# at gate level. Every tool gets three times its time-out.
patience = 3

[vars]
kit_io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"
kit_sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/flow/synth/pwe_chip.v"
def = "build/flow/pwe_chip_final.def"
gds = "build/flow/pwe_chip.gds"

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

# The kit's whole deck, extra rules included, since this is the layout that
# is handed off. The extra rules run on one core for over an hour. The own
# deck checks the kit's recommended rule TM2.bR, the wide TopMetal2 space,
# which the kit's deck reports only where the neighbour of a wide line is
# narrow, and so not between the core ring's wires.
[decks]
extra_rules = true
own = ["signoff/rules/tm2_wide_space.drc"]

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
