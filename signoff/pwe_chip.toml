# Petropolis-PWE chip, as laid out
include = "signoff/pwe_chip.limits.toml"
design = "design.json"

[vars]
kit_io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"
kit_sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/flow/synth/pwe_chip.v"
def = "build/flow/pwe_chip_final.def"
gds = "build/flow/pwe_chip.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/functional.sdc", "constraints/asynchronous.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/functional.sdc", "constraints/asynchronous.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
