# Slice partition sign-off, speed grade C0
include = "signoff/rbs_slice_c0.limits.toml"
design = "designs/rbs_slice_c0.json"

[files]
synth = "build/rbs_slice_c0/synth.v"
def = "build/rbs_slice_c0/final.def"
gds = "build/rbs_slice_c0/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rbs_slice_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbs_slice_c0.shift.sdc"]

# Sample row SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SRAMs of the pack, which the testbench simulates around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Port budgets
# Each port path keeps 30% of its clock's period inside the slice, and the rest is left to the top.
# The lane pins face the die's west edge and take the top port's budget and 60 ps for the channel.
[[timing.port]]
name = ["lane_*"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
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

# Register bus bits that the slice does not use
[[allow]]
what = "unread_input"
names = ["reg_addr[8]", "reg_addr[9]", "reg_addr[10]", "reg_addr[11]", "reg_addr[12]", "reg_addr[13]", "reg_addr[14]", "reg_addr[15]"]
reason = "a slice decodes only bits 7:0 of the register address"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every slice register is 8 bits wide, so bits 31:8 of the write data are not stored"

[[allow]]
what = "constant_output"
names = ["reg_rdata[8]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "every slice register is 8 bits wide, so bits 31:8 of the read data are always 0"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["*rst_sync*first_stage*"]
modes = ["func"]
reason = "the slice's own two-flop synchronizer of the core reset"
