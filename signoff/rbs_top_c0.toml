# Top level sign-off, speed grade C0
include = "signoff/rbs_top_c0.limits.toml"
design = "designs/rbs_top_c0.json"

[files]
synth = "build/rbs_top_c0/synth.v"
def = "build/rbs_top_c0/final.def"
gds = "build/rbs_top_c0/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rbs_top_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbs_top_c0.shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "rbs_slice"
lef = "build/rbs_slice_c0/views/rbs_slice.lef"
gds = "build/rbs_slice_c0/final.gds"
lib = { slow = "build/rbs_slice_c0/views/rbs_slice_SS.lib", typical = "build/rbs_slice_c0/views/rbs_slice_TT.lib", fast = "build/rbs_slice_c0/views/rbs_slice_FF.lib" }

[[macro]]
name = "rbs_pack"
lef = "build/rbs_pack_c0/views/rbs_pack.lef"
gds = "build/rbs_pack_c0/final.gds"
lib = { slow = "build/rbs_pack_c0/views/rbs_pack_SS.lib", typical = "build/rbs_pack_c0/views/rbs_pack_TT.lib", fast = "build/rbs_pack_c0/views/rbs_pack_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "rbs_slice/scan_in" = 0, "rbs_pack/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and chains are added in the layout flow, after synthesis, and the RTL ties scan_out low; the layout threads every chain through the partitions, whose scan inputs the RTL ties to the top's scan_in and which scan_en = 0 leaves unread in every partition, as each partition's own equivalence run proves"

[[allow]]
what = "latch"
names = ["scan_lockup_u_pack_15"]
reason = "the lockup latch on step_clk that carries the pack's step_clk scan chain into the next partition's core_clk chain"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["*u_core_rst_sync*first_stage*"]
modes = ["func"]
reason = "the top's own two-flop synchronizer of the core reset"

[[crossing]]
scheme = "other"
from = ["u_slice2.scan_out[15]"]
to = ["u_pack.scan_in"]
modes = ["func"]
reason = "scan chain 15 enters the pack's step_clk chain; scan_en holds every scan flop on its data input in func, so the path is never captured"

[[crossing]]
scheme = "other"
from = ["scan_lockup_u_pack_15"]
to = ["u_slice1.scan_in"]
modes = ["func"]
reason = "the lockup latch carries the pack's step_clk chain into u_slice1's core_clk chain; scan_en holds every scan flop on its data input in func"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "step_rst_n"]
to = ["u_slice*.core_rst_n", "u_pack.core_rst_n", "u_pack.step_rst_n"]
modes = ["func"]
reason = "each partition synchronizes both resets behind its own pins, which its own run checks as a reset crossing"
