# Clock arrival at one corner, midway between the early and late edges

proc clock_arrival {pin scene} {
    set corner [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text { report_arrival {*}$corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc on_macro {pin} {
    [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

proc figures {times} {
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of the registers on the far side of a macro's pins
proc macro_registers {pins direction} {
    if {$direction eq "in"} {
        set cells [get_fanin -to $pins -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from $pins -endpoints_only -only_cells]
    }
    set clock_pins {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] && ![on_macro $clock_pin]} { lappend clock_pins $clock_pin }
    }
    return $clock_pins
}

# Advance of each macro clock pin on the registers that launch into the
# macro's inputs of that clock and, for the read clock, capture its data.
# Each entry is {pin advance registers}.
proc macro_clock_advance {scene} {
    set advances {}
    foreach macro [get_cells *.u_macro] {
        set name [get_full_name $macro]
        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        foreach side {w r} {
            set data {}
            foreach pin $inputs {
                if {[string match ${side}*_in* [get_name $pin]]} { lappend data $pin }
            }
            set registers [macro_registers $data in]
            if {$side eq "r"} {
                lappend registers {*}[macro_registers $outputs out]
            }
            set times {}
            foreach pin [lsort -unique [lmap pin $registers { get_full_name $pin }]] {
                set time [clock_arrival [get_pins $pin] $scene]
                if {$time ne ""} { lappend times $time }
            }
            set clock_pin [get_pins $name/${side}clk]
            if {![llength $times]} {
                lappend advances [list [get_full_name $clock_pin] "" 0]
                continue
            }
            set mean [lindex [figures $times] 0]
            lappend advances [list [get_full_name $clock_pin] \
                [expr {$mean - [clock_arrival $clock_pin $scene]}] [llength $times]]
        }
    }
    return $advances
}

# Buffers that drive clk register clock pins, as their count and the mean of
# their flops, the spread of these and the delay from the buffer's input
proc leaf_stage {scene} {
    set drivers {}
    foreach pin [all_registers -clock clk -clock_pins] {
        lappend drivers [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    }
    set stages {}
    foreach driver [lsort -unique $drivers] {
        set cell [get_cells -of_objects [get_pins $driver]]
        if {![string match BUF* [get_property $cell ref_name]]} continue
        set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
        set times [lsearch -all -inline -not -exact [lmap pin $sinks { clock_arrival $pin $scene }] ""]
        set start [clock_arrival [get_pins -of_objects $cell -filter "direction == input"] $scene]
        if {![llength $times] || $start eq ""} continue
        lappend stages [list [llength $sinks] [lindex [pin_spread $sinks] 2] [expr {[lindex [figures $times] 0] - $start}]]
    }
    list [llength $stages] [lindex [figures [lmap stage $stages { lindex $stage 0 }]] 0] \
        [lindex [figures [lmap stage $stages { lindex $stage 1 }]] 0] \
        [lindex [figures [lmap stage $stages { lindex $stage 2 }]] 0]
}

# Registers on the paths of the mesh and link ports
proc port_registers {} {
    set inputs [get_ports -filter "direction == input" {mesh_* link_*}]
    set outputs [get_ports -filter "direction == output" {mesh_* link_*}]
    set fanout [expr {[info commands all_fanout] ne "" ? "all_fanout" : "get_fanout"}]
    set fanin [expr {[info commands all_fanin] ne "" ? "all_fanin" : "get_fanin"}]
    set cells [concat [$fanout -from $inputs -endpoints_only -only_cells] \
        [$fanin -to $outputs -startpoints_only -only_cells]]
    set pins {}
    foreach cell [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
        if {$cell eq ""} continue
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin]} { lappend pins $clock_pin }
    }
    return $pins
}

# Insertion delay, skew at the port registers, the spread of all registers,
# gated and ungated leaves by unit, the gated table leaves against the
# decision registers, the macro advance, the register gates' enables and
# subtrees, and the leaf stage, one line per figure
proc report_clock_figures {file} {
    global decision_registers
    set out [open $file w]

    set gates [register_gates]
    foreach gate $gates {
        set class [gate_class [get_full_name $gate]]
        foreach pin [gate_leaves $gate] { set gated([get_full_name $pin]) $class }
    }
    set decision_pins [lmap cell [get_cells -quiet $decision_registers] { get_pins [get_full_name $cell]/CLK }]

    foreach scene {slow fast} {
        foreach clock {clk apb_clk tdr_tck} {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[on_macro $pin]} continue
                set time [clock_arrival $pin $scene]
                if {$time eq ""} continue
                lappend times $time
                if {$clock eq "clk"} { set arrival([get_full_name $pin]) $time }
            }
            puts $out [format "%s %s insertion mean %.1f min %.1f max %.1f registers %d" $scene $clock \
                {*}[figures $times] [llength $times]]
        }
        set times [lmap pin [port_registers] { clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set off [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
        puts $out [format "%s clk port registers %d mean %.1f furthest from mean %.1f" $scene [llength $times] $mean $off]

        # Leaves by unit
        array unset leaves
        foreach {pin time} [array get arrival] {
            set unit [lindex [split $pin .] 0]
            set kind [expr {[info exists gated($pin)] ? "gated" : "ungated"}]
            lappend leaves($unit,$kind) $time
            set units($unit) 1
        }
        foreach unit [lsort [array names units]] {
            set line [format "%s clk leaves %s" $scene $unit]
            foreach kind {ungated gated} {
                if {[info exists leaves($unit,$kind)]} {
                    append line [format " %s %d mean %.1f min %.1f max %.1f" $kind \
                        [llength $leaves($unit,$kind)] {*}[figures $leaves($unit,$kind)]]
                } else {
                    append line " $kind 0"
                }
            }
            puts $out $line
        }

        # Gated table leaves against the decision registers
        set decision_times {}
        foreach pin $decision_pins {
            set name [get_full_name $pin]
            if {[info exists arrival($name)]} { lappend decision_times $arrival($name) }
        }
        set table_times {}
        foreach {pin class} [array get gated] {
            if {$class eq "table" && [info exists arrival($pin)]} { lappend table_times $arrival($pin) }
        }
        if {![llength $decision_times]} {
            puts $out "$scene table leaf skew unknown: no decision register found"
        } elseif {![llength $table_times]} {
            puts $out [format "%s table leaf skew none: 0 gated table leaves, decision registers %d at %.1f to %.1f" \
                $scene [llength $decision_times] {*}[lrange [figures $decision_times] 1 2]]
        } else {
            lassign [figures $decision_times] - decision_min decision_max
            lassign [figures $table_times] - table_min table_max
            set skew [expr {max($table_max - $decision_min, $decision_max - $table_min)}]
            puts $out [format "%s table leaf skew %.1f: %d gated table leaves at %.1f to %.1f, decision registers %d at %.1f to %.1f" \
                $scene $skew [llength $table_times] $table_min $table_max [llength $decision_times] $decision_min $decision_max]
        }

        # Macro clock advance
        set advances [macro_clock_advance $scene]
        set values [lsearch -all -inline -not -exact [lmap entry $advances { lindex $entry 1 }] ""]
        set counts [lmap entry $advances { lindex $entry 2 }]
        if {[llength $values]} {
            puts $out [format "%s macro clock advance min %.1f max %.1f pins %d of %d, registers %d to %d a pin" $scene \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] [llength $advances] \
                [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
        } else {
            puts $out "$scene macro clock advance unknown on [llength $advances] pins"
        }
        foreach entry $advances {
            lassign $entry pin advance count
            if {$advance eq ""} {
                puts $out "$scene macro clock advance of $pin unknown: no register found"
            } else {
                puts $out [format "%s macro clock advance of %s %.1f on %d registers" $scene $pin $advance $count]
            }
        }
    }

    foreach line [gate_enable_lines "slow register gate enable setup slack" [gate_enable_slacks -scenes slow]] {
        puts $out $line
    }

    # Subtrees as built against the placement's estimate, and the leaf stage
    # that the estimate rests on
    set errors {}
    foreach gate $gates {
        set flops [gate_leaves $gate]
        set times [lsearch -all -inline -not -exact [lmap pin $flops { clock_arrival $pin slow }] ""]
        set start [clock_arrival [get_pins [get_full_name $gate]/CLK] slow]
        if {![llength $times] || $start eq ""} continue
        set built [expr {[lindex [figures $times] 0] - $start}]
        lappend errors [expr {$built - [gate_subtree_estimate [llength $flops] [lindex [pin_spread $flops] 2]]}]
    }
    if {[llength $errors]} {
        puts $out [format "slow register gate subtrees %d of %d, built less estimated mean %.1f min %.1f max %.1f" \
            [llength $errors] [llength $gates] {*}[figures $errors]]
    } elseif {[llength $gates]} {
        puts $out "slow register gate subtrees: [llength $gates] register gates, none built"
    } else {
        puts $out "slow register gate subtrees: 0 register gates"
    }
    puts $out [format "slow clk leaf stage %d buffers, mean %.1f flops over %.1f um in %.1f ps" {*}[leaf_stage slow]]

    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [get_property $pin slew_max]
    }
    puts $out [format "clock pin slew max %.1f" [tcl::mathfunc::max {*}$slews]]
    close $out
}
