# Uncertainty on the ring clock that the ECO must repair: 3.25 ns for setup leaves the three
# slowest ring paths about 20 ps short at the slow corner, and 30 ps for hold leaves the ring's
# fastest paths short at the fast corner.
set_clock_uncertainty -setup 3250 [get_clocks ring_clk]
set_clock_uncertainty -hold 30 [get_clocks ring_clk]
