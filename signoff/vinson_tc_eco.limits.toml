# Vinson-TC top level after a change in metal only: the specification's limits, as for the top,
# and the layers, ports, pins and outline of the base, which the change keeps

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "tu_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

[[goal]]
figure = "bench_raw_line_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_compressed_line_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_mbist_cycles"
max = 30000

# outline at RTL freeze: slices at 52 % utilization (8,363 um2 of cells, taps and macros a slice,
# so about 16,080 um2 of slice core) give a 2:1 die of about 460 x 230 um
[[goal]]
figure = "die_area_um2"
max = 106000

[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change after release is made in metal only, with spare cells of the base, so the base layers, the ports, the pins and the outline stay as released"
