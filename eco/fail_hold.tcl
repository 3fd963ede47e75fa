# Release 2.2.2 ECO, first step: the memory test's fail flops taken out of the
# core reset on release 2.2.1's routed database. Each fail flop's next state
# is AND3(core reset complement, clear complement, hold or set), so the pin
# that reads the core reset's complement is tied high on the nearest spare
# group's tie net. No cell is added, moved or resized, and the fill stays.

source flow/settings.tcl
set_thread_count $threads
set eco_dir $env(ECO_DIR)
read_db $env(ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "instance $name not found" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Shapes on the frozen layers: wires above M5 and vias whose top layer is
# above M5
proc upper_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set count 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 5} { incr count }
    }
    return $count
}

# Source of a net through buffers and inverters: the instance and the number
# of inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 20} {incr depth} {
        set inst [driver $net]
        set master [master_of $inst]
        if {[string match BUF* $master]} {
            set net [pin_net $inst A]
        } elseif {[string match INV* $master]} {
            set net [pin_net $inst A]
            incr inversions
        } else {
            return [list $inst $inversions]
        }
    }
    error "[$net getName]: no source within 20 buffers"
}

# Spare table of release 2.2.1: the groups' tie cells, none of them used
set ties [dict create]
set file [open $env(ECO_SPARES)]
foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line] || [string match name,* $line]} continue
    set fields [split $line ,]
    lassign $fields name group cell index master x y
    if {$cell ne "TIEHIx1"} continue
    if {[lindex $fields end] ne ""} { error "tie cell $name is marked used in the spare table" }
    set inst [find_inst $name]
    if {[master_of $inst] ne $master} { error "spare $name is not as the table lists it" }
    dict set ties $name [pin_net $inst H]
}
close $file
puts "tie cells: [dict size $ties] high ties in the spare table"

proc nearest_tie {x y} {
    global ties
    set best ""
    set best_distance 0
    foreach name [lsort [dict keys $ties]] {
        lassign [centre [find_inst $name]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Connection changes, with the nets that they touch
set changed [dict create]
set lost [dict create]
set used [dict create]
proc note {net reason} {
    global changed
    dict lappend changed [$net getName] $reason
}

# The core reset's complement: the reset synchronizer's output flop drives
# it from QN
set reset_flop [find_inst {u_core_reset.reset_out$_DFF_P_}]

set tied 0
for {set macro 0} {$macro < 20} {incr macro} {
    set flop [find_inst "u_mbist.g_collar\[$macro\].fail\$_SDFFE_PP0P_"]
    set gate [driver [pin_net $flop D]]
    if {![string match AND3* [master_of $gate]]} { error "fail flop $macro's next state is [master_of $gate], not AND3" }

    # Exactly one input reaches the core reset, as its complement
    set reset_pins {}
    foreach pin {A B C} {
        lassign [source_of [pin_net $gate $pin]] source inversions
        if {$source eq $reset_flop} {
            if {$inversions % 2} { error "[$gate getName]/$pin reads the core reset itself, not its complement" }
            lappend reset_pins $pin
        }
    }
    if {[llength $reset_pins] != 1} { error "[$gate getName] reads the core reset at [llength $reset_pins] pins" }
    set pin [lindex $reset_pins 0]

    set old [pin_net $gate $pin]
    lassign [nearest_tie {*}[centre $gate]] tie distance
    set tie_net [dict get $ties $tie]
    $old setDoNotTouch 0
    note $old "loses [$gate getName]/$pin"
    dict lappend lost [$old getName] [list [$gate getName] $pin]
    [$gate findITerm $pin] disconnect
    $tie_net setDoNotTouch 0
    [$gate findITerm $pin] connect $tie_net
    note $tie_net "gains [$gate getName]/$pin"
    dict lappend used $tie "fail $macro at [$gate getName]/$pin"
    puts "fail $macro: [$gate getName]/$pin from [$old getName] to [$tie_net getName], [format %.1f [expr {$distance / double($dbu)}]] um"
    incr tied
}
if {$tied != 20} { error "$tied of 20 fail flops changed" }

# The tie nets stay untouchable for the spares that are left
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# Wires, as in release 2.2.1: a changed net without shapes above M5 is
# routed again whole. One with such shapes may only lose pins, and its wires
# stay, trimmed in the next step to the pins that it keeps.
set rerouted {}
set trimmed {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set gains [lsearch -all -inline [dict get $changed $name] {gains *}]
    if {[upper_shapes $net]} {
        if {[llength $gains]} { error "$name has wires above M5 and gains pins: [join $gains {, }]" }
        lappend trimmed $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "changed nets: [dict size $changed], [llength $rerouted] routed again, [llength $trimmed] trimmed: $trimmed"

file mkdir $eco_dir
set file [open $eco_dir/changed_nets.txt w]
foreach name $rerouted { puts $file "$name\t[join [dict get $changed $name] {; }]" }
close $file
set file [open $eco_dir/trimmed_nets.txt w]
foreach name $trimmed {
    foreach item [dict get $lost $name] {
        lassign $item inst_name pin
        set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
        puts $file "$name\t$inst_name\t$pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
close $file
set file [open $eco_dir/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $file "$name\t[master_of $inst]\t[format %.3f [expr {[$box xMin] / double($dbu)}]]\t[format %.3f [expr {[$box yMin] / double($dbu)}]]\t[join [dict get $used $name] {, }]"
}
close $file
puts "tie cells used: [dict size $used]"

write_db $eco_dir/eco_1_connected.odb
write_def $eco_dir/eco_1_connected.def
