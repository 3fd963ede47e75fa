# The clock tree stage's figures and checks, on its saved database

set input_db 3_1_cts
set both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

source flow/clock_check.tcl
