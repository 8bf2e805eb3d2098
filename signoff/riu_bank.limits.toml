kind = "block"
kit = "asap7"
cells = 48000                      # ceiling, twice the estimate of 24,000

[limits]
ir_drop_pct = 0.4                  # partition share of 2% per rail, top 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x34 = 2.0 }

# CLOCK
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
# 158.98 x 123.12 um (1.29:1), 54% utilization after the scan swap
[[goal]]
figure = "die_area_um2"
max = 19600
