# Cuts the chain from scan_in[2] at its input buffer, which then drives a constant 0
s/\.A\(scan_in\[2\]\)/.A(1'b0)/
