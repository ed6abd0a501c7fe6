# Top level, with the four banks as a hardened block. The bump source points come from the power stage.
include = ["signoff/sbm_top.limits.toml", "signoff/sbm_top.bumps.toml"]
design = "designs/sbm_top.json"

[files]
synth = "build/sbm_top/synth/sbm_top.v"
def = "build/sbm_top/final/sbm_top.def"
gds = "build/sbm_top/final/sbm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbm_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "sbm_bank"
lef = "build/sbm_bank/views/sbm_bank.lef"
gds = "build/sbm_bank/final/sbm_bank.gds"
lib = { slow = "build/sbm_bank/views/sbm_bank_SS.lib", typical = "build/sbm_bank/views/sbm_bank_TT.lib", fast = "build/sbm_bank/views/sbm_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in*", "ring_scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched into chains after synthesis"

# The shift budgets of the scan ports also stand in the functional constraints, where scan_en is 0
[[timing.port]]
name = ["scan_in*", "scan_out*", "ring_scan_in*", "ring_scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
