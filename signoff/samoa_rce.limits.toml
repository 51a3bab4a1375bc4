# Samoa-RCE limits from the specification

kind = "block"
kit = "asap7"

# planned 52,000 instances; this ceiling is twice that
# (synthesis measured about 154,000 at LANES = 4, under the size bar of 1.5 times this)
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ray packets
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# brick fill
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# brick requests
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# pixels
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# reset and scan ports in functional mode, half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_loop_cycles"
max = 6

[[goal]]
figure = "bench_samples_per_kcycle"
min = 3960

# outline frozen at RTL freeze: die 336.96 x 224.64 um around the 330.48 x 220.32 um core
[[goal]]
figure = "die_area_um2"
max = 75695
