# Setup uncertainty of the core clock raised from 28 ps to 60 ps, more than the worst path's slack
set case_constraints { set_clock_uncertainty -setup 60 [get_clocks clk] }
