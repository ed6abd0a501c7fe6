# Renames the clock root's net in the simulated netlist, so that the activity file no longer names a net of the database
s/\bclknet_0_clk\b/clock_root_renamed/g
