kind = "block"
kit = "asap7"
cells = 36000                      # ceiling, twice the estimate of 18,000

[limits]
ir_drop_pct = 0.4                  # partition share of 2% per rail, top 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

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
# 31.00 x 246.24 um, 52% utilization after the scan swap
[[goal]]
figure = "die_area_um2"
max = 7650
