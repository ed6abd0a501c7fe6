# sbm_bank constraints for the modes func and shift (SIGNOFF_MODE), in ps and fF

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "sbm_bank.sdc: unknown mode $mode"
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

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

# Core ports. The setup budgets give the top what the routed top needs in every placement, with
# the rest of the period left to the bank (doc/plan.rst, bank port budgets).
set write_data_inputs [get_ports wr_data*]
set control_inputs [get_ports {rst_n wake wr_valid wr_xor wr_slot* wr_sub* rd0_* rd1_* ret0_pop ret1_pop}]
set control_outputs [get_ports {wr_credit ret0_valid ret1_valid}]
set return_data_outputs [get_ports {ret0_data* ret1_data*}]
set_input_delay {*}$core_clock -max 620 $write_data_inputs
set_input_delay {*}$core_clock -min 0 $write_data_inputs
set_input_delay {*}$core_clock -max 600 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 650 $control_outputs
set_output_delay {*}$core_clock -min -30 $control_outputs
set_output_delay {*}$core_clock -max 470 $return_data_outputs
set_output_delay {*}$core_clock -min -30 $return_data_outputs

# Register ring. The ring runs from node to node through the top, and ring_rst_n also clears the
# core's copy of the ring reset through a synchronizer, which the crossing bound covers.
set ring_inputs [get_ports {bank_id* ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 700 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -max 1500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1500 $ring_outputs
set_output_delay {*}$ring_clock -min -30 $ring_outputs

# Scan ports, wired straight to the top's own scan ports
set_input_delay {*}$core_clock -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min -30 [get_ports scan_out*]
set_input_delay {*}$ring_clock -max 3000 [get_ports ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_scan_in]
set_output_delay {*}$ring_clock -max 3000 [get_ports ring_scan_out]
set_output_delay {*}$ring_clock -min -30 [get_ports ring_scan_out]
if {$mode eq "func"} {
  # The scan flip-flops' Liberty checks SI whatever SE holds. With scan_en at 0 these checks carry
  # no function, so they are turned off, as a condition on SE would do.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  # Scan outputs in functional mode only echo a register that is timed on its own paths, so the
  # 3 ns shift budget is not applied to them here.
  set_false_path -to [get_ports {scan_out* ring_scan_out}]
}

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
