# ----------------------------------------------------------------------
# sdfec_1100.limits.toml
# Sign-off limits of the top level, 1.1 GHz grade
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_pm"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_codewords_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline fixed at RTL freeze: 390.852 by 279.180 um, 1.4 to 1
[[goal]]
figure = "die_area_um2"
min = 109117.5
max = 109118.6

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.399
max = 1.401
