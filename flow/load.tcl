# Libraries, the previous stage's database and the flow constraints

source flow/settings.tcl
set_thread_count $threads

# Both corners from the clock tree on, since hold is repaired at FF
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
} else {
    foreach lib $slow_libs { read_liberty $lib }
}
if {$input_db eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $synth_netlist
    link_design lahr_orb
} else {
    read_db $build_dir/$input_db.odb
}

source $platform_dir/setRC.tcl

# After the tree the SDC takes the register nearest the mean clock arrival as
# the reference of the port budgets, and keeps it, so the wires are estimated
# or extracted first. Without them it picked a register about 100 ps off the
# mean on the estimated wires.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
    if {[info exists extract_first] && $extract_first} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
}
read_sdc sdc/lahr_orb_flow.sdc
set_dont_use $dont_use
