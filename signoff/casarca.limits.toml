kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000 instances

[limits]
ir_drop_pct = 1.6                  # 2% of the supply at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS IN SCAN SHIFT
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# CLOCKS IN THE OTHER MODES
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "bist", "tap"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tck"
modes = ["func", "capture", "bist", "tap"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "capture", "bist", "tap"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
load_ff = 8000

# SWITCH AND RADIO PORTS
[[timing.port]]
name = ["sw_rxd*", "sw_rx_dv"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["rd_rxd*", "rd_rx_dv"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = ["sw_tx*", "rd_tx*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [-1.0, 4.5]
against = "pin"
load_ff = 8000

# SPI, RESET AND TAP
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
load_ff = 8000

# BENCH FIGURES
[[goal]]
figure = "bench_line_rate_mbps"
min = 800

[[goal]]
figure = "bench_compress_latency_ns"
max = 170

[[goal]]
figure = "bench_bist_cycles"
max = 30000

# OUTLINE
# Fixed at RTL freeze: 1.844 mm2 of cells and macros at 52% utilization gives a
# 1650 x 2143 um core (1 wide to 1.3 high), and the pad ring brings the die to
# 2360.6 x 2853.9 um.
[[goal]]
figure = "die_area_um2"
max = 6740000
