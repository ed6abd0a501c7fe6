# The bank's wr_valid gets a late input budget of 1,100 ps in place of its own
s/^set_input_delay [0-9.]* \(.* -max .*\[get_ports {wr_valid}\]\)$/set_input_delay 1100.0000 \1/
