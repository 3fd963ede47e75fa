# Settings that the clock tree checks must refuse: an advance far from any
# built tree's, enable leasts above every gate's slack and a skew limit under
# the table leaves' own

set macro_clock_advance 60
set macro_gate_setup_least 100
set register_gate_setup_least 1000
set table_leaf_skew_limit 0.5
