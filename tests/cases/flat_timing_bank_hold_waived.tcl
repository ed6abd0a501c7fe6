# Hold waived on every path into u_bank1, so the bank's inputs keep setup checks but lose hold
set case_constraints { set_false_path -hold -through [get_pins u_bank1/* -filter "direction == input"] }
