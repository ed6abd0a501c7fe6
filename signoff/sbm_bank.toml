# Bank partition
include = "signoff/sbm_bank.limits.toml"
design = "designs/sbm_bank.json"

[files]
synth = "build/sbm_bank/synth/sbm_bank.v"
def = "build/sbm_bank/final/sbm_bank.def"
gds = "build/sbm_bank/final/sbm_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbm_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbm_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The top's memories, for the bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched into chains after synthesis"

# Port budgets, counted from the mean clock arrival: every boundary path runs between a bank
# register and a register of the top next to the bank
[[timing.port]]
name = ["rst_n", "wake", "wr_*", "rd0_*", "rd1_*", "ret0_*", "ret1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
output_ns = [-0.03, 0.2]

[[timing.port]]
name = ["ring_rst_n", "bank_id*", "ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
output_ns = [-0.03, 0.2]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.03, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
