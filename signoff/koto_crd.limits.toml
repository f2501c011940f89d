# koto_crd: the top level of Koto-CRD
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.41844
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "lane*_ret_clk"
modes = ["func"]
period_ns = 1.41844
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "lane*_fwd_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = "lane*_out_*"
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"

[[timing.port]]
name = "lane*_credit*"
modes = ["func"]
input_ns = [0.400, 1.0184]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_throughput_pct"
min = 90

[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# Outline at RTL freeze: 273.13 x 381.24 um, from the lanes at 72% utilization
[[goal]]
figure = "die_area_um2"
max = 104130
