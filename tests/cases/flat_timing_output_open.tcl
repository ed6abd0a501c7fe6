# eg0_valid loses its output delays, so its path ends unconstrained
set case_constraints { unset_output_delay -clock clk [get_ports eg0_valid] }
