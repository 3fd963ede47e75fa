# Timing of a saved stage in one sign-off mode and corner (SS unless told).
# Before the tree the clocks are ideal, and from detailed routing the
# parasitics are extracted. One corner a session, since with two loaded the
# input and output delays took the fast latency of their reference register
# at SS as well.

source flow/settings.tcl
set stage $env(REPORT_STAGE)
set mode $env(REPORT_MODE)
set corner [expr {[info exists env(REPORT_CORNER)] ? $env(REPORT_CORNER) : "SS"}]
set tree_built [expr {[string compare $stage 3] > 0}]
set routed [expr {[string compare $stage 4_2] >= 0}]
set_thread_count $threads

foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built $tree_built
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
    # The extraction reaches the timer through its SPEF, since the layout
    # tool times a fresh extraction only once it has been read back
    set parasitics $build_dir/report_${stage}_${mode}_$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $parasitics
    read_spef $parasitics
    file delete $parasitics
} elseif {$tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}
read_sdc sdc/lahr_orb_$mode.sdc
source flow/register_gates.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_gate_latencies
}

set report $build_dir/report_${stage}_${mode}_$corner.txt
puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
foreach line [gate_enable_lines "$stage $mode $corner register gate enable setup slack" [gate_enable_slacks]] {
    puts $line
}
if {[info exists env(REPORT_HOOK)]} { source $env(REPORT_HOOK) }
check_setup -verbose >> $report
if {[info exists env(REPORT_FACTS)]} {
    source flow/facts.tcl
    write_timing_facts $build_dir/facts_${stage}_${mode}_$corner.tsv
}
if {[info exists env(REPORT_GATED)]} { source flow/gated_hold.tcl }
