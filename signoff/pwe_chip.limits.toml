# Petropolis-PWE chip, flat, with its pad ring
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[limits]
# 2% of the supply at 1.25 times the workload's power
ir_drop_pct = 1.6

# targets are taken at the slow corner
[power]
corner = "slow_1p08V_125C"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# scan shift and capture on the core clock pin, at the tester's rate
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PHY clocks, 25 MHz
[[timing.clock]]
name = ["mii_tx_clk", "mii_rx_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MII receive, against the PHY's receive clock at its pin
[[timing.port]]
name = ["mii_rxd", "mii_rx_dv", "mii_rx_er"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

# MII transmit, against the PHY's transmit clock at its pin
[[timing.port]]
name = ["mii_txd", "mii_tx_en"]
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# other outputs valid within 12 ns of clk at its pin, into 10 pF
[[timing.port]]
name = "*"
modes = ["func", "bist"]
output_ns = [0.0, -3.305]
load_ff = 10000
against = "pin"

# scan shift and capture at the tester
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# both directions at full load: 8 ports, 31 timeslots, 8 frames per ms
[[goal]]
figure = "bench_tx_payload_bytes_per_ms"
min = 1984

[[goal]]
figure = "bench_rx_payload_bytes_per_ms"
min = 1984

# outline fixed with the pad ring at RTL freeze: 3,058 x 2,790 um
[[goal]]
figure = "die_area_um2"
max = 8531820
