# Top level, with the four banks as a hardened block. The bump source points come from the power stage.
include = ["signoff/sbm_top.limits.toml", "signoff/sbm_top.bumps.toml"]
design = "designs/sbm_top.json"

[files]
synth = "build/sbm_top/synth/sbm_top.v"
def = "build/sbm_top/final/sbm_top.def"
gds = "build/sbm_top/final/sbm_top.gds"

# Release 1.3's RTL fix reaches the layout as a patch of the base layout (Makefile, BASE_COMMIT): no
# cell of the base moves or goes. Patches on the spares alone, which would keep the base layers too,
# missed setup by 250 to 980 ps (runs/eco_1_3.rst), so the patch adds cells at their loads and swaps
# threshold voltages in place. base_layers is kept so that the check shows those changes; its miss
# stands in signoff/pending.
[frozen]
start = "build/sbm_top/base/sbm_top.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a late RTL fix reaches a taped-out top as a patch of its base layout: no base cell may move or go, and no base layer should change"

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

# The command word's low bits are reserved and ignored
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]"]
reason = "bits 35 to 0 of the command word are reserved and ignored (doc/interface.rst, command encoding)"

# Clock-domain crossings between the ring and the core, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_crossing.request", "u_registers.u_config_crossing.acknowledge", "u_registers.u_status_crossing.request", "u_registers.u_status_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.stage1", "u_clock_reset.u_core_reset.rst_out_n", "u_clock_reset.g_port_reset[*].u_port_reset.stage1", "u_clock_reset.g_port_reset[*].u_port_reset.rst_out_n"]
reason = "the core reset asserts asynchronously and is released through the core synchronizer and the three port synchronizers, all in clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset.stage1", "u_clock_reset.u_ring_reset.rst_out_n", "u_clock_reset.u_ring_reset_core.stage1", "u_clock_reset.u_ring_reset_core.rst_out_n"]
reason = "the ring reset asserts asynchronously and is released through one synchronizer in ring_clk and one in clk, for the core side of the crossings"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_crossing.held"]
reason = "held configuration word: the core copy loads it only once the synchronized request is seen, and it does not change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status_crossing.held"]
reason = "held status word: the ring copy loads it only once the synchronized request is seen, and it does not change until the acknowledge returns"

# The bank's ring reset pin feeds both of the bank's clocks. The bank's own sign-off lists the
# crossing inside it: its ring registers take the pin as their reset, and its core registers take
# it only through the bank's own reset synchronizer.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.bank_ring_rst_n"]
to = ["u_bank*.ring_rst_n"]
reason = "registered ring reset into each bank, which synchronizes it to clk inside the partition (crossing listed and checked in the bank's configuration)"

# Power and IR drop over the sustained-load window of the workload run, which excludes its idle
# phase
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
