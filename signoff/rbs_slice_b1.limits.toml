# Slice partition, revision B1
# These are A0's limits (rbs_slice.limits.toml) with two changes: a hold uncertainty
# of 10 ps on every clock and a data transition limit of 85 ps.
kind = "block"
kit = "asap7"
cells = 42000                     # twice the planned 21,000

[limits]
ir_drop_pct = 1.0                 # the slice's share of 3%

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5 }

[timing]
max_slew_ns = 0.085
max_delay_ns = 0.938

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[goal]]
figure = "die_area_um2"           # the outline fixed at RTL freeze, 194 x 74 um
min = 14355
max = 14357
