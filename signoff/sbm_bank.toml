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

# Power over the workload's streams, the bank's share of every top port streaming one beat per
# cycle. The port-rate part before them drives the bank ports two to four times harder than the top
# ever can, because the top sends the beats of a plane to the banks in turn.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and are stitched into chains after synthesis"

# Port budgets, counted from the mean clock arrival: the top's side of each boundary path is what
# the routed top needs in every placement, and the bank keeps the rest of the period
[[timing.port]]
name = ["wr_data*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["rst_n", "wake", "wr_valid", "wr_xor", "wr_slot*", "wr_sub*", "rd0_*", "rd1_*", "ret0_pop", "ret1_pop"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["wr_credit", "ret0_valid", "ret1_valid"]
modes = ["func", "shift"]
output_ns = [-0.03, 0.65]

[[timing.port]]
name = ["ret0_data*", "ret1_data*"]
modes = ["func", "shift"]
output_ns = [-0.03, 0.47]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["bank_id*", "ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.5]
output_ns = [-0.03, 1.5]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.03, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clock-domain crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_control_crossing.request", "u_registers.u_control_crossing.acknowledge", "u_registers.u_status_crossing.request", "u_registers.u_status_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_registers.u_ring_reset_sync.stage1", "u_registers.u_ring_reset_sync.rst_out_n"]
reason = "the ring reset, already synchronized to ring_clk in the top, enters the core domain only through its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_control_crossing.held"]
reason = "held configuration word: the core copy loads it only once the synchronized request is seen, and it does not change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status_crossing.held"]
reason = "held status word: the ring copy loads it only once the synchronized request is seen, and it does not change until the acknowledge returns"

# The top's bench, which tests the four banks where they stand
[[extra_bench]]
top = "sbm_tb"
files = [
  "rtl/sbm_allocator.sv", "rtl/sbm_clock_reset.sv", "rtl/sbm_command.sv", "rtl/sbm_context_table.sv",
  "rtl/sbm_control.sv", "rtl/sbm_egress.sv", "rtl/sbm_holders.sv", "rtl/sbm_ingress.sv",
  "rtl/sbm_reference_unit.sv", "rtl/sbm_regfile_128x64.sv", "rtl/sbm_spine.sv", "rtl/sbm_sram_32x46.sv",
  "rtl/sbm_sweep.sv", "rtl/sbm_top.sv", "rtl/sbm_top_registers.sv", "rtl/sbm_walk_queue.sv",
  "tb/sbm_ref_model.sv", "tb/sbm_bench_if.sv", "tb/sbm_bench.sv", "tb/sbm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=xor", "+test=commands", "+test=release", "+test=drops", "+test=idle",
            "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=random +seed=1", "+test=random +seed=2",
            "+test=random +seed=3"]
