# Hold repair on the extracted routes, and the routes of what it changed

set input_db 4_2_detail_route
set both_corners 1
set ::clock_tree_built 1
set extract_first 1
source flow/load.tcl
source flow/spare_check.tcl

set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Hold on the extracted routes. The estimate on the global routes was up to
# 40 ps kinder at the input ports. The new buffers are then routed with the
# rest of the wires kept.
# The repair passes by the paths from input ports, whose first cell it keeps
# at the port, and no longer sees them once it has run. So each register pin
# that such a path reaches inside the hold margin gets a buffer of its own in
# front first, round by round.
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {![llength [get_ports -quiet $start]]} continue
        set end [get_property $path endpoint]
        insert_buffer -buffer_cell $port_hold_buffer -load_pins $end -buffer_name port_hold -net_name port_hold
        incr mended
    }
    puts "port hold round $round: $mended register pins buffered"
    if {!$mended} break
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route
detailed_route -output_drc $build_dir/drc_4_3.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
source flow/route_mend.tcl
mend_route_violations $build_dir/drc_4_3.rpt $route_mend_rounds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

check_spares 4_3_route_repair
write_db $build_dir/4_3_route_repair.odb
write_def $build_dir/4_3_route_repair.def
