# Buffering, the scan enable tree and detailed placement

set input_db 2_2_spares
source flow/load.tcl
source flow/spare_check.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Register gates beside their flops, each clocked early by its subtree to come
source flow/register_gates.tcl
place_gates_by_flops
estimate_parasitics -placement
set_gate_latencies

# The tree builds each macro clock pin early by the advance, and the macro's
# gate ahead of it by one cell and one stage more, about 115 ps at SS. With
# ideal clocks placement repair would judge the gate enables that much too
# kindly, so they are timed here with those latencies. The advance is the
# one that release 2.1's tree built at SS (51.9 to 63.3 ps in r19), not the
# tree builder's setting, so that the setting can be chosen on a placement
# that stays put.
set macro_advance_slow 57.0
set macro_gates [get_cells $macro_gate_pattern]
set_clock_latency [expr {-$macro_advance_slow - $gate_subtree_cell - $gate_subtree_stage}] \
    [get_pins -of_objects $macro_gates -filter "name == CLK"]
set_clock_latency [expr {-$macro_advance_slow}] [get_pins -of_objects $macro_gates -filter "name == GCLK"]
puts "macro gate latencies: [llength $macro_gates] gates"

# Port buffers, then slew, load and fan-out repair. Every port that switches
# gets a buffer of its own, so that no neighbour drives or loads the logic
# directly. The scan enable reaches every scan flop and clock gate, and gets
# its buffer tree here. The outputs get a slew limit as well, since the SDC
# gives them a load but no limit and repair would leave slow drivers at the
# ports.
set_max_transition $output_slew_limit [all_outputs]
buffer_ports
repair_design

# Setup repair with room for the clock tree and the routes that are to come
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
improve_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach line [gate_enable_lines "placed register gate enable setup slack" [gate_enable_slacks]] {
    puts $line
}

check_spares 2_3_detail_place
write_db $build_dir/2_3_detail_place.odb
write_def $build_dir/2_3_detail_place.def
write_verilog -remove_cells $tap_master $build_dir/2_3_detail_place.v
