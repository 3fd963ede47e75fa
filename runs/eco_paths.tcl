# Setup and hold slack of the release 2.2.1 ECO's new paths in one mode and
# corner: each used spare's output and the new flops' data pins, on the ECO's
# final database with fresh parasitics

source flow/settings.tcl
set_thread_count $threads
set corner $env(ECO_PATHS_CORNER)
set mode $env(ECO_PATHS_MODE)
set eco_dir $env(ECO_DIR)

foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $eco_dir/5_1_fill.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set parasitics $eco_dir/eco_paths_${mode}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics
read_sdc sdc/lahr_orb_$mode.sdc
source flow/register_gates.tcl
set_propagated_clock [all_clocks]

proc slack_text {value} {
    if {$value eq "INF" || $value > 1e6 || $value < -1e6} { return "unconstrained" }
    return [format %.1f $value]
}

set file [open $eco_dir/spares_used.txt]
set pins {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name master
    lappend pins [expr {[string match SDF* $master] ? "$name/QN" : "$name/Y"}]
    if {[string match SDF* $master]} { lappend pins $name/D }
}
close $file
foreach pin $pins {
    set object [get_pins $pin]
    puts [format "ECO PATH %s %s %-28s setup %s hold %s" $mode $corner $pin \
        [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}
