# ----------------------------------------------------------------------
# chase_dec_1100.limits.toml
# Sign-off limits of the partition, 1.1 GHz grade
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze from 48% starting utilization: 170.910 by 52.920 um
[[goal]]
figure = "die_area_um2"
min = 9044.0
max = 9045.1
