# Hold between gated and ungated flops, in the session of flow/report.tcl

proc unclocked {pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} { lappend found $pin }
    }
    return $found
}

set title "$stage $mode $corner gated hold"
set gates [register_gates]
set gated {}
foreach gate $gates { lappend gated {*}[gate_leaves $gate] }
if {![llength $gates]} {
    puts "$title: 0 register gates, so no gated flop"
    return
}
if {![llength $gated]} { error "$title: [llength $gates] register gates drive no flop" }

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift its flops would go untimed there. The scan flops are
# held in shift at their own scan enable pins instead, and the gates' test
# enable is left free, so that every timer reads the same paths.
# The spare flops keep their tied SE pins.
set missing [unclocked $gated]
if {$mode eq "shift"} {
    puts "$title: [llength $missing] of [llength $gated] gated flops have no clock edge with scan_en held at 1"
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*" *] -filter "name == SE"]
    set missing [unclocked $gated]
    puts "$title: [llength $missing] with scan_en held at the scan flops alone"
}
if {[llength $missing]} {
    error "$title: [llength $missing] of [llength $gated] gated flops untimed, such as [get_full_name [lindex $missing 0]]"
}

set gated_cells [get_cells -of_objects $gated]
set gated_names [lmap cell $gated_cells { get_full_name $cell }]
set ungated_cells {}
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[string match spare_* [get_full_name $cell]]} continue
    if {[get_full_name $cell] ni $gated_names} { lappend ungated_cells $cell }
}
puts "$title: [llength $gates] register gates, [llength $gated_cells] gated flops, [llength $ungated_cells] ungated"

foreach {group from to} [list "gated to ungated" $gated_cells $ungated_cells \
                              "ungated to gated" $ungated_cells $gated_cells \
                              "gated to gated" $gated_cells $gated_cells] {
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        puts "$title $group: no path"
        continue
    }
    set slacks [lmap path $paths { get_property $path slack }]
    set worst [lindex $paths [lsearch -exact $slacks [tcl::mathfunc::min {*}$slacks]]]
    puts [format "%s %s: worst %.1f ps from %s to %s, %d endpoints" $title $group [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $paths]]
    set file [open $report a]
    puts $file "Hold, $group"
    close $file
    report_checks -path_delay min -from $from -to $to -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
}
