# The bank's wr_valid gets a late input budget of 700 ps in place of 200
s/^set_input_delay 200\.0000 \(.* -max .*\[get_ports {wr_valid}\]\)$/set_input_delay 700.0000 \1/
