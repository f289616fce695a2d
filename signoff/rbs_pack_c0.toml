# Pack partition sign-off, speed grade C0
include = "signoff/rbs_pack_c0.limits.toml"
design = "designs/rbs_pack_c0.json"

[files]
synth = "build/rbs_pack_c0/synth.v"
def = "build/rbs_pack_c0/final.def"
gds = "build/rbs_pack_c0/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rbs_pack_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbs_pack_c0.shift.sdc"]

# Mapping, frame list and beat FIFO SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Port budgets
# Each port path keeps 30% of its clock's period inside the pack, and the rest is left to the top,
# but for the register bus inputs and the records.
# The trace pins face the die's east edge and take the top port's budget and 50 ps for the channel.
[[timing.port]]
name = ["trace_*"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The register bus inputs keep 40% of the period inside the pack: with their minimum delay
# of 0 they take hold delay, and flat timing of the C0 top gave their paths from the top's
# registers at least 200 ps of setup slack at SS (runs 20 and 21).
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
input_pct = [0, 60]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rec*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and chains are added in the layout flow, after synthesis, and the RTL ties scan_out low"

# Inputs that the pack does not use
[[allow]]
what = "unread_input"
names = ["reg_addr[12]", "reg_addr[13]", "reg_addr[14]", "reg_addr[15]"]
reason = "the pack decodes only bits 11:0 of the register address"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_step_sync.stop_step"]
to = ["*u_stop_sync*first_stage*"]
reason = "the step-side copy of step_stop enters the core domain only through the two-flop u_stop_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_walker.done"]
to = ["*u_done_sync*first_stage*"]
reason = "the walker's done bit enters the step domain only through the two-flop u_done_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["*u_core_rst_sync*first_stage*"]
modes = ["func"]
reason = "the pack's own two-flop synchronizer of the core reset"

[[crossing]]
scheme = "reset"
from = ["step_rst_n"]
to = ["*u_step_rst_sync*first_stage*"]
modes = ["func"]
reason = "the pack's own two-flop synchronizer of the step reset"
