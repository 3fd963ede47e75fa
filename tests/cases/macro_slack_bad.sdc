# Functional constraints with 400 ps of setup uncertainty on the core clock,
# which no macro path can meet

source sdc/lahr_orb_func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
