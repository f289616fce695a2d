# Top level, speed grade C0 at 1,200 MHz: the specification's limits
# These are B1's figures (hold uncertainty 10 ps, data transition 85 ps) at the
# 833 ps period of the LPDDR5X-9600 DFI clock. The outside delays at the ports are
# A0's, since the neighbours stay as they are, and the SRAM power scales with the clock.
kind = "block"
kit = "asap7"
cells = 20000                     # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of 3%

[routing]
top_layer = "M7"

[power]
corner = "SS"

[timing]
max_slew_ns = 0.085
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "step_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["step_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_drain_cycles"     # sustained workload: one half through the slowest slice
max = 1024

[[goal]]
figure = "die_area_um2"           # A0's outline, so that C0 drops in, 210 x 462.7 um
min = 97166
max = 97168
