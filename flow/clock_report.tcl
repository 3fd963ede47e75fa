# Clock arrival at one corner, midway between the early and late edges

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Advance of each macro clock pin on the registers within reach of its macro
proc macro_clock_advance {scene reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $pin]
    }
    set advances {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set margin [expr {$reach * $dbu}]
        set near {}
        foreach register $registers {
            lassign $register x y pin
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
                $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                set time [clock_arrival $pin $scene]
                if {$time ne ""} { lappend near $time }
            }
        }
        if {![llength $near]} continue
        set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
        foreach name {rclk wclk} {
            set time [clock_arrival [get_pins [$inst getName]/$name] $scene]
            lappend advances [list [$inst getName]/$name [expr {$mean - $time}] [llength $near]]
        }
    }
    return $advances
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

# Insertion delay, skew at the port registers, the spread of all registers
# and the macro advance, one line per figure
proc report_clock_figures {file} {
    global macro_clock_reach
    set out [open $file w]
    foreach scene {slow fast} {
        foreach clock {clk apb_clk tdr_tck} {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
                set time [clock_arrival $pin $scene]
                if {$time ne ""} { lappend times $time }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%s %s insertion mean %.1f min %.1f max %.1f registers %d" $scene $clock \
                $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
        }
        set times [lmap pin [port_registers] { clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set off [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
        puts $out [format "%s clk port registers %d mean %.1f furthest from mean %.1f" $scene [llength $times] $mean $off]
        set advances [lmap entry [macro_clock_advance $scene $macro_clock_reach] { lindex $entry 1 }]
        puts $out [format "%s macro clock advance min %.1f max %.1f" $scene \
            [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
    }
    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [get_property $pin slew_max]
    }
    puts $out [format "clock pin slew max %.1f" [tcl::mathfunc::max {*}$slews]]
    close $out
}
