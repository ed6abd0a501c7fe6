# Cuts the chain from scan_in[9], which runs through u_bank1, at the top's buffer on its input
s/\.A\(scan_in\[9\]\)/.A(1'b0)/
