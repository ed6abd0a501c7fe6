# A constraint on a port that the bank lacks; the stage checks must fail on it
set_input_delay -clock clk 100 [get_ports wr_strobe]
