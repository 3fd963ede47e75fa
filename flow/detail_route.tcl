# Detailed route

set input_db 4_1_global_route
set both_corners 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/spare_check.tcl

set_propagated_clock [all_clocks]
detailed_route -output_drc $build_dir/drc_4_2.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1

check_spares 4_2_detail_route
write_db $build_dir/4_2_detail_route.odb
write_def $build_dir/4_2_detail_route.def
