# Setup and hold repair on the clock tree, at SS and FF

set input_db 3_1_cts
set both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/spare_check.tcl

set_propagated_clock [all_clocks]

set_max_transition $output_slew_limit [all_outputs]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

check_spares 3_2_repair
write_db $build_dir/3_2_repair.odb
write_def $build_dir/3_2_repair.def
