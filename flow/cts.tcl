# Clock trees of clk, apb_clk and tdr_tck

set input_db 2_3_detail_place
set both_corners 1
source flow/load.tcl
source flow/spare_check.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Macro clock branch. The latency on each macro clock pin asks the tree
# builder for that pin to arrive this much ahead of the registers. The tree
# is built at SS, so the value there is about twice the advance wanted at FF.
set macro_clock_pins [get_pins -of_objects [get_cells *.u_macro] -filter "name == rclk || name == wclk"]
set_clock_latency $macro_clock_latency_slow $macro_clock_pins

# The skew bound and the build of that latency are options of the layout
# tool, which its own hook adds.
set cts_options {}
if {[info exists env(CTS_HOOK)]} { source $env(CTS_HOOK) }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Port budgets follow the tree, against the register nearest the mean
# arrival on the estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc sdc/lahr_orb_flow.sdc
set_propagated_clock [all_clocks]

# The stage stops when the macro branch misses its advance at FF, or a clock
# gate's enable or the gated table leaves miss their figures at SS
source flow/clock_check.tcl

check_spares 3_1_cts
write_db $build_dir/3_1_cts.odb
write_def $build_dir/3_1_cts.def
