# Clock trees of clk, apb_clk and tdr_tck

set input_db 2_3_detail_place
set both_corners 1
source flow/load.tcl
source flow/clock_report.tcl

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

report_clock_figures $build_dir/clock_3_1_cts.txt
set file [open $build_dir/clock_3_1_cts.txt]
set figures [read $file]
close $file
puts $figures

# The stage stops when the macro branch misses its advance at FF
regexp {fast macro clock advance min ([-0-9.]+) max ([-0-9.]+)} $figures -> advance_min advance_max
if {abs($advance_min - $macro_clock_advance) > $macro_clock_advance_tolerance ||
    abs($advance_max - $macro_clock_advance) > $macro_clock_advance_tolerance} {
    error "macro clock advance at FF $advance_min to $advance_max ps, wanted $macro_clock_advance ps"
}

# and when the enable check of the macro clock gates at SS, whose clock runs
# early by the advance at SS, keeps less than its least slack
set gate_enables [get_pins -of_objects [get_cells *.u_*_clock_gate.u_icg] -filter "name == ENA"]
set gate_path [find_timing_paths -to $gate_enables -path_delay max -scenes slow]
set gate_slack [get_property $gate_path slack]
puts [format "slow macro clock gate enable setup slack %.1f ps at %s" $gate_slack \
    [get_full_name [get_property $gate_path endpoint]]]
if {[llength $gate_enables] != 40 || $gate_slack < $macro_gate_setup_least} {
    error "macro clock gate enable check at SS: [llength $gate_enables] gates, slack $gate_slack ps, least $macro_gate_setup_least ps"
}

write_db $build_dir/3_1_cts.odb
write_def $build_dir/3_1_cts.def
