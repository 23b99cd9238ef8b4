# ----------------------------------------------------------------
# rauma_src.limits.toml
# Sign-off limits from the Rauma-SRC specification
# ----------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 204000                  # twice the planned 102,000 placed cells

[limits]
ir_drop_pct = 1.6               # 2% per rail at 1.25 times full-load power, read at full-load power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.259            # a crossing or an asynchronous input settles within one core period

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 9.259               # 108 MHz

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func", "mbist"]
period_ns = 18.518              # 54 MHz, divided from the core clock

[[timing.clock]]
name = ["clk_core", "clk_ctrl"]
modes = ["shift"]
period_ns = 40.0                # scan shift at 25 MHz

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 50.0                # 20 MHz, asynchronous

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.28]

# ---------------------------------------------------------------- ports

[[timing.port]]
name = ["req_*", "fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["strobe"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_latency_cycles"            # strobe to the last beat of its frame
max = 1700

[[goal]]
figure = "bench_lane_cycles"               # one lane's first tap to its last in a frame
max = 1536

[[goal]]
figure = "bench_partial_enable_permille"   # mean SRAM enable duty at partial load
max = 60

[[goal]]
figure = "die_area_um2"                    # outline at RTL freeze: 63% utilization, 3765.60 x 2563.46 um
max = 9654000
