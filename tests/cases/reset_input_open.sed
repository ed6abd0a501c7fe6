# Leaves the top's buffer on the core reset port unconnected
s/\.A\(rst_n\)/.A()/
