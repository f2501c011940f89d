# koto_lane: one lane partition of Koto-CRD
kind = "block"
kit = "asap7"
cells = 132000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ret_clk"
modes = ["func"]
period_ns = 1.41844
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"

[[timing.port]]
name = "credit*"
modes = ["func"]
input_ns = [0.400, 1.0184]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline at RTL freeze: 90.40 x 90.45 um, 72% utilization
[[goal]]
figure = "die_area_um2"
max = 8177
