# Vinson-TC slice: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2
fakeram_32x46 = 0.5
