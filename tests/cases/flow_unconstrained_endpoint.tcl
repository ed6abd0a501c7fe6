# The credit output loses its output delay; the stage checks must find it unconstrained
unset_output_delay -clock clk [get_ports wr_credit]
