# Pack partition, speed grade C0 at 1,200 MHz: the specification's limits
# These are B1's figures (hold uncertainty 10 ps, data transition 85 ps) at the
# 833 ps period of the LPDDR5X-9600 DFI clock. The SRAM power scales with the clock.
kind = "block"
kit = "asap7"
cells = 38000                     # twice the planned 19,000

[limits]
ir_drop_pct = 1.0                 # the pack's share of 3%

[routing]
top_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.6875, fakeram7_256x32 = 1.125, fakeram7_64x256 = 3.375 }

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

[[goal]]
figure = "die_area_um2"           # A0's outline, so that C0 drops in, 194 x 95 um
min = 18429
max = 18431
