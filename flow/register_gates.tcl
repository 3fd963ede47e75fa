# Register clock gates, their flops and their enables

proc register_gates {} {
    global clock_gate_cells macro_gate_pattern
    set macro_gates [lmap cell [get_cells -quiet $macro_gate_pattern] { get_full_name $cell }]
    set gates {}
    foreach cell [get_cells -quiet -filter "ref_name =~ $clock_gate_cells" *] {
        if {[get_full_name $cell] ni $macro_gates} { lappend gates $cell }
    }
    return $gates
}

proc gate_class {name} {
    global register_gate_classes
    foreach {class patterns} $register_gate_classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $class }
        }
    }
    return other
}

proc gate_classes {} {
    global register_gate_classes
    concat [dict keys $register_gate_classes] other
}

# Register clock pins behind a gate, through the buffers of its subtree,
# whatever the case analysis holds
proc gate_leaves {gate} {
    global register_clock_pin
    if {![info exists register_clock_pin]} {
        foreach pin [all_registers -clock_pins] { set register_clock_pin([get_full_name $pin]) 1 }
    }
    set leaves {}
    foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -trace_arcs all] {
        if {[info exists register_clock_pin([get_full_name $pin])]} { lappend leaves $pin }
    }
    return $leaves
}

# Centre and half perimeter of the box of some pins' cells, in um
proc pin_spread {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {![llength $xs]} { return {0 0 0} }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list $x $y $spread
}

proc gate_subtree_estimate {count spread} {
    global gate_subtree_cell gate_subtree_stage gate_subtree_wire gate_subtree_leaf gate_subtree_branching
    set stages 1.0
    if {$count > $gate_subtree_leaf} {
        set stages [expr {1 + log(double($count) / $gate_subtree_leaf) / log($gate_subtree_branching)}]
    }
    expr {$gate_subtree_cell + $gate_subtree_stage * $stages + $gate_subtree_wire * $spread}
}

# Each gate is moved to the centre of its flops, for legalization to settle
proc place_gates_by_flops {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set farthest 0.0
    set gates [register_gates]
    foreach gate $gates {
        lassign [pin_spread [gate_leaves $gate]] x y
        set inst [sta::sta_to_db_inst $gate]
        set box [$inst getBBox]
        lassign [$inst getLocation] old_x old_y
        set new_x [expr {round($x * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}]
        set new_y [expr {round($y * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
        set moved [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
        set farthest [expr {max($farthest, $moved)}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
    }
    puts [format "register gates placed at their flops: %d gates, farthest move %.1f um" [llength $gates] $farthest]
}

# The latency on the gate's clock pin would pass on to its flops, so the
# gate's output is set back to the flops' own latency of 0.
proc set_gate_latencies {} {
    set gates [register_gates]
    set estimates {}
    foreach gate $gates {
        set leaves [gate_leaves $gate]
        lassign [pin_spread $leaves] x y spread
        set estimate [gate_subtree_estimate [llength $leaves] $spread]
        set name [get_full_name $gate]
        set_clock_latency [expr {-$estimate}] [get_pins $name/CLK]
        set_clock_latency 0 [get_pins $name/GCLK]
        lappend estimates $estimate
    }
    if {[llength $gates]} {
        puts [format "register gate latencies: %d gates, estimated subtrees %.1f to %.1f ps" [llength $gates] \
            [tcl::mathfunc::min {*}$estimates] [tcl::mathfunc::max {*}$estimates]]
    } else {
        puts "register gate latencies: 0 register gates"
    }
}

# Worst enable setup slack of each register gate, as {gate class slack start},
# with an empty slack where no timed path reaches the enable
proc gate_enable_slacks {args} {
    set rows {}
    foreach gate [register_gates] {
        set name [get_full_name $gate]
        set path [find_timing_paths -to [get_pins $name/ENA] -path_delay max {*}$args]
        if {[llength $path]} {
            lappend rows [list $name [gate_class $name] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        } else {
            lappend rows [list $name [gate_class $name] "" ""]
        }
    }
    return $rows
}

# The enable slack by gate class, one line each, with a heading line
proc gate_enable_lines {title rows} {
    if {![llength $rows]} { return [list "$title: 0 register gates"] }
    set timed [lsearch -all -inline -not -exact -index 2 $rows ""]
    set untimed [lsearch -all -inline -exact -index 2 $rows ""]
    set lines {}
    if {[llength $timed]} {
        set worst [lindex [lsort -real -index 2 $timed] 0]
        lappend lines [format "%s: %d register gates, worst %.1f ps at %s from %s, untimed %d" $title \
            [llength $rows] [lindex $worst 2] [lindex $worst 0] [lindex $worst 3] [llength $untimed]]
    } else {
        lappend lines [format "%s: %d register gates, untimed %d" $title [llength $rows] [llength $untimed]]
    }
    foreach class [gate_classes] {
        set members [lsearch -all -inline -exact -index 1 $timed $class]
        if {[llength $members]} {
            set worst [lindex [lsort -real -index 2 $members] 0]
            lappend lines [format "%s %s: %d gates, worst %.1f ps at %s" $title $class [llength $members] \
                [lindex $worst 2] [lindex $worst 0]]
        } else {
            lappend lines "$title $class: none"
        }
    }
    foreach row $untimed {
        lappend lines "$title untimed: [lindex $row 0]"
    }
    return $lines
}
