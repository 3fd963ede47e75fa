# Figures of a routed clock tree at SS that the register gates' subtree
# estimate rests on (flow/settings.tcl, Placement), and the stage and wire
# delays they give. Run by the layout tool from the repository's root on the
# final database and its parasitics in build/lahr_orb.

source flow/settings.tcl
foreach lib [concat [corner_libs SS] $macro_libs] { read_liberty $lib }
read_db $build_dir/5_1_fill.odb
read_spef $build_dir/final/lahr_orb.spef
read_sdc sdc/lahr_orb_func.sdc
set_propagated_clock [all_clocks]
source flow/register_gates.tcl
source flow/clock_report.tcl

# Leaf stage
lassign [leaf_stage ""] buffers leaf_flops leaf_spread leaf_delay
puts [format "leaf stage: %d buffers, mean %.1f flops over %.1f um in %.1f ps" $buffers $leaf_flops $leaf_spread $leaf_delay]

# Whole tree, from the clock port to the registers
set pins {}
set times {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[on_macro $pin]} continue
    set time [clock_arrival $pin ""]
    if {$time eq ""} continue
    lappend pins $pin
    lappend times $time
}
set tree_delay [lindex [figures $times] 0]
set tree_spread [lindex [pin_spread $pins] 2]
puts [format "whole tree: %d flops over %.1f um in %.1f ps" [llength $pins] $tree_spread $tree_delay]

# Clock gate cell, from the macro wrappers' gates
set delays {}
foreach gate [get_cells $macro_gate_pattern] {
    set name [get_full_name $gate]
    lappend delays [expr {[clock_arrival [get_pins $name/GCLK] ""] - [clock_arrival [get_pins $name/CLK] ""]}]
}
puts [format "clock gate cell: %d gates, mean %.1f ps" [llength $delays] [lindex [figures $delays] 0]]

# Stage and wire that make the leaf stage and the whole tree
set tree_stages [expr {1 + log(double([llength $pins]) / $gate_subtree_leaf) / log($gate_subtree_branching)}]
set wire [expr {($tree_delay - $tree_stages * $leaf_delay) / ($tree_spread - $tree_stages * $leaf_spread)}]
set stage [expr {$leaf_delay - $wire * $leaf_spread}]
puts [format "with a leaf of %d flops and a branching of %s: %.2f stages in the whole tree, stage %.1f ps, wire %.3f ps/um" \
    $gate_subtree_leaf $gate_subtree_branching $tree_stages $stage $wire]
