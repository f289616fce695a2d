# Pack partition, revision B1
# These are A0's limits (rbs_pack.limits.toml) with two changes: a hold uncertainty
# of 10 ps on every clock and a data transition limit of 85 ps.
kind = "block"
kit = "asap7"
cells = 38000                     # twice the planned 19,000

[limits]
ir_drop_pct = 1.0                 # the pack's share of 3%

[routing]
top_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 1.0, fakeram7_64x256 = 3.0 }

[timing]
max_slew_ns = 0.085
max_delay_ns = 0.938

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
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
figure = "die_area_um2"           # the outline fixed at RTL freeze, 194 x 95 um
min = 18429
max = 18431
