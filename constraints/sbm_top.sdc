# sbm_top constraints for the modes func and shift (SIGNOFF_MODE), in ps and fF

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "sbm_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period 943 [get_ports clk]
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]

# Scan enable
if {$mode eq "func"} {
  # Functional mode holds scan off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode holds scan on, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West edge, ingress
set_input_delay {*}$core_clock -max 425 [get_ports {ig_valid ig_ctx* ig_plane* ig_beat* ig_xor ig_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ig_valid ig_ctx* ig_plane* ig_beat* ig_xor ig_data*}]
set_output_delay {*}$core_clock -max 425 [get_ports ig_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ig_ready]

# East edge, egress
set egress_inputs [get_ports {eg0_req_valid eg0_req_ctx* eg0_req_plane* eg0_ready eg1_req_valid eg1_req_ctx* eg1_req_plane* eg1_ready}]
set egress_outputs [get_ports {eg0_req_ready eg0_valid eg0_data* eg0_beat* eg0_last eg0_error eg1_req_ready eg1_valid eg1_data* eg1_beat* eg1_last eg1_error}]
set_input_delay {*}$core_clock -max 380 $egress_inputs
set_input_delay {*}$core_clock -min 0 $egress_inputs
set_output_delay {*}$core_clock -max 380 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# North edge, commands
set_input_delay {*}$core_clock -max 470 [get_ports {cmd_valid cmd_data* cmd_rsp_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmd_valid cmd_data* cmd_rsp_ready}]
set_output_delay {*}$core_clock -max 470 [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data*}]

# North edge, register ring
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# North edge, scan
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_input_delay {*}$ring_clock -max 2000 [get_ports ring_scan_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_scan_in*]
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_scan_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_scan_out*]
if {$mode eq "func"} {
  # The scan flip-flops' Liberty checks SI whatever SE holds. With scan_en at 0 these checks carry
  # no function, so they are turned off, as a condition on SE would do.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  # Scan outputs in functional mode only echo a register that is timed on its own paths, so the
  # 2 ns shift budget is not applied to them here.
  set_false_path -to [get_ports {scan_out* ring_scan_out*}]
}

# Resets
# rst_n is asynchronous. It reaches the clear pins of its synchronizer and the gates that drop every
# core ready and valid at once, so it is bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input. The bound above keeps its paths timed.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous, reaching its synchronizers and ring_out_valid, bounded like rst_n.
set_max_delay 943 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on an asynchronous input. The bound above keeps its paths timed.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# The clocks are asynchronous. Configuration crosses as held words behind a two-flop synchronized
# handshake, so each path is bounded to one core period, which keeps the word ahead of its request.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks. The bound above keeps these paths timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status words and acknowledges back to the ring, bounded like the configuration.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks. The bound above keeps these paths timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
