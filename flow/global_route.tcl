# Global route, timing repair on the routes, and the antenna check

set input_db 3_2_repair
set both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/spare_check.tcl

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_propagated_clock [all_clocks]
global_route -congestion_report_file $build_dir/congestion_4_1.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_4_1_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The kit's LEF has no antenna rules and no diode, so this check can only
# confirm that nothing is left to repair.
check_antennas

check_spares 4_1_global_route
write_db $build_dir/4_1_global_route.odb
write_def $build_dir/4_1_global_route.def
write_guides $build_dir/4_1_global_route.guide
