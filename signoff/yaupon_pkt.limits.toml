# Yaupon-PKT peak tracker: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; the bound is twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times the load; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# targets hold at the slow corner
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.5

[[timing.clock]]
name = "result_clk"
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 5.0

[[timing.clock]]
name = "shift_clk*"
modes = ["scan_shift", "scan_capture"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "ts_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_phase*"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "mbist"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_stream_efficiency_pct"
min = 98.0

# intake lost at a sub-frame mark: the 256-cycle sweep and the mark's own beat
[[goal]]
figure = "bench_mark_gap_cycles"
max = 257

# a configuration write costs only its own beat
[[goal]]
figure = "bench_config_gap_cycles"
max = 1

# outline at RTL freeze: 53% starting utilization of the 4,265,410 um2 core
# gives a die of 4,723,554 um2 (2,550.24 x 1,852.20 um); the bound allows site
# and row rounding when the die is reshaped to 3:2
[[goal]]
figure = "die_area_um2"
max = 4750000
