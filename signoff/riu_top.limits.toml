kind = "block"
kit = "asap7"
cells = 20000                      # ceiling, twice the estimate of 10,000

[limits]
ir_drop_pct = 1.6                  # top share of 2% per rail, partitions 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# FABRIC LINK
[[timing.port]]
name = ["fab_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# CACHE PORTS
[[timing.port]]
name = ["cache*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# TEST, RESET AND EVERY PORT IN SHIFT
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# BENCH TARGETS
[[goal]]
figure = "bench_increments_per_kcycle"
min = 2000

[[goal]]
figure = "bench_poll_hit_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# OUTLINE AT RTL FREEZE
# 504.58 x 315.36 um (1.60:1), from banks at 54% and the fabric at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 159200
