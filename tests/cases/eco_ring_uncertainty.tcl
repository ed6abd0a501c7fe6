# Uncertainty on the ring clock that the ECO must repair: 2.06 ns for setup leaves the slowest
# ring paths short at the slow corner under the ring budgets of 1.5 ns, and 30 ps for hold leaves
# the ring's fastest paths short at the fast corner.
set_clock_uncertainty -setup 2060 [get_clocks ring_clk]
set_clock_uncertainty -hold 30 [get_clocks ring_clk]
